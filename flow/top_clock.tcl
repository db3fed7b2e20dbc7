source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_wire_rc -clock -layer $clock_wire_layer

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

source $::env(FLOW_DIR)/clock_latency.tcl

# A hand-built cell's output is a clock net from the start, so that its wire
# is estimated as the later steps will see it.
proc clock_net_of {cell} {
  set net [[[ord::get_db_block] findInst [get_name $cell]] findITerm Y]
  [$net getNet] setSigType CLOCK
  return $cell
}

# DEAD PORT TIES
# The stitch moved each scan output port to the end of its chain and left the
# RTL's tie-low behind, on a net that still bears the port's name. A netlist
# written from the layout joins the two by that name, so the tie cells, their
# buffers and the nets go.
set dead_cells 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != [llength [$net getITerms]]} {
    continue
  }
  foreach driver $drivers {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr dead_cells
    if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
      set tie [[lindex [$input getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $input
      incr dead_cells
    }
  }
  odb::dbNet_destroy $net
}
puts "dead port tie cells removed: $dead_cells"

# PLAN POINTS
# The spine runs in the north band at spine_y. The hub stands at the middle
# of the strip, over the offset partition's clock pin.
set die [$block getDieArea]
set hub_x [expr {[um [$die xMax]] / 2.0}]
set port_net [[$block findBTerm $clock_port] getNet]
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

# PARTITION CLOCK PINS OFF THE TREE
# The tree builder would hang the partitions on a macro tree of their own.
# Their pins are taken off here and fed by branches from the hub below.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partition_masters} {
    continue
  }
  set iterm [$inst findITerm $clock_port]
  set box [$iterm getBBox]
  lappend partition_pins [list [$inst getName] [[$inst getMaster] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMax]]]
  $iterm disconnect
}

# HUB AND REGISTER TREE
# The tree builder balances gated branches against the rest only for a tree
# that it builds from a clock source, so for this step the clock is defined
# at the hub's output and the register tree grows from there.
set hub [clock_net_of [insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$port_net getName]] \
  -location [list $hub_x $spine_y] -buffer_name clk_hub -net_name clk_hub]]
set hub_name [get_name $hub]
create_clock -name clk -period 909 [get_pins $hub_name/Y]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$clock_tree_options
set ::clock_tree_built 1

# SPINE
# Repeaters from the west port up to the north band and east to the hub,
# at most spine_step apart, inserted from the hub back to the port.
set spine_points {}
for {set x [expr {$hub_x - $spine_step}]} {$x > $west_region} {set x [expr {$x - $spine_step}]} {
  lappend spine_points [list $x $spine_y]
}
lappend spine_points [list [expr {$west_region / 2.0}] $spine_y] [list 2.0 $port_y]
set load $hub_name/A
set index 0
foreach point $spine_points {
  set cell [clock_net_of [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $load] \
    -location $point -buffer_name clk_spine_$index -net_name clk_spine_$index]]
  set load [get_name $cell]/A
  incr index
}
set spine_end [[[$block findInst $hub_name] findITerm A] getNet]

# PARTITION BRANCHES
# Each partition pin gets a driver above it in the north band, repeaters
# back along the band to the hub, and a root at the hub.
set branch_roots {}
foreach entry $partition_pins {
  lassign $entry name master pin_x pin_y
  [[$block findInst $name] findITerm $clock_port] connect $spine_end
  set cell [clock_net_of [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $name/$clock_port] \
    -location [list $pin_x $spine_y] -buffer_name clk_${name}_driver -net_name clk_${name}]]
  set driver [get_name $cell]
  set load $driver/A
  set distance [expr {abs($pin_x - $hub_x)}]
  set steps [expr {int(ceil($distance / $spine_step))}]
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$pin_x + ($hub_x - $pin_x) * $step / double($steps)}]
    set cell [clock_net_of [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $load] \
      -location [list $x $spine_y] -buffer_name clk_${name}_repeater -net_name clk_${name}_repeater]]
    set load [get_name $cell]/A
  }
  set cell [clock_net_of [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $load] \
    -location [list $hub_x $spine_y] -buffer_name clk_${name}_root -net_name clk_${name}_root]]
  dict set branch_roots $name [list $driver $master $pin_x]
}

# CONSTRAINTS BEHIND THE TREE
read_constraints slow
estimate_parasitics -placement

# BALANCE
# A partition's registers see its pin arrival plus its own insertion delay.
# If a branch is later than the register tree, the register tree is held
# back by delay cells at its root. Each branch then gets delay cells ahead of
# its driver while they shrink its worst gap to the registers over the slow
# and fast corners. The cells go in a row from the driver toward the hub,
# because gathered at the hub they were legalized into the mouth of the
# channel west of the offset partition, beside the stream control region.

set registers [mean_clock_arrival clk slow]
puts [format "before balance: hub %.1f, registers %.1f" [clock_arrival $hub_name/A slow] $registers]
set latest 0.0
dict for {name entry} $branch_roots {
  set latency [partition_latency $name [lindex $entry 1] slow]
  puts [format "before balance: %s %.1f" $name $latency]
  set latest [expr {max($latest, $latency)}]
}

