Top scan chains by clock, and no shift hold at scan D pins
==========================================================

The census of release 1.0 (``runs/top_cells.rst``) put about a fifth of the
top's hold buffers on shift paths. Two causes were taken on here, on the top
alone, with the partitions' release databases and views unchanged.

* The stitch placed the 81 pclk scan flops (APB registers and the pclk side
  of the synchronizers) in location order among the core flops, so chain 1
  crossed between the clk and pclk trees 62 times and chains 0 and 3 once
  each. Shift times the two clocks together, and every crossing needed hold
  buffers on its scan input.
* The shift hold pass also buffered D pins, which a scan flop ignores while
  ``scan_en`` is high.

Changes
-------

* ``flow/scan_stitch.tcl`` traces each scan flop's clock to its port. Flops
  of a clock other than ``clock_port`` form one run in location order at the
  head of chain 0, and the other shares are balanced around it. A lockup
  latch takes the clock of the element that launches into it (``clk`` after
  a partition, as before, and ``pclk`` after the run).
* ``sdc/dcn_top.sdc`` sets, in shift only, a hold false path from every
  register and partition (``all_registers``) to the D pins of the 2,282 SDFH
  flops. Paths from the input ports keep their hold check.
  ``flow/hold_modes.tcl`` takes the exception back after the shift pass, so
  that later func repairs and the stage figures still see those pins.
* The scan shift bench forces every scan flop's D pin (13,033 of 13,041 at
  all levels, the 8 whose net also carries a chain are left to their logic)
  and every functional input to random values each cycle, and checks each
  chain's output against the pattern shifted in.
* The crossing entry for APB read data into lockup latches matched nothing
  any more and was removed from both top configurations.

Both partitions' placed databases were stitched by the old and the new
script in scratch runs: the scan inputs and the chain records came out
identical.

Chains
------

=======================  ==================================  ==================================
                         release 1.0                         this run
=======================  ==================================  ==================================
changes of clock tree    84 (64 clk/pclk, 20 partition)      21 (1 pclk to clk, 20 partition)
lockup latches           20, all on clk                      21, 20 on clk and 1 on pclk
chain lengths            1,127 to 2,062                      1,127 to 1,985
=======================  ==================================  ==================================

Hold buffers
------------

Counts from the stage logs (``Inserted N hold buffers``) and from the
instances named ``hold*`` in each database. The columns are release 1.0, the
new stitch alone (a), the stitch with the false path to every D pin (b), and
the stitch with the false path from the registers only (c), which is the one
committed.

=============================  ===========  ===========  ===========  ===========
stage                          release 1.0  (a)          (b)          (c)
=============================  ===========  ===========  ===========  ===========
placement                      3            3            3            3
clock tree                     3            2            2            2
in the tree-stage database     3            not counted  5            5
global route, func passes      18 + 3,621   18 + 3,586   18 + 3,586   18 + 3,586
global route, shift pass       1,491        1,760        305          1,065
in the global-route database   5,133        5,371        3,916        4,676
detailed route, func + shift   1,021 + 121  not run      971 + 29     812 + 45
final layout                   6,275        not run      4,916        5,533
=============================  ===========  ===========  ===========  ===========

The shift pass at global route by the pins that its buffers end on:

=========================  ===========  ===========  ===========  ===========
sinks                      release 1.0  (a)          (b)          (c)
=========================  ===========  ===========  ===========  ===========
SI of clk flops            323          259          240          249
SI of pclk flops           266          9            8            8
D of clk flops             758          1,315        1            748
D of pclk flops            72           72           0            0
D of flops off the chains  33           35           36           36
lockup latches             4            21           20           20
=========================  ===========  ===========  ===========  ===========

Variant (b) failed sign-off's constrained check, since it also cut hold from
the stream input ports::

  fail port_hold: 514 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): feat_data[0], feat_data[100], feat_data[101], feat_data[102], feat_data[103] and 509 more

