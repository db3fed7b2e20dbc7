# DESIGN REPAIR
# A net behind a port under case analysis is constant to the timer, which
# then gives it no slew, while sign-off's electrical check reads every net:
# on the 1.1 top an inverter left by setup repair drove 85 um of the scan_en
# tree at 0.40 ns against the limit of 0.32 ns. Repair runs with those ports
# free, and the constraints are then read again.
if {[info exists repair_free_ports]} {
  foreach port $repair_free_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design
  read_constraints slow
} else {
  repair_design
}
