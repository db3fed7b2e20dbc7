source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# BASE PLACEMENT
# Every cell's place in the base layout, to count what the ECO moves
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    set base_location([$inst getName]) [$inst getLocation]
    set base_master_name([$inst getName]) [[$inst getMaster] getName]
  }
}

# DESIGN GRAPHS
# Two graphs of one form: the routed database (base) and the new synthesized
# netlist (new). For a design D, D_driver(net) is {inst pin}, {port name} or
# {const value}; D_master(inst) the cell; D_inputs(inst) its input pins and
# nets; D_outputs(inst) its output pins and nets; D_registers the sequential
# instances.

proc load_database_graph {block} {
  global base_driver base_master base_inputs base_outputs base_registers base_net
  set base_registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      set base_driver([unescape [$net getName]]) [list port [$bterm getName]]
    }
  }
  foreach net [$block getNets] {
    set base_net([unescape [$net getName]]) $net
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_physical $master] || [is_spare $inst]} {
      continue
    }
    set name [unescape [$inst getName]]
    set base_master($name) $master
    set base_inputs($name) {}
    set base_outputs($name) {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net_name [unescape [$net getName]]
      if {[$iterm isOutputSignal]} {
        lappend base_outputs($name) $pin $net_name
        set base_driver($net_name) [list $name $pin]
      } else {
        lappend base_inputs($name) $pin $net_name
      }
    }
    if {[is_sequential $master]} {
      lappend base_registers $name
    }
  }
}

# The netlist is flat: one module of cell instances, with buses only on the
# ports and on macro pins.
proc load_netlist_graph {file} {
  global new_driver new_master new_inputs new_outputs new_registers new_ports db
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text
  set new_registers {}
  set new_ports {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^(input|output) (\[(\d+):(\d+)\] )?(\S+)$} $statement -> direction range msb lsb name]} {
      if {$range eq ""} {
        set bits [list $name]
      } else {
        set bits {}
        for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
          lappend bits "$name\[$bit\]"
        }
      }
      foreach bit $bits {
        lappend new_ports $direction $bit
        if {$direction eq "input"} {
          set new_driver($bit) [list port $bit]
        }
      }
      continue
    }
    if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
      error "assign statements are not expected in the netlist: $statement"
    }
    if {![regexp {^(\S+) (\\\S+ |\S+ ?)\((.*)\)$} $statement -> master name body]} {
      continue
    }
    if {$master in {module wire input output}} {
      continue
    }
    set name [string trim [string trimleft $name \\]]
    set mmaster [$db findMaster $master]
    if {$mmaster eq "NULL"} {
      error "no cell $master for $name"
    }
    set new_master($name) $master
    set new_inputs($name) {}
    set new_outputs($name) {}
    foreach {- pin nets} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set nets [string trim $nets]
      if {$nets eq ""} {
        continue
      }
      if {[string index $nets 0] eq "\{"} {
        set nets [split [string trim $nets "{} "] ","]
        set bits {}
        for {set bit [expr {[llength $nets] - 1}]} {$bit >= 0} {incr bit -1} {
          lappend bits "$pin\[$bit\]"
        }
      } else {
        set nets [list $nets]
        set bits [list $pin]
      }
      foreach bit $bits net $nets {
        set net [string trim [string trimleft [string trim $net] \\]]
        if {[regexp {^1'b([01])$} $net -> value]} {
          set net "const_$value"
          set new_driver($net) [list const $value]
        }
        set mterm [$mmaster findMTerm $bit]
        if {$mterm eq "NULL"} {
          error "no pin $bit on $master"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          lappend new_outputs($name) $bit $net
          set new_driver($net) [list $name $bit]
        } else {
          lappend new_inputs($name) $bit $net
        }
      }
    }
    if {[is_sequential $master]} {
      lappend new_registers $name
    }
  }
}

