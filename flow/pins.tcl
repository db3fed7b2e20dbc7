# PIN PLACEMENT
# Each entry of pin_plan takes the ports of one interface (by name prefix, or a
# bit slice written name[lo:hi]) to one edge, spread evenly over its stretches
# and snapped to the pin layer's tracks. A port that no entry takes stops the step.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set channels {}
if {[file exists $::env(BUILD)/macro_plan.csv]} {
  set plan [open $::env(BUILD)/macro_plan.csv r]
  while {[gets $plan line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 0] eq "channel"} {
      lappend channels [lrange $fields 2 5]
    }
  }
  close $plan
}

proc stretch {token horizontal} {
  global die_x0 die_y0 die_x1 die_y1 channels block dbu
  if {$horizontal} {
    set low $die_x0
    set high $die_x1
  } else {
    set low $die_y0
    set high $die_y1
  }
  if {[string match channel:* $token]} {
    set box [lindex $channels [string range $token 8 end]]
    return [list [lindex $box 0] [lindex $box 2]]
  }
  if {[string match inst:* $token]} {
    set parts [split [string range $token 5 end] :]
    set inst [$block findInst [lindex $parts 0]]
    set bbox [$inst getBBox]
    set x0 [expr {[$bbox xMin] / double($dbu)}]
    set x1 [expr {[$bbox xMax] / double($dbu)}]
    if {[llength $parts] == 3} {
      lassign $parts name from to
      return [list [expr {$x0 + $from * ($x1 - $x0)}] [expr {$x0 + $to * ($x1 - $x0)}]]
    }
    return [list $x0 $x1]
  }
  lassign $token from to
  return [list [expr {$low + $from * ($high - $low)}] [expr {$low + $to * ($high - $low)}]]
}

proc selected {name selector} {
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $selector -> base lo hi]} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name_base bit]} {
      return [expr {$name_base eq $base && $bit >= $lo && $bit <= $hi}]
    }
    return 0
  }
  return [string match "$selector*" $name]
}

# Signal ports of the level
set free {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend free [$bterm getName]
}

set placed_pins 0
foreach entry $pin_plan {
  set selector [lindex $entry 0]
  set edge [lindex $entry 1]
  set tokens [lrange $entry 2 end]
  set horizontal [expr {$edge in {north south}}]
  if {$horizontal} {
    set layer $pin_layer_vertical
  } else {
    set layer $pin_layer_horizontal
  }
  set pitch 0.048
  set offset 0.012

  set names {}
  set rest {}
  foreach name $free {
    if {[selected $name $selector]} {
      lappend names $name
    } else {
      lappend rest $name
    }
  }
  set free $rest
  set names [lsort -dictionary $names]
  if {[llength $names] == 0} {
    error "pin plan entry $selector matches no port"
  }

  set spans {}
  set length 0.0
  foreach token $tokens {
    set span [stretch $token $horizontal]
    lappend spans $span
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {$length / [llength $names]}]
  if {$step < 2 * $pitch && [llength $names] > 1} {
    error "pin plan entry $selector: [llength $names] pins on [format %.2f $length] um"
  }

  set last -1
  set index 0
  foreach name $names {
    set along [expr {($index + 0.5) * $step}]
    foreach span $spans {
      set span_length [expr {[lindex $span 1] - [lindex $span 0]}]
      if {$along <= $span_length || $span eq [lindex $spans end]} {
        set position [expr {[lindex $span 0] + $along}]
        break
      }
      set along [expr {$along - $span_length}]
    }
    set track [expr {round(($position - $offset) / $pitch)}]
    if {$track <= $last} {
      set track [expr {$last + 1}]
    }
    set last $track
    set position [expr {$offset + $track * $pitch}]
    switch $edge {
      north {set location [list $position $die_y1]}
      south {set location [list $position $die_y0]}
      west {set location [list $die_x0 $position]}
      east {set location [list $die_x1 $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
    incr placed_pins
  }
}

if {[llength $free] > 0} {
  error "ports without a pin plan entry: [lrange $free 0 9]"
}
puts "pins placed: $placed_pins"
