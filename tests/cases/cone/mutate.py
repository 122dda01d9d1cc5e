#!/usr/bin/env python3
"""Copy a flat netlist with one gate in front of u_merge.estimate[79] swapped for its dual."""

import re
import sys

DUAL = {
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_nand3_1": "sg13g2_nor3_1",
    "sg13g2_nor3_1": "sg13g2_nand3_1",
    "sg13g2_and2_1": "sg13g2_or2_1",
    "sg13g2_or2_1": "sg13g2_and2_1",
}
OUTPUT_PINS = {"X", "Y"}
SINK = re.compile(r"^u_merge/estimate\[79\]\$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate.py NETLIST.v MUTANT.v")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    # instances and the gate behind each net
    instances = {}
    drivers = {}
    sink_net = None
    for match in re.finditer(r"[^;]*;", text):
        instance = INSTANCE.match(match.group(0)[:-1])
        if not instance:
            continue
        cell, name, body = instance.groups()
        name = name.lstrip("\\")
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match.start() + instance.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
        if SINK.match(name) and "D" in pins:
            sink_net = pins["D"]
    if sink_net is None:
        sys.exit("mutate: no estimate[79] register in the netlist")

    # first gate with a dual, nearest the register
    queue = [sink_net]
    visited = set()
    while queue:
        net = queue.pop(0)
        name = drivers.get(net)
        if name is None or name in visited:
            continue
        visited.add(name)
        cell, pins, start = instances[name]
        if cell in DUAL:
            mutant = text[:start] + DUAL[cell] + text[start + len(cell):]
            with open(sys.argv[2], "w") as handle:
                handle.write(mutant)
            print(f"mutate: {name} {cell} -> {DUAL[cell]}")
            return
        queue.extend(net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS)
    sys.exit("mutate: no gate with a dual in front of estimate[79]")


if __name__ == "__main__":
    main()
