foreach lib $env(LIBS) {
  read_liberty $lib
}
foreach netlist $env(NETLISTS) {
  read_verilog $netlist
}
link_design $env(TOP)
read_sdc $env(SDC)

puts "MODE [expr {[info exists env(SIGNOFF_MODE)] ? $env(SIGNOFF_MODE) : "flow"}]"
check_setup -verbose
puts [format "worst setup %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "worst hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "tns setup %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -digits 1
