r25: closing the 1.2 GHz grade
==============================

The grade is a new base of the metal revision's function at 833 ps, built
by ``tools/grade.mk`` in ``build/1g2`` from the frozen RTL with the three ECO
patches and the grade's own patch (``eco/grade_1g2.patch``), against
``sdc/1g2`` and with the settings of ``flow/1g2`` over each level's own. The
steps below were run on the main build one after another. Flow figures are
the router's own (``LEVEL/6_final_figures.txt``); sign-off figures are from
``signoff run`` on the same layouts. The release run is r26.

Synthesis at 833 ps
-------------------

The synthesis recipe is release 1.2's with the grade's constraints. Every
level met its aim in synthesis with little growth, and SLVT stayed low:

==========  =================  ==================  =====================
level       1.2 cells          grade cells         grade SLVT (synthesis)
==========  =================  ==================  =====================
dcn_tile    15,239             16,076 (+5.5%)      5.9%
dcn_offset  7,745              7,996 (+3.2%)       3.9%
dcn_top     5,898              7,716 (+30.8%)      0.1%
==========  =================  ==================  =====================

The top's growth is the grade's patch: 778 flops, of which 518 are stream
port flops and 260 the result port's skid entry, and three clock gates.

First routed trial
------------------

The partitions were placed, clocked and routed at once with 25/50/25 budgets
and the metal revision's RTL, and the top with the spare-port change alone.
The flow met setup at SS in every level (tile +6.2 ps, offset +6.5 ps, the
top's flops met with a lockup latch at 0.0 ps). Sign-off timing of that
top read +19.5 ps at the stream inputs and +74.6 ps at its registers,
so the stream paths that review row G1 expected to miss by 64 ps closed
with the placement and tree of the new base alone. The grade's stream
patch was kept, since it removes the input-to-ready path for good.

Port budgets
------------

1.2's flat paths at SS (``scripts/crossing_split.tcl`` on the metal
revision's routed levels, split by ``scripts/crossing_split.py``) gave each
crossing's launch, top and capture time. Projected to 833 ps, the
broadcast kept +56.6 ps (offset launch 118.7 ps, top 415.9 ps, tile
capture 131.5 ps), every other crossing over +100 ps. At 20/60/20 on the
broadcast the offset partition's port flops missed by 4.3 ps in the flow,
since their clock arrives up to 20 ps after the mean, and the tile's inputs
kept 2.9 ps behind the two hold buffers that the 15 ps minimum delay needs.
The split is now 23/55/22, and every other port 25/50/25:

==============================  ===========  ===========
flow setup at SS, final         20/60/20     23/55/22
==============================  ===========  ===========
dcn_offset (``bcw_weight[4]``)  -4.4 ps      +4.8 ps
dcn_tile (``bc_weight[23]``)    +2.9 ps      +5.2 ps
==============================  ===========  ===========

The partitions' repair then aims 10 ps past zero (``setup_margin``). The
tile's worst end became its ``scan_in[0]`` input to a scan flop's SI pin
(+2.4 ps in sign-off), whose three hold buffers serve the zero minimum
delay of the scan inputs.

Stream ports
------------

With the grade's patch the top grew by 778 flops. Global route overflowed
(4,224 edges, 238% at (401.3, 84.4) um): the 512 data port flops had joined
the stream control region, 20 um of the north band above the offset
partition. Kept out of the region, they sit above their tiles with the data
registers that they feed, and the top routed clean. Sign-off timing of that
top (``--only timing``): stream inputs +64.1 ps, registers +65.6 ps, hold at
FF +11.0 ps. ``own-port-flops-1g2`` passes on the synthesized and the routed
top and fails on 1.2's.

Supply grid
-----------

1.1's top drop sat on the channel rails below the north band, each fed by
one M2-M5 stack. ``pdn_channel_straps`` puts an M5 pair 1.2 um inside each
edge of every channel, over the channel's whole height (at x = 392.268 and
399.816 um in the channel west of the offset partition, beside the old
strap at 395.772 um), so that each rail is fed from both ends. With it the
top first routed clean, but after the tile's memory buffers (below) the
channel mouth west of the offset partition reached 120% at global route
(at (396.7, 85.5) um), and the detailed route took the weight ingress's
control nets from the north band 170 um down the channel and back: -183.8 ps
at SS, with 35 fF and 0.58 ns of slew on single loads. The grade's top
therefore keeps 1.2's grid, and the finding stays open. Trimming the pairs to
the rows between the bands, where the rails lack straps, would keep the
north band's routing as in 1.2; it was not tried.

