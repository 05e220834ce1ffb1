#!/usr/bin/env python3
# ============================================================================
# lef_keepout.py : abstract obstructions against the keep-out
# ============================================================================
"""Usage: lef_keepout.py LEF DEF [--supply-layers M8 M9]

LEF is the abstract of the top and DEF its layout, which gives the die and
the keep-out (the placement blockage at the die's northeast corner). Inside
the keep-out only the supply layers may be obstructed, and each of them must
show its straps there. Outside it every obstructed layer must still cover
the whole die. The exit status is 1 on any miss.
"""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_LAYERS = ["M8", "M9"]


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_obstructions(path):
    """{layer: [(x0, y0, x1, y1), ...]} of the OBS section, in microns."""
    shapes, layer, in_obs = {}, None, False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif in_obs and words[0] == "RECT":
            if layer is None or len(words) < 5:
                raise LefError(f"{path}: RECT without a layer or with too few values: {line.strip()}")
            values = [float(value) for value in words[-4:]]
            shapes[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])))
    if not shapes:
        raise LefError(f"{path}: no OBS section")
    return shapes


def read_keepout(path):
    """Die and keep-out boxes of a DEF, in microns."""
    units, die, blockages, statement, in_blockages = None, None, [], [], False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages:
                statement += words
                if statement[-1].endswith(";"):
                    blockages.append(statement)
                    statement = []
    if units is None or die is None:
        raise LefError(f"{path}: no UNITS or DIEAREA")
    corner = []
    for words in blockages:
        if "PLACEMENT" not in words or "SOFT" in words or "PARTIAL" in words or "RECT" not in words:
            continue
        values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", " ".join(words[words.index("RECT"):]))]
        box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
        if box[2] == die[2] and box[3] == die[3]:
            corner.append(box)
    if not corner:
        raise LefError(f"{path}: no placement blockage at the northeast corner")
    return tuple(value / units for value in die), tuple(value / units for value in corner[0])


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def intersection(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def union_area(boxes):
    """Area covered by boxes, by cutting the plane along every edge."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def check(shapes, die, keepout, supply_layers):
    problems, notes = [], []
    outside = area(die) - area(keepout)
    for layer, boxes in shapes.items():
        inside = [box for box in (intersection(box, keepout) for box in boxes) if box]
        if layer in supply_layers:
            share = union_area(inside) / area(keepout)
            if not inside:
                problems.append(f"{layer}: no strap shown inside the keep-out")
            elif share > 0.99:
                problems.append(f"{layer}: one solid obstruction over the keep-out, not its straps")
            notes.append(f"{layer}: {len(inside)} shapes inside the keep-out, {100 * share:.1f}% of it")
        elif inside:
            problems.append(f"{layer}: {len(inside)} obstructions reach into the keep-out, "
                            f"{union_area(inside):.1f} um2")
        clipped = [box for box in (intersection(box, die) for box in boxes) if box]
        covered = union_area([piece for box in clipped for piece in minus(box, keepout)])
        if covered < outside - 1e-6:
            problems.append(f"{layer}: covers {covered:.1f} of the {outside:.1f} um2 outside the keep-out")
    for layer in supply_layers:
        if layer not in shapes:
            problems.append(f"{layer}: not obstructed")
    return problems, notes


def minus(box, hole):
    if intersection(box, hole) is None:
        return [box]
    pieces = []
    if hole[1] > box[1]:
        pieces.append((box[0], box[1], box[2], hole[1]))
    if hole[3] < box[3]:
        pieces.append((box[0], hole[3], box[2], box[3]))
    y0, y1 = max(box[1], hole[1]), min(box[3], hole[3])
    if hole[0] > box[0]:
        pieces.append((box[0], y0, hole[0], y1))
    if hole[2] < box[2]:
        pieces.append((hole[2], y0, box[2], y1))
    return pieces


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", type=Path)
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--supply-layers", nargs="+", default=SUPPLY_LAYERS)
    args = parser.parse_args(argv)

    try:
        for path in (args.lef, args.def_file):
            if not path.is_file():
                raise LefError(f"{path}: no such file")
        shapes = read_obstructions(args.lef)
        die, keepout = read_keepout(args.def_file)
    except (LefError, ValueError, IndexError) as error:
        print(f"lef_keepout: {error}", file=sys.stderr)
        print("abstract keep-out FAIL")
        return 1

    print("keep-out %.3f %.3f %.3f %.3f um" % keepout)
    problems, notes = check(shapes, die, keepout, args.supply_layers)
    for note in notes:
        print(f"  {note}")
    for problem in problems:
        print(f"  FAIL {problem}")
    print(f"abstract keep-out {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
