#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 28.0

# Tap, filler and decap cells carry no logic and are left out of the count,
# which makes the share a little larger than over every cell.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("netlists", nargs="+")
parser.add_argument("--limit", type=float, default=LIMIT_PCT)
args = parser.parse_args()

failures = 0
for path in args.netlists:
    name = f"{args.level} {Path(path).name}"
    if not Path(path).is_file():
        print(f"FAIL SLVT share of {name}: no {path}")
        failures += 1
        continue
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if args.level not in modules:
        print(f"FAIL SLVT share of {name}: no module {args.level}")
        failures += 1
        continue
    counts = {"R": 0, "L": 0, "SL": 0}
    for base, flavour in CELL.findall(text):
        if not PHYSICAL.match(base):
            counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL SLVT share of {name}: no standard cell read")
        failures += 1
        continue
    share = 100.0 * counts["SL"] / total
    passed = share <= args.limit
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} SLVT share of {name}: {counts['SL']} of {total} standard cells, "
          f"{share:.1f}% against {args.limit:.0f}% (LVT {counts['L']}, RVT {counts['R']})")
sys.exit(1 if failures else 0)
