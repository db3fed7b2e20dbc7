set options [dict merge {resets {} blackboxes {} threads 4 effort high leak_price 0.2 derate 0.05} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# LIBRARIES
# In the order given: the first sets the units, and the memories' views come last.
foreach lib [dict get $options libs] {
  read_liberty $lib
}

# Barred by the platform (weak and odd sizes, scan flops, clock gates), and the
# flops that have no scan twin. Scan flops replace plain ones after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# DESIGN
set_thread_count [dict get $options threads]
foreach box [dict get $options blackboxes] {
  read_rtl -blackbox $box
}
read_slang -top $top {*}[dict get $options rtl]
if {[llength [dict get $options resets]]} {
  set_reset_inputs [dict get $options resets]
}

# Registers keep their names and stored values, so that the netlist pairs with
# the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the registers' clock, so the tree adds nothing at the ports.
set_clock_latency 0 [all_clocks]

# The RTL's clock gates stay as placed, also one that is always open.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The leakiest twin counts as larger than the stock 4%, which keeps SLVT
# under its share; the extra late derate leaves room for what layout loses.
set_layout_estimate -figures [list leak_price [dict get $options leak_price] derate [dict get $options derate]]

# BUILD
synthesize -effort [dict get $options effort] -stages $out/1_synth.stages
write_netlist $out/1_synth.v
write_register_record $out/1_synth.registers.tsv

# REPORTS
report_results > $out/1_synth.results.rpt
report_cell_usage > $out/1_synth.cells.rpt
report_estimate -path_count 4 > $out/1_synth.estimate.rpt
report_checks -path_count 20 > $out/1_synth.paths.rpt
report_checks -path_count 500 -format end > $out/1_synth.ends.rpt

# Cells by threshold flavour, macros and blocks apart
set count [dict create L 0 SL 0 R 0]
set flops 0
set cell_area 0.0
set other {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
    dict incr count $vt
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
      incr flops
    }
  } else {
    dict incr other $master
  }
}
set cells 0
foreach number [dict values $count] {
  incr cells $number
}
set summary [open $out/1_synth.summary.rpt w]
puts $summary "level $top"
puts $summary "standard_cells $cells"
puts $summary "flops $flops"
puts $summary [format "standard_cell_area %.1f um2" $cell_area]
foreach vt {L SL R} {
  puts $summary [format "vt_%s %d %.1f%%" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / max($cells, 1)}]]
}
dict for {master number} $other {
  puts $summary "instances $master $number"
}
close $summary
report_design_area >> $out/1_synth.summary.rpt
