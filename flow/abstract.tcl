# PARTITION VIEWS FOR THE TOP
# The LEF blocks every layer the partition uses, so the top routes over it on
# M7 alone. The timing view is written at the slow corner only.
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(LEVEL).lef
write_timing_model -library_name $::env(LEVEL) $::env(BUILD)/$::env(LEVEL).lib
