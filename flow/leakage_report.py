#!/usr/bin/env python3
# ======================================================================
# leakage_report.py    Vt mix and TT leakage before and after recovery
# ======================================================================

import argparse
import collections
import fnmatch
import gzip
import re
import sys

SLVT_LIMIT_PCT = 35.0
RVT_FLOOR_PCT = 30.0

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+(\S+)\s*\(")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
VT_NAMES = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
UNITS = {"1pW": 1e-12, "10pW": 1e-11, "100pW": 1e-10, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}


def fail(message):
    sys.exit(f"leakage_report.py: {message}")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Leakage of each cell in watts: the sum over its supply pins of the
# state-free leakage_power groups, or of the mean over states where a
# pin has none
def read_leakage(paths):
    leakage = {}
    for path in paths:
        unit = None
        cell = None
        depth = 0
        cell_depth = 0
        group = None
        by_pin = {}
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'leakage_power_unit\s*:\s*"?([0-9a-zA-Z]+)"?', text)
                if match:
                    if match.group(1) not in UNITS:
                        fail(f"{path}: unknown leakage unit {match.group(1)}")
                    unit = UNITS[match.group(1)]
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    by_pin = {}
                if cell is not None and re.match(r"leakage_power\s*\(", text):
                    group = {"value": None, "when": False, "pin": ""}
                    group_depth = depth
                if group is not None:
                    match = re.match(r"value\s*:\s*\"?([-0-9.eE+]+)", text)
                    if match:
                        group["value"] = float(match.group(1))
                    if text.startswith("when"):
                        group["when"] = True
                    match = re.match(r"related_pg_pin\s*:\s*\"?(\w+)", text)
                    if match:
                        group["pin"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if group is not None and depth <= group_depth:
                    if group["value"] is None:
                        fail(f"{path}: leakage group of {cell} without a value")
                    states, free = by_pin.setdefault(group["pin"], ([], []))
                    (states if group["when"] else free).append(group["value"])
                    group = None
                if cell is not None and depth <= cell_depth:
                    if unit is None:
                        fail(f"{path}: no leakage_power_unit before cell {cell}")
                    total = 0.0
                    for states, free in by_pin.values():
                        if free:
                            total += sum(free)
                        elif states:
                            total += sum(states) / len(states)
                    if by_pin:
                        leakage[cell] = total * unit
                    cell = None
        if unit is None:
            fail(f"{path}: no leakage_power_unit")
    return leakage


# Keys of the own checks in the pending list: a row under which nothing
# fails must go, as with the sign-off command's rows
PENDING_KEYS = ("vt_mix_rvt_share", "vt_mix_slvt_share")


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("#"):
                keys.add(text.split()[0])
    return keys


def is_flop(name):
    return re.match(r"(DFF|SDF)", name) is not None


# Instance names without escapes, as the database keeps them in a list
def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                cells[plain(match.group(3))] = match.group(1)
    if not cells:
        fail(f"no ASAP7 logic cells in {path}")
    return cells


def read_new_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{number}: expected an instance and its master")
            cells[plain(fields[0])] = fields[1]
    return cells


def figures(cells, leakage, only=lambda name: True):
    counts = collections.Counter()
    leak = collections.Counter()
    for name in cells.values():
        if not only(name):
            continue
        tag = CELL.match(f"{name} x (").group(2)
        if name not in leakage:
            fail(f"{name} has no TT leakage in the Liberty files given")
        counts[tag] += 1
        leak[tag] += leakage[name]
    return counts, leak


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="netlist of the routed layout")
parser.add_argument("--after", required=True, help="netlist after recovery")
parser.add_argument("--lib", action="append", required=True, help="TT Liberty file of the cells")
parser.add_argument("--pending", required=True, help="list of open items")
parser.add_argument("--out", required=True)
parser.add_argument("--new-cells", help="cells that a functional ECO marked as new, one "
                    "instance and master a line; the netlists may then differ by those "
                    "cells and by the logic that the ECO removed")
