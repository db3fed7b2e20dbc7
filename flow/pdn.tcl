# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on the cell rows, straps up to the supply pin layer
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Channel rails between partitions, fed at both ends: a strap pair just inside
# each edge of every channel, so that no rail hangs on one via stack
if {[info exists pdn_channel_straps]} {
  lassign $pdn_channel_straps layer width spacing inset
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core_left [[$block getCoreArea] xMin]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  foreach left_span [lrange $spans 0 end-1] right_span [lrange $spans 1 end] {
    set channel_left [expr {[lindex $left_span 1] / double($dbu)}]
    set channel_right [expr {[lindex $right_span 0] / double($dbu)}]
    foreach x [list [expr {$channel_left + $inset}] [expr {$channel_right - $inset - 2 * $width - $spacing}]] {
      add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch 10.0 \
        -offset [format %.3f [expr {$x - $core_left / double($dbu)}]] -number_of_straps 1
    }
  }
}
add_pdn_connect -grid core -layers {M1 M2}
foreach pair $pdn_connects {
  lassign $pair lower upper cut_pitch
  if {$cut_pitch ne ""} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# Memories: their M4 supply bars join the M5 straps that cross them
set memory_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $memory_masters && $master ni $memory_cells} {
    lappend memory_cells $master
  }
}
if {[llength $memory_cells] > 0} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_cells \
    -halo {0.5 0.5 0.5 0.5}
  lassign $memory_straps width spacing pitch offset
  add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

# Partitions at the top: their M6 supply pins join the top's M7 straps
if {[llength $block_views] > 0} {
  set partition_cells {}
  foreach view $block_views {
    lappend partition_cells [file tail $view]
  }
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_cells \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# SUPPLY PIN SEGMENTS
# A level above takes a partition's current in at the middle of each of its
# supply pin shapes. Each M6 pin strap is therefore described as pieces of
# one segment length, so that the current spreads over every M7 strap above
# it. The cuts lie between the top's M7 straps at every copy of the partition.
if {[info exists pdn_pin_segments]} {
  lassign $pdn_pin_segments segment_length segment_start
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($segment_length * $dbu)}]
  set start [expr {round($segment_start * $dbu)}]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set edges [list $x0]
        for {set cut [expr {$start + $step * int(ceil(double($x0 - $start) / $step))}]} {$cut < $x1} {incr cut $step} {
          if {$cut > $x0} {
            lappend edges $cut
          }
        }
        lappend edges $x1
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer $left $y0 $right $y1
          $pin setPlacementStatus FIRM
        }
      }
    }
    puts "supply pin $net_name: [llength [$bterm getBPins]] segments"
  }
}

# A partition pin cut under a top strap would split the vias there.
if {[llength $block_views] > 0} {
  set block [ord::get_db_block]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set split 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_cells} {
      continue
    }
    set transform [$inst getTransform]
    set edges {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          dict incr edges "[$rect yMin] [$rect xMin]"
          dict incr edges "[$rect yMin] [$rect xMax]"
        }
      }
    }
    dict for {edge count} $edges {
      if {$count < 2} {
        continue
      }
      set x [lindex $edge 1]
      foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
          incr split
        }
      }
    }
  }
  puts "partition supply pin cuts under a top M7 strap: $split"
  if {$split > 0} {
    error "$split partition supply pin cuts lie under a top M7 strap"
  }
}
