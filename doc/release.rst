=======================
Oribi-DCN release 1.0
=======================

What 1.0 is
===========

Release 1.0 is the modulated deformable convolution engine as one hard block,
``dcn_top``, for ASAP7 at a 909 ps core clock: four gather tiles
(``dcn_tile``) and the offset partition (``dcn_offset``) hardened apart under a
thin top, 35 SRAM macros and 100,639 placed cells without taps. It is
delivered in two revisions, built by one command from the repository
(``make signoff``):

* **Base revision**: the design frozen at netlist freeze, every level routed
  from its RTL.
* **ECO revision**: the base databases with both functional ECOs of the
  specification (section ECOs) laid on by a scripted stage (``make eco``):

  * ECO 1, out-of-frame corners: the corner-weight generator gives zero weight
    to a bilinear corner outside the frame. The sampled value then no longer
    depends on what the feature memory holds outside the frame. This ECO
    still awaits approval; ``ECO_PATCHES=eco2`` builds the revision without
    it, but only the revision with both ECOs was signed off.
  * ECO 2, saturation flag: a sticky flag, set when the requantization
    saturates a real output channel, read at ``STATUS[4]`` and cleared by
    ``COMMAND[1]`` (interface, section Saturation flag).

Both revisions have the same ports, pins, outline, memories, power grid and
clock tree. ``dcn_tile`` is the same in both. In the ECO levels, sign-off's
``frozen`` check holds the ports, pins, outline and clock tree and the place
of every base cell, memory and partition, and the own check ``make
own-grid-eco`` holds the supply wires, vias and pins. Run r18 checked only
the first four. The places and the grid were checked afterwards on the r18
layouts, and both passed.

Sign-off
========

Run r18 is ``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of commit
5d87633 with an empty build folder. It built every level of both revisions,
their views and their ECO stages, and ran the sign-off command with its
release bars on the five configurations. The ECO top failed only the
``record`` check there, since that commit's ``runs/signoff.csv`` had no row
for it yet; run again on the same build at commit 1724601, it passed. Every
configuration has thus ended SIGNOFF PASS on the r18 layouts.

The requirements call the design signed off when one such run gives SIGNOFF
PASS at every level and the project's own scripts pass. In 1.0 the own check
of the clock balance between the levels (``own-clock-flat``) fails, so
``make signoff SIGNOFF_RELEASE=1`` ends with a failure on the 1.0 layouts
even once every configuration passes. Release 1.0 is therefore signed off by the
sign-off command at every level of both revisions, with that own check
failing; release 1.1 (``doc/release-1.1.rst``) closes it.

The configurations:

======================  ===============  =========================================
configuration           revision         layout
======================  ===============  =========================================
``dcn_tile``            both             routed tile
``dcn_offset``          base             routed offset partition
``dcn_top``             base             routed top with the base partitions
``dcn_offset_eco``      ECO              ECO stage on the routed offset partition
``dcn_top_eco``         ECO              ECO stage on the routed top, with the ECO
                                         offset partition
======================  ===============  =========================================

The excerpts are in ``runs/signoff_*.txt``, the timing and IR figures of each
level of each revision in ``runs/r18_tables.rst`` and the run record in
``runs/r18_release.rst``.

Figures of both revisions (run r18):

===================================  ===============================  ==============================
figure                               base                             ECO
===================================  ===============================  ==============================
setup at SS, top flops               +68.2 ps                         +63.9 ps
setup at SS, lockup latches          0.0 ps (they borrow)             0.0 ps
setup at SS, tile / offset           +21.9 / +21.7 ps                 +21.9 / +17.3 ps
hold at FF, top registers            +15.6 ps                         +15.6 ps
hold at FF, top stream inputs        +4.9 ps                          +4.8 ps
hold at FF, tile / offset            +12.7 / +15.2 ps                 +12.7 / +15.1 ps
static drop, top / worst partition   0.90% / 0.71%                    0.89% / 0.71%
cells added / moved by the ECOs      none                             offset 56 / 0, top 31 / 0
throughput                           13,288 cycles per tile at L = 4  13,288 cycles
offset read to sample                9 cycles                         9 cycles
===================================  ===============================  ==============================

Open items
==========

These stand in both revisions. None fails a sign-off check.

* Clock balance between the levels. The levels' mean clock arrivals lie
  24.4 ps apart at SS and 14.6 ps at FF, against the specification's 10 ps
  (``make own-clock-flat``, in ``signoff/pending``). Flat timing across the
  levels passes in both modes at SS and FF. In shift mode, OpenSTA passes only
  the falling edge through the kit's clock gate with its test enable held at
  1, so the own flat timing leaves 10,620 gated registers untimed in shift.
  Sign-off times them.
* Hold at the top's stream input flops. Sign-off reads +4.9 ps at FF (ECO:
  +4.8 ps), against the +10 ps that the closure aimed at; the requirement's
  bound is 0 ps after the 8 ps hold uncertainty. The flow reads +15.9 ps on
  the same paths. On the worst path (``feat_data[153]`` to
  ``u_feature_ingress.fw_data[153]``) the two analyses differ in two places.
  The input delay counts from the mean arrival, whose reference pin each
  analysis picks for itself: the flow, with both corners loaded, takes
  ``u_status_sync.snapshot[9]`` (332.8 ps at FF), and sign-off, one corner
  at a time, takes ``u_sequencer.tap[0]`` (347.0 ps). The capture clock
  arrives at 389.6 ps in the flow and 415.2 ps in sign-off, 9.7 ps of that at
  one buffer (``clkbuf_2_1_0__02656_``, 49.0 ps against 58.7 ps), whose net
  sign-off extracts at 12.7 fF and the flow at 10.9 fF. Over the whole ECO
  top, sign-off's extraction gives 6% less total capacitance than the flow's
  on the data nets and 3% less on the clock nets. Sign-off also sets each via
  layer's resistance before extraction; set the same way in a trial session,
  it left the flow's extraction of the base top unchanged. The flow's hold
  margin was not raised to cover the difference, since that would change the
  frozen base.
* Cells that the census of the top (``runs/top_cells.rst``) counts as spare
  were not removed: hold buffers, shift-mode hold buffers on D pins, and
  3,802 design-repair repeaters over the partitions.
* The ECO bench's case that forces the offset partition's pulse (a
  saturation in the cycle of a clear) runs outside sign-off (``make
  own-eco-clear``, BENCH PASS), since sign-off's bench may not reach inside
  the design.
* ECO 1 keeps within the limit of 150 added cells only in the small form of
  the specification (section ECOs, Sizes and timing), which the stage builds
  by a scripted edit. A plain copy of the patched cone added 327 cells in an
  earlier run of the stage; that run was not repeated for this release.
* The memories have typical views only, so every timing figure through a
  memory is an estimate.
