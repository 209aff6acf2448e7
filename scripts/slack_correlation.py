#!/usr/bin/env python3
"""Compares the flow's endpoint slacks with those of a sign-off run, endpoint by endpoint.

The flow's table is one that flow/vt_swap.tcl writes (scene, side, endpoint, slack in ps); the sign-off
run's are the slack lines of timing/MODE/CORNER/sta.tsv. For each mode and corner and each side it
prints how many endpoints both list, the range of (flow - sign-off), the same range over the
endpoints whose sign-off slack lies under a bound, and the worst slack of each. A positive difference
means that the flow read more slack than sign-off, so the largest one is the margin that the flow
needs to hold sign-off at zero. An endpoint that only one of them lists is counted and fails the run.
"""
import argparse
import os
import sys

SCENES = {("func", "SS"): "ss", ("func", "FF"): "ff", ("shift", "SS"): "ss_shift", ("shift", "FF"): "ff_shift"}


def read_flow(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("%s:%d: unreadable line: %s" % (path, number, line.strip()))
            scene, side, pin, slack = fields
            key = (scene, side, pin.replace("\\", ""))
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in slacks:
                sys.exit("%s: unreadable slack line: %s" % (path, line.strip()))
            side, pin, slack = fields[1], fields[5].replace("\\", ""), float(fields[4]) * 1000.0
            slacks[side][pin] = min(slack, slacks[side].get(pin, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="endpoint table of flow/vt_swap.tcl")
    parser.add_argument("--timing", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--setup-near", type=float, default=150.0, help="bound on sign-off setup slack, ps")
    parser.add_argument("--hold-near", type=float, default=60.0, help="bound on sign-off hold slack, ps")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    unmatched = 0
    print("mode  corner side   endpoints  flow-signoff (ps)   under the bound: count, flow-signoff   worst: signoff, flow")
    for (mode, corner), scene in SCENES.items():
        path = os.path.join(args.timing, mode, corner, "sta.tsv")
        if not os.path.exists(path):
            sys.exit("no sign-off timing table %s" % path)
        signoff = read_signoff(path)
        for side in ("max", "min"):
            ours = {pin: slack for (s, d, pin), slack in flow.items() if s == scene and d == side}
            theirs = signoff[side]
            only = len(set(ours) ^ set(theirs))
            unmatched += only
            common = sorted(set(ours) & set(theirs))
            if not common:
                sys.exit("%s %s %s: no endpoint in both" % (mode, corner, side))
            diffs = [ours[p] - theirs[p] for p in common]
            bound = args.setup_near if side == "max" else args.hold_near
            near = [ours[p] - theirs[p] for p in common if theirs[p] < bound]
            near_text = "%5d, %+7.2f to %+7.2f" % (len(near), min(near), max(near)) if near else "    0"
            print("%-5s %-6s %-5s %6d%s  %+7.2f to %+7.2f   < %3.0f: %s   %8.2f, %8.2f" % (
                mode, corner, "setup" if side == "max" else "hold", len(common),
                " (%d in one only)" % only if only else "", min(diffs), max(diffs), bound, near_text,
                min(theirs.values()), min(ours.values())))
    if unmatched:
        print("FAIL: %d endpoints are listed by only one of the two" % unmatched)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
