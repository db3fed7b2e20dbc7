#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--boxes", nargs="*", default=[])
args = parser.parse_args()

units = {path.stem: path for path in sorted(Path(args.rtl).glob("*.sv"))}
if args.top not in units:
    raise SystemExit(f"rtl_files: no {args.rtl}/{args.top}.sv")

needed, pending = [], [args.top]
while pending:
    name = pending.pop()
    if name in needed:
        continue
    needed.append(name)
    if name in args.boxes and name != args.top:
        continue
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", units[name].read_text(), flags=re.S)
    words = set(re.findall(r"\b\w+\b", text))
    pending += sorted(words & units.keys() - {name})

packages = [name for name in needed if re.search(r"^\s*package\b", units[name].read_text(), re.M)]
print(" ".join(str(units[name]) for name in packages + sorted(set(needed) - set(packages))))
