#!/usr/bin/env python3
"""Compare the abstract (LEF) and timing models (Liberty) of two releases.

The abstract must keep the outline, every pin with its direction, use and
shapes, and the obstruction layers; any change there fails, since the chip
places the slice by it. The Liberty models must keep every pin, direction
and timing arc; their values may move, and the report lists the largest
moves of each kind, in the library's units, so that the hand-off notes can
say what changed. A table whose index grid the model writer chose anew is
listed and not compared.

Exit status: 0 when the interface is unchanged, 1 when it changed, 2 when
a file cannot be read or holds a line this script does not parse.
"""

import argparse
import re
import sys


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path):
    """Outline, pins (direction, use, shapes by layer) and obstruction
    rectangles by layer of the single macro in a LEF file."""
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} macros, expected one")
    lef = {"name": macros[0], "size": None, "pins": {}, "obs": {}}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
            pin = None
        elif key == "END" and pin is not None and len(words) == 2 and words[1] in lef["pins"]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                box = tuple(round(float(value), 4) for value in words[-4:])
            except ValueError:
                raise ParseError(f"{path}:{number}: unread rectangle: {line}")
            if pin is not None:
                pin["shapes"].append((layer, box))
            elif in_obs:
                lef["obs"].setdefault(layer, []).append(box)
            else:
                raise ParseError(f"{path}:{number}: rectangle outside a pin or OBS: {line}")
    if lef["size"] is None:
        raise ParseError(f"{path}: no SIZE")
    return lef


def compare_lef(before, after, out):
    changes = 0
    if before["size"] != after["size"]:
        out.append(f"LEF size {before['size']} -> {after['size']}: CHANGED")
        changes += 1
    else:
        out.append(f"LEF size {after['size'][0]} x {after['size'][1]} um: same")
    gone = sorted(set(before["pins"]) - set(after["pins"]))
    new = sorted(set(after["pins"]) - set(before["pins"]))
    for name in gone:
        out.append(f"LEF pin {name}: removed: CHANGED")
    for name in new:
        out.append(f"LEF pin {name}: added: CHANGED")
    changes += len(gone) + len(new)
    moved = 0
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        old, now = before["pins"][name], after["pins"][name]
        for field in ("direction", "use"):
            if old[field] != now[field]:
                out.append(f"LEF pin {name} {field} {old[field]} -> {now[field]}: CHANGED")
                changes += 1
        if sorted(old["shapes"]) != sorted(now["shapes"]):
            out.append(f"LEF pin {name} shapes changed: CHANGED")
            moved += 1
    changes += moved
    out.append(f"LEF pins {len(after['pins'])}, {len(gone)} removed, {len(new)} added, "
               f"{moved} with other shapes")
    for layer in sorted(set(before["obs"]) | set(after["obs"])):
        old = len(before["obs"].get(layer, []))
        now = len(after["obs"].get(layer, []))
        if (old == 0) != (now == 0):
            out.append(f"LEF obstruction layer {layer}: {old} -> {now} rectangles: CHANGED")
            changes += 1
        else:
            out.append(f"LEF obstruction layer {layer}: {old} -> {now} rectangles")
    return changes


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, position):
    """items[position] is the group's opening brace; returns the group's
    attributes, subgroups and the position after its closing brace."""
    attributes = {}
    groups = []
    position += 1
    while position < len(items):
        word = items[position]
        if word == "}":
            return attributes, groups, position + 1
        if word == ";":
            position += 1
            continue
        name = word
        following = items[position + 1] if position + 1 < len(items) else None
        if following == ":":
            end = position + 2
            value = []
            while end < len(items) and items[end] != ";" and items[end] not in "{}":
                value.append(items[end])
                end += 1
            attributes[name] = " ".join(value).strip('"')
            position = end
        elif following == "(":
            end = position + 2
            args = []
            while end < len(items) and items[end] != ")":
                if items[end] != ",":
                    args.append(items[end].strip('"'))
                end += 1
            end += 1
            if end < len(items) and items[end] == "{":
                sub_attributes, sub_groups, end = parse_group(items, end)
                groups.append((name, args, sub_attributes, sub_groups))
            else:
                attributes.setdefault(name, []).append(args)
            position = end
        else:
            raise ParseError(f"unparsed Liberty token {word!r} near token {position}")
    raise ParseError("Liberty group without its closing brace")


def numbers(args):
    values = []
    for arg in args:
        for part in arg.replace('"', "").split(","):
            part = part.strip()
            if part:
                values.append(float(part))
    return values


