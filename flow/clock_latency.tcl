# Clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising clock arrival at $pin in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# Insertion delay of a partition's own tree: the mean clock arrival of its
# registers at each corner on its final extraction, which its final stage
# writes beside the views. The views' clock tree paths (midway between min
# and max) put the tiles 9 ps later at SS than flat timing of the routed top.
proc view_insertion {view corner} {
  set file ${view}_insertion.txt
  if {![file exists $file]} {
    error "no $file"
  }
  set values [exec cat $file]
  if {![dict exists $values $corner]} {
    error "no $corner insertion in $file"
  }
  return [dict get $values $corner]
}

# A partition's registers see its pin arrival plus its own insertion delay
set views {}
foreach view $block_views {
  dict set views [file tail $view] $view
}
proc partition_latency {name master scene} {
  set view [dict get $::views $master]
  return [expr {[clock_arrival $name/$::clock_port $scene] + [view_insertion $view $scene]}]
}
