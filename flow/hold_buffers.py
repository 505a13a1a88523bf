#!/usr/bin/env python3
# ======================================================================
# hold_buffers.py    Hold buffers and the macro inputs behind them
# ======================================================================
import argparse
import collections
import gzip
import re
import sys


def fail(message):
    sys.exit(f"hold_buffers.py: {message}")


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Cell views: pin directions, and which cells are macros
def read_lef(paths):
    directions = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif master and words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not directions:
        fail("no cell in the LEF files")
    if not blocks:
        fail("no macro (CLASS BLOCK) in the LEF files")
    return directions, blocks


# Components and net connections of a DEF
def read_def(path):
    masters = {}
    nets = {}
    ended = set()
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended.add(section)
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                fail(f"unparsed {section} statement: {' '.join(statement[:6])}")
            name = statement[1]
            if section == "COMPONENTS":
                masters[name] = statement[2]
            else:
                connections = []
                rest = statement[2:statement.index("+")] if "+" in statement else statement[2:-1]
                for index in range(0, len(rest) - 1, 4):
                    if rest[index] != "(" or rest[index + 3] != ")":
                        fail(f"unparsed connection in net {name}")
                    connections.append((rest[index + 1], rest[index + 2]))
                nets[name] = connections
            statement = []
    for name in ("COMPONENTS", "NETS"):
        if name not in ended:
            fail(f"no complete {name} section in {path}")
    return masters, nets


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
arguments = parser.parse_args()

directions, blocks = read_lef(arguments.lef)
masters, nets = read_def(arguments.def_path)

for name, master in masters.items():
    if master not in directions:
        fail(f"{name}: cell {master} is in no LEF file")

hold_name = re.compile(rf"^{re.escape(arguments.prefix)}\d+$")
holds = {name for name in masters if hold_name.match(name)}


def is_buffer(name):
    return name in masters and masters[name].startswith("BUF")


# Driver and loads of every net
driver = {}
output_nets = collections.defaultdict(list)
loads = collections.defaultdict(list)
input_net = {}
for net, connections in nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            continue
        if instance not in masters:
            fail(f"net {net} names unknown instance {instance}")
        direction = directions[masters[instance]].get(pin)
        if direction is None:
            fail(f"net {net}: {masters[instance]} has no pin {pin}")
        if direction == "OUTPUT":
            driver[net] = instance
            output_nets[instance].append(net)
        elif direction == "INPUT":
            loads[net].append((instance, pin))
            input_net[(instance, pin)] = net

# Macro inputs whose driver is a hold buffer, and whose chain of buffers
# back to the logic holds one
macro_inputs = 0
driven_by = collections.Counter()
behind = collections.Counter()
for (instance, pin), net in input_net.items():
    if masters[instance] not in blocks or "clk" in pin:
        continue
    macro_inputs += 1
    source = driver.get(net)
    if source in holds:
        driven_by[instance] += 1
    seen = set()
    while source is not None and is_buffer(source) and source not in seen:
        seen.add(source)
        if source in holds:
            behind[instance] += 1
            break
        source = driver.get(input_net.get((source, "A")))
if macro_inputs == 0:
    fail("no macro input pin on any net")


# What each hold buffer serves: the pins beyond the buffers it drives
def endpoint_kind(instance, pin):
    master = masters[instance]
    if master in blocks:
        return "macro input"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return {"D": "register D", "SI": "register SI", "SE": "scan enable"}.get(pin, "register other")
    if master.startswith("ICG"):
        return "clock gate"
    return "logic"


served = collections.Counter()
for hold in holds:
    kinds = set()
    pending = [hold]
    visited = set()
    while pending:
        buffer = pending.pop()
        if buffer in visited:
            continue
        visited.add(buffer)
        for net in output_nets[buffer]:
            for instance, pin in loads[net]:
                if is_buffer(instance):
                    pending.append(instance)
                else:
                    kinds.add(endpoint_kind(instance, pin))
            if any(name == "PIN" for name, _ in nets[net]):
                kinds.add("output port")
    for kind in kinds:
        served[kind] += 1

print(f"hold buffers                 {len(holds):6d}")
print(f"macro inputs                 {macro_inputs:6d}")
print(f"macro inputs driven by one   {sum(driven_by.values()):6d}")
print(f"macro inputs behind one      {sum(behind.values()):6d}")
print()
print("Hold buffers by the pins that their buffer tree reaches")
for kind, count in sorted(served.items(), key=lambda item: -item[1]):
    print(f"  {kind:26s} {count:6d}")
print()
print(f"{'macro':40s} {'driven by':>9s} {'behind':>7s}")
for instance in sorted(name for name in masters if masters[name] in blocks):
    print(f"{instance:40s} {driven_by[instance]:9d} {behind[instance]:7d}")
