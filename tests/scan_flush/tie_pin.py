#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one pin of one instance tied to a constant.")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name as the netlist writes it, with its backslash if escaped")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # an escaped name ends at white space, a plain one at a word boundary
    name = re.escape(args.instance) + (r"\s" if args.instance.startswith("\\") else r"\b")
    match = re.search(r"^\s*\w+\s+" + name + r"[^;]*;", text, re.M)
    if not match:
        print(f"ERROR no instance {args.instance} in {args.netlist}")
        return 1
    statement = match.group(0)
    tied, count = re.subn(r"\.(" + re.escape(args.pin) + r")\(\s*[^()\s]*\s*\)", rf".\1(1'b{args.value})", statement)
    if count != 1:
        print(f"ERROR {args.instance} has no pin {args.pin}")
        return 1

    with open(args.output, "w") as output:
        output.write(text[:match.start()] + tied + text[match.end():])
    print(f"{args.output}: {args.instance} {args.pin} tied to {args.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
