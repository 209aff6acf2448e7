#!/usr/bin/env python3
"""Draws the overflow of a global-route congestion report as a PNG, over the die and its macros."""
import argparse
import re
import struct
import zlib

SCALE = 3
BIN = 2.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for name, master, x, y in re.findall(r"- (\S+) (fakeram\S*) .*?FIXED \( (\d+) (\d+) \)", text):
        macros.append((master, int(x) / units, int(y) / units))
    return die, macros


def macro_size(lef_files, master):
    for path in lef_files:
        match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(master), open(path).read(), re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit("no LEF has " + master)


def read_overflow(path):
    text = open(path).read()
    found = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not found:
        raise SystemExit("no overflow entry of " + path + " could be read")
    return [(int(tracks), float(x0), float(y0), float(x1), float(y1)) for tracks, x0, y0, x1, y1 in found]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    overflow = read_overflow(args.report)
    width = int(die[2] * SCALE)
    height = int(die[3] * SCALE)
    pixels = bytearray([255] * width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    for master, x, y in macros:
        size_x, size_y = macro_size(args.lef, master)
        fill(x, y, x + size_x, y + size_y, (200, 200, 200))

    # overflow summed over bins of 2 um, from yellow (1 track) to red (8 tracks and more)
    bins = {}
    for tracks, x0, y0, x1, y1 in overflow:
        key = (int((x0 + x1) / 2 // BIN), int((y0 + y1) / 2 // BIN))
        bins[key] = bins.get(key, 0) + tracks
    for (bx, by), tracks in bins.items():
        level = min(tracks, 8) / 8
        fill(bx * BIN, by * BIN, (bx + 1) * BIN, (by + 1) * BIN, (255, int(220 * (1 - level)), 0))

    fill(0, 0, die[2], 0.4, (0, 0, 0))
    fill(0, die[3] - 0.4, die[2], die[3], (0, 0, 0))
    fill(0, 0, 0.4, die[3], (0, 0, 0))
    fill(die[2] - 0.4, 0, die[2], die[3], (0, 0, 0))
    write_png(args.out, pixels, width, height)
    print("%s: %d overflowed tracks in %d entries, %d bins" % (args.out, sum(o[0] for o in overflow), len(overflow), len(bins)))


if __name__ == "__main__":
    main()
