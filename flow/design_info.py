#!/usr/bin/env python3
# ======================================================================
# design_info.py    One field of design.json, as words for make
# ======================================================================
import json
import sys

path, field = sys.argv[1], sys.argv[2]
try:
    with open(path) as handle:
        design = json.load(handle)
except FileNotFoundError:
    sys.exit(0)

value = design.get(field)
if value is None:
    value = []
if isinstance(value, str):
    value = [value]
if field == "defines" and isinstance(value, dict):
    value = [f"{name}={setting}" for name, setting in value.items()]
print(" ".join(str(item) for item in value))
