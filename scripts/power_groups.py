#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power grouped by unit and class
# ============================================================================
"""Usage: power_groups.py INSTANCES --netlist NETLIST --lef LEF... [--report REPORT]
                       [--limits TOML] [--macro-mw CELL=MW]... [--block CELL=REPORT]...
                       [--tolerance PERCENT]

INSTANCES is the per-instance power table of a sign-off run (power/instances.tsv)
and NETLIST the flat final netlist of the same layout. Every cell of the
netlist must have a row with the same cell, and every row but filler, tap and
decap cells must be in the netlist.

Classes: registers (DFF, SDF, ASYNC and latches DHL, DLL), clock gates (ICG),
clock tree (any other cell whose output drives a clock net), combinational,
macros (BLOCK cells of the LEF) and physical (FILLER, TAP, DECAP). Clock nets
are found from the netlist: the nets at the CLK pins of registers and clock
gates are followed back through buffers and inverters to their roots, and
every net reached from a root through buffers, inverters and clock gates is a
clock net.

Units are the first level of an instance name, with indices dropped
(g_lane[0] gives g_lane[]). Registers with flat names belong to the level's own
module, shown in parentheses. Cells with flat names are attributed through the
netlist, in this order:
  load    the one unit whose registers the cell's output cone reaches at data
          pins (D, SI, SE, reset), through combinational cells; for a clock tree
          cell, the one unit whose clock pins its branch reaches, a clock gate
          ending the branch
  driver  otherwise the one unit whose registers or macros drive the cell's
          input cone
Cells whose cone reaches several units land in (shared) and cells that reach
none in (unreached). Neither is split.

--limits reads the fixed power that sign-off counts for each instance of a
macro from the [power] macro_mw table of a limits file, and --macro-mw gives
it for one cell. --block counts each instance of a hardened block at the
power_mw of its own report. With --report, the total must lie within the
tolerance of that report's power_mw.
"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

from netlist import PHYSICAL_ONLY, read_design, read_lef

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = COLUMNS[2:]
CLASSES = ("registers", "clock gates", "clock tree", "combinational", "macros", "physical")
TOLERANCE_PERCENT = 0.5

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
INDEX = re.compile(r"\[\d+\]")
CONSTANT = re.compile(r"^\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+$")
SHARED = "(shared)"
UNREACHED = "(unreached)"
PHYSICAL = "(physical)"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header == [""]:
            raise InputError("%s is empty" % path)
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError("%s has no column %s" % (path, ", ".join(missing)))
        at = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError("%s line %d has %d fields, the header %d" % (path, number, len(fields), len(header)))
            name, cell = fields[at[0]], fields[at[1]]
            try:
                values = tuple(float(fields[index]) for index in at[2:])
            except ValueError:
                raise InputError("%s line %d: a power is not a number: %s" % (path, number, line.strip()))
            if not name or not cell:
                raise InputError("%s line %d has no instance or cell name" % (path, number))
            if name in rows:
                raise InputError("%s line %d repeats instance %s" % (path, number, name))
            rows[name] = (cell, values)
    if not rows:
        raise InputError("%s holds no instance" % path)
    return rows


def report_power(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        return float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise InputError("%s has no figures.power_mw" % path)


def limits_macro_mw(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise InputError("%s has no [power] macro_mw" % path)
    return {cell: float(value) for cell, value in table.items()}


def pair_option(text, read_value):
    if "=" not in text:
        raise InputError("%s is not CELL=VALUE" % text)
    cell, value = text.split("=", 1)
    try:
        return cell, read_value(value)
    except ValueError:
        raise InputError("%s is not CELL=VALUE" % text)


def split_nets(expression):
    """Bit nets of one connection, a name or a concatenation."""
    if expression is None:
        return []
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        names = []
        for part in re.findall(r"\\\S+|[^\s,{}]+", text[1:-1]):
            names.append(part[1:] if part.startswith("\\") else part)
        return [name for name in names if not CONSTANT.match(name)]
    return [] if CONSTANT.match(text) else [text]


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self, design, masters):
        self.kind = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.cells = {}
        unknown = sorted({i.master for i in design.instances if i.master not in masters})
        if unknown:
            raise InputError("no LEF for %s" % ", ".join(unknown[:5]))
        directions = {}
        for name, master in masters.items():
            directions[name] = {INDEX.sub("", pin): direction for pin, direction in master.pins.items()}
        for instance in design.instances:
            master = masters[instance.master]
            self.cells[instance.name] = instance.master
            self.kind[instance.name] = classify(instance.master, master.kind)
            for pin, expression in instance.pins.items():
                direction = directions[instance.master].get(pin)
                for net in split_nets(expression):
                    if direction == "OUTPUT":
                        self.driver[net] = instance.name
                        self.outputs[instance.name].append(net)
                    elif direction is not None:
                        self.loads[net].append((instance.name, pin))
                        self.inputs[instance.name].append((pin, net))

    def clock_nets(self):
        roots = set()
        for name, kind in self.kind.items():
            if kind not in ("registers", "clock gates"):
                continue
            for pin, net in self.inputs[name]:
                if pin != "CLK":
                    continue
                while net in self.driver and REPEATER.match(self.cells[self.driver[net]]):
                    inputs = self.inputs[self.driver[net]]
                    if not inputs:
                        break
                    net = inputs[0][1]
                roots.add(net)
        nets = set()
        todo = list(roots)
        while todo:
            net = todo.pop()
            if net in nets:
                continue
            nets.add(net)
            for name, pin in self.loads.get(net, []):
                if REPEATER.match(self.cells[name]) or (self.kind[name] == "clock gates" and pin == "CLK"):
                    todo.extend(self.outputs[name])
        return nets


def classify(cell, lef_class):
    if PHYSICAL_ONLY.match(cell):
        return "physical"
    if lef_class == "BLOCK":
        return "macros"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    return "combinational"


def named_unit(name):
    if "." not in name:
        return None
    return INDEX.sub("[]", name.split(".", 1)[0])


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
class Attribution:
    """Units reached by the cone of a net, as bit sets, memoized."""

    def __init__(self, graph, unit_of, own):
        self.graph = graph
        self.unit_of = unit_of
        self.own = own
        self.bits = {}
        self.memo = {"data": {}, "clock": {}, "driver": {}}

    def bit(self, unit):
        if unit not in self.bits:
            self.bits[unit] = 1 << len(self.bits)
        return self.bits[unit]

    def anchor(self, mode, net):
        """Bits of the net's direct anchors and the nets it passes to."""
        graph = self.graph
        found = 0
        following = []
        if mode == "driver":
            name = graph.driver.get(net)
            if name is None:
                return 0, []
            if graph.kind[name] in ("registers", "macros", "clock gates"):
                return self.bit(self.unit_of[name]), []
            return 0, [n for _, n in graph.inputs[name]]
        for name, pin in graph.loads.get(net, []):
            kind = graph.kind[name]
            if mode == "data":
                if kind == "registers" and pin != "CLK":
                    found |= self.bit(self.unit_of[name])
                elif kind in ("combinational", "clock tree"):
                    following.extend(graph.outputs[name])
            elif REPEATER.match(graph.cells[name]) and kind == "clock tree":
                following.extend(graph.outputs[name])
            elif kind in ("registers", "clock gates", "macros") or name in self.own:
                found |= self.bit(self.unit_of[name])
        return found, following

    def reach(self, mode, net):
        memo = self.memo[mode]
        if net in memo:
            return memo[net]

        # Depth first without recursion, since cones run thousands of cells
        # deep. A net met again on its own path is a loop and adds nothing.
        path = {net}
        stack = [[net, None, 0, 0]]
        while stack:
            frame = stack[-1]
            if frame[1] is None:
                frame[3], frame[1] = self.anchor(mode, frame[0])
            if frame[2] < len(frame[1]):
                other = frame[1][frame[2]]
                frame[2] += 1
                if other in memo:
                    frame[3] |= memo[other]
                elif other not in path:
                    path.add(other)
                    stack.append([other, None, 0, 0])
                continue
            memo[frame[0]] = frame[3]
            path.discard(frame[0])
            stack.pop()
            if stack:
                stack[-1][3] |= frame[3]
        return memo[net]

    def units(self, bits):
        return [unit for unit, bit in self.bits.items() if bits & bit]


