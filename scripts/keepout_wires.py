#!/usr/bin/env python3
# ============================================================================
# keepout_wires.py : routed top against keep-out and channels
# ============================================================================
"""Usage: keepout_wires.py DEF --lef LEF... [--supply-layers M8 M9]

DEF is a routed layout of the top. The keep-out is the placement blockage
at the die's northeast corner.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import ORIENT, area, overlap, read_lef  # noqa: E402
from netlist import def_name, open_text  # noqa: E402

MAX_CHANNEL = 12.0
SUPPLY_LAYERS = ["M8", "M9"]
SLICE = "mle_slice"


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
def read_layers_and_vias(paths):
    widths, vias, cuts = {}, {}, set()
    for path in paths:
        layer = via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[:2] == ["TYPE", "CUT"] and layer is not None:
                cuts.add(layer)
            elif words[0] == "WIDTH" and layer is not None:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif words[0] == "LAYER" and via is not None:
                vias[via].add(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) > 1 and words[1] in (layer, via):
                layer = via = None
    return widths, vias, cuts


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Routed:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.blockages = []
        self.components = []
        self.vias = {}
        self.signal_inside = {}
        self.supply_inside = {}
        self.unknown_vias = set()
        self.nets = 0
        self.wired_nets = 0


def statements(handle):
    """Statements of a section, each as its list of words."""
    words = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        words.extend(stripped.split())
        if stripped.endswith(";"):
            yield words
            words = []


def point(words, index, last):
    x = last[0] if words[index + 1] == "*" else float(words[index + 1])
    y = last[1] if words[index + 2] == "*" else float(words[index + 2])
    end = words.index(")", index)
    extension = float(words[index + 3]) if end == index + 4 else None
    return (x, y), extension, end + 1


def route_shapes(words, start, widths, via_layers, special):
    """Every (layer set, box) of the routes in one net statement."""
    shapes = []
    index = start
    layer = None
    width = 0.0
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            index += 2
            width = widths.get(layer, 0.0)
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = float(words[index])
                index += 1
            last = None
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON") and special:
            layer = words[index + 2]
            coordinates = []
            index += 3
            while index < len(words) and words[index] == "(":
                coordinates.append((float(words[index + 1]), float(words[index + 2])))
                index += 4
            xs = [c[0] for c in coordinates]
            ys = [c[1] for c in coordinates]
            shapes.append(({layer}, (min(xs), min(ys), max(xs), max(ys))))
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
            continue
        if word == "+" or word == ";":
            layer = None
            last = None
            index += 1
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            here, extension, index = point(words, index, last or (0.0, 0.0))
            if last is not None:
                half = width / 2.0
                grow = half if extension is None or special else extension
                box = (min(last[0], here[0]) - (grow if last[0] != here[0] else half),
                       min(last[1], here[1]) - (grow if last[1] != here[1] else half),
                       max(last[0], here[0]) + (grow if last[0] != here[0] else half),
                       max(last[1], here[1]) + (grow if last[1] != here[1] else half))
                shapes.append(({layer}, box))
            last = here
            continue
        if word == "RECT":
            box = tuple(float(words[index + k]) for k in (2, 3, 4, 5))
            origin = last or (0.0, 0.0)
            shapes.append(({layer}, (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])))
            index += 7
            continue
        if word in ("MASK", "SHAPE", "STYLE", "TAPERRULE", "VIRTUAL"):
            if word == "VIRTUAL":
                last, _, index = point(words, index + 1, last or (0.0, 0.0))
            else:
                index += 2
            continue
        if word == "TAPER":
            index += 1
            continue
        if word == "DO":
            index += 7
            continue
        if last is not None:
            layers = via_layers.get(word)
            shapes.append((layers if layers is not None else {"?" + word}, (last[0], last[1], last[0], last[1])))
        index += 1
    return shapes


def read_routed(path, widths, lef_vias, keepout_of):
    routed = Routed()
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                routed.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                routed.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "VIAS":
                for statement in statements(handle):
                    layers = set()
                    for at, word in enumerate(statement):
                        if word == "LAYERS":
                            layers.update(statement[at + 1:at + 4])
                        elif word in ("RECT", "POLYGON") and at > 0 and statement[at - 1] == "+":
                            layers.add(statement[at + 1])
                    routed.vias[statement[1]] = layers
            elif words[0] == "COMPONENTS":
                for statement in statements(handle):
                    for status in ("PLACED", "FIXED", "COVER"):
                        if status in statement:
                            at = statement.index(status)
                            routed.components.append((def_name(statement[1]), statement[2], float(statement[at + 2]),
                                                      float(statement[at + 3]), statement[at + 5]))
            elif words[0] == "BLOCKAGES":
                for statement in statements(handle):
                    if statement[1] == "PLACEMENT" and "RECT" in statement:
                        at = statement.index("RECT")
                        routed.blockages.append(tuple(float(statement[at + k]) for k in (2, 3, 6, 7)))
            elif words[0] in ("NETS", "SPECIALNETS"):
                special = words[0] == "SPECIALNETS"
                keepout = keepout_of(routed)
                if keepout is None:
                    raise ValueError("no placement blockage at the northeast corner before %s" % words[0])
                via_layers = dict(lef_vias)
                via_layers.update(routed.vias)
                target = routed.supply_inside if special else routed.signal_inside
                for statement in statements(handle):
                    name = def_name(statement[1])
                    if not special:
                        routed.nets += 1
                    start = next((at for at, word in enumerate(statement) if word in ("ROUTED", "FIXED", "COVER")), None)
                    if start is None and not special:
                        continue
                    if not special:
                        routed.wired_nets += 1
                    shapes = route_shapes(statement, start if start is not None else 2, widths_in_units(widths, routed),
                                          via_layers, special)
                    for layers, box in shapes:
                        if any(layer.startswith("?") for layer in layers):
                            routed.unknown_vias.update(layer[1:] for layer in layers)
                        if inside(box, keepout):
                            target.setdefault(name, set()).update(layers)
    return routed


def widths_in_units(widths, routed):
    return {layer: width * routed.units for layer, width in widths.items()}


def inside(box, keepout):
    """Box reaches into the keep-out's interior; a point counts when strictly inside."""
    if box[0] == box[2] and box[1] == box[3]:
        return keepout[0] < box[0] < keepout[2] and keepout[1] < box[1] < keepout[3]
    return box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]


