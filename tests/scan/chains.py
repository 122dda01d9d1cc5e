#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist back from scan_out[n] to scan_in[n]."""

import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
# buffers and the delay cells that hold repair puts on scan links
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")


def net_name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]

    drivers = {}
    flops = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            drivers[net_name(assign.group(1))] = ("assign", None, net_name(assign.group(2)))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            continue
        cell, name, pins = instance.groups()
        name = name.strip()
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net}
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, connections)
        if SCAN_FLOP.match(cell):
            flops[name] = connections
    return drivers, flops


def trace(chain, drivers, seen):
    """Return (length, error) for one chain, walking Q to SCD through buffers."""
    net = f"scan_out[{chain}]"
    length = 0
    while True:
        driver = drivers.get(net)
        if driver is None:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match and int(match.group(1)) == chain:
                return length, None
            if match:
                return length, f"starts at scan_in[{match.group(1)}]"
            if re.fullmatch(r"1'b[01]", net):
                return length, f"is tied to {net} after {length} flops"
            return length, f"net {net} has no driver"
        cell, name, connections = driver
        if cell == "assign":
            net = connections
        elif BUFFER.match(cell):
            net = connections.get("A", "")
        elif SCAN_FLOP.match(cell) and connections.get("Q") == net:
            if name in seen:
                return length, f"reaches {name} a second time (chain {seen[name]})"
            seen[name] = chain
            length += 1
            net = connections.get("SCD", "")
        else:
            return length, f"is driven by {cell} {name} after {length} flops"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chains.py NETLIST PLUSARGS")
    drivers, flops = read_netlist(sys.argv[1])

    seen = {}
    plusargs = []
    errors = 0
    for chain in range(CHAINS):
        length, error = trace(chain, drivers, seen)
        if error:
            print(f"SCAN FAIL: chain {chain} trace {error}")
            errors += 1
            # A chain fed from another scan_in keeps its length, so that the shift shows the crossing
            if not error.startswith("starts at"):
                length = 0
        else:
            print(f"chain {chain}: {length} flops in the netlist")
        plusargs.append(f"+length{chain}={length}")

    # Every scan flop must sit on exactly one chain
    missing = sorted(set(flops) - set(seen))
    if missing:
        print(f"SCAN FAIL: {len(missing)} of {len(flops)} scan flops are on no chain, such as {missing[0]}")
        errors += 1
    print(f"{len(seen)} of {len(flops)} scan flops on the chains")

    with open(sys.argv[2], "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
