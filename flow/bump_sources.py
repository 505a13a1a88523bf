#!/usr/bin/env python3
# ======================================================================
# bump_sources.py    Supply feed points under the bump pads
# ======================================================================

import argparse
import re
import subprocess
import sys

# Feed points along each strap under a pad, from its centre
POINT_OFFSETS = (-6.0, 0.0, 6.0)

STRAP_LAYER = "M9"


def bump_grid(settings):
    """Pitch, pad size and first pad centre of each rail from the flow settings."""
    script = (f"source {{{settings}}}\n"
              "puts [list $bump_pitch $bump_pad {*}$bump_first_vdd {*}$bump_ground_shift]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    values = result.stdout.split()
    if result.returncode != 0 or len(values) != 6:
        sys.exit(f"bump_sources.py: no bump grid in {settings}: {result.stderr.strip()}")
    pitch, pad, first_x, first_y, shift_x, shift_y = (float(value) for value in values)
    # The lowest and leftmost pad of each rail starts its grid
    first = {"VDD": (first_x % pitch, first_y % pitch),
             "VSS": ((first_x + shift_x) % pitch, (first_y + shift_y) % pitch)}
    return pitch, pad, first


def inside_outline(outline, x, y):
    # Even-odd test against the outline polygon
    crossings = 0
    for index, (x0, y0) in enumerate(outline):
        x1, y1 = outline[(index + 1) % len(outline)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def bump_pads(outline, pitch, pad, first):
    """Centres of the pads of one rail that lie whole inside the outline."""
    half = pad / 2
    die_x = max(x for x, _ in outline)
    die_y = max(y for _, y in outline)
    pads = []
    column = 0
    while first[0] + column * pitch < die_x:
        row = 0
        while first[1] + row * pitch < die_y:
            x = first[0] + column * pitch
            y = first[1] + row * pitch
            row += 1
            if all(inside_outline(outline, x + dx, y + dy) for dx in (-half, half) for dy in (-half, half)):
                pads.append((x, y))
        column += 1
    return pads


def read_straps(path):
    units = None
    outline = None
    straps = {"VDD": [], "VSS": []}
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif re.match(r"\s+- (VDD|VSS) ", line):
                net = line.split()[1]
            elif line.startswith("END SPECIALNETS"):
                net = None
            elif net:
                match = re.search(rf"{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    width, x0, y0, x1, y1 = (int(value) for value in match.groups())
                    if x0 != x1:
                        sys.exit(f"bump_sources.py: {STRAP_LAYER} strap at y {y0} is not vertical")
                    straps[net].append((x0 / units, y0 / units, y1 / units, width / units))
    if units is None or outline is None:
        sys.exit("bump_sources.py: no UNITS or DIEAREA in the DEF")
    for name, found in straps.items():
        if not found:
            sys.exit(f"bump_sources.py: no {STRAP_LAYER} straps on {name}")
    return [(x / units, y / units) for x, y in outline], straps


def main():
    parser = argparse.ArgumentParser(description="Supply feed points under the bump pads")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="flow settings that hold the bump grid")
    parser.add_argument("--check", help="fail unless this TOML file holds the same points")
    arguments = parser.parse_args()

    outline, straps = read_straps(arguments.def_file)
    pitch, pad, first = bump_grid(arguments.settings)

    lines = []
    for name in ("VDD", "VSS"):
        points = []
        pads = bump_pads(outline, pitch, pad, first[name])
        for bump_x, bump_y in pads:
            for x, y0, y1, width in straps[name]:
                if abs(x - bump_x) > pad / 2 - width / 2:
                    continue
                for offset in POINT_OFFSETS:
                    y = bump_y + offset
                    if y0 <= y <= y1:
                        points.append(f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]')
        lines.append(f"# {name}: {len(pads)} bumps, {len(points)} points")
        lines.append(f"sources.{name} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")

    text = "\n".join(lines) + "\n"
    if arguments.check:
        with open(arguments.check) as handle:
            if text not in handle.read():
                sys.exit(f"bump_sources.py: the feed points in {arguments.check} differ from the layout's")
        print(f"feed points in {arguments.check} match the layout")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