# CONE VALUES
# Each net gets the value of its logic, back to registers, ports, macros
# and constants, on the same random input patterns in both graphs. The
# synthesizer restructures unchanged logic too, so cones are compared by
# function, not by gates. A third of the patterns holds each leaf at 1 with
# a probability of 1/2, a third at 7/8 and a third at 1/8, so that a wide
# and-term or or-term is also seen to change. Equal values mark a candidate,
# and the equivalence check of the result proves it.
set pattern_word 512
set pattern_bits [expr {3 * $pattern_word}]
set pattern_mask [expr {(1 << $pattern_bits) - 1}]
expr {srand(7)}
set leaf_values [dict create]
proc random_word {} {
  set value 0
  for {set bit 0} {$bit < $::pattern_word} {incr bit 31} {
    set value [expr {($value << 31) | int(rand() * 2147483648)}]
  }
  return [expr {$value & ((1 << $::pattern_word) - 1)}]
}
proc leaf_value {key} {
  global leaf_values pattern_word
  if {![dict exists $leaf_values $key]} {
    set even [random_word]
    set words {}
    for {set i 0} {$i < 6} {incr i} {
      lappend words [random_word]
    }
    lassign $words a b c d e f
    set high [expr {$a | $b | $c}]
    set low [expr {$d & $e & $f}]
    dict set leaf_values $key [expr {$even | ($high << $pattern_word) | ($low << (2 * $pattern_word))}]
    set mark 0
    for {set i 0} {$i < 4} {incr i} {
      set mark [expr {$mark | (1 << int(rand() * 4096))}]
    }
    dict set ::leaf_marks $key $mark
  }
  return [dict get $leaf_values $key]
}

# The leaves that a net depends on, as a set of marks (four bits of 4096 a
# leaf): a function that differs only on rare patterns, such as an address
# decode, still has other leaves.
set leaf_marks [dict create]

# A cell output's function from its Liberty view, made into a procedure once
proc gate_procedure {master pin} {
  set name ::gate_${master}_$pin
  if {[info procs $name] eq ""} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$function eq ""} {
      error "no function for $master/$pin"
    }
    set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set body [string map {* & + | ! ~} $function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1} body
    # A constant 1, as of a tie cell, is 1 on every pattern
    regsub -all {\m1\M} $body {$::pattern_mask} body
    proc $name $arguments "expr {($body) & \$::pattern_mask}"
  }
  return $name
}

proc value {design net} {
  upvar #0 ${design}_driver driver ${design}_master master ${design}_inputs inputs ${design}_value memo ${design}_support support
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  # Depth first, with a stack, since adders make deep cones
  set stack [list $net]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    if {[info exists memo($current)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {![info exists driver($current)]} {
      set key [list undriven $design $current]
    } else {
      lassign $driver($current) inst pin
      if {$inst eq "port"} {
        set key [list port $pin]
      } elseif {$inst eq "const"} {
        set memo($current) [expr {$pin ? $::pattern_mask : 0}]
        set support($current) 0
        continue
      } elseif {[is_sequential $master($inst)] || ![string match *ASAP7* $master($inst)]} {
        set key [list leaf $inst $pin]
      } else {
        set key ""
      }
    }
    if {$key ne ""} {
      set memo($current) [leaf_value $key]
      set support($current) [dict get $::leaf_marks $key]
      continue
    }
    set cell $master($inst)
    set procedure [gate_procedure $cell $pin]
    set pending {}
    foreach argument [info args $procedure] {
      set input_net [dict get $inputs($inst) $argument]
      if {![info exists memo($input_net)]} {
        lappend pending $input_net
      }
    }
    if {[llength $pending] > 0} {
      lappend stack {*}$pending
      continue
    }
    set stack [lrange $stack 0 end-1]
    set operands {}
    set marks 0
    foreach argument [info args $procedure] {
      set input_net [dict get $inputs($inst) $argument]
      lappend operands $memo($input_net)
      set marks [expr {$marks | $support($input_net)}]
    }
    set memo($current) [$procedure {*}$operands]
    set support($current) $marks
  }
  return $memo($net)
}

# Value and leaves together: what two nets must share to be taken as equal
proc identity {design net} {
  set number [value $design $net]
  upvar #0 ${design}_support support
  return [list $number $support($net)]
}

# A value that is nearly constant on the patterns says little, so such a
# net is never taken for another.
proc telling {number} {
  set ones [string length [string map {0 ""} [format %llb $number]]]
  return [expr {$ones >= $::pattern_bits / 32 && $ones <= $::pattern_bits - $::pattern_bits / 32}]
}

# Data pins of a register: D of a flop or latch, the enable of a clock gate
proc data_pins {inputs} {
  set pins {}
  foreach {pin net} $inputs {
    if {$pin in {D ENA}} {
      lappend pins $pin $net
    }
  }
  return $pins
}

# EDITS
# The incremental global route records each net that the edits touch, the
# scripted ones of an ECO and the cone copy alike.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "fill removed: $fill_removed"
global_route -start_incremental

set added_cells {}
set touched_nets [dict create]
set eco_index 0
# A later ECO on a database that holds an earlier one's cells names its own
# cells and nets apart (ECO_NAME), since a taken name creates nothing.
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}
proc new_net {} {
  global block eco_index eco_name
  incr eco_index
  return [odb::dbNet_create $block ${eco_name}_net_$eco_index]
}

