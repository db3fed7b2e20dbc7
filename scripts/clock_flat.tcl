# CLOCK DISTRIBUTION ACROSS THE LEVELS
# One corner and one mode a session, read as in the flat timing check. The
# insertion delay of a sink is the arrival of its clock's rising edge at the
# sink's clock pin, midway between early and late, as the port budgets count
# it. BALANCE is the bound in ps on the spread of the groups' mean insertion
# delays for the clocks in BALANCED_CLOCKS.
set mode $env(SIGNOFF_MODE)
set corner [dict get {slow SS fast FF} $env(CORNER)]
set label "$mode $corner"

proc fail {message} {
  puts "FAIL clock distribution $::label: $message"
  exit 1
}

set top_spef [expr {[info exists env(TOP_SPEF)] ? $env(TOP_SPEF) : ""}]
set partition_spef [expr {[info exists env(PARTITION_SPEF)] ? $env(PARTITION_SPEF) : ""}]
if {$top_spef eq "" || $partition_spef eq ""} {
  fail "no parasitics for every level, and a netlist without its routed parasitics has no clock tree to measure"
}
set files [concat $env(LIBS) $env(NETLISTS) $env(SDC) $top_spef]
foreach {level spef} $partition_spef {
  lappend files $spef
}
foreach file $files {
  if {![file isfile $file]} {
    fail "no $file"
  }
}
set balance $env(BALANCE)
if {![string is double -strict $balance] || $balance <= 0} {
  fail "no bound on the balance"
}

# DESIGN
if {[catch {
  foreach lib $env(LIBS) {
    read_liberty $lib
  }
  foreach netlist $env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $env(TOP)
} message]} {
  fail "design not read: $message"
}

# Tap cells have no timing; any other cell without Liberty is a black box.
set untimed {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $instance ref_name]
  if {![regexp {^TAPCELL_} $master]} {
    lappend untimed $master
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] cells without a timing model, such as [lrange [lsort -unique $untimed] 0 4]"
}

# PARASITICS
if {[catch {read_spef $top_spef} message]} {
  fail "$top_spef not read: $message"
}
set copies {}
foreach {level spef} $partition_spef {
  set instances [get_cells -quiet * -filter "ref_name == $level"]
  if {![llength $instances]} {
    fail "no copy of $level in $env(TOP)"
  }
  foreach instance $instances {
    set path [get_full_name $instance]
    if {[catch {read_spef -path $path $spef} message]} {
      fail "$spef not read for $path: $message"
    }
    dict set copies $path $level
  }
}
puts "note: parasitics of the top and of [dict size $copies] partition copies ([join [dict keys $copies] {, }])"

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $env(SDC)} message]} {
  fail "constraints not read: $message"
}
set_propagated_clock [all_clocks]
foreach clock $env(CLOCKS) {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "no clock $clock after the constraints"
  }
}

# CLOCK GATES IN SHIFT
# The test enables of the clock gates are set to don't care in shift. Held at
# 1 by scan_en, they make OpenSTA drop the gate's unconditional CLK to GCLK arc
# for a conditional arc that the kit's Liberty gives for the falling edge
# alone, and the gated registers would see no rising edge.
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICGx*"] -filter "lib_pin_name == SE"]
}

# SINKS
# Every register clock pin, clock gates left out, and every clock pin of the
# memories, which are no registers to OpenSTA.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin
  }
}
set memories 0
foreach master $env(MEMORIES) {
  foreach instance [get_cells -quiet -hierarchical * -filter "ref_name == $master"] {
    set clock_pins [get_pins -of_objects $instance -filter "direction == input && is_clock"]
    if {![llength $clock_pins]} {
      fail "memory [get_full_name $instance] has no clock pin in the clock network"
    }
    lappend sinks {*}$clock_pins
    incr memories
  }
}
if {!$memories} {
  fail "no memory of [join $env(MEMORIES) {, }] in the design"
}

