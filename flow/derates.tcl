# DERATES
# 5% on-chip variation, and 10% more on the memories, whose views are
# typical only. Sourced again wherever the constraints are read again.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach master $memory_masters {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] > 0} {
    set_timing_derate -cell_delay -early 0.855 $cells
    set_timing_derate -cell_delay -late 1.155 $cells
  }
}
