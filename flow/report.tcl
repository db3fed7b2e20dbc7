source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
estimate_parasitics -placement
set report $::env(BUILD)/$::env(STAGE)_report.txt

# TIMING
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# UTILIZATION
# Standard cells, taps included, and macros over the core area.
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
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# CONGESTION
# A global route, kept out of the saved stage, prints the overflow by layer.
global_route -allow_congestion -verbose

set wns [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set out [open $::env(BUILD)/$::env(STAGE)_figures.txt w]
puts $out [format "wns_ps %.1f" [expr {$wns * 1e12}]]
puts $out [format "tns_ps %.1f" [expr {$tns * 1e12}]]
puts $out [format "hold_ps %.1f" [expr {$hold * 1e12}]]
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "utilization_pct %.1f" $utilization]
close $out
puts [exec cat $::env(BUILD)/$::env(STAGE)_figures.txt]
