Own checks on the placed levels
===============================

``make own-checks`` was run at commit e6a1d7a on the synthesized netlists
(04:07 to 04:09) and the placed netlists, DEFs and chain records of the
three levels (04:30 for the partitions, 04:36 for the top). Nothing is
routed, so the checks that need routing or a full sign-off run fail as
expected. Nine of twelve targets passed.

============================  =======  ==========================================================
target                        result   figures
============================  =======  ==========================================================
``own-scan-dcn_tile``         pass     4 chains of 563, 563, 563 and 562 flops, as recorded
``own-scan-dcn_offset``       pass     4 chains of 438 flops, as recorded
``own-scan-dcn_top``          pass     8 chains of 1127 to 2048 flops through 20 partition
                                       chains and 20 lockup latches, as recorded
``own-xcheck``                fail     ``res_last`` unknown in all 494 samples after reset
``own-timing-flat``           fail     setup met everywhere; hold -11.2 ps (func SS), -11.3 ps
                                       (func FF, shift FF)
``own-vt-dcn_tile``           pass     SLVT 4.1% synthesized, 7.1% placed
``own-vt-dcn_offset``         pass     SLVT 3.1% synthesized, 9.8% placed
``own-vt-dcn_top``            pass     SLVT 0.0% synthesized, 7.0% placed
``own-ir``                    fail     shares 2.0% + 1.0% fit; no level has a full sign-off report
``own-floorplan-dcn_tile``    pass     8 of 8 items, utilization 48.1% (target 46%)
``own-floorplan-dcn_offset``  pass     8 of 8 items, utilization 53.2% (target 50%)
``own-floorplan-dcn_top``     pass     11 of 11 items, channels 10.26 um, strip 1:9.2
============================  =======  ==========================================================

Scan shift
----------

Every chain came out of ``scan_out`` unknown for exactly its length and then
gave back the loaded bits, inverted where the chain has an odd number of
flops. The simulation used the placed netlists with the kit's cell models and
no delays, so it shows the stitching and the ``scan_en`` connections, not
shift timing.

Unknown outputs after reset
---------------------------

``res_last`` is registered on the result port's gated clock without a reset,
so it stays unknown until the first result word is loaded. It is a real miss
against the rule that no control output is unknown after reset, and it stays
in the check. The other five control outputs were known in every sample.

The RTL's assertions fired 42 times before the resets were released, in the
first few cycles, while the partitions' ``rst_n`` flops were still unknown.
None fired after the release.

Flat timing
-----------

The placed netlists were timed without parasitics and with ideal clocks,
because no tree is built yet. The hold misses are the memories' address pins
(``fakeregfile_128x64`` in every tile, 50 ps hold) and the stream input
registers behind ports with a zero minimum input delay. Hold repair comes
after the clock tree, so these figures only show that the script judges hold.

Seen to fail on bad inputs
--------------------------

Each check was run once on damaged copies in a scratch folder:

* scan shift: one flop's ``SE`` tied low failed its chain's shift (31 known
  bits early, 32 of 65 wrong) while the trace still passed; a cut ``SI`` and
  a record one flop too long failed the trace.
* unknown outputs: ``apb_pslverr`` without its reset failed (unknown in 4 of
  45 samples); an injected assertion failed 35 times after the release. With
  ``res_last`` reset in a copy, all seven items passed.
* flat timing: a missing netlist and missing routed files failed every
  session; a missing Liberty file failed on 3163 cells without a timing model.
* SLVT share: RVT cells renamed to SLVT failed at 69.5%; a missing netlist
  failed.
* IR drop: figures of 1.9% and 1.2% failed the sum at 3.1%; a partition
  share raised to 1.5% failed the shares.
* floorplan: a memory turned to E failed orientation; a missing partition
  LEF failed the top.

Not run yet
-----------

* Flat timing with parasitics (``OWN_STAGE=final``) needs each level's
  ``layout/final.v`` and ``parasitics/slow.spef`` and ``fast.spef`` from its
  full sign-off run. Its SPEF reading was tried only on small test files, and
  the corner names of those files are assumed.
* The IR drop sum needs ``ir_drop_pct`` from full sign-off runs of all three
  levels. It adds each level's worst rail, which bounds the sum on every rail.

Routed levels
-------------

