include = "signoff/dcn_top.limits.toml"
design = "designs/dcn_top.json"

[files]
synth = "build/dcn_top/1_synth.v"
def = "build/dcn_top/6_final.def"
gds = "build/dcn_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/dcn_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dcn_top.sdc"]

# PARTITIONS
[[macro]]
name = "dcn_tile"
lef = "build/dcn_tile/dcn_tile.lef"
lib = { slow = "build/dcn_tile/dcn_tile_slow.lib", typical = "build/dcn_tile/dcn_tile_typical.lib", fast = "build/dcn_tile/dcn_tile_fast.lib" }

[[macro]]
name = "dcn_offset"
lef = "build/dcn_offset/dcn_offset.lef"
lib = { slow = "build/dcn_offset/dcn_offset_slow.lib", typical = "build/dcn_offset/dcn_offset_typical.lib", fast = "build/dcn_offset/dcn_offset_fast.lib" }

# CLOCK AND RESET PINS
# The chip's clock and reset buffers drive these pins.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN PORTS IN FUNC
# The chains carry no data in func, and the constraints hold their ports to
# the stream budget, as the limits do in shift with 5 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MEMORIES
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
