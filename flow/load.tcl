source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $stdcell_libs $macro_libs] {
  read_liberty $lib
}

# Hardened partitions of the top, from their own placed databases
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]
foreach view $block_views {
  read_lef $view.lef
  read_liberty ${view}_$corner.lib
}

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
  set_routing_layers -signal $routing_layers
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Slow corner derates: 5% on-chip variation, and 10% more on the memories,
# whose views are typical only.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach master $memory_masters {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] > 0} {
    set_timing_derate -cell_delay -early 0.855 $cells
    set_timing_derate -cell_delay -late 1.155 $cells
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*}
