#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

PARTITION_MASTERS = ("dcn_tile", "dcn_offset")
FEED_LAYER = "M7"
PIN_LAYER = "M6"
SUPPLY_VOLTS = 0.7
RAIL_BUDGET_PCT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the top level's final DEF")
parser.add_argument("--lef", nargs="+", required=True, help="each partition's abstract")
parser.add_argument("--power", required=True, help="power/instances.tsv of the top's sign-off run")
parser.add_argument("--partition-reports", nargs="+", required=True,
                    help="each partition's report.json, whose power_mw its copies draw")
parser.add_argument("--rc", required=True, help="the kit's setRC.tcl")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--pitch", type=float, required=True, help="the chip's M8 pitch in um")
parser.add_argument("--limits", required=True, help="the top's limits file, whose ir_drop_pct is its share")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()


def fail(message):
    print(f"FAIL top grid drop: {message}")
    sys.exit(1)


share = re.search(r"^\[limits\][^\[]*?^ir_drop_pct\s*=\s*([\d.]+)", Path(args.limits).read_text(), re.S | re.M)
if not share:
    fail(f"{args.limits} has no ir_drop_pct under [limits]")
top_share = float(share.group(1))

# SHEET AND CUT RESISTANCE
# The kit gives kilohms per um of a minimum-width wire and kilohms per cut.
rc_text = Path(args.rc).read_text()
tech_text = Path(args.tech_lef).read_text()
ohms_per_square = {}
for layer in (PIN_LAYER, FEED_LAYER):
    rate = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+)", rc_text)
    width = re.search(rf"^LAYER {layer}\b.*?^\s*WIDTH ([\d.]+) ;", tech_text, re.S | re.M)
    if not rate or not width:
        fail(f"no resistance or width for {layer}")
    ohms_per_square[layer] = 1000.0 * float(rate.group(1)) * float(width.group(1))
cut = re.search(r"set_layer_rc -via V6 -resistance (\S+)", rc_text)
if not cut:
    fail("no resistance for V6")
ohms_per_cut = 1000.0 * float(cut.group(1))
print(f"note: {PIN_LAYER} {ohms_per_square[PIN_LAYER]:.3f} and {FEED_LAYER} {ohms_per_square[FEED_LAYER]:.3f} ohm a square, "
      f"V6 {ohms_per_cut:.1f} ohm a cut")

# PARTITION PINS
# Each supply pin's M6 rectangles, in the abstract's own coordinates.
pin_rows = {}
macro_width = {}
for lef in args.lef:
    text = Path(lef).read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    macro_width[macro] = float(size.group(1))
    pin_rows[macro] = {}
    for net in args.nets:
        block = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.S | re.M)
        if not block:
            fail(f"{lef} has no pin {net}")
        rows = []
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer == PIN_LAYER:
                rows.append(tuple(float(value) for value in found.groups()))
        if not rows:
            fail(f"{lef} pin {net} has no {PIN_LAYER} shape")
        pin_rows[macro][net] = rows

