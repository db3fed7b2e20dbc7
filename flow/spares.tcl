source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The layout flow runs the plan on the database after the clock tree, where
# the free-running leaves exist and nothing is routed yet (SPARES_PLACED).
set placed [info exists ::env(SPARES_PLACED)]

# BASE PLACEMENT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    set base_location([$inst getName]) [$inst getLocation]
    set base_master_name([$inst getName]) [[$inst getMaster] getName]
  }
}

# FILL OUT, INCREMENTAL ROUTE ON
if {!$placed} {
  foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  puts "fill removed: $fill_removed"
  global_route -start_incremental
}

set added_cells {}
set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

# GROUP CONTENTS
# The logic group holds one of each gate that small functional changes are
# made of, and a tie cell whose net holds every input of the group low.
set spare_vt R
set logic_group {INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 OAI21x1 XOR2x1}
set repeater_group {BUFx4}
set spare_flop SDFHx1
set spare_tie TIELOx1
set spare_leaf_reach_um 100.0

# PLACES
proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

# Standard cells of the base, to snap a planned place to the placement area
set standard_places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_physical [$master getName]] && [$master getType] eq "CORE"} {
    lappend standard_places [centre $inst]
  }
}
proc snap {x y} {
  set best {}
  set best_distance inf
  foreach place $::standard_places {
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

proc centroid {patterns} {
  set xs 0
  set ys 0
  set count 0
  foreach inst [$::block getInsts] {
    set name [unescape [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [centre $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cell matches $patterns"
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Groups around a centre, one on each spoke of a ring, snapped to standard cells
proc ring {centre count radius_um} {
  lassign $centre cx cy
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    set angle [expr {2 * 3.14159265 * ($index + 0.5) / $count}]
    lappend places [snap [expr {$cx + [um $radius_um] * cos($angle)}] [expr {$cy + [um $radius_um] * sin($angle)}]]
  }
  return $places
}

# Groups on a grid over the standard-cell area
proc grid {columns rows} {
  set xs [lmap place $::standard_places {lindex $place 0}]
  set ys [lmap place $::standard_places {lindex $place 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set places {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend places [snap [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}] [expr {$y0 + ($y1 - $y0) * ($row + 0.5) / $rows}]]
    }
  }
  return $places
}

# Beside a spare port pin, inside the core: the pin of the level itself, or
# at the top the partition's pin, outside the partition
proc beside_pin {term inside_um} {
  lassign [pin_centre $term] x y
  set die [$::block getDieArea]
  if {[$term getTypeName] eq "dbITerm"} {
    set box [[$term getInst] getBBox]
    set step [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [um $inside_um] : -[um $inside_um]}]
    return [list $x [expr {$y + $step}]]
  }
  set step [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? -[um $inside_um] : [um $inside_um]}]
  return [snap $x [expr {$y + $step}]]
}

# PLAN
# Each entry: group name, place, contents (logic or repeater) and its flops
# by clock, from the level's own plan. The counts and places are derived in
# the specification (ECOs, spare cells).
set plan {}
source $::env(FLOW_DIR)/spares_$::env(LEVEL).tcl

# FREE-RUNNING LEAVES
# A spare flop on a gated leaf would load only while that gate opens, and a
# metal change cannot move a clock pin, so each flop takes a leaf whose
# buffers lead back to the clock port with no clock gate on the way.
proc clock_source {net {inversions_name ""}} {
  if {$inversions_name ne ""} {
    upvar 1 $inversions_name inversions
  }
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set function [cell_function [[$inst getMaster] getName]]
    if {![is_buffer $function] && $function ni {INV CKINVDC}} {
      return ""
    }
    if {![is_buffer $function]} {
      incr inversions
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set scan_lengths_base [trace_chains base]
# On the placed database the record is written anew below, and a second run
# of the stage in the same folder would find the spared record there. The
# check is then that each chain grows by the spare flops joined to it.
if {!$placed} {
  set record [open $::env(BASE)/scan_chains.txt r]
  set recorded [string trim [read $record]]
  close $record
  if {[join $scan_lengths_base \n] ne $recorded} {
    error "traced chains $scan_lengths_base differ from the base record"
  }
}

set free_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || ![info exists chain_of([$inst getName])]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    continue
  }
  if {![info exists source_of([$leaf getName])]} {
    set source_of([$leaf getName]) [clock_source $leaf]
  }
  set source $source_of([$leaf getName])
  if {$source ne ""} {
    dict lappend free_flops $source $inst
  }
}
foreach clock [dict keys $free_flops] {
  puts "free-running scan flops on $clock: [llength [dict get $free_flops $clock]]"
}

# Leaves of the built tree that drive register clock pins alone, by clock
set leaf_by_driver [expr {$placed && [info exists spare_nearest_leaf]}]
set free_leaves [dict create]
if {$leaf_by_driver} {
  foreach net [$block getNets] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && [is_sequential [$master getName]]
                && ![string match ICG* [$master getName]]} {
        incr sinks
      } else {
        set sinks -1
        break
      }
    }
    if {$driver eq "" || $sinks <= 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set source [clock_source $net inversions]
    if {$source ne "" && $inversions % 2 == 0} {
      dict lappend free_leaves $source [list $net $driver]
    }
  }
}

# The leaf whose driver is nearest, among those that stay within the
# repeater span with the flop on them. The chain neighbour's leaf can run
# far past its own driver: in run r27 the tile 3 spare flop hung 127 um from
# its leaf buffer, at 75.5 ps of clock slew at TT.
proc nearest_leaf {cell leaves} {
  lassign [centre $cell] x y
  set best ""
  set best_key {1 inf}
  foreach entry $leaves {
    lassign $entry net driver
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set span $distance
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] sx sy
        set span [expr {max($span, abs($dx - $sx) + abs($dy - $sy))}]
      }
    }
    if {$span <= [um $::spare_leaf_reach_um]} {
      set key [list 0 $distance]
    } else {
      set key [list 1 $span]
    }
    if {[lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  return $best
}

# CELLS
proc spare_cell {name function} {
  global block db spare_vt added_cells
  set master [$db findMaster ${function}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no cell ${function}_ASAP7_75t_$spare_vt"
  }
  set cell [odb::dbInst_create $block $master $name]
  lappend added_cells $cell
  return $cell
}

set spare_flops {}
foreach entry $plan {
  lassign $entry group place contents clocks
  lassign $place x y
  set tie [spare_cell spare_${group}_tie $spare_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set functions [expr {$contents eq "repeater" ? $repeater_group : $logic_group}]
  foreach function $functions {
    set cell [spare_cell spare_${group}_[string tolower $function] $function]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $cell
  }
  set flop_index 0
  foreach clock $clocks {
    # A flop whose nearest free-running leaf lies beyond the repeater span
    # would load that leaf with a long stub, over the clock slew limit
    set reach inf
    foreach flop [expr {[dict exists $free_flops $clock] ? [dict get $free_flops $clock] : {}}] {
      lassign [centre $flop] fx fy
      set reach [expr {min($reach, abs($fx - $x) + abs($fy - $y))}]
    }
    if {$reach > [um $spare_leaf_reach_um]} {
      puts [format "no spare flop in %s: the nearest free-running %s leaf is %.0f um away" $group $clock [expr {$reach / $dbu}]]
      continue
    }
    set cell [spare_cell spare_${group}_flop$flop_index $spare_flop]
    [$cell findITerm D] connect $tie_net
    lappend spare_flops [list $cell $clock]
    lappend cells $cell
    incr flop_index
  }
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  touch $tie_net
}
# HOLD AT MEMORY INPUTS
# Sign-off reads hold at the tile's memory data pins up to 0.7 ps below the
# flow, from a higher effective load on two memory clock buffers (run r20).
# A pin under the level's aim in the flow gets a buffer in front of it.
# Hold has not been repaired on a placed database, so the buffers come only
# on the routed one.
set memory_buffers {}
if {[info exists memory_hold_aim_ps] && !$placed} {
  read_spef $::env(BASE)/6_final.spef
  read_constraints fast
  set low {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![regexp {^w(d|data)_in\[} [[$iterm getMTerm] getName]]} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack < $memory_hold_aim_ps} {
        lappend low $iterm
        puts [format "memory hold %s/%s %.1f ps" [$inst getName] [[$iterm getMTerm] getName] $slack]
      }
    }
  }
  read_constraints slow
  set master [$db findMaster $memory_hold_buffer]
  foreach iterm $low {
    set index [llength $memory_buffers]
    set buffer [odb::dbInst_create $block $master memory_hold$index]
    set net [odb::dbNet_create $block memory_hold_net$index]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    lassign [pin_centre $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend memory_buffers $buffer
    lappend added_cells $buffer
    touch $old
    touch $net
  }
  puts "memory hold buffers: [llength $memory_buffers]"
}
legalize_new_cells
check_placement

# CLOCK AND SCAN
proc scan_repeaters {hop target} {
  set term $hop
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$term eq $target} {
      return 1
    }
    set inst [$term getInst]
    set function [cell_function [[$inst getMaster] getName]]
    if {![is_buffer $function] && $function ni {INV CKINVDC}} {
      return 0
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || [llength [$output getBTerms]] > 0} {
      return 0
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set term [lindex $loads 0]
  }
  return 0
}

# Each spare flop takes the leaf of the nearest free-running scan flop of
# its clock and follows that flop in its chain. The link is cut at the next
# scan input, as in the functional ECOs.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![is_spare $inst]} {
    lappend scan_flops $inst
  }
}
foreach pair $spare_flops {
  lassign $pair cell clock
  if {![dict exists $free_flops $clock]} {
    error "no free-running scan flop on $clock"
  }
  set previous [nearest $cell [dict get $free_flops $clock]]
  set leaf [[$previous findITerm CLK] getNet]
  if {$leaf_by_driver} {
    if {![dict exists $free_leaves $clock]} {
      error "no free-running leaf on $clock"
    }
    set leaf [nearest_leaf $cell [dict get $free_leaves $clock]]
    set driver [lindex [lsearch -inline -exact -index 0 [dict get $free_leaves $clock] $leaf] 1]
    lassign [centre $cell] cx cy
    lassign [centre $driver] dx dy
    puts [format "%s: driver %s %.1f um away" [$cell getName] [$driver getName] [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu)}]]
  }
  [$cell findITerm CLK] connect $leaf
  set link [[$previous findITerm QN] getNet]
  set output [odb::dbNet_create $block [$cell getName]_scan]
  [$cell findITerm QN] connect $output
  lassign [scan_successor $link] hop target
  if {$hop eq ""} {
    error "[$previous getName] has no scan successor"
  }
  # The link is cut at the next scan input itself. Where that input lies
  # beyond the repeater span and the link has repeaters that serve the scan
  # path alone, the cut goes ahead of them, so that the spare flop drives
  # them: on the top the west region's pclk flop drove 200 um of bare wire
  # at 0.49 ns of slew.
  if {[$target getTypeName] ne "dbBTerm"} {
    lassign [centre $cell] cx cy
    lassign [centre [$target getInst]] tx ty
    if {abs($tx - $cx) + abs($ty - $cy) <= [um $spare_leaf_reach_um] || ![scan_repeaters $hop $target]} {
      set hop $target
    }
  }
  $hop disconnect
  $hop connect $output
  [$cell findITerm SI] connect $link
  set enable [[$previous findITerm SE] getNet]
  if {[info exists spare_scan_enable_nearby]} {
    # The scan enable net of the nearby scan flops with the fewest loads
    set fewest inf
    foreach flop [lrange [lsort -real -index 0 [lmap flop $scan_flops {
        lassign [centre $flop] fx fy
        lassign [centre $cell] cx cy
        list [expr {abs($fx - $cx) + abs($fy - $cy)}] $flop
      }]] 0 [expr {$spare_scan_enable_nearby - 1}]] {
      set net [[[lindex $flop 1] findITerm SE] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] < $fewest} {
        set enable $net
        set fewest [llength [$net getITerms]]
      }
    }
  }
  [$cell findITerm SE] connect $enable
  foreach net [list $leaf $link $output $enable] {
    touch $net
  }
  set chain_of([$cell getName]) $chain_of([$previous getName])
  puts "[$cell getName]: $clock leaf [$leaf getName], chain $chain_of([$previous getName]) after [$previous getName]"
}
set scan_lengths [trace_chains eco]
if {$placed} {
  set joined [dict create]
  foreach pair $spare_flops {
    dict incr joined $chain_of([[lindex $pair 0] getName])
  }
  foreach base $scan_lengths_base spared $scan_lengths {
    lassign $base chain length
    set expected [expr {$length + ([dict exists $joined $chain] ? [dict get $joined $chain] : 0)}]
    if {[lindex $spared 1] != $expected} {
      error "chain $chain holds [lindex $spared 1] flops after the spares, $expected expected"
    }
  }
}
set record [open $::env(BUILD)/scan_chains.txt w]
puts $record [join $scan_lengths \n]
close $record
puts "scan chains: $scan_lengths"

