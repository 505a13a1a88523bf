# ======================================================================
# eco_netlist.py    Gate netlists and cell functions for the ECO
# ======================================================================

import gzip
import random
import re

MASK_BITS = 256
MASK = (1 << MASK_BITS) - 1


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False

    def evaluate(self, pin, values):
        return self.outputs[pin](values) & MASK


def _function_code(text):
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", code)
    code = re.sub(r"\b1\b", "MASK", code)
    return eval("lambda values: " + code, {"MASK": MASK})


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            cells[name] = _read_cell(name, body)
    return cells


def _read_cell(name, body):
    cell = Cell(name)
    if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell.sequential = True
    for match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        kind, pin = match.groups()
        tail = body[match.end():match.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
        if direction is None:
            continue
        if direction.group(1) == "input":
            cell.inputs.append(pin)
        else:
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", tail.split("\n    pin")[0], re.M)
            if function and kind == "pin" and not cell.sequential:
                cell.outputs[pin] = _function_code(function.group(1))
            else:
                cell.outputs[pin] = None
    if any(function is None for function in cell.outputs.values()):
        cell.sequential = True
    return cell


# ----------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}

    def connect(self, cells):
        for inst in self.instances.values():
            cell = cells.get(inst.master)
            for pin, net in inst.pins.items():
                base = pin.split("[")[0]
                if cell is not None and (pin in cell.outputs or base in cell.outputs):
                    self.drivers[net] = (inst.name, pin)
                else:
                    self.loads.setdefault(net, []).append((inst.name, pin))


_NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def _bits(text, widths):
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text[1:-1].split(",")]
        result = []
        for part in parts:
            result.extend(_bits(part, widths))
        return result
    if text in widths and widths[text] > 1:
        high, low = widths.get(text + "#range")
        step = -1 if high >= low else 1
        return [f"{text}[{index}]" for index in range(high, low + step, step)]
    return [text.lstrip("\\").strip()]


def read_verilog(path):
    netlist = Netlist()
    widths = {}
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        kind, _, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if high is not None:
                widths[name] = abs(int(high) - int(low)) + 1
                widths[name + "#range"] = (int(high), int(low))
            if kind != "wire":
                if high is None:
                    netlist.ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        netlist.ports[f"{name}[{bit}]"] = kind
    pattern = re.compile(r"^\s*(\w+)\s+(" + _NAME + r")\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        inst = Instance(name.lstrip("\\").strip(), master)
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            pin, expression = pin_match.groups()
            if not expression:
                continue
            bits = _bits(expression, widths)
            if len(bits) == 1 and not expression.startswith("{"):
                inst.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    inst.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        netlist.instances[inst.name] = inst
    return netlist


# ----------------------------------------------------------------------
# Random evaluation of the combinational logic
# ----------------------------------------------------------------------

def boundary_value(key):
    return random.Random(key).getrandbits(MASK_BITS)


def evaluate(netlist, cells):
    """Net values with every boundary (port, register or macro output)
    given a random word seeded by its name, so that two netlists that
    share register and port names get the same stimulus."""
    values = {}
    for port, kind in netlist.ports.items():
        if kind == "input":
            values[port] = boundary_value("port:" + port)
    for inst in netlist.instances.values():
        cell = cells.get(inst.master)
        if cell is None or cell.sequential:
            for pin, net in inst.pins.items():
                if net in netlist.drivers and netlist.drivers[net] == (inst.name, pin):
                    values[net] = boundary_value(f"{inst.name}/{pin}")

    def value_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                values[current] = boundary_value("undriven:" + current)
                stack.pop()
                continue
            inst = netlist.instances[driver[0]]
            cell = cells[inst.master]
            missing = [inst.pins[pin] for pin in cell.inputs if pin in inst.pins and inst.pins[pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: values[inst.pins[pin]] for pin in cell.inputs if pin in inst.pins}
            for pin in cell.outputs:
                if pin in inst.pins:
                    values[inst.pins[pin]] = cell.evaluate(pin, inputs)
            stack.pop()
        return values[net]

    return value_of
