#!/usr/bin/env python3
# ======================================================================
# pin_table.py    Port groups along each die edge, as tables
# ======================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline import die_polygon

parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True, help="pin report of the pin placement stage")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for its outline")
args = parser.parse_args()

units, points = die_polygon(open(args.def_file).read())
corners = [(x / units, y / units) for x, y in points]
width = max(x for x, _ in corners)
height = max(y for _, y in corners)
notch_x = min(x for x, y in corners if 0 < x < width)

EDGES = [
    ("South edge", "x", "west to east"),
    ("West edge", "y", "south to north"),
    ("Notch inner edge", "y", "south to north"),
]
TOLERANCE = 0.5


def edge_of(x, y):
    if abs(y) < TOLERANCE:
        return "South edge"
    if abs(x) < TOLERANCE:
        return "West edge"
    if abs(x - notch_x) < TOLERANCE:
        return "Notch inner edge"
    return None


pins = {name: [] for name, _, _ in EDGES}
for line in open(args.pins):
    fields = line.split()
    if len(fields) != 3:
        sys.exit(f"pin_table.py: unreadable line {line!r}")
    name, x, y = fields[0], float(fields[1]), float(fields[2])
    if name in ("VDD", "VSS"):
        continue
    edge = edge_of(x, y)
    if edge is None:
        sys.exit(f"pin_table.py: {name} at ({x}, {y}) is on no signal edge")
    pins[edge].append((name, x, y))


def bits_text(bits):
    """Bit numbers as ranges, high first: [7:4], [2]."""
    if not bits:
        return ""
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous + 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in reversed(runs))


for edge, axis, direction in EDGES:
    entries = sorted(pins[edge], key=lambda pin: pin[1] if axis == "x" else pin[2])
    runs = []
    for name, x, y in entries:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        group, bit = (match[1], int(match[2])) if match else (name, None)
        position = x if axis == "x" else y
        if runs and runs[-1]["group"] == group:
            runs[-1]["last"] = position
            runs[-1]["count"] += 1
        else:
            runs.append({"group": group, "first": position, "last": position, "count": 1, "bits": []})
        if bit is not None:
            runs[-1]["bits"].append(bit)

    fixed = {"South edge": "y = 0", "West edge": "x = 0", "Notch inner edge": f"x = {notch_x:.3f}"}[edge]
    header = ("Port group", "Pins", f"{axis} from, um", f"{axis} to, um")
    rows = [(run["group"] + bits_text(run["bits"]), str(run["count"]),
             f"{run['first']:.3f}", f"{run['last']:.3f}") for run in runs]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    print(f"{edge} ({fixed}), {len(entries)} pins, {direction}:")
    print()
    print(rule)
    print("  ".join(text.ljust(w) for text, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(w) for text, w in zip(row, widths)).rstrip())
    print(rule)
    print()
