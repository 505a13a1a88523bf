#!/usr/bin/env python3
# ======================================================================
# lane_design.py    Design description of a lane count
# ======================================================================

import argparse
import json

parser = argparse.ArgumentParser(description="Writes design.json with the slice's lane count set")
parser.add_argument("--design", default="design.json")
parser.add_argument("--lanes", type=int, choices=(1, 2), required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

# Sign-off builds the top without parameters, so the count goes in as a define
defines = dict(design.get("defines") or {})
defines["TSSB_LANES"] = str(arguments.lanes)
design["defines"] = defines

with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