def attribute(graph, design_name):
    own = "(%s)" % design_name
    unit_of = {}
    for name, kind in graph.kind.items():
        unit = named_unit(name)
        if kind == "physical":
            unit = PHYSICAL
        elif unit is None and kind in ("registers", "clock gates"):
            unit = own
        elif unit is None and kind == "macros":
            unit = name
        if unit is not None:
            unit_of[name] = unit
    attribution = Attribution(graph, unit_of, set(unit_of))
    ways = defaultdict(int)
    for name, kind in graph.kind.items():
        if name in unit_of:
            continue
        outputs = graph.outputs[name]
        if kind == "clock tree":
            bits = 0
            for net in outputs:
                bits |= attribution.reach("clock", net)
            units = attribution.units(bits)
            way = "clock load"
        else:
            bits = 0
            for net in outputs:
                bits |= attribution.reach("data", net)
            units = attribution.units(bits)
            way = "load"
            if len(units) != 1:
                bits = 0
                for _, net in graph.inputs[name]:
                    bits |= attribution.reach("driver", net)
                driven = attribution.units(bits)
                if len(driven) == 1:
                    units, way = driven, "driver"
                else:
                    units = units or driven
        if len(units) == 1:
            unit_of[name] = units[0]
        else:
            unit_of[name] = SHARED if units else UNREACHED
            way = unit_of[name]
        ways[way] += 1
    return unit_of, ways


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def megawatt_row(values):
    return [1000.0 * value for value in values]


