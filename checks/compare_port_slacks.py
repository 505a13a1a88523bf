#!/usr/bin/env python3
# ======================================================================
# compare_port_slacks.py    Delivered against project constraints, by port group
# ======================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--project", required=True, help="port slacks with the project constraints")
parser.add_argument("--delivered", required=True, help="port slacks with the delivered constraints")
parser.add_argument("--log", action="append", default=[], help="session log, read for objects not found")
parser.add_argument("--label", required=True, help="mode and corner, for the report")
parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
args = parser.parse_args()

failures = []


def read_slacks(path):
    """{(credit, group): {check: (slack, port)}} with the worst slack of each group."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"ERROR  {path}: {error.strerror}")
    groups = {}
    ports = set()
    for line in lines:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("crpr", "plain"):
            sys.exit(f"ERROR  {path}: unreadable line {line!r}")
        credit, port, direction, setup, hold = fields
        ports.add(port)
        group = re.sub(r"\[\d+\]$", "", port)
        entry = groups.setdefault((credit, group), {"direction": direction})
        for check, text in (("setup", setup), ("hold", hold)):
            try:
                slack = float(text)
            except ValueError:
                sys.exit(f"ERROR  {path}: unreadable slack {text!r} of {port}")
            if abs(slack) >= 1e29:
                slack = None
            if check not in entry or (slack is not None and (entry[check][0] is None or slack < entry[check][0])):
                entry[check] = (slack, port)
    if not groups:
        sys.exit(f"ERROR  {path}: no port")
    return groups, ports


project, project_ports = read_slacks(args.project)
delivered, delivered_ports = read_slacks(args.delivered)

for port in sorted(project_ports ^ delivered_ports):
    failures.append(f"port {port} timed with one set of constraints only")

# An object that matches nothing leaves a warning in the session log
for path in args.log:
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"ERROR  {path}: {error.strerror}")
    for line in text.splitlines():
        if re.search(r"\bnot found\b|matched no|no (ports|pins|clocks|cells|nets) matched", line):
            failures.append(f"{path}: {line.strip()}")


def text(value):
    return "untimed" if value is None else f"{value:.1f}"


print(f"Port slacks, {args.label}, ps (worst of each group; project slack as timed, with")
print("reconvergence credit, and both without it)")
print()
print(f"{'group':<16} {'dir':<6} {'check':<6} {'timed':>8} {'project':>8} {'delivered':>9} {'diff':>6}  worst port")
for key in sorted(k for k in project if k[0] == "plain"):
    group = key[1]
    entry = project[key]
    other = delivered.get(key)
    if other is None:
        failures.append(f"group {group} missing from the delivered constraints")
        continue
    for check in ("setup", "hold"):
        timed = project[("crpr", group)][check][0]
        mine, port = entry[check]
        theirs = other[check][0]
        if (mine is None) != (theirs is None):
            failures.append(f"{group} {check}: {text(mine)} against {text(theirs)}")
            difference = "-"
        elif mine is None:
            difference = "-"
        else:
            difference = f"{theirs - mine:.1f}"
            if abs(theirs - mine) > args.tolerance:
                failures.append(f"{group} {check}: project {mine:.3f}, delivered {theirs:.3f} ps")
        print(f"{group:<16} {entry['direction']:<6} {check:<6} {text(timed):>8} {text(mine):>8} "
              f"{text(theirs):>9} {difference:>6}  {port}")

print()
for failure in failures:
    print(f"FAIL   {failure}")
print(f"{'FAIL' if failures else 'PASS'}   {args.label}: {len(failures)} differences over "
      f"{args.tolerance:g} ps or unmatched objects")
sys.exit(1 if failures else 0)
