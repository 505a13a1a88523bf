# ======================================================================
# outline.py    Die polygon of a DEF as rectangles
# ======================================================================

import re


def die_polygon(def_text):
    """Units per micron and the die corners of the DEF, in DEF units."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
    area = re.search(r"DIEAREA(.*?);", def_text, re.S)[1]
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return units, points


def slabs(points):
    """The rectilinear polygon as rectangles (x0, y0, x1, y1), one row of them
    between each pair of neighbouring corner heights."""
    verticals = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb:
            verticals.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            raise ValueError("die outline is not rectilinear")
    heights = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, ya, yb in verticals if ya < middle < yb)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    return rectangles


def clip(rectangle, pieces):
    """Parts of a rectangle inside the pieces, which do not overlap."""
    x0, y0, x1, y1 = rectangle
    parts = []
    for px0, py0, px1, py1 in pieces:
        left, bottom, right, top = max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1)
        if left < right and bottom < top:
            parts.append((left, bottom, right, top))
    return parts