# Repair leaves the spares as they are
foreach cell $added_cells {
  if {[is_spare $cell]} {
    $cell setDoNotTouch 1
  }
}
global_connect

# ROUTING
# On a placed database global route, repair and the detailed route of the
# flow follow.
if {$placed} {
  write_db $::env(BUILD)/4_1_spares.odb
  write_def $::env(BUILD)/4_1_spares.def
} else {
  route_touched_and_repair
  set_thread_count $::env(THREADS)
  global_connect
  write_db $::env(BUILD)/5_route.odb
}

# CELLS ADDED AND MOVED
set moved 0
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists base_location($name)]} {
    if {[$inst getLocation] ne $base_location($name)} {
      incr moved
    }
    if {[[$inst getMaster] getName] ne $base_master_name($name)} {
      incr resized
    }
  } elseif {[[$inst getMaster] getName] ni $fill_cells} {
    incr added
  }
}
set report_file $::env(BUILD)/[expr {$placed ? "4_1_spares.rpt" : "eco_cells.rpt"}]
set report [open $report_file w]
puts $report "cells_added $added"
puts $report "spare_cells [expr {[llength $added_cells] - [llength $memory_buffers]}]"
puts $report "spare_flops [llength $spare_flops]"
puts $report "memory_hold_buffers [llength $memory_buffers]"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
if {!$placed} {
  puts $report "nets_rerouted $rerouted"
  puts $report [format "setup_ps %.1f" [expr {$setup_slack * 1e12}]]
  puts $report [format "hold_ps %.1f" [expr {$hold_slack * 1e12}]]
}
close $report
puts [exec cat $report_file]
