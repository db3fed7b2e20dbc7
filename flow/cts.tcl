source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's estimate for clock wires (51 ohm/um) is that of the lowest
# layers. The tree's trunks are routed high, so they are estimated on the
# layer of set_wire_rc below.
set_wire_rc -clock -layer $clock_wire_layer

# MEMORIES OFF THE TREE
# The tree builder puts macro clock pins on a tree of their own, which clocks
# them apart from the registers that they talk to. Their pins are taken off
# the clock net here and put on the register tree once it stands.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend memory_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins off the tree: [llength $memory_clock_pins]"

# CLOCK TREE
# Skew is bounded so that the port registers stay near the mean arrival,
# which the port budgets count from.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set ::clock_tree_built 1

# MEMORIES ON THE REGISTER TREE
# Each memory takes a clock buffer of its own, on the net that feeds the
# nearest leaf buffer of the free-running tree, so the memory is clocked at
# the leaf level of its neighbours. A memory clock pin loads 25 fF: hung on a
# leaf net, it slowed that leaf by 23 ps at FF, and the leaf's registers and
# the memory missed hold. Leaves behind a clock gate are passed by.
proc free_running {net root} {
  while {[$net getName] ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set clock_root [[[$block findBTerm clk] getNet] getName]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {[free_running $input $clock_root]} {
    lappend leaves [list {*}[$inst getLocation] $input]
  }
}

set dbu [$block getDefUnits]
set memory_insts [lsort -unique [lmap entry $memory_clock_pins {[[lindex $entry 0] getInst] getName}]]
foreach name $memory_insts {
  set pins {}
  set x 0
  set y 0
  foreach entry $memory_clock_pins {
    set iterm [lindex $entry 0]
    if {[[$iterm getInst] getName] eq $name} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins $iterm
    }
  }
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm $pins {
    $iterm connect $best
  }
  set load_pins [lmap iterm $pins {get_pins $name/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins $load_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_memory -net_name clknet_memory
  puts [format "memory %s clocked from %s, %.1f um away" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# CONSTRAINTS BEHIND THE TREE
# Read again, so that the port budgets count from the tree's mean arrival.
read_constraints slow
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -clock clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Hold is repaired with both corners loaded, with a margin for the top's flat
# timing, which reads hold inside a block a few ps worse than alone.
repair_design
repair_timing -setup -setup_margin $setup_margin
read_constraints fast
repair_timing -hold -hold_margin $hold_margin {*}$layout_hold_options
read_constraints slow
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# New clock, repair and hold cells join the supply nets
global_connect
write_db $::env(BUILD)/4_cts.odb
