#!/usr/bin/env python3
"""Short excerpt of a sign-off run's output for runs/.

Keeps the command line given, a line that says which layout and commit were
run, each check's verdict line (with the fail and error lines of a failed one), the figures line and the verdict. A log
without a verdict line stops it with an error.

    python3 scripts/signoff_excerpt.py LOG --command "signoff run ..." --about "..." --out runs/signoff_NAME.txt
"""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("log")
parser.add_argument("--command", required=True, help="the command line that was run")
parser.add_argument("--about", required=True, help="which layout, commit and checkout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = Path(args.log).read_text().splitlines()
# Each check's verdict line, and under a failed one its fail and error lines
checks = []
failed = False
for line in lines:
    if re.match(r"^(PASS|FAIL|ERROR|N/A|OPEN)\s+\S+\s", line):
        checks.append(line)
        failed = line.startswith(("FAIL", "ERROR"))
    elif failed and re.match(r"^\s+(fail|error) ", line):
        checks.append(line)
figures = [line for line in lines if line.startswith("figures: ")]
verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
if not verdicts:
    sys.exit(f"signoff_excerpt: {args.log} has no verdict line")
if not checks:
    sys.exit(f"signoff_excerpt: {args.log} has no check verdicts")
text = [args.command,
        f"{args.about} (excerpt by scripts/signoff_excerpt.py: each check's verdict line, and the closing lines)",
        ""] + checks + [""] + figures + verdicts[-1:]
Path(args.out).write_text("\n".join(text) + "\n")
print(f"signoff_excerpt: {len(checks)} checks, {verdicts[-1]}")
