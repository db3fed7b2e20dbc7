r21: spare cells on the routed 1.1 levels
=========================================

The spare stage (``flow/spares.tcl``, plans ``flow/spares_LEVEL.tcl``, ``make
spare-all``) ran on the routed 1.1 databases of the main build (the layouts
of run r20, line for line) and each spared level went through the sign-off
command with ``--record``. The ECO stage then replayed both functional ECOs
on the spared databases. The figures below are from these runs; the release
bars (``--release``) were not applied (see Not run).

What the stage does
-------------------

Each level gets tied spare groups (``INVx2``, ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI21x1``, ``XOR2x1`` and a ``TIELOx1``) and
spare scan flops on free-running leaves, placed into free sites with every
other cell locked. Only the nets that the spares touch are routed again, and
the stage repairs hold where that reroute leaves an end under the flow's
margin. The counts and places are in the specification (ECOs, Spare cells).

=================  ==========  ==========  ==========
figure             dcn_tile    dcn_offset  dcn_top
=================  ==========  ==========  ==========
spare gates        91          105         102
spare flops        8           8           9
tie cells          13          15          30
other cells added  14 memory   2 hold      2 hold
                   buffers,    buffers     buffers
                   12 hold
                   buffers
cells added        138         130         143
cells moved        3           1           0
nets rerouted      73          45          60
=================  ==========  ==========  ==========

Census (``make own-spare-census``): the largest distance from a standard
cell to the nearest spare gate is 31.7 um in the tile, 27.3 um in the offset
partition and 76.6 um at the top; to the nearest free-running spare flop
72.6, 39.6 and 179.6 um. Both bands of the top hold 9 spare ``BUFx4`` at
most 96.0 um apart.

Sign-off against release 1.1
----------------------------

===========================  ================  ================
figure                       1.1 (r19, r20)    spared (r21)
===========================  ================  ================
tile setup at SS             +26.9 ps          +27.1 ps
tile hold at FF              +9.6 ps           +9.7 ps
tile power                   76.51 mW          76.53 mW
offset setup at SS           +23.9 ps          +23.9 ps
offset hold at FF            +15.0 ps          +14.9 ps
offset power                 19.64 mW          19.66 mW
===========================  ================  ================

``dcn_tile_spare`` and ``dcn_offset_spare``: SIGNOFF PASS, 29 checks each
(``runs/signoff_dcn_tile_spare.txt``, ``runs/signoff_dcn_offset_spare.txt``).

Problems met on the way
-----------------------

* The first run of ``dcn_offset_eco`` on the spared base failed ``frozen``
  and ``goals``: its start was still the 1.1 DEF, so every spare counted as
  added (209). The ECO configurations now start from the spared DEFs.
* The first top run failed ``electrical`` and ``clocks``. The west region's
  ``pclk`` spare flop drove its scan successor 200 um away on bare wire
  (0.49 ns of slew at SS), because the link was cut at the next scan input
  behind the link's repeaters. A link whose next input lies beyond 100 um
  now keeps its repeaters behind the spare flop. The flop beside tile 0's
  spare pins hung 147 um of stub on its leaf (77 ps of clock slew at TT
  against 60 ps); no free-running leaf lies nearer, so that group has no
  flop and the top has 9.
* A second top run failed ``electrical`` with 16 scan enable pins at 0.34 ns
  (limit 0.32 ns): two spare flops had joined their neighbour's scan enable
  net, which was near its limit. At the top a spare flop now takes the scan
  enable net with the fewest loads among its 20 nearest scan flops.
* In the first top stage the legalizer pushed one north-band repeater off
  the band and left 100.3 um between two of them; the plan's pitch is now
  92 um.

Memory hold (1.1 finding 3)
---------------------------

