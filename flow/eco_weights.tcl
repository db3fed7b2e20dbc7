# CORNER WEIGHTS OF THE FIRST ECO
# Sourced by eco.tcl before the cone copy. The base weight cone stays: its
# four out-of-frame inputs are tied to "in frame", so that it gives the
# unclamped products, and each corner's bits are gated with the corner's
# in-frame enable (row corner i and column corner j both in frame for corner
# 2i+j). One AND2 a bit feeds the west and the east port flop, and a bit
# that is 0 whatever the inputs takes a low tie. Every object is found by
# query on the routed database; the cone copy then finds the weight
# registers equal to the patched netlist and leaves them.
load_database_graph $block

# PORT FLOPS AND FLAGS
set weight_flops [dict create]
set flag_flops [dict create]
set above_flops [dict create]
foreach register $base_registers {
  if {[regexp {^u_address\.(bcw|bce)_weight\[(\d+)\]\$} $register -> side bit]} {
    dict set weight_flops $side $bit $register
  } elseif {[regexp {^u_address\.e2_(row|col)_out\[(\d)\]\$} $register -> axis corner]} {
    dict set flag_flops $axis $corner $register
  } elseif {[regexp {^u_address\.e2_(row|col)_above\$} $register -> axis]} {
    dict set above_flops $axis $register
  }
}
foreach side {bcw bce} {
  if {![dict exists $weight_flops $side]} {
    error "weights: no ${side}_weight flops in the database"
  }
}
set weight_bits [dict size [dict get $weight_flops bcw]]
if {$weight_bits == 0 || $weight_bits % 4 != 0 || [dict size [dict get $weight_flops bce]] != $weight_bits} {
  error "weights: [dict size [dict get $weight_flops bcw]] west and [dict size [dict get $weight_flops bce]] east weight flops"
}
set corner_bits [expr {$weight_bits / 4}]
foreach axis {row col} {
  if {![dict exists $flag_flops $axis 0] || ![dict exists $flag_flops $axis 1] || ![dict exists $above_flops $axis]} {
    error "weights: the E2 $axis flags are not all in the database"
  }
}
puts "weights: $weight_bits bits of $corner_bits a corner, west and east"

# The net of a register's output
proc register_output {register} {
  foreach {pin net} $::base_outputs($register) {
    if {$pin in {Q QN}} {
      return $net
    }
  }
  error "weights: $register has no connected output"
}
foreach axis {row col} {
  foreach corner {0 1} {
    set flag_net($axis,$corner) [register_output [dict get $flag_flops $axis $corner]]
  }
  set above_net($axis) [register_output [dict get $above_flops $axis]]
}

# D PATHS
# From each port flop back through buffers; the two flops of a bit meet at
# the first net common to both paths, and the gate goes there. The hops are
# the loads of that net that lead to the two flops.
proc d_path {register} {
  global base_driver base_master base_inputs
  set net [dict get $base_inputs($register) D]
  set load [list $register D]
  set path [list $net $load]
  while {[info exists base_driver($net)]} {
    lassign $base_driver($net) inst pin
    if {$inst in {port const} || ![is_buffer [cell_function $base_master($inst)]]} {
      break
    }
    set load [list $inst A]
    set net [dict get $base_inputs($inst) A]
    lappend path $net $load
  }
  return $path
}
for {set bit 0} {$bit < $weight_bits} {incr bit} {
  set west [d_path [dict get $weight_flops bcw $bit]]
  set east [d_path [dict get $weight_flops bce $bit]]
  set common ""
  foreach {net load} $west {
    set at [lsearch -exact $east $net]
    if {$at >= 0 && $at % 2 == 0} {
      set common $net
      set hops [list $load [lindex $east [expr {$at + 1}]]]
      break
    }
  }
  if {$common eq ""} {
    error "weights: the west and east flops of bit $bit share no D net"
  }
  set source_net($bit) $common
  set source_hops($bit) [lsort -unique $hops]
}

# WEIGHT CONE
# The combinational fan-in of the weight bits, back to registers, ports,
# macros and constants.
set cone [dict create]
set pending {}
for {set bit 0} {$bit < $weight_bits} {incr bit} {
  lappend pending $source_net($bit)
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {![info exists base_driver($net)]} {
    continue
  }
  lassign $base_driver($net) inst pin
  if {$inst in {port const} || [dict exists $cone $inst]
      || [is_sequential $base_master($inst)] || ![string match *ASAP7* $base_master($inst)]} {
    continue
  }
  dict set cone $inst 1
  foreach {input_pin input_net} $base_inputs($inst) {
    lappend pending $input_net
  }
}

# Loads of each net, from the graph
array unset net_loads
foreach inst [array names base_inputs] {
  foreach {pin net} $base_inputs($inst) {
    lappend net_loads($net) $inst $pin
  }
}

