#!/usr/bin/env python3
"""The flow's hold at FF on its worst ends against sign-off's on the same ends.

Reads the hold paths of the flow's final report (6_final_paths.rpt, after the
line 'Path Type: min', with the fast corner's reference register) and the
endpoint slacks that sign-off's timing check leaves in
OUT/timing/func/FF/sta.tsv, and fails when any of the flow's worst ends
differs by more than the bound or has no slack in sign-off.
"""
import argparse
import csv
import re
import sys
from pathlib import Path


def flow_ends(report):
    ends = []
    endpoint = None
    minimum = False
    for line in report.read_text().splitlines():
        if line.startswith("Path Type:"):
            minimum = line.split(":", 1)[1].strip() == "min"
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            endpoint = match.group(1)
        match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and minimum and endpoint is not None:
            ends.append((endpoint, float(match.group(1))))
            endpoint = None
    return ends


def signoff_ends(table):
    slacks = {}
    for row in csv.reader(table.open(), delimiter="\t"):
        if not row or row[0] != "slack" or row[1] != "min":
            continue
        if len(row) < 7:
            sys.exit(f"hold_agreement: unparsed line in {table}: {row}")
        instance = row[5].rsplit("/", 1)[0]
        slack = float(row[4]) * 1000
        slacks[instance] = min(slack, slacks.get(instance, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the flow's 6_final_paths.rpt")
    parser.add_argument("run", help="a sign-off output folder, such as build/signoff/dcn_top")
    parser.add_argument("--ends", type=int, default=20)
    parser.add_argument("--bound", type=float, default=3.0, help="largest difference in ps")
    args = parser.parse_args()
    report = Path(args.report)
    table = Path(args.run) / "timing" / "func" / "FF" / "sta.tsv"
    for path in (report, table):
        if not path.is_file():
            print(f"FAIL hold agreement: no {path}")
            return 1
    ends = sorted(flow_ends(report), key=lambda end: end[1])[: args.ends]
    if len(ends) < args.ends:
        print(f"FAIL hold agreement: {len(ends)} hold ends in {report}, {args.ends} wanted")
        return 1
    slacks = signoff_ends(table)
    worst = 0.0
    failed = 0
    print("endpoint                                            flow (ps)  sign-off (ps)  difference")
    for endpoint, slack in ends:
        if endpoint not in slacks:
            print(f"{endpoint:50}  {slack:9.1f}  {'none':>13}")
            failed += 1
            continue
        difference = slack - slacks[endpoint]
        worst = max(worst, abs(difference))
        print(f"{endpoint:50}  {slack:9.1f}  {slacks[endpoint]:13.1f}  {difference:+10.1f}")
        if abs(difference) > args.bound:
            failed += 1
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict} hold agreement: {len(ends)} worst ends of the flow, largest difference {worst:.1f} ps, "
          f"{failed} over {args.bound} ps or missing")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