parser.add_argument("--new-groups", default="eco_* u_error_power_monitor_* clkbuf_monitor_*",
                    help="name patterns by which the new cells are reported")
args = parser.parse_args()

leakage = read_leakage(args.lib)
before = read_netlist(args.before)
after = read_netlist(args.after)

# Both netlists must hold the same instances, and a cell may change only
# its Vt. After a functional ECO, every instance of the later netlist
# alone must be marked new, and no register may be lost.
added = {}
removed = {}
if args.new_cells:
    marked = read_new_cells(args.new_cells)
    added = {name: cell for name, cell in after.items() if name not in before}
    removed = {name: cell for name, cell in before.items() if name not in after}
    unmarked = sorted(set(added) - set(marked))
    if unmarked:
        fail(f"{len(unmarked)} instances of {args.after} alone are not marked new, first {unmarked[0]}")
    old_marked = sorted(set(marked) & set(before))
    if old_marked:
        fail(f"{len(old_marked)} instances marked new were in {args.before}, first {old_marked[0]}")
    absent = sorted(name for name, cell in marked.items()
                    if name not in after and not PHYSICAL.match(cell))
    if absent:
        fail(f"{len(absent)} cells marked new are not in {args.after}, first {absent[0]}")
    lost = sorted(name for name, cell in removed.items() if is_flop(cell))
    if lost:
        fail(f"{len(lost)} flip-flops of {args.before} are gone, first {lost[0]}")
elif set(before) != set(after):
    fail(f"{len(set(before) ^ set(after))} instances differ between the netlists")
swaps = collections.Counter()
for instance, cell in before.items():
    if instance not in after or after[instance] == cell:
        continue
    old = CELL.match(f"{cell} x (")
    new = CELL.match(f"{after[instance]} x (")
    if old.group(1)[: -len(old.group(2))] != new.group(1)[: -len(new.group(2))]:
        fail(f"{instance} changed from {cell} to {after[instance]}, not a Vt twin")
    swaps[(old.group(2), new.group(2))] += 1

counts_before, leak_before = figures(before, leakage)
counts_after, leak_after = figures(after, leakage)
flops_before, _ = figures(before, leakage, is_flop)
flops_after, _ = figures(after, leakage, is_flop)
total = len(before)
total_after = len(after)
flop_total = sum(flops_before.values())
flop_total_after = sum(flops_after.values())
if flop_total == 0:
    fail(f"no flip-flops in {args.before}")
change = "the ECO" if args.new_cells else "recovery"

lines = [
    f"Vt mix and TT leakage of {total} logic cells before and {total_after} after "
    f"{change} (fill, tap and decap cells left out)",
    f"TT leakage: sum of each cell's state-free leakage_power in {len(args.lib)} Liberty files",
    "",
    f"{'vt':<6} {'cells before':>12} {'share':>7} {'cells after':>12} {'share':>7} "
    f"{'leakage before uW':>18} {'leakage after uW':>17}",
]
for tag, name in VT_NAMES:
    lines.append(
        f"{name:<6} {counts_before[tag]:>12} {100.0 * counts_before[tag] / total:>6.1f}% "
        f"{counts_after[tag]:>12} {100.0 * counts_after[tag] / total_after:>6.1f}% "
        f"{leak_before[tag] * 1e6:>18.2f} {leak_after[tag] * 1e6:>17.2f}"
    )
sum_before = sum(leak_before.values())
sum_after = sum(leak_after.values())
lines.append(
    f"{'total':<6} {total:>12} {100.0:>6.1f}% {total_after:>12} {100.0:>6.1f}% "
    f"{sum_before * 1e6:>18.2f} {sum_after * 1e6:>17.2f}"
)
lines.append("")
lines.append(f"Flip-flops, {flop_total} cells before and {flop_total_after} after")
for tag, name in VT_NAMES:
    lines.append(
        f"{name:<6} {flops_before[tag]:>12} {100.0 * flops_before[tag] / flop_total:>6.1f}% "
        f"{flops_after[tag]:>12} {100.0 * flops_after[tag] / flop_total_after:>6.1f}%"
    )
