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


def read_violations(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail_to_read(f"{path}: {error.strerror}")
    found = re.findall(r"violation type: (.+)\n\s*srcs:.*\n\s*bbox = .* on Layer (\S+)", text)
    if len(found) != text.count("violation type:"):
        fail_to_read(f"{path}: {text.count('violation type:')} violations, {len(found)} read")
    return Counter((kind.replace(" ", ""), layer) for kind, layer in found)


pending = read_pending(args.pending)
func = read_figures(args.func)
shift = read_figures(args.shift)
violations = read_violations(args.violations)


def listed(item):
    key = f"{LEVEL}:{item}"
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
if func["router violations"] != sum(violations.values()):
    fail_to_read(f"report counts {func['router violations']} violations, the file holds {sum(violations.values())}")
if func["unrouted nets"] > 0:
    misses.append(("routing:opens", f"{func['unrouted nets']} unrouted nets"))
for (kind, layer), count in sorted(violations.items()):
    misses.append((f"routing:rules/{kind}/{layer}", f"{count} router violations"))

failed = 0
for item, figure in misses:
    if listed(item):
        print(f"PENDING  {LEVEL}:{item}  {figure}")
    else:
        print(f"FAIL     {LEVEL}:{item}  {figure}")
        failed += 1
print(f"setup {func[('setup', 'ss')]:.1f} ps, hold {func[('hold', 'ss')]:.1f} / {func[('hold', 'ff')]:.1f} ps (SS / FF), "
      f"shift hold {shift[('hold', 'ss')]:.1f} / {shift[('hold', 'ff')]:.1f} ps, "
      f"{func['router violations']} router violations, {func['unrouted nets']} unrouted nets")
print(f"{len(misses) - failed} listed, {failed} not listed")
sys.exit(1 if failed else 0)
