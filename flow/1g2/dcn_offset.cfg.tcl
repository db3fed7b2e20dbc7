# FLOORPLAN
# The outline of release 1.2
set core_width_held 75.816

# PINS
# The saturation pulse and the edge convention have pins of their own beside
# the spare pins, which stay free.
set pin_plan {
  {clk          north {0.497 0.503}}
  {rst_n        north {0.470 0.480}}
  {scan_        north {0.420 0.465}}
  {spare_       north {0.520 0.550}}
  {saturation_  north {0.555 0.565}}
  {replicate_   north {0.570 0.580}}
  {pw_          north {0.05 0.40}}
  {bcw_         south {0.01 0.29}}
  {ps0_         south {0.29 0.345}}
  {ps1_         south {0.345 0.40}}
  {cmd_         south {0.40 0.47}}
  {st_          south {0.47 0.48}}
  {rq_          south {0.48 0.60}}
  {ps2_         south {0.60 0.655}}
  {ps3_         south {0.655 0.71}}
  {bce_         south {0.71 0.99}}
}

# PLACEMENT
# Repair aims 10 ps past zero, since the flow's slack and sign-off's differed
# by a few ps either way in release 1.2.
set setup_margin 10.0
