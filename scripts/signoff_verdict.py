#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^signoff \S+: \S+ \(.*\); logs in \S+$")
CHECK = re.compile(r"^(PASS|OPEN|FAIL|ERROR) +(\S+) +\d+ of \d+ items passed, \d+ s$")
NOT_APPLICABLE = re.compile(r"^N/A +(\S+) +\S")
DETAIL = re.compile(r"^ {8}\S")
NOTE = re.compile(r"^note: \S")
FIGURES = re.compile(r"^figures: \S")
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR) \S+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--exit", type=int, required=True, help="exit status of the run")
    parser.add_argument("--checks", default="", help="checks that must each pass, with commas between them")
    parser.add_argument("--early", action="store_true", help="an early run: no check may fail")
    args = parser.parse_args()

    lines = open(args.log).read().splitlines()
    problems = []
    if args.exit != 0:
        problems.append(f"the run exited with {args.exit}")
    if not lines or not HEADER.match(lines[0]):
        problems.append("no header line")
    if not lines or not VERDICT.match(lines[-1]):
        problems.append("the last line is no verdict")

    # Every line must be one that a run prints; anything else (a crash, a
    # stray message) fails the step.
    status = {}
    for number, line in enumerate(lines[1:-1], start=2):
        check = CHECK.match(line)
        missing = NOT_APPLICABLE.match(line)
        if check:
            status.setdefault(check.group(2), []).append(check.group(1))
        elif missing:
            status.setdefault(missing.group(1), []).append("N/A")
        elif not (DETAIL.match(line) or NOTE.match(line) or FIGURES.match(line)):
            problems.append(f"line {number} not understood: {line!r}")

    verdict = VERDICT.match(lines[-1]).group(1) if lines and VERDICT.match(lines[-1]) else None
    if verdict is not None and verdict != "PARTIAL":
        problems.append(f"verdict {verdict}, not PARTIAL")

    # A listed check passes, or is OPEN: each of its misses stands in a pending list
    for name in filter(None, args.checks.split(",")):
        seen = status.get(name, [])
        if seen not in (["PASS"], ["OPEN"]):
            problems.append(f"check {name}: {'/'.join(seen) or 'not printed'}")
    if args.early:
        if not any(s in ("PASS", "OPEN") for seen in status.values() for s in seen):
            problems.append("no check passed")
    for name, seen in status.items():
        if "FAIL" in seen or "ERROR" in seen:
            problems.append(f"check {name}: {'/'.join(seen)}")

    for problem in dict.fromkeys(problems):
        print(f"signoff_verdict: {args.log}: {problem}")
    if problems:
        return 1
    print(f"signoff_verdict: {args.log}: PARTIAL, {len(status)} checks without a failure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
