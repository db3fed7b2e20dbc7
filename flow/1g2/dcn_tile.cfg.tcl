# FLOORPLAN
# The outline of release 1.2
set core_width_held 177.66
