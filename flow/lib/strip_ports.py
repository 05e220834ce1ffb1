#!/usr/bin/env python3
# ==============================================================================
# strip_ports.py : turn output ports of a netlist's top into wires
# ==============================================================================
"""Usage: strip_ports.py NETLIST MODULE PORT... > OUT"""

import re
import sys


def strip(text, module, ports):
    start = re.search(rf"^module\s+\\?{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"strip_ports: no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        pattern = rf"(\(|,)\s*\\?{re.escape(port)}\s*(?=,|\))"
        header, found = re.subn(pattern, r"\1", header)
        if not found:
            sys.exit(f"strip_ports: {module} has no port {port}")
        rest, declared = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?\\?{re.escape(port)}\s*;)",
                                 r"\1wire\2", rest, flags=re.M)
        if not declared:
            sys.exit(f"strip_ports: no output declaration of {port}")
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",\s*\)", ")", header)
    return text[:start.start()] + header + rest + text[end:]


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    with open(argv[0]) as handle:
        text = handle.read()
    sys.stdout.write(strip(text, argv[1], argv[2:]))


if __name__ == "__main__":
    main(sys.argv[1:])
