#!/usr/bin/env python3
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
SOURCES = ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
           "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")

model_dir, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
out_dir.mkdir(parents=True, exist_ok=True)

primitives = {}
modules = {}
for name in SOURCES:
    text = (model_dir / name).read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))
if not modules or not primitives:
    sys.exit(f"cell_models: no models read from {model_dir}")

# UDPS
# The kit's files repeat every primitive, so each is written once.
(out_dir / "primitives.v").write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")

# MODULES BY FLAVOUR
# The kit has behavioural models of its RVT cells only. LVT and SLVT cells
# have the same functions, so their models are the RVT modules renamed.
for flavour in FLAVOURS:
    bodies = []
    for name, body in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        bodies.append("`celldefine\n" + body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n`endcelldefine")
    (out_dir / f"cells_{flavour}.v").write_text("`timescale 1ns/10ps\n" + "\n\n".join(bodies) + "\n")
print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives, in {out_dir}")
