# PARTITION VIEWS FOR THE TOP
# One session a corner (CORNER), since a session with several corners gives
# every view the slow clock-to-output. The constraints come without port
# drivers (SDC_VIEW), since the timing model counts the clock port's driver
# into every arc. The LEF blocks every layer the partition uses, so the top
# routes over it on M7 alone.
source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]

# An output that shares its net with another port gets an arc that depends
# on the other port's load, which the top never sees: such a view gave a
# broadcast bit 711 ps where the partition timed 252.
set shared {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getBTerms]] > 1} {
    lappend shared [$bterm getName]
  }
}
if {[llength $shared] > 0} {
  error "outputs that share a net with another port: [lrange $shared 0 9]"
}

# The model is written without derates, whatever the session sets, and the
# top's 5% applies to its arcs. A memory's own 10% would be missing from an
# arc through a memory, which registered ports leave none of.
# A routed database takes the final stage's extraction, and the constraints
# are read again, so that the port budgets count from the mean arrival on the
# real wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_spef $::env(BUILD)/6_final.spef
  if {[info exists ::clock_tree_built]} {
    read_constraints $corner
  }
} else {
  estimate_parasitics -placement
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(LEVEL).lef
}
write_timing_model -library_name $::env(LEVEL)_$corner $::env(BUILD)/$::env(LEVEL)_$corner.lib
