=================
Integration notes
=================

The engine is one hard block, ``dcn_top``, for the strip between the shared
SRAM slices and the vector unit. Its ports, stream formats, registers and
reset behaviour are in the interface document. These notes give what chip
integration needs beyond that: the views, the edges, the clocks and resets,
the power feed and what is not yet signed off.

Views
=====

``make signoff`` builds every view of both revisions from a clean checkout
and runs the sign-off command on each level of each. The build folder is
``build/``; nothing built is committed. The base revision's views are under
``build/LEVEL/``, the ECO revision's under ``build/eco/LEVEL/`` with the same
file names, for ``dcn_offset`` and ``dcn_top``; its ``dcn_tile`` is the
base's.

==============================  =====================================================
view                            file
==============================  =====================================================
netlist (synthesized)           ``build/LEVEL/1_synth.v``
routed database, DEF, netlist   ``build/LEVEL/6_final.odb``, ``6_final.def``, ``6_final.v``
GDS (the top's holds the        ``build/LEVEL/6_final.gds``
partitions')
parasitics                      ``build/LEVEL/6_final.spef``
abstract                        ``build/LEVEL/LEVEL.lef``
timing views                    ``build/LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
constraints                     ``sdc/LEVEL.sdc`` (both modes, chosen by ``SIGNOFF_MODE``)
==============================  =====================================================

``make handoff-LEVEL`` builds the views of one level of the base revision,
``make eco-handoff-LEVEL`` those of the ECO revision. Each timing view is
written in a session of its own, from the constraints without port drivers.
The memories have typical views only, so every figure that passes through a
memory is an estimate.

Edges and layers
================

* Stream inputs (``feat_*``, ``wgt_*``) enter on the north edge. Each tile's
  64 bits of the feature and weight words stand above that tile, and the
  handshakes above the offset partition.
* Stream outputs (``res_*``) leave on the south edge under the offset
  partition, towards the vector unit.
* ``clk``, ``pclk``, ``rst_n``, ``presetn``, the APB port and the scan port
  are on the west edge.
* Partitions route on M1 to M6 and the top level on M1 to M7. Only M7 runs
  over the partitions, north to south.

Clocks and resets
=================

* ``clk`` is 1.1 GHz (909 ps) and ``pclk`` 100 MHz, asynchronous to each
  other. Scan shift runs every clock at 10 ns with ``scan_en`` high.
* Stream ports are timed at 360 ps outside the block on ``clk`` in each
  direction, and the APB port at 5 ns on ``pclk``. The constraints count
  these budgets from the mean clock arrival at the port registers.
* Both resets are active low and may be asserted and released at any time.
  Both clocks must run during a reset. Each reset must be held for at least
  four ``pclk`` periods (40 ns).
* After a core reset the producers restart at a window boundary (features,
  and only after a new start) and at a parameter-set boundary (parameters),
  and software loads a parameter set before the next start.

The clock distribution was measured flat on the routed levels of run r19
(``make own-clock-flat``, both modes alike). The chip's ``clk`` tree sees
about 662 ps of insertion delay behind the port at SS and 419 ps at FF.

============================  ===============  ===============
clk, mean insertion delay     SS (ps)          FF (ps)
============================  ===============  ===============
top level's registers         665.7            420.9
``u_tile0``, ``u_tile3``      659.5, 660.8     420.0, 421.2
``u_tile1``, ``u_tile2``      662.0, 663.1     416.7, 416.8
``u_offset``                  662.5            416.9
spread of the means           6.3              4.4
skew over the strip           54.9             29.6
============================  ===============  ===============

The spread of the means meets the specification's 10 ps at both corners in
both modes. The branches' and the register tree's delay cells are planned
again on the routed wires by count and threshold voltage (specification,
section Clock tree).

Power
=====

The top level's M7 straps run north-south over the whole strip, 0.544 um
wide at a 2.7 um pitch, and join the partitions' M6 pins by V6 arrays. Each
partition pin strap is described as 5.4 um pieces, whose ends lie between the
top's M7 straps. The chip's M8 supply straps run east-west and must cross
every M7 strap, with a VDD and a VSS row at most 40 um apart. The top's share
of the static drop is 2.0% of each rail, with 1.0% inside each partition.

The pitch follows from the measured power. The five partitions draw 326 mW of
the top's 332 mW, about 4 W/mm2 over the strip, and each M7 strap carries
about 1.5 mA. The two analyses of run r16c, with the first M8 row one pitch
north of the south edge:

===========  ========================  ===========================
M8 pitch     sign-off ``ir``            ``make own-ir-top``
             (VDD / VSS)                (VDD / VSS)
===========  ========================  ===========================
20 um        0.89% / 0.79%             0.22% / 0.23%
30 um                                  0.64% / 0.66%
40 um        see runs/                 1.27% / 1.30%
50 um                                  2.16% / 2.19%
85 um        1.44% / 1.50%             7.07% / 7.14%
90 um        2.23% / 2.26%
===========  ========================  ===========================

The sign-off command keeps the top within its share up to 85 um. Our own
analysis carries each partition's current only through the top's straps, from
the pin pieces where it enters, and passes up to 40 um. The command lets the
current pass between a partition's pins inside the partition, which the own
analysis leaves out, so the real figure lies between the two. We therefore
ask for 40 um, where both hold. Sign-off feeds the top at that pitch. The own
analysis draws the top's own cells at the nearest via of the top's M6 lines
and leaves their rails and M2 to M5 out (6 mW). The worst point in the
command's analysis is at the clock hub's buffers in the north band.

Scan
====

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the west edge,
in shift mode at 10 ns. Each partition has four chains of its own that the
top joins. Reset synchronizers and first synchronizer stages are not on
chains.

Revisions
=========

Two revisions are built. The base revision is the frozen design. The ECO
revision carries both ECOs of the specification (section ECOs): ``make eco``
applies ``eco/eco1.patch`` and ``eco/eco2.patch`` to a copy of the RTL,
synthesizes it and lays the change onto the routed base databases, into
``build/eco/``; ``make eco-handoff`` writes its views. Either ECO can be left
out with ``ECO_PATCHES`` (the first still awaits approval); only the revision
with both was signed off.

================  ==========================================  ==========================================
level             base revision                               ECO revision
================  ==========================================  ==========================================
``dcn_tile``      ``build/dcn_tile/``                         the base's views
``dcn_offset``    ``build/dcn_offset/``                       ``build/eco/dcn_offset/``: out-of-frame
                                                              corners weigh zero (ECO 1); ``spare_out[0]``
                                                              carries the registered saturation pulse
                                                              (ECO 2). 78 cells added (21 of them
                                                              repeaters), none moved (run r19).
``dcn_top``       ``build/dcn_top/``                          ``build/eco/dcn_top/``: ``STATUS[4]`` reads
                                                              the saturation flag, ``COMMAND[1]`` clears
                                                              it (interface, section Saturation flag).
                                                              42 cells added (22 of them repeaters),
                                                              none moved (run r19).
================  ==========================================  ==========================================

Ports and pins: none change. The offset partition's LEF is the base's; its
timing views gain the clock-to-output arc of ``spare_out[0]``, which the
base ties low. At the top, ``STATUS`` bit 4 and ``COMMAND`` bit 1 take their
meaning; no other register or field changes. Two flops are added at the top
(the flag and the clear bit of the command word) and two in the offset
partition (the pulse and its port flop); each joins an existing clock leaf
and an existing scan chain next to the nearest flop on the same leaf. In
r19 the partition's chains 2 and 3 grow by one flop each, and the top's
chains 0 and 3 by one each, besides the top chains that hold the partition's
chains 2 and 3 (``scan_chains.txt`` of each ECO level gives the lengths).

Power feed: the same in both revisions. The ECO adds no supply metal, and
the ECO top draws 330.8 mW at sign-off's workload, the base 330.7 mW
(run r19).

The ports, pins, outline, memories, power grid and clock tree are those of
the base revision in both. Sign-off's ``frozen`` check compares each ECO
level with its base DEF for the ports, pin shapes and order, outline, clock
tree and the place of every base cell, memory and partition. It allows the
new flops on existing clock leaves and the base gates that the ECO stage
removed as dead logic: eight in the offset partition and two at the top,
each of which drove only an input that the ECO rewired. Every layer of the
supply grid also carries signal wires, so the ``frozen`` check can't hold the
grid. ``make own-grid-eco`` compares the VDD and VSS special wires and vias,
their via definitions and the supply pins of each ECO level with its base
DEF instead.

What stays open is the same in both revisions (release note 1.1): the
release run with the release bars, the thinner setup of the top's stream
inputs (+12.8 ps at SS, +29.0 ps in 1.0), and six write-data inputs of the
tile's weight memories at +9.6 to +9.9 ps of hold at FF.

The 1.2 GHz grade
=================

The grade (release 1.3) drops into release 1.2's slot. The top's die, core,
ports, pin shapes and pin order equal the 1.2 base top's, as sign-off's
``frozen`` check of ``dcn_top_1g2`` holds, and its M7 supply straps give the
same feed points at the chip's M8 rows (``signoff/dcn_top.feed.toml``). The
partitions keep their outlines and face only the top, so their pins were
placed anew. Its views are those of the base revision, from ``build/1g2``:
``dcn_top.lef``, ``dcn_top_slow.lib``, ``dcn_top_fast.lib``,
``dcn_top_typical.lib``, ``6_final.v``, ``6_final.sdc``, ``6_final.spef`` and
``6_final.gds``.

* ``clk`` runs at 1.2 GHz (833 ps). The stream budgets stay at 360 ps outside
  the block in each direction, ``pclk``, the APB budgets, scan and resets are
  as above.
* Every stream input enters a port flop with nothing in front, and
  ``feat_ready`` and ``wgt_ready`` come from registers fed from registered
  state. ``res_ready`` passes at most three gates to the result port's
  output and skid registers, since it decides at the same edge whether a
  word moves. The transfer rule is unchanged. A ready output may drop for
  one cycle after a gap in the stream (interface document, section Speed
  grade 1.2 GHz).
* The mean clock insertion at the top's registers, which the stream budgets
  count from, is 657.0 ps at SS and 413.6 ps at FF behind the ``clk`` port,
  against 669.1 and 423.4 ps in release 1.2 (``make own-insertion-1g2``, run
  r28): 12.1 and 9.8 ps earlier, within the 25 ps that keeps the slot. The
  chip's tree should balance the neighbours to the grade's figures.
* The block draws 349.4 mW at sign-off's workload (release 1.2: 330.9 mW).
