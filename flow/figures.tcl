# STAGE FIGURES
# Setup, hold and negative slack at each loaded corner, in ps, into
# STAGE_figures.txt beside the database.
proc write_stage_figures {stage extra} {
  set out [open $::env(BUILD)/${stage}_figures.txt w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out [format "wns_%s_ps %.1f" $name [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    puts $out [format "tns_%s_ps %.1f" $name [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    puts $out [format "hold_%s_ps %.1f" $name [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  foreach {key value} $extra {
    puts $out "$key $value"
  }
  close $out
  puts [exec cat $::env(BUILD)/${stage}_figures.txt]
}
