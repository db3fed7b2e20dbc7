source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [list [$inst getName] [$master getName] \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: %.1f um2 of cells, %.1f um2 in %d macros" $cell_area $macro_area [llength $macros]]

# OUTLINE
# Partitions: the core height is fixed by the strip, its width follows from the
# utilization target. The top: the strip itself, around the partitions' abstracts.
if {[info exists core_utilization]} {
  set core_height [expr {$core_rows * $row_height}]
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_sites [expr {int(ceil($core_area / $core_height / $site_width))}]
  set core_width [expr {$core_sites * $site_width}]
  # The slot of an earlier grade holds the width
  if {[info exists core_width_held]} {
    set core_width $core_width_held
  }
} else {
  set part_width 0.0
  set part_height 0.0
  foreach macro $macros {
    set part_width [expr {$part_width + [lindex $macro 2]}]
    set part_height [expr {max($part_height, [lindex $macro 3])}]
  }
  set core_height [expr {ceil(($south_band + $part_height + $north_band) / $row_height) * $row_height}]
  set core_width [expr {$west_region + $part_width + ([llength $macros] - 1) * $channel_width + $east_margin}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# OUTLINE RECORD FOR THE MACRO PLAN
set out [open $::env(BUILD)/outline.json w]
puts $out "{"
puts $out "  \"level\": \"$::env(LEVEL)\","
puts $out [format "  \"die\": \[0, 0, %.3f, %.3f\]," $die_width $die_height]
puts $out [format "  \"core\": \[%.3f, %.3f, %.3f, %.3f\]," $die_margin $die_margin \
  [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
puts $out [format "  \"cell_area\": %.2f, \"macro_area\": %.2f," $cell_area $macro_area]
set rows {}
foreach macro $macros {
  lassign $macro name master width height
  set name [string map {\\ \\\\} $name]
  lappend rows [format "    {\"name\": \"%s\", \"master\": \"%s\", \"width\": %.3f, \"height\": %.3f}" $name $master $width $height]
}
puts $out "  \"macros\": \[\n[join $rows ",\n"]\n  \]"
puts $out "}"
close $out

write_db $::env(BUILD)/2_1_outline.odb
