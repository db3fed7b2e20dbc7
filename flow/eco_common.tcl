# CELL CLASSES
# Registers, latches and clock gates end a cone.
proc cell_function {master} {
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> function]} {
    return $function
  }
  return $master
}
proc is_sequential {master} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $master]
}
proc is_buffer {function} {
  return [regexp {^(BUF|HB[1-4])$} $function]
}
proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}
# Spare cells stand for later changes, so an ECO neither reads nor removes them
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc unescape {name} {
  return [string map {\\ ""} $name]
}

# PLACES
proc pin_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest {cell candidates} {
  lassign [centre $cell] x y
  set best ""
  set best_distance inf
  foreach other $candidates {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Only the new cells move in legalization. A mean place can lie over a
# partition, and legalization then moves the cell to the nearest free row.
proc legalize_new_cells {} {
  global block added_cells
  set new [dict create]
  foreach cell $added_cells {
    dict set new [$cell getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
# The chains are traced from their scan inputs; a partition's chain counts
# with the length in that partition's record.
proc segment_lengths {master_name stage} {
  set folder [file dirname $::env(BASE)]/$master_name
  if {[info exists ::env(BASE_PARTITIONS)]} {
    set folder $::env(BASE_PARTITIONS)/$master_name
  }
  if {$stage eq "eco"} {
    foreach view $::block_views {
      if {[file tail $view] eq $master_name} {
        set folder [file dirname $view]
      }
    }
  }
  set lengths [dict create]
  set record [open $folder/scan_chains.txt r]
  while {[gets $record line] >= 0} {
    dict set lengths [lindex $line 0] [lindex $line 1]
  }
  close $record
  return $lengths
}
# The next element of a chain after a net, past hold buffers and the
# inverter pairs of repair: the load on the net itself that leads there, and
# the element's pin or port.
proc is_scan_input {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  return [expr {($pin eq "SI" && [regexp {^SDF} [$master getName]]) || ($pin eq "D" && [regexp {^DLL} [$master getName]])
    || ([$master isBlock] && [regexp {^scan_in\[\d+\]$} $pin])}]
}
proc scan_successor {net} {
  set queue [list $net ""]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current first]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list [expr {$first eq "" ? $bterm : $first}] $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set hop [expr {$first eq "" ? $iterm : $first}]
      if {[is_scan_input $iterm]} {
        return [list $hop $iterm]
      }
      set inst [$iterm getInst]
      if {[is_buffer [cell_function [[$inst getMaster] getName]]] || [cell_function [[$inst getMaster] getName]] in {INV CKINVDC}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] $hop
          }
        }
      }
    }
  }
  return {}
}

proc trace_chains {stage} {
  global block scan_chains chain_of
  array unset chain_of
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set next [lindex [scan_successor $net] 1]
      if {$next eq ""} {
        error "chain $chain ends after [$net getName] on no scan output"
      }
      if {[$next getTypeName] eq "dbBTerm"} {
        if {[$next getName] ne "scan_out\[$chain\]"} {
          error "chain $chain ends on [$next getName]"
        }
        break
      }
      set inst [$next getInst]
      set pin [[$next getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        regexp {^scan_in\[(\d+)\]$} $pin -> index
        incr length [dict get [segment_lengths [[$inst getMaster] getName] $stage] $index]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      } elseif {$pin eq "SI"} {
        incr length
        set chain_of([$inst getName]) $chain
        set net [[$inst findITerm QN] getNet]
      } else {
        set net [[$inst findITerm Q] getNet]
      }
    }
    lappend lengths [list $chain $length]
  }
  return $lengths
}

# DEF WIRING
# DEF statements of a section, by name: the lines from "- NAME" to the
# closing semicolon
proc section_statements {lines section} {
  set statements [dict create]
  set inside 0
  set name ""
  set index 0
  foreach line $lines {
    if {!$inside} {
      if {[regexp "^$section \\d+ ;" $line]} {
        set inside 1
      }
    } elseif {[string match "END $section" $line]} {
      break
    } elseif {$name eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
      set name [string map {\\ ""} $name]
      set start $index
    }
    if {$inside && $name ne "" && [regexp {;\s*$} $line]} {
      dict set statements $name [list $start $index]
      set name ""
    }
    incr index
  }
  if {!$inside} {
    error "no $section section"
  }
  return $statements
}

