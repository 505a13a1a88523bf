#!/usr/bin/env python3
# ======================================================================
# eco_cut.py    Cut one-sided registers for a register-paired proof
# ======================================================================

import argparse
import re

from eco_netlist import read_liberty, read_verilog

parser = argparse.ArgumentParser(description="Replaces every register that only one of two netlists holds by "
                                             "a free input, so that the rest pair one to one by name")
parser.add_argument("--released", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--out-released", required=True)
parser.add_argument("--out-patched", required=True)
parser.add_argument("--list", required=True, help="the cut registers, one a line")
arguments = parser.parse_args()

cells = read_liberty(arguments.liberty)
released = read_verilog(arguments.released)
patched = read_verilog(arguments.patched)


# Registers only, not macros: a macro has more than one output pin
def registers(netlist):
    return {name for name, inst in netlist.instances.items()
            if inst.master in cells and cells[inst.master].sequential
            and len(cells[inst.master].outputs) == 1 and not inst.master.startswith("ICG")}


released_registers = registers(released)
patched_registers = registers(patched)
one_sided = sorted((released_registers ^ patched_registers))
ports = {}
for index, name in enumerate(one_sided):
    netlist = released if name in released_registers else patched
    inst = netlist.instances[name]
    for pin in cells[inst.master].outputs:
        ports[(name, pin)] = f"eco_cut_{index}_{pin}"


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def cut(path, netlist, own, out):
    with open(path) as handle:
        text = handle.read()
    header_end = text.index(");")
    names = ", ".join(ports.values())
    text = text[:header_end] + ", " + names + text[header_end:]
    declarations = "".join(f"  input {port};\n" for port in ports.values())
    first_wire = re.search(r"\n\s*wire ", text).start() + 1
    text = text[:first_wire] + declarations + text[first_wire:]
    assigns = []
    for name in sorted(own):
        inst = netlist.instances[name]
        pattern = re.compile(r"^\s*" + re.escape(inst.master) + r"\s+" + re.escape(escaped(name).strip())
                             + r"\s*\(.*?\);\n", re.M | re.S)
        text, count = pattern.subn("", text, count=1)
        if count != 1:
            raise SystemExit(f"eco_cut: {name} not found in {path}")
        for pin in cells[inst.master].outputs:
            if pin in inst.pins:
                assigns.append(f"  assign {escaped(inst.pins[pin])} = {ports[(name, pin)]};\n")
    module_end = text.rindex("endmodule")
    text = text[:module_end] + "".join(assigns) + text[module_end:]
    with open(out, "w") as handle:
        handle.write(text)


cut(arguments.released, released, [name for name in one_sided if name in released_registers],
    arguments.out_released)
cut(arguments.patched, patched, [name for name in one_sided if name in patched_registers],
    arguments.out_patched)
with open(arguments.list, "w") as handle:
    for name in one_sided:
        side = "released" if name in released_registers else "patched"
        handle.write(f"{side} {name}\n")
print(f"eco_cut: {len(one_sided)} registers cut, "
      f"{sum(name in released_registers for name in one_sided)} of them in the released netlist")
