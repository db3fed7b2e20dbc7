#!/usr/bin/env python3
"""Worst setup slack of each class of path in sign-off runs, at one corner.

Reads OUT/timing/MODE/CORNER/sta.tsv of each run and sorts every endpoint by
its endpoint and startpoint names into the classes of the block's paths.
"""
import argparse
import re
import sys
from pathlib import Path


def port(pin):
    """The port name of a level's own port or of a partition pin at the top, else an empty name."""
    match = re.match(r"(u_(tile\d|offset)/)?([^/$]+)$", pin)
    return match.group(3) if match and "." not in match.group(3) else ""


CLASSES = [
    ("memory to and from register", lambda end, start: "u_macro" in start or "u_macro" in end),
    ("broadcast crossing", lambda end, start: re.match(r"(bc|bcw|bce)_", port(start)) or re.match(r"(bc|bcw|bce)_", port(end))),
    ("partial-sum crossing", lambda end, start: re.match(r"ps\d?_", port(start)) or re.match(r"ps\d?_", port(end))
     or "ps_data" in end or "ps_valid" in end),
    ("stream inputs", lambda end, start: re.match(r"(feat|wgt)_|res_ready", port(start))),
    ("stream outputs", lambda end, start: re.match(r"res_|feat_ready|wgt_ready", port(end))),
    ("other ports", lambda end, start: port(start) or port(end)),
    ("MAC and adder tree", lambda end, start: re.search(r"u_mac\.|u_reduce\.", end)),
    ("sigmoid", lambda end, start: "u_sigmoid" in end),
    ("requantization", lambda end, start: "u_requant" in end),
    ("interpolation", lambda end, start: "u_interpolator" in end),
    ("other registers", lambda end, start: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()
    print(f"{'run':<16} {'class':<22} {'ends':>6} {'worst (ps)':>10}  endpoint (startpoint)")
    failures = 0
    for run in args.runs:
        table = Path(run) / "timing" / args.mode / args.corner / "sta.tsv"
        if not table.is_file():
            print(f"FAIL no {table}")
            failures += 1
            continue
        worst = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[:2] != ["slack", "max"] or not fields[2].endswith("setup"):
                continue
            slack, end, start = float(fields[4]), fields[5], fields[6]
            if "scan_" in start or "scan_" in end:
                name = "scan ports"
            else:
                name = next(label for label, test in CLASSES if test(end, start))
            count, best = worst.get(name, (0, None))
            if best is None or slack < best[0]:
                best = (slack, end, start)
            worst[name] = (count + 1, best)
        for name in [label for label, _ in CLASSES] + ["scan ports"]:
            if name in worst:
                count, (slack, end, start) = worst[name]
                print(f"{Path(run).name:<16} {name:<22} {count:>6} {slack * 1000:10.1f}  {end} ({start})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
