#!/usr/bin/env python3
"""Lists the worst setup and hold endpoints of each mode and corner from a sign-off run's timing tables."""
import argparse
import os
import sys


def read_slacks(path):
    slacks = {"setup": [], "hold": []}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit("%s: unreadable slack line: %s" % (path, line.strip()))
            side = "setup" if fields[1] == "max" else "hold"
            slacks[side].append((float(fields[4]), fields[5], fields[6], fields[2]))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = os.path.join(args.timing, mode, corner, "sta.tsv")
            if not os.path.exists(path):
                sys.exit("missing " + path)
            slacks = read_slacks(path)
            for side in ("setup", "hold"):
                if not slacks[side]:
                    sys.exit("%s has no %s slack" % (path, side))
                print("%s %s %s, worst %d of %d endpoints" % (mode, corner, side, args.count, len(slacks[side])))
                for slack, endpoint, startpoint, kind in sorted(slacks[side])[:args.count]:
                    print("  %+8.1f ps  %s <- %s%s" % (slack * 1000, endpoint, startpoint,
                                                      "" if kind in ("setup", "hold") else " (%s)" % kind))


if __name__ == "__main__":
    main()
