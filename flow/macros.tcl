# MACRO PLACEMENT
# The plan names slots by master and index. Instances of a master are taken in
# name order, which is the order of the RTL's generate loops.
set block [ord::get_db_block]
set plan [open $::env(BUILD)/macro_plan.csv r]
set placed 0
while {[gets $plan line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 0] ne "macro"} {
    continue
  }
  lassign $fields kind master index x y orient
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend instances [list [$inst getName] $inst]
    }
  }
  set instances [lsort -dictionary -index 0 $instances]
  if {$index >= [llength $instances]} {
    error "macro plan slot $master $index has no instance"
  }
  lassign [lindex $instances $index] name inst
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  incr placed
}
close $plan

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] is not in the plan"
  }
}
puts "macros placed: $placed"
