include = "signoff/dcn_offset_1g2.limits.toml"
design = "designs/dcn_offset_1g2.json"

[files]
synth = "build/1g2/dcn_offset/1_synth.v"
def = "build/1g2/dcn_offset/6_final.def"
gds = "build/1g2/dcn_offset/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/1g2/dcn_offset.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/1g2/dcn_offset.sdc"]

# PORT BUDGETS
# Each partition keeps 25% of the 833 ps period on its side of a crossing
# path, so the outside takes 75%: 625 ps in func. An output changes no
# earlier than 15 ps after the mean clock arrival at FF, and an input takes
# that as its minimum delay (scan inputs keep zero).
[[timing.port]]
name = "*"
input_ns = [0.015, 0.625]
output_ns = [-0.015, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# The broadcast to the tiles keeps 23% here (641 ps outside).
[[timing.port]]
name = "bcw_*"
output_ns = [-0.015, 0.641]

[[timing.port]]
name = "bce_*"
output_ns = [-0.015, 0.641]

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
