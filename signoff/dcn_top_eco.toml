include = ["signoff/dcn_top.limits.toml", "signoff/dcn_top.feed.toml"]
design = "designs/dcn_top_eco.json"
patience = 2

[files]
synth = "build/eco/dcn_top/1_synth.v"
def = "build/eco/dcn_top/6_final.def"
gds = "build/eco/dcn_top/6_final.gds"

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
lef = "build/spare/dcn_tile/dcn_tile.lef"
gds = "build/spare/dcn_tile/6_final.gds"
report = "build/signoff/dcn_tile_spare/report.json"
lib = { slow = "build/spare/dcn_tile/dcn_tile_slow.lib", typical = "build/spare/dcn_tile/dcn_tile_typical.lib", fast = "build/spare/dcn_tile/dcn_tile_fast.lib" }

# The offset partition of the ECO revision
[[macro]]
name = "dcn_offset"
lef = "build/eco/dcn_offset/dcn_offset.lef"
gds = "build/eco/dcn_offset/6_final.gds"
report = "build/signoff/dcn_offset_eco/report.json"
lib = { slow = "build/eco/dcn_offset/dcn_offset_slow.lib", typical = "build/eco/dcn_offset/dcn_offset_typical.lib", fast = "build/eco/dcn_offset/dcn_offset_fast.lib" }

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

# APB RESET BENCH
# Transfers held on the bus through an APB reset and through the power-up
# reset. The power-up runs start from random states, of which these seeds
# reach a wait state that answers at the reset's third edge.
[[extra_bench]]
top = "dcn_apb_reset_tb"
files = ["tb/dcn_apb_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=status_reset +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
            "+test=status_reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
            "+test=command_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
            "+test=command_reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
            "+test=geometry_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
            "+test=geometry_reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
            "+test=powerup +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
            "+test=powerup +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
            "+test=powerup +seed=21 +verilator+rand+reset+2 +verilator+seed+21",
            "+test=powerup +seed=31 +verilator+rand+reset+2 +verilator+seed+31",
            "+test=powerup +seed=67 +verilator+rand+reset+2 +verilator+seed+67",
            "+test=powerup +seed=88 +verilator+rand+reset+2 +verilator+seed+88"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0, "u_offset/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the top's chains feed the partitions' scan inputs, which the RTL ties low"

# POWER FEED
# The feed points are in signoff/dcn_top.feed.toml, written from the final
# DEF by scripts/power_feed.py.

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1, open while the clock is low) where a scan chain leaves one clock tree for another"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB write data is 32 bits wide and no register of the map is wider than the 19-bit tile count"

# CROSSINGS
# The plan's crossings between clk and pclk, and the two resets.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_request", "u_apb_regs.status_request", "u_cmd_sync.core_acknowledge", "u_status_sync.core_acknowledge", "core_in_reset"]
reason = "command and status requests and acknowledges, and core-in-reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.u_sync.meta", "u_apb_reset.u_sync.meta"]
reason = "asynchronous resets, released through a synchronizer in their own domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_bits", "u_apb_regs.tile_count", "u_apb_regs.tiles_x", "u_apb_regs.tiles_y"]
reason = "command word and configuration, held while the command request is up and taken on its synchronized rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.snapshot", "u_cmd_sync.accepted"]
reason = "status snapshot and command result, held until the acknowledge and read after it is synchronized"

# FROZEN BASE
# The spared base layout's ports, pin shapes and order, outline, clock tree and the
# places of its cells and partitions. The supply grid is held by the own
# check own-grid-eco-dcn_top (make signoff), since the ECO's signal wires
# share M5 to M7 with the straps.
[frozen]
start = "build/spare/dcn_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "saturation_flag$_SDFFE_PP0P_", "u_apb_regs.command_bits[1]$_DFFE_PP_",
  "u_status_sync.snapshot[3]$_DFF_P__*",
]
reason = "the saturation flag and the clear bit of the command word are new sinks on existing leaf nets of the two trees, which are otherwise unchanged, and the tie cell drove only the old D input of u_status_sync.snapshot[3], so the ECO stage removed it as a dead gate when it rewired that input"

# ECO BOUNDS
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
