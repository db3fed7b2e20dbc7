# West region and the APB registers, which sit in the south band and the
# channel east of tile 0. The west region holds pclk leaves only, so its
# clk spares stand with the APB and status registers, beside the nearest
# free-running clk leaves.
set die [$block getDieArea]
set west [expr {[$die xMin] + [um 10.0]}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
lappend plan [list west [snap $west $middle] logic {pclk}]
lappend plan [list apb [snap {*}[centroid {u_apb_regs.* u_status_sync.*}]] logic {pclk clk clk}]
# A software-visible change lands in the APB and status registers, so two
# more groups stand around them.
set index 0
foreach place [ring [centroid {u_apb_regs.* u_status_sync.*}] 2 10.0] {
  lappend plan [list apb$index $place logic {}]
  incr index
}

# Beside the sequencer, the packer and the stream control
lappend plan [list sequencer [snap {*}[centroid {u_sequencer.* u_cmd_sync.*}]] logic {}]
lappend plan [list packer [snap {*}[centroid {u_result_packer.*}]] logic {}]
lappend plan [list ingress [snap {*}[centroid {u_feature_ingress.* u_weight_ingress.*}]] logic {}]

# Partitions' spare pins, in the band outside each
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "spare_in\[0\]"] ne "NULL"} {
    set flops [expr {[[$inst getMaster] getName] eq "dcn_offset" ? {clk clk} : {clk}}]
    lappend plan [list [$inst getName] [beside_pin [$inst findITerm "spare_in\[0\]"] 3.5] logic $flops]
  }
}

# Repeaters along both bands at the flow's repeater span or closer, with
# 8 um for legalization. Both bands are full of stream control and packer
# registers over the offset partition, so the repeater there stands in the
# channel beside it.
set offset [[$block findInst u_offset] getBBox]
set span [um [expr {$repeater_span_um - 8.0}]]
set xs {}
set x [expr {[$die xMin] + $span / 2}]
while {[$die xMax] - $x > [um $repeater_span_um]} {
  if {$x > [$offset xMin] && $x < [$offset xMax]} {
    set x [expr {[$offset xMin] - [um $channel_width] / 2}]
  }
  lappend xs $x
  set x [expr {$x + $span}]
}
lappend xs $x
foreach y [list [expr {[$die yMax] - [um 3.0]}] [expr {[$die yMin] + [um 4.0]}]] band {north south} {
  set index 0
  foreach x $xs {
    lappend plan [list ${band}$index [list $x $y] repeater {}]
    incr index
  }
}

# The top's scan enable nets run along the bands near their slew limit: a
# spare flop takes the one with the fewest loads among its 20 nearest scan
# flops, since two more loads on its neighbour's net left 16 pins at 0.34 ns.
set spare_scan_enable_nearby 20