# SCRIPTED EDITS
# The first ECO's corner weights take the small form of the specification
# (Oribi-DCN engine specification, ECOs, Sizes and timing) on the offset
# partition, before the cone copy.
set weights_edited 0
set scripted_released {}
if {![info exists ::env(ECO_PATCHES)]} {
  error "ECO_PATCHES is not set"
}
if {"eco1" in $::env(ECO_PATCHES) && $::env(LEVEL) eq "dcn_offset"} {
  source $::env(FLOW_DIR)/eco_weights.tcl
  set weights_edited 1
}

load_database_graph $block
load_netlist_graph $::env(NETLIST)
puts "netlist: [llength [array names new_master]] cells, [llength $new_registers] registers"

# FUNCTIONAL LEAVES
# The leaves that a cone reaches through its gates are not all leaves that
# its function depends on: a netlist may keep a term that cancels out, and
# a synthesis of other RTL elsewhere in the design drops or keeps it. When
# the new cone has the base cone's values and reaches only leaves that the
# base cone reaches too, each leaf that the base cone alone reaches is
# flipped on every pattern, alone and all together; if the base cone's
# value stays the same, the base does not depend on those leaves and the
# two cones are taken as equal. A new cone that reaches a leaf of its own
# is always taken as changed, since a changed function that differs only on
# rare patterns reaches new leaves. This is a candidate like any other
# equal value, and the equivalence check of the result proves it. Without
# it, the ECO stage on a top with the PREADY change rebuilt the sequencer's
# tile counters, whose base cones reach five more flops through such a
# term than the patched netlist's, and lost 55 ps of register setup at SS.
# The rule serves the top alone: the offset partition's ECO keeps the
# comparison of release 1.2, by which it was signed off (there it would take
# one more register as equal).
set eco_equal_by_function [expr {$::env(LEVEL) eq "dcn_top"}]
proc leaf_key {design net} {
  upvar #0 ${design}_driver driver ${design}_master master
  if {![info exists driver($net)]} {
    return [list undriven $design $net]
  }
  lassign $driver($net) inst pin
  if {$inst eq "port"} {
    return [list port $pin]
  } elseif {$inst eq "const"} {
    return ""
  } elseif {[is_sequential $master($inst)] || ![string match *ASAP7* $master($inst)]} {
    return [list leaf $inst $pin]
  }
  return gate
}

