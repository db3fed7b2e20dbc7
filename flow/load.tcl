source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach lib_corner $corners {
    foreach lib [concat [stdcell_libs_of $lib_corner] $macro_libs] {
      read_liberty -corner $lib_corner $lib
    }
  }
} else {
  foreach lib [concat $stdcell_libs $macro_libs] {
    read_liberty $lib
  }
}

# Hardened partitions of the top, from their own databases
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]
foreach view $block_views {
  read_lef $view.lef
  if {[llength $corners] > 1} {
    foreach lib_corner $corners {
      read_liberty -corner $lib_corner ${view}_$lib_corner.lib
    }
  } else {
    read_liberty ${view}_$corner.lib
  }
}

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
  set_routing_layers -signal $routing_layers
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(LEVEL)
}
# Behind a built tree the port budgets count from the registers' mean clock
# arrival, which the constraints read when clock_tree_built is set.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

source $::env(FLOW_DIR)/derates.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*}