Spares
------

The spare plans of release 1.2 run on the database after the tree
(``flow/spares.tcl`` with ``SPARES_PLACED``, stage ``4_1_spares``), before
global route, so the spares are routed with the rest. No cell moved when
they were placed. The top gains one spare flop beside tile 0's spare pins,
where a free-running leaf now lies within 100 um (147 um in 1.2).

=========  =========  =========  ======  ================  =========================
level      gates      flops      ties    BUFx4 per band    census (``own-spare-census-1g2``)
=========  =========  =========  ======  ================  =========================
dcn_tile   91         8          13      none              pass
dcn_offset 105        8          15      none              pass
dcn_top    102        10         30      9, pitch 95.9 um  pass
=========  =========  =========  ======  ================  =========================

==========  =========================  =========================
flow final  without spares             with spares
==========  =========================  =========================
dcn_tile    +2.6 ps setup, 10.1 hold   +2.4 ps setup, 8.7 hold
dcn_offset  +6.8 ps, 14.1              +11.2 ps, 13.0
dcn_top     0.0 ps (latch), 11.0       0.0 ps (latch), 11.0
==========  =========================  =========================

Path classes
------------

Worst setup at SS by class, from the sign-off timing of the routed trial
before spares (``scripts/path_classes.py``):

==================================  =========  =========  =========
class                               dcn_tile   dcn_offset dcn_top
==================================  =========  =========  =========
memory to and from register         +120.3     +230.9
broadcast crossing                  +17.4      +25.2      +133.1
partial-sum crossing                +42.1      +39.0      +200.6
stream inputs                                             +64.1
stream outputs                                            +166.6
MAC and adder tree                  +25.7      +42.1
sigmoid                                        +27.8
requantization                                 +31.5
interpolation                       +31.8
scan ports                          +2.4       +16.2      0.0 (latch)
==================================  =========  =========  =========

Every class closed with synthesis, placement and the tree at 833 ps, so no
class needed SLVT beyond what synthesis and repair chose (tile 8.5%, offset
9.0%, top 6.5% of the routed cells, against 28%). The partial-sum wires
kept about 200 ps at the top, so no further stage was added there.

Memory write data and the routed clock plan
-------------------------------------------

The tile's first sign-off with spares read six memory write-data pins 0.1
to 2.0 ps under the flow's 10 ps aim at FF (``u_weights.g_macro[0]``
``wd_in[22]`` at +7.96 ps), where the flow read them at or above it. The
detailed route stage now gives each memory write-data pin that the flow
reads under ``route_memory_hold_aim_ps`` (12 ps in the grade's tile) a
buffer of its own after the hold repair: 32 pins. Sign-off timing then read
+10.14 ps at FF (a register), every memory pin above 10 ps, and setup +2.2 ps
at SS.

The top placed again on the new tile views left its register branch without
a delay cell, and the routed clock plan stopped there (``no delay cell on top
to plan from``). The plan now puts the first one on the hub's output as the
tree builder does, and four rounds brought the levels' means to 7.4 ps at
SS and 5.2 ps at FF.

Not done
--------

* 1.1 finding 1 (the channel rails) stays open, as above.
* Placed timing was not judged per class before the first route, since
  the first route already met every class.
