"""Tells whether two GDS files hold the same layout, time stamps aside.

Usage: $PYTHON_EXE scripts/compare_gds.py A.gds B.gds

Reads both with KLayout and compares them with its layout comparison (cells, instances, shapes, layers
and text). Prints 'identical' and exits 0, or 'different' and exits 1. Needs Python with the klayout module.
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    same = db.LayoutDiff().compare(layouts[0], layouts[1], 0)
    print(("identical" if same else "different") + f": {sys.argv[1]} {sys.argv[2]}")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
