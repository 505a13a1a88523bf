#!/usr/bin/env python3
# ======================================================================
# cell_models.py    Kit cell models for every threshold voltage
# ======================================================================

import argparse
import re
import sys

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--from-suffix", default="_ASAP7_75t_R")
    parser.add_argument("--to-suffix", action="append", default=[])
    args = parser.parse_args()

    primitives = {}
    modules = []
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        modules.append(PRIMITIVE.sub("", text))
    cells = "\n".join(modules)
    if args.from_suffix not in cells:
        sys.exit(f"cell_models: no cell ends in {args.from_suffix}")

    # The kit ships models of one threshold voltage only; the other
    # flavours have the same function under another suffix.
    pattern = re.compile(re.escape(args.from_suffix) + r"\b")
    with open(args.output, "w") as handle:
        handle.write("\n".join(primitives.values()) + "\n")
        handle.write(cells)
        for suffix in args.to_suffix:
            handle.write(pattern.sub(suffix, cells))


if __name__ == "__main__":
    main()
