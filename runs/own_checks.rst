Own checks on the placed levels
===============================

We ran ``make own-checks`` at commit e6a1d7a on the synthesized netlists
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
