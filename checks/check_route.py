#!/usr/bin/env python3
# ======================================================================
# check_route.py    Routed slack, violations, opens and outline against pending
# ======================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

LEVEL = "tssb_slice"

parser = argparse.ArgumentParser()
parser.add_argument("--func", required=True, help="stage report of the routed layout, functional mode")
parser.add_argument("--shift", required=True, help="stage report of the routed layout, scan shift")
parser.add_argument("--violations", required=True, help="router violation report")
parser.add_argument("--pending", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for its outline and wires")
args = parser.parse_args()

def fail_to_read(message):
    print(f"ERROR  {message}")
    sys.exit(2)


def read_figures(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    figures = {}
    for line in text.splitlines():
        match = re.match(r"(setup|hold) wns (ss|ff)\s+(-?\d+(?:\.\d+)?) ps$", line)
        if match:
            figures[(match[1], match[2])] = float(match[3])
        match = re.match(r"(router violations|unrouted nets)\s+(\d+)$", line)
        if match:
            figures[match[1]] = int(match[2])
    return figures


def read_pending(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    keys = []
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def read_die_and_wires(path):
    """Die polygon and every routed point of the DEF's nets, in DEF units."""
    polygon = None
    points = []
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    area = re.search(r"^DIEAREA(.*?);", text, re.M)
    if area:
        polygon = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if polygon and len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        polygon = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    sections = re.findall(r"^(?:SPECIAL)?NETS\s+\d+\s*;(.*?)^END (?:SPECIAL)?NETS", text, re.S | re.M)
    if not polygon or len(sections) != 2:
        fail_to_read(f"{path}: no DIEAREA, or not both NETS and SPECIALNETS")

    # Wiring of each net statement "- NAME ... ;" from its first shape on.
    # A patch (RECT with four numbers) is relative to the point before
    # it, and * repeats a coordinate of that point.
    shape_start = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|RECT|POLYGON|VIA)\b")
    shape_part = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON)\s+([A-Za-z]\w*)"
                            r"|\bRECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
                            r"|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for section in sections:
        for statement in section.split(";"):
            name = re.match(r"\s*-\s+(\S+)", statement)
            start = shape_start.search(statement)
            if not name or not start:
                continue
            last = None
            layer = None
            for match in shape_part.finditer(statement, start.start()):
                if match[1]:
                    layer = match[1]
                elif match[2]:
                    if last is None:
                        fail_to_read(f"{path}: net {name[1]} has a patch before any point")
                    x0, y0, x1, y1 = (int(value) for value in match.group(2, 3, 4, 5))
                    for dx, dy in ((x0, y0), (x0, y1), (x1, y0), (x1, y1)):
                        points.append((name[1], layer, last[0] + dx, last[1] + dy))
                else:
                    if last is None and "*" in match.group(6, 7):
                        fail_to_read(f"{path}: net {name[1]} starts with a repeated coordinate")
                    x = last[0] if match[6] == "*" else int(match[6])
                    y = last[1] if match[7] == "*" else int(match[7])
                    last = (x, y)
                    points.append((name[1], layer, x, y))
    if not points:
        fail_to_read(f"{path}: no routed wires")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail_to_read(f"{path}: no UNITS")
    return polygon, points, float(units[1])


def inside(polygon, x, y):
    """Point in a rectilinear polygon, its boundary counted inside."""
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
            return True
        if x0 == x1 and x < x0 and min(y0, y1) <= y < max(y0, y1):
            crossings += 1
    return crossings % 2 == 1


def read_violations(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    found = re.findall(r"violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([\d.-]+), ([\d.-]+)\) - "
                       r"\(([\d.-]+), ([\d.-]+)\) on Layer (\S+)", text)
    if len(found) != text.count("violation type:"):
        fail_to_read(f"{path}: {text.count('violation type:')} violations, {len(found)} read")
    counted = Counter()
    for kind, sources, x0, y0, x1, y1, layer in found:
        counted[(kind.replace(" ", ""), layer)] += 1
    return counted


pending = read_pending(args.pending)
func = read_figures(args.func)
shift = read_figures(args.shift)
polygon, wire_points, units = read_die_and_wires(args.def_file)
violations = read_violations(args.violations)


def listed(item):
    key = item if ":" not in item else f"{LEVEL}:{item}"
    return any(fnmatch.fnmatchcase(key, row) for row in pending)


# Each miss becomes the item that sign-off would name
misses = []
for mode, figures in (("func", func), ("shift", shift)):
    wanted = [("setup", "ss"), ("hold", "ss"), ("hold", "ff")]
    for side, corner in wanted:
        if (side, corner) not in figures:
            fail_to_read(f"{mode} report has no {side} wns at {corner}")
        slack = figures[(side, corner)]
        if slack < 0:
            misses.append((f"slack:{side}/{mode}/{corner}", f"{slack:.1f} ps"))
for name in ("router violations", "unrouted nets"):
    if name not in func:
        fail_to_read(f"func report has no line '{name}'")
marker_count = sum(violations.values())
if func["router violations"] != marker_count:
    fail_to_read(f"report counts {func['router violations']} violations, the file holds {marker_count}")
if func["unrouted nets"] > 0:
    misses.append(("routing:opens", f"{func['unrouted nets']} unrouted nets"))
for (kind, layer), count in sorted(violations.items()):
    misses.append((f"routing:rules/{kind}/{layer}", f"{count} router violations"))

# Wire outside the L, such as in the notch's pin-layer strip
outside = [point for point in wire_points if not inside(polygon, point[2], point[3])]
for net, layer, x, y in outside[:5]:
    print(f"OUTSIDE  {net} on {layer} at ({x / units:.3f}, {y / units:.3f})")
if outside:
    nets = len({point[0] for point in outside})
    misses.append(("routing:outside_die", f"{len(outside)} wire points of {nets} nets outside the die"))

failed = 0
for item, figure in misses:
    name = item if ":" not in item else f"{LEVEL}:{item}"
    if listed(item):
        print(f"PENDING  {name}  {figure}")
    else:
        print(f"FAIL     {name}  {figure}")
        failed += 1
print(f"setup {func[('setup', 'ss')]:.1f} ps, hold {func[('hold', 'ss')]:.1f} / {func[('hold', 'ff')]:.1f} ps (SS / FF), "
      f"shift hold {shift[('hold', 'ss')]:.1f} / {shift[('hold', 'ff')]:.1f} ps, "
      f"{sum(violations.values())} router violations, {len(outside)} wire points outside the die, "
      f"{func['unrouted nets']} unrouted nets")
print(f"{len(misses) - failed} listed, {failed} not listed")
sys.exit(1 if failed else 0)
