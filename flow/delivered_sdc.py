#!/usr/bin/env python3
# ======================================================================
# delivered_sdc.py    Port budgets against the clock ports, one corner
# ======================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, help="project constraints of one mode")
parser.add_argument("--arrivals", required=True, help="clock arrivals of one corner from the view session")
parser.add_argument("--corner", required=True)
parser.add_argument("--run", required=True, help="the run that built the layout, as in 'run NAME'")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"delivered_sdc.py: {message}")


# Arrivals: clock, mean, early and late at the reference register, register pin
arrivals = {}
try:
    lines = open(args.arrivals).read().splitlines()
except OSError as error:
    fail(f"{args.arrivals}: {error.strerror}")
for line in lines:
    fields = line.split()
    if len(fields) != 5:
        fail(f"unreadable arrival line: {line!r}")
    clock, mean, early, late, register = fields
    arrivals[clock] = dict(mean=float(mean), early=float(early), late=float(late), register=register)
if not arrivals:
    fail(f"{args.arrivals} holds no clock")

# ----------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------

# Against the register nearest the mean arrival, an input leaves the
# outside at the budget after that register's clock edge, and an output
# must arrive there at the budget before it. Against the clock port,
# input delays grow and output delays shrink by the arrival. The timer
# takes the late arrival for a -max input and a -min output, the early
# one for a -min input and a -max output.
ARRIVAL_SIDE = {
    ("set_input_delay", "-max"): "late",
    ("set_input_delay", "-min"): "early",
    ("set_output_delay", "-max"): "early",
    ("set_output_delay", "-min"): "late",
}

delay_line = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[\d.]+)\s+(.+)$")
reference_line = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
propagation = [
    "if {[info exists ::clock_tree_built] && $::clock_tree_built} {",
    "    set_propagated_clock [all_clocks]",
    "}",
]

source_lines = open(args.sdc).read().splitlines()
name = os.path.basename(args.out)
references = {}
used = set()
output = []
index = 0
while index < len(source_lines):
    line = source_lines[index]
    index += 1

    if line.startswith("# tssb_slice_") and len(output) == 1:
        description = line.split(None, 2)[2]
        if " constraints," not in description:
            fail(f"unexpected banner {line!r}")
        description = description.replace(" constraints,", f" constraints at {args.corner.upper()},")
        output.append(f"# {name}    {description}")
        continue

    if line.strip() == "source /opt/signoff/sdc.tcl":
        clocks = sorted(arrivals)
        output.append("# Port delays count from the clock ports. They are the budgets against")
        output.append("# the register nearest the mean clock arrival, moved by its late arrival")
        output.append("# for -max inputs and -min outputs and by its early arrival for -min")
        output.append(f"# inputs and -max outputs. Arrivals at the registers at {args.corner.upper()}, in ps,")
        output.append(f"# from the layout of {args.run}:")
        output.append("#")
        output.append(f"#   {'clock':<8} {'mean':>9} {'early':>9} {'late':>9}   reference register")
        for clock in clocks:
            figures = arrivals[clock]
            output.append(f"#   {clock:<8} {figures['mean']:9.3f} {figures['early']:9.3f} "
                          f"{figures['late']:9.3f}   {figures['register']}")
        continue

    if source_lines[index - 1:index - 1 + len(propagation)] == propagation:
        output.append("# The layout has its clock tree")
        output.append("set_propagated_clock [all_clocks]")
        index += len(propagation) - 1
        continue

    match = reference_line.match(line)
    if match:
        variable, clock = match.groups()
        if clock not in arrivals:
            fail(f"no arrival of {clock} for {line!r}")
        references[variable] = clock
        continue

    match = delay_line.match(line)
    if match:
        command, variable, side, budget, objects = match.groups()
        if variable not in references:
            fail(f"{variable} is no clock reference in {line!r}")
        clock = references[variable]
        used.add(variable)
        arrival = arrivals[clock][ARRIVAL_SIDE[(command, side)]]
        if command == "set_input_delay":
            delay = float(budget) + arrival
        else:
            delay = float(budget) - arrival
        output.append(f"{command:<16} -clock {clock} {side} {delay:<9.3f} {objects}")
        continue

    if re.search(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}|^\s*source\b", line):
        fail(f"line {index} not rewritten: {line!r}")
    output.append(line)

if set(references) != used:
    fail(f"clock references never used: {sorted(set(references) - used)}")
if not used:
    fail(f"{args.sdc} has no port budget")

with open(args.out, "w") as handle:
    handle.write("\n".join(output) + "\n")
