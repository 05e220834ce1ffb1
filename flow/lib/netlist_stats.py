#!/usr/bin/env python3
# ==============================================================================
# netlist_stats.py : cell, flop, Vt and area counts of a netlist
# ==============================================================================
"""Usage: netlist_stats.py NETLIST LIBERTY... [--json FILE]"""

import gzip
import json
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
CELL_AREA = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{\s*area\s*:\s*([0-9.eE+-]+)")
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, area in CELL_AREA.findall(text):
            areas.setdefault(name, float(area))
    return areas


def read_cells(path):
    cells = Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    return cells


def main(argv):
    json_path = None
    if "--json" in argv:
        index = argv.index("--json")
        json_path = argv[index + 1]
        del argv[index:index + 2]
    if len(argv) < 2:
        sys.exit(__doc__)
    netlist, libraries = argv[0], argv[1:]
    areas = read_areas(libraries)
    cells = read_cells(netlist)

    # Partitions without a view yet are counted but have no area.
    missing = sorted(name for name in cells if name not in areas and "_ASAP7_75t_" in name)
    if missing:
        sys.exit(f"netlist_stats: no Liberty area for {', '.join(missing)}")

    # Standard cells
    total = flops = gates = 0
    area = macro_area = 0.0
    vt_count = Counter()
    macros = Counter()
    for name, count in cells.items():
        match = re.match(r".*_ASAP7_75t_(R|L|SL|SRAM)$", name)
        if not match:
            macros[name] += count
            macro_area += count * areas.get(name, 0.0)
            continue
        total += count
        area += count * areas[name]
        vt_count[VT_SUFFIX[match.group(1)]] += count
        if re.match(r"(S?DFF|SDF|DHL|DLL)", name):
            flops += count
        if name.startswith("ICG"):
            gates += count

    summary = {
        "cells": total,
        "flops": flops,
        "clock_gates": gates,
        "cell_area_um2": round(area, 3),
        "macros": dict(sorted(macros.items())),
        "macro_area_um2": round(macro_area, 3),
        "vt_share": {vt: round(vt_count[vt] / total, 4) if total else 0.0 for vt in ("LVT", "RVT", "SLVT")},
    }

    # Table
    print(f"{'cells':<16}{total:>12}")
    print(f"{'flops':<16}{flops:>12}")
    print(f"{'clock gates':<16}{gates:>12}")
    print(f"{'cell area um2':<16}{area:>12.1f}")
    for vt in ("LVT", "RVT", "SLVT"):
        share = summary["vt_share"][vt] * 100
        print(f"{vt + ' cells':<16}{vt_count[vt]:>12}{share:>8.1f} %")
    for name, count in sorted(macros.items()):
        area_text = f"{count * areas[name]:>12.1f} um2" if name in areas else f"{'no view':>16}"
        print(f"{name:<24}{count:>4}{area_text}")

    if json_path:
        with open(json_path, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main(sys.argv[1:])
