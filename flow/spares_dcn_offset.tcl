# Beside the spare pins
lappend plan [list pins [beside_pin [$block findBTerm "spare_in\[0\]"] 4.0] logic {clk}]

# Around the corner-weight generator (E2 and E3)
set index 0
foreach place [ring [centroid {u_address.e2_* u_address.bc?_weight*}] 5 12.0] {
  lappend plan [list weights$index $place logic [expr {$index < 3 ? {clk} : {}}]]
  incr index
}

# Around the requantizer
set index 0
foreach place [ring [centroid {u_requant.*}] 4 12.0] {
  lappend plan [list requant$index $place logic [expr {$index < 2 ? {clk} : {}}]]
  incr index
}

# Across the rest of the area
set index 0
foreach place [grid 5 1] {
  lappend plan [list area$index $place logic [expr {$index == 0 || $index == 4 ? {clk} : {}}]]
  incr index
}
