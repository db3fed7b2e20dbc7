# MODE
# signoff names the mode (func or shift). The flow leaves it unset: scan_en
# then stays free, so that hold repair also sees the shift paths.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
set sdc_period [expr {$sdc_mode eq "shift" ? 10000 : 833}]

# CORE CLOCK
create_clock -name clk -period $sdc_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# Held in each mode, so that functional paths and shift paths are each timed
# at their own clock; low selects the functional data and opens no clock gate.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# High selects the chain inputs and opens every clock gate for shift.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only.
foreach sdc_macro {fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sdc_macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sdc_macro]
}

# PORT DRIVERS AND LOADS
# Top-level repeaters drive every pin, the clock's too, and take every output.
# The partition's timing views are written without drivers (SDC_VIEW set),
# since a view would count the clock driver into every arc.
if {![info exists ::env(SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 6 [all_outputs]

# PORT BUDGETS
# A path between partitions runs flop, partition edge, top-level wires,
# partition edge, flop. Each partition keeps 25% of the period on its side
# and the top's wires take the middle 50%, so every port sees 75% of the
# period outside: 625 ps in func, 7500 ps in shift. Budgets count from the
# mean clock arrival at the registers. rst_n comes already synchronized and
# pipelined by the top, so it is timed as data.
source /opt/signoff/sdc.tcl
# With the slow and fast corners loaded together, the flow names the corner
# whose mean gives the reference register (flow/load.tcl), as sign-off has
# one corner loaded a run.
if {[info exists ::flow_reference_corner]} {
  set sdc_outside [at_corner_mean_arrival clk $::flow_reference_corner]
} else {
  set sdc_outside [at_mean_arrival clk]
}
set sdc_budget [expr {round(0.75 * $sdc_period)}]

# Every data port has a flop next to its pin on both sides, so a partition
# output changes no earlier than 15 ps after its mean clock arrival at FF, and
# the inputs take that as their minimum delay. The derivation is in the
# specification's clocking section. The scan inputs keep a zero minimum,
# since the top's chains reach them through lockup latches.
set sdc_min_budget 15
set sdc_data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_in*}]]
set_input_delay {*}$sdc_outside -max $sdc_budget $sdc_data_inputs
set_input_delay {*}$sdc_outside -min $sdc_min_budget $sdc_data_inputs
set_input_delay {*}$sdc_outside -max $sdc_budget [get_ports scan_in*]
set_input_delay {*}$sdc_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$sdc_outside -max $sdc_budget [all_outputs]
set_output_delay {*}$sdc_outside -min [expr {-$sdc_min_budget}] [all_outputs]

# BROADCAST
# The broadcast's top-level wires run about 300 um from the offset partition's
# south pins to the farthest tile and took 416 ps at SS in release 1.2, so the
# top takes 55% of the period, the offset partition's pins 23% and these 22%.
# At 20% the port flops, clocked up to 27 ps before the mean, kept 3 ps in
# the flow behind the two hold buffers that the 15 ps minimum delay needs.
set sdc_broadcast_budget [expr {round(0.78 * $sdc_period)}]
set_input_delay {*}$sdc_outside -max $sdc_broadcast_budget [get_ports bc_*]

# scan_en is static in func and slow in shift. The flow leaves it free and
# gives its path two halves of the core cycle, the top's wire from the west
# edge and this buffer tree. With the whole cycle here the tile's tree took
# 795 ps, and the top's wire to the far tiles could not fit beside it.
set sdc_scan_budget [expr {$sdc_mode eq "flow" ? round(0.5 * $sdc_period) : $sdc_budget}]
set_input_delay {*}$sdc_outside -max $sdc_scan_budget [get_ports scan_en]
set_input_delay {*}$sdc_outside -min 0 [get_ports scan_en]
