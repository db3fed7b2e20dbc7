source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
set_wire_rc -clock -layer $clock_wire_layer

# LAYER ADJUSTMENTS
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
# Overflow is allowed here so that the stage reports it; the detailed route
# does not start on a route that overflows.
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD)/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental

# PORT BUFFERS
# Every port that switches meets a buffer or inverter of its own. After the hold repair
# of the tree stage a few ports still reach logic directly, and these get one.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] \
        || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
      set bare 1
    }
  }
  if {$bare} {
    set name [$bterm getName]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_[regsub -all {[^A-Za-z0-9]} $name _] -net_name port_[regsub -all {[^A-Za-z0-9]} $name _]
    puts "port buffer on $name"
  }
}

# Later repairs may rebuild logic up to a port; where keep_port_buffers is set
# they keep each port's own buffer in front of it.
if {[info exists keep_port_buffers]} {
  set_opt_config -keep_port_buffers 1
}
source $::env(FLOW_DIR)/repair_design.tcl
repair_timing -setup -setup_margin $setup_margin
read_constraints fast
repair_timing -hold -hold_margin $hold_margin {*}$layout_hold_options
if {[info exists hold_repair_modes]} {
  source $::env(FLOW_DIR)/hold_modes.tcl
}
read_constraints slow
detailed_placement
global_route -end_incremental
check_placement

# ANTENNAS
# The ASAP7 technology LEF holds no antenna rules, so the check is expected
# to find nothing. A violation stops the stage, since the kit has no diode.
set antenna_violations [check_antennas -report_file $::env(BUILD)/5_1_grt_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations on the global routes"
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $::env(BUILD)/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(BUILD)/5_1_grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(BUILD)/5_1_grt_paths.rpt
report_clock_skew -digits 1 >> $::env(BUILD)/5_1_grt_paths.rpt
write_stage_figures 5_1_grt [list antenna $antenna_violations]

# New clock, repair and hold cells join the supply nets
global_connect
write_db $::env(BUILD)/5_1_grt.odb
