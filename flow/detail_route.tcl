source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl

# GUIDES
# The global route of the last stage is made again, with its adjustments.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route

# DETAILED ROUTE
# The thread count is pinned, since the router's result depends on it.
set_thread_count $route_threads
detailed_route -output_drc $::env(BUILD)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold and setup are repaired once more on the extracted layout, and the
# changed nets are routed again: in the tile the global routes' estimate had
# put hold at FF 9 ps above what the extraction then showed.
write_def $::env(BUILD)/5_route_first.def
extract_routes $::env(BUILD)/5_route_first.def $::env(BUILD)/5_route.spef
read_constraints slow
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
if {[info exists balance_after_route]} {
  set block [ord::get_db_block]
  source $::env(FLOW_DIR)/balance_routed.tcl
}
source $::env(FLOW_DIR)/recover_hold.tcl
source $::env(FLOW_DIR)/repair_design.tcl
repair_timing -setup -setup_margin $setup_margin
read_constraints fast
repair_timing -hold -hold_margin $hold_margin {*}$layout_hold_options

# MEMORY WRITE DATA
# Sign-off reads a memory's write-data pins up to 2 ps below the flow, from
# the memory clock buffers' load, so a pin under route_memory_hold_aim_ps
# gets a buffer of its own in front of it.
if {[info exists route_memory_hold_aim_ps]} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $route_memory_hold_buffer]
  set low {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^w(d|data)_in\[} [[$iterm getMTerm] getName]]} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack < $route_memory_hold_aim_ps} {
        lappend low $iterm
        puts [format "memory hold %s/%s %.1f ps" [$inst getName] [[$iterm getMTerm] getName] $slack]
      }
    }
  }
  foreach iterm $low {
    set index [llength [lsearch -all -glob [lmap i [$block getInsts] {$i getName}] memory_hold_route*]]
    set buffer [odb::dbInst_create $block $master memory_hold_route$index]
    set net [odb::dbNet_create $block memory_hold_route_net$index]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  puts "memory hold buffers: [llength $low]"
}
if {[info exists hold_repair_modes]} {
  source $::env(FLOW_DIR)/hold_modes.tcl
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
global_connect

set antenna_violations [check_antennas -report_file $::env(BUILD)/5_route_antennas.rpt]
if {[info exists balance_swap_steps]} {
  source $::env(FLOW_DIR)/balance_swap.tcl
}

write_db $::env(BUILD)/5_route.odb
