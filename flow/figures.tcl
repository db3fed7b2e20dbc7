# STAGE FIGURES
# Setup, hold and negative slack at each loaded corner, in ps, into
# STAGE_figures.txt beside the database.
# Setup is read with the slow corner's reference register, hold with the
# fast one's.
proc write_stage_figures {stage extra} {
  set out [open $::env(BUILD)/${stage}_figures.txt w]
  set lines {}
  foreach {reference check} {slow max fast min} {
    if {[info exists ::clock_tree_built]} {
      read_constraints $reference
    }
    foreach scene [sta::scenes] {
      set name [$scene name]
      if {$check eq "max"} {
        dict set lines $name wns [format "wns_%s_ps %.1f" $name [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
        dict set lines $name tns [format "tns_%s_ps %.1f" $name [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
      } else {
        dict set lines $name hold [format "hold_%s_ps %.1f" $name [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
      }
    }
  }
  if {[info exists ::clock_tree_built]} {
    read_constraints slow
  }
  dict for {name entries} $lines {
    puts $out [join [dict values $entries] \n]
  }
  foreach {key value} $extra {
    puts $out "$key $value"
  }
  close $out
  puts [exec cat $::env(BUILD)/${stage}_figures.txt]
}
