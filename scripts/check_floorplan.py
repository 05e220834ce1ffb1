#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py LEVEL DEF --lef LEF... [--limits TOML] [--flow DIR]
       [--grade 1200 | --revision lp | --revision compact] [--frame DEF]
       [--start-log LOG] [--bank-variant edge | inner]

LEVEL is slice or top. A speed grade takes its own limits file and its own
utilization ceiling. A revision takes its own limits file and the released
ceiling. With --frame, the die, the core rows and the slice array must be
those of the given layout. Every check prints one line, and the exit status
is 1 when any check fails or cannot be made.

The compact derivative has an outline of its own. Its slice core must be
the one derived from the starting cells and banks that the floorplan log
(--start-log) prints, its die must meet the limits' die_area_um2 goal, and
its banks stand in a 2 x 2 block at each side of the core. The outer
banks' pins face the slice edge or the inner column (--bank-variant,
inferred from the layout when not given). Its top must be the outline
derived from the placed slices.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SLICE_UTILIZATION = 54.0
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 4.0
GRADE_UTILIZATION_MAX = {"1200": 60.0}
REVISIONS = ("lp", "compact")
SLICE_ASPECT = 1.25
TOP_ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
MAX_CHANNEL = 12.0
MAX_WEST_BAND = 51.0
KEEPOUT_SHARE = 0.10
MAX_CHAIN_FLOPS = 1500
SLICE_CHAINS = 4
TOP_CHAINS = 20
SLICE_BANKS = 8
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SIGNAL_LAYERS_IN_KEEPOUT = []
SUPPLY_LAYERS_IN_KEEPOUT = ["M8", "M9"]
COMPACT_UTILIZATION = 70.0
X_GRID = 0.432
BANK_GRID = 2.16
CORE_MARGIN = 1.08
BANK_CHANNEL = (1.0, 3.0)
BANK_VARIANTS = ("edge", "inner")
TOP_SIDES = {
    "wit_": "west", "cmd_": "west", "core_": "west",
    "res_": "east", "ring_": "south", "scan_": "south",
}
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}


SITES = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                SITES[site] = float(words[3])
                site = None
            elif words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.layer_blockages = []
        self.special_shapes = []
        self.nets = {}
        self.routes = []


def unescape(name):
    return name.replace("\\", "")


def def_statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def path_box(points, width):
    """Bounding box of a DEF path of two points with its half width."""
    (x1, y1), (x2, y2) = points
    half = width / 2.0
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def route_points(words, start):
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        x = words[index + 1]
        y = words[index + 2]
        previous = points[-1] if points else (0, 0)
        points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
        index += 4 if words[index + 3] == ")" else 5
    return points, index


def read_def(path):
    text = Path(path).read_text()
    layout = Layout()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    layout.units = int(units.group(1)) if units else 1000
    scale = 1.0 / layout.units

    die = re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text)
    layout.die = tuple(float(v) * scale for v in die.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(row.group(2)) * scale, float(row.group(3)) * scale
        count_x = int(row.group(5))
        step_x = float(row.group(7)) * scale
        layout.rows.append((x, y, x + count_x * step_x, y + SITES[row.group(1)]))

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) * scale, float(words[at + 3]) * scale, words[at + 5])
        layout.components[name] = (master, place)

    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = unescape(words[1])
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) * scale, float(words[at + 3]) * scale)
        layout.pins[name] = (use, layer, place)

    for statement in def_statements(text, "BLOCKAGES"):
        words = statement.split()
        rect = words.index("RECT")
        box = tuple(float(words[rect + k]) * scale for k in (2, 3, 6, 7))
        if words[1] == "PLACEMENT":
            layout.placement_blockages.append(box)
        elif words[1] == "LAYER":
            layout.layer_blockages.append((words[2], box))

    for statement in def_statements(text, "SPECIALNETS"):
        words = statement.split()
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED") and index + 2 < len(words):
                layer, width = words[index + 1], float(words[index + 2]) * scale
                at = index + 3
                while at < len(words) and words[at] != "(":
                    at += 1
                points, index = route_points(words, at)
                if len(points) == 2:
                    box = path_box([(x * scale, y * scale) for x, y in points], width)
                    layout.special_shapes.append((layer, box))
                continue
            index += 1

    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = unescape(words[1])
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        layout.nets[name] = members
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words):
                layout.routes.append((name, words[at + 1]))
    return layout


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def layer_rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def instance_box(layout, masters, name):
    master_name, place = layout.components[name]
    master = masters[master_name]
    x, y, orient = place
    width, height = master.width, master.height
    if ORIENT.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        if not passed:
            self.failures += 1
        print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))

    def run(self, name, function, *arguments):
        try:
            function(self, *arguments)
        except Exception as error:
            self.check(name, False, "cannot be checked: %s" % error)