``make own-checks OWN_STAGE=final`` on the routed levels of runs r13 (tile),
r12 (offset) and r14b (top), at commit 3f1947a, with the parasitics of the
sign-off runs: 12 targets, 2 failed.

* Scan shift passes on every chain of all three levels (4, 4 and 8 chains,
  the top's through 20 lockup latches), and no control output is unknown
  after reset.
* Flat timing fails: setup func at SS -6.8 ps on the top's feature ingress
  registers (``u_feature_ingress.fw_data[146]``), which the top's own run on
  the partitions' views passes, and hold in shift at SS -94.3 ps and at FF
  -30.1 ps on the ``scan_in`` paths that the top's sign-off also fails.
  Every other mode and corner passes.
* SLVT stays at 6.7% or less of every level's cells.
* The drop sum fails: 16.8% at the top and 0.7% in the offset partition
  against 3% per rail.
* The floorplan targets pass at every level (utilization 48.1% and 53.2% at
  placement, channels 10.26 um, strip 1:9.2, no macro turned, layers held).

Routed levels, run r15
----------------------

``make own-checks OWN_STAGE=final`` at commit 1fd1ed6, on the routed levels
of r13 (tile), r12 (offset) and r15 (top) rebuilt from a clean build folder,
with the parasitics of their full sign-off runs: 13 targets, 1 failed.

* Scan shift passes on every chain of all three levels, and no control
  output is unknown after reset.
* Flat timing passes in both modes at SS and FF: setup func 0.0 ps (the
  lockup latch ends), hold func and shift +30.5 ps at SS and +11.4 ps at FF,
  setup shift +374.3 ps at SS.
* SLVT stays at 6.7% or less of every level's cells.
* ``own-ir-top`` passes: 0.43% on VDD and 0.45% on VSS at the top with the
  chip's M8 rows every 20 um, and 1.14% and 1.16% with the offset
  partition's own drop, against 2% and 3%.
* ``own-ir`` fails and stays in: it adds the sign-off command's top figure
  (3.96%, the point-load analysis of the open ``tool:`` row) to the offset
  partition's 0.71%, 4.67% against 3%.
* The floorplan targets pass at every level.

The top grid drop check was seen to fail on a bad input: with one M8 row
every 85 um on the r14b layout it read 13.5% against the top's 2% share.
It models neither the top cells' rails nor M2 to M5 (5.9 mW of 332 mW).

Clock distribution, run r15
---------------------------

``make own-clock-flat OWN_STAGE=final`` was run at commit 444fd4a with the
new check's script and rules (the top's constraints as in r15), on the routed netlists and SS and FF
parasitics that the full sign-off runs of r15 left in ``build/signoff``
(tile of r13, offset of r12, top of r15). Each of the four sessions links
the whole strip and reads the insertion delay from the ``clk`` and ``pclk``
ports at every register and memory clock pin, midway between early and
late. The check fails in every session.

=========  =====  ======  =======  ======  =======  ======  =======  ======  =======
group      sinks  SS min  SS mean  SS max  SS skew  FF min  FF mean  FF max  FF skew
=========  =====  ======  =======  ======  =======  ======  =======  ======  =======
top        2229   585.2   601.8    616.4   31.2     364.7   376.1    389.0   24.3
u_tile0    2271   595.6   601.5    626.0   30.4     382.6   387.7    400.5   18.0
u_tile1    2271   610.8   616.7    641.3   30.4     379.7   384.8    397.7   18.0
u_tile2    2271   611.2   617.1    641.6   30.4     381.2   386.3    399.1   18.0
u_tile3    2271   594.2   600.1    624.7   30.4     382.2   387.3    400.2   18.0
u_offset   1761   598.4   620.7    639.4   41.0     370.0   381.3    390.3   20.3
strip      13074  585.2   609.3    641.6   56.4     364.7   384.1    400.5   35.8
pclk, top  87     670.2   673.8    676.2   6.0      382.6   389.3    391.4   8.8
=========  =====  ======  =======  ======  =======  ======  =======  ======  =======

