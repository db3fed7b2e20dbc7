r15: what the top's 24,832 cells are
=====================================

The top synthesizes to 5,877 standard cells and places 24,832 in r15, with
2,578.8 um2 of cell area against a tile's 2,688.1 um2. Every placed cell of
every level of r15 was counted by kind and by cause, and each hold buffer and
repeater of the top was traced to the pins at both ends of its wire::

  python3 scripts/cell_census.py dcn_top --run r15 --timing build/cells/dcn_top \
    --port-budget 'feat_data=20' --port-budget 'wgt_data=20' --port-budget '*_data=30'
  python3 scripts/cell_census.py dcn_tile --run r15 --timing build/cells/dcn_tile \
    --port-budget '*=20' --port-budget 'bc_*=60'
  python3 scripts/cell_census.py dcn_offset --run r15 --timing build/cells/dcn_offset \
    --port-budget '*=20' --port-budget 'cmd_*=30' --port-budget 'ps*=60' --port-budget 'pw_*=60'

The script reads a level's final DEF with the kit's and the partitions' LEF,
the placed DEF, the synthesized netlist and the stage logs. A cell's cause
comes from the prefix that the flow gives it (``hold``, ``rebuffer``,
``load_slew``, ``clk_u_*_delay``, ``port_`` and so on), from its master, and
from whether it was there after placement. The mode of each hold buffer comes
from the order of the hold passes in the stage logs. With ``--timing`` it
times the final DEF and SPEF in OpenROAD, in func and shift at SS and FF, and
counts the hold buffers that the final timing would let go. The tables below
come from its output. The named groups of wires are its pin pairs summed by
the wires they belong to.

Census of the top
-----------------

=============  ==============================================  ======  ==========
kind           cause                                           cells   area (um2)
=============  ==============================================  ======  ==========
logic          combinational (synthesized)                     1,229   152.8
logic          inverters behind the flops' QN (synthesized)    2,282   101.8
logic          flops off the chains, clock gates, tie          25      9.5
logic          cones rebuilt by setup repair                   58      6.5
scan           scan flops (synthesized flops, swapped)         2,282   837.0
scan           lockup latches                                  20      4.6
clock          spine repeaters and hub                         7       1.9
clock          partition branch drivers, repeaters and roots   18      4.7
clock          delay cells, partition branches                 39      2.8
clock          delay cells, register tree                      2       0.1
clock          delay cells, pclk tree                          29      2.1
clock          tree buffers (clk 176, pclk 12)                 188     38.4
clock          cloned clock gates and their enable buffers     27      7.9
hold buffer    func repair                                     5,498   472.5
hold buffer    shift repair                                    1,395   115.1
repeater       timing buffers from placement                   3,591   317.0
repeater       timing buffers after placement                  13      1.5
repeater       design repair at placement                      118     13.4
repeater       design repair after placement                   4,119   374.7
repeater       port buffers                                    14      1.1
repeater       tie cells split by repair                       14      0.6
tap            tap cells                                       816     23.8
tap            end caps                                        3,048   88.9
placed         total                                           24,832  2,578.8
placed         without taps and end caps                       20,968  2,466.1
fill           decap and filler (not counted)                  52,360  11,777.1
=============  ==============================================  ======  ==========

Synthesis gave 5,877 cells. Layout took 59 of them out (dead port ties and
cones that repair rebuilt) and resized 660 (+4.9 um2). The scan swap added
171.5 um2 to the 2,282 chained flops. Every ASAP7 scan flop has a QN output
only, so each register carries an inverter.

Hold buffers
------------

The flow repairs hold under its own constraints, which time the top as func,
and then once more under the shift constraints. The stage logs give the
passes in order: 10 at placement, 4 + 3,728 + 817 at the tree, 32 + 1,451 +
448 at global route and 273 + 138 on the extracted route. The layout keeps
6,893 of the 6,901 logged. Each stage's database, read back, shows 9
taken out by setup repair and one insertion not in the log. Read that way
the split is 5,491 func, 1,401 shift and the unlogged one, against 5,498 and
1,395 from the final layout alone.

============================================  =====  =====  =====  ==========  =============
wires served                                  func   shift  cells  area (um2)  could go now
============================================  =====  =====  =====  ==========  =============
top stream input ports (feat_data, wgt_data)  3,984  204    4,188  359.4       1,733
scan chains (SI, lockups, scan_in)            950    713    1,663  138.5       956
partial sums, tile ps_data to top flops       310    59     369    33.0        333
APB and clk/pclk crossings                    3      329    332    27.9        203
results, offset rq_data to the packer         179    32     211    17.7        203
control inside the top                        61     50     111    9.7         67
stream distribution to tile fw_*, ww_*        11     7      18     1.3         18
sequencer commands to the offset              0      1      1      0.1         1
broadcast, offset to tiles                    0      0      0      0.0         0
total                                         5,498  1,395  6,893  587.5       3,514
============================================  =====  =====  =====  ==========  =============

