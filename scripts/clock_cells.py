#!/usr/bin/env python3
# ============================================================================
# clock_cells.py : drive and kind of every clock tree cell
# ============================================================================
"""Usage: clock_cells.py DESIGN --clock PORT... --lef LEF... [--min-drive N]

DESIGN is a flat gate netlist (.v) or a DEF. Every cell reached from a clock
port through buffers, inverters and clock gates must be one of those three
and of drive x4 or more. Clock pins of flops, macros and blocks end a branch.
"""

import argparse
import re
import sys
from collections import defaultdict

from netlist import read_design, read_lef

MIN_DRIVE = 4.0
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")


def drive_of(master):
    base = master.split("_ASAP7")[0]
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", base)
    if not match or not (match.group(1) or match.group(2)):
        return None
    return float("%s.%s" % (match.group(1) or "0", match.group(2) or "0"))


class Connectivity:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.loads = defaultdict(list)
        self.alias = defaultdict(set)
        for left, right in design.aliases:
            self.alias[left].add(right)
            self.alias[right].add(left)
        unknown = sorted({i.master for i in design.instances if i.master not in masters})
        if unknown:
            raise ValueError("no LEF for %s" % ", ".join(unknown[:5]))
        for instance in design.instances:
            for pin, net in instance.pins.items():
                if net is not None and masters[instance.master].pins.get(pin) == "INPUT":
                    self.loads[net].append((instance, pin))

    def same_nets(self, net):
        group, todo = {net}, [net]
        while todo:
            for other in self.alias[todo.pop()]:
                if other not in group:
                    group.add(other)
                    todo.append(other)
        return group

    def output_net(self, instance, pin_name=None):
        master = self.masters[instance.master]
        for pin, net in instance.pins.items():
            if master.pins.get(pin) == "OUTPUT" and (pin_name is None or pin == pin_name):
                return net
        return None


def trace(connectivity, root):
    """Tree cells, sinks and faults of one clock port."""
    if root not in connectivity.design.ports:
        raise ValueError("no port %s" % root)
    cells, faults = [], []
    sinks = 0
    seen = set()
    taken = set()
    todo = [root]
    while todo:
        for net in connectivity.same_nets(todo.pop()):
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in connectivity.loads.get(net, []):
                master = connectivity.masters[instance.master]
                if REPEATER.match(instance.master):
                    following = connectivity.output_net(instance)
                elif CLOCK_GATE.match(instance.master) and pin == "CLK":
                    following = connectivity.output_net(instance, "GCLK")
                elif master.uses.get(pin) == "CLOCK" or master.kind == "BLOCK":
                    sinks += 1
                    continue
                else:
                    faults.append("%s (%s) takes the clock on %s" % (instance.name, instance.master, pin))
                    continue
                if instance.name in taken:
                    continue
                taken.add(instance.name)
                cells.append((instance, drive_of(instance.master)))
                if following:
                    todo.append(following)
    return cells, sinks, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design_file", metavar="DESIGN")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min-drive", type=float, default=MIN_DRIVE)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        design = read_design(arguments.design_file)
        connectivity = Connectivity(design, masters)
    except (OSError, ValueError) as error:
        print("FAIL cannot read the design: %s" % error)
        return 1

    failures = 0
    for root in arguments.clock:
        try:
            cells, sinks, faults = trace(connectivity, root)
        except ValueError as error:
            print("FAIL %-10s %s" % (root, error))
            failures += 1
            continue
        weak = [(i, d) for i, d in cells if d is None or d < arguments.min_drive]
        if sinks == 0:
            faults.append("no clock pin is reached")
        masters = defaultdict(int)
        for instance, _ in cells:
            masters[instance.master] += 1
        weakest = min(cells, key=lambda item: (item[1] is not None, item[1] or 0.0), default=None)
        verdict = "FAIL" if weak or faults else "PASS"
        failures += verdict == "FAIL"
        print("%s %-10s %d tree cells, %d sinks, weakest %s" % (
            verdict, root, len(cells), sinks,
            "%s %s (x%g)" % (weakest[0].master, weakest[0].name, weakest[1] or 0) if weakest else "none"))
        for master, count in sorted(masters.items()):
            print("       %-28s %6d" % (master, count))
        for instance, drive in weak[:10]:
            print("       below x%g: %s %s" % (arguments.min_drive, instance.master, instance.name))
        for fault in faults[:10]:
            print("       %s" % fault)
        if len(weak) + len(faults) > 20:
            print("       %d more" % (len(weak) + len(faults) - 20))

    print("clock cells %s (buffers, inverters and clock gates of x%g or more)"
          % ("FAIL" if failures else "PASS", arguments.min_drive))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
