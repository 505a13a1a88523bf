#!/usr/bin/env python3
# ======================================================================
# vt_mix.py    Cell count and Vt mix of a gate netlist
# ======================================================================
import collections
import re
import sys

SLVT_LIMIT_PCT = 35.0

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(")
MACRO = re.compile(r"^\s*(fakeram\w+|fakeregfile\w+)\s+\S+\s*\(")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}

# Fill, tap and decap cells carry no logic and stay out of the shares
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")

counts = collections.Counter()
physical = collections.Counter()
flops = 0
macros = 0
try:
    handle = open(sys.argv[1])
except (IndexError, OSError) as error:
    sys.exit(f"vt_mix.py: no netlist to read ({error})")
with handle:
    for number, line in enumerate(handle, 1):
        match = CELL.match(line)
        if match and PHYSICAL.match(match.group(1)):
            physical["decap" if match.group(1).startswith("DECAP") else "fill and tap"] += 1
        elif match:
            counts[match.group(2)] += 1
            if re.match(r"(DFF|SDF)", match.group(1)):
                flops += 1
        elif MACRO.match(line):
            macros += 1
        else:
            other = INSTANCE.match(line)
            if other and other.group(1) not in KEYWORDS:
                sys.exit(f"vt_mix.py: {sys.argv[1]}:{number}: unknown cell {other.group(1)}")

total = sum(counts.values())
if total == 0:
    sys.exit(f"vt_mix.py: no ASAP7 cells in {sys.argv[1]}")
print(f"cells {total} flops {flops} macros {macros} "
      f"fill and tap {physical['fill and tap']} decap {physical['decap']}")
for tag, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"{name} {counts[tag]} {100.0 * counts[tag] / total:.1f}%")
slvt_pct = 100.0 * counts["SL"] / total
if slvt_pct > SLVT_LIMIT_PCT:
    sys.exit(f"vt_mix.py: SLVT is {slvt_pct:.1f}% of cells, over {SLVT_LIMIT_PCT}%")