The largest pin pairs are ``wgt_data`` to the ``ww_data`` registers (2,251),
``feat_data`` to ``fw_data`` (1,933), the packer's own chain order (698),
tile ``ps_data`` to the top's partial-sum registers (368), and the chain
crossings between ``u_sequencer`` and ``u_apb_regs`` (229 and 190, nearly all
shift). 833 hold buffers sit between a ``clk`` and a ``pclk`` register (687
on scan inputs, 146 on functional inputs timed only in shift). 579 shift-pass
buffers serve D pins alone, which capture nothing while ``scan_en`` is high.
The two shift passes after the tree also added 586 buffers with no endpoint
failing, as the router's own allowance for coupling and variation.

"Could go now" counts the buffers whose removal, nearest the endpoint first,
leaves every hold slack through them at 10 ps or more in func and shift at
SS and FF. Half of the top's hold buffers meet that. Each stage repaired hold
on its own parasitics, and nothing takes a buffer back once a later stage's
wires make it unneeded. The mean register clock at FF read 424.8 ps at the
tree stage and 345.5 ps on the final extraction. One partial-sum bit shows
it, from OpenSTA on the final DEF and SPEF (the router's timer on the same
database reads 115.4 ps)::

  258.6 ^ u_tile1/clk (dcn_tile)
  377.1 v u_tile1/ps_data[5] (dcn_tile)
  ... seven hold buffers, two from the tree stage, four from global route, one from the route
  484.5 v ps_data[1][5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  116.9   slack (MET)

The stream inputs need hold buffers even with no drift. Their minimum input
delay of 0 counts from the early clock arrival of a reference register near
the mean, while the capturing register is taken late, and the two share the
spine and the hub without reconvergence credit. On ``wgt_data[113]`` at FF
the reference register sees its clock at 321.7 ps and the ``ww_data``
register at 373.9 ps. With 8 ps of uncertainty, 5.6 ps of library hold and
the flow's 10 ps margin, each bit needs about 60 ps of delay (median of the
511 chains), and the chains give a median of 95 ps on ``feat_data`` and 112
ps on ``wgt_data``. The specification locks that budget.

Repeaters on the band wires
---------------------------

=============================================  =========  =======  =========  =======  ======  =====  ==========
wires                                          timing at  timing   design at  design   port    cells  area (um2)
                                               placement  later    placement  later    buffer
=============================================  =========  =======  =========  =======  ======  =====  ==========
broadcast, offset to tiles                     710        0        0          666      0       1,376  139.3
stream distribution to tiles                   636        0        6          564      0       1,206  115.7
requantization table read, ww_data to pw_data  420        4        0          588      0       1,012  93.6
control fanout inside the top                  424        1        0          525      0       950    81.5
scan chains                                    82         7        112        652      0       853    77.7
results, offset to packer to res_data          362        0        0          311      0       673    51.7
APB and crossings                              356        0        0          290      12      658    51.5
partial sums, tiles to top flops to offset     269        0        0          328      0       597    47.4
scan_en                                        242        0        0          51       0       293    29.8
stream input ports                             28         1        0          92       2       123    10.1
sequencer commands to the offset               30         0        0          32       0       62     4.9
resets                                         32         0        0          20       0       52     4.4
total                                          3,591      13       118        4,119    14      7,855  707.7
=============================================  =========  =======  =========  =======  ======  =====  ==========

* The timing buffers from placement come from timing-driven global
  placement, which kept its buffering (38% more movable area than the
  netlist). 4,450 stood after placement, and later setup repair took 859 of
  them out again.
* The design repair after placement is global route's: 5,257 buffers on
  4,567 nets, 1,997 of which setup repair removed. The router counted 4,335
  of those nets as running into or over a partition and needing faster
  edges, a target of its own that no slew, capacitance or fanout limit of
  the constraints asks for. Design repair at placement had found 26 slew, 10
  capacitance and 47 length violations.
* ``pw_data <= ww_data[32 * entry +: 28]`` reads the 256-bit weight word
  across the whole strip. Its mux takes 1,012 repeaters, and it also draws
  the ``ww_data`` registers away from the tiles that they feed.
* Broadcast bits run 200 to 370 um from the offset partition's pins to those
  of ``u_tile0`` and ``u_tile3``. Their timing buffers, and those
  of the partial sums, results and stream distribution, count as needed. Their
  design-repair share falls under the edge-rate row below.

Clock
-----

The spine has six ``BUFx12f`` repeaters and the hub. Each partition branch
has a driver above its clock pin, repeaters back to the hub and a root, 18
in all. Before balance the register tree reached 585.2 ps at SS and the
partitions 409.9 to 582.9 ps (pin arrival plus their own insertion), so the
branches took 39 delay cells (13 on ``u_offset``, 9 each on ``u_tile1`` and
``u_tile2``, 4 each on ``u_tile0`` and ``u_tile3``) and the register tree 2.
The ``pclk`` tree took 29, because in shift the tester drives both clocks in
phase and the chains pass between the two trees. The tree builder made 188
buffers for 2,229 ``clk`` and 87 ``pclk`` sinks and cloned the packer's
output gate 11 times.

