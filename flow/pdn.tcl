# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on the cell rows, straps up to the supply pin layer
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
foreach pair $pdn_connects {
  lassign $pair lower upper cut_pitch
  if {$cut_pitch ne ""} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# Memories: their M4 supply bars join the M5 straps that cross them
set memory_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $memory_masters && $master ni $memory_cells} {
    lappend memory_cells $master
  }
}
if {[llength $memory_cells] > 0} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_cells \
    -halo {0.5 0.5 0.5 0.5}
  lassign $memory_straps width spacing pitch offset
  add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

# Partitions at the top: their M6 supply pins join the top's M7 straps
if {[llength $block_views] > 0} {
  set partition_cells {}
  foreach view $block_views {
    lappend partition_cells [file tail $view]
  }
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_cells \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