# The value of a cone with the leaves in flips complemented, and the set of
# leaves that it reaches
proc cone_value {design net flips} {
  upvar #0 ${design}_driver driver ${design}_inputs inputs ${design}_master master
  set memo [dict create]
  set leaves [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    if {[dict exists $memo $current]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set key [leaf_key $design $current]
    if {$key eq ""} {
      dict set memo $current [expr {[lindex $driver($current) 1] ? $::pattern_mask : 0}]
      continue
    }
    if {$key ne "gate"} {
      dict set leaves $key 1
      set number [leaf_value $key]
      if {$key in $flips} {
        set number [expr {~$number & $::pattern_mask}]
      }
      dict set memo $current $number
      continue
    }
    lassign $driver($current) inst pin
    set procedure [gate_procedure $master($inst) $pin]
    set pending {}
    set operands {}
    foreach argument [info args $procedure] {
      set input_net [dict get $inputs($inst) $argument]
      if {[dict exists $memo $input_net]} {
        lappend operands [dict get $memo $input_net]
      } else {
        lappend pending $input_net
      }
    }
    if {[llength $pending] > 0} {
      lappend stack {*}$pending
      continue
    }
    set stack [lrange $stack 0 end-1]
    dict set memo $current [$procedure {*}$operands]
  }
  return [list [dict get $memo $net] [dict keys $leaves]]
}

proc same_function {new_net base_net} {
  lassign [identity new $new_net] new_number new_marks
  lassign [identity base $base_net] base_number base_marks
  if {$new_number != $base_number} {
    return 0
  }
  if {$new_marks == $base_marks} {
    return 1
  }
  if {!$::eco_equal_by_function} {
    return 0
  }
  lassign [cone_value new $new_net {}] - new_leaves
  lassign [cone_value base $base_net {}] - base_leaves
  set flips {}
  foreach leaf $new_leaves {
    if {$leaf ni $base_leaves} {
      return 0
    }
  }
  foreach leaf $base_leaves {
    if {$leaf ni $new_leaves} {
      lappend flips $leaf
    }
  }
  set trials [list $flips]
  foreach flip $flips {
    lappend trials [list $flip]
  }
  foreach trial $trials {
    if {[lindex [cone_value base $base_net $trial] 0] != [value base $base_net]} {
      return 0
    }
  }
  puts "equal function at $base_net: [llength $flips] leaves reached by the base cone alone, [join $flips {, }]"
  return 1
}

# CHANGED REGISTERS AND OUTPUTS
# A register of the new netlist is changed when it is missing from the base
# or when a data pin's cone differs; an output port when its cone differs.
set changed_registers {}
set added_registers {}
foreach register $new_registers {
  if {![info exists base_master($register)]} {
    lappend added_registers $register
    continue
  }
  set base_pins [data_pins $base_inputs($register)]
  foreach {pin net} [data_pins $new_inputs($register)] {
    set base_net_name [dict get $base_pins $pin]
    if {![same_function $net $base_net_name]} {
      lappend changed_registers [list $register $pin]
    }
  }
}
set changed_outputs {}
foreach {direction port} $new_ports {
  if {$direction ne "output" || [regexp {^scan_out} $port]} {
    continue
  }
  set bterm [$block findBTerm $port]
  set base_port_net [$bterm getNet]
  if {$base_port_net eq "NULL" ? [identity new $port] ne {0 0} : ![same_function $port [unescape [$base_port_net getName]]]} {
    lappend changed_outputs $port
  }
}
puts "changed registers: [llength $changed_registers] [lrange $changed_registers 0 19]"
puts "added registers: $added_registers"
puts "changed outputs: $changed_outputs"
if {$weights_edited} {
  foreach item $changed_registers {
    lassign $item register pin
    if {$register in $weight_registers} {
      lassign [identity new [dict get $new_inputs($register) $pin]] new_number new_leaves
      lassign [identity base [dict get [data_pins $base_inputs($register)] $pin]] base_number base_leaves
      error "the weight edit leaves $register unlike the new netlist\
        ([expr {$new_number == $base_number ? "same values" : "other values"}],\
        [expr {$new_leaves == $base_leaves ? "same leaves" : "other leaves"}])"
    }
  }
} elseif {[llength $changed_registers] + [llength $added_registers] + [llength $changed_outputs] == 0} {
  error "the new netlist has no change against the base database"
}

# Base nets by value: a gate's output first, then a buffer's, and a port's
# own net last, since a port reaches its logic only through its buffer
# (sign-off's electrical check counts a new gate on a port's net).
proc driver_rank {inst} {
  global base_master
  if {$inst eq "port"} {
    return 2
  }
  if {$inst ne "const" && [is_buffer [cell_function $base_master($inst)]]} {
    return 1
  }
  return 0
}
foreach net_name [lsort [array names base_driver]] {
  set number [identity base $net_name]
  if {![telling [lindex $number 0]]} {
    continue
  }
  set rank [driver_rank [lindex $base_driver($net_name) 0]]
  if {![info exists base_net_of($number)] || $rank < $base_net_of_rank($number)} {
    set base_net_of($number) $net_name
    set base_net_of_rank($number) $rank
  }
}

# PATCH
# The changed cones are copied from the new netlist, reusing every base net
# whose logic is already there.

# Scan flop of the same drive and threshold voltage as a plain flop
proc scan_master_of {master} {
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    error "no scan twin for $master"
  }
  return SDF${edge}x${drive}_ASAP7_75t_$vt
}

