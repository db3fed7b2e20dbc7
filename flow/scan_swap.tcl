# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive. SDFH has only QN, as
# DFFHQN does, so the function is unchanged. Synchronizer first stages and reset
# synchronizers keep their plain flops, off the chains. Until the chains are
# stitched after global placement, each scan input takes the flop's own output.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx4_} $master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  # swapMaster refuses a master with more pins, so the flop is made anew
  # under its own name with its nets.
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan flops: $swapped swapped, $kept kept plain"

# The new flops need their supply pins joined again
global_connect
