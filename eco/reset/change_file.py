#!/usr/bin/env python3
# ==============================================================================
# change_file.py : reset mend of a routed top as a metal change
# ==============================================================================
"""Usage: change_file.py --netlist 6_final.v --level NAME > FILE

Writes the change file of the metal change stage that mends the reset
synchronizers of a routed top. In each domain the bypass cell's B1 pin
leaves the inverted scan_mode and joins B2 on the second flop's output,
so that in scan mode the logic is reset only while the pin and the second
flop both hold it. The inverter of scan_mode is left without loads.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
DOMAINS = ("core", "ring")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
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
    return cells, loads


# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

def mend(cells, loads, domain, lines):
    mux = f"u_{domain}_reset_sync.u_bypass"
    inverter = f"u_{domain}_reset_sync.u_scan_mode_inverter"
    for name in (mux, inverter):
        if name not in cells:
            sys.exit(f"change_file: no cell {name}")
    pins = cells[mux][1]
    old = pins["B1"]
    if old != cells[inverter][1]["Y"]:
        sys.exit(f"change_file: {mux}/B1 is on {old}, not on the output of {inverter}")
    others = [(name, pin) for name, pin in loads.get(old, []) if (name, pin) != (mux, "B1")]
    if others:
        sys.exit(f"change_file: {old} has loads besides {mux}/B1: {others}")
    lines.append("")
    lines.append(f"# {domain.capitalize()} domain: B1 joins B2 on the second flop's output")
    lines.append(f"connect  {mux}  B1  {pins['B2']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--layers", default="M2 M7")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    lines = [
        f"# Reset mend of level {args.level}, written by eco/reset/change_file.py",
        f"# from {args.netlist}",
        "",
        f"layers  {args.layers}",
    ]
    for domain in DOMAINS:
        mend(cells, loads, domain, lines)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
