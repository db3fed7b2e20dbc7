source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set block [ord::get_db_block]
read_spef $::env(BASE)/6_final.spef

# A metal-only change: spares and existing cells are reconnected, and no
# cell is added, moved, resized or removed. Every net whose pins change is
# recorded, routed again by flow/metal_route.tcl with every other net held.
set changed_nets [dict create]
set used_spares {}
proc mark {net} {
  dict set ::changed_nets [$net getName] 1
}
proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}
proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  mark $net
  return $net
}

# A pin leaves its net, which is recorded, and joins another
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

# A spare's tied inputs are each rewired when used; an input left on the tie
# net stays tied
proc take_spare {name} {
  set inst [cell $name]
  if {![is_spare $inst] || [lsearch $::used_spares $name] >= 0} {
    error "$name is no spare or is already used"
  }
  lappend ::used_spares $name
  $inst setDoNotTouch 0
  return $inst
}
proc output_net {inst name} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [new_net $name]
      $iterm connect $net
      return $net
    }
  }
  error "[$inst getName] has no output"
}

# The input net of the first non-buffer driver behind a net
proc source_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer [cell_function [[[$driver getInst] getMaster] getName]]]} {
      return $net
    }
    set net [net_of [$driver getInst] A]
  }
  return $net
}
# The copy of a net's signal, through the buffers and inverters of its
# distribution, whose driver lies nearest a cell: a long wire from a far
# copy left 0.99 ns of slew and 124 ps of setup at the top. A copy whose
# driver has less than min_slack_ps of setup slack on the ECO revision's
# wiring is passed over, since the new load's wire slows its paths.
proc nearest_copy {net target {min_slack_ps 0}} {
  set parity 0
  set root $net
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set function [expr {$driver eq "" ? "" : [cell_function [[[$driver getInst] getMaster] getName]]}]
    if {![is_buffer $function] && $function ni {INV CKINVDC}} {
      break
    }
    if {$function in {INV CKINVDC}} {
      set parity [expr {1 - $parity}]
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  lassign [centre $target] tx ty
  set best $net
  set best_distance inf
  set queue [list $root $parity]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current inverted]
    if {!$inverted} {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal] && [get_property [get_pins [$iterm getName]] slack_max] >= $min_slack_ps} {
          lassign [centre [$iterm getInst]] x y
          set distance [expr {abs($x - $tx) + abs($y - $ty)}]
          if {$distance < $best_distance} {
            set best $current
            set best_distance $distance
          }
        }
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set function [cell_function [[$inst getMaster] getName]]
      if {[is_buffer $function] || $function in {INV CKINVDC}} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output [expr {$function eq "BUF" || [string match HB* $function] ? $inverted : 1 - $inverted}]
        }
      }
    }
  }
  return $best
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no cell driver"
}
proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is [[$inst getMaster] getName], expected $pattern"
  }
}

# REPEATERS
# A new net longer than the flow's repeater span runs through spare BUFx4
# of the bands, each within the span of the last and nearer the next way
# point. Between the bands it takes the channel beside the partition
# nearest the target, since the partitions block the lower layers.
proc repeat_toward {net target_inst name} {
  global block repeater_span_um
  set span [expr {$repeater_span_um * [$block getDefUnits]}]
  lassign [centre [driver_of $net]] x y
  lassign [centre $target_inst] tx ty
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set points {}
  if {($y > $middle) != ($ty > $middle)} {
    set edges {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      }
    }
    set edges [lsort -integer -index 0 $edges]
    set channel ""
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set centre_x [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
      if {$channel eq "" || abs($centre_x - $tx) < abs($channel - $tx)} {
        set channel $centre_x
      }
    }
    lappend points [list $channel $y] [list $channel $ty]
  }
  lappend points [list $tx $ty]
  set channel_width [expr {12.0 * [$block getDefUnits]}]
  set index 0
  foreach point $points {
    lassign $point px py
    while {abs($px - $x) + abs($py - $y) > $span} {
      set best ""
      set best_left inf
      foreach inst [$block getInsts] {
        if {![regexp {^spare_(north|south)\d+_bufx4$} [$inst getName]] || [lsearch $::used_spares [$inst getName]] >= 0} {
          continue
        }
        lassign [centre $inst] bx by
        if {($by > $middle) != ($y > $middle) && ([llength $points] == 1 || abs($bx - [lindex $points 0 0]) > $channel_width / 2)} {
          continue
        }
        set left [expr {abs($px - $bx) + abs($py - $by)}]
        if {abs($bx - $x) + abs($by - $y) <= $span && $left < abs($px - $x) + abs($py - $y) && $left < $best_left} {
          set best $inst
          set best_left $left
        }
      }
      if {$best eq ""} {
        error "no spare repeater within the span toward [$target_inst getName]"
      }
      set buffer [take_spare [$best getName]]
      rewire $buffer A $net
      set net [output_net $buffer ${name}_repeated$index]
      lassign [centre $buffer] x y
      incr index
      puts "repeater [$buffer getName] on $name"
    }
  }
  return $net
}

