#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
SOURCES = ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
           "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")

# SEQUENTIAL CELLS WITHOUT UDPS
# Ports and function of each family, as the kit's models define them, for
# --no-udp. Verilator updates the kit's UDP flops at once, not at the end of
# the time step, so a flop that fed another on the same clock passed its new
# value through in one edge. These flops update with non-blocking
# assignments.
FLOP = "  always @({edge} CLK) {out} <= {value};\n"
LATCH = "  always_latch if ({open}) {out} = {value};\n"
SEQUENTIAL = (
    ("SDFH", ("QN", "D", "SE", "SI", "CLK"), FLOP.format(edge="posedge", out="QN", value="~(SE ? SI : D)")),
    ("SDFL", ("QN", "D", "SE", "SI", "CLK"), FLOP.format(edge="negedge", out="QN", value="~(SE ? SI : D)")),
    ("DFFHQN", ("QN", "D", "CLK"), FLOP.format(edge="posedge", out="QN", value="~D")),
    ("DFFLQN", ("QN", "D", "CLK"), FLOP.format(edge="negedge", out="QN", value="~D")),
    ("DFFHQx", ("Q", "D", "CLK"), FLOP.format(edge="posedge", out="Q", value="D")),
    ("DFFLQx", ("Q", "D", "CLK"), FLOP.format(edge="negedge", out="Q", value="D")),
    ("DHL", ("Q", "D", "CLK"), LATCH.format(open="CLK", out="Q", value="D")),
    ("DLL", ("Q", "D", "CLK"), LATCH.format(open="!CLK", out="Q", value="D")),
    ("ICG", ("GCLK", "ENA", "SE", "CLK"),
     "  reg enable;\n" + LATCH.format(open="!CLK", out="enable", value="ENA | SE") + "  assign GCLK = CLK & enable;\n"),
    ("DFFASRHQN", ("QN", "D", "RESETN", "SETN", "CLK"),
     "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!SETN) QN <= 1'b0;\n"
     "    else if (!RESETN) QN <= 1'b1;\n"
     "    else QN <= ~D;\n"),
)


def sequential_model(name, body):
    header = re.match(r"module\s+\w+\s*\(([^)]*)\);", body)
    ports = tuple(port.strip() for port in header.group(1).split(","))
    for prefix, family_ports, function in SEQUENTIAL:
        if name.startswith(prefix) and set(ports) == set(family_ports):
            output = family_ports[0]
            kind = "output" if f"assign {output}" in function else "output reg"
            inputs = ", ".join(family_ports[1:])
            return (f"{header.group(0)}\n  {kind} {output};\n  input {inputs};\n"
                    + function + "endmodule")
    sys.exit(f"cell_models: no behavioural model for {name} ({', '.join(ports)})")


parser = argparse.ArgumentParser()
parser.add_argument("model_dir", type=Path)
parser.add_argument("out_dir", type=Path)
parser.add_argument("--no-udp", action="store_true", help="write the sequential cells as behavioural models")
args = parser.parse_args()
args.out_dir.mkdir(parents=True, exist_ok=True)

primitives = {}
modules = {}
for name in SOURCES:
    text = (args.model_dir / name).read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))
if not modules or not primitives:
    sys.exit(f"cell_models: no models read from {args.model_dir}")

# UDPS
# The kit's files repeat every primitive, so each is written once.
if args.no_udp:
    udp_names = "|".join(primitives)
    for name, body in modules.items():
        if re.search(rf"^\s*({udp_names})\s*\(", body, re.M):
            modules[name] = sequential_model(name, body)
else:
    (args.out_dir / "primitives.v").write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")

# MODULES BY FLAVOUR
# The kit has behavioural models of its RVT cells only. LVT and SLVT cells
# have the same functions, so their models are the RVT modules renamed.
# Without UDPs no timescale is written, since a testbench read after the
# models would take their 10 ps precision and round its clock period.
timescale = "" if args.no_udp else "`timescale 1ns/10ps\n"
for flavour in FLAVOURS:
    bodies = []
    for name, body in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        bodies.append("`celldefine\n" + body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n`endcelldefine")
    (args.out_dir / f"cells_{flavour}.v").write_text(timescale + "\n\n".join(bodies) + "\n")
kind = "behavioural sequential cells" if args.no_udp else f"{len(primitives)} primitives"
print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {kind}, in {args.out_dir}")
