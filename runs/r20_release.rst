r20: release 1.1, both revisions from a clean checkout with the release bars
============================================================================

Run r20 is ``make -j3 signoff LAYOUT_THREADS=4 SIGNOFF_RELEASE=1`` in a clean
clone of commit 73fc3c5, with ``build/`` a link to an empty folder and the
lock folder beside the clone, so that sign-off's ``lock`` check compared it.
It synthesized and laid out every level of the base revision, ran the ECO
stage on the routed base levels, wrote the views of both revisions, ran the
sign-off command with its release bars (``--release``) on the five
configurations one after another, partitions first, and then the own
checks, the ECO revision's drop sum, flat timing and supply grid, and the
timing and IR tables. It started at 14:39 and ended at 17:30 (UTC) with
exit 0: ``sign-off: 5 runs and the own checks, 0 failed``.

Results
-------

=======================  =========================================================================
configuration            verdict, with the release bars
=======================  =========================================================================
``dcn_tile``             SIGNOFF PASS, 29 passed
``dcn_offset``           SIGNOFF PASS, 29 passed
``dcn_top``              SIGNOFF PASS, 30 passed
``dcn_offset_eco``       SIGNOFF PASS, 30 passed (frozen 7 of 7; 78 cells added, 0 moved)
``dcn_top_eco``          SIGNOFF PASS, 31 passed (frozen and levels among them; 42 added, 0 moved)
own checks               14 of 14 targets passed, ``own-clock-flat`` among them
``own-ir-eco``           pass: 1.463% + 0.711% = 2.174% against 3.0%
``own-timing-flat-eco``  pass: met in both modes at SS and FF
``own-grid-eco``         pass: supply wires, vias and pins of both ECO levels as at their start
``signoff-tables``       written (``runs/r20_tables.rst``)
=======================  =========================================================================

Each check's verdict line is in the excerpts ``runs/signoff_dcn_tile.txt``,
``signoff_dcn_offset.txt``, ``signoff_dcn_top.txt``,
``signoff_dcn_offset_eco.txt`` and ``signoff_dcn_top_eco.txt``. Every
``record`` check passed: the figures lie within their bounds of
``runs/signoff.csv``, which run r19 recorded (the sign-off command refuses
``--record`` together with ``--release``).

Against run r19 and the README
------------------------------

Every figure that sign-off wrote for ``dcn_tile``, ``dcn_offset`` and
``dcn_top`` (88, 88 and 97 figures, run times aside) equals run r19's. The
ECO levels' figures equal r19's too, with two differences: ``dcn_offset_eco``
reads a mutant score of 93.3% (r19: 90.0%; the mutants check passed in
both), and the ECO top's power and IR figures, which r19 took from its run
with ``--only power,ir,levels``, are now in the full run and equal those.
The README's figures, from r19, therefore stand as the release's; the
README and the release note now name both runs.

Own checks of r20:

* flat timing of the base revision: met in both modes at SS and FF; setup
  0.0 ps at the latch ends at SS, hold +21.3 ps at SS and +9.6 ps at FF in
  both modes (the tile's memory write-data inputs);
* clock balance between the levels (``own-clock-flat``): level means 6.3 ps
  apart at SS and 4.4 ps at FF, in func and shift, against 10 ps;
* scan shift and trace of every chain of every level, unknown outputs after
  reset, SLVT share at synthesis and placement (at most 6.7%), floorplan
  targets: pass;
* drop sum of the base revision 1.451% + 0.711% = 2.162%; the top's own grid
  analysis 1.27% (VDD) and 1.30% (VSS) at the 40 um M8 pitch, with the
  offset partition's drop 1.98% and 2.01% against 3.0%;
* flat timing of the ECO revision: met in both modes at SS and FF; hold
  +9.6 ps at FF.

Run on the r20 build after it ended
-----------------------------------

These were run on the same build folder from the clone moved to later
commits, none of which changes an input of a layout:

* ``make own-clock-flat-eco`` (added at 4d3d63f): the clock balance of the
  ECO revision, pass, level means 7.4 ps apart at SS and 5.0 ps at FF, in func and shift, against 10 ps (u_tile0 to the top at SS, u_tile1 to the top at FF);
* ``scripts/hold_agreement.py`` on the top: 19 of the flow's 20 worst hold
  ends within 0.1 ps of sign-off's; the twentieth,
  ``u_feature_ingress.windows_left[1]``, 7.5 ps apart as in r19, whose
  cause is traced in ``runs/r19_hold_trace.rst``;
* ``scripts/power_by_kind.py`` against the release 1.0 build (run r18): the
  power of each kind of cell (below).

The one later commit that changes a layout input, bcc18e1, writes the
place-and-route tool's default for joint gate inputs explicitly into
``tools/layout_settings.tcl``. A layout build of every level of both
revisions in a clean clone of 8ede588 (``make -j2 signoff-layout
signoff-eco-layout LAYOUT_THREADS=4``) gave the five final DEFs, the top's
netlist and the tile's fast view equal line for line to r20's, headers
aside.

Power by kind of cell, release 1.0 (r18) and 1.1 (r20)
------------------------------------------------------

Sign-off's per-instance power at the workload (TT, the bench's workload
run), summed by ``scripts/power_by_kind.py`` over the kinds of
``scripts/cell_census.py``; standard cells only, since the memories' and
partitions' figures do not come from that table. For each level the
standard cells' sum equals the level's power figure less its macro power.
Power in mW; each row's sum is taken before rounding.

==========================================  ==============  ================  =============
kind of cell                                tile 1.0 / 1.1  offset 1.0 / 1.1  top 1.0 / 1.1
==========================================  ==============  ================  =============
logic                                       4.46 / 4.50     0.79 / 0.78       0.07 / 0.12
scan flops                                  5.05 / 4.99     1.84 / 1.84       0.80 / 0.82
clock (tree, gates, branches, delay cells)  1.58 / 1.58     0.64 / 0.63       1.30 / 1.47
hold buffers                                0.19 / 0.07     0.10 / 0.08       1.64 / 1.09
repeaters, design repair                    0.00 / 0.00     0.00 / 0.00       0.98 / 0.10
repeaters, timing and port buffers          0.34 / 0.33     0.04 / 0.04       1.23 / 1.48
all standard cells                          11.62 / 11.48   3.40 / 3.37       6.04 / 5.08
==========================================  ==============  ================  =============

The classes of change of release 1.1 (hold buffers taken back, design
repair held to the limits, the shift exception and the chains, the
branches) act on the hold buffers, the design-repair repeaters and the
clock cells. At the top the hold buffers drew 0.55 mW less and the
design-repair repeaters 0.88 mW less; the timing and port buffers drew
0.25 mW more and the clock cells 0.17 mW more (the partition branches'
delay cells and the register tree). These are the power of each kind of
cell in each release, not the power that each change alone would move:
the changes were not built one at a time.
