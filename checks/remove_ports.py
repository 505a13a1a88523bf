#!/usr/bin/env python3
# ======================================================================
# remove_ports.py    Copy of a flat netlist without some ports
# ======================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port stays as a wire, so the nets that drove it keep their loads
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;"
                                 % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
