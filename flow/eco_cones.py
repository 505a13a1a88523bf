#!/usr/bin/env python3
# ======================================================================
# eco_cones.py    Register cones that a functional ECO takes over
# ======================================================================

import argparse
import sys

from eco_netlist import evaluate, read_liberty, read_verilog

parser = argparse.ArgumentParser(description="Finds new and changed registers between two synthesized "
                                             "netlists and writes their fan-in cones as layout edits")
parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--layout", required=True, help="netlist of the database that the ECO starts from")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--new-scope", action="append", required=True,
                    help="instance prefix under which every new register must lie")
parser.add_argument("--differences", required=True,
                    help="registers whose next state differs, from a register-paired proof of the two netlists "
                         "with the one-sided registers cut ('register NAME' or 'port NAME' a line)")
parser.add_argument("--prefix", default="eco_monitor_")
parser.add_argument("--plan", required=True, help="Tcl edits for the layout stage")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

cells = read_liberty(arguments.liberty)
released = read_verilog(arguments.released)
patched = read_verilog(arguments.patched)
layout = read_verilog(arguments.layout)
for netlist in (released, patched):
    netlist.connect(cells)

failures = []


def fail(text):
    failures.append(text)


def unknown_masters(netlist, label):
    for inst in netlist.instances.values():
        if inst.master not in cells:
            fail(f"{label}: {inst.name} has master {inst.master} without Liberty")


unknown_masters(released, "released")
unknown_masters(patched, "patched")
if failures:
    sys.exit("\n".join(failures[:20]))


def sequential(netlist):
    return {name for name, inst in netlist.instances.items() if cells[inst.master].sequential}


released_state = sequential(released)
patched_state = sequential(patched)
one_sided_new = sorted(patched_state - released_state)
lost_registers = sorted(released_state - patched_state)

# Synthesis keeps or sweeps some registers that drive nothing observable
# (unread bits) differently from one run to the next. The proof cuts every
# one-sided register to a free input, so such a register outside the new
# scope is shown to matter nowhere: it is neither built nor removed, and a
# cone that still reaches one fails below.
new_registers = [name for name in one_sided_new if any(name.startswith(scope) for scope in arguments.new_scope)]
unbuilt = [name for name in one_sided_new if name not in new_registers]

# ----------------------------------------------------------------------
# Registers whose next state changed
# ----------------------------------------------------------------------

changed = []
proved = set()
with open(arguments.differences) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in ("register", "port"):
            fail(f"unread line in {arguments.differences}: {line.strip()}")
            continue
        if words[0] == "port":
            changed.append(("port:" + words[1], ""))
            continue
        name = words[1]
        if name not in released_state or name not in patched_state:
            fail(f"differing register {name} is not in both netlists")
            continue
        proved.add(name)
        new = patched.instances[name]
        for pin in cells[new.master].inputs:
            if pin in new.pins and pin not in ("CLK", "clk", "rclk", "wclk"):
                changed.append((name, pin))

# Cross-check: both netlists see the same random word at every register
# output, port and macro output of the same name, and a register whose
# next state differs in any of the 256 trials must be among the proof's.
released_value = evaluate(released, cells)
patched_value = evaluate(patched, cells)
for name in sorted(released_state & patched_state):
    old = released.instances[name]
    new = patched.instances[name]
    if old.master.split("x")[0] != new.master.split("x")[0]:
        fail(f"{name} changed its cell from {old.master} to {new.master}, which the ECO does not take")
        continue
    for pin in cells[new.master].inputs:
        if pin not in new.pins or pin not in old.pins or pin in ("CLK", "clk", "rclk", "wclk"):
            continue
        if released_value(old.pins[pin]) != patched_value(new.pins[pin]) and name not in proved:
            fail(f"{name}/{pin} differs in random evaluation but not in the proof")

for name in lost_registers:
    if any(name.startswith(scope) for scope in arguments.new_scope):
        fail(f"register {name} of the released netlist is missing in the patched one")
for name, pin in changed:
    if name.startswith("port:"):
        fail(f"{name} changed, which the ECO does not take")
missing_in_layout = [name for name, _ in changed if not name.startswith("port:") and name not in layout.instances]
for name in missing_in_layout:
    fail(f"changed register {name} is not in the start database")

# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

# A cone ends at a register, macro or port. Gates and nets of the cone
# are created under new names; its ends are existing pins of the layout.
new_set = set(new_registers)
cone_gates = []
gate_set = set()
seen = set()
ends = {}
roots = [(name, pin) for name in new_registers for pin in cells[patched.instances[name].master].inputs
         if pin in patched.instances[name].pins]
