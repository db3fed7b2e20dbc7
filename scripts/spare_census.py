#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_census import Census, plain, read_def, read_lefs  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(LO|HI)")
FLOP = re.compile(r"^(SDF|DFF)")
PASSING = re.compile(r"^(BUF|HB[1-4]|INV|CKINVDC)x")


def function_of(master):
    match = re.match(r"^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


def placements(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in pattern.finditer(section):
        places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# A spare flop is free-running when its clock pin leads back to a clock port
# through buffers and inverters alone.
def free_running(census, inst):
    net = census.pin_net.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = census.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PORT":
            return plain(driver[1])
        master = census.components[driver[0]]
        if not PASSING.match(master):
            return None
        net = census.pin_net.get((driver[0], "A"))
    return None


def nearest_distance(cells, targets):
    worst = 0.0
    worst_cell = None
    for name, (x, y) in cells.items():
        best = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
        if best > worst:
            worst = best
            worst_cell = name
    return worst, worst_cell


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed level")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--min-gates", type=int, required=True)
    parser.add_argument("--min-flops", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="ports that spare flops may follow")
    parser.add_argument("--band-pitch-um", type=float, help="largest gap between spare BUFx4 along each band")
    parser.add_argument("--out")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    components, ports, nets = read_def(args.def_file)
    places = placements(args.def_file)
    census = Census("", masters, components, ports, nets, {}, set())
    problems = []

    spares = {name: master for name, master in components.items() if plain(name).startswith("spare_")}
    if not spares:
        problems.append("no spare cell in the layout")
    kinds = Counter()
    gates = {}
    flops = {}
    for name, master in spares.items():
        function = function_of(master)
        if TIE.match(master):
            kinds["tie"] += 1
            continue
        if FLOP.match(master):
            kinds[function] += 1
            source = free_running(census, name)
            if source not in args.clocks:
                problems.append(f"{plain(name)}: clock pin not on a free-running leaf of {' or '.join(args.clocks)}")
            flops[name] = (places[name], source)
            continue
        kinds[function] += 1
        gates[name] = places[name]
        # Inputs tied low, outputs open
        for pin, direction in masters[master]["pins"].items():
            net = census.pin_net.get((name, pin))
            if direction == "INPUT":
                driver = census.driver.get(net) if net else None
                if driver is None or driver[0] == "PORT" or not TIE.match(components[driver[0]]):
                    problems.append(f"{plain(name)}/{pin}: not tied")
            elif direction == "OUTPUT" and net is not None and census.sinks.get(net):
                problems.append(f"{plain(name)}/{pin}: drives {len(census.sinks[net])} loads")

    standard = {name: places[name] for name, master in components.items()
                if name in places and name not in spares and master in masters
                and masters[master]["class"].startswith("CORE") and not PHYSICAL.match(master)}
    lines = [f"spare cells {len(spares)}: gates {len(gates)}, flops {len(flops)}, ties {kinds['tie']}"]
    lines += [f"  {kind} {count}" for kind, count in sorted(kinds.items()) if kind != "tie"]
    for clock in args.clocks:
        lines.append(f"  flops on free-running {clock} leaves {sum(1 for _, source in flops.values() if source == clock)}")
    if len(gates) < args.min_gates:
        problems.append(f"{len(gates)} spare gates, the specification asks for {args.min_gates}")
    if len(flops) < args.min_flops:
        problems.append(f"{len(flops)} spare flops, the specification asks for {args.min_flops}")
    if gates and standard:
        distance, cell = nearest_distance(standard, list(gates.values()))
        lines.append(f"largest distance to a spare gate {distance:.1f} um (from {plain(cell)})")
    running = [place for place, source in flops.values() if source in args.clocks]
    if running and standard:
        distance, cell = nearest_distance(standard, running)
        lines.append(f"largest distance to a free-running spare flop {distance:.1f} um (from {plain(cell)})")

    # Repeaters along the bands, north and south of the partitions
    if args.band_pitch_um:
        repeaters = [places[name] for name, master in spares.items() if function_of(master) == "BUF" and "x4" in master]
        die_x = max(x for x, _ in places.values())
        middle = (min(y for _, y in places.values()) + max(y for _, y in places.values())) / 2
        for band, members in (("north", [p for p in repeaters if p[1] > middle]), ("south", [p for p in repeaters if p[1] <= middle])):
            xs = sorted(x for x, _ in members)
            if not xs:
                problems.append(f"no spare BUFx4 in the {band} band")
                continue
            largest = max([xs[0]] + [b - a for a, b in zip(xs, xs[1:])] + [die_x - xs[-1]])
            lines.append(f"{band} band: {len(xs)} spare BUFx4, largest pitch {largest:.1f} um")
            if largest > args.band_pitch_um:
                problems.append(f"{band} band: spare BUFx4 {largest:.1f} um apart, over {args.band_pitch_um} um")

    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("SPARE CENSUS " + ("FAIL" if problems else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
