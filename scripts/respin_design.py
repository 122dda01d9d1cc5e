"""Writes design_respin.json beside the patched copy's design.json, with every path that exists in
the copy moved under the copy's final folder, because the sign-off command reads a design's files,
and runs the bench, from the project root.

The testbench reads its case files by a path from the folder that it runs in ("tests/cases/").
Run from the project root, the patched copy's bench would read the base revision's cases, whose
expected words and STATUS differ from the patched model's. In the copy's testbench files that
path is therefore moved under the copy's final folder too.

usage: respin_design.py COPY FINAL
  COPY   the folder that the copy is written in (for example build/respin.new)
  FINAL  the folder that it is moved to afterwards (for example build/respin)
Stops with an error if a testbench file names no case folder or still names the root's after the
change."""

import glob
import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
root, final = sys.argv[1], sys.argv[2].rstrip("/")
CASES = '"tests/cases/"'


def rooted(value):
    if isinstance(value, list):
        return [rooted(item) for item in value]
    if isinstance(value, dict):
        return {key: rooted(item) for key, item in value.items()}
    if isinstance(value, str) and "/" in value and os.path.exists(os.path.join(root, value)):
        return os.path.join(final, value)
    return value


with open(os.path.join(root, "design.json")) as source:
    design = json.load(source)

benches = [os.path.join(root, path) for path in design["bench"]["files"]]
moved = 0
for bench in benches:
    with open(bench) as source:
        text = source.read()
    count = text.count(CASES)
    if count:
        text = text.replace(CASES, f'"{final}/tests/cases/"')
        with open(bench, "w") as target:
            target.write(text)
        moved += count
        print(f"respin_design: {bench}: {count} case paths moved under {final}/tests/cases/")
if moved == 0:
    sys.exit(f"respin_design: no testbench file names {CASES}; the copy's bench would read cases from an unknown folder")
for bench in benches:
    with open(bench) as source:
        if CASES in source.read():
            sys.exit(f"respin_design: {bench} still names {CASES}")

with open(os.path.join(root, "design_respin.json"), "w") as target:
    json.dump(rooted(design), target, indent=2)
    target.write("\n")