# ----------------------------------------------------------------------------
# Placement and area
# ----------------------------------------------------------------------------
def core_box(layout):
    if not layout.rows:
        raise ValueError("the DEF has no rows")
    return (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[3] for r in layout.rows))


def check_placed(report, layout, masters):
    unknown = sorted({m for m, _ in layout.components.values() if m not in masters})
    report.check("masters", not unknown, "no LEF for %s" % ", ".join(unknown[:5]) if unknown
                 else "%d instances, every master known" % len(layout.components))
    loose = [n for n, (_, place) in layout.components.items() if place is None]
    report.check("placed", not loose, "%d instances not placed" % len(loose) if loose
                 else "every instance placed")


def row_height(layout):
    heights = sorted({round(r[3] - r[1], 4) for r in layout.rows})
    return heights[0]


def check_utilization(report, layout, masters, level, grade=None, target=SLICE_UTILIZATION):
    core = core_box(layout)
    used = 0.0
    for master_name, place in layout.components.values():
        master = masters[master_name]
        if place is not None and "SPACER" not in master.kind:
            used += master.width * master.height
    percent = 100.0 * used / area(core)
    if level == "slice":
        low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
        if grade:
            high = GRADE_UTILIZATION_MAX[grade]
        report.check("utilization", low <= percent <= high,
                     "%.1f %% of a %.2f x %.2f um core, target %.0f %% (%.0f to %.0f)"
                     % (percent, core[2] - core[0], core[3] - core[1], target, low, high))
    else:
        report.check("utilization", percent < 100.0, "%.1f %% of a %.2f x %.2f um core"
                     % (percent, core[2] - core[0], core[3] - core[1]))


def check_aspect(report, layout, level):
    if level == "slice":
        core = core_box(layout)
        ratio = (core[3] - core[1]) / (core[2] - core[0])
        target = SLICE_ASPECT
        detail = "core height over width %.3f, target %.2f" % (ratio, target)
    else:
        die = layout.die
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        target = TOP_ASPECT
        detail = "die width over height %.3f, target %.2f" % (ratio, target)
    report.check("aspect", abs(ratio / target - 1.0) <= ASPECT_TOLERANCE, detail)


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def instances_of(layout, master_name):
    return sorted((n for n, (m, _) in layout.components.items() if m == master_name),
                  key=lambda n: [int(t) if t.isdigit() else t.lower() for t in re.split(r"(\d+)", n)])


