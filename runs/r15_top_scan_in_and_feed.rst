r15: the top's scan_in hold, its stream inputs and its supply feed
==================================================================

Shift hold
----------

r14b missed hold in shift on six paths from ``scan_in`` ports to the first
``pclk`` flops of chains (-100.1 ps at SS). The flow's log showed why the
shift-mode pass left them::

  Inserted 533 hold buffers.
  [INFO RSZ-9488] 6 endpoints that miss hold take setup slack, which setup repair has to win back.
  [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

``read_sdc`` adds to what is loaded, and the flow's delay bounds stayed in
force during the pass. The bound of 5 ns from the scan ports to ``pclk``
counts the 5 ns input delay too, so every shift path from ``scan_in`` read
-765 ps of setup there, and each hold buffer was taken back. The pass now
takes back all of the flow's exceptions before it reads the mode's
constraints (commit 87a3925). The same commit takes the two reset
synchronizers and their release stages off the chains, which two of the six
paths ended on.

Stream inputs
-------------

The stream input registers kept 95 ps of hold at FF in r14b, but only 9 ps of
setup at SS, because their hold chains are sized at the tree stage on
placement wires. Flat timing, which counts the port budgets from the mean
arrival of every register of the strip, read -6.8 ps on
``u_feature_ingress.fw_data[146]``. Setup repair at the top now keeps 25 ps
in hand, and the routed stage trims those chains::

  worst slack max -6.2
  final | 0 | 180 | 0 | ... | 24.828 | 0.0 | 0 | scan_lockup_15/D

Supply feed
-----------

The ir check of r14b read 16.6%. Its ``ir/VDD.current.csv`` shows each tile's
current leaving one column at the tile's centre on every M6 pin row, so the
check sees each partition as a point load. The own check ``own-ir-top``
(``scripts/top_grid_drop.py``) solves the top's M7 straps, the partitions'
M6 pins and the V6 arrays between them with each partition's current spread
evenly over the vias on its pins. On the r14b layout it read
13.5% with one M8 row at 85 um, 1.23% at 30 um and 0.42% at 20 um, so the
integration notes now ask for the chip's M8 rows at most 20 um apart and the
feed model follows (``--pitch 20``). The sign-off check at 20 um still reads
3.96% at the middle of ``u_tile2``, and stays open as a tool row.

Results
-------

==========================  ==================  ==================
item                        r14b                r15
==========================  ==================  ==================
hold shift SS               -100.1 ps, 6 ends   met
hold shift FF               -34.6 ps, 6 ends    met
setup feat_data[146] SS     +9.2 ps             +107.8 ps
hold feat_data[146] FF      +90.5 ps            +53.4 ps
flat setup func SS          -6.8 ps             0.0 ps (latch ends)
flat hold shift SS, FF      -94.3, -30.1 ps     +30.5, +11.4 ps
IR drop VDD, sign-off       16.6% (85 um)       3.96% (20 um)
IR drop VDD, own-ir-top     13.5% (85 um)       0.43% (20 um)
cells in the top            25,549              24,832
==========================  ==================  ==================

The flat timing figures of r15 come from a run of ``make own-timing-flat
OWN_STAGE=final`` on a timing-only sign-off run of the r15 layout with the
partitions' full runs.

Not checked
-----------

``own-ir-top`` draws the top's own cells (5.9 mW of 332 mW) at the nearest
V6 via of the top's M6 lines, so their rails and M2 to M5 are not in it.