# The loads in the cone of the flags and of the two "above" flops. With both
# corners of an axis in frame the cone no longer reads its "above" flop, so
# that flop is tied too: the cone then reads the leaves that the patched
# netlist reads, as the cone copy compares leaves as well as values. The
# fan-out of each tied load must end on the weight flops only, else tying it
# would change other logic.
set weight_registers {}
foreach side {bcw bce} {
  lappend weight_registers {*}[dict values [dict get $weight_flops $side]]
}
foreach axis {row col} {
  foreach corner {0 1} {
    set tied_net($axis,$corner) $flag_net($axis,$corner)
  }
  set tied_net(above,$axis) $above_net($axis)
}
foreach key [lsort [array names tied_net]] {
  set tied $tied_net($key)
  set cone_loads($key) {}
  foreach {inst pin} [expr {[info exists net_loads($tied)] ? $net_loads($tied) : {}}] {
    if {[dict exists $cone $inst]} {
      lappend cone_loads($key) $inst $pin
    }
  }
  if {[llength $cone_loads($key)] == 0} {
    error "weights: the flag $key ($tied) has no load in the weight cone"
  }
  set reached [dict create]
  set pending {}
  foreach {inst pin} $cone_loads($key) {
    lappend pending $inst
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    if {[dict exists $reached $inst]} {
      continue
    }
    dict set reached $inst 1
    foreach {pin net} $base_outputs($inst) {
      if {[llength [$base_net($net) getBTerms]] > 0} {
        error "weights: the flag $key reaches the port of $net through the weight cone"
      }
      foreach {load load_pin} [expr {[info exists net_loads($net)] ? $net_loads($net) : {}}] {
        if {[is_sequential $base_master($load)] || ![string match *ASAP7* $base_master($load)]} {
          if {$load ni $weight_registers || $load_pin ne "D"} {
            error "weights: the flag $key reaches $load/$load_pin through the weight cone"
          }
        } else {
          lappend pending $load
        }
      }
    }
  }
  puts "weights: flag $key on $tied, loads in the cone: $cone_loads($key)"
}

# POLARITY
# A flop may hold either polarity of its flag. For each axis the in-frame
# values of the two flag nets are the only pair under which the cone no
# longer reads the axis' "above" flop: with either corner out, the clamp
# picks the corner by it. The values come from the cone simulation of
# eco.tcl on a copy of the graph.
foreach part {driver master inputs} {
  array unset trial_$part
  array set trial_$part [array get base_$part]
}
proc trial_weights {forced} {
  global trial_value trial_support weight_bits source_net
  array unset trial_value
  array unset trial_support
  foreach {net number} $forced {
    set trial_value($net) $number
    set trial_support($net) 0
  }
  set numbers {}
  for {set bit 0} {$bit < $weight_bits} {incr bit} {
    lappend numbers [value trial $source_net($bit)]
  }
  return $numbers
}
foreach axis {row col} {
  set found {}
  set above [value base $above_net($axis)]
  foreach pair {{0 0} {0 1} {1 0} {1 1}} {
    set forced {}
    foreach corner {0 1} value $pair {
      lappend forced $flag_net($axis,$corner) [expr {$value ? $pattern_mask : 0}]
    }
    set straight [trial_weights [concat $forced [list $above_net($axis) $above]]]
    set inverted [trial_weights [concat $forced [list $above_net($axis) [expr {~$above & $pattern_mask}]]]]
    if {$straight eq $inverted} {
      lappend found $pair
    }
  }
  if {[llength $found] != 1} {
    error "weights: [llength $found] in-frame value pairs for the $axis flags ($found), one expected"
  }
  lassign [lindex $found 0] in_frame($axis,0) in_frame($axis,1)
  puts "weights: $axis flags in frame at [lindex $found 0] on $flag_net($axis,0) $flag_net($axis,1)"
}

# The in-frame weights must differ from the base ones
proc trial_in_frame {} {
  global flag_net in_frame pattern_mask
  set forced {}
  foreach key [array names flag_net] {
    lappend forced $flag_net($key) [expr {$in_frame($key) ? $pattern_mask : 0}]
  }
  return [trial_weights $forced]
}
set unclamped [trial_in_frame]
set base_numbers {}
for {set bit 0} {$bit < $weight_bits} {incr bit} {
  lappend base_numbers [value base $source_net($bit)]
}
if {$unclamped eq $base_numbers} {
  error "weights: tying the flags leaves the weights as they were"
}