switch $::env(LEVEL) {
  dcn_offset {
    # PORT FLOP
    # The setting arrives on spare_in[0] through the group's buffer, as every
    # port reaches its logic, and its XOR2 with one input tied low, which
    # adds the delay that the port's 15 ps minimum input delay needs for
    # hold (the bare path read -32 ps at SS). The flop's QN is the setting's
    # complement, and the group's INVx2 drives the setting to the flag gates,
    # since the flop alone left 0.34 ns of slew at them.
    set port_flop [take_spare spare_pins_flop0]
    set port_buffer [take_spare spare_pins_bufx2]
    set delay [take_spare spare_pins_xor2x1]
    set driver [take_spare spare_pins_invx2]
    rewire $port_buffer A [$block findNet "spare_in\[0\]"]
    rewire $delay A [output_net $port_buffer replicate_edge_port]
    rewire $port_flop D [output_net $delay replicate_edge_delayed]
    rewire $driver A [net_of $port_flop QN]
    set replicate [output_net $driver replicate_edge]

    # OUT-OF-FRAME FLAGS
    # The first ECO's weight enables read each flag's complement (the corner
    # lies in the frame). With the setting at 1 an out-of-frame corner keeps
    # its weight: in_frame OR replicate_edge = INV(NOR2(in_frame, replicate_edge)).
    set groups {weights0 weights1 weights2 weights3 weights4}
    foreach flag {e2_row_out[0] e2_row_out[1] e2_col_out[0] e2_col_out[1]} {
      set flop [cell "u_address.$flag\$_DFF_P_"]
      set in_frame [net_of $flop QN]
      set group [lindex [lsort -command [list apply {{flop a b} {
        lassign [centre $flop] x y
        lassign [centre [cell spare_${a}_nor2x1]] ax ay
        lassign [centre [cell spare_${b}_nor2x1]] bx by
        expr {abs($ax - $x) + abs($ay - $y) < abs($bx - $x) + abs($by - $y) ? -1 : 1}
      }} $flop] $groups] 0]
      set groups [lsearch -all -inline -not -exact $groups $group]
      set name [string map {[ _ ] ""} $flag]
      set gate [take_spare spare_${group}_nor2x1]
      set inverter [take_spare spare_${group}_invx2]
      rewire $gate A $in_frame
      rewire $gate B $replicate
      rewire $inverter A [output_net $gate ${name}_zeroed]
      set effective [output_net $inverter ${name}_in_frame]
      set loads {}
      foreach iterm [$in_frame getITerms] {
        if {[string match eco_weights_enable* [[$iterm getInst] getName]]} {
          lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
        }
      }
      if {[llength $loads] != 4} {
        error "$flag: [expr {[llength $loads] / 2}] weight enables, expected 2"
      }
      foreach {inst pin} $loads {
        rewire $inst $pin $effective
      }
      puts "$flag: $group"
    }
  }
  dcn_top {
    # NETS OF THE BASE
    set command_start [net_of [driver_of [net_of [cell "u_apb_regs.command_bits\[0\]\$_DFFE_PP_"] D]] A2]
    expect_master [driver_of [net_of [cell "u_apb_regs.command_bits\[0\]\$_DFFE_PP_"] D]] AO21*
    set write_bit_n ""
    foreach iterm [[$block findNet "apb_pwdata\[2\]"] getITerms] {
      if {[cell_function [[[$iterm getInst] getMaster] getName]] eq "INV"} {
        set write_bit_n [net_of [$iterm getInst] Y]
      }
    }
    if {$write_bit_n eq ""} {
      error "apb_pwdata\[2\] has no port inverter"
    }
    set job_start [net_of [cell u_sequencer.u_config_gate.u_icg] ENA]
    set snapshot_load [net_of [cell u_status_sync.u_snapshot_gate.u_icg] ENA]
    set flag_logic [driver_of [net_of [cell "saturation_flag\$_SDFFE_PP0P_"] D]]
    expect_master $flag_logic AO32*
    set core_running [source_net [net_of $flag_logic A1]]

    # COMMAND BIT (pclk)
    # command_replicate = command_start ? PWDATA[2] : itself
    #   = OAI21(command_start, QN, NAND2(command_start, PWDATA[2]))
    # with PWDATA[2] the inverse of the port's inverter. The OAI21 is the
    # sequencer group's, 82 um east, on the flop's buffered copy: under the
    # held wires of the APB groups' row the router left two to seven
    # violations at the pins of either APB OAI21 with every NAND2 tried,
    # and it reached no two neighbouring inputs of their AOI22. The slow
    # pclk leaves the long wires ample time. command_start reaches it
    # through the first APB group's buffer: as a bare load it read 0.44 ns
    # of slew.
    set command_flop [take_spare spare_apb_flop0]
    if {![string match *pclk* [[net_of $command_flop CLK] getName]]} {
      error "spare_apb_flop0 is not on a pclk leaf"
    }
    set inverter [take_spare spare_apb_invx2]
    set gate [take_spare spare_apb_nand2x1]
    set mux [take_spare spare_sequencer_oai21x1]
    rewire $inverter A $write_bit_n
    rewire $gate A $command_start
    rewire $gate B [output_net $inverter write_bit]
    set command_n [net_of $command_flop QN]

    # The command bit reaches the sequencer's group, 82 um east, through
    # the buffer of the group beside the flop: from the flop alone its
    # scan and mux loads saw 0.36 ns of slew.
    set buffer [take_spare spare_apb1_bufx2]
    rewire $buffer A $command_n
    set command_n_far [output_net $buffer command_replicate_n_buffered]
    rewire $mux A1 $command_n_far
    set start_buffer [take_spare spare_apb_bufx2]
    rewire $start_buffer A $command_start
    rewire $mux A2 [output_net $start_buffer command_start_buffered]
    rewire $mux B [output_net $gate command_write_n]
    rewire $command_flop D [output_net $mux command_replicate_next]

    # JOB SETTING (clk)
    # replicate_edge = running AND (job_start ? command_replicate : itself),
    # the last inverter a NOR2 with both inputs on one net
    set job_flop [take_spare spare_apb_flop1]
    set inverter [take_spare spare_sequencer_invx2]
    set mux [take_spare spare_sequencer_aoi22x1]
    set gate [take_spare spare_sequencer_nand2x1]
    set output [take_spare spare_sequencer_nor2x1]
    rewire $inverter A $job_start
    rewire $mux A1 $job_start
    rewire $mux A2 $command_n_far
    rewire $mux B1 [output_net $inverter job_start_n]
    rewire $mux B2 [net_of $job_flop QN]
    # The nearest copy of core_running is driven 85 um east of the group,
    # on the reset path into the sequencer's counters with 46 ps of setup
    # slack, which the gate's wire took to -13 ps. A copy with 100 ps is
    # taken.
    rewire $gate A [nearest_copy $core_running $gate 100]
    rewire $gate B [output_net $mux replicate_edge_held]
    set cleared_n [output_net $gate replicate_edge_next_n]
    rewire $output A $cleared_n
    rewire $output B $cleared_n
    rewire $job_flop D [output_net $output replicate_edge_next]
    set replicate_n [net_of $job_flop QN]

    # The flop's QN feeds its own mux beside the sequencer, the status mux
    # and the partition crossing through the buffer of the group above the
    # APB registers (the APB group's own buffer had no pin access): from the
    # flop alone the far loads saw 0.45 ns of slew.
    set buffer [take_spare spare_apb0_bufx2]
    rewire $buffer A $replicate_n
    set replicate_n_far [output_net $buffer replicate_edge_n_buffered]
    rewire $mux B2 $replicate_n_far

    # STATUS BIT (clk)
    # The gates of the status and read-data bits come from the group above
    # the APB registers (apb0), beside the snapshot's load, since the
    # sequencer's group left the status flop 7 ps short of setup; the router
    # found no access to the APB group's own AOI22 output among the held
    # wires.
    # Loaded with the snapshot: D = AOI22(load, NOT replicate_edge, NOT load, QN)
    set status_flop [take_spare spare_apb_flop2]
    set inverter [take_spare spare_apb0_invx2]
    set mux [take_spare spare_apb0_aoi22x1]
    rewire $inverter A $snapshot_load
    rewire $mux A1 $snapshot_load
    rewire $mux A2 $replicate_n_far
    rewire $mux B1 [output_net $inverter snapshot_load_n]
    rewire $mux B2 [net_of $status_flop QN]
    rewire $status_flop D [output_net $mux status_replicate_next]
    set status_n [net_of $status_flop QN]

    # READ DATA BIT 5
    # The status read's select is that of bit 4's term with the saturation
    # snapshot: D5 = old D5 OR (select AND status)
    #    = OAI21(NAND2(select), NOT status, NOT old D5)
    set read_flop [cell "u_apb_regs.apb_prdata\[5\]\$_SDFF_PP0_"]
    set read_bit4 [driver_of [net_of [cell "u_apb_regs.apb_prdata\[4\]\$_SDFF_PP0_"] D]]
    expect_master $read_bit4 AO33*
    set saturation_snapshot [net_of [cell "u_status_sync.snapshot\[3\]\$_DFF_P_"] QN]
    set select {}
    foreach term {A B} {
      set others {}
      foreach index {1 2 3} {
        set net [net_of $read_bit4 $term$index]
        set driver [driver_of $net]
        if {[cell_function [[$driver getMaster] getName]] ne "INV" || [[net_of $driver A] getName] ne [$saturation_snapshot getName]} {
          lappend others $net
        }
      }
      if {[llength $others] == 2} {
        set select $others
      }
    }
    if {[llength $select] != 2} {
      error "no status select beside the saturation snapshot at [$read_bit4 getName]"
    }
    # The D net keeps its wiring to the flop, which runs on M6: the old
    # function's gate moves to a new net, and the OAI21 drives the D net.
    set read_net [net_of $read_flop D]
    set old_function [driver_of $read_net]
    set old_bit [new_net read_bit5_old]
    rewire $old_function Y $old_bit
    set gate [take_spare spare_apb0_nand2x1]
    set inverter [take_spare spare_apb0_nor2x1]
    set combine [take_spare spare_apb0_oai21x1]
    rewire $gate A [lindex $select 0]
    rewire $gate B [lindex $select 1]
    rewire $inverter A $old_bit
    rewire $inverter B $old_bit
    rewire $combine A1 [output_net $gate status_select_n]
    rewire $combine A2 $status_n
    rewire $combine B [output_net $inverter read_bit5_n]
    rewire $combine Y $read_net

    # PARTITION CROSSING
    # The top's port flop beside the offset partition's spare pins holds the
    # setting's complement, so its QN drives spare_in[0] with the setting.
    # The group's second flop serves: the first one's scan net, routed anew,
    # ran 21.6 um on the track beside the register tree's hub net on M4 and
    # raised the top's mean clock insertion by 4.8 ps.
    set offset [cell u_offset]
    set port_flop [take_spare spare_u_offset_flop1]
    rewire $port_flop D [repeat_toward $replicate_n_far $port_flop replicate_edge_n]
    rewire $offset "spare_in\[0\]" [net_of $port_flop QN]
  }
}

# OLD WIRING
# The routing stage starts from the changed nets' old wiring, so that a net
# keeps its upper layers. A tie net keeps no wiring, since its old wires run
# over the pins that left it, nor does a net left without loads. At the top
# every changed net is routed anew: from their old wiring the router found
# no access to two neighbouring inputs of the APB group's AOI22 (3
# violations after five calls).
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {([string match spare_*_low $name] || $loads == 0 || $::env(LEVEL) eq "dcn_top") && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "old wiring removed: $name"
  }
}

# RECORD
set record [open $::env(BUILD)/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $record $name
}
close $record
set record [open $::env(BUILD)/spares_used.txt w]
foreach name [lsort $used_spares] {
  puts $record $name
}
close $record
puts "changed nets: [dict size $changed_nets], spares used: [llength $used_spares]"
write_db $::env(BUILD)/metal_edit.odb
write_def $::env(BUILD)/metal_edit.def
