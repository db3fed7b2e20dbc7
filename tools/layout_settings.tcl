# LAYPNR SETTINGS
# Sourced by flow/load.tcl in every laypnr session (LAYOUT_SETTINGS).

# The router's repair buffers nets into or over hardened blocks for sharper
# edges (RSZ-9972), a target of its own that no slew, capacitance or fanout
# limit of the constraints or the kit asks for: 4,119 repeaters at the top of
# release 1.0. With the noise cures off, repair_design holds to those limits
# alone.
set_signoff_parts -noise_cures 0

# Hold repair pads ends that meet the margin narrowly unless told otherwise:
# at the tile's routed stage it added 500 buffers for 11 ends under the
# margin. The margin itself covers what later wires add.
set layout_hold_options {-hold_missed_only}

# Gate inputs that carry one signal are timed as switching together (the
# tool's default, set_joint_inputs 1), which speeds a gate's early edge;
# sign-off's timer times each input alone. The flow keeps the default, the
# pessimistic side for hold (runs/r19_hold_trace.rst: 7.5 ps on one top end;
# a trial with set_joint_inputs 0 moved every level's layout and recovered
# no class of cells).
set_joint_inputs 1
