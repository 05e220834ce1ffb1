#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of cells per level and chip
# ============================================================================
"""Usage: slvt_share.py --slice FILE --top FILE [--limit PERCENT]

FILE is a flat gate netlist (.v) or a DEF of the level. The chip counts the
slice once for every instance of it in the top.
"""

import argparse
import sys

from netlist import PHYSICAL_ONLY, read_design, vt_of

LIMIT_PERCENT = 28.0


def count_cells(path):
    design = read_design(path)
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    others = {}
    physical = 0
    for instance in design.instances:
        vt = vt_of(instance.master)
        if vt is None:
            others[instance.master] = others.get(instance.master, 0) + 1
        elif PHYSICAL_ONLY.match(instance.master):
            physical += 1
        else:
            counts[vt] += 1
    if not sum(counts.values()):
        raise ValueError("%s holds no kit cells" % path)
    return design.name, counts, others, physical


def share(counts):
    return 100.0 * counts["SLVT"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slice", required=True, dest="slice_file")
    parser.add_argument("--top", required=True, dest="top_file")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    arguments = parser.parse_args()

    try:
        slice_name, slice_counts, _, slice_physical = count_cells(arguments.slice_file)
        top_name, top_counts, top_others, top_physical = count_cells(arguments.top_file)
    except (OSError, ValueError) as error:
        print("FAIL cannot count cells: %s" % error)
        return 1

    copies = top_others.get(slice_name, 0)
    chip = {vt: copies * slice_counts[vt] + top_counts[vt] for vt in top_counts}
    rows = [("%s" % slice_name, slice_counts, slice_physical),
            ("%s (own cells)" % top_name, top_counts, top_physical),
            ("chip (%d x slice + top)" % copies, chip, copies * slice_physical + top_physical)]

    failures = 0
    print("%-30s %8s %8s %8s %8s %8s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %"))
    for name, counts, _ in rows:
        percent = share(counts)
        verdict = "PASS" if percent <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print("%-30s %8d %8d %8d %8d %7.1f  %s" % (name, sum(counts.values()), counts["RVT"], counts["LVT"],
                                                   counts["SLVT"], percent, verdict))
    print("tap, filler and decap cells left out: %s" % ", ".join("%d" % row[2] for row in rows))

    if copies == 0:
        print("FAIL %s places no %s, so the chip figure leaves the slice out" % (top_name, slice_name))
        failures += 1
    print("SLVT share %s (limit %.0f %% of cells)" % ("FAIL" if failures else "PASS", arguments.limit))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
