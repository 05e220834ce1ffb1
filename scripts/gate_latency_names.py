#!/usr/bin/env python3
# ============================================================================
# gate_latency_names.py : clock gates of a netlist in its latency file
# ============================================================================
"""Usage: gate_latency_names.py NETLIST LATENCY

NETLIST is a flat gate netlist and LATENCY the clock gate latency file of
the same level. Every clock gate (ICG cell) must be named there once by its
CLK pin, and the file must name no other pin. The exit status is 1 on a
gate left out, a name that is not a gate's clock pin, a name given twice,
an unreadable file or a netlist without clock gates.
"""

import argparse
import re
import sys
from pathlib import Path

CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PIN = "CLK"
SHOWN = 20


class LatencyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def netlist_gates(path):
    """Design name and clock gate instances of a flat Verilog netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.S | re.M)
    if not modules:
        raise LatencyError(f"{path}: no module")

    found = {}
    for name, body in modules:
        for statement in body.split(";"):
            words = statement.split()
            if len(words) >= 2 and CLOCK_GATE.match(words[0]):
                instance = words[1].split("(")[0]
                found.setdefault(name, []).append(instance[1:] if instance.startswith("\\") else instance)
    if len(found) > 1:
        raise LatencyError(f"{path}: clock gates in {len(found)} modules, a flat netlist is needed")
    if not found:
        raise LatencyError(f"{path}: no clock gate in the netlist")
    design, gates = next(iter(found.items()))
    return design, gates


# ----------------------------------------------------------------------------
# Latency file
# ----------------------------------------------------------------------------
def braced_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise LatencyError("the list of clock_gate_latency is not closed")


def list_words(body):
    """Words of a Tcl list, braces taken off."""
    words = []
    index = 0
    while index < len(body):
        if body[index].isspace():
            index += 1
        elif body[index] == "{":
            word = braced_body(body, index)
            words.append(word)
            index += len(word) + 2
        else:
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            words.append(body[index:end])
            index = end
    return words


def latency_names(path):
    """Pin names and values of a latency file, in file order."""
    text = Path(path).read_text()
    settings = list(re.finditer(r"^\s*set\s+clock_gate_latency\s+\{", text, re.M))
    if len(settings) != 1:
        raise LatencyError(f"{path}: {len(settings)} settings of clock_gate_latency, one wanted")
    try:
        words = list_words(braced_body(text, settings[0].end() - 1))
    except LatencyError as error:
        raise LatencyError(f"{path}: {error}") from None
    if len(words) % 2:
        raise LatencyError(f"{path}: {len(words)} words, pairs of pin and latency wanted")

    entries = []
    for pin, value in zip(words[0::2], words[1::2]):
        try:
            float(value)
        except ValueError:
            raise LatencyError(f"{path}: {pin} has latency '{value}'") from None
        entries.append(pin)
    return entries


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def compare(gates, pins):
    wanted = {f"{gate}/{CLOCK_PIN}" for gate in gates}
    seen = set()
    faults = []
    for pin in pins:
        if pin in seen:
            faults.append(f"named twice  {pin}")
        elif pin not in wanted:
            instance, _, name = pin.rpartition("/")
            reason = f"pin {name} of a clock gate" if instance in gates else "no clock gate's clock pin"
            faults.append(f"extra        {pin} ({reason})")
        seen.add(pin)
    faults += [f"missing      {pin}" for pin in sorted(wanted - seen)]
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("latency")
    arguments = parser.parse_args()

    try:
        design, gates = netlist_gates(arguments.netlist)
        pins = latency_names(arguments.latency)
    except (OSError, UnicodeDecodeError, LatencyError) as error:
        print(f"FAIL gate latency names cannot be checked: {error}")
        return 1

    faults = compare(set(gates), pins)
    print(f"{design}: {len(gates)} clock gates in {arguments.netlist}, "
          f"{len(pins)} pins named in {arguments.latency}")
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  {len(faults) - SHOWN} more")
    print(f"gate latency names {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