# The base net for a net of the new netlist, made when missing
proc build {net} {
  global new_driver new_master new_inputs new_outputs base_net_of base_net block db built added_cells
  if {[info exists built($net)]} {
    return $built($net)
  }
  set number [identity new $net]
  if {[info exists base_net_of($number)]} {
    set built($net) $base_net($base_net_of($number))
    return $built($net)
  }
  lassign $new_driver($net) inst pin
  # The complement of a base net costs one inverter
  set complement [list [expr {~[lindex $number 0] & $::pattern_mask}] [lindex $number 1]]
  if {$inst ni {port const} && ![is_sequential $new_master($inst)] && [string match *ASAP7* $new_master($inst)]
      && [info exists base_net_of($complement)]} {
    set cell [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${::eco_name}_[llength $added_cells]]
    lappend added_cells $cell
    set source $base_net($base_net_of($complement))
    [$cell findITerm A] connect $source
    touch $source
    set target [new_net]
    [$cell findITerm Y] connect $target
    touch $target
    set built($net) $target
    return $target
  }
  if {$inst eq "port"} {
    set bterm [$block findBTerm $pin]
    set target [$bterm getNet]
    if {$target eq "NULL"} {
      set target [new_net]
      $bterm connect $target
    }
    set built($net) $target
    return $target
  }
  if {$inst eq "const"} {
    set tie [odb::dbInst_create $block [$db findMaster [expr {$pin ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]] ${::eco_name}_tie_[llength $added_cells]]
    lappend added_cells $tie
    set target [new_net]
    [$tie findITerm [expr {$pin ? "H" : "L"}]] connect $target
    touch $target
    set built($net) $target
    return $target
  }
  set master $new_master($inst)
  set existing NULL
  if {[is_sequential $master] || ![string match *ASAP7* $master]} {
    set existing [$block findInst $inst]
  }
  if {$existing ne "NULL"} {
    # A block pin or a register of the base that now drives new logic
    set iterm [$existing findITerm $pin]
    set target [$iterm getNet]
    if {$target eq "NULL"} {
      set target [new_net]
      $iterm connect $target
    }
    touch $target
    set built($net) $target
    return $target
  }
  if {[is_sequential $master]} {
    set cell [odb::dbInst_create $block [$db findMaster [scan_master_of $master]] [string map {[ \\[ ] \\]} $inst]]
  } else {
    set cell [odb::dbInst_create $block [$db findMaster $master] ${::eco_name}_[llength $added_cells]]
  }
  lappend added_cells $cell
  foreach {output_pin output_net} $new_outputs($inst) {
    set target [new_net]
    [$cell findITerm $output_pin] connect $target
    touch $target
    set built($output_net) $target
  }
  foreach {input_pin input_net} $new_inputs($inst) {
    if {[is_sequential $master] && $input_pin eq "CLK"} {
      continue
    }
    set source [build $input_net]
    [$cell findITerm $input_pin] connect $source
    touch $source
  }
  return $built($net)
}

# Rewire the changed registers' data pins and the changed outputs; the nets
# that lose a load are where the sweep starts.
set released $scripted_released
foreach item $changed_registers {
  lassign $item register pin
  set register_inst [$block findInst $register]
  if {$register_inst eq "NULL"} {
    error "changed register $register is not in the database"
  }
  set iterm [$register_inst findITerm $pin]
  set old [$iterm getNet]
  set source [build [dict get $new_inputs($register) $pin]]
  $iterm disconnect
  $iterm connect $source
  touch $source
  touch $old
  lappend released $old
}
foreach register $added_registers {
  build [dict get $new_outputs($register) QN]
}
foreach port $changed_outputs {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set source [build $port]
  # The port buffer stays and takes the new logic at its input.
  set port_driver ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [cell_function [[[$iterm getInst] getMaster] getName]]]} {
        set port_driver [$iterm getInst]
      }
    }
  }
  if {$port_driver ne ""} {
    set input [$port_driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    # A port keeps a net of its own, as the partition's views require
    if {[llength [$source getBTerms]] > 0} {
      set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] eco_port_[llength $added_cells]]
      lappend added_cells $buffer
      [$buffer findITerm A] connect $source
      set source [new_net]
      [$buffer findITerm Y] connect $source
    }
    if {$old ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $source
  }
  if {$old ne "NULL"} {
    touch $old
    lappend released $old
  }
  touch $source
}

