# Beside the spare pins
lappend plan [list pins [beside_pin [$block findBTerm "spare_in\[0\]"] 4.0] logic {clk}]

# Over the placement area, with a flop in every other group
set index 0
foreach place [grid 4 3] {
  lappend plan [list area$index $place logic [expr {$index % 2 == 0 || $index == 11 ? {clk} : {}}]]
  incr index
}

# Memory data pins held under this aim in the flow get a buffer
set memory_hold_aim_ps 11.0
set memory_hold_buffer BUFx2_ASAP7_75t_R