def check_slice_banks(report, layout, masters):
    banks = instances_of(layout, "fakeram7_256x32")
    report.check("bank count", len(banks) == SLICE_BANKS, "%d banks, %d wanted" % (len(banks), SLICE_BANKS))
    core = core_box(layout)
    boxes = {b: instance_box(layout, masters, b) for b in banks}
    tops = [core[3] - boxes[b][3] for b in banks]
    edge = max(tops) < row_height(layout) and min(tops) >= 0
    report.check("bank row", edge and len({round(boxes[b][1], 3) for b in banks}) == 1,
                 "bank tops %.3f to %.3f um below the core's north edge" % (min(tops), max(tops)))

    by_x = sorted(banks, key=lambda b: boxes[b][0])
    orients = [ORIENT[layout.components[b][1][2]] for b in by_x]
    wanted = ["R0", "MY"] * (len(by_x) // 2)
    pairs_abut = all(abs(boxes[by_x[i]][2] - boxes[by_x[i + 1]][0]) < 1e-3 for i in range(0, len(by_x) - 1, 2))
    report.check("bank orientation", orients == wanted and pairs_abut,
                 "west to east %s, back-to-back pairs %s" % (" ".join(orients), "abut" if pairs_abut else "do not abut"))
    lanes_west = set(by_x[:len(by_x) // 2]) == set(banks[:len(banks) // 2])
    report.check("bank lanes", lanes_west, "lane 0 banks (first by name) are %s the west half"
                 % ("in" if lanes_west else "not in"))


def check_top_macros(report, layout, masters, keepout):
    slices = instances_of(layout, "mle_slice")
    report.check("slice count", len(slices) == 4, "%d slices" % len(slices))
    if len(slices) != 4:
        return
    boxes = {s: instance_box(layout, masters, s) for s in slices}
    orients = [ORIENT[layout.components[s][1][2]] for s in slices]
    north = boxes[slices[0]][1] > boxes[slices[2]][1] and boxes[slices[1]][1] > boxes[slices[3]][1]
    west = boxes[slices[0]][0] < boxes[slices[1]][0] and boxes[slices[2]][0] < boxes[slices[3]][0]
    report.check("slice orientation", orients == ["R0", "R0", "MX", "MX"] and north and west,
                 "%s as %s, first two north, even ones west" % (" ".join(slices), " ".join(orients)))

    channel_x = boxes[slices[1]][0] - boxes[slices[0]][2]
    channel_y = boxes[slices[0]][1] - boxes[slices[2]][3]
    report.check("channels", 0 < channel_x <= MAX_CHANNEL and 0 < channel_y <= MAX_CHANNEL,
                 "%.3f um between columns, %.3f um between rows, at most %.0f" % (channel_x, channel_y, MAX_CHANNEL))

    west_band = min(b[0] for b in boxes.values()) - layout.die[0]
    east_band = layout.die[2] - max(b[2] for b in boxes.values())
    report.check("bands", west_band <= MAX_WEST_BAND and keepout is not None and keepout[0] >= max(b[2] for b in boxes.values()) - 1e-3,
                 "west band %.3f um (at most %.0f), east band %.3f um holds the keep-out" % (west_band, MAX_WEST_BAND, east_band))

    placed_right = []
    for name in instances_of(layout, "fakeregfile_64x64"):
        box = instance_box(layout, masters, name)
        placed_right.append(box[2] <= west_band + layout.die[0] and ORIENT[layout.components[name][1][2]] == "R0")
    for name in instances_of(layout, "fakeram7_256x32"):
        box = instance_box(layout, masters, name)
        below = keepout is None or box[3] <= keepout[1]
        placed_right.append(box[0] >= layout.die[2] - east_band and below and ORIENT[layout.components[name][1][2]] == "R0")
    report.check("memories", all(placed_right) and len(placed_right) == 6,
                 "%d of 6 memories R0 in their band (FIFO west, eqH east below the keep-out)" % sum(placed_right))


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
def find_keepout(layout):
    die = layout.die
    for box in layout.placement_blockages:
        if abs(box[2] - die[2]) < 1e-3 and abs(box[3] - die[3]) < 1e-3:
            return box
    return None


def check_keepout(report, layout, masters, keepout):
    die_area = area(layout.die)
    report.check("keep-out corner", keepout is not None,
                 "placement blockage at the northeast corner %s" % ("found" if keepout else "missing"))
    if keepout is None:
        return
    report.check("keep-out area", area(keepout) >= KEEPOUT_SHARE * die_area,
                 "%.2f x %.2f um = %.0f um2, a tenth of the die is %.0f um2"
                 % (keepout[2] - keepout[0], keepout[3] - keepout[1], area(keepout), KEEPOUT_SHARE * die_area))

    inside = [n for n, (_, place) in layout.components.items()
              if place is not None and overlap(instance_box(layout, masters, n), keepout)]
    report.check("keep-out cells", not inside, "%d instances inside%s" % (len(inside), ": " + ", ".join(inside[:3]) if inside else ""))

    covered = {layer for layer, box in layout.layer_blockages
               if box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
               and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3}
    missing = [layer for layer in LAYER_ORDER[:7] if layer not in covered]
    report.check("keep-out obstruction", not missing,
                 "M1 to M7 obstructed" if not missing else "no obstruction on %s" % " ".join(missing))

    stray = sorted({layer for layer, box in layout.special_shapes
                    if layer not in SUPPLY_LAYERS_IN_KEEPOUT and overlap(box, keepout)})
    report.check("keep-out supply", not stray, "only M8 and M9 straps cross it" if not stray
                 else "supply shapes inside on %s" % " ".join(stray))

    pins_inside = [n for n, (_, _, place) in layout.pins.items() if place is not None
                   and keepout[0] <= place[0] <= keepout[2] and keepout[1] <= place[1] <= keepout[3]]
    report.check("keep-out pins", not pins_inside, "%d ports at its edge" % len(pins_inside))


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------
def read_frame(path):
    """Die, rows and slices of a layout, without its nets and wires."""
    text = Path(path).read_text()
    frame = Layout()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    frame.units = int(units.group(1)) if units else 1000
    scale = 1.0 / frame.units
    die = re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text)
    if not die:
        raise ValueError("the frame %s has no DIEAREA" % path)
    frame.die = tuple(float(v) * scale for v in die.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(row.group(2)) * scale, float(row.group(3)) * scale
        frame.rows.append((x, y, x + int(row.group(5)) * float(row.group(7)) * scale, y + SITES[row.group(1)]))

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if words[2] != "mle_slice":
            continue
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) * scale, float(words[at + 3]) * scale, words[at + 5])
                frame.components[unescape(words[1])] = (words[2], place)
    return frame


def same_box(first, second):
    return all(abs(a - b) < 1e-3 for a, b in zip(first, second))


def box_text(box):
    return "(%.3f %.3f) (%.3f %.3f)" % box


def check_frame(report, layout, frame_path, level):
    frame = read_frame(frame_path)
    core, frame_core = core_box(layout), core_box(frame)
    kept = same_box(layout.die, frame.die) and same_box(core, frame_core)
    if kept:
        detail = "die %s and core %s as in the frame" % (box_text(layout.die), box_text(core))
    else:
        detail = "die %s and core %s, the frame has %s and %s" % (
            box_text(layout.die), box_text(core), box_text(frame.die), box_text(frame_core))
    report.check("frame outline", kept, detail)
    if level != "top":
        return

    wanted = instances_of(frame, "mle_slice")
    placed = instances_of(layout, "mle_slice")
    moved = []
    for name in wanted:
        place = layout.components.get(name, (None, None))[1]
        frame_place = frame.components[name][1]
        if place is None or not same_box(place[:2], frame_place[:2]) or place[2] != frame_place[2]:
            moved.append(name)
    kept = bool(wanted) and not moved and placed == wanted
    report.check("frame slices", kept, "%d slices placed as in the frame" % len(placed) if kept
                 else "the frame has %d slices and this layout %d, moved or missing: %s"
                 % (len(wanted), len(placed), ", ".join(moved) or "none"))


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def pin_side(layout, place):
    x0, y0, x1, y1 = layout.die
    x, y = place
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(report, layout, level, keepout):
    wrong = []
    signal = {n: p for n, p in layout.pins.items() if p[0] not in ("POWER", "GROUND")}
    for name, (_, _, place) in signal.items():
        if place is None:
            wrong.append("%s unplaced" % name)
            continue
        side = pin_side(layout, place)
        if level == "slice":
            wanted = "south"
        else:
            prefix = next((p for p in TOP_SIDES if name.startswith(p)), None)
            wanted = TOP_SIDES.get(prefix, "none")
            if prefix == "res_" and keepout is not None and place[1] >= keepout[1]:
                wrong.append("%s beside the keep-out" % name)
        if side != wanted:
            wrong.append("%s on the %s edge, not %s" % (name, side, wanted))
    report.check("pin sides", not wrong and signal, "%d ports on their edges" % len(signal) if not wrong
                 else "%d misplaced: %s" % (len(wrong), "; ".join(wrong[:4])))


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
def flow_setting(path, pattern):
    match = re.search(pattern, Path(path).read_text(), re.M)
    if not match:
        raise ValueError("no setting matching %s in %s" % (pattern, path))
    return match.group(1)


def check_layers(report, layout, level, limits, flow_dir):
    routing = tomllib.loads(Path(limits).read_text())["routing"]
    top_layer, supply_layer = routing["top_layer"], routing["top_supply_layer"]

    placed_layer = flow_setting(flow_dir / "place.tcl", r"^place_cells\s+M\d+-(M\d+)\s")
    grid_pins = flow_setting(flow_dir / "pdn.tcl", r"define_pdn_grid -name core .*-pins (M\d+)")
    report.check("flow layers", placed_layer == top_layer and grid_pins == supply_layer,
                 "signals up to %s and supply pins on %s, limits say %s and %s"
                 % (placed_layer, grid_pins, top_layer, supply_layer))

    high_pins = [n for n, (use, layer, _) in layout.pins.items()
                 if use not in ("POWER", "GROUND") and layer_rank(layer) > layer_rank(top_layer)]
    supply_pins = {layer for use, layer, _ in layout.pins.values() if use in ("POWER", "GROUND")}
    high_wires = {layer for _, layer in layout.routes if layer_rank(layer) > layer_rank(top_layer)}
    report.check("layout layers", not high_pins and not high_wires and supply_pins == {supply_layer},
                 "signal pins and wires up to %s, supply pins on %s"
                 % (top_layer, " ".join(sorted(supply_pins)) or "no layer"))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, members in layout.nets.items():
            for member in members:
                self.net_of[member] = net

    def master(self, instance):
        return self.masters[self.layout.components[instance][0]]

    def direction(self, instance, pin):
        return self.master(instance).pins.get(pin, "")

    def is_repeater(self, instance):
        return re.match(r"(BUF|INV|HB|CKINV)", self.layout.components[instance][0]) is not None

    def is_scan_flop(self, instance):
        return self.layout.components[instance][0].startswith("SDF")

    def output_net(self, instance):
        for pin, direction in self.master(instance).pins.items():
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def driver(self, net):
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN" or self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def scan_successors(self, net, seen):
        """Scan inputs and ports reached from a net through repeaters."""
        reached = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                reached.append(("PIN", pin))
            elif self.is_scan_flop(instance) and pin == "SI":
                reached.append((instance, pin))
            elif instance in self.layout.components and self.is_repeater(instance) \
                    and self.direction(instance, pin) == "INPUT" and instance not in seen:
                seen.add(instance)
                following = self.output_net(instance)
                if following:
                    reached.extend(self.scan_successors(following, seen))
            elif instance in self.layout.components and self.master(instance).kind.startswith("BLOCK") \
                    and pin.startswith("scan_in"):
                reached.append((instance, pin))
        return reached

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = source[0]
            if self.is_repeater(cell):
                net = self.net_of.get((cell, "A"))
            elif self.layout.components[cell][0].startswith("ICG"):
                net = self.net_of.get((cell, "CLK"))
            else:
                return None
        return None


def trace_chain(netlist, index):
    port_in, port_out = "scan_in[%d]" % index, "scan_out[%d]" % index
    net = netlist.net_of.get(("PIN", port_in))
    flops, blocks = [], []
    seen = set()
    while net is not None:
        reached = netlist.scan_successors(net, seen)
        if ("PIN", port_out) in reached:
            return flops, blocks, None
        reached = [r for r in reached if r[0] != "PIN"]
        if len(reached) != 1:
            return flops, blocks, "reaches %d scan inputs after %d flops" % (len(reached), len(flops))
        instance, pin = reached[0]
        if instance in flops:
            return flops, blocks, "loops at %s" % instance
        if netlist.is_scan_flop(instance):
            flops.append(instance)
            seen.add(instance)
            net = netlist.net_of.get((instance, "QN"))
        else:
            blocks.append(instance)
            net = netlist.net_of.get((instance, pin.replace("scan_in", "scan_out")))
    return flops, blocks, "stops after %d flops" % len(flops)


def check_scan(report, layout, masters, level):
    netlist = Netlist(layout, masters)
    chains = SLICE_CHAINS if level == "slice" else TOP_CHAINS
    ports = [n for n in layout.pins if re.fullmatch(r"scan_in\[\d+\]", n)]
    report.check("scan ports", len(ports) == chains, "%d scan inputs, %d chains wanted" % (len(ports), chains))

    chained = set()
    faults = []
    lengths = []
    for index in range(chains):
        flops, blocks, fault = trace_chain(netlist, index)
        chained.update(flops)
        lengths.append("%d%s" % (len(flops), "+" + "+".join(blocks) if blocks else ""))
        clocks = {netlist.clock_root(f) for f in flops}
        if fault:
            faults.append("chain %d %s" % (index, fault))
        elif len(flops) > MAX_CHAIN_FLOPS:
            faults.append("chain %d holds %d flops" % (index, len(flops)))
        elif len(clocks) > 1 or None in clocks:
            faults.append("chain %d mixes clocks %s" % (index, sorted(map(str, clocks))))
        elif not flops and not blocks:
            faults.append("chain %d is empty" % index)
    report.check("scan chains", not faults, "lengths %s, at most %d, one clock each"
                 % (" ".join(map(str, lengths)), MAX_CHAIN_FLOPS) if not faults else "; ".join(faults[:4]))

    scan_flops = {n for n, (m, _) in layout.components.items() if m.startswith("SDF")}
    plain_flops = {n for n, (m, _) in layout.components.items() if re.match(r"DFF|DHL|DLL", m)}
    loose = scan_flops - chained
    report.check("scan coverage", not loose and not plain_flops,
                 "%d scan flops, %d outside chains, %d without scan" % (len(scan_flops), len(loose), len(plain_flops)))


# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------
def goal_max(limits, figure):
    goals = tomllib.loads(Path(limits).read_text()).get("goal", [])
    for goal in goals:
        if goal.get("figure") == figure and "max" in goal:
            return float(goal["max"])
    raise ValueError("no %s goal in %s" % (figure, limits))


def read_start_log(path):
    match = re.search(r"^cells (\S+) um2, banks (\S+) um2, core (\S+) x (\S+) um", Path(path).read_text(), re.M)
    if not match:
        raise ValueError("no line 'cells ... um2, banks ... um2, core ...' in %s" % path)
    return tuple(float(v) for v in match.groups())


def derive_slice_core(cells, banks):
    """Core on the site and bank grids nearest the starting utilization,
    its aspect within the tolerance of 1:1.25, the smaller one on a tie."""
    used = cells + banks
    ideal_width = math.sqrt(used / (COMPACT_UTILIZATION / 100.0) / SLICE_ASPECT)
    candidates = []
    for rows in range(1, int(2 * ideal_width * SLICE_ASPECT / BANK_GRID) + 2):
        height = rows * BANK_GRID
        for steps in range(1, int(2 * ideal_width / X_GRID) + 2):
            width = steps * X_GRID
            if abs(height / width / SLICE_ASPECT - 1.0) > ASPECT_TOLERANCE:
                continue
            percent = 100.0 * used / (width * height)
            candidates.append((round(abs(percent - COMPACT_UTILIZATION), 9), width * height, width, height, percent))
    if not candidates:
        raise ValueError("no core on the grids within the aspect tolerance")
    _, _, width, height, percent = min(candidates)
    return width, height, percent


def check_compact_slice_outline(report, layout, start_log):
    core = core_box(layout)
    width, height = core[2] - core[0], core[3] - core[1]
    if start_log is None:
        raise ValueError("no --start-log")
    cells, banks, log_width, log_height = read_start_log(start_log)
    wanted_width, wanted_height, percent = derive_slice_core(cells, banks)
    die = layout.die
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    derived = (abs(width - wanted_width) < 1e-3 and abs(height - wanted_height) < 1e-3
               and abs(log_width - wanted_width) < 1e-3 and abs(log_height - wanted_height) < 1e-3
               and all(abs(m - CORE_MARGIN) < 1e-3 for m in margins))
    report.check("start outline", derived,
                 "cells %.1f + banks %.1f um2 nearest %.0f %% in %.3f x %.3f um (%.1f %%), core %.3f x %.3f um, "
                 "margins %s um" % (cells, banks, COMPACT_UTILIZATION, wanted_width, wanted_height, percent,
                                    width, height, " ".join("%.3f" % m for m in margins)))


def check_die_area(report, layout, limits):
    die = layout.die
    goal = goal_max(limits, "die_area_um2")
    report.check("die area", area(die) <= goal, "die %.3f x %.3f um = %.0f um2, goal at most %.0f"
                 % (die[2] - die[0], die[3] - die[1], area(die), goal))


def bank_pin_edge(lef_paths):
    """Long side of the bank's signal pins in R0, west or east."""
    for path in lef_paths:
        macro = re.search(r"^MACRO fakeram7_256x32\s(.*?)^END fakeram7_256x32\s", Path(path).read_text(), re.S | re.M)
        if not macro:
            continue
        width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", macro.group(1), re.M).group(1))
        centres = []
        for pin in re.finditer(r"^\s*PIN (\S+)\s(.*?)^\s*END (\S+)\s", macro.group(1), re.S | re.M):
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            for rect in re.finditer(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+\S+\s+(\S+)", pin.group(2)):
                centres.append((float(rect.group(1)) + float(rect.group(2))) / 2.0)
        if not centres:
            raise ValueError("no signal pin shapes of fakeram7_256x32 in %s" % path)
        if max(centres) < 0.5:
            return "west"
        if min(centres) > width - 0.5:
            return "east"
        raise ValueError("the pins of fakeram7_256x32 are not on one long side")
    raise ValueError("no LEF of fakeram7_256x32")


def check_side_banks(report, layout, masters, lef_paths, variant):
    banks = instances_of(layout, "fakeram7_256x32")
    report.check("bank count", len(banks) == SLICE_BANKS, "%d banks, %d wanted" % (len(banks), SLICE_BANKS))
    if len(banks) != SLICE_BANKS:
        return
    core = core_box(layout)
    centre = (core[0] + core[2]) / 2.0
    boxes = {b: instance_box(layout, masters, b) for b in banks}
    orients = {b: ORIENT[layout.components[b][1][2]] for b in banks}
    flipped = {"west": "east", "east": "west"}
    r0_edge = bank_pin_edge(lef_paths)
    facing = {b: r0_edge if orients[b] in ("R0", "MX") else flipped[r0_edge] for b in banks}

    # Blocks of two columns and two tiers, lane 0 west
    faults = []
    inner, outer = {}, {}
    north_tops = []
    for lane, side in ((0, "west"), (1, "east")):
        block = banks[4 * lane:4 * lane + 4]
        xs = sorted({round(boxes[b][0], 3) for b in block})
        ys = sorted({round(boxes[b][1], 3) for b in block})
        if len(xs) != 2 or len(ys) != 2:
            faults.append("lane %d in %d columns and %d tiers" % (lane, len(xs), len(ys)))
            continue
        inner_x, outer_x = (xs[1], xs[0]) if side == "west" else (xs[0], xs[1])
        for b in block:
            (inner if round(boxes[b][0], 3) == inner_x else outer)[b] = lane
        north = [b for b in block if round(boxes[b][1], 3) == ys[1]]
        if sorted(north, key=banks.index) != block[:2]:
            faults.append("lane %d north tier holds %s" % (lane, " ".join(north)))
        if len({tuple(round(v, 3) for v in boxes[b]) for b in block}) != 4:
            faults.append("lane %d has banks on one slot" % lane)
        placed_west = max(boxes[b][2] for b in block) <= centre
        placed_east = min(boxes[b][0] for b in block) >= centre
        if not (placed_west if side == "west" else placed_east):
            faults.append("lane %d not in the %s half" % (lane, side))
        reach = min(boxes[b][0] for b in block) - core[0] if side == "west" else core[2] - max(boxes[b][2] for b in block)
        if reach > BANK_CHANNEL[1] + 1e-3:
            faults.append("lane %d block %.3f um from the %s core edge" % (lane, reach, side))
        north_top = max(boxes[b][3] for b in block)
        south_top = min(boxes[b][3] for b in block)
        north_bottom = min(boxes[b][1] for b in north)
        north_tops.append(core[3] - north_top)
        if not 0 <= core[3] - north_top < BANK_GRID:
            faults.append("lane %d north tier %.3f um below the core edge" % (lane, core[3] - north_top))
        if not 0 <= north_bottom - south_top < BANK_GRID:
            faults.append("lane %d tiers %.3f um apart" % (lane, north_bottom - south_top))
    report.check("bank blocks", not faults, "2 x 2 per lane, lane 0 west, north tier %s um below the core edge"
                 % " ".join("%.3f" % t for t in north_tops) if not faults else "; ".join(faults[:4]))
    if faults:
        return

    # Each ping-pong side one inner and one outer bank
    wanted_inner = [banks[4 * lane + index] for lane in (0, 1) for index in (0, 3)]
    sides = []
    for lane in (0, 1):
        for side in (0, 1):
            pair = banks[4 * lane + 2 * side:4 * lane + 2 * side + 2]
            sides.append(sum(b in inner for b in pair) == 1)
    number = {b: str(banks.index(b)) for b in banks}
    report.check("bank sides", all(sides) and sorted(inner) == sorted(wanted_inner),
                 "inner column banks %s (0 3 4 7 wanted), %s"
                 % (" ".join(number[b] for b in sorted(inner, key=banks.index)),
                    "one inner and one outer bank on every ping-pong side" if all(sides)
                    else "a ping-pong side without an inner or an outer bank"))

    # Pins toward the lane, the outer ones toward the edge or the inner column
    toward_lane = {0: "east", 1: "west"}
    outer_facing = {"edge" if facing[b] != toward_lane[lane] else "inner" for b, lane in outer.items()}
    found = outer_facing.pop() if len(outer_facing) == 1 else "mixed"
    channels = []
    for b, lane in outer.items():
        box = boxes[b]
        if found == "mixed":
            break
        if found == "edge":
            channels.append(box[0] - core[0] if lane == 0 else core[2] - box[2])
        else:
            partner = next(i for i, l in inner.items() if l == lane and abs(boxes[i][1] - box[1]) < 1e-3)
            channels.append(boxes[partner][0] - box[2] if lane == 0 else box[0] - boxes[partner][2])
    wrong_orient = [b for b in banks if orients[b] not in ("R0", "MY")]
    inner_right = all(facing[b] == toward_lane[lane] for b, lane in inner.items())
    channel_right = bool(channels) and BANK_CHANNEL[0] - 1e-3 <= min(channels) and max(channels) <= BANK_CHANNEL[1] + 1e-3
    passed = (not wrong_orient and inner_right and found in BANK_VARIANTS and channel_right
              and (variant is None or found == variant))
    report.check("bank pins", passed,
                 "inner pins %s the lane, outer pins toward the %s%s, pin channels %s um (%.0f to %.0f)%s"
                 % ("face" if inner_right else "do not all face",
                    {"edge": "edge", "inner": "inner column"}.get(found, "edge and the inner column"),
                    "" if variant is None else " (%s wanted)" % variant,
                    " ".join("%.3f" % c for c in sorted(channels)) or "-", BANK_CHANNEL[0], BANK_CHANNEL[1],
                    ", orientation %s" % " ".join("%s %s" % (b, orients[b]) for b in wrong_orient) if wrong_orient else ""))

    outside = [b for b in banks if not (boxes[b][0] >= core[0] - 1e-3 and boxes[b][1] >= core[1] - 1e-3
                                        and boxes[b][2] <= core[2] + 1e-3 and boxes[b][3] <= core[3] + 1e-3)]
    touching = ["%s %s" % (a, b) for i, a in enumerate(banks) for b in banks[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check("bank spacing", not outside and not touching, "%d outside the core, %d overlapping pairs%s"
                 % (len(outside), len(touching), ": " + "; ".join((outside + touching)[:3]) if outside or touching else ""))


def check_compact_top_outline(report, layout, masters, keepout):
    slices = instances_of(layout, "mle_slice")
    if len(slices) != 4:
        raise ValueError("%d slices" % len(slices))
    boxes = [instance_box(layout, masters, s) for s in slices]
    slice_width, slice_height = masters["mle_slice"].width, masters["mle_slice"].height
    north_bottom = min(boxes[0][1], boxes[1][1])
    channel_y = north_bottom - max(boxes[2][3], boxes[3][3])
    die = layout.die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    wanted_height = 2 * slice_height + channel_y + 2 * CORE_MARGIN
    wanted_width = math.ceil(round(TOP_ASPECT * wanted_height / X_GRID, 6)) * X_GRID
    derived = abs(die_height - wanted_height) < 1e-3 and abs(die_width - wanted_width) < 1e-3
    report.check("derived outline", derived, "die %.3f x %.3f um, derived %.3f x %.3f um from %.3f x %.3f um slices "
                 "and a %.3f um channel" % (die_width, die_height, wanted_width, wanted_height,
                                            slice_width, slice_height, channel_y))

    # Keep-out and bands by the released rule
    if keepout is None:
        raise ValueError("no keep-out at the northeast corner")
    bank_height = masters["fakeram7_256x32"].height
    least_bottom = north_bottom + bank_height / 2.0 + 2 * CORE_MARGIN
    report.check("keep-out room", keepout[1] >= least_bottom - 1e-3,
                 "bottom at %.3f um, the channel top %.3f um plus half a bank and the margins is %.3f um"
                 % (keepout[1], north_bottom, least_bottom))

    room = die[3] - least_bottom
    east_least = KEEPOUT_SHARE * area(die) / room
    array_west = min(b[0] for b in boxes)
    array_east = max(b[2] for b in boxes)
    east_band = die[2] - array_east
    west_band = array_west - die[0]
    report.check("east band", east_band >= east_least - 1e-3,
                 "%.3f um, the keep-out needs %.3f um over a room of %.3f um" % (east_band, east_least, room))

    band_total = east_band + west_band
    wanted_west = math.floor(round(min(MAX_WEST_BAND, band_total - east_least) / X_GRID, 6)) * X_GRID
    report.check("west band", abs(west_band - wanted_west) < 1e-3,
                 "%.3f um, derived %.3f um from %.3f um of bands" % (west_band, wanted_west, band_total))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--flow")
    variant = parser.add_mutually_exclusive_group()
    variant.add_argument("--grade", choices=sorted(GRADE_UTILIZATION_MAX))
    variant.add_argument("--revision", choices=REVISIONS)
    parser.add_argument("--frame", metavar="DEF")
    parser.add_argument("--start-log", metavar="LOG")
    parser.add_argument("--bank-variant", choices=BANK_VARIANTS)
    arguments = parser.parse_args()
    compact = arguments.revision == "compact"
    if compact and arguments.frame:
        parser.error("the compact derivative keeps no frame")

    design = "mle_slice" if arguments.level == "slice" else "chiffonier_mle"
    if arguments.grade or arguments.revision:
        design += "_" + (arguments.grade or arguments.revision)
    limits = Path(arguments.limits or ROOT / "signoff" / ("%s.limits.toml" % design))
    flow_dir = Path(arguments.flow or ROOT / "flow" / arguments.level)

    report = Report()
    try:
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
    except Exception as error:
        report.check("read", False, "cannot read the layout: %s" % error)
        return 1

    keepout = find_keepout(layout) if arguments.level == "top" else None
    report.run("placed", check_placed, layout, masters)
    if compact:
        report.run("utilization", check_utilization, layout, masters, arguments.level, None, COMPACT_UTILIZATION)
    else:
        report.run("utilization", check_utilization, layout, masters, arguments.level, arguments.grade)
    report.run("aspect", check_aspect, layout, arguments.level)
    if arguments.frame:
        report.run("frame", check_frame, layout, arguments.frame, arguments.level)
    if compact and arguments.level == "slice":
        report.run("start outline", check_compact_slice_outline, layout, arguments.start_log)
    elif compact:
        report.run("derived outline", check_compact_top_outline, layout, masters, keepout)
    if compact:
        report.run("die area", check_die_area, layout, limits)
    if compact and arguments.level == "slice":
        report.run("banks", check_side_banks, layout, masters, arguments.lef, arguments.bank_variant)
    elif arguments.level == "slice":
        report.run("banks", check_slice_banks, layout, masters)
    else:
        report.run("macros", check_top_macros, layout, masters, keepout)
        report.run("keep-out", check_keepout, layout, masters, keepout)
    report.run("pin sides", check_pins, layout, arguments.level, keepout)
    report.run("layers", check_layers, layout, arguments.level, limits, flow_dir)
    report.run("scan", check_scan, layout, masters, arguments.level)

    print("%s: %d check(s) failed" % (design, report.failures) if report.failures else "%s: all checks pass" % design)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
