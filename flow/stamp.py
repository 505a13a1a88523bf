#!/usr/bin/env python3
# ======================================================================
# stamp.py    Content hash of a stage's inputs, rewritten on change only
# ======================================================================
#
# Usage: stamp.py STAMP [FILE | name=value] ...
# The stamp keeps its date unless the hash changes, so make redoes a
# stage when the content of its inputs changes, not when their dates do.

import hashlib
import os
import sys


# A file inside the checkout counts by its path from the checkout, so
# that a clone elsewhere finds the same stamps
def name_of(item):
    if os.path.isabs(item):
        relative = os.path.relpath(item)
        if not relative.startswith(".."):
            return relative
    return item


stamp = sys.argv[1]
digest = hashlib.sha256()
for item in sys.argv[2:]:
    digest.update(name_of(item).encode() + b"\0")
    if "=" in item and not os.path.exists(item):
        continue
    if not os.path.isfile(item):
        sys.exit(f"stamp.py: missing input {item}")
    with open(item, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)

value = digest.hexdigest() + "\n"
try:
    with open(stamp) as handle:
        if handle.read() == value:
            sys.exit(0)
except FileNotFoundError:
    pass

os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
with open(stamp, "w") as handle:
    handle.write(value)
