# CLOCK BALANCE ON THE FINAL ROUTES
# The routed plan balances the levels before hold repair and the last route,
# which can still move the top's registers: in the grade's top they came
# 8.2 ps later at SS after the plan, and the level means ended 16.2 ps apart.
# Measured again on the extracted final routes, the branch and register-tree
# delay cells change flavour only (BUFx2 in SLVT, LVT or RVT share one
# footprint), so no wire moves.
write_def $::env(BUILD)/5_route_balance.def
extract_routes $::env(BUILD)/5_route_balance.def $::env(BUILD)/5_route_balance.spef
read_constraints slow

set latencies {}
foreach level [concat top [dict keys $balance_partitions]] {
  set latencies [measure_level $latencies $level]
}
report_levels "final routes" $latencies

foreach inst [$block getInsts] {
  if {[regexp {^(clk_u_[a-z0-9]+_delay|clk_registers_delay)} [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}

# Faster flavour for the latest level, slower for the earliest, one cell a step
set faster {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set slower {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set swaps 0
for {set step 0} {$step < $balance_swap_steps && [tcl::mathfunc::max {*}[spreads $latencies]] > $balance_swap_target} {incr step} {
  set order [lsort -real -index 1 [lmap level [dict keys $latencies] {
    list $level [expr {[dict get $latencies $level slow] + [dict get $latencies $level fast]}]
  }]]
  set earliest [lindex $order 0 0]
  set latest [lindex $order end 0]
  set done 0
  foreach {level map} [list $latest $faster $earliest $slower] {
    foreach name [level_cells $level] {
      set master [[[$block findInst $name] getMaster] getName]
      if {[dict exists $map $master]} {
        [$block findInst $name] swapMaster [$db findMaster [dict get $map $master]]
        set latencies [measure_level $latencies $level]
        incr swaps
        set done 1
        break
      }
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    break
  }
}
report_levels "after $swaps flavour swaps" $latencies
foreach inst [$block getInsts] {
  if {[regexp {^(clk_u_|clk_registers_delay)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
