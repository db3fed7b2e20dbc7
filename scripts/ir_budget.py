#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--top", default="dcn_top")
parser.add_argument("--partitions", nargs="+", default=["dcn_tile", "dcn_offset"])
parser.add_argument("--reports", default="build/signoff", help="folder of each level's full sign-off run")
parser.add_argument("--limits", default="signoff", help="folder of the levels' limits files")
parser.add_argument("--limits-suffix", default="", help="ending of the limits files' names after the level (a speed grade's)")
parser.add_argument("--run", nargs="*", default=[], metavar="LEVEL=RUN",
                    help="the sign-off run folder of a level, where it is not the level's name (an ECO revision)")
args = parser.parse_args()
runs = {}
for pair in args.run:
    level, _, run = pair.partition("=")
    if not run:
        parser.error(f"--run takes LEVEL=RUN, not {pair}")
    runs[level] = run

failures = 0


def item(name, passed, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# SHARES
# Each level's own limit on its static drop; the top's share and the largest
# partition share must leave the sum within the rail's budget.
shares = {}
for level in [args.top] + args.partitions:
    path = Path(args.limits) / f"{level}{args.limits_suffix}.limits.toml"
    text = path.read_text() if path.is_file() else ""
    match = re.search(r"^\[limits\][^\[]*?^ir_drop_pct\s*=\s*([\d.]+)", text, re.S | re.M)
    shares[level] = float(match.group(1)) if match else None
missing = [level for level, share in shares.items() if share is None]
if missing:
    item("IR drop shares", False,
         f"no ir_drop_pct under [limits] for {', '.join(missing)} in {args.limits}/LEVEL{args.limits_suffix}.limits.toml")
else:
    worst_share = max(shares[level] for level in args.partitions)
    item("IR drop shares", shares[args.top] + worst_share <= LIMIT_PCT,
         f"top {shares[args.top]:.2f}% + partition {worst_share:.2f}% of each rail, budget {LIMIT_PCT:.1f}%")

# DROPS
# ir_drop_pct is a level's worst supply net, so the sum below bounds the sum
# on every rail.
drops = {}
for level in [args.top] + args.partitions:
    path = Path(args.reports) / runs.get(level, level) / "report.json"
    if not path.is_file():
        item(f"IR drop figure of {level}", False, f"no full sign-off report {path}")
        continue
    report = json.loads(path.read_text())
    figure = report.get("figures", {}).get("ir_drop_pct")
    if report.get("early") or figure is None:
        item(f"IR drop figure of {level}", False, f"{path} has no ir_drop_pct figure")
        continue
    drops[level] = float(figure)
    item(f"IR drop figure of {level}", True, f"{drops[level]:.3f}% on its worst rail, read from {path}")

if len(drops) == 1 + len(args.partitions):
    worst = max(args.partitions, key=lambda level: drops[level])
    total = drops[args.top] + drops[worst]
    item("IR drop sum", total <= LIMIT_PCT,
         f"top {drops[args.top]:.3f}% + {worst} {drops[worst]:.3f}% = {total:.3f}% against {LIMIT_PCT:.1f}% per rail")
else:
    item("IR drop sum", False, "not every level has a drop figure")
sys.exit(1 if failures else 0)
