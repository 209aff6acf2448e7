#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Stream a routed DEF to GDS with the platform's layer map, the cells as instances of their layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from any other
    # folder then loses its vias with only a warning, so every LEF is given here by its full path.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # cells that the GDS files define are emptied of their LEF shapes and filled from those files
    drawn = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    allowed = re.compile(arguments.allow_empty)
    macros = set()
    for path in arguments.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    masters = {layout.cell(index).name for index in top.each_child_cell()} & macros
    for name in masters:
        if name in drawn or allowed.match(name):
            layout.cell(name).clear()
    for path in arguments.gds:
        layout.read(path)

    missing = sorted(name for name in masters if name not in drawn and not allowed.match(name))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    empty = sorted(name for name in masters if allowed.match(name))
    if empty:
        print(f"left without a layout: {', '.join(empty)}")

    # only the design's own tree is written, not the rest of the cell libraries
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)
    merged.write(arguments.out)
    print(f"wrote {arguments.out}: {top.name}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