# EDIT
# The tie cells, one for each value in use
proc weight_cell {master name} {
  global block db
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "weights: no cell $name of $master"
  }
  lappend ::added_cells $cell
  lappend ::weight_cells $cell
  return $cell
}
proc inst_of {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "weights: no instance $name in the database"
  }
  return $inst
}
proc iterm_of {inst pin} {
  return [[inst_of $inst] findITerm $pin]
}
set weight_cells {}
array unset tie_net
array unset bit_cell
proc tie_of {value} {
  global tie_net tie_cell
  if {![info exists tie_net($value)]} {
    set tie [weight_cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] eco_weights_tie$value]
    set tie_cell($value) $tie
    set tie_net($value) [new_net]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $tie_net($value)
    touch $tie_net($value)
  }
  return $tie_net($value)
}
foreach key [lsort [array names flag_net]] {
  set value $in_frame($key)
  tie_of $value
  foreach {inst pin} $cone_loads($key) {
    set iterm [iterm_of $inst $pin]
    $iterm disconnect
    $iterm connect $tie_net($value)
  }
  touch $base_net($flag_net($key))
}
# The "above" flops on the same tie, their value being read no more
foreach axis {row col} {
  set value $in_frame($axis,0)
  foreach {inst pin} $cone_loads(above,$axis) {
    set iterm [iterm_of $inst $pin]
    $iterm disconnect
    $iterm connect $tie_net($value)
  }
  touch $base_net($above_net($axis))
}

# The corner enables: AND2 when the flag nets are high in frame, NOR2 when
# low
for {set i 0} {$i < 2} {incr i} {
  for {set j 0} {$j < 2} {incr j} {
    set corner [expr {2 * $i + $j}]
    if {$in_frame(row,$i) != $in_frame(col,$j)} {
      error "weights: the row flag $i and the column flag $j are in frame at different values"
    }
    set gate [weight_cell [expr {$in_frame(row,$i) ? "AND2x2_ASAP7_75t_R" : "NOR2x1_ASAP7_75t_R"}] eco_weights_enable$corner]
    [$gate findITerm A] connect $base_net($flag_net(row,$i))
    [$gate findITerm B] connect $base_net($flag_net(col,$j))
    set enable_net($corner) [new_net]
    [$gate findITerm Y] connect $enable_net($corner)
    touch $enable_net($corner)
    set enable_cell($corner) $gate
  }
}

# The bit gates, each taking the hops of its bit from the cone's net. A bit
# that the unclamped cone holds at 0 on every pattern (the 256 bit of a
# corner that has a fraction for a factor) takes the low tie instead, as in
# the patched netlist; its cone net goes to the sweep of eco.tcl.
for {set bit 0} {$bit < $weight_bits} {incr bit} {
  set corner [expr {$bit / $corner_bits}]
  set source $base_net($source_net($bit))
  set number [lindex $unclamped $bit]
  if {$number == 0} {
    set gated [tie_of 0]
    lappend scripted_released $source
  } elseif {$number == $pattern_mask} {
    set gated $enable_net($corner)
    lappend scripted_released $source
  } else {
    set gate [weight_cell AND2x2_ASAP7_75t_R eco_weights_bit$bit]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $enable_net($corner)
    set gated [new_net]
    [$gate findITerm Y] connect $gated
    set bit_cell($bit) $gate
  }
  foreach hop $source_hops($bit) {
    set iterm [iterm_of {*}$hop]
    $iterm disconnect
    $iterm connect $gated
  }
  foreach net [list $source $gated] {
    touch $net
  }
}
puts "weights: [array size bit_cell] bit gates, [expr {$weight_bits - [array size bit_cell]}] constant bits"

# PLACEMENT
# Each bit gate beside the flops (or hold buffers) that it drives, each
# enable at the mean of its flags and its bit gates, each tie at the mean of
# its loads. Legalization of eco.tcl then moves only the new cells.
proc mean_place {cell iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $cell setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $cell setPlacementStatus PLACED
}
foreach bit [array names bit_cell] {
  set iterms {}
  foreach hop $source_hops($bit) {
    lappend iterms [iterm_of {*}$hop]
  }
  mean_place $bit_cell($bit) $iterms
}
for {set corner 0} {$corner < 4} {incr corner} {
  set iterms {}
  foreach iterm [$enable_net($corner) getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend iterms $iterm
    }
  }
  set i [expr {$corner / 2}]
  set j [expr {$corner % 2}]
  lappend iterms [iterm_of [dict get $flag_flops row $i] CLK]
  lappend iterms [iterm_of [dict get $flag_flops col $j] CLK]
  mean_place $enable_cell($corner) $iterms
}
foreach value [array names tie_net] {
  set iterms {}
  foreach iterm [$tie_net($value) getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend iterms $iterm
    }
  }
  mean_place $tie_cell($value) $iterms
}
puts "weights: [llength $weight_cells] cells added"

# The cone copy reads the database anew
foreach part {driver master inputs outputs registers net value support} {
  array unset base_$part
  array unset trial_$part
}
unset -nocomplain base_registers
