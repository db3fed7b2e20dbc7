Synthesis of the three levels
=============================

Every level was synthesized from a clean export of commit ``8d207d4`` (LANES =
4) with ``make synth-all``, then ran ``make equivalence-all`` and ``make
timing-all``. Synthesis works at the slow corner (SS, 0.63 V, 100 C) with LVT,
SLVT and RVT cells, keeps registers by name and stored value, and builds the
top with the tiles and the offset partition as black boxes. The memories'
views are typical only, so every figure that passes through a memory is an
estimate.

==========================  ============  ============  ============
figure                      dcn_tile      dcn_offset    dcn_top
==========================  ============  ============  ============
standard cells              15,239        7,786         5,882
planned cells               22,000        19,000        11,000
flops                       2,251         1,752         2,296
standard-cell area          2,244.9 um2   1,132.6 um2   931.5 um2
memories                    4 + 4         1 + 2         none
LVT / SLVT / RVT            28.4 / 4.1 /  27.5 / 3.1 /  1.3 / 0.1 /
                            67.5%         69.4%         98.6%
setup slack, estimate       +2 ps         +3 ps         +2 ps
setup slack, ideal clocks   +102.6 ps     +91.9 ps      +117.9 ps
equivalence                 pass          pass          pass
==========================  ============  ============  ============

The estimate is synthesis's own, with wires, clock tree, port buffers and 5%
more late derate than the constraints. Synthesis spends any slack beyond that
on area, so a few picoseconds is its normal result and no warning. The
ideal-clock slack is OpenSTA's on the netlist, with the constraints' derates
and no wires, in func mode (the top's own paths alone; the top timed flat with
its partitions' netlists reports +102.6 ps, inside a tile).

Paths nearest their limit, by the estimate:

* ``dcn_tile``: ``u_features.corners[161]`` to ``u_interpolator.product_e7[4][2][15]``,
  the corner product between E6 and E7. By ideal clocks the MAC's accumulate,
  ``u_mac.product_e10[3][4][2]`` to ``u_mac.accumulator[3][21]``, +102.6 ps.
* ``dcn_offset``: ``u_requant.r4_shift[4]`` to ``u_requant.result[0]``. E2
  keeps +283 ps and E3 +195 ps by ideal clocks (``u_address.e2_col_clamped[5]``,
  ``u_address.bce_weight[25]``), above the 60 ps that the first ECO needs.
* ``dcn_top``: ``u_result_packer.read_half`` to ``res_data[3]``; by ideal
  clocks ``u_sequencer.last_tile``, +117.9 ps. The APB-to-core crossing
  paths keep +338 ps under their 909 ps bound.

A rerun at ``ef2a5b7``, after the APB geometry-write change, gave the same
partitions and 5,891 top cells. Its nearest top paths by the estimate start
at the stream inputs: ``feat_valid`` to ``u_feature_ingress.windows_left[18]``
(+3.4 ps) and ``wgt_valid`` to ``u_weight_ingress.oc[3]`` (+4.0 ps). Each
passes nine gates after the 360 ps input budget (+150 ps and +139 ps by ideal
clocks). They hold for now, but they are the first to watch once the north
band's wires are real, and a flop at each valid pin would take them off the
ports.

No path needs an RTL change before layout. SLVT stays far under its 28% share
with the synthesis setting that counts an SLVT cell 20% larger than its LVT
twin; at the stock 4% the same tile took 11.2% SLVT for the same estimate. All three levels are below
their planned cell counts; the plan's sizes are the specification's to
correct.

The equivalence check passed (exit 0) at every level with ``scan_en`` at 0,
every clock listed, registers free and the reference's unknowns held free.
It was seen to fail once: with one ``AND2x2`` of the tile's netlist turned
into an ``OR2x2`` it reported::

  diagnosis: suspect: _18739_ (OR2x2_ASAP7_75t_R) net _03193_
  Verdict: NOT-EQUIVALENT (exit 1)

and make stopped without the pass file.

The placed tile netlist of the layout flow (2,251 scan flops on four chains,
1,917 tap cells) also proved equal to the tile RTL of ``d0fd148`` with
``make equivalence-place-dcn_tile``, with its scan outputs taken off both sides
and ``scan_en`` at 0.

Excerpts of the logs stand in the tools folder.

Not checked here: hold (clocks are ideal), wires beyond synthesis's estimate,
and the shift mode's registers behind clock gates. OpenSTA passes no clock
through a gate whose test enable is held at 1, so in shift mode it lists
those registers as unconstrained (1,334 in the tile, 1,233 in the offset
partition, 8,339 in the flat top); sign-off times them. At the top, OpenSTA's
check_setup also lists ``rst_n`` and ``presetn`` as inputs without a delay and
the first stages of their synchronizers as unconstrained: they are bounded by
``set_max_delay`` alone, as the constraints intend.