roots += [(name, pin) for name, pin in changed if not name.startswith("port:")]

stack = [patched.instances[name].pins[pin] for name, pin in roots]
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    driver = patched.drivers.get(net)
    if driver is None:
        if patched.ports.get(net) == "input":
            ends[net] = ("port", net)
        else:
            fail(f"net {net} of a cone has no driver")
        continue
    inst = patched.instances[driver[0]]
    if cells[inst.master].sequential:
        if inst.name in new_set:
            continue
        ends[net] = ("pin", inst.name, driver[1])
        continue
    if inst.name in gate_set:
        continue
    gate_set.add(inst.name)
    cone_gates.append(inst.name)
    for pin in cells[inst.master].inputs:
        if pin in inst.pins:
            stack.append(inst.pins[pin])

for net, end in ends.items():
    if end[0] == "pin" and end[1] not in layout.instances:
        fail(f"cone end {end[1]}/{end[2]} is not in the start database")
    if end[0] == "port" and end[1] not in layout.ports:
        fail(f"cone end port {end[1]} is not in the start database")


def tcl_word(text):
    return "{" + text + "}"


def net_word(net):
    if net in ends:
        end = ends[net]
        if end[0] == "port":
            return f"port {tcl_word(end[1])}"
        return f"pin {tcl_word(end[1])} {end[2]}"
    return f"net {tcl_word(arguments.prefix + net.strip('_'))}"


with open(arguments.plan, "w") as plan:
    plan.write("# Written by flow/eco_cones.py\n")
    for name in new_registers:
        inst = patched.instances[name]
        plan.write(f"eco_register {tcl_word(name)} {inst.master}\n")
    for name in sorted(cone_gates):
        inst = patched.instances[name]
        plan.write(f"eco_gate {tcl_word(arguments.prefix + name.strip('_'))} {inst.master}\n")
    for name in new_registers:
        inst = patched.instances[name]
        for pin, net in sorted(inst.pins.items()):
            if pin in cells[inst.master].inputs and pin != "CLK":
                plan.write(f"eco_connect {tcl_word(name)} {pin} {net_word(net)}\n")
        for pin, net in sorted(inst.pins.items()):
            if pin in cells[inst.master].outputs:
                plan.write(f"eco_connect {tcl_word(name)} {pin} {net_word(net)}\n")
    for name in sorted(cone_gates):
        inst = patched.instances[name]
        for pin, net in sorted(inst.pins.items()):
            plan.write(f"eco_connect {tcl_word(arguments.prefix + name.strip('_'))} {pin} {net_word(net)}\n")
    for name, pin in changed:
        if name.startswith("port:"):
            continue
        net = patched.instances[name].pins[pin]
        plan.write(f"eco_rewire {tcl_word(name)} {pin} {net_word(net)}\n")

with open(arguments.report, "w") as report:
    report.write(f"{'released cells':<28}{len(released.instances):>9}\n")
    report.write(f"{'patched cells':<28}{len(patched.instances):>9}\n")
    report.write(f"{'cells added':<28}{len(patched.instances) - len(released.instances):>9}\n")
    report.write(f"{'registers added':<28}{len(new_registers):>9}\n")
    report.write(f"{'registers changed':<28}{len(set(name for name, _ in changed)):>9}\n")
    report.write(f"{'cone gates':<28}{len(cone_gates):>9}\n")
    report.write(f"{'cone ends':<28}{len(ends):>9}\n")
    report.write(f"{'registers not built':<28}{len(unbuilt):>9}\n")
    report.write(f"{'registers left in place':<28}{len(lost_registers):>9}\n")
    for name, pin in changed:
        report.write(f"changed {name} {pin}\n")
    for name in unbuilt:
        report.write(f"not built {name}\n")
    for name in lost_registers:
        report.write(f"left in place {name}\n")
    for net, end in sorted(ends.items(), key=lambda item: str(item[1])):
        report.write(f"end {' '.join(end[1:])}\n")
    for text in failures:
        report.write(f"FAIL {text}\n")

if failures:
    sys.exit("eco_cones: " + "; ".join(failures[:10]) + f" ({len(failures)} in all)")
print(f"eco_cones: {len(new_registers)} registers added, {len(set(name for name, _ in changed))} changed, "
      f"{len(cone_gates)} cone gates, {len(ends)} cone ends")
