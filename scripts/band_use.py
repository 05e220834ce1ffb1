#!/usr/bin/env python3
# ============================================================================
# band_use.py : cell and macro use of the top's bands
# ============================================================================
"""Usage: band_use.py DEF --lef LEF...

Prints the area, cell area, macro area and use of the top's west band,
centre channels and east band below the keep-out, from a placed or routed
top. The bands are found from the placed slices and the keep-out blockage.
Taps count as cells, fillers do not. The exit status is 1 when the layout holds
no slice or no keep-out.
"""

import argparse
import sys

from check_floorplan import instance_box, read_def, read_lef, find_keepout


def clip(box, bounds):
    x0, y0 = max(box[0], bounds[0]), max(box[1], bounds[1])
    x1, y1 = min(box[2], bounds[2]), min(box[3], bounds[3])
    return (x1 - x0) * (y1 - y0) if x1 > x0 and y1 > y0 else 0.0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args(argv)

    masters = read_lef(arguments.lef)
    layout = read_def(arguments.def_file)
    slices = [name for name, (master, place) in layout.components.items() if master == "mle_slice"]
    keepout = find_keepout(layout)
    if not slices or keepout is None:
        print("band use cannot be measured: %s" % ("no slice" if not slices else "no keep-out"))
        return 1

    boxes = [instance_box(layout, masters, name) for name in slices]
    die = layout.die
    array = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    regions = {
        "west band": (die[0], die[1], array[0], die[3]),
        "east band": (array[2], die[1], die[2], keepout[1]),
        "channels": array,
    }
    used = {name: [0.0, 0.0] for name in regions}
    for name, (master_name, place) in layout.components.items():
        master = masters.get(master_name)
        if master is None or master_name == "mle_slice" or "SPACER" in master.kind:
            continue
        box = instance_box(layout, masters, name)
        column = 1 if master.kind.startswith("BLOCK") else 0
        for region, bounds in regions.items():
            used[region][column] += clip(box, bounds)

    print("%-10s %10s %10s %10s %6s" % ("region", "area um2", "cells", "macros", "use"))
    for region, bounds in regions.items():
        total = (bounds[2] - bounds[0]) * (bounds[3] - bounds[1])
        if region == "channels":
            total -= sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        cells, macros = used[region]
        print("%-10s %10.1f %10.1f %10.1f %5.1f%%" % (region, total, cells, macros, 100.0 * (cells + macros) / total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
