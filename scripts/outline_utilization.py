#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Fill and decap cells take the rows that the logic leaves free.
FILL = re.compile(r"^(FILLER|DECAP)")
TOLERANCE_UM = 0.001


def lef_cells(paths):
    sizes, site = {}, None
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size and re.search(r"^\s*CLASS CORE", body, re.M):
                sizes[name] = float(size.group(1)) * float(size.group(2))
        found = re.search(r"^SITE asap7sc7p5t\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
    return sizes, site


def read_def(path, sizes, site):
    """Die size in um, the rows' area and the standard cells' area in um2."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("no units or die area")
    units = float(units.group(1))
    x0, y0, x1, y1 = (float(v) / units for v in die.groups())
    rows = 0.0
    for count_x, count_y, step_x in re.findall(r"^ROW \S+ asap7sc7p5t -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M):
        rows += int(count_x) * int(count_y) * site[0] * site[1]
    if rows == 0:
        raise ValueError("no placement rows")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    cells, area = 0, 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M):
        if master in sizes and not FILL.match(master):
            cells += 1
            area += sizes[master]
    if cells == 0:
        raise ValueError("no standard cell placed")
    return (x1 - x0, y1 - y0), rows, cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--grade", nargs="+", required=True, metavar="DEF", help="the grade's placed and routed DEFs")
    parser.add_argument("--base", nargs="+", required=True, metavar="DEF", help="1.2's DEFs at the same stages")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's standard cell LEFs")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the level's die in um, where it is a locked goal")
    parser.add_argument("--bound", type=float, required=True, help="largest utilization of the rows in percent")
    args = parser.parse_args()
    if len(args.grade) != len(args.base):
        parser.error("--grade and --base take one DEF per stage each")

    for path in args.grade + args.base + args.lef:
        if not Path(path).is_file():
            sys.exit(f"FAIL utilization of {args.level}: no {path}")
    sizes, site = lef_cells(args.lef)
    if site is None:
        sys.exit(f"FAIL utilization of {args.level}: no asap7sc7p5t site in {' '.join(args.lef)}")

    failures = 0
    for grade_def, base_def in zip(args.grade, args.base):
        stage = Path(grade_def).stem
        try:
            grade = read_def(grade_def, sizes, site)
            base = read_def(base_def, sizes, site)
        except ValueError as error:
            print(f"FAIL utilization of {args.level} {stage}: {error}")
            failures += 1
            continue
        (width, height), rows, cells, area = grade
        (base_width, base_height), base_rows, base_cells, base_area = base

        wanted = args.outline or (base_width, base_height)
        source = "the locked outline" if args.outline else f"1.2's {Path(base_def).name}"
        same = abs(width - wanted[0]) <= TOLERANCE_UM and abs(height - wanted[1]) <= TOLERANCE_UM
        if args.outline:
            same = same and abs(base_width - wanted[0]) <= TOLERANCE_UM and abs(base_height - wanted[1]) <= TOLERANCE_UM
        failures += not same
        print(f"{'PASS' if same else 'FAIL'} outline of {args.level} {stage}: die {width:.3f} x {height:.3f} um, "
              f"{source} {wanted[0]:.3f} x {wanted[1]:.3f} um, 1.2's die {base_width:.3f} x {base_height:.3f} um")

        share = 100.0 * area / rows
        base_share = 100.0 * base_area / base_rows
        passed = share <= args.bound
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} utilization of {args.level} {stage}: {cells} standard cells, "
              f"{area:.1f} um2 in {rows:.1f} um2 of rows, {share:.1f}% against {args.bound:.1f}%; "
              f"1.2: {base_cells} cells, {base_area:.1f} um2 in {base_rows:.1f} um2, {base_share:.1f}%")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