proc read_lines {file} {
  set channel [open $file r]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

# DEF wiring of a regular net, as its router writes it, encoded into the
# net's wire in the database
proc encode_wiring {block net statement} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # A net with its driver alone keeps no wiring
  if {![regexp {\+ ROUTED (.*);\s*$} $statement -> routing]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "no routed wiring for [$net getName]"
    }
    return
  }
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\S+} $routing]
  set count [llength $tokens]
  set index 0
  set new_path 1
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set new_path 1
      incr index
    } elseif {$new_path} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "unknown layer $token in the wiring of [$net getName]"
      }
      incr index
      # A net with a non-default rule, such as a clock net of the tree, has
      # its wires in that rule's widths, and a TAPER path in the default ones
      if {[lindex $tokens $index] eq "TAPER"} {
        $encoder newPath $layer ROUTED
        incr index
      } elseif {[$net getNonDefaultRule] ne "NULL"} {
        $encoder newPath $layer ROUTED [[$net getNonDefaultRule] getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      set new_path 0
    } elseif {$token eq "("} {
      set end [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
      lassign $values x y extension
      if {$x ne "*"} { set last_x $x }
      if {$y ne "*"} { set last_y $y }
      if {$extension eq ""} {
        $encoder addPoint $last_x $last_y
      } else {
        $encoder addPoint $last_x $last_y $extension
      }
      set index [expr {$end + 1}]
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr index 7
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          error "unknown word $token in the wiring of [$net getName]"
        }
        $encoder addVia $via
      }
      incr index
    }
  }
  $encoder end
}

# A net's wiring as special wiring of the same shapes, which the router
# takes as fixed and never moves
proc make_special {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# HELD NETS
# The detailed route of a stage also moves nets that the stage never
# touched, where they stand in the way of its new wires: the spare stage on
# the top with the PREADY change moved the lockup latch's net to the offset
# partition's scan_in[2] (14.2 to 16.0 fF, 6.8 ps of register setup at SS),
# and release 1.2's ECO stage moved 182 such nets. So every other net is
# held as special wiring while the router runs, and gets its own wiring back
# from a DEF written before. A held net that the router names in a
# violation is given back and may move. The partitions keep the plain
# route, by which their spared and ECO revisions were signed off: none of
# their figures moved with it.
proc held_detailed_route {to_route def} {
  global block route_threads
  if {$::env(LEVEL) ne "dcn_top"} {
    set_thread_count $route_threads
    detailed_route -output_drc $::env(BUILD)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
    return 0
  }
  write_def $def

  # Held wiring on M1 to M3 over or beside a new or moved cell takes away
  # the router's access to its pins, so such nets are not held. A cell that
  # stays where it was keeps the access that its old wiring had.
  global base_location
  set margin [expr {int(0.3 * [$block getDbUnitsPerMicron])}]
  set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
  set access [dict create]
  foreach name [dict keys $to_route] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {[info exists base_location($cell)] && $base_location($cell) eq [$inst getLocation]} {
        continue
      }
      set box [$inst getBBox]
      set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      lassign $area x1 y1 x2 y2
      for {set gx [expr {$x1 / $bucket}]} {$gx <= $x2 / $bucket} {incr gx} {
        for {set gy [expr {$y1 / $bucket}]} {$gy <= $y2 / $bucket} {incr gy} {
          dict lappend access "$gx $gy" $area
        }
      }
    }
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set held [dict create]
  set beside 0
  foreach net [$block getNets] {
    set name [$net getName]
    # A net of the tree with a non-default rule is not held either: held
    # as special wiring it loses the rule's spacing, and new wires beside
    # it slowed the tree
    if {[$net isSpecial] || [dict exists $to_route $name] || [$net getWire] eq "NULL"
        || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set near 0
    $shapes begin [$net getWire]
    while {!$near && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level < 1 || $level > 3} {
        continue
      }
      set box [$shape getBox]
      for {set gx [expr {[$box xMin] / $bucket}]} {!$near && $gx <= [$box xMax] / $bucket} {incr gx} {
        for {set gy [expr {[$box yMin] / $bucket}]} {!$near && $gy <= [$box yMax] / $bucket} {incr gy} {
          if {![dict exists $access "$gx $gy"]} {
            continue
          }
          foreach area [dict get $access "$gx $gy"] {
            lassign $area x1 y1 x2 y2
            if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
              set near 1
              break
            }
          }
        }
      }
    }
    if {$near} {
      incr beside
      continue
    }
    make_special $net
    dict set held $name 1
  }
  puts "held nets: [dict size $held], nets to route: [dict size $to_route], not held beside new or moved cells: $beside"
  set lines [read_lines $def]
  set statements [section_statements $lines NETS]
  set released {}
  set drc_report $::env(BUILD)/5_route_drc.rpt
  for {set round 1} {1} {incr round} {
    set_thread_count $route_threads
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    if {![file exists $drc_report]} {
      error "the router wrote no $drc_report"
    }
    set report [join [read_lines $drc_report] \n]
    set violations [regexp -all {violation type} $report]
    set offenders [dict create]
    foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
      foreach candidate [list $name [string map {\\ ""} $name]] {
        if {[dict exists $held $candidate]} {
          dict set offenders $candidate 1
        }
      }
    }
    puts "router violations after round $round: $violations, held nets in them: [dict size $offenders]"
    if {$violations == 0} {
      break
    }
    if {[dict size $offenders] == 0 || $round == 4} {
      error "$violations violations left by the router (see $drc_report)"
    }
    foreach name [dict keys $offenders] {
      set net [$block findNet $name]
      foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
      }
      $net clearSpecial
      lassign [dict get $statements [string map {\\ ""} $name]] first last
      encode_wiring $block $net [join [lrange $lines $first $last] " "]
      dict unset held $name
      lappend released $name
    }
  }
  foreach name [dict keys $held] {
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    lassign [dict get $statements [string map {\\ ""} $name]] first last
    encode_wiring $block $net [join [lrange $lines $first $last] " "]
  }
  puts "held nets given back to the router: [llength $released] [lrange $released 0 19]"

  # Every held net must write back exactly its statement of the DEF before
  set check [file rootname $def]_check.def
  write_def $check
  set check_lines [read_lines $check]
  set check_statements [section_statements $check_lines NETS]
  foreach name [dict keys $held] {
    set key [string map {\\ ""} $name]
    lassign [dict get $statements $key] first last
    lassign [dict get $check_statements $key] check_first check_last
    if {[lrange $lines $first $last] ne [lrange $check_lines $check_first $check_last]} {
      error "held net $name changed its wiring (see $check)"
    }
  }
  file delete $check
  return [llength $released]
}

