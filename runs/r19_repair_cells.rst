r19: repair cells recovered, hold read as sign-off reads it, clock balance
==========================================================================

Run r19 rebuilt every level of both revisions from the committed files at
commit 87f6579, in a clean clone with an empty build folder (``make -j3
signoff-layout``, ``make eco-all eco-handoff``, 4 threads a layout session).
The RTL and the synthesized netlists are those of release 1.0. The changes
below were judged one by one at global route and on the routed layouts of the
development build, whose files and results equal r19's; the sign-off figures
are r19's own (section Results).

Hold as sign-off reads it
-------------------------

In 1.0 the flow read +15.9 ps of hold at the top's stream inputs where
sign-off read +4.9 ps. Two causes were found and both are gone:

* The port budgets count from the register nearest the mean clock arrival.
  Sign-off picks it with one corner loaded a run, the flow picked one pin for
  both corners together. The flow now picks it from the slow corner's mean
  for setup repair and setup figures, and from the fast corner's for hold
  repair and hold figures (``at_corner_mean_arrival`` in ``flow/load.tcl``,
  ``flow_reference_corner`` in the constraints).
* The place-and-route tool's own extraction read the median net 15% above
  sign-off's and the capture clock net ``clknet_2_1_0__02656_`` at 10.9 fF
  against 12.7 fF, whatever its extraction version. OpenROAD's
  ``extract_parasitics`` on the DEF, with the platform's via resistance on
  the cuts, gave sign-off's SPEF net for net on the r18 top, so the routed
  stage, the final stage and the partition views now take that extraction
  (``flow/extract.tcl``).

The hold margins are the specification's again: 10 ps over the uncertainty
in the tile, 15 ps in the offset partition, and 10 ps plus 1 ps in the top,
because sign-off's timer read the ends that the flow left at 10.0 ps at
9.8 ps on the same SPEF. With 11 ps in the tile as well, sign-off's worst
tile setup fell from +26.9 to +20.6 ps, so the tile stays at 10 ps.

Repair cells by class
---------------------

=================================  =============================================  =====================================
class                              change                                         cells (top unless named)
=================================  =============================================  =====================================
design repair over the partitions  the router's own edge-rate target off          global route inserted 4,800 buffers
                                   (``tools/layout_settings.tcl``); repair keeps  in 3,990 nets before, 52 in 50 nets
                                   to the slew, capacitance and fanout limits     now; design-repair repeaters after
                                                                                  placement in the final top 3,802 to 79
hold padding of met ends           hold repair only on ends under the margin      tile routed stage: 500 buffers for 11
                                                                                  failing ends before, 46 now
hold buffers taken back            ``flow/recover_hold.tcl`` on the extracted     top 595 of 3,707 taken back, tile 18
                                   routes, in func and shift at SS and FF         of 873, offset partition 5 of 834
shift hold to scan D pins          false path in shift, asserted by the scan      on the 1.0 base: 6,275 to 5,533 hold
                                   shift simulation with random D pins            buffers (``top_scan_shift_hold``)
clk and pclk chains apart          the 81 ``pclk`` scan flops in one run of       tree changes on the chains 84 to 21,
                                   chain 0, one lockup latch each way             lockup latches 20 to 21
partition branches                 branches planned again on the routed wires     branch delay cells 39 to 44, register
                                   (next section)                                 tree 2 to 7
=================================  =============================================  =====================================

The cells of each level, by the census of the final DEF of each level of r18
and r19:

==============  =====  ==========  ============  =========  =====  ==========
level           run    placed      hold buffers  repeaters  clock  area (um2)
==============  =====  ==========  ============  =========  =====  ==========
``dcn_tile``    r18    17,689      1,704         735        96     2,630.4
``dcn_tile``    r19    16,888      901           741        96     2,563.9
``dcn_offset``  r18    9,299       1,177         286        56     1,386.2
``dcn_offset``  r19    8,979       860           281        56     1,361.3
``dcn_top``     r18    20,584      6,275         8,071      348    2,463.2
``dcn_top``     r19    12,403      3,293         2,905      359    1,729.9
==============  =====  ==========  ============  =========  =====  ==========

