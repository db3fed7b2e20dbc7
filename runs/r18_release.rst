r18: release 1.0, both revisions from a clean checkout
======================================================

Run r18 is ``make -j3 signoff LAYOUT_THREADS=4 SIGNOFF_RELEASE=1`` in a clean
clone of commit 5d87633, with ``build/`` a link to an empty folder and the
lock folder beside the clone, so that sign-off's ``lock`` check compared it.
It built every level of the base revision, ran the ECO stage on the routed
base levels, wrote the views of both revisions, ran the sign-off command with
its release bars on the five configurations and then the own checks. It
started at 22:42 and ended at 01:13 (UTC).

Results of the first pass
-------------------------

======================  ===========================================================
configuration           verdict
======================  ===========================================================
``dcn_tile``            SIGNOFF PASS, 29 passed
``dcn_offset``          SIGNOFF PASS, 29 passed
``dcn_top``             SIGNOFF PASS, 30 passed
``dcn_offset_eco``      SIGNOFF PASS, 30 passed
``dcn_top_eco``         SIGNOFF FAIL on ``record`` alone (30 passed): at 5d87633
                        ``runs/signoff.csv`` had no row for ``dcn_top_eco``, whose
                        first passing run (r17) was recorded in the next commit
own checks              13 of 14 targets passed; ``own-clock-flat`` fails as listed in
                        ``signoff/pending``
``own-ir-eco``          pass: 0.894% + 0.711% = 1.605% against 3.0%
======================  ===========================================================

``make signoff`` therefore ended with 2 failures. The ``dcn_top_eco`` run was
repeated with ``--release`` on the same build, from the clone moved to commit
1724601, whose ``runs/signoff.csv`` has the row; no input of any layout
changed between the two commits. It ended SIGNOFF PASS with 31 checks
passed, ``record`` among them (the figures lie within its bounds of r17's).

With the clone at 1724601, ``make signoff-tables``, ``make
own-timing-flat-eco`` and ``make own-ir-eco`` were then run on the r18 build:

* flat timing of the ECO revision: met in both modes at SS and FF; setup
  0.0 ps at the latch ends at SS, hold +32.3 ps at SS and +11.2 ps at FF in
  func, +12.9 ps at FF in shift;
* drop sum of the ECO revision 0.894% + 0.711% = 1.605%.

Every level of both revisions is therefore SIGNOFF PASS with the release
bars on the r18 layouts.

The layouts of r18 are the layouts of r17 (base levels rebuilt at c2c6fae,
ECO levels at a4847c6): every DEF of the five layouts is equal line for line
but for its header. The GDS files differ in bytes only.

Figures (the same as r16a, r16d and r17)
----------------------------------------

The timing and IR figures of every level of both revisions are in
``runs/r18_tables.rst``, written by ``make signoff-tables`` from the five
reports. Own checks of r18:

* flat timing of the base revision: met in both modes at SS and FF; setup
  0.0 ps at the latch ends at SS, hold +32.3 ps at SS and +12.6 ps at FF in
  func, +12.9 ps at FF in shift;
* clock balance: level means 24.4 ps apart at SS and 14.6 ps at FF in func,
  against 10 ps (fails, pending row); in shift 10,620 gated sinks get no
  rising edge in OpenSTA;
* scan shift and trace of every chain of every level, unknown outputs after
  reset, SLVT share at synthesis and placement (at most 6.7%), floorplan
  targets: pass;
* drop sum of the base revision 0.896% + 0.711% = 1.607%; the top's own grid
  analysis 1.27% (VDD) and 1.30% (VSS) at the 40 um M8 pitch.

Excerpts: ``runs/signoff_dcn_tile.txt``, ``signoff_dcn_offset.txt``,
``signoff_dcn_top.txt``, ``signoff_dcn_offset_eco.txt`` (first pass),
``signoff_dcn_top_eco_r18_first.txt`` and ``signoff_dcn_top_eco.txt`` (the
repeated run).