# DEAD GATES
# Gates whose outputs drive nothing, from the released nets back through
# their fan-in; registers and macros stay.
set removed_cells {}
set pending {}
foreach net $released {
  lappend pending [$net getName]
}
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} {
    continue
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[is_sequential $master] || [[$driver getMaster] isBlock] || [is_spare $driver]} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other [$iterm getNet]
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
          set busy 1
        }
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "added cells: [llength $added_cells], removed cells: [llength $removed_cells]"

# PLACEMENT
# Each new cell goes to the mean of the placed pins that it connects, the
# cells that reach none of them in a later round.
proc placed_neighbours {cell} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 50} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      # The pin's own shape, since a partition's pins lie far from its centre
      lassign [pin_centre $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}
set unplaced {}
foreach cell $added_cells {
  if {[$cell getPlacementStatus] eq "NONE"} {
    lappend unplaced $cell
  }
}
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
  set left {}
  set places {}
  foreach cell $unplaced {
    lassign [placed_neighbours $cell] xs ys
    if {[llength $xs] == 0} {
      lappend left $cell
      continue
    }
    lappend places $cell [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  foreach {cell x y} $places {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "cells with no placed neighbour: [llength $unplaced]"
}

# Placed one at a time against base pins alone, the cells of a loop among
# new cells can stand far apart: on the 1.1 base the saturation flag's own
# next-state loop spanned the strip and missed setup by 342 ps. Every new
# cell then moves to the mean of all its pins, new cells' too, a few times.
for {set round 0} {$round < 8} {incr round} {
  foreach cell $added_cells {
    lassign [placed_neighbours $cell] xs ys
    if {[llength $xs] > 0} {
      $cell setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}

legalize_new_cells

# REPEATERS
# The base's long nets got repeaters from the flow's design repair, which
# the ECO stage does not run. A net of the ECO whose loads lie further than
# repeater_span_um from its driver (Manhattan distance, pin to pin) gets a
# chain of repeaters toward them instead, one each repeater_span_um, so
# that its slew stays within the cells' limit at SS. Only new cells' loads
# move behind a repeater when the driver is a base cell, so that the base's
# own loads keep their timing.
proc eco_net_pins {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  return [list $driver $loads]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set repeaters {}
if {![info exists repeater_span_um]} {
  error "repeater_span_um is not set in the level's configuration"
}
set span [expr {int($repeater_span_um * [$block getDbUnitsPerMicron])}]
set eco_nets [dict create]
foreach cell $added_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
      dict set eco_nets [$net getName] 1
    }
  }
}
foreach name [lsort [dict keys $eco_nets]] {
  set net [$block findNet $name]
  set chain 0
  while {1} {
    lassign [eco_net_pins $net] driver loads
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[regexp {^TIE} [[$driver_inst getMaster] getName]]} {
      break
    }
    set from [pin_centre $driver]
    # The ECO's own gates and flops are weaker than the repeaters that the
    # span was set for: on the 1.1 top two of their nets reached 0.38 ns of
    # slew at SS. Behind anything but a repeater the reach is a third of it.
    set reach $span
    if {[[$driver_inst getMaster] getName] ne $repeater_cell} {
      set reach [expr {$span / 3}]
    }
    # The far loads on the side of the farthest one, which the repeater
    # takes over
    set candidates {}
    set farthest ""
    set longest 0
    foreach load $loads {
      if {[$load getTypeName] eq "dbBTerm"} {
        continue
      }
      if {$driver_inst ni $added_cells && [$load getInst] ni $added_cells} {
        continue
      }
      set to [pin_centre $load]
      if {[distance $from $to] > $reach} {
        lappend candidates $load $to
        if {[distance $from $to] > $longest} {
          set longest [distance $from $to]
          set farthest $to
        }
      }
    }
    if {[llength $candidates] == 0} {
      break
    }
    if {$chain >= 16} {
      error "$name: still loads beyond the span after $chain repeaters"
    }
    set far {}
    set xs {}
    set ys {}
    foreach {load to} $candidates {
      if {[distance $to $farthest] < [distance $from $to]} {
        lappend far $load
        lappend xs [lindex $to 0]
        lappend ys [lindex $to 1]
      }
    }
    set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set share [expr {min(1.0, double($reach) / max(1, [distance $from $target]))}]
    set x [expr {([lindex $from 0] + $share * ([lindex $target 0] - [lindex $from 0])) / [$block getDbUnitsPerMicron]}]
    set y [expr {([lindex $from 1] + $share * ([lindex $target 1] - [lindex $from 1])) / [$block getDbUnitsPerMicron]}]
    set pins {}
    foreach load $far {
      lappend pins [sta::db_to_sta_pin $load]
    }
    touch $net
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_repeater_[llength $repeaters] -net_name eco_repeater_net_[llength $repeaters] -load_pins_on_diff_nets]
    set buffer [sta::sta_to_db_inst $buffer]
    lappend added_cells $buffer
    lappend repeaters $buffer
    # The next repeater counts from where this one is legal
    legalize_new_cells
    set net [[$buffer findITerm Y] getNet]
    touch $net
    incr chain
    lassign [pin_centre [$buffer findITerm A]] placed_x placed_y
    puts [format "repeater %s on %s at (%.1f, %.1f) um, legal at (%.1f, %.1f), for %d loads" [$buffer getName] $name $x $y \
      [expr {$placed_x / [$block getDbUnitsPerMicron]}] [expr {$placed_y / [$block getDbUnitsPerMicron]}] [llength $far]]
  }
}
puts "repeaters: [llength $repeaters]"

