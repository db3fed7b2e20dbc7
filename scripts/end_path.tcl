# ONE END IN OPENSTA, AS SIGN-OFF'S TIMING READS IT
# Reads one corner's views (LIBS), a routed netlist (NETLIST, top TOP), a SPEF
# and sign-off's effective constraints of that mode and corner (SDC, in ns),
# then reports the worst hold path into END (CHECK=max: the worst setup path)
# and the delay calculation of the cell arcs named in ARCS. Used to trace a
# difference between the flow's hold and sign-off's (runs/r19_hold_trace.rst)
# and between two releases (runs/r20_findings.rst).
foreach name {LIBS NETLIST TOP SPEF SDC END} {
  if {![info exists env($name)]} {
    puts "FAIL end_path: $name is not set"
    exit 1
  }
}
set check [expr {[info exists env(CHECK)] ? $env(CHECK) : "min"}]
if {$check ni {min max}} {
  puts "FAIL end_path: CHECK is $check, not min or max"
  exit 1
}
foreach file [concat $env(LIBS) $env(NETLIST) $env(SPEF) $env(SDC)] {
  if {![file isfile $file]} {
    puts "FAIL end_path: no $file"
    exit 1
  }
}
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)
read_spef $env(SPEF)
set_cmd_units -time ns -capacitance fF
read_sdc $env(SDC)
set_cmd_units -time ps -capacitance fF
report_checks -path_delay $check -to [get_pins $env(END)] -format full_clock_expanded \
  -fields {cap slew input_pins} -digits 1
# ARCS: optional "FROM TO" pin pairs whose delay calculation is shown
if {[info exists env(ARCS)]} {
  foreach {from to} $env(ARCS) {
    report_dcalc -$check -from $from -to $to -digits 2
  }
}
