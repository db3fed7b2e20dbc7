"""Holds a placed level (its DEF) and the flow's settings to the floorplan and scan targets."""

import os
import re
import sys
from pathlib import Path

ROTATED = {"E", "W", "FE", "FW"}
MEMORIES = {"fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28"}
PARTITIONS = {"dcn_tile", "dcn_offset"}
TARGET_UTILIZATION = {"dcn_tile": 46.0, "dcn_offset": 50.0}
TOP_LAYER = {"dcn_tile": 6, "dcn_offset": 6, "dcn_top": 7}
CHANNEL_MAX = 12.0
ASPECT = (8.0, 12.0)
EDGE_TOLERANCE = 0.2

results = []


def item(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# A later setting of the same name, such as a grade's, wins
def tcl_setting(text, name):
    matches = re.findall(rf"^set {name} (.*)$", text, re.M)
    return matches[-1].strip() if matches else None


def pin_plan(text):
    blocks = re.findall(r"^set pin_plan \{(.*?)^\}", text, re.S | re.M)
    if not blocks:
        sys.exit("FAIL settings: no pin_plan")
    return [line.strip()[1:].split()[:2] for line in blocks[-1].splitlines() if line.strip().startswith("{")]


def selected(name, selector):
    bits = re.match(r"^(.*)\[(\d+):(\d+)\]$", selector)
    if bits:
        port = re.match(r"^(.*)\[(\d+)\]$", name)
        return bool(port) and port.group(1) == bits.group(1) and int(bits.group(2)) <= int(port.group(2)) <= int(bits.group(3))
    return name.startswith(selector)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def main():
    level, def_file, cfg_file = sys.argv[1:4]
    block_lefs = sys.argv[4:]
    text = Path(def_file).read_text()
    settings = Path(cfg_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    lefs = [p for p in lef_dir.glob("*.lef") if "_28_" in p.name or p.stem in MEMORIES] + block_lefs
    sizes = lef_sizes(lefs)

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))

    # UTILIZATION
    margin = float(tcl_setting(settings, "die_margin"))
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    area = sum(sizes[m][0] * sizes[m][1] for _, m, *_ in components if not m.startswith(("FILLER", "DECAP")))
    utilization = 100.0 * area / core_area
    if level in TARGET_UTILIZATION:
        target = TARGET_UTILIZATION[level]
        item("utilization", utilization >= target, f"{utilization:.1f}% of the core, target {target:.1f}%")
        configured = 100.0 * float(tcl_setting(settings, "core_utilization"))
        item("utilization setting", configured >= target, f"outline sized at {configured:.1f}%")

    # MACROS: ORIENTATION AND KEEP-OUTS
    macros = [c for c in components if c[1] in MEMORIES or c[1] in PARTITIONS]
    rotated = [c[0] for c in macros if c[4] in ROTATED]
    item("macro orientation", not rotated and bool(macros), f"{len(macros)} macros, {len(rotated)} turned by 90 degrees {rotated[:3]}")

    halo = float(tcl_setting(settings, "macro_halo"))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + 0.27 * units) / units))
    intruding = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        box = (x - halo + 0.01, y - halo + 0.01, x + width + halo - 0.01, y + height + halo - 0.01)
        if any(r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1] for r in rows):
            intruding.append(name)
    item("keep-outs", not intruding, f"rows kept {halo} um off every macro; rows inside the keep-out of {intruding[:3]}")

    # PINS BY EDGE
    plan = pin_plan(settings)
    wrong = []
    pins = 0
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if not match or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        name = match.group(1)
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        edges = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        edge = min(edges, key=edges.get)
        wanted = next((e for s, e in plan if selected(name, s)), None)
        pins += 1
        if wanted != edge or edges[edge] > EDGE_TOLERANCE:
            wrong.append(f"{name} on {edge}, planned {wanted}")
    item("pin sides", not wrong and pins > 0, f"{pins} pins; {len(wrong)} off their planned edge {wrong[:3]}")

    # ROUTING LAYERS
    limit = TOP_LAYER[level]
    layers = tcl_setting(settings, "routing_layers") or ""
    top_signal = int(re.search(r"M(\d+)$", layers).group(1)) if re.search(r"M(\d+)$", layers) else 99
    used = {int(n) for n in re.findall(r"\bM(\d+)\b", section(text, "PINS") + section(text, "SPECIALNETS"))}
    item("routing layers", top_signal <= limit and max(used, default=0) <= limit,
         f"signal routing up to M{top_signal}, pins and grid up to M{max(used, default=0)}, limit M{limit}")

    # STRIP: CHANNELS AND ASPECT
    if level == "dcn_top":
        blocks = sorted((c for c in components if c[1] in PARTITIONS), key=lambda c: c[2])
        gaps = [b[2] - (a[2] + sizes[a[1]][0]) for a, b in zip(blocks, blocks[1:])]
        item("partitions", len(blocks) == 5, f"{len(blocks)} partitions, west to east {[b[0] for b in blocks]}")
        item("channels", bool(gaps) and max(gaps) <= CHANNEL_MAX and min(gaps) >= 0,
             f"channels {', '.join(f'{g:.2f}' for g in gaps)} um, at most {CHANNEL_MAX} um")
        mirrored = [b[0] for b in blocks[3:] if b[4] == "FN"]
        item("mirrored tiles", len(mirrored) == 2, f"mirrored east tiles {mirrored}")
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        item("strip aspect", ASPECT[0] <= aspect <= ASPECT[1], f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, 1:{aspect:.1f}")

    # SCAN
    chains = int(tcl_setting(settings, "scan_chains") or 0)
    exclude = (tcl_setting(settings, "scan_exclude") or "{}").strip("{}").split()
    plain = [c[0] for c in components if re.match(r"DFF[HL]Q", c[1])
             and not any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), c[0].replace("\\", "")) for p in exclude)]
    scan = [c for c in components if re.match(r"SDF[HL]x", c[1])]
    item("scan flops", not plain and bool(scan), f"{len(scan)} scan flops, {len(plain)} plain flops outside the exclusions {plain[:3]}")
    nets = section(text, "NETS")
    masters = {c[0]: c[1] for c in components}
    scan_flops = {c[0] for c in scan}
    pin_net = {}
    net_pins = {}
    for entry in nets.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        members = re.findall(r"\( (\S+) (\S+) \)", entry)
        net_pins[match.group(1)] = members
        for member in members:
            pin_net[member] = match.group(1)

    # A chain may end through buffers or inverters that repair put on the port
    ends = 0
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_out[{chain}]"))
        for _ in range(20):
            if net is None:
                break
            drivers = [(i, p) for i, p in net_pins[net] if i != "PIN" and p in ("Y", "QN")]
            if not drivers:
                break
            inst, pin = drivers[0]
            if inst in scan_flops and pin == "QN":
                ends += 1
                break
            if not re.match(r"(BUF|INV|HB)", masters.get(inst, "")):
                break
            net = pin_net.get((inst, "A"))
    item("scan chains", ends == chains, f"{ends} of {chains} scan outputs driven by a chain's last scan flop")

    # At the top every partition chain joins one of the top's chains
    if level == "dcn_top":
        blocks = [c[0] for c in components if c[1] in PARTITIONS]
        loose = []
        joined = 0
        for block in blocks:
            for chain in range(4):
                net_in = pin_net.get((block, f"scan_in[{chain}]"))
                drivers = [(i, p) for i, p in net_pins.get(net_in, []) if i != "PIN" and p in ("Y", "Q", "QN")
                           or (masters.get(i) in PARTITIONS and p.startswith("scan_out"))]
                tied = any(masters.get(i, "").startswith("TIE") for i, _ in drivers)
                net_out = pin_net.get((block, f"scan_out[{chain}]"))
                loads = [m for m in net_pins.get(net_out, []) if m != (block, f"scan_out[{chain}]")]
                if drivers and not tied and loads:
                    joined += 1
                else:
                    loose.append(f"{block} chain {chain}")
        item("partition chains", bool(blocks) and not loose,
             f"{joined} of {4 * len(blocks)} partition chains joined to the top's chains {loose[:3]}")

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
