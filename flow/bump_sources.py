#!/usr/bin/env python3
# ======================================================================
# bump_sources.py    Supply feed points under the bump pads
# ======================================================================

import argparse
import re
import sys

# Bump map that the slice is placed on: each rail on a 50 um grid, the
# ground bumps offset by half a pitch in both directions
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
FIRST_BUMP = {"VDD": (10.0, 10.0), "VSS": (35.0, 35.0)}

# Feed points along each strap under a pad, from its centre
POINT_OFFSETS = (-6.0, 0.0, 6.0)

STRAP_LAYER = "M9"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--check", help="fail unless this TOML file holds the same points")
arguments = parser.parse_args()

units = None
outline = None
straps = {"VDD": [], "VSS": []}
net = None
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            outline = list(zip(numbers[0::2], numbers[1::2]))
        elif re.match(r"\s+- (VDD|VSS) ", line):
            net = line.split()[1]
        elif line.startswith("END SPECIALNETS"):
            net = None
        elif net:
            match = re.search(rf"{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                width, x0, y0, x1, y1 = (int(value) for value in match.groups())
                if x0 != x1:
                    sys.exit(f"bump_sources.py: {STRAP_LAYER} strap at y {y0} is not vertical")
                straps[net].append((x0 / units, y0 / units, y1 / units, width / units))

if units is None or outline is None:
    sys.exit("bump_sources.py: no UNITS or DIEAREA in the DEF")
for name, found in straps.items():
    if not found:
        sys.exit(f"bump_sources.py: no {STRAP_LAYER} straps on {name}")

outline = [(x / units, y / units) for x, y in outline]
die_x = max(x for x, _ in outline)
die_y = max(y for _, y in outline)


def inside_outline(x, y):
    # Even-odd test against the outline polygon
    crossings = 0
    for index, (x0, y0) in enumerate(outline):
        x1, y1 = outline[(index + 1) % len(outline)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def pad_inside(x, y):
    half = PAD_SIZE / 2
    return all(inside_outline(x + dx, y + dy) for dx in (-half, half) for dy in (-half, half))


lines = []
for name in ("VDD", "VSS"):
    points = []
    first_x, first_y = FIRST_BUMP[name]
    bumps = 0
    column = 0
    while first_x + column * BUMP_PITCH < die_x:
        row = 0
        while first_y + row * BUMP_PITCH < die_y:
            bump_x = first_x + column * BUMP_PITCH
            bump_y = first_y + row * BUMP_PITCH
            row += 1
            if not pad_inside(bump_x, bump_y):
                continue
            bumps += 1
            for x, y0, y1, width in straps[name]:
                if abs(x - bump_x) > PAD_SIZE / 2 - width / 2:
                    continue
                for offset in POINT_OFFSETS:
                    y = bump_y + offset
                    if y0 <= y <= y1:
                        points.append(f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]')
        column += 1
    lines.append(f"# {name}: {bumps} bumps, {len(points)} points")
    lines.append(f"sources.{name} = [")
    lines.extend(f"    {point}," for point in points)
    lines.append("]")

text = "\n".join(lines) + "\n"
if arguments.check:
    with open(arguments.check) as handle:
        if text not in handle.read():
            sys.exit(f"bump_sources.py: the feed points in {arguments.check} differ from the layout's")
    print(f"feed points in {arguments.check} match the layout")
else:
    sys.stdout.write(text)
