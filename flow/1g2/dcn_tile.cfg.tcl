# FLOORPLAN
# The outline of release 1.2
set core_width_held 177.66

# PLACEMENT
# Repair aims 10 ps past zero, since the flow's slack and sign-off's differed
# by a few ps either way in release 1.2.
set setup_margin 10.0

# ROUTING
# Sign-off read six memory write-data pins 0.1 to 2.0 ps under the 10 ps
# aim (7.96 ps at worst) where the flow read them at or above it.
set route_memory_hold_aim_ps 12.0
set route_memory_hold_buffer BUFx2_ASAP7_75t_R
