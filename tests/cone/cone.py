#!/usr/bin/env python3
"""Cut the logic in front of u_merge's stage-2 estimate registers out of a flat netlist."""

import json
import re
import sys

SOURCES = {
    "estimate_1": (re.compile(r"^u_merge[./]estimate\[(\d+)\]\$"), 32, 32),
    "kept_add": (re.compile(r"^u_merge[./]kept_add\[(\d+)\]\$"), 0, 24),
}
SINK = (re.compile(r"^u_merge[./]estimate\[(\d+)\]\$"), 64, 32)
SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(")
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")


def fail(message):
    print(f"cone: {message}")
    sys.exit(1)


def read_kit(path):
    combinational = set()
    sequential = set()
    cell = None
    with open(path) as handle:
        for line in handle:
            group = CELL_GROUP.match(line)
            if group:
                cell = group.group(1)
                combinational.add(cell)
            elif cell and SEQUENTIAL_GROUP.match(line):
                combinational.discard(cell)
                sequential.add(cell)
    return combinational, sequential


def find_registers(cells, sequential, pattern, first, count):
    found = {}
    for name, cell in cells.items():
        match = pattern.match(name)
        if not match or cell["type"] not in sequential:
            continue
        bit = int(match.group(1)) - first
        if 0 <= bit < count:
            if bit in found:
                fail(f"two registers for bit {bit + first}: {found[bit]} and {name}")
            found[bit] = name
    missing = [str(bit + first) for bit in range(count) if bit not in found]
    if missing:
        fail(f"no register found for {pattern.pattern} bits {', '.join(missing)}")
    return found


def single_bit(cell_name, cell, port):
    bits = cell["connections"][port]
    if len(bits) != 1:
        fail(f"{cell_name} pin {port} is {len(bits)} bits wide")
    return bits[0]


def main():
    if len(sys.argv) != 4:
        fail("usage: cone.py NETLIST.json KIT.lib CONE.v")
    netlist_path, kit_path, cone_path = sys.argv[1:]

    combinational, sequential = read_kit(kit_path)
    with open(netlist_path) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    module = design["modules"][tops[0]]
    cells = module["cells"]

    # drivers of every net bit
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} ({cell['type']}) has no known pin directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, port, index)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, index)

    # register bits at both ends
    leaves = {}
    leaf_counts = {}
    for label, (pattern, first, count) in SOURCES.items():
        registers = find_registers(cells, sequential, pattern, first, count)
        for bit, name in registers.items():
            for pin, invert in (("Q", False), ("Q_N", True)):
                if pin in cells[name]["connections"]:
                    net = single_bit(name, cells[name], pin)
                    leaves[net] = (label, bit, invert)
        leaf_counts[label] = set()
    sinks = find_registers(cells, sequential, *SINK)
    sink_nets = {bit: single_bit(name, cells[name], "D") for bit, name in sinks.items()}

    # walk back to registers
    cone = []
    seen_cells = set()
    seen_nets = set()
    outside = []
    pending = list(sink_nets.values())
    while pending:
        net = pending.pop()
        if net in seen_nets or net in ("0", "1"):
            continue
        seen_nets.add(net)
        if net in leaves:
            label, bit, _ = leaves[net]
            leaf_counts[label].add(bit)
            continue
        if net not in drivers:
            outside.append(f"undriven net bit {net}")
            continue
        name, port, _ = drivers[net]
        if name == "port":
            outside.append(f"top-level input {port}")
            continue
        cell = cells[name]
        if cell["type"] not in combinational:
            outside.append(f"{name} ({cell['type']}) pin {port}")
            continue
        if name in seen_cells:
            continue
        seen_cells.add(name)
        cone.append(name)
        for input_port, bits in cell["connections"].items():
            if cell["port_directions"][input_port] == "input":
                pending.extend(bits)
    if outside:
        for item in sorted(set(outside)):
            print(f"cone: reaches {item}")
        fail(f"{len(set(outside))} cone inputs are not estimate[1] or kept_add registers")

    # cone as a module of its own
    def net_name(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if isinstance(bit, str):
            fail(f"constant {bit} in the cone")
        return f"n{bit}"

    lines = [
        "module netlist_cone (",
        "  input  [31:0] estimate_1,",
        "  input  [23:0] kept_add,",
        "  output [31:0] estimate_2",
        ");",
    ]
    nets = set(sink_nets.values())
    for name in cone:
        for bits in cells[name]["connections"].values():
            nets.update(bit for bit in bits if not isinstance(bit, str))
    for net in sorted(nets):
        lines.append(f"  wire n{net};")
    for net, (label, bit, invert) in sorted(leaves.items()):
        if net in seen_nets:
            lines.append(f"  assign n{net} = {'~' if invert else ''}{label}[{bit}];")
    for name in cone:
        cell = cells[name]
        pins = ", ".join(f".{port}({net_name(single_bit(name, cell, port))})"
                         for port in sorted(cell["connections"]))
        lines.append(f"  {cell['type']} \\{name} ({pins});")
    for bit, net in sorted(sink_nets.items()):
        lines.append(f"  assign estimate_2[{bit}] = {net_name(net)};")
    lines.append("endmodule")
    with open(cone_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"cone: {len(cone)} cells from {len(leaf_counts['estimate_1'])} of 32 estimate[1] "
          f"and {len(leaf_counts['kept_add'])} of 24 kept_add register bits "
          f"to 32 estimate[2] D pins")


if __name__ == "__main__":
    main()
