#!/usr/bin/env python3
"""Sign-off power at the workload of one level, summed by kind of cell.

Reads a level's final DEF and synthesized netlist from a build folder, sorts
every placed cell by kind and cause as scripts/cell_census.py does (by the
prefix of its name and whether synthesis made it), and sums the per-instance
power of sign-off's power check (OUT/power/instances.tsv) over each kind.
Memories and partitions are left out: sign-off's figure for them does not
come from that table, while its standard cells' sum equals the level's power
figure less its macro power.
With two builds it prints both side by side. Every instance of the power
table must be in the DEF and every number must parse, or it fails.
"""
import argparse
import csv
import os
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_census import Census, KIND_ORDER, plain, read_def, read_lefs, synthesized_names  # noqa: E402


def power_by_kind(build, level, run, lef_dir):
    level_dir = Path(build) / level
    table = Path(build) / "signoff" / run / "power" / "instances.tsv"
    for path in (level_dir / "6_final.def", level_dir / "1_synth.v", table):
        if not path.exists():
            sys.exit(f"power_by_kind: no {path}")
    components, ports, nets = read_def(level_dir / "6_final.def")
    masters = read_lefs([p for p in sorted(Path(lef_dir).glob("*.lef")) if "tech" not in p.name])
    for master in sorted(set(components.values()) - set(masters)):
        view = Path(build) / master / f"{master}.lef"
        if view.exists():
            masters.update(read_lefs([view]))
    missing = sorted(set(components.values()) - set(masters))
    if missing:
        sys.exit(f"power_by_kind: no LEF view of {missing[:5]}")
    census = Census(level, masters, components, ports, nets, synthesized_names(level_dir / "1_synth.v"), set())
    by_plain = {plain(inst): inst for inst in components}
    sums = defaultdict(lambda: [0, 0.0])
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            inst = by_plain.get(plain(row["instance"]))
            if inst is None:
                sys.exit(f"power_by_kind: {row['instance']} of {table} is not in the DEF")
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_by_kind: unparsed power {row.get('total_w')!r} of {row['instance']}")
            kind, cause = census.kind(inst)
            if kind == "block":
                continue
            key = (kind, cause if kind in ("clock", "repeater") else "")
            sums[key][0] += 1
            sums[key][1] += watts
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--build", action="append", required=True, metavar="LABEL=FOLDER")
    parser.add_argument("--run", help="sign-off run folder under build/signoff (default the level)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()
    columns = []
    for item in args.build:
        label, _, folder = item.partition("=")
        if not folder:
            sys.exit(f"power_by_kind: --build {item} is not LABEL=FOLDER")
        columns.append((label, power_by_kind(folder, args.level, args.run or args.level, args.lef_dir)))
    keys = sorted({key for _, sums in columns for key in sums},
                  key=lambda key: (KIND_ORDER.index(key[0]) if key[0] in KIND_ORDER else 99, key[1]))
    head = f"{'kind':<14} {'cause':<44}" + "".join(f" {label + ' cells':>12} {label + ' mW':>10}" for label, _ in columns)
    print(head)
    for key in keys:
        line = f"{key[0]:<14} {key[1]:<44}"
        for _, sums in columns:
            count, watts = sums.get(key, (0, 0.0))
            line += f" {count:>12,} {watts * 1e3:>10.2f}"
        print(line)
    line = f"{'standard cells':<14} {'':<44}"
    for _, sums in columns:
        line += f" {sum(c for c, _ in sums.values()):>12,} {sum(w for _, w in sums.values()) * 1e3:>10.2f}"
    print(line)


if __name__ == "__main__":
    main()
