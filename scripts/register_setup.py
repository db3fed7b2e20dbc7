#!/usr/bin/env python3
"""Register setup at SS of sign-off runs of the top against release 1.1's figure."""
import argparse
import sys
from pathlib import Path


def worst_register_end(table):
    """Worst setup slack (ps) of the paths that neither start nor end at one of the level's own ports."""
    worst = None
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] != ["slack", "max", "setup"]:
            continue
        if len(fields) < 7:
            raise ValueError(f"{table}: short slack line: {line}")
        slack, end, start = float(fields[4]) * 1000, fields[5], fields[6]
        # A port of the level has no instance in its name, and its paths
        # are held to their own budgets
        if "/" not in end or "/" not in start:
            continue
        if worst is None or slack < worst[0]:
            worst = (slack, end, start)
    return worst


def excerpt(table, count):
    """The setup lines of the worst register ends and port ends, as a small timing table for a test."""
    lines = [line for line in table.read_text().splitlines() if line.split("\t")[:3] == ["slack", "max", "setup"]]
    lines.sort(key=lambda line: float(line.split("\t")[4]))
    registers = [line for line in lines if "/" in line.split("\t")[5] and "/" in line.split("\t")[6]]
    ports = [line for line in lines if line not in registers]
    return registers[:count] + ports[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder, or a timing table")
    parser.add_argument("--reference", type=float, required=True, help="release 1.1's figure, ps")
    parser.add_argument("--below", type=float, default=5.0, help="allowed distance under the reference, ps")
    parser.add_argument("--before", type=float, help="the revision's own figure before a repair, ps, which it keeps")
    parser.add_argument("--excerpt", type=int, help="print the setup lines of this many worst register and port ends")
    args = parser.parse_args()
    path = Path(args.run)
    table = path if path.is_file() else path / "timing" / "func" / "SS" / "sta.tsv"
    name = path.name if path.is_dir() else path.stem
    if not table.is_file():
        print(f"FAIL register setup {name}: no {table}")
        return 1
    if args.excerpt:
        print("\n".join(excerpt(table, args.excerpt)))
        return 0
    try:
        worst = worst_register_end(table)
    except ValueError as error:
        print(f"FAIL register setup {name}: {error}")
        return 1
    if worst is None:
        print(f"FAIL register setup {name}: no register path in {table}")
        return 1
    slack, end, start = worst
    floor = args.reference - args.below
    rule = f"1.1: {args.reference:+.1f} ps, less {args.below:.1f}"
    if args.before is not None and args.before > floor:
        floor = args.before
        rule += f"; before the repair: {args.before:+.1f} ps"
    # Sign-off's tables give slack to 0.1 ps and less
    verdict = "PASS" if round(slack, 1) >= floor else "FAIL"
    print(f"{verdict} register setup {name}: {slack:+.1f} ps at {end} from {start}, at least {floor:+.1f} ps ({rule})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
