#!/usr/bin/env python3
# ======================================================================
# abstract_outline.py    Obstructions of the abstract cut to the L outline
# ======================================================================

# The abstract is written with the die's bounding box obstructed on
# every layer, the neighbour's notch included. Its obstructions are cut
# to the die polygon so that the notch stays free. The kit defines no
# OVERLAP layer, so SIZE stays the bounding box.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import clip, die_polygon, slabs

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
parser.add_argument("--def", dest="def_file", required=True, help="DEF the abstract was written from")
args = parser.parse_args()

units, points = die_polygon(open(args.def_file).read())
pieces = slabs(points)

lines = open(args.lef).read().splitlines()
output = []
in_obstructions = False
cut = 0
for line in lines:
    stripped = line.strip()
    if stripped == "OBS":
        in_obstructions = True
    elif in_obstructions and stripped == "END":
        in_obstructions = False
    elif in_obstructions and stripped.startswith("RECT"):
        words = stripped.replace(";", " ").split()
        if len(words) != 5:
            sys.exit(f"abstract_outline.py: unreadable obstruction {stripped!r}")
        rectangle = tuple(round(float(value) * units) for value in words[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        parts = clip(rectangle, pieces)
        if parts != [rectangle]:
            cut += 1
        for part in parts:
            output.append(indent + "RECT  " + " ".join(f"{value / units:g}" for value in part) + " ;")
        continue
    elif in_obstructions and stripped.startswith("POLYGON"):
        sys.exit("abstract_outline.py: obstruction polygons are not cut")
    output.append(line)

with open(args.lef, "w") as handle:
    handle.write("\n".join(output) + "\n")
print(f"abstract_outline.py: {cut} obstructions cut to {len(pieces)} outline rectangles")
