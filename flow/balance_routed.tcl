# CLOCK BALANCE ON THE ROUTED WIRES
# The branches were balanced on placement estimates. A wire's delay is the
# same at SS and FF, a cell's is 1.6 to 2.0 times larger at SS, so the far
# tiles' branches, with long wires between their repeaters, scale apart from
# the near ones, which are mostly delay cells: on the routed top the level
# means lay 35 ps apart at SS and 6 ps at FF. On the extracted routes, the
# delay cells of each branch and of the register tree are planned anew, by
# count and threshold voltage (SLVT, LVT or RVT, SS over FF delay 1.74, 1.84
# and 1.98), so that the level means meet at both corners. Changed nets are
# routed again with the rest of this stage.
source $::env(FLOW_DIR)/clock_latency.tcl
set balance_partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    dict set balance_partitions [$inst getName] [[$inst getMaster] getName]
  }
}

proc level_latency {level scene} {
  if {$level eq "top"} {
    return [mean_clock_arrival clk $scene]
  }
  return [partition_latency $level [dict get $::balance_partitions $level] $scene]
}

proc spreads {latencies} {
  set result {}
  foreach scene {slow fast} {
    set values [lmap level [dict keys $latencies] {dict get $latencies $level $scene}]
    lappend result [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  return $result
}

proc measure_level {latencies level} {
  foreach scene {slow fast} {
    dict set latencies $level $scene [level_latency $level $scene]
  }
  return $latencies
}

proc report_levels {title latencies} {
  lassign [spreads $latencies] slow fast
  puts [format "%s: level means %.1f ps apart at SS, %.1f at FF" $title $slow $fast]
  dict for {level scenes} $latencies {
    puts [format "  %-9s SS %6.1f  FF %6.1f" $level [dict get $scenes slow] [dict get $scenes fast]]
  }
}

# Delay cells by the level that they move
set balance_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(u_[a-z0-9]+)_delay} $name -> level] && [dict exists $balance_partitions $level]} {
    lappend balance_cells [list $name $level]
  } elseif {[string match clk_registers_delay* $name]} {
    lappend balance_cells [list $name top]
  }
}

set latencies {}
foreach level [concat top [dict keys $balance_partitions]] {
  set latencies [measure_level $latencies $level]
}
report_levels "before the plan" $latencies

set db [ord::get_db]
foreach entry $balance_cells {
  unset_dont_touch [get_cells [lindex $entry 0]]
}

# DELAY OF ONE CELL
# An LVT cell's own delay, averaged over the chains, and what a change of
# flavour adds to it, tried on one cell
set totals {0.0 0.0}
set count 0
foreach entry $balance_cells {
  set name [lindex $entry 0]
  if {[[[$block findInst $name] getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
    continue
  }
  set totals [lmap total $totals scene {slow fast} {
    expr {$total + [clock_arrival $name/Y $scene] - [clock_arrival $name/A $scene]}
  }]
  incr count
}
set deltas [dict create BUFx2_ASAP7_75t_L [lmap total $totals {expr {$total / $count}}]]
lassign [lindex $balance_cells 0] probe probe_level
foreach flavour {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R} {
  [$block findInst $probe] swapMaster [$db findMaster $flavour]
  set trial [measure_level $latencies $probe_level]
  dict set deltas $flavour [lmap scene {slow fast} base [dict get $deltas BUFx2_ASAP7_75t_L] {
    expr {$base + [dict get $trial $probe_level $scene] - [dict get $latencies $probe_level $scene]}
  }]
  [$block findInst $probe] swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
}
puts "delay of one cell (SS, FF): $deltas"

# PLAN
# The count of each flavour on every level, from the planner, within the
# narrowest window that it reaches
proc level_cells {level} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {($level eq "top" && [string match clk_registers_delay* $name])
        || ($level ne "top" && [string match clk_${level}_delay* $name])} {
      lappend names $name
    }
  }
  return [lsort $names]
}

