source $::env(FLOW_DIR)/load.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

if {$scan_chains > 0} {
  source $::env(FLOW_DIR)/scan_stitch.tcl
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
write_verilog $::env(BUILD)/3_place.v
