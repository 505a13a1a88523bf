#!/usr/bin/env python3
# ======================================================================
# mark_cells.py    Marks new cells on a die-area layout picture
# ======================================================================

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Draws a mark on each new cell of a DEF over its die-area picture")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--picture", required=True)
parser.add_argument("--pattern", required=True, help="regular expression of the new cells' names")
parser.add_argument("--out", required=True)
parser.add_argument("--mark-um", type=float, default=1.2)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
# The die may be a polygon: its picture spans the bounding box
corners = re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA([^;]*);", text).group(1))
xs = [int(x) / units for x, _ in corners]
ys = [int(y) / units for _, y in corners]
die = [min(xs), min(ys), max(xs), max(ys)]
size = subprocess.run(["identify", "-format", "%w %h", arguments.picture], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())

pattern = re.compile(arguments.pattern)
marks = []
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", components, re.M):
    name, x, y = match.group(1), int(match.group(2)) / units, int(match.group(3)) / units
    if not pattern.search(name):
        continue
    left = (x - die[0]) / (die[2] - die[0]) * width
    top = height - (y - die[1]) / (die[3] - die[1]) * height
    step = arguments.mark_um / (die[2] - die[0]) * width
    marks.append(f"rectangle {left:.1f},{top - step:.1f} {left + step:.1f},{top:.1f}")
if not marks:
    sys.exit(f"mark_cells: no cell of {arguments.def_file} matches {arguments.pattern}")

subprocess.run(["convert", arguments.picture, "-fill", "red", "-stroke", "red", "-draw", " ".join(marks),
                arguments.out], check=True)
print(f"mark_cells: {len(marks)} cells marked")
