"""Writes design_respin.json beside the patched copy's design.json, with every path that exists in
the copy moved under it, because the sign-off command reads a design's files from the project root."""

import json
import os
import sys

root = sys.argv[1]


def rooted(value):
    if isinstance(value, list):
        return [rooted(item) for item in value]
    if isinstance(value, dict):
        return {key: rooted(item) for key, item in value.items()}
    if isinstance(value, str) and "/" in value and os.path.exists(os.path.join(root, value)):
        return os.path.join(root, value)
    return value


with open(os.path.join(root, "design.json")) as source:
    design = json.load(source)
with open(os.path.join(root, "design_respin.json"), "w") as target:
    json.dump(rooted(design), target, indent=2)
    target.write("\n")
