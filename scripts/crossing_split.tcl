source [file join [file dirname [info script]] flat_design.tcl]

# WORST PATH THROUGH EACH GROUP OF PARTITION PINS
# A group is one partition copy's pins of one direction and name prefix, such
# as u_tile0 inputs bc_. The paths go to CROSSING_REPORT for
# scripts/crossing_split.py, which splits each into its three levels.
set report $env(CROSSING_REPORT)
file delete $report
foreach instance [get_cells * -filter "is_hierarchical == 1"] {
  set copy [get_full_name $instance]
  set groups [dict create]
  foreach pin [get_pins $copy/*] {
    set name [get_property $pin name]
    if {[regexp {^(clk|rst_n|scan_|spare_)} $name]} {
      continue
    }
    regexp {^([a-z0-9]+_?)} $name prefix
    dict lappend groups "[get_property $pin direction] $prefix" $pin
  }
  dict for {group pins} $groups {
    lassign $group direction prefix
    set out [open $report a]
    puts $out "GROUP $copy $direction $prefix [llength $pins]"
    close $out
    report_checks -path_delay max -through $pins -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
  }
}
exit 0
