# SCAN CHAINS BY LOCATION
# Scan flops are ordered in columns west to east, up one column and down the
# next, and the order is cut into equal chains, so each chain covers one
# stretch of the level. A chain's last QN drives its scan_out port.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column [expr {int($scan_column_width * $dbu)}]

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
  lappend flops [list $bin $rank $inst]
}
# lsort is stable, so the column sort keeps the order within a column
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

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

set total [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set previous [port_net $block "scan_in\[$chain\]"]
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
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
  puts "scan chain $chain: [expr {$last - $first + 1}] flops"
}