def find_keepout(routed):
    if routed.die is None:
        return None
    for box in routed.blockages:
        if box[2] == routed.die[2] and box[3] == routed.die[3]:
            return box
    return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def component_box(routed, masters, component):
    _, master, x, y, orient = component
    width, height = masters[master].width * routed.units, masters[master].height * routed.units
    if ORIENT.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def channels(boxes):
    """Gaps to the nearest slice east and north that shares a span."""
    gaps = []
    for name, box in boxes.items():
        east = [(other[0] - box[2], other_name) for other_name, other in boxes.items()
                if other_name != name and other[0] >= box[0] and other[1] < box[3] and box[1] < other[3]]
        north = [(other[1] - box[3], other_name) for other_name, other in boxes.items()
                 if other_name != name and other[1] >= box[1] and other[0] < box[2] and box[0] < other[2]]
        if east:
            gaps.append(("%s-%s" % (name, min(east)[1]), min(east)[0]))
        if north:
            gaps.append(("%s-%s" % (name, min(north)[1]), min(north)[0]))
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--supply-layers", nargs="+", default=SUPPLY_LAYERS)
    parser.add_argument("--max-channel", type=float, default=MAX_CHANNEL)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        widths, lef_vias, cuts = read_layers_and_vias(arguments.lef)
        routed = read_routed(arguments.def_file, widths, lef_vias, find_keepout)
        keepout = find_keepout(routed)
        if keepout is None:
            raise ValueError("no placement blockage at the northeast corner")
        unknown = sorted({c[1] for c in routed.components if c[1] not in masters})
        if unknown:
            raise ValueError("no LEF for %s" % ", ".join(unknown[:5]))
    except (OSError, ValueError, IndexError, KeyError) as error:
        print("FAIL cannot read the routed layout: %s" % error)
        return 1

    units = routed.units
    failures = 0

    def report(passed, name, detail):
        nonlocal failures
        failures += not passed
        print("%s %-18s %s" % ("PASS" if passed else "FAIL", name, detail))

    print("keep-out %.2f %.2f %.2f %.2f um, %.1f %% of the die" % (
        *(v / units for v in keepout), 100.0 * area(keepout) / area(routed.die)))

    cells = [c[0] for c in routed.components if overlap(component_box(routed, masters, c), keepout)]
    report(not cells, "keep-out cells", "%d instances inside%s" % (len(cells), ": " + " ".join(cells[:5]) if cells else ""))

    signal = sorted(routed.signal_inside.items())
    report(routed.wired_nets > 0 and not signal, "keep-out wires",
           "%d of %d signal nets routed, %d reach inside%s" % (
               routed.wired_nets, routed.nets, len(signal),
               ": " + "; ".join("%s on %s" % (n, " ".join(sorted(l))) for n, l in signal[:5]) if signal else ""))

    allowed = set(arguments.supply_layers) | cuts
    supply = {net: sorted(layers - allowed) for net, layers in routed.supply_inside.items() if layers - allowed}
    crossing = sorted({layer for layers in routed.supply_inside.values() for layer in layers & allowed - cuts})
    report(not supply, "keep-out supply", "straps inside on %s%s" % (
        " ".join(crossing) or "no layer",
        ", and %s" % "; ".join("%s on %s" % (n, " ".join(l)) for n, l in sorted(supply.items())) if supply else ""))

    report(not routed.unknown_vias, "via definitions", "%d via names without a definition%s" % (
        len(routed.unknown_vias), ": " + " ".join(sorted(routed.unknown_vias)[:5]) if routed.unknown_vias else ""))

    slices = {c[0]: component_box(routed, masters, c) for c in routed.components if c[1] == SLICE}
    gaps = channels(slices)
    wide = [(name, gap) for name, gap in gaps if not 0 < gap / units <= arguments.max_channel]
    report(len(slices) == 4 and len(gaps) == 4 and not wide, "channels", "%d slices, %s (at most %.0f um)" % (
        len(slices), ", ".join("%s %.3f um" % (name, gap / units) for name, gap in sorted(gaps)) or "no channel",
        arguments.max_channel))

    print("keep-out and channels %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
