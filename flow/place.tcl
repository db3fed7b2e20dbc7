source $::env(FLOW_DIR)/load.tcl

# PARTITION BRANCHES
# A port's pins on the partitions get a net of their own, so that their
# repeaters run along the strip apart from the top's own loads.
if {[info exists partition_branches]} {
  foreach {port cell} $partition_branches {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $partition_masters} {
        lappend pins [get_pins [$inst getName]/$port]
      }
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${port}_partitions -net_name ${port}_partitions
  }
}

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
