#!/usr/bin/env python3
"""Merge a routed DEF with the layouts of its cells into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF file, in reading order")
    parser.add_argument("--gds", action="append", default=[], help="GDS file of cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with every cell as an empty reference
    # The LEF files are named here with their full paths, because the technology file names
    # them relative to the DEF's folder.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"gds merge: read {args.def_file}, {layout.cells()} cells")

    # Fill the references from the cell layouts
    for gds in args.gds:
        layout.read(gds)
        print(f"gds merge: read {gds}")

    # Refuse a cell that is still empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if cell.child_instances() or (allowed and allowed.fullmatch(cell.name)):
            continue
        if layout.cell(cell.cell_index()).parent_cells() == 0:
            continue
        empty.append(cell.name)
    if empty:
        print(f"gds merge: FAIL: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
        return 1

    # Keep only the top cell's tree
    top = layout.cell(args.top)
    if top is None:
        print(f"gds merge: FAIL: no top cell {args.top}")
        return 1
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"gds merge: wrote {args.out}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
