#!/usr/bin/env python3
# ============================================================================
# gate_duty.py : clock gate enable duty and the flops behind each gate
# ============================================================================
"""Usage: gate_duty.py NETLIST ACTIVITY

NETLIST is the flat final netlist of a level and ACTIVITY the activity file
of its sign-off run on the workload (activity/activity.tcl). The duty of an
enable is the share of the run in which it is 1.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

from netlist import read_design

CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|CKINV)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONSTANT = re.compile(r"^\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+$")
SETTING = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}$')
ESCAPE = re.compile(r"\\(.)")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
def read_activity(path):
    """Duty by pin or port name, with the backslash escapes removed."""
    duty = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # The file ends in the loop that applies the settings.
            if text.startswith("foreach "):
                break
            match = SETTING.match(text)
            if not match:
                raise InputError("%s line %d: cannot parse: %.80s" % (path, number, text))
            try:
                rate, share = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError("%s line %d: not a number: %.80s" % (path, number, text))
            if not (math.isfinite(rate) and rate >= 0.0 and 0.0 <= share <= 1.0):
                raise InputError("%s line %d: rate or duty out of range: %.80s" % (path, number, text))
            duty[ESCAPE.sub(r"\1", match.group(1))] = share
    if not duty:
        raise InputError("%s holds no activity" % path)
    return duty


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def split_nets(expression):
    if expression is None:
        return []
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        names = [part.lstrip("\\") for part in re.findall(r"\\\S+|[^\s,{}]+", text[1:-1])]
    else:
        names = [text]
    return [name for name in names if not CONSTANT.match(name)]


class Connectivity:
    def __init__(self, design):
        self.cells = {}
        self.pins = {}
        self.members = defaultdict(list)
        for instance in design.instances:
            self.cells[instance.name] = instance.master
            self.pins[instance.name] = instance.pins
            for pin, expression in instance.pins.items():
                for net in split_nets(expression):
                    self.members[net].append((instance.name, pin))
        self.aliases = defaultdict(set)
        for left, right in design.aliases:
            self.aliases[left].add(right)
            self.aliases[right].add(left)

    def tree(self, gate):
        """Registers, macros and other loads behind a gate's GCLK."""
        registers, macros, others = set(), set(), set()
        seen = set()
        todo = split_nets(self.pins[gate].get("GCLK"))
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            todo.extend(self.aliases.get(net, ()))
            for name, pin in self.members.get(net, []):
                cell = self.cells[name]
                if name == gate and pin == "GCLK":
                    continue
                if REPEATER.match(cell) and KIT_CELL.search(cell):
                    if pin == "A":
                        todo.extend(split_nets(self.pins[name].get("Y")))
                elif REGISTER.match(cell) and pin == "CLK":
                    registers.add(name)
                elif not KIT_CELL.search(cell):
                    macros.add(name)
                else:
                    others.add(name)
        return registers, macros, others

    def pins_on(self, net):
        return ["%s.%s" % (name, pin) for name, pin in self.members.get(net, [])]


def enable_duty(connectivity, duty, gate):
    net = connectivity.pins[gate].get("ENA")
    if net is None:
        raise InputError("clock gate %s has no ENA connection" % gate)
    if CONSTANT.match(net.strip()):
        raise InputError("clock gate %s has a constant enable %s" % (gate, net))

    # The gate's own pin first, then any other pin or port of the same net
    for name in ["%s.ENA" % gate] + connectivity.pins_on(net) + [net]:
        if name in duty:
            return net, duty[name]
    raise InputError("the activity has no entry for the enable %s of %s" % (net, gate))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("activity")
    arguments = parser.parse_args()

    try:
        design = read_design(arguments.netlist)
        duty = read_activity(arguments.activity)
        connectivity = Connectivity(design)
        gates = sorted(name for name, cell in connectivity.cells.items() if CLOCK_GATE.match(cell))
        if not gates:
            raise InputError("%s has no clock gate" % arguments.netlist)
        rows = []
        for gate in gates:
            net, share = enable_duty(connectivity, duty, gate)
            registers, macros, others = connectivity.tree(gate)
            rows.append((gate, connectivity.cells[gate], net, share, registers, macros, others))
    except OSError as error:
        print("FAIL cannot read %s: %s" % (error.filename, error.strerror))
        return 1
    except (ValueError, InputError) as error:
        print("FAIL %s" % error)
        return 1

    flops = sum(1 for cell in connectivity.cells.values() if REGISTER.match(cell))
    gated = set().union(*(row[4] for row in rows))
    weight = sum(len(row[4]) for row in rows)
    mean = sum(row[3] * len(row[4]) for row in rows) / weight if weight else float("nan")

    print("Clock gates of %s" % design.name)
    print("%-10s %s" % ("netlist", arguments.netlist))
    print("%-10s %s" % ("activity", arguments.activity))
    print()
    widths = [max([len(title)] + [len(row[index]) for row in rows])
              for index, title in enumerate(("gate", "cell", "enable net"))]
    header = "%-*s  %-*s  %-*s  %8s  %6s  %6s  %6s" % (widths[0], "gate", widths[1], "cell", widths[2],
                                                      "enable net", "duty", "flops", "macros", "other")
    print(header)
    print("-" * len(header))
    for gate, cell, net, share, registers, macros, others in rows:
        print("%-*s  %-*s  %-*s  %8.5f  %6d  %6d  %6d" % (widths[0], gate, widths[1], cell, widths[2], net,
                                                          share, len(registers), len(macros), len(others)))
    print()
    print("Flops count at register clock pins reached from GCLK through buffers and inverters. Other")
    print("loads are neither buffers, inverters, register clock pins nor macros.")
    print()
    print("clock gates          %d (%d with flops, %d with macros)"
          % (len(rows), sum(1 for row in rows if row[4]), sum(1 for row in rows if row[5])))
    print("flops behind a gate  %d of %d (%.1f%%)" % (len(gated), flops, 100.0 * len(gated) / flops if flops else 0.0))
    print("mean enable duty     %.5f, weighted by flops" % mean)
    return 0


if __name__ == "__main__":
    sys.exit(main())