# Each net's pins, with their cells' masters, places and orientations
proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ROUTING AND REPAIR
# Every net whose pins changed loses its wires and is routed again, with
# every other net held. Setup and hold are then repaired only on a
# violation, on extracted wires, so that repair works on the change's own
# paths; base cells that repair leaves as they were stay where they are,
# and only the nets whose pins repair changed are routed again.
proc route_touched_and_repair {} {
  global block touched_nets route_threads setup_margin hold_margin layout_hold_options base_location
  global rerouted setup_slack hold_slack
  set rerouted 0
  set to_route [dict create]
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    # A clock net of the tree that gained a flop keeps its wiring, and the
    # router joins the new pin to it, so that the tree's other sinks keep
    # their delays
    if {[$net getWire] ne "NULL" && !([$net getSigType] eq "CLOCK" && $::env(LEVEL) eq "dcn_top")} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set to_route $name 1
    incr rerouted
  }
  puts "nets to route: $rerouted"
  global_route -end_incremental
  incr rerouted [held_detailed_route $to_route $::env(BUILD)/5_route_held.def]

  write_def $::env(BUILD)/5_route_first.def
  extract_routes $::env(BUILD)/5_route_first.def $::env(BUILD)/5_route.spef
  read_constraints fast
  set hold_slack [sta::worst_slack_cmd min]
  read_constraints slow
  set setup_slack [sta::worst_slack_cmd max]
  puts [format "after the ECO route: setup %.1f ps, hold %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]

  if {$setup_slack < 0 || $hold_slack * 1e12 < $hold_margin} {
    foreach inst [$block getInsts] {
      set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    if {$::env(LEVEL) eq "dcn_top"} {
      set signatures [net_signatures]
    }
    global_route -start_incremental
    if {$setup_slack < 0} {
      repair_timing -setup -setup_margin $setup_margin
    }
    read_constraints fast
    if {[sta::worst_slack_cmd min] * 1e12 < $hold_margin} {
      repair_timing -hold -hold_margin $hold_margin {*}$layout_hold_options
    }
    read_constraints slow
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [info exists base_location($name)]
          && [info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    global_route -end_incremental
    set to_route [dict create]
    if {$::env(LEVEL) eq "dcn_top"} {
      dict for {name pins} [net_signatures] {
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
          dict set to_route $name 1
          if {![dict exists $touched_nets $name]} {
            incr rerouted
          }
        }
      }
      puts "nets changed by repair: [dict size $to_route]"
    }
    incr rerouted [held_detailed_route $to_route $::env(BUILD)/5_route_held_repair.def]
    write_def $::env(BUILD)/5_route_first.def
    extract_routes $::env(BUILD)/5_route_first.def $::env(BUILD)/5_route.spef
    read_constraints fast
    set hold_slack [sta::worst_slack_cmd min]
    read_constraints slow
    set setup_slack [sta::worst_slack_cmd max]
    puts [format "after repair: setup %.1f ps, hold %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
  }
}
