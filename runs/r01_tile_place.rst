r01: gather tile placed with its memories
=========================================

``dcn_tile`` was placed from the synthesized netlist (12,541 cells, 1,778
registers) through floorplan, scan flop replacement, timing-driven global
placement, chain stitching, repair and legalization. Timing is at the slow
corner with ideal clocks, 30 ps setup uncertainty, 5% on-chip variation and
10% more on the memories, from the committed constraints.

The outline is 166.8 x 77.8 um (core 164.6 x 75.6 um), sized from the
netlist's area at the 46% target. The eight memories stand in one row along
the north edge as four facing pairs: weight pairs at the ends, bank pairs in
the middle. Their pin channels are 14.4 um wide, against about 4.7 um that
five hold buffers an input need at half density.

==========================  ===========
figure                      value
==========================  ===========
worst setup slack           +22.9 ps
total negative slack        0
worst hold slack (ideal)    -6.7 ps
utilization (cells, taps,   47.9%
macros over core)
global route overflow       0
scan flops / chains         1,778 / 4
==========================  ===========

The worst paths are the port paths to ``ps_data`` (output budget 682 ps,
+22.9 ps) and the corner products ``weight_e6`` to ``product_e7`` in the
interpolator (+32.3 ps). The latter starts with a select of fanout 40 and 25
behind one OR gate. Nothing needs an RTL change at this stage.

Global routing of the placed design reports no overflow. The tightest spot
is at (74.1, 52.4) um, just below the middle bank pairs where the crossbar
gathers the four bank outputs: 122% of what detailed routing can fill, and
1.4% of the die is above 100%.

The floorplan check passed all eight items. The same check was run once on
a copy of the DEF with one weight memory turned by 90 degrees and
``fw_valid`` moved to the south edge; it failed both items and exited 1::

  FAIL macro orientation: 8 macros, 1 turned by 90 degrees ['u_weights.g_macro\\[0\\].u_ram.u_macro']
  FAIL pin sides: 278 pins; 1 off their planned edge ['fw_valid on south, planned north']
  6 passed, 2 failed

Not run: clock tree, routing, DRC, IR drop and the sign-off checks. Hold
slack is with ideal clocks and no hold repair.