# Group by partition copy; the rest are the top's own sinks
proc group_of {name} {
  foreach copy [dict keys $::copies] {
    if {[string first $copy/ $name] == 0} {
      return $copy
    }
  }
  return top
}

# INSERTION DELAYS
# A sink that no rising clock edge reaches is counted, left out of the table
# and fails the session.
set unclocked {}
set falling 0
foreach pin $sinks {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found 0
  foreach clock $env(CLOCKS) {
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      fail "unparsed arrival of $clock at $name: [string trim $text]"
    }
    set rise [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    dict lappend delays($clock) [group_of $name] [expr {($early + $late) / 2.0 - $rise}]
    incr found
  }
  if {$found != 1} {
    lappend unclocked "$name ($found clocks)"
    if {$found == 0 && [regexp {\(\S+ v\) r ---:--- f [0-9]} $text]} {
      incr falling
    }
  }
}

# TABLE
proc figures {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

set failures 0
if {[llength $unclocked]} {
  puts "FAIL sinks $label: [llength $unclocked] of [llength $sinks] sinks without the rising edge of exactly one clock,\
    $falling of them reached by a falling edge alone, such as [lrange $unclocked 0 2]"
  incr failures
}

set table [open $env(TABLE) w]
foreach clock $env(CLOCKS) {
  if {![info exists delays($clock)]} {
    puts "FAIL sinks $clock $label: no register or memory clock pin reached"
    incr failures
    continue
  }
  set groups $delays($clock)
  set order [lsort [dict keys $groups]]
  if {"top" in $order} {
    set order [concat top [lsearch -all -inline -not -exact $order top]]
  }
  set strip {}
  set means {}
  foreach group $order {
    set values [dict get $groups $group]
    lassign [figures $values] count low mean high skew
    dict set means $group $mean
    lappend strip {*}$values
    set row [format "%-5s %-5s %-3s %-9s %6d %7.1f %7.1f %7.1f %6.1f" $clock $mode $corner $group $count $low $mean $high $skew]
    puts $row
    puts $table $row
  }
  lassign [figures $strip] count low mean high skew
  set row [format "%-5s %-5s %-3s %-9s %6d %7.1f %7.1f %7.1f %6.1f" $clock $mode $corner strip $count $low $mean $high $skew]
  puts $row
  puts $table $row

  # Every copy of one partition has the same sinks
  set counts {}
  dict for {copy level} $copies {
    set reached [expr {[dict exists $groups $copy] ? [llength [dict get $groups $copy]] : 0}]
    dict lappend counts $level $reached
  }
  if {$clock in $env(BALANCED_CLOCKS)} {
    dict for {level found} $counts {
      if {[lindex $found 0] == 0 || [llength [lsort -unique $found]] != 1} {
        puts "FAIL sinks $clock $label: copies of $level reach [join $found {, }] sinks"
        incr failures
      }
    }
    if {![dict exists $means top]} {
      puts "FAIL sinks $clock $label: none of the top's own registers reached"
      incr failures
      continue
    }
  }

  # Spread of the levels' means
  if {$clock ni $env(BALANCED_CLOCKS)} {
    puts [format "PASS sinks %s %s: %d sinks, skew %.1f ps, not held to the balance bound" $clock $label $count $skew]
    continue
  }
  set ranked [lsort -real -stride 2 -index 1 $means]
  lassign [lrange $ranked 0 1] early_group early_mean
  lassign [lrange $ranked end-1 end] late_group late_mean
  set spread [expr {$late_mean - $early_mean}]
  set verdict [expr {$spread > $balance ? "FAIL" : "PASS"}]
  if {$spread > $balance} {
    incr failures
  }
  puts [format "%s balance %s %s: level means %.1f ps apart (%s %.1f to %s %.1f), bound %.1f ps; strip skew %.1f ps over %d sinks" \
    $verdict $clock $label $spread $early_group $early_mean $late_group $late_mean $balance $skew $count]
}
close $table
exit [expr {$failures ? 1 : 0}]