The tile's stage buffers each memory data pin that the flow reads under
11 ps at FF: 14 pins on the 1.1 database. The six pins of 1.1 (+9.6 to
+9.9 ps in sign-off) are buffered, but sign-off's worst memory end is now
``u_weights.g_macro[1]`` ``wd_in[24]`` at +9.7 ps, which the flow read at
10.3 ps on the 1.1 parasitics and which moved when the stage rerouted the
leaves and repaired hold. Every end holds more than 0 ps, as the limits
require; the flow's 10 ps aim is missed by 0.3 ps at that one pin.

Not run
-------

The release bars were not applied: the sign-off command refuses
``--record`` together with ``--release``, and a release run of every
configuration from a clean checkout takes longer than was left.

The top
-------

``dcn_top_spare`` passed 29 checks and failed ``levels`` alone: the
partitions' GDS files had been written again by a later make run (same DEF,
new header time), so no partition run had judged them. ``dcn_tile_spare``
run again on the new GDS passed 30 checks; the top's ``levels`` was not run
again. Without the partitions' power the top's figure is its own cells'
5.10 mW (1.1: 5.07 mW by the same subtraction). Register setup at SS is
+88.6 ps (+89.0), stream inputs +12.0 ps (+12.8), hold at FF +11.1 ps
(+11.0), static drop 1.44% (1.45%). The ECO top on the spared base
(``dcn_top_eco``, 42 cells added, 0 moved) also passed 29 and failed
``levels`` for the tile; its register setup is +80.4 ps against 1.1's
+87.2 ps, 1.8 ps more than the 5 ps allowed.

The ECO top's setup loss was traced with ``scripts/end_path.tcl`` on both
tops' sign-off SPEF and effective constraints at SS, which read the same
slacks as sign-off (+88.6 and +80.4 ps). The binding end in both is the
offset partition's ``scan_in[2]``, launched by the lockup latch
``scan_lockup_11`` as it opens. The 8.2 ps are made up as follows.

=====================================================  ========  =======  ======
item                                                    spared    ECO      loss
=====================================================  ========  =======  ======
latch clock arrival, ps (register hub tree)             1204.3    1207.9   3.6 ps
latch Q net load, fF                                    14.3      16.0     2.7 ps
wire delay to ``u_offset/scan_in[2]``, ps               9.7       10.7     1.0 ps
partition's setup time at the slower slew, ps           39.4      41.7     2.3 ps
=====================================================  ========  =======  ======

The ECO edits none of these nets. Its detailed route rerouted the latch's Q
net and the hub leaf net ``clknet_leaf_3_clk_hub2825`` as neighbours of the
new nets (their DEF wiring differs), and the spine's last net
``clk_spine_02838`` keeps its wiring but reads 1.1 fF more from new wires
beside it, which gives the hub buffer 4.6 ps more input slew. In all, 182
unchanged nets of the top were rerouted by the ECO stage. Holding every
unchanged net's wiring in the ECO route, as the metal stage does, would keep
these paths as they were; since that changes the ECO top and the metal
revision built on it, it is left for the next base.

Own checks on these runs: flat timing at SS and FF in both modes passes on
the spared and the ECO revisions (hold +9.7 ps at FF), and the clock
balance is 6.2 ps at SS and 4.6 ps at FF (spared) and 7.4 and 5.0 ps (ECO).

Scan shift of both revisions (``make own-scan-spare`` and ``make
own-scan-eco`` at commit 09fbfa0, on the routed netlists of these runs):
every chain traced to the length in its level's record and then shifted from
an unknown start with random D pins. The spared tile has 4 chains of 563 to
567 flops, the spared offset partition 4 of 440 to 442, and the spared top 8
of 1132 to 1986 flops through its partitions. The ECO offset partition holds
the two new flag flops on chains of 440 to 442 flops, and the ECO top has 8
chains of 1132 to 1986. Each revision took about 1.5 minutes, most of it in
the top's simulation. The trace first stopped at the spares' open buffer
outputs and now passes over them. With the scan enable of
``spare_requant0_flop0`` or of the new saturation flop tied low in a copy of
the offset partition, every chain still traced and one failed its shift
(``make own-scan-spare-fault``, ``make own-scan-eco-fault``).
