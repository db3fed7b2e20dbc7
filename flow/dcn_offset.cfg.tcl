# FLOORPLAN
# Same height as the tiles; the width follows from the synthesized area.
set core_utilization 0.50
set core_rows 280
set die_margin 1.08
set macro_halo 1.08
set routing_layers M2-M6

# PINS
# Broadcast and partial sums on the south edge, tiles 0 and 1 in the west
# half and tiles 2 and 3 in the east half. The sequencer's commands, the
# status and the results to the packer sit between them in the middle, where
# the sequencer and packer lie in the south band. Requantization writes come
# from the stream distribution in the north band.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_plan {
  {clk      north {0.497 0.503}}
  {rst_n    north {0.470 0.480}}
  {scan_    north {0.420 0.465}}
  {spare_   north {0.520 0.550}}
  {pw_      north {0.05 0.40}}
  {bcw_     south {0.01 0.29}}
  {ps0_     south {0.29 0.345}}
  {ps1_     south {0.345 0.40}}
  {cmd_     south {0.40 0.47}}
  {st_      south {0.47 0.48}}
  {rq_      south {0.48 0.60}}
  {ps2_     south {0.60 0.655}}
  {ps3_     south {0.655 0.71}}
  {bce_     south {0.71 0.99}}
}

# POWER GRID
set pdn_pin_layers M6
set pdn_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_connects {
  {M2 M5 {}}
  {M5 M6 {}}
}
# Pin pieces of 5.4 um, cut where the top's M7 straps leave room
set pdn_pin_segments {5.4 1.188}
# M5 straps over the memories, joining their M4 supply bars. At a 2.7 um
# pitch each requantization table (1 mW on 6 um of height, under a single M6
# strap) dropped 1.04% of VDD and 1.08% of VSS; half the pitch doubles the
# vias from its bars to the M6 strap.
set memory_straps {0.12 0.072 1.35 0.675}

# SCAN
set scan_chains 4
set scan_exclude {*u_sync*meta* *reset_sync*}
set scan_column_width 10.0

# PLACEMENT
set place_density 0.65
set setup_margin 0.0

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
set hold_margin 15
set port_buffer BUFx2_ASAP7_75t_R

# ROUTING
# No layer adjustment: at global route M2 to M6 were 6 to 14% used and no
# place was above 85% of what the detailed route can fill.
set route_adjustments {}
set route_threads 4

# ECO
# Repeaters of the ECO stage's new nets (flow/eco.tcl): a BUFx4 driving
# 100 um of the platform's signal wire (32 ohm and 0.17 fF a micron) with a
# few loads stays well inside the 320 ps slew limit at SS.
set repeater_span_um 100
set repeater_cell BUFx4_ASAP7_75t_R
