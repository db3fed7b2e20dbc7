# REGISTER REGIONS
# Each entry keeps the registers that match its patterns, less the excluded
# ones, inside a box of the band north or south of one instance, widened by
# a margin. Their logic follows them by wire length. Scan flops are made anew
# by the swap, so this runs after it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

foreach entry $register_regions {
  lassign $entry name band anchor margin patterns excluded
  set bbox [[$block findInst $anchor] getBBox]
  set halo [expr {int($macro_halo * $dbu)}]
  set x0 [expr {max([$core xMin], [$bbox xMin] - int($margin * $dbu))}]
  set x1 [expr {min([$core xMax], [$bbox xMax] + int($margin * $dbu))}]
  if {$band eq "north"} {
    set y0 [expr {[$bbox yMax] + $halo}]
    set y1 [$core yMax]
  } else {
    set y0 [$core yMin]
    set y1 [expr {[$bbox yMin] - $halo}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]

  set members 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set inst_name [$inst getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set wanted 1
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $inst_name]} {
        set wanted 0
      }
    }
    if {$wanted} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "register region $name holds no register"
  }
  puts [format "register region %s: %d registers in (%.1f %.1f) (%.1f %.1f) um" $name $members \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