proc plan_levels {latencies deltas} {
  set levels {}
  dict for {level scenes} $latencies {
    set cells {}
    foreach name [level_cells $level] {
      dict incr cells [[[[ord::get_db_block] findInst $name] getMaster] getName]
    }
    lappend levels [format {"%s": {"slow": %.2f, "fast": %.2f, "cells": {%s}}} $level \
      [dict get $scenes slow] [dict get $scenes fast] [join [lmap {flavour number} $cells {format {"%s": %d} $flavour $number}] ", "]]
  }
  set plan [open $::env(BUILD)/5_route_clock_plan.json w]
  puts $plan [format {{"most": %d, "windows": [4, 6, 8, 10], "counts": "%s", "deltas": {%s}, "levels": {%s}}} $::balance_most_cells \
    $::env(BUILD)/5_route_clock_counts.txt \
    [join [lmap {flavour pair} $deltas {format {"%s": [%.2f, %.2f]} $flavour {*}$pair}] ", "] [join $levels ", "]]
  close $plan
  file delete $::env(BUILD)/5_route_clock_counts.txt
  set result [exec python3 $::env(FLOW_DIR)/plan_branches.py $::env(BUILD)/5_route_clock_plan.json]
  puts "clock plan: $result"
  set counts {}
  foreach {level flavour number} [exec cat $::env(BUILD)/5_route_clock_counts.txt] {
    dict set counts $level $flavour $number
  }
  if {[dict size $counts] != [dict size $latencies]} {
    error "no clock plan for every level: $result"
  }
  return $counts
}

# APPLY
# Cells beyond the plan's count are taken out, missing ones go in ahead of
# the chain's first cell, and the chain's cells then take the flavours.
proc apply_plan {counts} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  dict for {level flavours} $counts {
    set names [level_cells $level]
    set wanted [tcl::mathop::+ {*}[dict values $flavours]]
    # The tree may have left the registers' branch without a delay cell,
    # so the first goes on the hub's output as the tree builder puts it.
    if {[llength $names] == 0 && $level eq "top" && $wanted > 0} {
      set hubs [lsort [lmap inst [$block getInsts] {
        if {![string match clk_hub* [$inst getName]]} continue
        $inst getName
      }]]
      if {[llength $hubs] != 1} {
        error "no delay cell on top and [llength $hubs] clock hubs to plan from"
      }
      set hub [$block findInst [lindex $hubs 0]]
      lassign [$hub getLocation] x y
      set dbu [$block getDefUnits]
      unset_dont_touch [get_cells [$hub getName]]
      set cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[[$hub findITerm Y] getNet] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_registers_delay -net_name clk_registers_delay]
      set_dont_touch [get_cells [$hub getName]]
      [[$block findITerm [get_name $cell]/Y] getNet] setSigType CLOCK
      set names [level_cells $level]
    }
    if {[llength $names] == 0} {
      error "no delay cell on $level to plan from"
    }
    if {$wanted < [llength $names]} {
      remove_buffers {*}[lrange $names $wanted end]
    }
    set first [lindex $names 0]
    lassign [[$block findInst $first] getLocation] x y
    set dbu [$block getDefUnits]
    for {set added [llength $names]} {$added < $wanted} {incr added} {
      set prefix [expr {$level eq "top" ? "clk_registers_delay" : "clk_${level}_delay"}]
      set cell [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $first/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $prefix -net_name $prefix]
      [[$block findITerm [get_name $cell]/Y] getNet] setSigType CLOCK
      set first [get_name $cell]
    }
    set names [level_cells $level]
    foreach {flavour number} $flavours {
      for {set index 0} {$index < $number} {incr index} {
        [$block findInst [lindex $names 0]] swapMaster [$db findMaster $flavour]
        set names [lrange $names 1 end]
      }
    }
  }
}

# A plan is made again on what the last one gave, up to four times, until
# the means lie within 6 ps at both corners.
for {set round 1} {$round <= 4 && [tcl::mathfunc::max {*}[spreads $latencies]] > 6.0} {incr round} {
  apply_plan [plan_levels $latencies $deltas]
  set latencies {}
  foreach level [concat top [dict keys $balance_partitions]] {
    set latencies [measure_level $latencies $level]
  }
  report_levels "after plan $round" $latencies
}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_u_|clk_registers_delay)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