def print_table(title, header, rows, widths):
    print(title)
    line = "  ".join(("%-*s" if index == 0 else "%*s") % (width, text)
                     for index, (width, text) in enumerate(zip(widths, header)))
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(("%-*s" % (widths[index], value)) if index == 0 else
                        ("%*d" % (widths[index], value)) if isinstance(value, int) else
                        ("%*.3f" % (widths[index], value)) if isinstance(value, float) else
                        ("%*s" % (widths[index], value))
                        for index, value in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("instances")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report")
    parser.add_argument("--limits")
    parser.add_argument("--macro-mw", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PERCENT)
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.instances)
        design = read_design(arguments.netlist)
        graph = Graph(design, read_lef(arguments.lef))
        fixed = limits_macro_mw(arguments.limits) if arguments.limits else {}
        fixed.update(pair_option(text, float) for text in arguments.macro_mw)
        blocks = dict(pair_option(text, report_power) for text in arguments.block)
        reported = report_power(arguments.report) if arguments.report else None
    except (OSError, ValueError, InputError, tomllib.TOMLDecodeError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 1

    # Table against netlist
    faults = []
    for name, cell in graph.cells.items():
        if name not in rows:
            faults.append("%s (%s) is in the netlist and not in the table" % (name, cell))
        elif rows[name][0] != cell:
            faults.append("%s is %s in the netlist and %s in the table" % (name, cell, rows[name][0]))
    for name, (cell, _) in rows.items():
        if name not in graph.cells and not PHYSICAL_ONLY.match(cell):
            faults.append("%s (%s) is in the table and not in the netlist" % (name, cell))
    if faults:
        print("FAIL the netlist does not match the table: %d differences" % len(faults))
        for fault in faults[:10]:
            print("       %s" % fault)
        return 1

    clock_nets = graph.clock_nets()
    for net in clock_nets:
        name = graph.driver.get(net)
        if name is not None and graph.kind[name] == "combinational":
            graph.kind[name] = "clock tree"
    unit_of, ways = attribute(graph, design.name)

    # Sums
    power = defaultdict(lambda: [0.0] * len(POWERS))
    cells = defaultdict(int)
    by_class = defaultdict(lambda: [0.0] * len(POWERS))
    class_cells = defaultdict(int)
    macros = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in rows.items():
        kind = graph.kind.get(name, "physical")
        unit = unit_of.get(name, PHYSICAL)
        values = megawatt_row(values)
        if kind == "macros":
            added = fixed.get(cell, 0.0) + blocks.get(cell, 0.0)
            values[3] += added
            entry = macros[cell]
            entry[0] += 1
            for index in range(3):
                entry[index + 1] += values[index]
            entry[4] += added
        for index, value in enumerate(values):
            power[(unit, kind)][index] += value
            by_class[kind][index] += value
        cells[unit] += 1
        class_cells[kind] += 1
    total = sum(values[3] for values in by_class.values())

    # Unit table
    units = sorted({unit for unit, _ in power}, key=lambda u: (u.startswith("("), u))
    unit_rows = []
    for unit in units:
        values = [power[(unit, kind)][3] if (unit, kind) in power else 0.0 for kind in CLASSES]
        unit_rows.append([unit, cells[unit]] + values + [sum(values)])
    unit_rows.append(["total", sum(cells.values())] + [by_class[kind][3] for kind in CLASSES] + [total])
    print("Power of %s by unit and class" % design.name)
    print("%-10s %s" % ("instances", arguments.instances))
    print("%-10s %s" % ("netlist", arguments.netlist))
    print("%-10s %s" % ("report", arguments.report or "none"))
    print("%-10s %s" % ("limits", arguments.limits or "none"))
    for cell, value in sorted(fixed.items()):
        print("%-10s %s %.3f mW an instance" % ("added", cell, value))
    for text in arguments.block:
        cell, path = text.split("=", 1)
        print("%-10s %s %.3f mW an instance, from %s" % ("added", cell, blocks[cell], path))
    print()
    print_table("Table 1: total power by unit and class (mW)",
                ["unit", "cells"] + list(CLASSES) + ["total"],
                unit_rows, [22, 7, 10, 11, 10, 13, 9, 9, 9])
    print("Units are the first level of an instance name. A cell with a flat name goes to the one unit")
    print("whose registers its output cone reaches (for a clock tree cell, whose clock pins its branch")
    print("reaches), else to the one unit whose registers or macros drive its input cone, else to")
    print("%s when it reaches several units and to %s when it reaches none." % (SHARED, UNREACHED))
    print()

    # Class table
    class_rows = []
    for kind in CLASSES:
        values = by_class[kind]
        class_rows.append([kind, class_cells[kind]] + values)
    class_rows.append(["total", sum(class_cells.values())] + [sum(by_class[k][i] for k in CLASSES)
                                                              for i in range(len(POWERS))])
    print_table("Table 2: power by class and component (mW); macros include the added fixed power",
                ["class", "cells", "internal", "switching", "leakage", "total"],
                class_rows, [22, 7, 10, 10, 10, 10])

    # Macro table
    if macros:
        macro_rows = []
        for cell in sorted(macros):
            count, internal, switching, leakage, added = macros[cell]
            macro_rows.append([cell, count, internal, switching, leakage, added, internal + switching + leakage + added])
        print_table("Table 3: macros, timing-view power and power added per instance (mW)",
                    ["cell", "count", "internal", "switching", "leakage", "added", "total"],
                    macro_rows, [22, 7, 10, 10, 10, 10, 10])
        standard = total - sum(row[-1] for row in macro_rows)
        print("standard cells (total less macros): %.3f mW" % standard)
        print()

    # Attribution
    flat = sum(ways.values())
    print("Cells with flat names: %d, attributed by load %d, by clock load %d, by driver %d, "
          "left in %s %d, in %s %d" % (flat, ways["load"], ways["clock load"], ways["driver"],
                                       SHARED, ways[SHARED], UNREACHED, ways[UNREACHED]))
    for unit in (SHARED, UNREACHED):
        share = sum(power[(unit, kind)][3] for kind in CLASSES if (unit, kind) in power)
        print("%-12s %8.3f mW (%.1f%% of the total)" % (unit, share, 100.0 * share / total if total else 0.0))
    print("clock nets: %d" % len(clock_nets))
    print()

    # Report
    if reported is None:
        print("total %.3f mW, no report given" % total)
        print("power groups PASS")
        return 0
    difference = 100.0 * (total - reported) / reported if reported else float("inf")
    verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
    print("total %.3f mW, report %.3f mW, difference %+.2f%% (tolerance %.1f%%)"
          % (total, reported, difference, arguments.tolerance))
    print("power groups %s" % verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
