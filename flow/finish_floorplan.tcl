source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/taps.tcl
source $::env(FLOW_DIR)/pdn.tcl
if {$scan_chains > 0} {
  source $::env(FLOW_DIR)/scan_swap.tcl
}
if {[info exists register_regions]} {
  source $::env(FLOW_DIR)/regions.tcl
}
write_db $::env(BUILD)/2_floorplan.odb
write_def $::env(BUILD)/2_floorplan.def