# TOP LEVEL
def_text = Path(args.def_file).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [int(value) / units for value in re.search(
    r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]

placements = {}
partitions = {}
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name, master, x, y, orient = found.groups()
    placements[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    if master in PARTITION_MASTERS:
        if orient not in ("N", "FN"):
            fail(f"{name} is placed {orient}; only N and FN are read")
        partitions[name] = (master, int(x) / units, int(y) / units, orient == "FN")
if not partitions:
    fail("no partition in the DEF")

via_cuts = {}
for found in re.finditer(r"^\s*- (\S+) \+ VIARULE \S+ .*?\+ ROWCOL (\d+) (\d+)", def_text, re.M):
    via_cuts[found.group(1)] = int(found.group(2)) * int(found.group(3))

power = {}
with open(args.power) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        fail(f"{args.power} has no instance and total_w columns")
    column = header.index("total_w")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        power[fields[0].replace("\\", "")] = float(fields[column])
# A hardened partition draws what its own run measured.
partition_watts = {}
partition_drops = {}
for path in args.partition_reports:
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    if report.get("early") or "power_mw" not in figures or "ir_drop_pct" not in figures:
        fail(f"{path} has no power_mw or ir_drop_pct figure")
    partition_watts[report["top"]] = figures["power_mw"] / 1000.0
    partition_drops[report["top"]] = figures["ir_drop_pct"]
for name, (master, *_) in partitions.items():
    if master not in partition_watts:
        fail(f"no report gives the power of {master}")
    power[name] = partition_watts[master]


def special_net(net):
    start = def_text.index("\nSPECIALNETS")
    section = def_text[start:def_text.index("END SPECIALNETS", start)]
    found = re.search(rf"^\s*- {net} \((.*?);\s*$", section, re.S | re.M)
    if not found:
        fail(f"no special net {net}")
    return found.group(1)


def solve(net):
    wiring = special_net(net)
    straps = []
    lines = []
    vias = []
    for found in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?",
                             wiring):
        layer, width, x0, y0, x1, y1, via = found.groups()
        x0, y0 = int(x0) / units, int(y0) / units
        if via and via.startswith("via6_7"):
            if via not in via_cuts:
                fail(f"via {via} not defined")
            vias.append((x0, y0, via_cuts[via]))
            continue
        if x1 is None:
            continue
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        width = int(width) / units
        if layer == FEED_LAYER and x0 == x1:
            straps.append((x0, min(y0, y1), max(y0, y1), width))
        elif layer == PIN_LAYER and y0 == y1:
            lines.append((y0, min(x0, x1), max(x0, x1), width, None))
    if not straps or not vias:
        fail(f"{net} has no {FEED_LAYER} straps or no V6 vias")

    for name, (master, origin_x, origin_y, mirrored) in partitions.items():
        for x0, y0, x1, y1 in pin_rows[master][net]:
            if mirrored:
                x0, x1 = macro_width[master] - x1, macro_width[master] - x0
            lines.append(((y0 + y1) / 2 + origin_y, x0 + origin_x, x1 + origin_x, y1 - y0, name))

    # NODES
    index = {}

    def node(x, y):
        key = (round(x, 3), round(y, 3))
        if key not in index:
            index[key] = len(index)
        return index[key]

    resistors = []
    on_strap = defaultdict(set)
    on_line = defaultdict(set)
    sinks = defaultdict(list)
    for x, y, cuts in vias:
        strap = next((s for s in straps if abs(s[0] - x) < 1e-3 and s[1] - 1e-3 <= y <= s[2] + 1e-3), None)
        line = next((l for l in lines if abs(l[0] - y) < 0.2 and l[1] - 1e-3 <= x <= l[2] + 1e-3), None)
        if strap is None or line is None:
            continue
        top = node(x, y)
        bottom = len(index)
        index[("pin", x, y)] = bottom
        resistors.append((top, bottom, ohms_per_cut / cuts))
        on_strap[strap].add((y, top))
        on_line[line].add((x, bottom))
        if line[4] is not None:
            sinks[line[4]].append(bottom)

    # FEED
    feeds = set()
    for strap in straps:
        x, bottom, top, _ = strap
        y = args.pitch
        while y < die[3]:
            if bottom <= y <= top:
                feeds.add(node(x, y))
                on_strap[strap].add((y, node(x, y)))
            y += args.pitch
    if not feeds:
        fail(f"no {FEED_LAYER} strap of {net} meets an M8 row at a {args.pitch:g} um pitch")

    # WIRES
    for (x, _, _, width), points in on_strap.items():
        points = sorted(points)
        for (y0, a), (y1, b) in zip(points, points[1:]):
            if y1 > y0:
                resistors.append((a, b, ohms_per_square[FEED_LAYER] * (y1 - y0) / width))
    for (y, _, _, width, _), points in on_line.items():
        points = sorted(points)
        for (x0, a), (x1, b) in zip(points, points[1:]):
            if x1 > x0:
                resistors.append((a, b, ohms_per_square[PIN_LAYER] * (x1 - x0) / width))

    # LOADS
    # A partition's current is spread evenly over the vias on its pins; a top
    # cell's goes to the nearest via on the top's own M6 lines.
    count = len(index)
    current = np.zeros(count)
    for name, nodes in sinks.items():
        share = power[name] / SUPPLY_VOLTS / len(nodes)
        for item in nodes:
            current[item] += share
    missing = [name for name in partitions if name not in sinks]
    if missing:
        fail(f"no via of {net} lands on the pins of {', '.join(missing)}")
    own = []
    for line, points in on_line.items():
        if line[4] is None:
            own.extend((x, line[0], item) for x, item in points)
    if not own:
        fail(f"{net} has no via on the top's own M6 lines")
    own_x = np.array([p[0] for p in own])
    own_y = np.array([p[1] for p in own])
    own_node = np.array([p[2] for p in own])
    top_watts = 0.0
    for name, watts in power.items():
        if name in partitions or watts == 0.0 or name not in placements:
            continue
        x, y = placements[name]
        nearest = np.argmin((own_x - x) ** 2 + (own_y - y) ** 2)
        current[own_node[nearest]] += watts / SUPPLY_VOLTS
        top_watts += watts

    # SOLVE
    # Drop from the feed, with the feed nodes held at zero.
    conductance = np.zeros((count, count))
    for a, b, ohms in resistors:
        g = 1.0 / ohms
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    free = np.array([i for i in range(count) if i not in feeds])
    reduced = conductance[np.ix_(free, free)]
    loaded = np.where(current[free] > 0)[0]
    if np.any(np.diag(reduced)[loaded] == 0):
        fail(f"a loaded node of {net} has no wire")
    try:
        drop = np.linalg.solve(reduced, current[free])
    except np.linalg.LinAlgError:
        fail(f"the grid of {net} is not connected to the feed everywhere")
    worst = int(np.argmax(drop))
    where = next(key for key, value in index.items() if value == free[worst])
    total = current.sum() * SUPPLY_VOLTS
    return drop[worst], where, total, top_watts, len(vias), len(feeds)


failures = 0
worst_partition = max(partition_drops, key=partition_drops.get)
for net in args.nets:
    worst, where, total, top_watts, via_count, feed_count = solve(net)
    percent = 100.0 * worst / SUPPLY_VOLTS
    place = f"({where[1]:.1f}, {where[2]:.1f})" if where[0] == "pin" else f"({where[0]:.1f}, {where[1]:.1f})"
    passed = percent <= top_share
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} top grid drop {net}: {percent:.2f}% ({1000 * worst:.1f} mV) at {place} "
          f"against {top_share:.1f}%, {1000 * total:.1f} mW ({1000 * top_watts:.1f} mW in the top's cells), "
          f"{via_count} V6 vias, {feed_count} feed points at a {args.pitch:g} um M8 pitch")
    rail = percent + partition_drops[worst_partition]
    passed = rail <= RAIL_BUDGET_PCT
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} rail drop {net}: top {percent:.2f}% + {worst_partition} "
          f"{partition_drops[worst_partition]:.2f}% = {rail:.2f}% against {RAIL_BUDGET_PCT:.1f}%")
print("note: the top's cells draw at the nearest V6 via of the top's own M6 lines; "
      "their rails and M2 to M5 are not modelled")
sys.exit(1 if failures else 0)
