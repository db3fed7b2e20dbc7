import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # LEF and DEF
    # The LEF files are given by full path, so that the vias do not depend on
    # the folder that the DEF lies in.
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # Each cell's abstract from LEF is emptied and its layout read in its place.
    # Vias that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"cell {cell.name} has no layout and stays empty (allowed)")
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    # The GDS header carries no time, so that the same DEF always gives the
    # same bytes: a top's sign-off matches its partitions' GDS to the runs
    # that judged them, and a rebuild must not make them differ.
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
