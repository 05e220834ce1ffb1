#!/usr/bin/env python3
# ==============================================================================
# change_file.py : reset mend of a routed top as a metal change
# ==============================================================================
"""Usage: change_file.py --netlist 6_final.v --level NAME > FILE

Writes the change file of the metal change stage that mends the reset
synchronizers of a routed top. In each domain the bypass mux takes the
first flop's output in place of the pin, and the old port_block, the
second flop's QN, gives its loads to the reset at the root of the
domain's reset tree. A buffer that serves port_block alone moves whole,
so its wires to the ports stay, and a scan input behind it goes back onto
the flop. Loads behind the mux's own inverter move one by one.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REPEATER = re.compile(r"^(BUF|HB|INV)")
DOMAINS = ("core", "ring")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net and pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, outputs


# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

def tree(cells, loads, root):
    """Nets behind root's buffers and inverters, as (net, inverted, leaf)."""
    found = []
    queue = [(root, False)]
    while queue:
        net, inverted = queue.pop(0)
        leaf = True
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if REPEATER.match(master) and "Y" in pins:
                leaf = False
                queue.append((pins["Y"], inverted ^ master.startswith("INV")))
        found.append((net, inverted, leaf))
    return found


def sinks(cells, loads, root):
    """Pins behind root's buffers and inverters, as (cell, pin, inverted)."""
    found = []
    for net, inverted, _ in tree(cells, loads, root):
        for name, pin in loads.get(net, []):
            master, _ = cells[name]
            if not REPEATER.match(master):
                found.append((name, pin, inverted))
    return found


# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

def mend(cells, loads, outputs, domain, lines):
    prefix = f"u_{domain}_reset_sync"
    mux = f"{prefix}.u_bypass"
    second = f"{prefix}.stage2_n$_DFF_P_"
    for name in (mux, second):
        if name not in cells:
            sys.exit(f"change_file: no cell {name}")
    first_out = cells[second][1]["D"]
    port_block = cells[second][1]["QN"]
    reset_n = cells[mux][1]["Y"]
    # The reset itself is the first net of the mux's tree behind an odd
    # number of inverters.
    roots = [net for net, inverted, _ in tree(cells, loads, reset_n) if inverted]
    if not roots:
        sys.exit(f"change_file: no inverted net behind {reset_n}, the {domain} reset")
    reset = roots[0]
    target = {False: reset, True: reset_n}

    lines.append("")
    lines.append(f"# {domain.capitalize()} domain: the mux takes the first flop, and the loads")
    lines.append(f"# of port_block ({port_block}) take the reset ({reset}, or {reset_n} inverted)")
    lines.append(f"connect  {mux}  A2  {first_out}")

    moved = 0
    for name, pin in loads.get(port_block, []):
        master, pins = cells[name]
        if name == mux or pin == "SI":
            continue
        below = sinks(cells, loads, pins["Y"]) if REPEATER.match(master) else []
        ports = {net.split("[")[0] for net, _, _ in tree(cells, loads, pins["Y"])} & outputs \
            if REPEATER.match(master) else set()
        functional = [sink for sink, sink_pin, _ in below if sink_pin != "SI"]
        if ports - {"scan_out"}:
            sys.exit(f"change_file: {name} drives the ports {sorted(ports)}")
        if REPEATER.match(master) and "scan_out" in ports:
            # The last flop of a chain drives its scan output
            if functional:
                sys.exit(f"change_file: {name} drives a scan output and logic")
            continue
        if REPEATER.match(master) and not any(sink == mux for sink, _, _ in below):
            # A repeater that serves port_block alone moves whole, and a scan
            # input behind it goes back onto the flop's own output.
            if master.startswith("INV"):
                sys.exit(f"change_file: inverter {name} on port_block")
            lines.append(f"connect  {name}  {pin}  {reset}")
            for sink, sink_pin, inverted in below:
                if sink_pin == "SI":
                    if inverted:
                        sys.exit(f"change_file: scan input {sink} behind an inverter")
                    lines.append(f"connect  {sink}  {sink_pin}  {port_block}")
            moved += 1
        elif REPEATER.match(master):
            # Shared with the mux: its other loads move one by one
            for sink, sink_pin, inverted in below:
                if sink == mux or sink_pin == "SI":
                    continue
                flipped = inverted ^ master.startswith("INV")
                lines.append(f"connect  {sink}  {sink_pin}  {target[flipped]}")
                moved += 1
        else:
            lines.append(f"connect  {name}  {pin}  {reset}")
            moved += 1
    if moved == 0:
        sys.exit(f"change_file: no load of port_block found in the {domain} domain")
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--layers", default="M2 M7")
    args = parser.parse_args()

    cells, loads, outputs = read_netlist(args.netlist)
    lines = [
        f"# Reset mend of level {args.level}, written by eco/reset/change_file.py",
        f"# from {args.netlist}",
        "",
        f"layers  {args.layers}",
    ]
    for domain in DOMAINS:
        mend(cells, loads, outputs, domain, lines)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
