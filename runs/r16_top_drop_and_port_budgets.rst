r16: the top's drop, the partitions' minimum port delays and the top's hold buffers
===================================================================================

Run r16 changed the power grid between the levels, the partitions' port
budgets and the stage at which the top repairs hold. r16a is the first build
of every level from an empty build folder at 444fd4a, r16b the top alone at
6770650, and r16c the top alone at 7e71b07, which is the base revision's
layout of every level.

Static drop at the top
----------------------

In the sign-off current map of r15 (``ir/VDD.current.csv``) the partitions'
current left each M6 pin strap at its middle: 10.65 mA ran along one M6 row of
``u_tile1`` at x = 300.75 um, 8.78 mA went up one V6 array there and the M7
strap beside it carried 11.7 mA. The command feeds a hardened block at the
middle of each of its supply pin shapes, and each tile had 14 shapes per net,
each 177.7 um long, so the top saw five columns of point loads.

Grid design of r16:

* Each partition's M6 pin straps are described as pieces of 5.4 um
  (``pdn_pin_segments``): 476 per net in the tile and 224 in the offset
  partition. The metal is unchanged. The cuts lie at 0.108 um (tile) and
  1.188 um (offset partition) plus whole steps, so that at the top they fall
  between the M7 straps at every copy, mirrored or not.
* The top's M7 straps stand 2.7 um apart (0.544 um is M7's widest strap), with
  the offset moved to 2.85 um so that the cuts clear every strap by 0.2 um.
* ``flow/pdn.tcl`` counts the pin cuts that lie under a top M7 strap and stops
  the floorplan if there is one. It reads 0 on r16. Seen failing on a bad
  input: with the tile's cuts at 0.81 um it found 1,792 and stopped.

The current map of r16 shows the load spread over the strip: the largest
current in one M7 segment is 0.72 mA and in one M6 segment 0.66 mA, against
11.7 and 10.65 mA before. The worst node is now in the top's own rows, at the
clock hub's buffers in the north band (x = 392.9 um, y = 87.2 um).

======  ====================  ===============  ===============  ================
run     M8 pitch (first row)  sign-off VDD     sign-off VSS     own-ir-top
======  ====================  ===============  ===============  ================
r15     20 um                 3.96%            3.80%            0.43% / 0.45%
r16a    40 um                 0.89%            0.80%
r16a    70 um                 1.04%            0.94%
r16a    80 um                 0.91%            0.92%
r16a    85 um                 1.43%            1.49%
r16a    90 um                 2.23%            2.26%
======  ====================  ===============  ===============  ================

The pitch runs are ``signoff run --only power,ir`` with a feed written by
``scripts/power_feed.py --pitch P``, whose first M8 row lies one pitch north
of the south edge, so from 47 um on the strip has a single row. Only that
phase was run; a single row near the south edge leaves the north band, where
the hub is, further from the feed and was not measured. The first set of
pitch runs (20 to 90 um) read 0.87% to 1.00% because the partitions'
sign-off reports then belonged to the r15 GDS, so the command took only the
top's own 5.8 mW; those runs were discarded and repeated after the
partitions' sign-off.

Port budgets between partitions
-------------------------------

Every partition data port now has a minimum delay of 15 ps (inputs) and
-15 ps (outputs), from the fast views' earliest clock-to-output less the
mean clock arrival (23.9 ps in the tile, 25.2 ps in the offset partition).
The specification's clocking section gives the derivation. Figures from
``scripts/port_slack.py`` on the full sign-off runs, func mode:

===========================  ================  ================
figure                       r15               r16a
===========================  ================  ================
tile, input ports, SS setup  +2.6 ps           +27.7 ps
tile, registers, SS setup    +21.4 ps          +21.9 ps
tile, registers, FF hold     +12.5 ps          +12.7 ps
tile, hold buffers           1,737             1,704
offset, input ports, setup   +14.4 ps          +26.9 ps
offset, registers, setup     +20.8 ps          +21.7 ps
offset, registers, FF hold   +15.9 ps          +15.2 ps
offset, hold buffers         1,229             1,177
===========================  ================  ================

Most of each partition's hold buffers serve paths inside it, among them the
scan shift paths, so the budget took off few cells. The tile's input path
``bc_bank_addr[5]`` to ``e4_bank_addr[5]`` now carries one hold buffer, where
``bc_tap[2]`` to ``e4_tap[2]`` had four in r13.

The top's hold buffers
----------------------

The r15 census (``runs/top_cells.rst``) found about half of the top's 6,893
hold buffers spare on the routed layout: the tree stage repaired hold on its
own wire estimate and nothing later takes a buffer back. In r16b the top
repairs hold first on the global routes. The first run of it failed sign-off's
``electrical`` check: setup repair had rebuilt a gate that took ``wgt_valid``
straight from its pin. The top now keeps each port's own buffer through the
repairs (``keep_port_buffers``), r16c.

===========================  =======  =======  =======
top (flow figures)           r15      r16a     r16c
===========================  =======  =======  =======
placed cells                 24,832   24,046   24,117
hold buffers                 6,893    6,460    5,944
port buffers                 14       14       509
cell area (um2)              2,578.8  2,539.5  2,541.0
===========================  =======  =======  =======

The port buffers rose because the tree stage's hold buffers no longer stand
at the ports. Left open from the census: hold buffers on the shift paths into
D pins, the chain segments that cross between ``clk`` and ``pclk``, and the
design-repair repeaters over the partitions (3,802 in r16c).

Hold at the top's stream inputs
-------------------------------

The r16c sign-off passed with +6.9 ps of hold at FF on the flops behind the
top's stream input ports (``feat_data``, whose minimum input delay of 0 is the
specification's), against the flow's 10 ps margin. r16d aims the top's hold
repair at 15 ps: the flow's final report then reads +15.9 ps at FF, and
sign-off reads +4.9 ps at ``u_feature_ingress.fw_data[153]`` and +15.6 ps at
every other register (6,275 hold buffers). The flow and sign-off disagree on
these input paths by about 11 ps, which is not explained yet, so the +10 ps
target stays missed there. r16d passes sign-off: 28 checks, at a 40 um M8
feed (0.90% VDD, 0.66% VSS).

ECO layouts on the base
-----------------------

Run r16e lays both ECOs onto the r16a offset partition and the r16d top
(``make eco``). ECO 1 goes in the specification's small form
(``flow/eco_weights.tcl``): two tie cells, four enables and 33 AND2, since
three weight bits are constant in the patched netlist. The first build with a
plain copy of the weight cone added 327 cells to the offset partition, over
the limit of 150.

========================  =============  =============  =======================
level                     cells added    cells moved    flow setup / hold (ps)
========================  =============  =============  =======================
``dcn_offset``, ECO 1      45             0              +11.6 / +16.0
``dcn_offset``, ECO 2      11             0              +11.9 / +16.0
``dcn_offset``, both       56             0              +11.7 / +15.9
``dcn_top``, ECO 2         21             1              -0.0 / +14.7
========================  =============  =============  =======================

The offset partition's ECO revision passes sign-off (28 checks, frozen and
equivalence among them, ``runs/signoff_dcn_offset_eco.txt``): setup +17.3 ps
at SS, hold +15.1 ps at FF, IR 0.71%. Its first run failed ``design``: the
bench forced ``spare_out[0]`` inside the design for the case of a saturation
in the clear's cycle. That case now runs only with ``DCN_FORCE_PULSE``
defined (``make own-eco-clear``), and the sign-off bench leaves it out.
