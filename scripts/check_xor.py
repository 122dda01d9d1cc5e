#!/usr/bin/env python3
# XOR of two GDS files on every layer outside the metal stack, in deep mode
# usage: check_xor.py BASE_GDS RESPIN_GDS [--top CELL] [--threads N]

import argparse
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as db

SHOWN_PER_LAYER = 5


def fail(message):
    print(f"FAIL xor: {message}")
    sys.exit(1)


def metal_stack(map_path):
    numbers = {}
    with open(map_path) as stream:
        for line in stream:
            match = re.match(r"((?:Top)?(?:Metal|Via)\d)\s+\S+\s+(\d+)\s+(\d+)", line)
            if match:
                numbers.setdefault(int(match.group(2)), match.group(1))
    return numbers


def kit_layers(lyp_path):
    names = {}
    for properties in ET.parse(lyp_path).getroot().iter("properties"):
        match = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = properties.findtext("name")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("respin")
parser.add_argument("--top")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

# Kit layer tables
tech = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
map_path = os.path.join(tech, "sg13g2.map")
lyp_path = os.path.join(tech, "sg13g2.lyp")
try:
    metals = metal_stack(map_path)
    names = kit_layers(lyp_path)
except (OSError, ET.ParseError) as error:
    fail(f"layer tables not read: {error}")
if "Metal1" not in metals.values():
    fail(f"no Metal1 in {map_path}")
front = {key: name for key, name in names.items() if key[0] not in metals}
if not front:
    fail(f"no layer outside the metal stack in {lyp_path}")
stack = ", ".join(f"{name} ({number})" for number, name in sorted(metals.items(), key=lambda item: item[1]))
print(f"xor: not compared, the metal stack of {os.path.basename(map_path)}: {stack}")
print(f"xor: compared, the other {len(front)} layers of {os.path.basename(lyp_path)} and any layer it does not list")

# Layouts
start = time.time()
base, base_top = read_layout(args.base, args.top)
respin, respin_top = read_layout(args.respin, args.top)
print(f"xor: base {args.base} ({base_top.name}), respin {args.respin} ({respin_top.name}), "
      f"read in {time.time() - start:.1f} s")
if abs(base.dbu - respin.dbu) > 1e-9:
    fail(f"database units differ ({base.dbu} and {respin.dbu} um)")

# XOR per layer
# The store keeps both layouts with their hierarchy, so a cell that is the same in both is worked
# once. Counts are flat, as placed, of the polygons after the store has split the large ones.
start = time.time()
store = db.DeepShapeStore()
store.threads = args.threads
layers = sorted(set((info.layer, info.datatype) for layout in (base, respin)
                    for info in map(layout.get_info, layout.layer_indexes())
                    if info.layer not in metals))
print(f"{'layer':<22}{'gds':>8}{'base':>12}{'respin':>12}{'differ':>9}")
compared = 0
base_total = 0
failed = 0
labels = []
for key in layers:
    info = db.LayerInfo(*key)
    name = names.get(key, "not in the kit table")
    base_region = db.Region(base_top.begin_shapes_rec(base.layer(info)), store)
    respin_region = db.Region(respin_top.begin_shapes_rec(respin.layer(info)), store)
    if base_region.is_empty() and respin_region.is_empty():
        labels.append(f"{name} {key[0]}/{key[1]}")
        continue
    difference = base_region ^ respin_region
    compared += 1
    base_total += base_region.count()
    print(f"{name:<22}{key[0]:>4}/{key[1]:<3}{base_region.count():>12}{respin_region.count():>12}"
          f"{difference.count():>9}")
    if difference.is_empty():
        continue
    failed += difference.count()
    for polygon in itertools.islice(difference.each(), SHOWN_PER_LAYER):
        box = polygon.bbox()
        print(f"    at ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) to "
              f"({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um")
    sys.stdout.flush()

if labels:
    print(f"xor: no polygons (labels only), not compared: {', '.join(labels)}")
print(f"xor: {compared} layers compared in {time.time() - start:.1f} s on {args.threads} threads")
if base_total == 0:
    fail(f"no shape below Metal1 in {args.base}")
if failed:
    fail(f"{failed} differing shapes below Metal1")
print(f"PASS xor: no difference below Metal1 on {compared} layers")
