source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
# A later grade's settings go over the level's own
if {[info exists ::env(LEVEL_OVERLAY)]} {
  source $::env(LEVEL_OVERLAY)
}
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

# MEAN-ARRIVAL REFERENCE
# Sign-off picks the register nearest the mean clock arrival with one corner
# loaded a run. With the slow and fast corners loaded together, the
# constraints take it from the corner named in flow_reference_corner: slow
# for setup repair, fast for hold repair. Picked over both corners at once,
# the top's reference lay 14 ps early at FF against sign-off's (run r18).
proc at_corner_mean_arrival {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {[dict size $found] == 0} {
    return [list -clock $clock]
  }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  return [list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

proc read_constraints {reference_corner} {
  if {[llength $::corners] > 1} {
    set ::flow_reference_corner $reference_corner
  }
  read_sdc $::env(SDC)
  uplevel #0 {source $::env(FLOW_DIR)/derates.tcl}
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

read_constraints slow
source $platform_dir/setRC.tcl

# EXTRACTION
# Routed wires are extracted in a session of EXTRACT_TOOL from the DEF, as
# sign-off extracts them. On the same routes of the top, the place-and-route
# tool's own extraction read the median net 15% above sign-off's and a
# clock net of the stream registers 14% below it (run r18).
proc extract_routes {def spef} {
  set ::env(DEF) $def
  set ::env(SPEF) $spef
  file delete $spef
  exec $::env(EXTRACT_TOOL) -no_init -no_splash -threads 1 -exit $::env(FLOW_DIR)/extract.tcl >& $spef.log
  if {![file exists $spef]} {
    error "extraction wrote no $spef (see $spef.log)"
  }
  read_spef $spef
}

# ROUTER SETTINGS
# Settings and hold repair options of the place-and-route tool's own, kept
# with the tool's files
set layout_hold_options {}
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*}
