#!/usr/bin/env python3
"""Worst setup and hold slack of a level's sign-off run, by kind of path.

Reads the endpoint slacks that the sign-off timing check leaves in
OUT/timing/MODE/CORNER/sta.tsv and sorts each endpoint into ports in, ports
out, lockup latches and the rest (flops and memories), so that a latch that
borrows time does not hide the worst flop.
"""
import argparse
import csv
csv.field_size_limit(1 << 30)
import sys
from pathlib import Path


def kind(endpoint, startpoint, latches):
    if "/" not in endpoint:
        return "output port"
    if "/" not in startpoint and not startpoint.startswith("clk"):
        return "input port"
    if any(endpoint.startswith(latch) for latch in latches):
        return "lockup latch"
    return "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder, such as build/signoff/dcn_tile")
    parser.add_argument("--latch", action="append", default=["scan_lockup_"])
    args = parser.parse_args()
    timing = Path(args.run) / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"port_slack: no {timing}/MODE/CORNER/sta.tsv")
    print("mode   corner  check  kind          ends   worst (ps)  endpoint")
    for table in tables:
        mode, corner = table.parts[-3], table.parts[-2]
        worst = {}
        count = {}
        for row in csv.reader(table.open(), delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                sys.exit(f"port_slack: unparsed line in {table}: {row}")
            check = "setup" if row[1] == "max" else "hold"
            key = (check, kind(row[5], row[6], args.latch))
            slack = float(row[4]) * 1000
            count[key] = count.get(key, 0) + 1
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, row[5])
        if not worst:
            sys.exit(f"port_slack: no endpoint slack in {table}")
        for key in sorted(worst):
            print(f"{mode:6} {corner:7} {key[0]:6} {key[1]:13} {count[key]:5} {worst[key][0]:10.1f}  {worst[key][1]}")


if __name__ == "__main__":
    main()