# A branch's cost is its worst gap to the registers over both corners, since
# delay cells and the long branches' wires scale apart from slow to fast.
proc branch_gaps {name master} {
  set gaps {}
  foreach scene {slow fast} {
    lappend gaps [expr {[partition_latency $name $master $scene] - [mean_clock_arrival clk $scene]}]
  }
  return $gaps
}
proc gap_cost {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

set register_delays 0
set branch_delays 0
for {set round 0} {$round < 3} {incr round} {
  set latest -1e9
  dict for {name entry} $branch_roots {
    set latest [expr {max($latest, [lindex [branch_gaps $name [lindex $entry 1]] 0])}]
  }
  while {$latest > $clock_balance_tolerance && $register_delays < 20} {
    set root [[[[$block findInst $hub_name] findITerm Y] getNet] getName]
    clock_net_of [insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets $root] \
      -location [list $hub_x $spine_y] -buffer_name clk_registers_delay -net_name clk_registers_delay]
    incr register_delays
    estimate_parasitics -placement
    set before $latest
    set latest -1e9
    dict for {name entry} $branch_roots {
      set latest [expr {max($latest, [lindex [branch_gaps $name [lindex $entry 1]] 0])}]
    }
    if {$before - $latest < 1.0} {
      break
    }
  }

  dict for {name entry} $branch_roots {
    lassign $entry root master pin_x
    set gaps [branch_gaps $name $master]
    set step {}
    set count 0
    while {$branch_delays < 200} {
      if {$step eq ""} {
        if {[lindex $gaps 0] > -$clock_balance_tolerance} {
          break
        }
      } elseif {[gap_cost [lmap gap $gaps delta $step {expr {$gap + $delta}}]] >= [gap_cost $gaps]} {
        break
      }
      incr count
      set x [expr {$pin_x + ($hub_x > $pin_x ? 1 : -1) * $clock_delay_spread * $count}]
      set cell [clock_net_of [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $root/A] \
        -location [list $x $spine_y] -buffer_name clk_${name}_delay -net_name clk_${name}_delay]]
      set root [get_name $cell]
      incr branch_delays
      estimate_parasitics -placement
      set before $gaps
      set gaps [branch_gaps $name $master]
      set step [lmap gap $gaps old $before {expr {$gap - $old}}]
    }
    dict set branch_roots $name [list $root $master $pin_x]
  }
}
puts "clock balance: $register_delays delay cells at the register tree, $branch_delays on the branches"
# APB CLOCK
# In shift the tester drives clk and pclk in phase, and the chains and the
# command crossing pass between the two trees, so the pclk tree is held back
# to the core registers' latency.
proc apb_gaps {} {
  return [lmap scene {slow fast} {expr {[mean_clock_arrival pclk $scene] - [mean_clock_arrival clk $scene]}}]
}
set apb_delays 0
set apb_port_net [[$block findBTerm pclk] getNet]
set apb_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set gaps [apb_gaps]
set step {}
while {$apb_delays < 60} {
  if {$step eq ""} {
    if {[lindex $gaps 0] > -$clock_balance_tolerance} {
      break
    }
  } elseif {[gap_cost [lmap gap $gaps delta $step {expr {$gap + $delta}}]] >= [gap_cost $gaps]} {
    break
  }
  clock_net_of [insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [$apb_port_net getName]] \
    -location [list 2.0 [um [$apb_box yMin]]] -buffer_name pclk_delay -net_name pclk_delay]
  incr apb_delays
  estimate_parasitics -placement
  set before $gaps
  set gaps [apb_gaps]
  set step [lmap gap $gaps old $before {expr {$gap - $old}}]
}
puts "clock balance: $apb_delays delay cells at the pclk tree"


# HAND-BUILT CELLS
# The spine, hub, branches and delay cells are clock nets to the later steps,
# which would otherwise buffer their wires and size or remove the cells.
# Those that stand in a register region join its group, since the legalizer
# keeps other cells out of it.
set hand_built 0
foreach inst [$block getInsts] {
  if {![regexp {^(clk_spine|clk_hub|clk_u_|clk_registers_delay|pclk_delay)} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  set_dont_touch [get_cells [$inst getName]]
  incr hand_built
}
puts "hand-built clock cells: $hand_built"

# LATENCY REPORT
set report [open $::env(BUILD)/4_cts_clock.rpt w]
foreach scene {slow fast} {
  set registers [mean_clock_arrival clk $scene]
  puts $report [format "%s registers mean %.1f, pclk registers mean %.1f" $scene $registers [mean_clock_arrival pclk $scene]]
  dict for {name entry} $branch_roots {
    set master [lindex $entry 1]
    set arrival [clock_arrival $name/$clock_port $scene]
    set insertion [view_insertion [dict get $views $master] $scene]
    puts $report [format "%s %s pin %.1f insertion %.1f latency %.1f skew to registers %+.1f" \
      $scene $name $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $registers}]]
  }
}
close $report
puts [exec cat $::env(BUILD)/4_cts_clock.rpt]
report_clock_skew -digits 1
report_clock_latency -clock clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Hold is repaired with both corners loaded. Where hold_from_routes is set,
# hold waits for the global routes.
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists hold_from_routes]} {
  read_constraints fast
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options {*}$layout_hold_options
  source $::env(FLOW_DIR)/hold_modes.tcl
}
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# New clock, repair and hold cells join the supply nets
global_connect
write_db $::env(BUILD)/4_cts.odb
