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

==================  ==================================================================
configuration       verdict with ``--release``
==================  ==================================================================
``dcn_tile_1g2``    SIGNOFF PASS, 29 checks (``runs/signoff_dcn_tile_1g2.txt``)
``dcn_offset_1g2``  SIGNOFF PASS, 29 checks (``runs/signoff_dcn_offset_1g2.txt``)
``dcn_top_1g2``     SIGNOFF FAIL, 29 passed, ``clocks`` and ``record`` failed
                    (``runs/signoff_dcn_top_1g2.txt``)
==================  ==================================================================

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

The grade's own checks ran in the same ``make`` command after the three
sign-offs, each on the clone's build. The command ended at 12:41 UTC: wall
time 2:15:00 from the layout check to the summary, six minutes of it spent
while the top's slots were held. Five targets failed: the top's sign-off and
four own checks.

==============================  ======  =========================================================
check                           result  figure
==============================  ======  =========================================================
``own-clock-flat-1g2``          pass    level means 7.9 ps apart at SS, 6.2 ps at FF, both modes
``own-insertion-1g2``           pass    655.5 ps at SS, 411.4 ps at FF; -13.6 and -12.0 ps
``own-insertion-1g2-fault``     pass    four delay cells: +62.2 and +30.1 ps, both fail
``own-timing-flat-1g2``         pass    setup 0.0 ps (latch) at SS, hold +10.1 ps at FF,
                                        shift hold +5.6 ps at SS
``own-ir-1g2``                  pass    top 1.451% + offset 0.758% = 2.210% against 3%
``own-ir-top-1g2``              pass    VDD 1.34%, VSS 1.37% in the top's grid; rails 2.10%,
                                        2.13%
``own-scan-1g2``                pass    4, 4 and 8 chains traced and shifted
``own-scan-1g2-fault``          pass    one offset chain fails with a flop's enable tied low
``own-spare-census-1g2``        fail    the top: bands' BUFx4 270.0 and 301.6 um apart, a
                                        group's gates behind a repair buffer
``own-vt-1g2``                  pass    SLVT 8.5%, 9.0% and 5.3%
``own-utilization-1g2``         fail    1.2's shipping revision's DEFs are not built by
                                        ``signoff-1g2``
``own-utilization-1g2-fault``   fail    the same
``own-port-flops-1g2``          pass    every stream input and ready output
``own-port-flops-1g2-fault``    fail    1.2's metal top netlists are not built by
                                        ``signoff-1g2``
``own-eco3-bench-1g2``          pass    7 of 7 runs
``own-eco3-bench-gate-1g2``     pass    7 of 7 runs on the routed netlists
==============================  ======  =========================================================

The three checks that needed 1.2's shipping revision now compare with 1.2's
base revision, which ``signoff-1g2-layout`` builds, since its outlines, dies
and stream logic are the same (commit c5d6a96). Run again in the clone at
that commit, ``own-utilization-1g2``, ``own-utilization-1g2-fault`` and
``own-port-flops-1g2-fault`` passed. ``make signoff-1g2`` was not run again
end to end.


Not run
-------

* ``make signoff SIGNOFF_RELEASE=1`` over every revision of 1.2 and the
  grade (13 configurations) was not run. From the runs' times (partitions
  15 to 26 minutes at six threads, tops about 80 minutes at three) it would
  take about three and a half hours with four runs side by side.
* The five configurations of 1.1 and the seven of 1.2 were not signed off
  again; their release runs are r20 and r23.
