#!/usr/bin/env python3
# ============================================================================
# design_file.py : design file of a patched source tree
# ============================================================================

import json
import sys

# Paths in a design file count from the project's root, so the tree's own
# file is copied with every path moved into the tree.
tree, output = sys.argv[1], sys.argv[2]
with open(f"{tree}/design.json") as stream:
    design = json.load(stream)


def moved(path):
    return f"{tree}/{path}"


for key in ("files", "inc"):
    design[key] = [moved(path) for path in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