check_placement

# CLOCK
# A new register takes the clock net of the nearest base register on the
# same clock, so it joins that leaf buffer.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && $inst ni $added_cells && ![is_spare $inst]} {
    lappend scan_flops $inst
  }
}
set new_flops {}
foreach register $added_registers {
  set cell [$block findInst $register]
  lappend new_flops $cell
  set clock_value [identity new [dict get $new_inputs($register) CLK]]
  set same_clock {}
  foreach flop $scan_flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$clock ne "NULL" && [identity base [unescape [$clock getName]]] eq $clock_value} {
      lappend same_clock $flop
    }
  }
  if {[llength $same_clock] == 0} {
    error "no base register on the clock of $register"
  }
  set neighbour [nearest $cell $same_clock]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$cell findITerm CLK] connect $leaf
  touch $leaf
  puts "$register: clock net [$leaf getName], as [$neighbour getName]"
}

# SCAN
# Each new flop follows the nearest flop on its own clock net in that
# flop's chain.
set base_lengths [trace_chains base]
set record [open $::env(BASE)/scan_chains.txt r]
set recorded [string trim [read $record]]
close $record
if {[join $base_lengths \n] ne $recorded} {
  error "traced chains $base_lengths differ from the base record"
}
foreach cell $new_flops {
  set leaf [[$cell findITerm CLK] getNet]
  set same_leaf {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[info exists chain_of([$inst getName])] && ![is_spare $inst]} {
      lappend same_leaf $inst
    }
  }
  set previous [nearest $cell $same_leaf]
  set link [[$previous findITerm QN] getNet]
  set output [[$cell findITerm QN] getNet]
  lassign [scan_successor $link] hop target
  # Spare flops keep their scan links, so the new flop follows them
  while {$hop ne "" && [$target getTypeName] ne "dbBTerm" && [is_spare [$target getInst]]} {
    set link [[[$target getInst] findITerm QN] getNet]
    lassign [scan_successor $link] hop target
  }
  if {$hop eq ""} {
    error "[$previous getName] has no scan successor"
  }
  # The link is cut at the next scan input itself, since a buffer or
  # inverter on the way may also drive functional loads: cut ahead of one,
  # the 1.1 top fed the tiles' ww_addr[7] from the new flag. A scan output
  # port keeps the buffer in front of it.
  if {[$target getTypeName] ne "dbBTerm"} {
    set hop $target
  }
  $hop disconnect
  $hop connect $output
  [$cell findITerm SI] connect $link
  set enable [[$previous findITerm SE] getNet]
  [$cell findITerm SE] connect $enable
  foreach net [list $link $output $enable] {
    touch $net
  }
  puts "[$cell getName]: chain $chain_of([$previous getName]) after [$previous getName]"
  set chain_of([$cell getName]) $chain_of([$previous getName])
}
set lengths [trace_chains eco]
set record [open $::env(BUILD)/scan_chains.txt w]
puts $record [join $lengths \n]
close $record
puts "scan chains: $lengths"

global_connect

# ROUTING
route_touched_and_repair
set_thread_count $::env(THREADS)
global_connect
write_db $::env(BUILD)/5_route.odb

# CELLS ADDED AND MOVED
# Against the base, fill left out: it is removed first and placed again at
# the end.
set moved 0
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists base_location($name)]} {
    if {[$inst getLocation] ne $base_location($name)} {
      incr moved
    }
    if {[[$inst getMaster] getName] ne $base_master_name($name)} {
      incr resized
    }
  } elseif {[[$inst getMaster] getName] ni $fill_cells} {
    incr added
  }
}
set report [open $::env(BUILD)/eco_cells.rpt w]
puts $report "cells_added $added"
puts $report "cells_added_by_patch [llength $added_cells]"
puts $report "cells_removed [llength $removed_cells]"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "registers_changed [llength $changed_registers]"
puts $report "registers_added [llength $added_registers]"
puts $report "outputs_changed [llength $changed_outputs]"
puts $report "nets_rerouted $rerouted"
puts $report [format "setup_ps %.1f" [expr {$setup_slack * 1e12}]]
puts $report [format "hold_ps %.1f" [expr {$hold_slack * 1e12}]]
close $report
puts [exec cat $::env(BUILD)/eco_cells.rpt]
