"""Counts the distinct DRC windows that sign-off runs drew.

Usage: $PYTHON_EXE scripts/drc_windows.py OUT [OUT ...]

Each OUT is the output folder of a sign-off run that ran the drc check; its drc/ folder holds one cut
GDS for each window. A window's centre is taken as the median centre of the layers whose shapes in the
cut GDS span under 15 um (long straps and wires are kept whole by the cut and are left out), and is
placed on the check's grid of 40 by 11 windows over the die, whose outline each cut GDS carries as its
top cell's box. Prints the count for each folder and the count of the union. Needs Python with the
klayout module.
"""
import glob
import statistics
import sys

import klayout.db as db

COLUMNS, ROWS = 40, 11


def windows(folder):
    files = glob.glob(folder + "/drc/window*.gds")
    if not files:
        sys.exit(f"drc_windows: no window GDS under {folder}/drc")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty() and box.width() < 15 and box.height() < 15:
                xs.append(box.center().x)
                ys.append(box.center().y)
        if not xs:
            sys.exit(f"drc_windows: no short shapes in {path}")
        column = int((statistics.median(xs) - die.left) // (die.width() / COLUMNS))
        row = int((statistics.median(ys) - die.bottom) // (die.height() / ROWS))
        found.add((column, row))
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        found = windows(folder)
        print(f"{folder}: {len(found)} windows")
        union |= found
    print(f"union: {len(union)} of {COLUMNS * ROWS} windows")


if __name__ == "__main__":
    main()
