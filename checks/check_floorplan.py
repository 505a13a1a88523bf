#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py    Placed layout held to the floorplan and scan targets
# ======================================================================
"""Check a placed DEF and the flow settings against the floorplan targets.

Usage: check_floorplan.py --def PLACED.def --start-def FLOORPLAN.def
                          --settings flow/settings.tcl --netlist SYNTH.v
                          --lef FILE [--lef FILE ...] [--without-fill]
                          [--register-plan CONES.txt]

An ECO layout is compared with the synthesis of its new RTL, less the
registers that its cone report lists as not built and plus those left in
place, each of which must be absent from or present in the layout.

Exit 0 when every check passes, 1 when one fails, 2 when an input cannot
be read.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from bump_sources import bump_grid, bump_pads  # noqa: E402


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_settings(path):
    """Source the Tcl settings in tclsh and return its scalar variables."""
    script = (
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl_* $name] || $name in {argv argv0 argc env"
        " auto_path auto_index errorCode errorInfo}} continue\n"
        "  puts \"$name\\t[string map {\\n { } \\t { }} [set $name]]\"\n"
        "}\n" % path
    )
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True,
                                text=True, check=False)
    except OSError as error:
        raise InputError(f"cannot run tclsh for {path}: {error}")
    if result.returncode != 0 or not result.stdout:
        raise InputError(f"cannot source {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return text.split()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError("no MACRO sizes in the LEF files")
    return sizes


def read_netlist_flops(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error}")
    flops = len(re.findall(r"^\s*(?:DFFHQN|SDFH)x\d_ASAP7_75t_\w+\s", text, re.M))
    if flops == 0:
        raise InputError(f"no flip-flops in netlist {path}")
    return flops


def unescape(name):
    return name.replace("\\", "")


def read_register_plan(path):
    """Registers of an ECO's cone report that are not built or left in place."""
    not_built, left_in_place, counts = [], [], {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("not built "):
                    not_built.append(line[len("not built "):].strip())
                elif line.startswith("left in place "):
                    left_in_place.append(line[len("left in place "):].strip())
                elif line.startswith(("registers not built", "registers left in place")):
                    counts[line.rsplit(None, 1)[0].strip()] = int(line.split()[-1])
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read register plan {path}: {error}")
    if counts != {"registers not built": len(not_built), "registers left in place": len(left_in_place)}:
        raise InputError(f"register plan {path}: counts {counts} do not match its lists")
    return not_built, left_in_place


def def_sections(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    if "END DESIGN" not in text:
        raise InputError(f"DEF {path} is cut short (no END DESIGN)")
    return text


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise InputError(f"DEF {path} has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


class Layout:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path, sizes):
        text = def_sections(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise InputError(f"DEF {path} has no UNITS")
        self.scale = float(units.group(1))
        area = re.search(r"^DIEAREA(.*?);", text, re.M)
        if not area:
            raise InputError(f"DEF {path} has no DIEAREA")
        points = [(int(x) / self.scale, int(y) / self.scale)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = points
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
            self.rows.append((x / self.scale, y / self.scale,
                              (x + count_x * step_x) / self.scale, y / self.scale + 0.27))
        self.components = {}
        for item in section(text, "COMPONENTS", path):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
            if not match:
                raise InputError(f"unreadable component in {path}: {item[:80]}")
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if master not in sizes:
                raise InputError(f"no LEF size for master {master}")
            width, height = sizes[master]
            if place:
                status, x, y, orient = place.groups()
                x, y = int(x) / self.scale, int(y) / self.scale
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
            else:
                status, orient, box = "UNPLACED", None, None
            self.components[name] = dict(master=master, status=status, orient=orient,
                                         box=box, area=sizes[master][0] * sizes[master][1])
        self.pins = {}
        for item in section(text, "PINS", path):
            match = re.match(r"-\s+(\S+)", item)
            name = unescape(match.group(1))
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            box = None
            if layer and place:
                lx, ly, ux, uy = (int(value) for value in layer.groups()[1:])
                x, y = int(place.group(2)), int(place.group(3))
                corners = [rotate(px, py, place.group(4)) for px, py in ((lx, ly), (ux, uy))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                box = (min(xs) / self.scale, min(ys) / self.scale,
                       max(xs) / self.scale, max(ys) / self.scale)
            if name in self.pins and box is None:
                continue
            self.pins[name] = dict(use=use.group(1) if use else "SIGNAL",
                                   layer=layer.group(1) if layer else None, box=box)
        self.nets = {}
        self.wire_layers = defaultdict(set)
        self.wire_points = []
        for item in section(text, "NETS", path):
            match = re.match(r"-\s+(\S+)(.*)", item, re.S)
            name, body = unescape(match.group(1)), match.group(2)
            head = body.split("+")[0]
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for routed in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)(.*?)(?=NEW|$)", body, re.S):
                self.wire_layers[routed.group(1)].add(name)
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", routed.group(2)):
                    if x != "*" and y != "*":
                        self.wire_points.append((name, int(x) / self.scale, int(y) / self.scale))
        self.special_layers = defaultdict(set)
        self.special_points = []
        for item in section(text, "SPECIALNETS", path):
            match = re.match(r"-\s+(\S+)(.*)", item, re.S)
            name, body = match.group(1), match.group(2)
            for routed in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+(.*?)(?=NEW|$)", body, re.S):
                self.special_layers[routed.group(1)].add(name)
                for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", routed.group(2)):
                    self.special_points.append((name, int(x) / self.scale, int(y) / self.scale))


def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2.0


def l_polygon(width, height, notch_x, notch_y, inset):
    return [(inset, inset), (width - inset, inset), (width - inset, notch_y - inset),
            (notch_x - inset, notch_y - inset), (notch_x - inset, height - inset),
            (inset, height - inset)]


def overlaps(box, other, tolerance=1e-3):
    return (box[0] < other[2] - tolerance and other[0] < box[2] - tolerance
            and box[1] < other[3] - tolerance and other[1] < box[3] - tolerance)


def inside_l(box, width, height, notch_x, notch_y, tolerance=1e-3):
    x0, y0, x1, y1 = box
    if x0 < -tolerance or y0 < -tolerance or x1 > width + tolerance or y1 > height + tolerance:
        return False
    notch = (notch_x, notch_y, width, height)
    return not overlaps(box, notch, tolerance)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# A miss stands in the pending list under "floorplan_" and the check's
# name with underscores, and is then reported without failing.
class Checks:
    def __init__(self, pending, suffix):
        self.passed = 0
        self.failed = 0
        self.listed = 0
        self.pending = pending
        self.suffix = suffix

    def report(self, name, ok, detail):
        key = "floorplan_" + name.replace(" ", "_") + self.suffix
        if ok:
            word = "PASS"
            self.passed += 1
        elif key in self.pending:
            word = "PENDING"
            self.listed += 1
        else:
            word = "FAIL"
            self.failed += 1
        print(f"{word:<7} {name:<24} {detail}")


def read_pending(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    return {line.split()[0] for line in lines if line.strip() and not line.lstrip().startswith("#")}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"unknown layer {name}")
    return int(match.group(1))


def run(args):
    settings = read_settings(args.settings)
    for key in ("outline_aspect", "notch_width_share", "notch_height_share",
                "target_utilization", "core_margin", "signal_layers",
                "supply_only_layers", "macro_orientations", "scan_chain_count",
                "scan_in_port", "scan_out_port", "bump_reach"):
        if key not in settings:
            raise InputError(f"settings lack {key}")
    sizes = read_lef_sizes(args.lef)
    netlist_flops = read_netlist_flops(args.netlist)
    placed = Layout(args.placed_def, sizes)
    start = Layout(args.start_def, sizes)
    # Open items of the one-lane variant carry its lane count in their key
    suffix = "" if settings.get("lanes") == "2" else f"_lanes{settings.get('lanes')}"
    checks = Checks(read_pending(args.pending), suffix)

    # Outline ----------------------------------------------------------
    xs = [x for x, _ in placed.die]
    ys = [y for _, y in placed.die]
    width, height = max(xs), max(ys)
    aspect = float(settings["outline_aspect"])
    notch_x = width * (1.0 - float(settings["notch_width_share"]))
    notch_y = height * (1.0 - float(settings["notch_height_share"]))
    expected = l_polygon(width, height, notch_x, notch_y, 0.0)
    shape_ok = (min(xs) == 0 and min(ys) == 0 and len(placed.die) == 6
                and all(any(abs(px - ex) < 0.002 and abs(py - ey) < 0.002 for px, py in placed.die)
                        for ex, ey in expected))
    checks.report("outline", shape_ok and abs(width / height - aspect) < 0.02 * aspect,
                  f"{width:.3f} x {height:.3f} um, ratio {width / height:.3f}, "
                  f"notch from ({notch_x:.3f}, {notch_y:.3f}), {len(placed.die)} corners")

    # Utilization of the L core ----------------------------------------
    core = l_polygon(width, height, notch_x, notch_y, float(settings["core_margin"]))
    core_area = polygon_area(core)
    target = 100.0 * float(settings["target_utilization"])
    # A finished layout is filled, and its fill and decap cells are left
    # out so that it compares with a placement
    fill = re.compile(r"^(FILLER|DECAP)")
    for label, layout, low, high in (("start utilization", start, target - 1.5, target + 1.5),
                                     ("placed utilization", placed, target - 1.5, target + 8.0)):
        used = sum(item["area"] for item in layout.components.values()
                   if not (args.without_fill and fill.match(item["master"])))
        share = 100.0 * used / core_area
        checks.report(label, low <= share <= high,
                      f"{share:.1f}% of the L core ({core_area:.0f} um2), allowed {low:.1f} to {high:.1f}")

    # Notch keep-out ---------------------------------------------------
    notch = (notch_x, notch_y, width, height)
    in_notch = [name for name, item in placed.components.items()
                if item["box"] and overlaps(item["box"], notch)]
    rows_in_notch = [row for row in placed.rows if overlaps(row, notch)]
    wires_in_notch = {name for name, x, y in placed.wire_points + placed.special_points
                      if x > notch_x + 1e-3 and y > notch_y + 1e-3}
    unplaced = [name for name, item in placed.components.items() if item["box"] is None]
    checks.report("notch keep-out", not (in_notch or rows_in_notch or wires_in_notch),
                  f"{len(in_notch)} cells, {len(rows_in_notch)} rows, {len(wires_in_notch)} nets in the notch"
                  + (f" (first cell {in_notch[0]})" if in_notch else "")
                  + (f" (first net {sorted(wires_in_notch)[0]})" if wires_in_notch else ""))
    checks.report("all placed", not unplaced,
                  f"{len(unplaced)} unplaced" + (f", first {unplaced[0]}" if unplaced else ""))

    # Pin sides --------------------------------------------------------
    south = ("apb_", "clk_dsp", "pclk", "dsp_rst_n", "presetn", "scan_")
    wrong = []
    counts = defaultdict(int)
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["box"]
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        if not inside_l(box, width, height, notch_x, notch_y):
            wrong.append(f"{name} outside the L")
            continue
        if name.startswith("fe_"):
            side = "notch"
            ok = abs(box[2] - notch_x) < 0.002 and box[1] >= notch_y - 1e-3
        elif name.startswith("dm_"):
            side = "west"
            ok = abs(box[0]) < 0.002
        elif name.startswith(south):
            side = "south"
            ok = abs(box[1]) < 0.002
        else:
            side, ok = "none", False
        counts[side] += 1
        if not ok:
            wrong.append(f"{name} not on the {side} edge")
    checks.report("pin sides", not wrong,
                  ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
                  + (f"; {len(wrong)} wrong, first: {wrong[0]}" if wrong else ""))

    # Macros -----------------------------------------------------------
    orient_names = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    allowed = {orient_names.get(name, name) for name in tcl_list(settings["macro_orientations"])}
    macro_items = {name: item for name, item in placed.components.items()
                   if item["master"].startswith(("fakeram", "fakeregfile"))}
    bad = [f"{name} {item['orient']}" for name, item in macro_items.items()
           if item["orient"] not in allowed or item["status"] not in ("FIXED", "PLACED")]
    clashes = [f"{a} {b}" for a in macro_items for b in macro_items
               if a < b and overlaps(macro_items[a]["box"], macro_items[b]["box"])]
    outside = [name for name, item in macro_items.items()
               if not inside_l(item["box"], width, height, notch_x, notch_y)]
    checks.report("macros", len(macro_items) == 14 and not bad and not clashes and not outside,
                  f"{len(macro_items)} macros, orientations {sorted(allowed)}; "
                  f"{len(bad)} turned, {len(clashes)} overlaps, {len(outside)} outside"
                  + (f"; first {(bad + clashes + outside)[0]}" if bad or clashes or outside else ""))

    # Macros near pads of both rails ----------------------------------
    try:
        pitch, pad, first = bump_grid(args.settings)
    except SystemExit as error:
        raise InputError(str(error))
    reach = float(settings["bump_reach"])
    worst = (0.0, "", "")
    far = []
    for rail in ("VDD", "VSS"):
        pads = bump_pads(placed.die, pitch, pad, first[rail])
        if not pads:
            raise InputError(f"no {rail} pad lies inside the outline")
        for name, item in sorted(macro_items.items()):
            x0, y0, x1, y1 = item["box"]
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            distance = min(math.hypot(centre_x - x, centre_y - y) for x, y in pads)
            if distance > worst[0]:
                worst = (distance, name, rail)
            if distance > reach:
                far.append(f"{name} {distance:.1f} um from {rail}")
    checks.report("macro pads", not far,
                  f"worst {worst[1]} {worst[0]:.1f} um from a {worst[2]} pad, allowed {reach:.1f}; "
                  f"{len(far)} farther" + (f", first {far[0]}" if far else ""))

    # Routing layers ---------------------------------------------------
    signal = settings["signal_layers"].split("-")
    top_signal = layer_number(signal[-1])
    supply_only = tcl_list(settings["supply_only_layers"])
    problems = []
    if top_signal > 7:
        problems.append(f"signal layers {settings['signal_layers']} reach above M7")
    if sorted(supply_only) != ["M8", "M9"]:
        problems.append(f"supply-only layers are {supply_only}")
    for layer in supply_only:
        if placed.wire_layers.get(layer):
            problems.append(f"signal wires on {layer}")
        if placed.special_layers.get(layer, set()) - {"VDD", "VSS"}:
            problems.append(f"other special nets on {layer}")
    for name, pin in placed.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layer_number(pin["layer"]) > top_signal:
            problems.append(f"pin {name} on {pin['layer']}")
    supply_pins = {pin["layer"] for pin in placed.pins.values() if pin["use"] in ("POWER", "GROUND")}
    checks.report("routing layers", not problems,
                  f"signal {settings['signal_layers']}, supply pins on {sorted(supply_pins)}"
                  + (f"; {problems[0]}" if problems else ""))

    # Scan -------------------------------------------------------------
    scan_flops = {name for name, item in placed.components.items() if item["master"].startswith("SDFH")}
    plain_flops = [name for name, item in placed.components.items()
                   if re.match(r"(DFF|DHL)", item["master"])]
    expected_flops = netlist_flops
    plan_note = ""
    if args.register_plan:
        not_built, left_in_place = read_register_plan(args.register_plan)
        placed_names = {unescape(name) for name in placed.components}
        wrong = [name for name in not_built if name in placed_names]
        wrong += [name for name in left_in_place if name not in placed_names]
        if wrong:
            raise InputError(f"register plan does not match the layout at {wrong[0]}")
        expected_flops += len(left_in_place) - len(not_built)
        plan_note = f" less {len(not_built)} not built, plus {len(left_in_place)} left in place"
    checks.report("scan flops", len(scan_flops) == expected_flops and not plain_flops,
                  f"{len(scan_flops)} scan flops, {netlist_flops} flops in the netlist{plan_note}, "
                  f"{len(plain_flops)} without scan")

    net_of = {}
    loads = defaultdict(list)
    for net, terminals in placed.nets.items():
        for component, pin in terminals:
            net_of[(component, pin)] = net
            loads[net].append((component, pin))
    def master(component):
        return placed.components.get(component, {}).get("master", "")

    def scan_targets(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads[current]:
                cell = master(component)
                if component == "PIN":
                    found.append((component, pin))
                elif pin == "SI" or (pin == "D" and cell.startswith("DLL")):
                    found.append((component, pin))
                elif pin == "A" and cell.startswith(("BUF", "INV", "HB")):
                    following = net_of.get((component, "Y"))
                    if following:
                        pending.append(following)
        return found

    chains = []
    reached = set()
    trouble = []
    for chain in range(int(settings["scan_chain_count"])):
        net = net_of.get(("PIN", f"{settings['scan_in_port']}[{chain}]"))
        end = ("PIN", f"{settings['scan_out_port']}[{chain}]")
        length = 0
        if net is None:
            trouble.append(f"chain {chain} has no scan input net")
        while net is not None:
            targets = [target for target in scan_targets(net)
                       if target[0] != "PIN" or target == end]
            if targets == [end]:
                break
            if len(targets) != 1 or targets[0] == end:
                trouble.append(f"chain {chain} breaks after {length} cells")
                break
            component = targets[0][0]
            if component in reached:
                trouble.append(f"chain {chain} loops at {component}")
                break
            reached.add(component)
            length += 1
            net = net_of.get((component, "QN")) or net_of.get((component, "Q"))
            if net is None:
                trouble.append(f"chain {chain} ends open at {component}")
        chains.append(length)
    missed = len(scan_flops - reached)
    checks.report("scan chains", not trouble and missed == 0,
                  f"{len(chains)} chains of {min(chains)} to {max(chains)} cells, {missed} scan flops on none"
                  + (f"; {trouble[0]}" if trouble else ""))

    print(f"{checks.passed} passed, {checks.listed} listed as pending, {checks.failed} failed")
    return 1 if checks.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", required=True, help="open items of the slice")
    parser.add_argument("--register-plan", help="cone report of an ECO, for its unbuilt and kept registers")
    parser.add_argument("--without-fill", action="store_true",
                        help="leave fill and decap cells out of the utilization")
    args = parser.parse_args()
    try:
        return run(args)
    except InputError as error:
        print(f"ERROR  {error}")
        print("0 passed, 1 failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
