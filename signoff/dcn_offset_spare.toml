include = "signoff/dcn_offset.limits.toml"
design = "designs/dcn_offset.json"

[files]
synth = "build/dcn_offset/1_synth.v"
def = "build/spare/dcn_offset/6_final.def"
gds = "build/spare/dcn_offset/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/dcn_offset.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dcn_offset.sdc"]

# PORT BUDGETS
# Each partition keeps 25% of the period on its side of a crossing path, so
# the outside takes 75%: 682 ps in func. An output changes no earlier than
# 15 ps after the mean clock arrival at FF, and an input takes that as its
# minimum delay (scan inputs keep zero).
[[timing.port]]
name = "*"
input_ns = [0.015, 0.682]
output_ns = [-0.015, 0.682]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

# MEMORIES OF THE OTHER PARTITIONS
# The partition is tested where it stands, so the bench needs these models too.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# SPARE PORTS
[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare outputs kept from freeze for the functional ECOs, tied low until an ECO drives them"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare inputs kept from freeze for the functional ECOs, read by no logic until an ECO uses them"

# FROZEN BASE
# The spare stage adds cells only. Ports, pin shapes and order, outline and
# the clock tree's cells and places stay; equivalence holds the function,
# since the spare flops' scan links change the chains. The supply grid is held by the own check
# own-grid-spare-dcn_offset (make signoff), since the stage's signal wires
# share M5 and M6 with the straps.
[frozen]
start = "build/dcn_offset/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "spare gates and flops added for later metal-only changes: gate inputs tied low and outputs open, flops new sinks on free-running leaf nets of the tree with their scan links"

# ECO BOUNDS
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
