r04: top on the partitions' placed views
========================================

The top was placed with ``u_tile0``, ``u_tile1``, ``u_offset``, ``u_tile2``
(MY) and ``u_tile3`` (MY) as hardened blocks, read from each partition's
abstract LEF and its slow timing view. That is 35 memories in all, every one
inside a block. The strip is 861.5 x 94.0 um (1:9.2) with 10.26 um
channels, and passed all ten items of the floorplan check.

The worst path ran from the ``scan_en`` port to ``u_tile3``::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_tile3 (rising edge-triggered flip-flop clocked by clk)
    618.4 v u_tile3/scan_en (dcn_tile)
   -795.3   83.7   library setup time
   -534.7   slack (VIOLATED)

In the flow, the partitions gave ``scan_en`` the whole core cycle, so the
tile's view asked for 795 ps of setup at its pin, and the top's 800 um of wire
from the west edge could not fit beside it. r05 gives the two halves their
shares.

View of the offset partition
----------------------------

The earlier bring-up (r02) read 711 ps clock to output on ``bcw_word[21]``
from the offset partition's view, against 252 ps inside the placed
partition. Timing that throw-away partition again showed the cause in
its netlist, not in the view writer: ``bcw_word[21]`` was a buffer behind the
port net of ``bcw_word[5]``, so the model's arc depended on the load of the
other port, which the top never sees. With 46 fF on ``bcw_word[5]`` the
partition itself gave 691 ps::

  load on bcw_word[5]   arrival at bcw_word[21]
  0 fF                  276.2 ps
  6.5 fF                337.6 ps
  46 fF                 691.3 ps

The two other suspects did not move the view at placement. Views written
with and without the port drivers (``SDC_VIEW``) were identical, since clocks
are ideal there; the driver counts once the tree is built. Derates set in the
session do not enter the model either (a view written at 1.5 late derate was
identical). The top's 5% therefore applies to the view's arcs, and a
memory's own 10% would be missing from an arc through a memory. No path from
an input or to an output of either placed partition passes a memory pin
(``report_checks -through`` the memories' pins found none), so no arc needs
it. The view step now:

* stops when an output shares its net with another port;
* writes every corner in a session of its own (slow with the LEF, then fast
  and typical), so no view takes another corner's clock to output;
* reads the constraints without port drivers.

In the real partition, ``bcw_valid`` now has 64.4 ps at SS in the view (33.2
at FF), and the top times the broadcast to ``u_tile0`` at +342.6 ps with
86.1 ps clock to output at 3.1 fF.

=====================  ==========  ==========
figure                 r04         r09
=====================  ==========  ==========
worst setup slack      -534.7 ps   -10.3 ps
total negative slack   -3147.6 ps  -10.3 ps
worst hold (ideal)     -10.4 ps    -10.6 ps
global route overflow  0           0
=====================  ==========  ==========