Placed cells and area leave taps and end caps out. Repeaters include port
buffers and the tie cells that repair split. The top's repeaters from timing
buffering at placement fell from 3,585 to 1,913 and those of design repair
after placement from 3,802 to 79. The census of each level of both runs was
written by::

  python3 scripts/cell_census.py LEVEL --build BUILD --run RUN

Power was measured for the whole release only (section Results),
not class by class. The requantization table read across the strip
(``pw_data`` from ``ww_data``) still takes its repeaters, since moving it
needs an RTL change; it stays for a later revision.

Clock balance between the levels
--------------------------------

A wire's delay is the same at SS and FF, a cell's is 1.6 to 2.0 times larger
at SS. The far tiles' branches have long wires between their repeaters, the
near ones are mostly delay cells, so a branch balanced at one corner moved at
the other. Two changes close it:

* Each partition's insertion delay is now the mean clock arrival of its
  registers from its own final stage, with the clock port driven by the
  top's branch driver (``BUFx12f``). The views' clock tree paths had put the
  tiles 14 ps late at SS against flat timing of the routed top.
* On the extracted routes of the top, ``flow/balance_routed.tcl`` plans the
  delay cells of each branch and of the register tree again, by count and
  by threshold voltage (``BUFx2`` in SLVT, LVT and RVT, whose SS over FF
  delay is 1.74, 1.84 and 1.98), with ``flow/plan_branches.py``, until the
  level means lie within 6 ps at both corners. Each plan is made on what the
  last one gave, at most four times.

In r19 the routed-stage log reads::

  before the plan: level means 28.3 ps apart at SS, 18.0 at FF
  after plan 1: level means 25.5 ps apart at SS, 4.6 at FF
  after plan 2: level means 14.0 ps apart at SS, 3.8 at FF
  after plan 3: level means 6.8 ps apart at SS, 4.8 at FF
  after plan 4: level means 3.7 ps apart at SS, 4.8 at FF

The first plans miss their prediction, because one cell's delay is measured
on one branch and the register tree answers differently. The last plan is
within the bound, but a layout whose fourth plan still missed would end
there; ``own-clock-flat`` judges the result.

Other changes found on the way
------------------------------

* Under the flow's case analysis the ``scan_en`` tree carried no slew, and an
  inverter left by setup repair drove 85 um of it at 0.40 ns in sign-off
  (limit 0.32 ns). Design repair now sees the tree with the port free
  (``flow/repair_design.tcl``).
* The ECO stage placed its new cells against base pins alone, and on the new
  base the saturation flag's own next-state loop spanned the strip (flow
  setup -342 ps). New cells now settle at the mean of all their pins.
* Setup repair now puts ``CKINVDC`` inverters on chain links; the chain
  traces of the ECO stage and of the scan shift check now pass through them.

Results
-------

The sign-off runs of r19 were made in the clone with ``--record``, which
writes ``runs/signoff.csv`` (committed with this record):

* ``dcn_tile`` and ``dcn_offset``: SIGNOFF PASS, at commit 87f6579.
* ``dcn_offset_eco``: SIGNOFF PASS, after the clone moved to e603912, whose
  ECO stage cuts a scan link at the next scan input and gives new gates a
  third of the repeater span; the base layouts are the same at both commits.
* ``dcn_top``: SIGNOFF PASS, 29 checks (run started after the partitions' runs)
* ``dcn_top_eco``: 27 checks passed; power, ir and levels ended in an error because the ECO offset partition's run was still going, and passed when run again alone (``--only``)

The first top runs started while a partition's run was still going. A top's
``power``, ``ir`` and ``levels`` checks read the partitions' reports, and in
those runs they ended in an error. The first ECO top run also failed
``frozen`` (the removed tie cell's number had changed), ``electrical`` (two
ECO nets behind x1 gates at 0.38 ns of slew) and ``equiv`` (the tiles'
``ww_addr[7]`` fed from the new flag, see the ECO stage's scan link above);
those led to commit e603912.

The excerpts are ``runs/signoff_*.txt``; ``make signoff-tables`` could not
write its table, since the ECO top's full run holds no drop figure. The own
checks of r19: scan shift of every level, the four-state check, SLVT shares, floorplan, flat timing and the clock balance pass; the drop sums and the ECO revision's flat timing were not run.

The release bars were not applied: the sign-off command refuses
``--record`` with ``--release``. The release run is still to be made.
