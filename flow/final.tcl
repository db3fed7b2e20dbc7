source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL DATABASE AND HAND-OFF NETLIST
# Written before extraction, which drops the router's patches.
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells $fill_cells $::env(BUILD)/6_final.v
write_sdc $::env(BUILD)/6_final.sdc

# EXTRACTED TIMING
# One set of extraction rules serves both corners. Setup is reported with
# the slow corner's reference register, hold with the fast one's.
extract_routes $::env(BUILD)/6_final.def $::env(BUILD)/6_final.spef
read_constraints slow
# Mean clock arrival of the registers at each corner, counted from the clock
# port, which the top takes as this level's insertion delay. The port is
# driven as the top's branch drives it: from the constraints' BUFx4 the
# tiles read 14 ps later at SS than flat timing of the routed top.
if {[info exists clock_port_driver]} {
  set_driving_cell -lib_cell $clock_port_driver -pin Y [get_ports clk]
}
set insertion [open $::env(BUILD)/$::env(LEVEL)_insertion.txt w]
foreach corner $corners {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_ports clk]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at the clk port in $corner"
  }
  puts $insertion [format "%s %.3f" $corner [expr {[mean_clock_arrival clk $corner] - ($early + $late) / 2.0}]]
}
close $insertion
set report $::env(BUILD)/6_final_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report
read_constraints fast
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report

set drc_markers 0
if {[file exists $::env(BUILD)/5_route_drc.rpt]} {
  set drc_markers [llength [regexp -all -inline {violation type} [exec cat $::env(BUILD)/5_route_drc.rpt]]]
}
set antenna_violations [check_antennas]

# AREA
# Standard cells with taps, fill left out, and macros over the core area
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $fill_cells} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
write_stage_figures 6_final [list drc $drc_markers antenna $antenna_violations cells $cells \
  cell_area_um2 [format %.1f $cell_area] utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
