#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^D[HL]L")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")


class ChainError(Exception):
    pass


def read_top(path, top):
    with open(path) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise ChainError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    return text[start.end():end]


def parse(body):
    cells = {}
    outputs = {}
    loads = {}
    port_of = {}
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            port_of[match.group(2)] = match.group(1)
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        cell, name, pins = match.groups()
        name = name.strip()
        cells[name] = cell
        for pin, net in PIN.findall(pins):
            if not net:
                continue
            net = net.strip()
            if pin in OUTPUT_PINS:
                outputs[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, outputs, loads, port_of


def scan_out_index(net, port_of):
    name = port_of.get(net, net)
    match = re.fullmatch(r"scan_out\[(\d+)\]", name)
    return int(match.group(1)) if match else None


# next scan element behind a net, through buffers and inverters, as (kind, name, inversions)
def next_elements(net, netlist):
    cells, outputs, loads, port_of = netlist
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        index = scan_out_index(net, port_of)
        if index is not None:
            found.append(("port", index, inversions))
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", name, inversions))
            elif BUFFER.match(cell) and pin == "A" and (name, "Y") in outputs:
                pending.append((outputs[(name, "Y")], inversions))
            elif INVERTER.match(cell) and pin == "A" and (name, "Y") in outputs:
                pending.append((outputs[(name, "Y")], inversions + 1))
            elif name.startswith("scan_out_gate_") and pin == "A" and (name, "Y") in outputs:
                pending.append((outputs[(name, "Y")], inversions))
    return found


def trace(chain, netlist):
    cells, outputs = netlist[0], netlist[1]
    net = f"scan_in[{chain}]"
    order = []
    flops = latches = inversions = 0
    visited = set()
    while True:
        found = next_elements(net, netlist)
        if len(found) != 1:
            where = order[-1] if order else net
            names = ", ".join(str(item[1]) for item in found) or "nothing"
            raise ChainError(f"chain {chain}: after {where} the scan path reaches {names}")
        kind, name, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            return {"chain": chain, "scan_out": name, "flops": flops, "latches": latches,
                    "inversions": inversions, "order": order}
        if name in visited:
            raise ChainError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        order.append(name)
        if kind == "flop":
            flops += 1
            inversions += 1
            net = outputs.get((name, "QN"))
        else:
            latches += 1
            net = outputs.get((name, "Q"))
        if net is None:
            raise ChainError(f"chain {chain}: {name} ({cells[name]}) drives nothing")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mdet_tile")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chains for the testbench")
    parser.add_argument("--order", help="text file with the elements of every chain in shift order")
    args = parser.parse_args()

    try:
        netlist = parse(read_top(args.netlist, args.top))
        chains = [trace(chain, netlist) for chain in range(args.chains)]
    except ChainError as error:
        print(f"ERROR {error}")
        return 1

    status = 0
    for chain in chains:
        print(f"chain {chain['chain']}: scan_in[{chain['chain']}] to scan_out[{chain['scan_out']}], "
              f"{chain['flops']} flops, {chain['latches']} lockup latches, {chain['inversions']} inversions")
        if chain["scan_out"] != chain["chain"]:
            print(f"ERROR chain {chain['chain']} ends on scan_out[{chain['scan_out']}]")
            status = 1

    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    parities = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    with open(args.include, "w") as include:
        include.write(f"// generated by tests/scan_flush/trace_chains.py from {args.netlist}\n")
        include.write(f"localparam int CHAINS = {args.chains};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{parities}}};\n")
    if args.order:
        with open(args.order, "w") as order:
            for chain in chains:
                for position, name in enumerate(chain["order"], 1):
                    order.write(f"{chain['chain']} {position} {name}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
