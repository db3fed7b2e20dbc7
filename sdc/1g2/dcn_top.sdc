# MODE
# signoff names the mode (func or shift). The flow leaves it unset and times
# the top as in func; its hold in shift is repaired in a pass of its own
# under the shift constraints (hold_repair_modes in flow/dcn_top.cfg.tcl).
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
set sdc_core_period [expr {$sdc_mode eq "shift" ? 10000 : 833}]

# CORE CLOCK
create_clock -name clk -period $sdc_core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# SCAN ENABLE
# Held in each mode, so that functional paths and shift paths are each timed
# at their own clock; low selects the functional data and opens no clock gate.
# The flow holds it low too. With scan_en free, the port budgets counted from
# the mean arrival of every scan flop, not of the stream registers, and hold
# repair put 4,125 buffers on the stream inputs that then missed setup.
if {$sdc_mode in {func flow}} {
  set_case_analysis 0 [get_ports scan_en]
}
# High selects the chain inputs and opens every clock gate for shift.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only. They sit in the partitions, so a
# view of the top alone may hold none of them.
foreach sdc_macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
  set sdc_cells [get_lib_cells -quiet */$sdc_macro]
  if {[llength $sdc_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sdc_cells
    set_timing_derate -late 1.10 -cell_delay $sdc_cells
  }
}

# PORT DRIVERS AND LOADS
# The hand-off timing views are written without drivers (SDC_VIEW set), since
# a view would count the clock driver into every arc.
set sdc_stream_in [get_ports {feat_* wgt_* res_*} -filter "direction == input"]
set sdc_stream_out [get_ports {feat_* wgt_* res_*} -filter "direction == output"]
set_load 6 $sdc_stream_out

set sdc_apb_in [get_ports apb_* -filter "direction == input"]
set sdc_apb_out [get_ports apb_* -filter "direction == output"]
set_load 10 $sdc_apb_out

set sdc_scan_in [get_ports scan_in]
set sdc_scan_out [get_ports scan_out]
set_load 10 $sdc_scan_out

# Clocks and resets come in at the west edge beside the APB.
if {![info exists ::env(SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $sdc_stream_in
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $sdc_apb_in
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn}]
}

# PORT BUDGETS
# Counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
# With the slow and fast corners loaded together, the flow names the corner
# whose mean gives the reference register (flow/load.tcl), as sign-off has
# one corner loaded a run.
if {[info exists ::flow_reference_corner]} {
  set sdc_core [at_corner_mean_arrival clk $::flow_reference_corner]
  set sdc_apb [at_corner_mean_arrival pclk $::flow_reference_corner]
} else {
  set sdc_core [at_mean_arrival clk]
  set sdc_apb [at_mean_arrival pclk]
}

# Streams, from and to the neighbouring units
set_input_delay {*}$sdc_core -max 360 $sdc_stream_in
set_input_delay {*}$sdc_core -min 0 $sdc_stream_in
set_output_delay {*}$sdc_core -max 360 $sdc_stream_out
set_output_delay {*}$sdc_core -min 0 $sdc_stream_out

# APB, in every mode
set_input_delay {*}$sdc_apb -max 5000 $sdc_apb_in
set_input_delay {*}$sdc_apb -min 0 $sdc_apb_in
set_output_delay {*}$sdc_apb -max 5000 $sdc_apb_out
set_output_delay {*}$sdc_apb -min 0 $sdc_apb_out

# Scan, 5 ns in shift. In func and in the flow the chains carry no data, and
# their ports are held to the stream budget.
set sdc_scan_budget [expr {$sdc_mode eq "shift" ? 5000 : 360}]
set_input_delay {*}$sdc_core -max $sdc_scan_budget $sdc_scan_in
set_input_delay {*}$sdc_core -min 0 $sdc_scan_in
set_output_delay {*}$sdc_core -max $sdc_scan_budget $sdc_scan_out
set_output_delay {*}$sdc_core -min 0 $sdc_scan_out

# The pclk registers take scan_in and scan_en only through the scan mux,
# which carries data in shift alone. Outside shift the crossing bound would
# count from the core tree's mean arrival, so these two ports are held to
# the shift budget instead.
if {$sdc_mode ne "shift"} {
  set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in* scan_en}] -to [get_clocks pclk]
}

# scan_en is static in func and in the flow, and slow in shift.
set sdc_enable_budget [expr {$sdc_mode eq "flow" ? 0 : $sdc_scan_budget}]
set_input_delay {*}$sdc_core -max $sdc_enable_budget [get_ports scan_en]
set_input_delay {*}$sdc_core -min 0 [get_ports scan_en]

# RESETS
# rst_n and presetn are asynchronous. Each enters a two-flop synchronizer in
# its own clock domain, so it has no input delay; the bound keeps its wire to
# the synchronizer within one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# CROSSINGS
# clk and pclk are asynchronous in func. Every crossing goes through a
# two-flop synchronizer or is held data qualified by a synchronized request or
# acknowledge, so its delay must only stay within one core period, the least
# time between the qualifier's two synchronizer stages.
if {$sdc_mode ne "shift"} {
  set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
}
# Hold between asynchronous clocks has no meaning; the bounds above stay. In
# shift both clocks come from the tester at one phase and are timed together.
if {$sdc_mode ne "shift"} {
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# SHIFT
# With scan_en high every scan flop takes SI and ignores D, so hold from the
# registers and partitions to the D pins is not timed in shift. The scan
# shift simulation forces random values onto every D pin through the shift
# and checks each chain's output against the pattern shifted in. Paths from
# the input ports keep their hold check.
if {$sdc_mode eq "shift"} {
  set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
}
