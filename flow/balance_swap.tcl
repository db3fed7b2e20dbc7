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

# FLAVOUR SWAPS
# A swap moves a level about three times as far at SS as at FF, so a swap
# for one corner can spoil the other: picked by the sum of both corners, 24
# swaps took the spreads from 6.2 and 7.2 ps to 9.0 and 5.9 ps (run r27).
# Each step tries a faster and a slower flavour on every level and keeps the
# swap that leaves the larger excess over the corners' targets smallest. A
# corner's spread may grow only up to its target, and never beyond it.
# Sign-off's flat timing reads the partitions' means earlier than their
# views do (run r27: 2.6 to 3.5 ps at SS, 1.5 to 1.8 ps at FF), so the swaps
# judge each partition's level that much earlier.
proc judged {latencies} {
  dict for {level scenes} $latencies {
    if {$level ne "top"} {
      foreach scene {slow fast} {
        dict set latencies $level $scene [expr {[dict get $scenes $scene] - [dict get $::balance_swap_view_offset $scene]}]
      }
    }
  }
  return $latencies
}

set faster {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set slower {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
proc swap_allowed {before after} {
  foreach old [spreads [judged $before]] new [spreads [judged $after]] scene {slow fast} {
    if {$new > max($old, [dict get $::balance_swap_target $scene])} {
      return 0
    }
  }
  return [expr {[swap_excess $after] < [swap_excess $before]}]
}
proc swap_excess {latencies} {
  return [tcl::mathfunc::max {*}[lmap spread [spreads [judged $latencies]] scene {slow fast} {
    expr {$spread - [dict get $::balance_swap_target $scene]}
  }]]
}

set swaps 0
for {set step 0} {$step < $balance_swap_steps && [swap_excess $latencies] > 0} {incr step} {
  set best {}
  foreach level [dict keys $latencies] {
    foreach map [list $faster $slower] {
      set inst ""
      foreach name [level_cells $level] {
        if {[dict exists $map [[[$block findInst $name] getMaster] getName]]} {
          set inst [$block findInst $name]
          break
        }
      }
      if {$inst eq ""} {
        continue
      }
      set master [[$inst getMaster] getName]
      $inst swapMaster [$db findMaster [dict get $map $master]]
      set trial [measure_level $latencies $level]
      $inst swapMaster [$db findMaster $master]
      set excess [swap_excess $trial]
      if {[swap_allowed $latencies $trial] && ($best eq "" || $excess < [lindex $best 0])} {
        set best [list $excess $inst [dict get $map $master]]
      }
    }
  }
  if {$best eq ""} {
    break
  }

  # The swap changes the load on the shared tree above, so every level is
  # measured again, and the swap goes back unless it still helps.
  lassign $best excess inst flavour
  set master [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $flavour]
  set trial {}
  foreach level [dict keys $latencies] {
    set trial [measure_level $trial $level]
  }
  if {![swap_allowed $latencies $trial]} {
    $inst swapMaster [$db findMaster $master]
    break
  }
  set latencies $trial
  incr swaps
  puts [format "swap %s to %s: %.1f ps at SS, %.1f at FF, judged %.1f and %.1f" [$inst getName] $flavour \
    {*}[spreads $latencies] {*}[spreads [judged $latencies]]]
}
report_levels "after $swaps flavour swaps" $latencies
puts [format "judged as sign-off reads the partitions: %.1f ps apart at SS, %.1f at FF" {*}[spreads [judged $latencies]]]
foreach inst [$block getInsts] {
  if {[regexp {^(clk_u_|clk_registers_delay)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
