r07: top chains, stream control and the scan_en branch
======================================================

Three changes to the top's flow, each run on its own (r07 to r09 in the
table of runs). The partitions are those of r06.

==========================  =========  =========  =================================
run                         WNS        TNS        worst path
==========================  =========  =========  =================================
r06, before                 -73.1 ps   -1,881 ps  ``read_entry`` to ``res_data``
r07, chains joined          -49.0 ps   -297 ps    ``feat_valid`` to ``windows_left``
r08, stream control region  -95.0 ps   -408 ps    ``scan_en`` to ``u_tile3``
r09, scan_en branch         -10.3 ps   -10.3 ps   ``scan_en`` to ``u_tile3``
==========================  =========  =========  =================================

Chains. The top stitched only its own 2,289 flops into eight chains by
column, so chain 7 ended at the east end of the strip and ``scan_out[7]``
started 841 ps short. The partitions' scan ports were still tied off as the
RTL leaves them. The stitch now starts and ends every chain on the top's own
flops in the west region, threads the 20 partition chains into the eight by
position, and puts a lockup latch (DLLx1, open while the clock is low) at
each of the 20 places where a chain leaves one clock tree for another.
Chains are 1,191 to 1,975 flops long, uneven because a partition chain is
not split.

Stream control. Once the repair no longer spent itself on ``scan_out``, the
worst path was the feature window count::

  Startpoint: feat_valid (input port clocked by clk)
  Endpoint: u_feature_ingress.windows_left[18]$_SDFF_PP0_
    360.0  360.0 ^ input external delay
    (nine buffers from x = 421 um to x = 16 um)
    -49.0   slack (VIOLATED)

The placer had put the counter in the west region beside the APB registers
that load it. The 128 control registers of both stream ingresses now sit in
an inclusive region of the north band over the offset partition (381 to
499 um), next to the handshake pins, as the floorplan plan has it. Their data
registers stay free above their tiles.

scan_en branch. With the counter in place the worst path was ``scan_en`` to
``u_tile3`` again: 704 ps through 24 buffers that also served the top's scan
flops along the bands. The five partition pins now get a net of their own
from one buffer at the port, inserted before global placement, and its
repeaters reach ``u_tile3`` within 10.3 ps of the 609 ps that the tile's
view leaves. That path exists only in the flow's constraints: func holds
``scan_en`` at 0, and shift has 10 ns.

Final placement of the top (r09):

==========================  ===========================
figure                      value
==========================  ===========================
die / core                  861.5 x 94.0 / 859.3 x 91.8 um
partitions / memories       5 / 35 (all inside)
top cells, taps included    14,525
worst setup slack (flow)    -10.3 ps, ``scan_en`` to ``u_tile3``
worst setup slack (func)    +75.8 ps, ``tiles_issued`` to ``last_tile``
worst hold (ideal)          -10.6 ps, ``wgt_data[216]`` to ``ww_data``
global route overflow       0; 118% at (469.7, 8.0), 0.5% of the die over 100%
broadcast to u_tile0        +342.6 ps (86.1 ps clock to output in the view)
scan chains                 8, with 20 lockup latches
==========================  ===========================

The tightest routing spot is in the south band under the offset partition,
where the result packer sits. Not run: clock tree, routing, and flat timing
across the partitions, which the views stand in for.

The floorplan check has a new item for the top, that every partition chain
is joined to one of the top's chains. It passes on r09 (20 of 20) and was
seen to fail on the floorplan's DEF, where the RTL's tie-offs still stand::

  FAIL partition chains: 0 of 20 partition chains joined to the top's chains ['u_offset chain 0', 'u_offset chain 1', 'u_offset chain 2']
