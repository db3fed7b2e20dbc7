# FLOORPLAN
# The strip: a west region for APB, resets, clock entry and scan, then the
# partitions with 10 um channels, a 6 um north band for stream ingress and an
# 8 um south band for the broadcast, partial sums, sequencer and packer.
set west_region 20.0
set channel_width 10.0
set east_margin 2.0
set north_band 6.0
set south_band 8.0
set die_margin 1.08
set macro_halo 1.0
set routing_layers M2-M7

# PINS
# Each tile's 64 bits of the feature and weight words stand above it; the
# stream handshakes above the offset partition, next to the distribution's
# control. Results leave under the offset partition, where the packer is.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_plan {
  {clk              west {0.50 0.52}}
  {pclk             west {0.30 0.32}}
  {rst_n            west {0.55 0.57}}
  {presetn          west {0.27 0.29}}
  {apb_             west {0.02 0.26}}
  {scan_            west {0.60 0.98}}
  {feat_data[0:63]    north inst:u_tile0:0.02:0.48}
  {wgt_data[0:63]     north inst:u_tile0:0.52:0.98}
  {feat_data[64:127]  north inst:u_tile1:0.02:0.48}
  {wgt_data[64:127]   north inst:u_tile1:0.52:0.98}
  {feat_data[128:191] north inst:u_tile2:0.52:0.98}
  {wgt_data[128:191]  north inst:u_tile2:0.02:0.48}
  {feat_data[192:255] north inst:u_tile3:0.52:0.98}
  {wgt_data[192:255]  north inst:u_tile3:0.02:0.48}
  {feat_            north inst:u_offset:0.10:0.40}
  {wgt_             north inst:u_offset:0.60:0.90}
  {res_             south inst:u_offset:0.02:0.98}
}

# REGIONS
# Stream control registers sit in the north band above the offset partition,
# next to the handshake pins, from where fw_valid and fw_window reach all four
# tiles. Placed freely, the window count went to the west region beside the
# APB registers, 400 um from feat_valid. Data registers stay above their tiles.
set register_regions {
  {stream_control north u_offset 20.0 {u_feature_ingress.* u_weight_ingress.*} {*.fw_data* *.ww_data*}}
}

# POWER GRID
# M7 straps run north-south over the whole strip and take the partitions'
# M6 pins; M5 and M6 straps serve the top's own rows in the bands. M7 carries
# almost no top signal over the partitions, and 0.544 um is its widest strap,
# so the straps stand 2.7 um apart, twice as many as the bands need. The
# offset puts the partitions' pin cuts between straps (flow/pdn.tcl checks it).
set pdn_pin_layers M7
set pdn_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.128 2.7 2.85}
}
set pdn_connects {
  {M2 M5 {}}
  {M5 M6 {}}
  {M6 M7 {0.34 0.08}}
}

# SCAN
set scan_chains 8
set scan_exclude {*_sync.meta* *rst_meta* *rst_sync* u_core_reset.* u_apb_reset.*}
set scan_column_width 20.0
set lockup_cell DLLx1_ASAP7_75t_R
set clock_port clk

# PLACEMENT
# scan_en reaches the far tiles through a branch of its own: shared with the
# top's scan flops along the bands, its repeaters took 704 ps to u_tile3.
set partition_masters {dcn_tile dcn_offset}
set partition_branches {scan_en BUFx12f_ASAP7_75t_L}
# Design repair sees the scan_en tree with the port free (flow/repair_design.tcl)
set repair_free_ports {scan_en}
set place_density 0.50
# The stream inputs' hold buffers are sized at the fast corner, where the
# routed top kept 95 ps of hold in hand while the slow corner held 9 ps of
# setup; flat timing then counts from the later mean arrival of every
# partition's registers and read -6.8 ps. Setup repair keeps 25 ps in hand,
# so it trims those chains.
set setup_margin 25.0

# CLOCK TREE
# A spine in the north band from the west port to a hub at the middle of the
# strip. From the hub, the register tree and one branch for each partition,
# balanced at the slow corner to within the tolerance, counting each
# partition's own insertion delay from its view.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 50
set clock_balance_tolerance 6
set clock_delay_spread 1.5
set clock_tree_options {-clone_clock_gates}
# Delay cells of the branches and the register tree are planned again on the
# routed wires (flow/balance_routed.tcl), up to this many on one level.
set balance_after_route 1
set balance_most_cells 16
set spine_y 90.3
set spine_step 90.0
# The specification's 10 ps over the uncertainty, and 1 ps more: with the
# same extraction and reference register, sign-off's timer read the ends
# that the flow left at 10.0 ps at 9.8 ps.
set hold_margin 11
set hold_repair_options {-max_buffer_percent 100}
set hold_repair_modes {shift}
# Repaired on the tree stage's wire estimate, about half of the top's hold
# buffers were spare on the routed layout (run r15, runs/top_cells.rst), and
# no later step takes a buffer back. Hold is first repaired on global routes.
set hold_from_routes 1
# With hold repaired on the global routes, a rebuilt gate once took wgt_valid
# straight from its pin, past the port buffer (run r16b).
set keep_port_buffers 1
set port_buffer BUFx2_ASAP7_75t_R

# ROUTING
set route_adjustments {}
set route_threads 4

# ECO
# Repeaters of the ECO stage's new nets (flow/eco.tcl): a BUFx4 driving
# 100 um of the platform's signal wire (32 ohm and 0.17 fF a micron) with a
# few loads stays well inside the 320 ps slew limit at SS.
set repeater_span_um 100
set repeater_cell BUFx4_ASAP7_75t_R
