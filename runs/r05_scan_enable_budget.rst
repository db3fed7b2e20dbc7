r05: scan_en budget between the top and the partitions
======================================================

``scan_en`` is held at 0 in func and switches at 10 ns in shift, so only the
flow times it at the core clock, to build its buffer trees. With the whole
cycle inside each partition the top missed by 534.7 ps (r04). Two
splits of the cycle in the partitions' constraints were tried.

==================  =========================  ==========  ==========  ==========
run                 scan_en input delay        dcn_tile    dcn_offset  dcn_top
==================  =========================  ==========  ==========  ==========
r04                 0 (whole cycle inside)     +28.8 ps    +56.5 ps    -534.7 ps
r05                 682 ps (25% inside)        -51.8 ps    -13.6 ps    -24.1 ps
r06                 455 ps (50% inside)        +25.5 ps    +45.0 ps    -73.1 ps
==================  =========================  ==========  ==========  ==========

At 25%, the tile's tree had 117 ps after the scan flops' 80 ps of SE setup,
and missed with a TNS of -23,652 ps::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_interpolator.weight_e5[35]$_DFF_P_
    682.0  682.0 v input external delay
    851.0   data arrival time
    -79.8  799.2   library setup time
    -51.8   slack (VIOLATED)

At 50% the partitions met again and the tile's view asks for 270 ps at its
``scan_en`` pin, which leaves the top 609 ps to reach ``u_tile3``. The
partitions keep that split, and their constraints say why. The shift budget
is unchanged.

The top's worst path at r06 (-73.1 ps) ran from the result packer's
``read_entry`` through a string of eleven buffers to ``res_data``. The
repair had spent its rounds on ``scan_out[7]`` (-841 ps at the start),
whose chain ended at the east end of the strip, 800 um from its port. r07
takes that up.
