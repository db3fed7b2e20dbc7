# FLOORPLAN
# The outline of release 1.2
set core_width_held 177.66

# PLACEMENT
# Repair aims 10 ps past zero, since the flow's slack and sign-off's differed
# by a few ps either way in release 1.2.
set setup_margin 10.0
