#!/usr/bin/env python3
"""Counts the threshold-voltage swaps by flavour and by unit, and the leakage they moved.

Reads the swap list of flow/vt_swap.tcl. The synthesized gates have flat names, so a gate's unit is
taken from the netlist (--netlist, with the cell and macro LEF files for the pin directions): it is the
unit of the nearest register or macro that the gate feeds, counted in gates, ties going to the first
name in sort order; a gate that reaches only output ports counts as "ports". A register's or macro's
unit is the first part of its name (u_array, u_seq, ...), or "top" for those of the top level.

With the per-instance power tables of two sign-off runs
(power/instances.tsv of the run before and of the run after the swaps), it also gives the leakage of
the logic by flavour and by unit in both, in mW. Prints reStructuredText tables for the run record.
"""
import argparse
import collections
import csv
import re
import sys

FLAVOURS = ("SL", "L", "R")
# fill and tap cells, which have no leakage and are left out of the counts
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else None


def unit(instance):
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)\.", instance)
    return match.group(1) if match else "top"


def read_directions(paths):
    """cell -> {pin: direction} from LEF MACROs."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = pin = None
    return cells


def read_netlist(path):
    """instance -> (cell, {pin: [nets]}), and the output ports, from a flat structural netlist."""
    with open(path) as netlist:
        text = netlist.read()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            outputs.add(name.strip())
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", body, re.S):
            value = pin.group(2).strip()
            nets = [n.strip() for n in value.strip("{}").split(",")] if value.startswith("{") else [value]
            pins[pin.group(1)] = [n for n in nets if n and not re.match(r"^\d+'", n)]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, outputs


def netlist_units(netlist, lefs):
    directions = read_directions(lefs)
    instances, outputs = read_netlist(netlist)
    sinks = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC|fakeram)")
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            sys.exit("%s: cell %s of %s is in no LEF file given" % (netlist, cell, name))
        for pin, nets in pins.items():
            direction = directions[cell].get(pin, directions[cell].get(pin + "[0]"))
            if direction is None:
                sys.exit("%s: %s has no pin %s in the LEF" % (netlist, cell, pin))
            for net in nets:
                (drivers if direction == "OUTPUT" else loads)[net].append(name)
    label = {}
    queue = collections.deque()
    seeds = []
    def direction(cell, pin):
        return directions[cell].get(pin, directions[cell].get(pin + "[0]"))

    for name, (cell, pins) in instances.items():
        if sinks.match(cell):
            for pin, nets in pins.items():
                if direction(cell, pin) != "OUTPUT":
                    seeds.extend((unit(name), name, net) for net in nets)
    seeds.sort()
    seeds.extend(("ports", "", net) for net in sorted(outputs))
    net_label = {}
    for name_unit, _, net in seeds:
        if net not in net_label:
            net_label[net] = name_unit
            queue.append(net)
    while queue:
        net = queue.popleft()
        for driver in drivers.get(net, []):
            cell, pins = instances[driver]
            if sinks.match(cell) or driver in label:
                continue
            label[driver] = net_label[net]
            for pin, nets in pins.items():
                if direction(cell, pin) != "OUTPUT":
                    for source in nets:
                        if source not in net_label:
                            net_label[source] = net_label[net]
                            queue.append(source)
    return label


def read_swaps(path):
    swaps = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or flavour(fields[2]) is None or flavour(fields[3]) is None:
                sys.exit("%s:%d: unreadable line: %s" % (path, number, line.strip()))
            swaps.append(fields)
    return swaps


def read_power(path):
    """instance -> (cell, leakage in W), for the kit's logic cells; fill and taps have no leakage."""
    cells = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            try:
                leakage = float(row["leakage_w"])
            except (KeyError, TypeError, ValueError):
                sys.exit("%s: unreadable row: %s" % (path, row))
            cells[row["instance"]] = (row["cell"], leakage)
    return cells


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for value in row[1:]:
            lines.append("     - " + str(value))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--netlist", help="the swapped netlist, for the units of the synthesized gates")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEF files, with --netlist")
    parser.add_argument("--power-before", help="power/instances.tsv of the sign-off run before the swaps")
    parser.add_argument("--power-after", help="power/instances.tsv of the sign-off run after the swaps")
    args = parser.parse_args()

    swaps = read_swaps(args.swaps)
    labels = {}
    if args.netlist:
        labels = netlist_units(args.netlist, args.lef)
        for s in swaps:
            s[1] = labels.get(s[0], unit(s[0]) if unit(s[0]) != "top" else "unreached")
    by_pair = collections.Counter((flavour(s[2]), flavour(s[3])) for s in swaps)
    by_unit = collections.defaultdict(collections.Counter)
    for s in swaps:
        by_unit[s[1]][(flavour(s[2]), flavour(s[3]))] += 1
    pairs = [("SL", "L"), ("SL", "R"), ("L", "R")]
    print("Swaps by flavour: %d in all" % len(swaps))
    print()
    print(table(["From", "To", "Cells"], [[a, b, "{:,}".format(by_pair[(a, b)])] for a, b in pairs]))
    print()
    rows = []
    for name in sorted(by_unit):
        counts = by_unit[name]
        rows.append([name] + ["{:,}".format(counts[p]) for p in pairs] + ["{:,}".format(sum(counts.values()))])
    print("Swaps by unit")
    print()
    print(table(["Unit", "SL to L", "SL to R", "L to R", "All"], rows))
    print()

    if not (args.power_before and args.power_after):
        return 0
    before = read_power(args.power_before)
    after = read_power(args.power_after)
    if set(before) != set(after):
        sys.exit("the two power tables do not list the same instances")
    swapped = {s[0]: s for s in swaps}
    for name, s in swapped.items():
        if name not in before or before[name][0] != s[2] or after[name][0] != s[3]:
            sys.exit("%s: the power tables do not show the swap %s -> %s" % (name, s[2], s[3]))
    for name in before:
        if name not in swapped and before[name][0] != after[name][0]:
            sys.exit("%s: the cell changed (%s -> %s) but is not in the swap list" % (name, before[name][0], after[name][0]))

    def sums(cells):
        by_flavour = collections.Counter()
        by_unit_leak = collections.Counter()
        count = collections.Counter()
        other = 0.0
        for name, (cell, leakage) in cells.items():
            f = flavour(cell)
            if f is None:
                other += leakage
                continue
            if PHYSICAL.match(cell):
                if leakage:
                    sys.exit("%s (%s): a physical cell with leakage" % (name, cell))
                continue
            by_flavour[f] += leakage
            count[f] += 1
            by_unit_leak[labels.get(name, unit(name))] += leakage
        return by_flavour, by_unit_leak, other, count

    fb, ub, ob, cb = sums(before)
    fa, ua, oa, ca = sums(after)
    mw = lambda w: "%.3f" % (w * 1e3)
    rows = [[f, "{:,}".format(cb[f]), mw(fb[f]), "{:,}".format(ca[f]), mw(fa[f])] for f in FLAVOURS]
    rows.append(["logic cells", "{:,}".format(sum(cb.values())), mw(sum(fb.values())),
                 "{:,}".format(sum(ca.values())), mw(sum(fa.values()))])
    rows.append(["macros and other", "", mw(ob), "", mw(oa)])
    print("Leakage by flavour (mW, sign-off power tables; logic cells without fill and taps, which have none)")
    print()
    print(table(["Flavour", "Cells before", "Leakage before", "Cells after", "Leakage after"], rows))
    print()
    rows = [[name, mw(ub[name]), mw(ua[name])] for name in sorted(set(ub) | set(ua))]
    print("Leakage of the logic cells by unit (mW)%s" % (", gates by the netlist" if labels else ""))
    print()
    print(table(["Unit", "Before", "After"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
