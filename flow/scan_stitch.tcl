# SCAN CHAINS BY LOCATION
# Scan flops are ordered in columns west to east, up one column and down the
# next. A partition cuts that order into equal chains, so each chain covers
# one stretch of it. The top also threads the partitions' own chains into its
# eight, and starts and ends every chain on its own flops next to the west
# edge, where the scan ports are. A chain's last QN drives its scan_out port.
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

# Chain elements: {x rank weight kind inst chain}. A flop weighs one, a
# partition chain its length as the partition's own stitch recorded it.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bin [expr {$x / $column}]
  set rank [expr {$bin % 2 ? -$y : $y}]
  lappend flops [list $bin $rank 1 flop $inst 0]
}
# lsort is stable, so the column sort keeps the order within a column
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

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
set total 0
foreach element $body {
  incr total [lindex $element 2]
}
set shares {}
set share {}
set weight 0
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
# holds the launching side's bit through the capturing edge.
set lockups 0
if {[llength $segments] > 0} {
  set lockup_master [[ord::get_db] findMaster $lockup_cell]
  set clock_net [[$block findBTerm $clock_port] getNet]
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
  set previous [port_net $block "scan_in\[$chain\]"]
  set tree top
  set flop_count 0
  foreach element $elements {
    lassign $element x rank weight kind inst index
    if {$kind eq "flop"} {
      set input [$inst findITerm SI]
      set output [$inst findITerm QN]
      set element_tree top
    } else {
      set input [$inst findITerm "scan_in\[$index\]"]
      set output [$inst findITerm "scan_out\[$index\]"]
      set element_tree [$inst getName]
    }
    if {$element_tree ne $tree} {
      set pin [$input getBBox]
      set previous [lockup $block $lockup_master $clock_net $previous \
        [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $lockups]
      incr lockups
      set tree $element_tree
    }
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