def read_liberty(path):
    """Pins with direction and capacitance, and timing arcs with their
    table values, of the single cell in a Liberty file."""
    with open(path) as handle:
        items = tokens(handle.read())
    try:
        start = items.index("{")
    except ValueError:
        raise ParseError(f"{path}: no library group")
    library, groups, _ = parse_group(items, start)
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, expected one")
    cell = {"area": None, "pins": {}, "arcs": {},
            "time_unit": library.get("time_unit", "?"),
            "capacitance_unit": " ".join(" ".join(args) for args in library.get("capacitive_load_unit", [["?"]]))}
    _, args, attributes, subgroups = cells[0]
    cell["name"] = args[0]
    if "area" in attributes:
        cell["area"] = float(attributes["area"])

    def pin_entries(groups):
        for name, args, attributes, subgroups in groups:
            if name == "pin":
                yield args[0], attributes, subgroups
            elif name == "bus":
                yield from pin_entries(subgroups)

    for pin, attributes, subgroups in pin_entries(subgroups):
        cell["pins"][pin] = {
            "direction": attributes.get("direction"),
            "capacitance": float(attributes["capacitance"]) if "capacitance" in attributes else None,
        }
        for name, args, timing, tables in subgroups:
            if name != "timing":
                continue
            arc = (pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                   timing.get("timing_sense", ""))
            for table, table_args, table_attributes, _ in tables:
                if "values" not in table_attributes:
                    raise ParseError(f"{path}: table {table} of {arc} without values")
                values = []
                for row in table_attributes["values"]:
                    values.extend(numbers(row))
                cell["arcs"].setdefault(arc, {})[table] = values
    if not cell["pins"]:
        raise ParseError(f"{path}: no pins")
    return cell


def compare_liberty(before, after, label, out, largest):
    changes = 0
    gone = sorted(set(before["pins"]) - set(after["pins"]))
    new = sorted(set(after["pins"]) - set(before["pins"]))
    for name in gone + new:
        out.append(f"Liberty {label} pin {name}: {'removed' if name in gone else 'added'}: CHANGED")
    changes += len(gone) + len(new)
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        if before["pins"][name]["direction"] != after["pins"][name]["direction"]:
            out.append(f"Liberty {label} pin {name} direction changed: CHANGED")
            changes += 1
    arcs_gone = sorted(set(before["arcs"]) - set(after["arcs"]))
    arcs_new = sorted(set(after["arcs"]) - set(before["arcs"]))
    for arc in arcs_gone:
        out.append(f"Liberty {label} arc {'/'.join(arc)}: removed: CHANGED")
    for arc in arcs_new:
        out.append(f"Liberty {label} arc {'/'.join(arc)}: added: CHANGED")
    changes += len(arcs_gone) + len(arcs_new)
    out.append(f"Liberty {label} cell {after['name']}: {len(after['pins'])} pins, "
               f"{len(after['arcs'])} arcs, {len(arcs_gone)} removed, {len(arcs_new)} added")
    if before["area"] is not None or after["area"] is not None:
        out.append(f"Liberty {label} area {before['area']} -> {after['area']}")
    # Value moves by kind of table and arc type
    moves = {}
    for arc in sorted(set(before["arcs"]) & set(after["arcs"])):
        for table in sorted(set(before["arcs"][arc]) & set(after["arcs"][arc])):
            old, now = before["arcs"][arc][table], after["arcs"][arc][table]
            if len(old) != len(now):
                # The model writer chose another index grid for this table;
                # the arc stands, so it is listed but is no interface change
                out.append(f"Liberty {label} arc {'/'.join(arc)} {table}: "
                           f"index grid of {len(old)} -> {len(now)} values, not compared")
                continue
            shift = max((b - a for a, b in zip(old, now)), key=abs, default=0.0)
            kind = (arc[2], table)
            moves.setdefault(kind, []).append((abs(shift), shift, arc))
    for kind in sorted(moves):
        entries = sorted(moves[kind], reverse=True)
        unchanged = sum(1 for entry in entries if entry[0] == 0.0)
        unit = after["capacitance_unit"] if "capacitance" in kind[1] else after["time_unit"]
        out.append(f"Liberty {label} {kind[0]} {kind[1]}: {len(entries)} arcs, {unchanged} unchanged, "
                   f"largest moves ({unit}):")
        for size, shift, arc in entries[:largest]:
            if size == 0.0:
                break
            out.append(f"    {shift:+.4f}  {arc[0]} from {arc[1] or '-'}")
    caps = []
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        old, now = before["pins"][name]["capacitance"], after["pins"][name]["capacitance"]
        if old is not None and now is not None and old != now:
            caps.append((abs(now - old), now - old, name))
    caps.sort(reverse=True)
    out.append(f"Liberty {label} pin capacitance: {len(caps)} pins changed "
               f"(capacitive load unit {after['capacitance_unit']})")
    for size, shift, name in caps[:largest]:
        out.append(f"    {shift:+.5f}  {name}")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs=2, metavar=("BEFORE", "AFTER"), required=True)
    parser.add_argument("--liberty", nargs=3, action="append", default=[],
                        metavar=("LABEL", "BEFORE", "AFTER"))
    parser.add_argument("--largest", type=int, default=5)
    args = parser.parse_args()
    out = []
    try:
        changes = compare_lef(read_lef(args.lef[0]), read_lef(args.lef[1]), out)
        if not args.liberty:
            raise ParseError("no Liberty pair given")
        for label, before, after in args.liberty:
            changes += compare_liberty(read_liberty(before), read_liberty(after), label, out, args.largest)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print("\n".join(out))
        print(f"compare views: ERROR: {error}")
        return 2
    print("\n".join(out))
    if changes:
        print(f"compare views: FAIL: {changes} interface changes")
        return 1
    print("compare views: PASS: outline, pins, obstruction layers and timing arcs unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
