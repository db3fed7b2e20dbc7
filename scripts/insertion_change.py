#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}

parser = argparse.ArgumentParser()
parser.add_argument("--grade", required=True, help="folder of the grade's clock distribution tables")
parser.add_argument("--base", required=True, help="folder of 1.2's clock distribution tables")
parser.add_argument("--grade-inputs", nargs="+", required=True, help="the files that the grade's tables were measured on")
parser.add_argument("--base-inputs", nargs="*", default=[],
                    help="the files that 1.2's tables were measured on; none for tables kept in the repository")
parser.add_argument("--mode", default="func")
parser.add_argument("--clock", default="clk")
parser.add_argument("--group", default="top")
parser.add_argument("--bound", type=float, required=True, help="largest change of the mean insertion in ps")
args = parser.parse_args()

failures = 0


def item(name, passed, detail):
    global failures
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def row(folder, corner, inputs, name):
    """Sinks and min, mean and max insertion of the group, from a table newer than its inputs."""
    table = Path(folder) / f"{args.mode}_{corner}.txt"
    if not table.is_file():
        item(f"insertion table of {name} {CORNERS[corner]}", False, f"no {table}")
        return None
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        item(f"insertion table of {name} {CORNERS[corner]}", False, f"no {missing[0]}, which the table was measured on")
        return None
    newer = [path for path in inputs if os.path.getmtime(path) > table.stat().st_mtime]
    if newer:
        item(f"insertion table of {name} {CORNERS[corner]}", False,
             f"{table} is older than {newer[0]}, so it measured an earlier layout")
        return None
    found = []
    for line in table.read_text().splitlines():
        fields = line.split()
        if fields[:4] == [args.clock, args.mode, CORNERS[corner], args.group]:
            if len(fields) != 9:
                item(f"insertion table of {name} {CORNERS[corner]}", False, f"unparsed line in {table}: {line}")
                return None
            found.append((int(fields[4]), *(float(value) for value in fields[5:8])))
    if len(found) != 1:
        item(f"insertion table of {name} {CORNERS[corner]}", False,
             f"{len(found)} rows of {args.clock} {args.mode} {args.group} in {table}")
        return None
    return found[0]


print(f"note: the top's registers are the {args.clock} sinks of the top level's own flops and latches, outside every "
      f"partition copy ({args.group} in the {args.mode} clock distribution tables); clock gates are left out")
for corner, label in CORNERS.items():
    grade = row(args.grade, corner, args.grade_inputs, "the grade")
    base = row(args.base, corner, args.base_inputs, "1.2")
    if grade is None or base is None:
        continue
    sinks, low, mean, high = grade
    base_sinks, base_low, base_mean, base_high = base
    change = mean - base_mean
    item(f"insertion {args.clock} {label}", abs(change) <= args.bound,
         f"grade {mean:.1f} ps mean over {sinks} top registers ({low:.1f} to {high:.1f}), "
         f"1.2 {base_mean:.1f} ps over {base_sinks} ({base_low:.1f} to {base_high:.1f}), "
         f"change {change:+.1f} ps, bound {args.bound:.1f} ps")
sys.exit(1 if failures else 0)