In (c) the 748 buffers on D pins are on the stream inputs (``feat_data`` 558
and ``wgt_data`` 194 on the final layout, by the census script).

On the final layouts, ``scripts/cell_census.py dcn_top`` (without
``--timing``) counts the hold buffers on pin pairs between a clk and a pclk
register: 368 in shift and 3 in func on scan inputs in release 1.0, none
now; 153 on D pins in release 1.0 and 24 now, all 24 into the first stages of
the command and status synchronizers, which are not scan flops. A buffer
that serves several pin pairs counts in each.

The func pass at global route stops at its buffer limit, and the shift
pass, which has none, finishes the D pins that were left under the 15 ps
margin. That is why the stitch alone raised the shift pass, and why (c)
still buffers the stream inputs in shift. In (b) the register-to-D pins
stayed where the func pass left them, and the flow's hold at FF read
10.0 ps at global route. In (c) it reads 15.0 ps, as in release 1.0.

Final layout of the top in (c): 23,536 cells against 24,448, 2,437.8 um2
of cell area against 2,575.8, setup at SS met, hold at FF 15.3 ps in the
flow (15.9 ps), DRC 0.

Sign-off
--------

``signoff run signoff/dcn_top.toml --only
slack,electrical,crossings,exceptions,constrained,sdc`` passed all six on
(c), with a hold slack of 14.9 ps against 4.9 ps in release 1.0. The
exceptions check asks for the project's assertion on the new false path,
which is the scan shift bench. On (b) the first run failed crossings on the
stale entry (``other/u_apb_regs.apb_prdata: matches no crossing``), which
was then removed, and constrained failed as above. clocks passed on (b) and
was not repeated on (c).

``make own-scan-dcn_top`` passes all eight chains on the placed netlists and,
with ``OWN_STAGE=final``, on the routed ones.

The bench seen failing
----------------------

A scratch build folder held a copy of the top's placed netlist with SE of
``u_result_packer.g_entry[0].data[140]`` tied to ``1'b0``, the partitions'
placed netlists and the top's chain record::

  make own-scan-dcn_top BUILD=/tmp/scan_bad_input

  FAIL scan chain 3 shift: 776 known bits before edge 1669, 191 of 381 bits wrong
  FAIL scan shift of dcn_top: 7 of 8 chains passed, simulator exit 1, see /tmp/scan_bad_input/own_checks/dcn_top/scan_shift.log

The other seven chains passed, and make stopped with an error.

The ECO revision on this base
-----------------------------

``make eco-dcn_top`` was run on the new top (the ECO partition was
unchanged), and ``signoff run signoff/dcn_top_eco.toml --only
slack,electrical,crossings,exceptions,frozen,constrained`` on (c). frozen,
crossings (without the stale entry), slack (hold 14.9 ps), exceptions and
constrained pass. electrical fails::

  fail slew/func/SS: 4 pins over; worst eco_repeater_617288/A 0.4247 ns (at most 0.32), eco_12/A 0.418 ns (at most 0.32)

All four pins are on one net, ``eco_net_6``. The ECO's new register
``u_apb_regs.command_bits[1]`` (SDFHx1) drives from QN an ECO inverter at
x = 198.4 um, an ECO repeater at x = 336.9 um and, as its chain successor,
the base's ``load_slew10464`` at x = 201.9 um. In release 1.0 the same
register sat in chain 1 and the ECO revision passed electrical. The ECO
script leaves that net unbuffered. It was not mended here. On (b) the same
net read 0.3962 ns.

Not run
-------

The rest of sign-off, flat timing (``own-timing-flat``) and the equivalence
check were not run on this layout. The partitions were not rebuilt:
``flow/scan_stitch.tcl`` is an input of every level's placement, and make
was held off them with ``-o build/dcn_tile/place.stamp -o
build/dcn_offset/place.stamp`` after the comparison above.
