#!/usr/bin/env python3
"""Shows from the cell LEF that each pair of flavours a swap list uses has the same abstract.

For every distinct pair (cell before, cell after) in the swap list of the threshold-voltage swap, the
MACRO blocks of both cells are read from the LEF files given, the cell's own name is taken out, and
the blocks are compared statement by statement: class, origin, size, symmetry, site, and every pin
with its direction, use and port shapes, and the obstructions. Any difference fails the pair and is
printed. A cell that no LEF file holds fails too.

The kit draws each cell's threshold implant as obstructions on the layers RVTN/RVTP, LVTN/LVTP or
SLVTN/SLVTP over the whole cell. Those layer names are the flavour itself: they are compared as one
implant layer whose shapes must be equal, and each cell must carry the implant of its own flavour (the
name suffix _R, _L or _SL) and no other.
"""
import argparse
import re
import sys


def read_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as lef:
            name = None
            body = []
            for line in lef:
                words = line.split()
                if name is None:
                    if len(words) >= 2 and words[0] == "MACRO":
                        name = words[1]
                        body = []
                    continue
                if words[:2] == ["END", name]:
                    if name in macros:
                        sys.exit("%s: MACRO %s is defined twice" % (path, name))
                    macros[name] = (path, body)
                    name = None
                    continue
                body.append(line)
            if name is not None:
                sys.exit("%s: MACRO %s has no END" % (path, name))
    return macros


IMPLANT = re.compile(r"\b(SLVT|LVT|RVT)([NP])\b")
FLAVOUR_IMPLANT = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def implants(body):
    return sorted(set(match.group(1) for match in IMPLANT.finditer(" ".join(body))))


def statements(name, body):
    """The macro's statements, split at ';', with its name and implant layer replaced and spacing normalized."""
    text = " ".join(body)
    text = re.sub(r"\b%s\b" % re.escape(name), "<cell>", text)
    text = IMPLANT.sub(r"<implant>\2", text)
    result = []
    for statement in text.split(";"):
        words = statement.split()
        if words:
            result.append(" ".join(words))
    return result


def compare(macros, before, after):
    problems = []
    for name in (before, after):
        if name not in macros:
            problems.append("%s: in no LEF file given" % name)
    if problems:
        return problems
    for name in (before, after):
        match = re.search(r"_(SL|L|R)$", name)
        expected = [FLAVOUR_IMPLANT[match.group(1)]] if match else []
        found = implants(macros[name][1])
        if found != expected:
            problems.append("%s: implant layers %s, expected %s" % (name, found or "none", expected or "a flavour suffix"))
    a = statements(before, macros[before][1])
    b = statements(after, macros[after][1])
    if a == b:
        return problems
    for index in range(max(len(a), len(b))):
        left = a[index] if index < len(a) else "(none)"
        right = b[index] if index < len(b) else "(none)"
        if left != right:
            problems.append("statement %d: %s: '%s'; %s: '%s'" % (index + 1, before, left, after, right))
            if len(problems) >= 5:
                problems.append("and more")
                break
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--swaps", required=True, help="swap list of flow/vt_swap.tcl")
    parser.add_argument("lef", nargs="+", help="cell LEF files")
    args = parser.parse_args()

    macros = read_macros(args.lef)
    pairs = {}
    with open(args.swaps) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("%s:%d: unreadable line: %s" % (args.swaps, number, line.strip()))
            pair = (fields[2], fields[3])
            pairs[pair] = pairs.get(pair, 0) + 1
    if not pairs:
        sys.exit("%s: no swap listed" % args.swaps)

    failed = 0
    for (before, after), count in sorted(pairs.items()):
        problems = compare(macros, before, after)
        if problems:
            failed += 1
            print("FAIL %s -> %s (%d swaps)" % (before, after, count))
            for problem in problems:
                print("     " + problem)
        else:
            print("ok   %s -> %s (%d swaps): %d statements equal, implant %s -> %s" %
                  (before, after, count, len(statements(before, macros[before][1])),
                   implants(macros[before][1])[0], implants(macros[after][1])[0]))
    swaps = sum(pairs.values())
    if failed:
        print("CHECK FAIL: %d of %d pairs differ in their LEF abstract" % (failed, len(pairs)))
        return 1
    print("CHECK PASS: %d pairs, %d swaps; each pair has the same size, site, pins, port shapes and obstructions, "
          "and the implant of its own flavour over the same shapes"
          % (len(pairs), swaps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
