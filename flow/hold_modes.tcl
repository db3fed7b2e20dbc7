# HOLD IN FURTHER MODES
# Some paths are timed for hold only by another mode's constraints (in the
# top's shift mode, those between the clk and pclk trees). Hold is repaired
# under each listed mode, and the flow's constraints are then read again.
# read_sdc adds to what is loaded, so the flow's exceptions are taken back
# first. Its hold false paths between the two clocks hide the very paths that
# the other mode times, and its delay bounds on the crossings and the scan
# ports fail every shift path from scan_in, so repair took back each hold
# buffer there as a setup loss.
foreach mode $hold_repair_modes {
  set ::env(SIGNOFF_MODE) $mode
  unset_path_exceptions -from [all_clocks] -to [all_clocks]
  unset_path_exceptions -from [get_ports {scan_in* scan_en}] -to [get_clocks pclk]
  read_constraints fast
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options {*}$layout_hold_options
}
# The shift constraints' hold false path to the scan flops' D pins would
# stay behind too, and hide func hold there from every later repair.
unset_path_exceptions -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
unset ::env(SIGNOFF_MODE)
read_constraints fast
