r26: release 1.3, the 1.2 GHz grade from a clean checkout
=========================================================

Run r26 signed off the grade's three configurations with ``--release``
through ``make -j4 signoff-1g2 SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6`` in a clean
clone, with ``build/`` a link to an empty folder under /var/cache.

* The clone's layouts were built by ``make -j2 signoff-1g2-layout``
  (``LAYOUT_THREADS`` 3) at commit cbf3a6c in 11 minutes (10:11 to 10:23
  UTC), the 1.2 base levels that the grade's top is held to included. Every
  GDS, DEF, netlist and view of the grade equalled the main build's byte for
  byte, and the three 1.2 base DEFs equalled 1.2's.
* The command started at commit 1de2dc9, which adds only the records of
  ``runs/signoff.csv``. The partitions ran side by side at six threads each:
  ``dcn_offset_1g2`` from 10:26 to 10:41, ``dcn_tile_1g2`` from 10:26 to
  10:52 (UTC).
* Flat timing of the main build then showed the levels' clock means 16.2 ps
  apart at SS, and the top was routed again with the clock balance on the
  final routes (commit 5c24212, run r25). Its sign-off slots were held while
  the clone moved to commit 0e229e9 and rebuilt the top
  (``make grade-level-dcn_top``), whose files again equalled the main
  build's. Commits 1de2dc9 to 0e229e9 change the top's layout and the
  records, and no file that the partitions' runs read. The top's record row
  was renewed from the main build's ``--record`` run of the same layout,
  with the two partitions' release runs copied in, so that its power counts
  them.
* ``dcn_top_1g2`` ran from 10:58 to 11:56 at six threads, alone, and the
  grade's own checks followed.

Results
-------

=================  ==================================================================
configuration      verdict with ``--release``
=================  ==================================================================
``dcn_tile_1g2``   SIGNOFF PASS, 29 checks (``runs/signoff_dcn_tile_1g2.txt``)
``dcn_offset_1g2`` SIGNOFF PASS, 29 checks (``runs/signoff_dcn_offset_1g2.txt``)
``dcn_top_1g2``    SIGNOFF FAIL, 29 passed, ``clocks`` and ``record`` failed
                   (``runs/signoff_dcn_top_1g2.txt``)
=================  ==================================================================

The top's two failures:

* ``clocks``: ``slew/func/TT`` and ``slew/shift/TT`` read 64.557 ps at
  ``spare_u_tile1_flop0/CLK`` against 60 ps, 1 of 3,110 clock pins. The
  spare flop of the group beside tile 1's spare pins is 120 um from the
  leaf buffer that drives it (``clknet_leaf_45_clk_hub3245``, whose other
  sinks sit above the offset partition). The top's spares stage placed its
  cells up to 247 um from their planned places (``4_1_spares.log``: "max
  displacement 247.0 u"), because the bands of the final top placement were
  full, and the flop then joined a leaf far from where it ended up. The same
  displacement fails the top's spare census (below). The flow's own report
  has no clock slew check at TT.
* ``record``: the goal figure ``tile_cycles_times_lanes`` was missing from
  ``runs/signoff.csv``, since the recording runs had left out the ``goals``
  check. A ``--record`` run of ``bench`` and ``goals`` on the main build
  added it (53,152, as r26 read).

Every other check passed on all three, the top's ``frozen`` table against
the 1.2 base top's DEF among them. Timing and IR: ``runs/r26_tables.rst``.

==================================  ===========================  =====================
figure                              grade (r26)                  1.2 metal revision
==================================  ===========================  =====================
setup at SS: tile, offset, top      +2.2, +13.7, 0.0 (latch) ps  +27.1, +20.9, 0.0 ps
top registers, stream inputs at SS  +65.0, +53.5 ps              +76.0, +11.5 ps
hold at FF: tile, offset, top       +10.1, +15.0, +10.2 ps       +9.7, +11.5, +11.1 ps
static drop: tile, offset, top      0.69, 0.76, 1.45%            0.58, 0.71, 1.47%
power: tile, offset, top            80.7, 20.9, 349.1 mW         76.5, 19.7, 330.9 mW
placed cells: tile, offset, top     18,033, 9,604, 14,775        17,026, 9,180, 12,586
==================================  ===========================  =====================

Own checks
----------

@@OWN@@


Not run
-------

* ``make signoff SIGNOFF_RELEASE=1`` over every revision of 1.2 and the
  grade (13 configurations) was not run. From the runs' times (partitions
  15 to 26 minutes at six threads, tops about 80 minutes at three) it would
  take about three and a half hours with four runs side by side.
* The five configurations of 1.1 and the seven of 1.2 were not signed off
  again; their release runs are r20 and r23.
