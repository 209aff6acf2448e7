"""Counts the distinct DRC windows that sign-off runs drew.

Usage: $PYTHON_EXE scripts/drc_windows.py [--def DEF --lef LEF [--lef LEF ...]] OUT [OUT ...]

Each OUT is the output folder of a sign-off run that ran the drc check; its drc/ folder holds one cut
GDS for each window. The cut clips the routing layers to the window and a margin, and keeps long straps
and the cells that cross its edge whole. A window's centre is taken as the median centre of the layers
whose shapes in the cut GDS span a window's size within 2 um each way (the clipped layers); where no
layer does, as the mean centre of the layers that span under 15 um, each weighted by the area of its
extent, so that a few cells that cross the edge do not outweigh the window's own wiring. The centre is
placed on the check's grid of 40 by 11 windows over the die, whose outline each cut GDS carries as its
top cell's box. Prints the count for each folder and the count of the union; a folder whose cuts give
fewer distinct windows than cuts is flagged. Needs Python with the klayout module.

An earlier version took the median centre of all layers under 15 um; in a window with few cells of its
own, the layers of one cell that crosses its edge could outnumber the window's wiring and place the
window in its neighbour.

With --def (the layout's DEF) and --lef (the LEF of its macros), it also describes the windows that no
folder drew: for each, the share of its area under macros and the count of placed logic cells (fill,
tap and decap cells left out), and the same counts over the drawn windows for comparison.
"""
import argparse
import glob
import re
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
        width, height = die.width() / COLUMNS, die.height() / ROWS
        clipped, short = [], []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if box.empty():
                continue
            if abs(box.width() - width) < 2 and abs(box.height() - height) < 2:
                clipped.append(box)
            if box.width() < 15 and box.height() < 15:
                short.append(box)
        if clipped:
            x = statistics.median(box.center().x for box in clipped)
            y = statistics.median(box.center().y for box in clipped)
        else:
            area = sum(box.area() for box in short)
            if area <= 0:
                sys.exit(f"drc_windows: no short shapes in {path}")
            x = sum(box.center().x * box.area() for box in short) / area
            y = sum(box.center().y * box.area() for box in short) / area
        column = int((x - die.left) // width)
        row = int((y - die.bottom) // height)
        if not (0 <= column < COLUMNS and 0 <= row < ROWS):
            sys.exit(f"drc_windows: {path} has its centre off the die")
        found.add((column, row))
    if len(found) < len(files):
        print(f"drc_windows: {folder}: {len(files)} cuts give only {len(found)} distinct windows")
    return found


def macro_sizes(lefs):
    """MACRO name -> (width, height) in um, from LEF files."""
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("drc_windows: no MACRO with a SIZE in the LEF files")
    return sizes


NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def window_contents(def_path, sizes):
    """(die box in um, {window: macro area um2}, {window: logic cells}) from the DEF."""
    units, die, macro_area, logic = None, None, {}, {}
    with open(def_path) as text:
        lines = iter(text)
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                break
        if units is None or die is None:
            sys.exit(f"drc_windows: no UNITS or DIEAREA in {def_path}")
        width, height = (die[2] - die[0]) / COLUMNS, (die[3] - die[1]) / ROWS
        statement = ""
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.replace("\n", " "))
            statement = ""
            if not match:
                continue
            master, x, y, orient = match.group(2), int(match.group(4)) / units, int(match.group(5)) / units, match.group(6)
            if master in sizes:
                w, h = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                for column in range(COLUMNS):
                    for row in range(ROWS):
                        left, bottom = die[0] + column * width, die[1] + row * height
                        dx = min(x + w, left + width) - max(x, left)
                        dy = min(y + h, bottom + height) - max(y, bottom)
                        if dx > 0 and dy > 0:
                            macro_area[(column, row)] = macro_area.get((column, row), 0) + dx * dy
            elif not NOT_LOGIC.match(master):
                key = (min(int((x - die[0]) // width), COLUMNS - 1), min(int((y - die[1]) // height), ROWS - 1))
                logic[key] = logic.get(key, 0) + 1
        else:
            sys.exit(f"drc_windows: no END COMPONENTS in {def_path}")
    return die, width * height, macro_area, logic


def describe(label, squares, area, macro_area, logic):
    under = [s for s in squares if macro_area.get(s, 0) >= area / 2]
    cells = sorted(logic.get(s, 0) for s in squares)
    if not cells:
        print(f"{label}: none")
        return
    print(f"{label}: {len(squares)} windows, {len(under)} at least half under macros; "
          f"logic cells a window: min {cells[0]}, median {statistics.median(cells):.0f}, max {cells[-1]}, "
          f"total {sum(cells)}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    if bool(args.def_path) != bool(args.lef):
        sys.exit("drc_windows: --def and --lef go together")
    union = set()
    for folder in args.folders:
        found = windows(folder)
        print(f"{folder}: {len(found)} windows")
        union |= found
    print(f"union: {len(union)} of {COLUMNS * ROWS} windows")
    if args.def_path:
        die, area, macro_area, logic = window_contents(args.def_path, macro_sizes(args.lef))
        every = {(c, r) for c in range(COLUMNS) for r in range(ROWS)}
        describe("drawn", sorted(union), area, macro_area, logic)
        describe("never drawn", sorted(every - union), area, macro_area, logic)
        for square in sorted(every - union, key=lambda s: (s[1], s[0])):
            print(f"  never drawn: column {square[0]:2d} row {square[1]:2d}, "
                  f"x {die[0] + square[0] * (die[2] - die[0]) / COLUMNS:7.1f} um, "
                  f"y {die[1] + square[1] * (die[3] - die[1]) / ROWS:6.1f} um, "
                  f"{100 * macro_area.get(square, 0) / area:3.0f}% under macros, {logic.get(square, 0)} logic cells")


if __name__ == "__main__":
    main()
