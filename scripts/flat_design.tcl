# FLAT TIMING ACROSS THE LEVELS
# One corner and one mode a session. The top's netlist is linked with each
# partition's own netlist, and every copy of a partition gets its level's
# parasitics by read_spef -path. PARTITION_SPEF lists "LEVEL FILE" pairs; with
# no TOP_SPEF the netlists are timed without parasitics.
set mode $env(SIGNOFF_MODE)
set corner $env(CORNER)
set label "$mode $corner"

proc fail {message} {
  puts "FAIL flat timing $::label: $message"
  exit 1
}

set top_spef [expr {[info exists env(TOP_SPEF)] ? $env(TOP_SPEF) : ""}]
set partition_spef [expr {[info exists env(PARTITION_SPEF)] ? $env(PARTITION_SPEF) : ""}]
set files [concat $env(LIBS) $env(NETLISTS) $env(SDC) $top_spef]
foreach {level spef} $partition_spef {
  lappend files $spef
}
if {$top_spef eq "" && $partition_spef ne ""} {
  fail "partition parasitics without the top's"
}
foreach file $files {
  if {![file isfile $file]} {
    fail "no $file"
  }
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

# The linker makes a black box of a cell without Liberty and only warns.
# Tap cells have no timing.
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
set copies {}
if {$top_spef ne ""} {
  if {[catch {read_spef $top_spef} message]} {
    fail "$top_spef not read: $message"
  }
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
      lappend copies $path
    }
  }
  puts "note: parasitics of the top and of [llength $copies] partition copies ([join $copies {, }])"
} else {
  puts "note: no parasitics read, so every wire and clock is ideal"
}

# CONSTRAINTS
# A routed level has its clock tree, so the constraints then count the port
# budgets from the mean clock arrival and every clock is propagated.
if {$top_spef ne ""} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $env(SDC)} message]} {
  fail "constraints not read: $message"
}
if {$top_spef ne ""} {
  set_propagated_clock [all_clocks]
}
if {![llength [all_clocks]] || [llength [get_clocks -quiet clk]] == 0} {
  fail "no clock clk after the constraints"
}

# CLOCK GATES IN SHIFT
# scan_en holds the test enable of every clock gate at 1 in shift, and OpenSTA
# then drops the gate's unconditional CLK to GCLK arc for a conditional arc that
# the kit's Liberty gives for the falling edge alone, so no gated register would
# see a rising edge. The enables are set to don't care, which keeps the
# unconditional arc of an open gate. Their own checks against scan_en are left
# untimed, as scan_en is static in shift.
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICGx*"] -filter "lib_pin_name == SE"]
}
