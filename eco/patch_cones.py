#!/usr/bin/env python3
# ==============================================================================
# patch_cones.py : logic of a functional change, for the layout script
# ==============================================================================
"""Usage: patch_cones.py --new NETLIST --base NETLIST --lef FILE... --out FILE.tcl

NETLIST --new is the synthesis of the changed RTL, --base the final netlist
of the layout that the change goes into. Registers and cells that the RTL
instantiates keep their names in both, while the other gates have names of
their own in each. The change is taken as the registers that --new holds and
--base lacks, and the registers of --base whose fan-in in --new reads one of
them. Their fan-in cones in --new, cut at registers, named cells, macros and
input ports, are the cells to add. The output is a Tcl file of data for the
layout script, which finds every cut point in the database by name.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
ANONYMOUS = re.compile(r"^_\d+_$")
BUFFER = re.compile(r"^(BUF|HB)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[A-Za-z_][\w$]*(?:\[\d+\])?|[(),.;{}\[\]:]")


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    cells = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("module", "endmodule", "wire", "assign"):
            if head == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            continue
        if head in ("input", "output", "inout"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[unescape(name)] = head
            continue
        if head.startswith("endmodule"):
            continue
        master, name = head, unescape(tokens[1])
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                # A bus pin takes a concatenation, most significant bit first
                if tokens[index + 3] == "{":
                    end = tokens.index("}", index + 3)
                    items = [unescape(item) for item in tokens[index + 4:end] if item != ","]
                    for bit, item in enumerate(reversed(items)):
                        pins[f"{pin}[{bit}]"] = None if "'" in item else item
                    index = end + 1
                    continue
                net = tokens[index + 3]
                if net == ")":
                    net = None
                else:
                    net = unescape(net)
                    if index + 4 < len(tokens) and tokens[index + 4] == "[":
                        net = f"{net}[{tokens[index + 5]}]"
                pins[pin] = net
                index += 4
            else:
                index += 1
        cells[name] = (master, pins)
    return ports, cells


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, ports, cells, directions):
        self.ports = ports
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in cells.items():
            if master not in directions:
                raise ValueError(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin} ({name})")
                if net is not None and direction == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.directions = directions

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in pins.items()
                if self.directions[master][pin] == "INPUT" and net is not None]

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def is_macro(self, name):
        return "_ASAP7_75t_" not in self.cells[name][0]

    def is_gate(self, name):
        return not self.is_register(name) and not self.is_macro(name)

    def root(self, net):
        """The net behind any buffers: every buffer output carries its input."""
        while net in self.driver:
            source, _ = self.driver[net]
            if not BUFFER.match(self.cells[source][0]):
                break
            net = self.inputs(source)[0][1]
        return net


def function(master):
    """Logic function of a cell, without drive strength and threshold flavor."""
    return re.sub(r"x[\dp]+f?_ASAP7_75t_\w+$", "", master)


def gate_key(master, inputs):
    kind = function(master)
    if SYMMETRIC.match(kind):
        return (kind, tuple(sorted(net for _, net in inputs)))
    return (kind, tuple(sorted(inputs)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    new = Design(*read_netlist(arguments.new), directions)
    base = Design(*read_netlist(arguments.base), directions)
    base_cells = base.cells

    # Gates of the base by function and inputs, with inputs taken behind
    # buffers. A gate of the new netlist that finds its twin here reuses it.
    twins = {}
    for name in base.cells:
        if not base.is_gate(name) or BUFFER.match(base.cells[name][0]):
            continue
        master, pins = base.cells[name]
        outputs = [(pin, net) for pin, net in pins.items()
                   if directions[master][pin] == "OUTPUT" and net is not None]
        if len(outputs) != 1:
            continue
        inputs = [(pin, base.root(net)) for pin, net in base.inputs(name)]
        twins.setdefault(gate_key(master, inputs), (name, outputs[0][0]))

    # Cut points: registers and instantiated cells that keep their name in
    # both netlists. Gates named _<n>_ are numbered anew by each synthesis.
    named = {name for name in new.cells
             if name in base_cells and not ANONYMOUS.match(name)}
    added_registers = sorted(name for name in new.cells
                             if new.is_register(name) and name not in base_cells)
    if not added_registers:
        sys.exit("patch_cones: the new netlist adds no register")
    added = set(added_registers)

    # Base net that carries a net of the new netlist, or None
    carried = {}

    def carrier(net):
        if net in carried:
            return carried[net]
        result = None
        if new.ports.get(net) == "input":
            result = ("port", net, "")
        elif net in new.driver:
            source, pin = new.driver[net]
            if source in named:
                result = ("cell", source, pin)
            elif new.is_gate(source) and source not in added:
                inputs = []
                for input_pin, input_net in new.inputs(source):
                    input_carrier = carrier(input_net)
                    if input_carrier is None:
                        break
                    inputs.append((input_pin, base_net(input_carrier)))
                else:
                    twin = twins.get(gate_key(new.cells[source][0], inputs))
                    if twin is not None:
                        result = ("cell", twin[0], twin[1])
        carried[net] = result
        return result

    def base_net(reference):
        kind, name, pin = reference
        if kind == "port":
            return base.root(name)
        return base.root(base.cells[name][1][pin])

    def cone(name, shared):
        cells, cuts = set(), set()
        stack = [net for pin, net in new.inputs(name)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if shared and carrier(net) is not None:
                cuts.add(carrier(net))
                continue
            if new.ports.get(net) == "input":
                cuts.add(("port", net, ""))
                continue
            if net not in new.driver:
                raise ValueError(f"net {net} has no driver")
            source, pin = new.driver[net]
            if source in named or new.is_register(source) or new.is_macro(source):
                cuts.add(("cell", source, pin))
                continue
            cells.add(source)
            stack.extend(driven for _, driven in new.inputs(source))
        return cells, cuts

    # Registers of the base layout whose next state reads an added register
    changed_registers = []
    for name in sorted(named):
        if not new.is_register(name):
            continue
        _, cuts = cone(name, False)
        if any(kind == "cell" and source in added for kind, source, _ in cuts):
            changed_registers.append(name)

    # Cells to add: the added registers and every gate of the changed cones
    gates = set()
    for name in added_registers + changed_registers:
        cells, _ = cone(name, True)
        gates |= cells
    for name in gates:
        if new.is_register(name) or new.is_macro(name):
            raise ValueError(f"cone cell {name} is sequential")

    # Nets: those driven by added cells are new, the rest are cut points
    def reference(net):
        source = new.driver.get(net, (None, None))[0]
        if source in gates or source in added:
            return ["new", net, ""]
        found = carrier(net)
        if found is None:
            raise ValueError(f"net {net} is neither added nor carried by the base")
        return list(found)

    lines = ["# Generated by eco/patch_cones.py from",
             f"#   new  {arguments.new}",
             f"#   base {arguments.base}",
             "# Do not edit.",
             "",
             f"set eco_added_registers {{{' '.join('{' + name + '}' for name in added_registers)}}}",
             f"set eco_changed_registers {{{' '.join('{' + name + '}' for name in changed_registers)}}}",
             "set eco_cells {"]
    for name in added_registers + sorted(gates):
        master, pins = new.cells[name]
        fields = []
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            direction = directions[master][pin]
            if direction == "OUTPUT":
                fields.append(f"{{{pin} new {{{net}}} {{}}}}")
            else:
                kind, target, target_pin = reference(net)
                fields.append(f"{{{pin} {kind} {{{target}}} {{{target_pin}}}}}")
        lines.append(f"  {{{{{name}}} {master} {{{' '.join(fields)}}}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for name in changed_registers:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if directions[master][pin] != "INPUT" or net is None or pin == "CLK":
                continue
            kind, target, target_pin = reference(net)
            lines.append(f"  {{{{{name}}} {pin} {kind} {{{target}}} {{{target_pin}}}}}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"patch: {len(added_registers)} added registers, {len(changed_registers)} changed "
          f"({', '.join(changed_registers)}), {len(gates)} gates")
    masters = {}
    for name in gates:
        masters[new.cells[name][0]] = masters.get(new.cells[name][0], 0) + 1
    for master, count in sorted(masters.items()):
        print(f"  {master:28s} {count:4d}")


if __name__ == "__main__":
    main()
