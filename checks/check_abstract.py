#!/usr/bin/env python3
# ======================================================================
# check_abstract.py    Pins and outline of the abstract against the DEF
# ======================================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from outline import clip, die_polygon, slabs

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF the abstract was written from")
args = parser.parse_args()


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"ERROR  {path}: {error.strerror}")


# ----------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------

def_text = read(args.def_file)
units, die_points = die_polygon(def_text)

pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M)
if not pins_section:
    sys.exit(f"ERROR  {args.def_file}: no PINS section")

def_pins = {}
for block in re.split(r"\n\s*- ", "\n" + pins_section[1])[1:]:
    name = block.split()[0]
    direction = re.search(r"\+ DIRECTION (\w+)", block)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
    if not direction or not place:
        sys.exit(f"ERROR  {args.def_file}: pin {name} has no direction or place")
    origin_x, origin_y, orient = int(place[1]), int(place[2]), place[3]
    if orient != "N":
        sys.exit(f"ERROR  {args.def_file}: pin {name} has orientation {orient}, which this check does not turn")
    shapes = Counter()
    for layer, xa, ya, xb, yb in re.findall(
            r"\+ LAYER (\S+)(?:\s+\+ \w+ \d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
        shapes[(layer, origin_x + int(xa), origin_y + int(ya), origin_x + int(xb), origin_y + int(yb))] += 1
    if not shapes:
        sys.exit(f"ERROR  {args.def_file}: pin {name} has no shape")
    def_pins[name] = {"direction": direction[1], "shapes": shapes}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

lef_text = read(args.lef)
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", lef_text, re.S | re.M)
if not macro:
    sys.exit(f"ERROR  {args.lef}: no MACRO")
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro[2])
origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+) ;", macro[2])


def to_dbu(text):
    return round(float(text) * units)


lef_pins = {}
for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", macro[2], re.S | re.M):
    direction = re.search(r"DIRECTION (\w+) ;", body)
    shapes = Counter()
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                sys.exit(f"ERROR  {args.lef}: pin {name} has a rectangle before any layer")
            values = [to_dbu(value) for value in words[1:5] if not value.startswith("MASK")]
            shapes[(layer, *values)] += 1
        elif words[0] == "POLYGON":
            sys.exit(f"ERROR  {args.lef}: pin {name} has a polygon, which this check does not read")
    lef_pins[name] = {"direction": direction[1] if direction else None, "shapes": shapes}

# Obstructions, which must leave the notch free
obstructions = []
obstruction_text = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro[2], re.S | re.M)
if obstruction_text:
    for line in obstruction_text[1].splitlines():
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            obstructions.append((layer, *(to_dbu(value) for value in words[1:5])))
        elif words and words[0] == "POLYGON":
            sys.exit(f"ERROR  {args.lef}: an obstruction polygon, which this check does not read")

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

failures = []
pieces = slabs(die_points)


def area(rectangle):
    x0, y0, x1, y1 = rectangle
    return (x1 - x0) * (y1 - y0)


outside = [shape for shape in obstructions
           if sum(area(part) for part in clip(shape[1:], pieces)) != area(shape[1:])]
for layer, *rectangle in outside[:10]:
    failures.append(f"obstruction on {layer} {rectangle} reaches outside the die outline")
if len(outside) > 10:
    failures.append(f"{len(outside) - 10} more obstructions outside the die outline")
die_x = [x for x, _ in die_points]
die_y = [y for _, y in die_points]
if not size or (to_dbu(size[1]), to_dbu(size[2])) != (max(die_x) - min(die_x), max(die_y) - min(die_y)):
    failures.append(f"abstract size {size[0] if size else 'missing'} differs from the die box")
if origin and (to_dbu(origin[1]), to_dbu(origin[2])) != (-min(die_x), -min(die_y)):
    failures.append(f"abstract origin {origin[0]} differs from the die's")

for name in sorted(set(def_pins) ^ set(lef_pins)):
    where = "DEF" if name in def_pins else "abstract"
    failures.append(f"pin {name} only in the {where}")

# Die edges, as (fixed coordinate, axis, low, high)
edges = []
for (xa, ya), (xb, yb) in zip(die_points, die_points[1:] + die_points[:1]):
    if xa == xb:
        edges.append(("x", xa, min(ya, yb), max(ya, yb)))
    else:
        edges.append(("y", ya, min(xa, xb), max(xa, xb)))


def edge_of(shape):
    """Index of the die edge that the shape touches, or None."""
    _, xa, ya, xb, yb = shape
    for index, (axis, fixed, low, high) in enumerate(edges):
        if axis == "x" and xa <= fixed <= xb and low <= (ya + yb) / 2 <= high:
            return index
        if axis == "y" and ya <= fixed <= yb and low <= (xa + xb) / 2 <= high:
            return index
    return None


signal_count = 0
supply_count = 0
for name in sorted(set(def_pins) & set(lef_pins)):
    routed = def_pins[name]
    abstract = lef_pins[name]
    if routed["direction"] != abstract["direction"]:
        failures.append(f"pin {name}: direction {abstract['direction']} against {routed['direction']}")
    if name in ("VDD", "VSS"):
        # The abstract may add the grid's other layers; every DEF shape must be in it.
        missing = routed["shapes"] - abstract["shapes"]
        if missing:
            failures.append(f"pin {name}: {sum(missing.values())} DEF shapes missing from the abstract, "
                            f"first {min(missing)}")
        supply_count += 1
        continue
    signal_count += 1
    if routed["shapes"] != abstract["shapes"]:
        failures.append(f"pin {name}: shapes {sorted(abstract['shapes'])} against {sorted(routed['shapes'])}")
        continue
    for shape in abstract["shapes"]:
        if edge_of(shape) is None:
            failures.append(f"pin {name}: shape {shape} touches no edge of the die")

print(f"{signal_count} signal pins compared by name, direction, layer and rectangle, "
      f"and held to the die edges; {supply_count} supply pins by their DEF shapes; "
      f"{len(obstructions)} obstructions held to the die outline")
for failure in failures:
    print(f"FAIL   {failure}")
print(f"{'FAIL' if failures else 'PASS'}   abstract: {len(failures)} differences")
sys.exit(1 if failures else 0)