The table gives the insertion delays in func, in ps, for ``clk`` unless
named. The check's lines::

  FAIL balance clk func SS: level means 20.6 ps apart (u_tile3 600.1 to u_offset 620.7), bound 10.0 ps; strip skew 56.4 ps over 13074 sinks
  FAIL balance clk func FF: level means 11.6 ps apart (top 376.1 to u_tile0 387.7), bound 10.0 ps; strip skew 35.8 ps over 13074 sinks
  FAIL sinks shift SS: 10620 of 13161 sinks without the rising edge of exactly one clock, 10620 of them reached by a falling edge alone, ...
  FAIL balance clk shift SS: level means 22.6 ps apart (u_tile3 599.0 to u_offset 621.6), bound 10.0 ps; strip skew 55.7 ps over 2493 sinks
  FAIL sinks shift FF: 10620 of 13161 sinks without the rising edge of exactly one clock, 10620 of them reached by a falling edge alone, ...
  FAIL balance clk shift FF: level means 11.4 ps apart (top 375.9 to u_tile0 387.3), bound 10.0 ps; strip skew 35.8 ps over 2493 sinks

* The spread of the levels' means misses the specification's 10 ps by
  10.6 ps at SS and 1.6 ps at FF. At SS the near tiles and the offset
  partition are 15 to 20 ps later than the far tiles and the top's
  registers. Their branches carry 9 and 13 delay cells, the far tiles' 4
  behind three repeaters, and the tree was balanced on the placement's wire
  estimates (the flow's clock report of r15 gave gaps of -2.5 to +9.4 ps
  at SS).
* The arrival at the partitions' first clock buffer is 470.8 ps (``u_tile0``),
  486.0, 486.3, 469.4 and 507.7 ps (``u_offset``) at SS, and the hub's output
  235.3 ps. The tile's own tree adds 130.7 ps against the 140.0 ps of its
  timing view.
* No crossing fails on this. The flat timing of the same layout meets hold
  in func by +30.5 ps at SS and +11.4 ps at FF. The miss stands against the
  bound, which assumes that repair left only the hold margin.
* In shift, OpenSTA carries no rising edge through the kit's clock gate
  once ``scan_en`` holds its test enable high, since the condition of the
  gate's fall-only arc is then true and that arc replaces the unconditional
  one. 10,620 sinks behind clock gates get only the falling edge, so shift
  was measured on the 2,541 ungated sinks alone. A hold report in shift to
  a gated tile flop (``u_tile0/u_interpolator.mask_e5[2]``) found no path,
  so the shift sessions of the flat timing check do not time these
  registers either.
* ``pclk`` is reported and not bounded. Its registers are all in the top.

With ``OWN_STAGE=place`` the check fails at once, because a placed netlist
has no clock tree::

  FAIL clock distribution: the netlists of OWN_STAGE=place hold no clock tree to measure; the check reads the routed levels (OWN_STAGE=final)

Seen to fail on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-clock-flat-fault`` copies the top's final netlist, puts three
``BUFx2`` delay cells between ``u_tile3``'s branch driver and its clock pin,
and runs the same check on the copy. The target passes only if every
session fails with the faulted copy as the latest level::

  FAIL balance clk func SS: level means 45.6 ps apart (u_tile0 601.5 to u_tile3 647.1), bound 10.0 ps; strip skew 86.4 ps over 13074 sinks
  FAIL balance clk func FF: level means 35.0 ps apart (top 376.1 to u_tile3 411.2), bound 10.0 ps; strip skew 59.3 ps over 13074 sinks
  FAIL balance clk shift SS: level means 45.6 ps apart (u_tile0 600.4 to u_tile3 646.0), bound 10.0 ps; strip skew 85.7 ps over 2493 sinks
  FAIL balance clk shift FF: level means 34.9 ps apart (top 375.9 to u_tile3 410.8), bound 10.0 ps; strip skew 59.3 ps over 2493 sinks
  PASS clock fault: with 3 delay cells ahead of its clock pin, u_tile3 failed 4 of 4 sessions as the latest level

The three cells moved ``u_tile3`` by 47.0 ps at SS and 23.9 ps at FF, and
no other group moved. The first try put one cell ahead of ``u_tile0`` and
moved that copy by 12.5 ps at SS and 4.7 ps at FF. It became the latest
level at FF only, ``u_offset`` staying later at SS, and the shift sessions
of that try stopped on the unclocked sinks before the balance, so the
target failed. On a layout that already misses the bound, one cell shows
only in the copy's mean. The added cells have no parasitics, and the top's
SPEF still names the tile's pin on the branch net (warning 1651), so the
fault's delay is that of the cells alone.

Not checked: the skew inside each level, which its own sign-off times, and
the branches' arrival in shift behind the clock gates.
