# ============================================================================
# netlist.py : reader of gate netlists, DEF connectivity and LEF pins
# ============================================================================
import gzip
import re
from pathlib import Path

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0]
    return text


def def_name(text):
    return text.replace("\\", "")


def vt_of(master):
    match = KIT_SUFFIX.search(master)
    return VT_NAMES[match.group(1)] if match else None


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri)\b")


def split_statements(text):
    """Statements split at semicolons that lie outside escaped names."""
    statements = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if character == ";":
            statements.append(text[start:index])
            start = index + 1
        index += 1
    statements.append(text[start:])
    return statements


def parse_connections(body):
    """Named connections .PIN(expr) of one instance body."""
    pins = {}
    index = 0
    length = len(body)
    while True:
        index = body.find(".", index)
        if index < 0:
            return pins
        end = body.find("(", index)
        pin = clean_name(body[index + 1:end])
        depth = 1
        at = end + 1
        while at < length and depth:
            character = body[at]
            if character == "\\":
                while at < length and not body[at].isspace():
                    at += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            at += 1
        if depth:
            raise ValueError("unbalanced connection of pin %s" % pin)
        expression = body[end + 1:at - 1].strip()
        pins[pin] = clean_name(expression) if expression else None
        index = at


def read_verilog(path):
    with open_text(path) as handle:
        text = COMMENTS.sub(" ", handle.read())
    modules = {}
    module = None
    for statement in split_statements(text):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            name = clean_name(re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1))
            module = modules[name] = Module(name)
            continue
        if module is None:
            raise ValueError("%s: statement outside a module: %.60s" % (path, statement))
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) in ("input", "output", "inout"):
                names = re.sub(r"\[[^\]]*\]", " ", statement[len(declaration.group(1)):])
                for name in names.replace(",", " ").split():
                    if name not in ("wire", "reg", "logic"):
                        module.ports[clean_name(name)] = declaration.group(1)
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            module.aliases.append((clean_name(left), clean_name(right)))
            continue
        head = re.match(r"(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[\w$\[\]]+)\s*\(", statement, re.S)
        if not head:
            raise ValueError("%s: cannot read statement: %.60s" % (path, statement))
        body = statement[head.end():statement.rfind(")")]
        module.instances.append(Instance(clean_name(head.group(2)), clean_name(head.group(1)),
                                         parse_connections(body)))
    if module is not None:
        raise ValueError("%s: module %s has no endmodule" % (path, module.name))
    if not modules:
        raise ValueError("%s: no module" % path)
    return modules


def top_module(modules):
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError("cannot tell the top module among %s" % ", ".join(sorted(tops)))
    return tops[0]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_sections(path):
    """Yield (section, statement) for COMPONENTS, PINS and NETS."""
    section = None
    words = []
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS|DESIGN)\b", stripped)
                if match and match.group(1) == "DESIGN":
                    yield "DESIGN", stripped.split()[1]
                elif match:
                    section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            words.extend(stripped.split())
            if stripped.endswith(";"):
                yield section, words
                words = []


def read_def(path):
    """A DEF as one flat module: instances, ports and net members."""
    module = Module("")
    places = {}
    members = {}
    for section, words in def_sections(path):
        if section == "DESIGN":
            module.name = words
        elif section == "COMPONENTS":
            module.instances.append(Instance(def_name(words[1]), words[2], {}))
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    places[module.instances[-1].name] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "inout"
            module.ports[def_name(words[1])] = direction
        elif section == "NETS":
            net = def_name(words[1])
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                members.setdefault(def_name(words[index + 1]), []).append((def_name(words[index + 2]), net))
                index += 4
    for instance in module.instances:
        instance.pins = dict(members.get(instance.name, []))
    for pin, net in members.get("PIN", []):
        if net != pin:
            module.aliases.append((net, pin))
    module.places = places
    return module


def read_design(path):
    """A netlist or DEF as one module with its leaf instances."""
    if Path(path).name.endswith((".def", ".def.gz")):
        return read_def(path)
    modules = read_verilog(path)
    name = top_module(modules)
    if any(instance.master in modules for instance in modules[name].instances):
        raise ValueError("%s: %s is hierarchical; give a flat netlist" % (path, name))
    return modules[name]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}
        self.uses = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master.uses[pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters
