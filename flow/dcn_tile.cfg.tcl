# FLOORPLAN
# 280 rows (75.6 um) is the partition height of the strip plan; the width
# follows from the synthesized area at the utilization target.
set core_utilization 0.46
set core_rows 280
set die_margin 1.08
set macro_halo 1.08
set routing_layers M2-M6

# PINS
# Streams come down from the north band: feature writes over the bank
# channels, weight writes over the weight channels. Broadcast and partial sums
# use the east half of the south edge, which faces the offset partition for
# tiles 0 and 1, and again for the mirrored tiles 2 and 3.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_plan {
  {clk      north {0.497 0.503}}
  {rst_n    north {0.470 0.480}}
  {scan_    north {0.440 0.470}}
  {spare_   north {0.520 0.540}}
  {fw_      north channel:1 channel:2}
  {ww_      north channel:0 channel:3}
  {bc_      south {0.50 0.86}}
  {ps_      south {0.87 0.98}}
}

# POWER GRID
# M5 straps run north-south over the memories, M6 east-west carries the pins.
set pdn_pin_layers M6
set pdn_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {
  {M2 M5 {}}
  {M5 M6 {}}
}
# Pin pieces of 5.4 um, cut at 0.108 um plus whole steps: at the top these
# cuts fall midway between the M7 straps for every tile, mirrored or not.
set pdn_pin_segments {5.4 0.108}
# M5 straps over the memories, joining their M4 supply bars
set memory_straps {0.12 0.072 2.7 1.35}

# SCAN
set scan_chains 4
set scan_exclude {*u_sync*meta* *reset_sync*}

# PLACEMENT
set place_density 0.62
set setup_margin 0.0
set scan_column_width 10.0

# CLOCK TREE
# LVT buffers, M5 for the clock wires' estimate, and a skew bound that keeps
# port registers within the kit's port-skew bound of the mean arrival.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set memory_clock_buffer BUFx8_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 50
# The top's branch drives the clock port (flow/top_clock.tcl)
set clock_port_driver BUFx12f_ASAP7_75t_L
# The tile's input ports carry a zero minimum delay, so their hold buffers
# cost setup at SS on the same paths: at 15 ps the worst input missed setup by
# 0.3 ps at sign-off with 16.4 ps of hold left. 10 ps still covers the 4 to
# 6 ps that flat timing reads worse inside a block. At 11 ps the worst setup
# in sign-off fell from +26.9 to +20.6 ps.
set hold_margin 10
set port_buffer BUFx2_ASAP7_75t_R

# ROUTING
# No layer adjustment: at global route M2 to M6 were 7 to 19% used, and the
# only crowding (119% on 1.7% of the die) lies at the feature banks' pin
# edges, which a layer adjustment does not thin out. The detailed route then
# closed without a marker.
set route_adjustments {}
set route_threads 4
