#!/usr/bin/env python3
# ======================================================================
# scan_lengths.py    Expected flop count of each scan chain
# ======================================================================

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s*$")
ECO_HEAD = re.compile(r"^chain\s+before\s+added\s+after\s*$")
ECO_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="chain report of the stitch step or of an ECO")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-cell", default="SDFH")
    parser.add_argument("--lockup-name", default="scan_lockup_")
    parser.add_argument("--output", required=True, help="file of simulator plusargs")
    args = parser.parse_args()

    # The stitch report counts lockup latches as members; the ECO's chain
    # report counts flops only, in its last column
    members = {}
    eco_format = False
    with open(args.report) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line)
            if match:
                members[int(match.group(1))] = int(match.group(2))
            if ECO_HEAD.match(line):
                eco_format = True
            match = ECO_LINE.match(line)
            if eco_format and match:
                chain, before, added, after = map(int, match.groups())
                if before + added != after:
                    sys.exit(f"scan_lengths: {args.report} chain {chain}: {before} + {added} is not {after}")
                members[chain] = after
    if sorted(members) != list(range(args.chains)):
        sys.exit(f"scan_lengths: {args.report} lists chains {sorted(members)}, "
                 f"not 0 to {args.chains - 1}")

    with open(args.netlist) as handle:
        text = handle.read()
    flops = 0
    lockups = 0
    for cell, name in INSTANCE.findall(text):
        if cell.startswith(args.scan_cell):
            flops += 1
        elif name.lstrip("\\").startswith(args.lockup_name):
            lockups += 1

    # The stitch step puts the flops of the other clocks and their lockup
    # latches at the head of chain 0, and counts latches as members.
    counted_lockups = 0 if eco_format else lockups
    if sum(members.values()) != flops + counted_lockups:
        sys.exit(f"scan_lengths: the report lists {sum(members.values())} members, "
                 f"the netlist holds {flops} scan flops and {lockups} lockup latches")
    lengths = dict(members)
    lengths[0] -= counted_lockups

    with open(args.output, "w") as handle:
        for chain in range(args.chains):
            handle.write(f"+length{chain}={lengths[chain]}\n")
    print(f"scan_lengths: {flops} scan flops, {lockups} lockup latches, "
          f"chains of {min(lengths.values())} to {max(lengths.values())} flops")


if __name__ == "__main__":
    main()
