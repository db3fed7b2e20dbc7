# HOLD BUFFERS TAKEN BACK
# Every stage repaired hold on its own wires and none took a buffer back, so
# half of the top's hold buffers were spare on the routed layout of release
# 1.0. On the extracted routes, each chain of hold buffers keeps only the
# delay that its worst path needs for the hold margin, in every mode that the
# flow repairs, at SS and FF. A removal counts the buffer's larger fast
# delay. Chains in series on one path are each judged alone, so the hold
# repair that follows puts back what two of them gave up twice.
set recovery_guard 2.0
set block [ord::get_db_block]
set hold_cells [lsort [lmap inst [$block getInsts] {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
puts "hold buffers before recovery: [llength $hold_cells]"

# SLACK THROUGH EACH BUFFER
proc hold_slacks {cells} {
  set slacks {}
  foreach name $cells {
    dict set slacks $name [get_property [get_pins $name/Y] slack_min]
  }
  return $slacks
}
read_constraints fast
set slack [hold_slacks $hold_cells]
foreach mode [expr {[info exists hold_repair_modes] ? $hold_repair_modes : {}}] {
  set ::env(SIGNOFF_MODE) $mode
  unset_path_exceptions -from [all_clocks] -to [all_clocks]
  unset_path_exceptions -from [get_ports {scan_in* scan_en}] -to [get_clocks pclk]
  read_constraints fast
  dict for {name value} [hold_slacks $hold_cells] {
    dict set slack $name [expr {min([dict get $slack $name], $value)}]
  }
  unset ::env(SIGNOFF_MODE)
  unset_path_exceptions -from [all_clocks] -to [all_clocks]
  unset_path_exceptions -hold -from [all_registers] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
  read_constraints fast
}

# CHAINS
# A chain runs from a hold buffer whose input comes from elsewhere through
# each hold buffer that drives the next one alone.
set next {}
set has_previous {}
foreach name $hold_cells {
  set net [[[$block findInst $name] findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  if {[llength $loads] == 1 && [dict exists $slack [lindex $loads 0]] && [llength [$net getBTerms]] == 0} {
    dict set next $name [lindex $loads 0]
    dict set has_previous [lindex $loads 0] 1
  }
}

set removed {}
set chains 0
foreach name $hold_cells {
  if {[dict exists $has_previous $name]} {
    continue
  }
  set chain [list $name]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  incr chains
  set budget [expr {min(1e9, [tcl::mathfunc::min {*}[lmap cell $chain {dict get $slack $cell}]]) - $hold_margin - $recovery_guard}]
  foreach cell [lreverse $chain] {
    set arc [get_timing_edges -from [get_pins $cell/A] -to [get_pins $cell/Y]]
    set delay [expr {max([get_property $arc delay_min_rise], [get_property $arc delay_min_fall])}]
    if {$delay > $budget} {
      break
    }
    set budget [expr {$budget - $delay}]
    lappend removed $cell
  }
}
puts "hold chains: $chains, buffers taken back: [llength $removed]"
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