Every level
-----------

================  ===========  =======  ============  ==========  ======  =========  ======  =====
level             synthesized  placed   without taps  area (um2)  hold    repeaters  taps    clock
================  ===========  =======  ============  ==========  ======  =========  ======  =====
``dcn_tile``      15,239       19,624   17,700        2,688.1     1,737   718        1,924   95
``dcn_offset``    7,797        10,611   9,362         1,434.1     1,229   283        1,249   58
``dcn_top``       5,877        24,832   20,968        2,578.8     6,893   7,869      3,864   310
engine (4 tiles)  74,630       113,939  101,130       14,765.3    15,070  11,024     12,809  748
================  ===========  =======  ============  ==========  ======  =========  ======  =====

Area is placed standard-cell area with taps and end caps. Repeaters include
the tie cells that repair split (255 in a tile, 43 in the offset partition).
The engine places 113,939 cells against the plan's 118,000 as placed, and
against 74,624 in the specification's Sizes section, which corrected the plan
to synthesis counts. Layout adds 39,899 cells and takes 590 synthesized
cells out: hold buffers 15,070, taps and end caps 12,809, repeaters 11,024,
clock cells 748, rebuilt cones 228 and lockup latches 20.

Inside the partitions, 778 of a tile's hold buffers and 473 of the offset
partition's sit on input port paths, because every partition input has a
minimum input delay of 0 from its registers' mean arrival. No hold buffer in
either partition serves an output port. At the top the same zero minimum adds
nothing: 18 top hold buffers serve partition inputs, and the 580 on
``ps_data`` and ``rq_data`` serve the top's own registers and nearly all
could go now. The earliest data reaches a tile's ``fw_data`` and ``ww_data``
pins 21 to 24 ps after the tile's mean register clock at FF and its ``bc_*``
pins 70 ps after. It reaches the offset partition's ``cmd_*`` pins 36 ps after
and its ``ps*_data`` and ``pw_*`` pins 64 to 69 ps after. The clock to QN of
``SDFHx1`` at FF is at least 33 ps before any wire, so 20 ps holds for every
input. At 60 ps on ``bc_*`` all 290 of a tile's broadcast-input buffers could
go.

Candidates for removal
----------------------

Each estimate comes from the final timing of r15 and assumes nothing else
moves. The counts after the first row are those beyond it.

================================================  =============  ==============================================
change                                            kind           cells that could go
================================================  =============  ==============================================
take back the hold buffers that the final timing  flow           top 3,514 (300.3 um2), a tile 801 (64.0 um2),
does not need, before the last route                             offset 397 (31.4 um2), engine 7,115
shift-mode hold exception to the scan flops' D    constraints    top 579 (48.4 um2), 163 beyond the first row
pins, with its written reason and an assertion
in the shift simulation
chains that keep clk and pclk registers apart,    scan stitch    top: most of the 687 crossing scan-input
with a lockup latch at each change of tree                       buffers (459 beyond the first row) and the
                                                                 29 pclk delay cells
minimum input delay of 20 ps at every partition   partition      a tile 297 (1,188 for four), offset 162
input                                             budgets
minimum input delay of 20 ps on feat_data and     specification  top 738, and 1,167 at 30 ps
wgt_data, now 0 and locked
edge-rate repair over the partitions left to the  flow           top: up to 4,119 repeaters (374.7 um2), not
constraints' own limits                                          measured
requantization table read from one part of the    RTL            top: most of 1,012 repeaters, not measured
word
partition branches taken from a matching depth    clock tree     top 41 delay cells (2.9 um2)
of the register tree
================================================  =============  ==============================================

The needed part is the scan flops and their inverters, the synthesized
logic, the taps and end caps of rows cut by five partitions, the clock
spine, branches and tree, and the repeaters that carry the broadcast,
partial sums, results and stream distribution along the strip. With the
first three rows the top would keep about 2,750 hold buffers, 2,455 of
them on the stream inputs under the locked budget.

Not checked, and what did not fit
---------------------------------

* OpenSTA does not clock registers behind a clock gate whose test enable is
  held at 1, so in shift it leaves those registers untimed. 563 top hold
  buffers, 518 of them between ``clk`` and ``pclk``, had no hold check in
  either mode there and count as needed. Shift paths into gated registers
  are judged by their func check alone.
* The estimates are not a layout: a run without those cells, routed and
  signed off, is the test. Removing a buffer also changes its driver's load,
  which the estimate leaves out.
* The edge-rate repair and the requantization read were not tried.
* The flow's ``scan_en_partitions`` branch buffer is not in the final
  layout. ``scan_en`` reaches the partitions through placement's repeaters
  (293 on ``scan_en``).
* Fill is left out of every count: 52,360 cells at the top, of which 41,296
  are decaps with 11,544.0 um2.
* Sign-off's own extraction was not used: the timing reads the flow's
  ``6_final.spef``.
