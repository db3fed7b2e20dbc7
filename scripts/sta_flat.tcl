source [file join [file dirname [info script]] flat_design.tcl]

# REPORTS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -digits 1

set failures 0
foreach {check direction} {setup max hold min} {
  set slack [sta::worst_slack_cmd $direction]
  if {$slack > 1e29 || $slack < -1e29} {
    puts "FAIL $check $label: no constrained path"
    incr failures
    continue
  }
  set slack [sta::time_sta_ui $slack]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $direction]]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    incr failures
  }
  puts [format "%s %s %s: worst slack %.1f ps, total negative %.1f ps" $verdict $check $label $slack $tns]
}

# UNCLOCKED REGISTERS
# A register without the rising edge of a clock has no setup or hold check,
# and the worst slacks above would pass without it.
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(\S+ \^\) r -?[0-9]} $text]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {![llength $registers]} {
  puts "FAIL clocks $label: no register found"
  incr failures
} elseif {[llength $unclocked]} {
  puts "FAIL clocks $label: [llength $unclocked] of [llength $registers] register clock pins without a rising clock edge, such as [lrange $unclocked 0 2]"
  incr failures
} else {
  puts "PASS clocks $label: all [llength $registers] register clock pins take a rising clock edge"
}
exit [expr {$failures ? 1 : 0}]
