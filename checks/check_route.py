#!/usr/bin/env python3
# ======================================================================
# check_route.py    Routed slack, violations and opens against pending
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
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for its ports and outline")
args = parser.parse_args()

# A marker between a port and the die's notch is the router's own: it
# takes the area outside the L for an obstruction, which a port on the
# notch's inner edge touches by construction. Sign-off's routing check
# does not count these. They are counted apart, and fail unless the
# pending list names them under this check's own key.
NOTCH_KEY = "router_notch_markers"
NOTCH_TOLERANCE = 0.002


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


def read_outline(path):
    ports = set()
    polygon = None
    units = None
    try:
        with open(path) as handle:
            section = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    polygon = [(int(x) / units, int(y) / units) for x, y in points]
                elif words[0] == "PINS":
                    section = "PINS"
                elif words[0] == "END" and words[1:2] == ["PINS"]:
                    break
                elif section == "PINS" and words[0] == "-":
                    ports.add(words[1].replace("\\", ""))
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    if not polygon or not ports:
        fail_to_read(f"{path}: no DIEAREA or no PINS")
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        polygon = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return ports, polygon


def notch_edges(polygon):
    xs = [x for x, y in polygon]
    ys = [y for x, y in polygon]
    edges = []
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and x0 not in (min(xs), max(xs)):
            edges.append(("x", x0, min(y0, y1), max(y0, y1)))
        if y0 == y1 and y0 not in (min(ys), max(ys)):
            edges.append(("y", y0, min(x0, x1), max(x0, x1)))
    return edges


def at_notch(sources, box, ports, edges):
    nets = re.findall(r"net:(\S+)", sources)
    if len(nets) != 1 or nets[0] not in ports or not re.search(r"obstruction:\s*$", sources):
        return False
    x0, y0, x1, y1 = box
    for axis, at, low, high in edges:
        if axis == "x" and abs(x0 - at) <= NOTCH_TOLERANCE and abs(x1 - at) <= NOTCH_TOLERANCE \
                and low <= y0 and y1 <= high:
            return True
        if axis == "y" and abs(y0 - at) <= NOTCH_TOLERANCE and abs(y1 - at) <= NOTCH_TOLERANCE \
                and low <= x0 and x1 <= high:
            return True
    return False


def read_violations(path, ports, edges):
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    found = re.findall(r"violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = \(([\d.-]+), ([\d.-]+)\) - "
                       r"\(([\d.-]+), ([\d.-]+)\) on Layer (\S+)", text)
    if len(found) != text.count("violation type:"):
        fail_to_read(f"{path}: {text.count('violation type:')} violations, {len(found)} read")
    counted = Counter()
    notch = Counter()
    for kind, sources, x0, y0, x1, y1, layer in found:
        box = tuple(float(value) for value in (x0, y0, x1, y1))
        key = (kind.replace(" ", ""), layer)
        if at_notch(sources, box, ports, edges):
            notch[key] += 1
        else:
            counted[key] += 1
    return counted, notch


pending = read_pending(args.pending)
func = read_figures(args.func)
shift = read_figures(args.shift)
ports, polygon = read_outline(args.def_file)
violations, notch_markers = read_violations(args.violations, ports, notch_edges(polygon))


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
marker_count = sum(violations.values()) + sum(notch_markers.values())
if func["router violations"] != marker_count:
    fail_to_read(f"report counts {func['router violations']} violations, the file holds {marker_count}")
if func["unrouted nets"] > 0:
    misses.append(("routing:opens", f"{func['unrouted nets']} unrouted nets"))
for (kind, layer), count in sorted(violations.items()):
    misses.append((f"routing:rules/{kind}/{layer}", f"{count} router violations"))

for (kind, layer), count in sorted(notch_markers.items()):
    print(f"NOTCH    {kind} on {layer}: {count} markers between a port and the notch edge")
if notch_markers:
    misses.append((NOTCH_KEY, f"{sum(notch_markers.values())} router markers at the notch edge"))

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
      f"{sum(violations.values())} router violations and {sum(notch_markers.values())} at the notch, "
      f"{func['unrouted nets']} unrouted nets")
print(f"{len(misses) - failed} listed, {failed} not listed")
sys.exit(1 if failed else 0)
