# HOLD IN FURTHER MODES
# Some paths are timed for hold only by another mode's constraints (in the
# top's shift mode, those between the clk and pclk trees). Hold is repaired
# under each listed mode, and the flow's constraints are then read again.
foreach mode $hold_repair_modes {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  source $::env(FLOW_DIR)/derates.tcl
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}
unset ::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/derates.tcl
set_propagated_clock [all_clocks]
