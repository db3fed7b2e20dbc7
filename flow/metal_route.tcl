source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set build $::env(BUILD)
file mkdir $build

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach view [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}] {
  read_lef $view.lef
}

# CHANGED NETS
set changed [dict create]
set channel [open $::env(CHANGED_NETS) r]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match #* $name]} {
    dict set changed [string map {\\ ""} $name] 1
  }
}
close $channel
if {[dict size $changed] == 0} {
  error "no changed nets in $::env(CHANGED_NETS)"
}

# PATCHED LAYOUT
# The scratch session reads the patched layout as DEF: a database read from
# the .odb crashed the router there. A database given as IN_DB is written
# out and routed in a session of its own, and takes the changed nets' new
# wiring back from the spliced DEF.
if {![info exists ::env(IN_DEF)]} {
  read_db $::env(IN_DB)
  set block [ord::get_db_block]
  set start_def $build/metal_route_start.def
  write_def $start_def
  set ::env(IN_DEF) $start_def
  unset ::env(IN_DB)
  exec [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr

  set lines [read_lines $build/metal_route.def]
  set statements [section_statements $lines NETS]
  foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {[dict exists $changed $name]} {
      lassign [dict get $statements $name] first last
      encode_wiring $block $net [join [lrange $lines $first $last] " "]
    }
  }

  # The database must write back exactly the spliced DEF
  write_def $build/metal_route_check.def
  if {[read_lines $build/metal_route_check.def] ne [read_lines $build/metal_route.def]} {
    error "the database with the new wiring differs from $build/metal_route.def (see metal_route_check.def)"
  }
  file delete $build/metal_route_check.def
  write_db $build/metal_route.odb
  puts "wrote $build/metal_route.odb"
  exit
}

read_def $::env(IN_DEF)
set block [ord::get_db_block]
foreach net [$block getNets] {
  set net_of([string map {\\ ""} [$net getName]]) $net
}
foreach name [dict keys $changed] {
  if {![info exists net_of($name)]} {
    error "changed net $name is not in $::env(IN_DEF)"
  }
}
set cells_before [llength [$block getInsts]]

# HELD NETS
# Every other net becomes special, its wiring turned into special wires of
# the same shapes. The router then takes them as fixed and never moves
# them, as it would move regular wires in its way, clock trunks included.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [string map {\\ ""} [$net getName]]]} {
    continue
  }
  make_special $net
  incr held
}
puts "held nets: $held, changed nets: [dict size $changed]"

# ROUTING OF THE CHANGED NETS
# The changed nets keep their old wiring as the router's start, and new
# wire keeps to ROUTE_LAYERS. With their wires removed, the old trunk of a
# rerouted net on a held layer was lost and changed that layer. The router
# trims what no longer leads to a pin. The design keeps its own layer range,
# since the router reroutes a net that has wire above the top layer.
set top_layer [lindex [split $::env(ROUTE_LAYERS) -] 1]
set tech [ord::get_db_tech]
set route_top [[$tech findLayer $top_layer] getRoutingLevel]
proc held_shapes {net route_top} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
      if {$level > $route_top} {
        lappend found "[$via getName] [$shape getViaXY]"
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $route_top} {
      set box [$shape getBox]
      lappend found "[[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  return [lsort $found]
}
foreach name [dict keys $changed] {
  set held_before($name) [held_shapes $net_of($name) $route_top]
  set_net_routing -layers $::env(ROUTE_LAYERS) [get_nets $name]
}
set_routing_layers -signal $routing_layers
lassign [split $routing_layers -] design_bottom design_top
global_route -guide_file $build/metal_route.guide
set drc_report $build/metal_route_drc.rpt
file delete $drc_report
# Antennas are cured with metal alone, since a metal-only change adds no
# cell.
# A call that leaves violations stops after its rounds, and a further call
# goes on from its wires.
for {set call 0} {$call < 5} {incr call} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $design_bottom -top_routing_layer $design_top \
    -droute_end_iter 64 -no_timing -bridge_antennas -verbose 1
  if {![file exists $drc_report]} {
    error "the router wrote no $drc_report"
  }
  set violations [regexp -all {violation type} [join [read_lines $drc_report] \n]]
  puts "router violations after call [expr {$call + 1}]: $violations"
  if {$violations == 0} {
    break
  }
}
write_def $build/metal_route_scratch.def
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations violations left by the router (see $drc_report)"
}
if {[check_wiring] > 0} {
  error "the changed nets are open or have dead ends after routing"
}
foreach name [dict keys $changed] {
  if {[held_shapes $net_of($name) $route_top] ne $held_before($name)} {
    error "the router changed the wiring of $name above $top_layer"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "the router changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# SPLICE
# The changed nets' statements of the scratch DEF replace theirs in the
# patched DEF, and every other line is kept as it was.
set routed [read_lines $build/metal_route_scratch.def]
set routed_nets [section_statements $routed NETS]
set patched [read_lines $::env(IN_DEF)]
set patched_nets [section_statements $patched NETS]
set replacement [dict create]
foreach name [dict keys $changed] {
  if {![dict exists $routed_nets $name] || ![dict exists $patched_nets $name]} {
    error "no statement of $name in the scratch or the patched DEF"
  }
  lassign [dict get $routed_nets $name] first last
  set text [lrange $routed $first $last]
  # A net left with its driver alone, such as a tie cell's, has no wiring
  set pins [regexp -all {\(\s*\S+\s+\S+\s*\)} [lindex [split [join $text] +] 0]]
  if {$pins > 1 && ![regexp {\+ ROUTED } [join $text]]} {
    error "changed net $name has no wiring after routing"
  }
  lassign [dict get $patched_nets $name] start end
  dict set replacement $start [list $end $text]
}
set channel [open $build/metal_route.def w]
set index 0
set count [llength $patched]
while {$index < $count} {
  if {[dict exists $replacement $index]} {
    lassign [dict get $replacement $index] end text
    puts $channel [join $text \n]
    set index [expr {$end + 1}]
  } else {
    puts $channel [lindex $patched $index]
    incr index
  }
}
close $channel
puts "wrote $build/metal_route.def"
