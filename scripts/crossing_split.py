#!/usr/bin/env python3
"""Splits the worst path through each group of partition pins into its levels.

Reads the report of scripts/crossing_split.tcl and prints, per group, the
slack and the time spent in the launching level (from the launch clock pin),
in the top's wires and cells, and in the capturing level up to its setup
check, beside the capture clock's lead over the launch clock.
"""
import argparse
import re
import sys

POINT = re.compile(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(")


def level_of(pin):
    head = pin.split("/")[0]
    return head if "/" in pin and re.match(r"u_(tile\d|offset)$", head) else "top"


def split(lines):
    launch_clock = capture_clock = arrival = setup = slack = None
    points = []
    in_capture = False
    for line in lines:
        if "data arrival time" in line and arrival is None:
            arrival = float(line.split()[0])
            in_capture = True
            continue
        if "library setup time" in line:
            setup = -float(line.split()[0])
        if "slack" in line:
            slack = float(line.split()[0])
        match = POINT.match(line)
        if not match:
            continue
        time, pin = float(match.group(2)), match.group(3)
        if pin.endswith("/CLK"):
            if in_capture:
                capture_clock = time
            else:
                launch_clock = time
                points = []
            continue
        if not in_capture:
            points.append((time, pin))
    if None in (launch_clock, capture_clock, arrival, setup, slack) or not points:
        return None
    levels = [level_of(pin) for _, pin in points]
    source_end = next((i for i, level in enumerate(levels) if level != levels[0]), len(levels))
    dest_start = next((i for i in range(source_end, len(levels)) if levels[i] != "top"), len(levels))
    last_source = points[source_end - 1][0]
    top_end = points[dest_start - 1][0]
    return {
        "slack": slack,
        "source": last_source - launch_clock,
        "top": top_end - last_source,
        "dest": arrival - top_end + setup,
        "skew": capture_clock - launch_clock,
        "start": points[0][1],
        "end": points[-1][1],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--period", type=float, required=True, help="period of the report, ps")
    parser.add_argument("--target", type=float, help="period to project the slack to, ps")
    args = parser.parse_args()
    groups = []
    current = None
    for line in open(args.report):
        if line.startswith("GROUP "):
            current = [line.split()[1:], []]
            groups.append(current)
        elif current:
            current[1].append(line)
    target = args.target or args.period
    print(f"{'group':<24} {'pins':>4} {'slack':>7} {'at ' + str(int(target)):>7} {'launch':>7} {'top':>7} "
          f"{'capture':>7} {'skew':>6}  endpoint")
    failures = 0
    for (copy, direction, prefix, count), lines in groups:
        name = f"{copy} {direction} {prefix}"
        result = split(lines)
        if result is None:
            print(f"{name:<24} no constrained path")
            failures += 1
            continue
        print(f"{name:<24} {count:>4} {result['slack']:7.1f} {result['slack'] - args.period + target:7.1f} "
              f"{result['source']:7.1f} {result['top']:7.1f} {result['dest']:7.1f} {result['skew'] - args.period:6.1f}  "
              f"{result['end']}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
