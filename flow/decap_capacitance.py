#!/usr/bin/env python3
# ======================================================================
# decap_capacitance.py    Capacitance of the kit's decap cells
# ======================================================================
import argparse
import collections
import gzip
import os
import re
import subprocess
import sys

FREQUENCY = 1e9


def fail(message):
    sys.exit(f"decap_capacitance.py: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--pdk", default="/opt/pdk/asap7")
parser.add_argument("--vt", default="R", choices=("L", "R", "SL"))
parser.add_argument("--vdd", type=float, default=0.7)
parser.add_argument("--work", default="build/decap")
parser.add_argument("--def", dest="def_path", help="layout whose decap cells are summed")
parser.add_argument("--spef", help="parasitics of that layout, for its net capacitance")
parser.add_argument("--liberty", action="append", default=[], help="typical views, for pin capacitance")
arguments = parser.parse_args()

netlist = f"{arguments.pdk}/netlist/asap7sc7p5t_28_{arguments.vt}.sp"
model = f"{arguments.pdk}/models/ngspice/7nm_TT.pm"
osdi = f"{arguments.pdk}/models/osdi/bsimcmg.osdi"
for path in (netlist, model, osdi):
    if not os.path.exists(path):
        fail(f"no {path}")

# Decap subcircuits of the extracted netlist. The simulator takes the
# BSIM-CMG devices as OSDI instances, whose names start with N and which
# have no W parameter, only fins.
lines = []
keep = False
with open(netlist) as handle:
    for line in handle:
        start = re.match(r"\.subckt\s+(\S+)", line, re.I)
        if start:
            keep = "DECAP" in start.group(1)
        if keep:
            if re.match(r"M\w*\s", line):
                line = re.sub(r"\sW=\S+", "", "N" + line)
            lines.append(line)
        if re.match(r"\.ends", line, re.I):
            keep = False
cells = sorted({re.match(r"\.subckt\s+(DECAP\S+)", line, re.I).group(1)
                for line in lines if re.match(r"\.subckt\s+DECAP", line, re.I)})
if not cells:
    fail(f"no decap cell in {netlist}")

os.makedirs(arguments.work, exist_ok=True)
with open(f"{arguments.work}/decap_cells.sp", "w") as handle:
    handle.writelines(lines)
with open(f"{arguments.work}/.spiceinit", "w") as handle:
    handle.write(f"osdi {osdi}\n")

# One supply per cell, AC at 1 GHz on the DC level
deck = ["* decap cells, capacitance between VDD and VSS\n",
        f".include {model}\n", ".include decap_cells.sp\n"]
for index, cell in enumerate(cells):
    deck.append(f"V{index} vdd{index} 0 DC {arguments.vdd} AC 1\n")
    deck.append(f"X{index} 0 vdd{index} {cell}\n")
deck.append(".control\n")
deck.append(f"ac lin 1 {FREQUENCY} {FREQUENCY}\n")
for index in range(len(cells)):
    deck.append(f"print -imag(i(V{index}))/(2*pi*{FREQUENCY})\n")
deck.append(".endc\n.end\n")
with open(f"{arguments.work}/decap_cells_ac.sp", "w") as handle:
    handle.writelines(deck)

result = subprocess.run(["ngspice", "-b", "decap_cells_ac.sp"], cwd=arguments.work,
                        capture_output=True, text=True)
values = [float(value) for value in re.findall(r"^-imag\S* = ([-0-9.eE+]+)\s*$", result.stdout, re.M)]
if result.returncode != 0 or len(values) != len(cells):
    fail(f"simulator gave {len(values)} of {len(cells)} values (exit {result.returncode})")

capacitance = dict(zip(cells, values))
print(f"{'cell':24s} {'fF':>7s}")
for cell in cells:
    print(f"{cell:24s} {capacitance[cell] * 1e15:7.3f}")

# Decap cells of a layout
if arguments.def_path:
    try:
        text = open(arguments.def_path).read()
    except OSError as error:
        fail(f"cannot read {arguments.def_path}: {error.strerror}")
    if "END COMPONENTS" not in text:
        fail(f"no COMPONENTS section in {arguments.def_path}")
    placed = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(DECAP\w+)\s", text, re.M))
    total = 0.0
    print()
    print(f"{'placed':24s} {'count':>7s} {'pF':>8s}")
    for cell, count in sorted(placed.items()):
        if cell not in capacitance:
            fail(f"{cell} is placed but was not simulated (another Vt?)")
        total += count * capacitance[cell]
        print(f"{cell:24s} {count:7d} {count * capacitance[cell] * 1e12:8.2f}")
    print(f"{'total':24s} {sum(placed.values()):7d} {total * 1e12:8.2f}")

# Net capacitance of a layout: wires from its parasitics, input pins from
# the typical views
if arguments.spef:
    if not arguments.def_path or not arguments.liberty:
        fail("--spef needs --def and --liberty")
    pin_capacitance = {}
    for path in arguments.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        try:
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                    if match and cell and pin:
                        pin_capacitance.setdefault((cell, pin), float(match.group(1)) * 1e-15)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\w+)\s", text.split("END COMPONENTS")[0], re.M))
    if "\nNETS " not in text or "END NETS" not in text:
        fail(f"no complete NETS section in {arguments.def_path}")
    nets = text.split("\nNETS ")[1].split("END NETS")[0]
    pins = 0.0
    for instance, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", nets):
        pins += pin_capacitance.get((masters.get(instance), pin), 0.0)

    wires = 0.0
    unit = None
    try:
        with open(arguments.spef) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    unit = float(line.split()[1]) * {"PF": 1e-12, "FF": 1e-15}[line.split()[2].upper()]
                elif line.startswith("*D_NET"):
                    wires += float(line.split()[2])
    except OSError as error:
        fail(f"cannot read {arguments.spef}: {error.strerror}")
    if unit is None or wires == 0.0:
        fail(f"no capacitance unit or no net in {arguments.spef}")
    print()
    print(f"{'net capacitance':24s} {'pF':>16s}")
    print(f"{'wires':24s} {wires * unit * 1e12:16.1f}")
    print(f"{'input pins':24s} {pins * 1e12:16.1f}")
    print(f"{'total':24s} {(wires * unit + pins) * 1e12:16.1f}")