lines.append("")
for (old, new), count in sorted(swaps.items()):
    lines.append(f"swapped {dict(VT_NAMES)[old]} to {dict(VT_NAMES)[new]}: {count}")
lines.append(f"cells swapped: {sum(swaps.values())}")
if not args.new_cells:
    lines.append(f"TT leakage saved: {(sum_before - sum_after) * 1e6:.2f} uW "
                 f"({100.0 * (sum_before - sum_after) / sum_before:.1f}%)")

# New and removed cells of a functional ECO, by name group and Vt
sum_added = 0.0
if args.new_cells:
    patterns = args.new_groups.split()
    counts_added, leak_added = figures(added, leakage)
    sum_added = sum(leak_added.values())
    _, leak_removed = figures(removed, leakage) if removed else (None, collections.Counter())
    lines.append("")
    lines.append(f"New cells, {len(added)} with {len([c for c in added.values() if is_flop(c)])} "
                 f"flip-flops, TT leakage {sum_added * 1e6:.3f} uW")
    lines.append(f"{'group':<28} {'cells':>7} {'LVT':>6} {'RVT':>6} {'SLVT':>6} {'leakage uW':>11}")
    grouped = collections.defaultdict(dict)
    for name, cell in added.items():
        group = next((pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern)), "other")
        grouped[group][name] = cell
    for group in patterns + ["other"]:
        if group not in grouped:
            continue
        counts, leak = figures(grouped[group], leakage)
        lines.append(f"{group:<28} {sum(counts.values()):>7} {counts['L']:>6} {counts['R']:>6} "
                     f"{counts['SL']:>6} {sum(leak.values()) * 1e6:>11.3f}")
    lines.append(f"{'all new cells':<28} {len(added):>7} {counts_added['L']:>6} {counts_added['R']:>6} "
                 f"{counts_added['SL']:>6} {sum_added * 1e6:>11.3f}")
    lines.append(f"removed cells: {len(removed)}, TT leakage {sum(leak_removed.values()) * 1e6:.3f} uW")
    lines.append(f"TT leakage after the ECO {sum_after * 1e6:.2f} uW, allowed "
                 f"{(sum_before + sum_added) * 1e6:.2f} uW (before plus the new cells)")

# A share of the requirements that is missed fails unless its key stands
# in the pending list
pending = read_pending(args.pending)
rvt_pct = 100.0 * counts_after["R"] / total_after
slvt_pct = 100.0 * counts_after["SL"] / total_after
misses = {
    "vt_mix_rvt_share": rvt_pct < RVT_FLOOR_PCT,
    "vt_mix_slvt_share": slvt_pct > SLVT_LIMIT_PCT,
}
texts = {
    "vt_mix_rvt_share": f"RVT is {rvt_pct:.1f}% of cells after {change}, at least {RVT_FLOOR_PCT}% required",
    "vt_mix_slvt_share": f"SLVT is {slvt_pct:.1f}% of cells after {change}, at most {SLVT_LIMIT_PCT}% allowed",
}
verdict = []
notes = []
for key in PENDING_KEYS:
    if misses[key] and key in pending:
        notes.append(f"OPEN {key}: {texts[key]} (pending)")
    elif misses[key]:
        verdict.append(f"{key}: {texts[key]}")
    elif key in pending:
        verdict.append(f"{key} stands in the pending list but is met: {texts[key]}")
    else:
        notes.append(f"PASS {key}: {texts[key]}")
if sum_after > sum_before + sum_added:
    verdict.append("TT leakage rose beyond the new cells' own" if args.new_cells else "TT leakage rose")
rank = {"SL": 0, "L": 1, "R": 2}
if any(rank[new] <= rank[old] for old, new in swaps):
    verdict.append("a swap went to a lower or equal Vt")
lines.append("")
lines.extend(notes)
lines.extend(f"FAIL {text}" for text in verdict)
lines.append(("leakage of the ECO: " if args.new_cells else "leakage recovery: ")
             + ("FAIL" if verdict else "PASS"))

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if verdict else 0)
