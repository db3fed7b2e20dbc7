source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failed 0

proc item {name passed detail} {
  global failed
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

# Up to three names of a list, for an item's detail
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " [lrange $names 0 2]"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# UNCONSTRAINED ENDPOINTS
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set report $::env(BUILD)/ci_unconstrained_$mode.rpt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report r]
set lines [split [string trim [read $stream]] \n]
close $stream
set unconstrained [lsearch -all -inline -not -exact $lines ""]
item "constrained endpoints" [expr {[llength $unconstrained] == 0}] \
  "mode $mode, [llength $unconstrained] lines in $report[examples $unconstrained]"

# MACROS
# Inside the core, apart from each other, unturned, and with the origin on the
# manufacturing grid and on the rows' site grid.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set row_origin [$first_row getOrigin]
set site_width [$site getWidth]
set site_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set outside {}
set unplaced {}
set turned {}
set off_grid {}
set off_sites {}
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "$name at ([microns [$box xMin]] [microns [$box yMin]])"
  }
  if {[string match *90 [$inst getOrient]] || [string match *270 [$inst getOrient]]} {
    lappend turned "$name [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend off_grid "$name at ([microns $x] [microns $y])"
  }
  if {([$box xMin] - [lindex $row_origin 0]) % $site_width != 0 || ([$box yMin] - [lindex $row_origin 1]) % $site_height != 0} {
    lappend off_sites "$name at ([microns [$box xMin]] [microns [$box yMin]])"
  }
}

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}

set count [llength $macros]
item "macros placed" [expr {$count > 0 && [llength $unplaced] == 0}] \
  "$count macros, [llength $unplaced] unplaced[examples $unplaced]"
item "macros inside the core" [expr {[llength $outside] == 0}] \
  "[llength $outside] of $count outside[examples $outside]"
item "macros apart" [expr {[llength $overlaps] == 0}] \
  "[llength $overlaps] overlapping pairs[examples $overlaps]"
item "macro orientation" [expr {[llength $turned] == 0}] \
  "[llength $turned] of $count turned by 90 degrees[examples $turned]"
item "macro grid" [expr {[llength $off_grid] == 0 && [llength $off_sites] == 0}] \
  "[llength $off_grid] of $count off the [microns $grid] um manufacturing grid[examples $off_grid],\
 [llength $off_sites] off the [microns $site_width] x [microns $site_height] um site grid[examples $off_sites]"

# SUPPLY PINS
# Every supply pin of every instance, macros and taps included, on a supply
# net of its own kind.
set pins 0
set floating {}
set wrong_net {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$net getSigType] ne $kind} {
      lappend wrong_net "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
item "supply pins" [expr {$pins > 0 && [llength $floating] == 0 && [llength $wrong_net] == 0}] \
  "$pins pins, [llength $floating] on no net[examples $floating],\
 [llength $wrong_net] on a net of the other kind[examples $wrong_net]"

# SUPPLY NETS
# check_power_grid stops with an error when a net is in more than one piece.
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
item "supply nets" [expr {[llength $supplies] >= 2}] "nets [lsort $supplies]"
foreach net [lsort $supplies] {
  set error_file $::env(BUILD)/ci_power_grid_$net.rpt
  file delete $error_file
  set whole [expr {![catch {check_power_grid -net $net -error_file $error_file} message]}]
  item "supply net $net in one piece" $whole [expr {$whole ? "connected" : $message}]
}

puts "layout checks failed: $failed"
if {$failed > 0} {
  exit 1
}
