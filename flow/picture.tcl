# LAYOUT PICTURE FROM THE STAGE DEF
source $::env(FLOW_DIR)/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach view [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}] {
  read_lef $view.lef
}
read_def $::env(DEF)
# Supply wires hide the cells at this scale, so this session drops them
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
