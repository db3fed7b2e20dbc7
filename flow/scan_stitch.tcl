# SCAN CHAINS BY LOCATION
# Scan flops are ordered in columns west to east, up one column and down the
# next. A partition cuts that order into equal chains, so each chain covers
# one stretch of it. The top also threads the partitions' own chains into its
# eight, and starts and ends every chain on its own flops next to the west
# edge, where the scan ports are. A chain's last QN drives its scan_out port.
# Flops on a clock other than clock_port (the top's pclk registers) are taken
# out of that order and lead the first chain as one run. Left among the core
# flops, the APB registers made the chains cross between the two trees 64
# times, each crossing with hold buffers of its own in shift.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column [expr {int($scan_column_width * $dbu)}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        foreach input {CLK A} {
          set source [[$pin getInst] findITerm $input]
          if {$source ne "NULL"} {
            set next [$source getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Chain elements: {x rank weight kind inst chain}. A flop weighs one, a
# partition chain its length as the partition's own stitch recorded it.
set flops {}
set other_flops {}
set flop_clocks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bin [expr {$x / $column}]
  set rank [expr {$bin % 2 ? -$y : $y}]
  # A level without clock_port has one clock
  set clock ""
  if {[info exists clock_port]} {
    set clock [clock_source [$inst findITerm CLK]]
  }
  dict set flop_clocks [$inst getName] $clock
  if {$clock eq "" || $clock eq $clock_port} {
    lappend flops [list $bin $rank 1 flop $inst 0]
  } else {
    lappend other_flops [list $bin $rank 1 flop $inst 0]
  }
}
# lsort is stable, so the column sort keeps the order within a column
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set other_flops [lsort -integer -index 1 $other_flops]
set other_flops [lsort -integer -index 0 $other_flops]
puts "scan flops: [llength $flops] on the main clock, [llength $other_flops] on others"

set segments {}
foreach view $block_views {
  set lengths [dict create]
  set record [open [file dirname $view]/scan_chains.txt r]
  while {[gets $record line] >= 0} {
    dict set lengths [lindex $line 0] [lindex $line 1]
  }
  close $record
  set master_name [file tail $view]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    set bin [expr {(([$box xMin] + [$box xMax]) / 2) / $column}]
    dict for {chain length} $lengths {
      lappend segments [list $bin $chain $length segment $inst $chain]
    }
  }
}

# Ends next to the west edge, then the rest west to east in equal shares
if {[llength $segments] > 0} {
  set heads [lrange $flops 0 [expr {$scan_chains - 1}]]
  set tails [lrange $flops $scan_chains [expr {2 * $scan_chains - 1}]]
  set body [lrange $flops [expr {2 * $scan_chains}] end]
  set body [lsort -integer -index 1 [concat $body $segments]]
  set body [lsort -integer -index 0 $body]
} else {
  set heads {}
  set tails {}
  set body $flops
}
# The other clocks' run counts into the first chain's share
set total [llength $other_flops]
foreach element $body {
  incr total [lindex $element 2]
}
set shares {}
set share {}
set weight [llength $other_flops]
foreach element $body {
  lappend share $element
  incr weight [lindex $element 2]
  if {$weight * $scan_chains >= $total * ([llength $shares] + 1) && [llength $shares] < $scan_chains - 1} {
    lappend shares $share
    set share {}
  }
}
lappend shares $share

# A lockup latch, open while the clock is low, joins two clock trees: it
# holds the launching side's bit through the capturing edge. It takes the
# launching side's clock, clock_port after a partition.
set lockups 0
if {[llength $segments] > 0 || [llength $other_flops] > 0} {
  set lockup_master [[ord::get_db] findMaster $lockup_cell]
}
proc lockup {block master clock_net net x y index} {
  set latch [odb::dbInst_create $block $master scan_lockup_$index]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $net
  set out [odb::dbNet_create $block scan_lockup_${index}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements [concat [lrange $heads $chain $chain] [lindex $shares $chain] [lrange $tails $chain $chain]]
  if {$chain == 0} {
    set elements [concat $other_flops $elements]
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  set tree start
  set flop_count 0
  foreach element $elements {
    lassign $element x rank weight kind inst index
    if {$kind eq "flop"} {
      set input [$inst findITerm SI]
      set output [$inst findITerm QN]
      set element_clock [dict get $flop_clocks [$inst getName]]
      set element_tree "top $element_clock"
    } else {
      set input [$inst findITerm "scan_in\[$index\]"]
      set output [$inst findITerm "scan_out\[$index\]"]
      set element_clock $clock_port
      set element_tree [$inst getName]
    }
    if {$tree ne "start" && $element_tree ne $tree} {
      set pin [$input getBBox]
      set clock_net [[$block findBTerm $tree_clock] getNet]
      set previous [lockup $block $lockup_master $clock_net $previous \
        [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $lockups]
      incr lockups
    }
    set tree $element_tree
    set tree_clock $element_clock
    $input disconnect
    $input connect $previous
    set previous [output_net $block $output "[$inst getName]_scan_out_$index"]
    incr flop_count $weight
  }

  # The RTL ties scan_out low: drop the tie and hand the port to the chain
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && [regexp {^TIE} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  if {[llength [$previous getBTerms]] > 0} {
    error "chain $chain ends on a net that already drives a port"
  }
  $bterm connect $previous
  puts "scan chain $chain: $flop_count flops"
  lappend chain_lengths [list $chain $flop_count]
}
puts "lockup latches: $lockups"

# Chain lengths for the level above
set record [open $::env(BUILD)/scan_chains.txt w]
puts $record [join $chain_lengths \n]
close $record
