#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of slice and top together
# ============================================================================
"""Usage: ir_sum.py --slice REPORT --top REPORT [--limit PERCENT]

REPORT is the report.json of a level's sign-off run. The drops of the two
levels add, because the slice's rails hang from the top's grid.
"""

import argparse
import json
import math
import sys

LIMIT_PERCENT = 3.0
FIGURE = "ir_drop_pct"


def read_drop(path, design):
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != design:
        raise ValueError("%s is the report of %s, not %s" % (path, report.get("name"), design))
    value = report.get("figures", {}).get(FIGURE)
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get(FIGURE)
    if value is None:
        raise ValueError("%s has no figure %s (verdict %s)" % (path, FIGURE, report.get("verdict")))
    value = float(value)
    if not math.isfinite(value) or value < 0:
        raise ValueError("%s gives %s = %s" % (path, FIGURE, value))
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slice", required=True, dest="slice_report")
    parser.add_argument("--top", required=True, dest="top_report")
    parser.add_argument("--slice-name", default="mle_slice")
    parser.add_argument("--top-name", default="chiffonier_mle")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    arguments = parser.parse_args()

    try:
        slice_drop = read_drop(arguments.slice_report, arguments.slice_name)
        top_drop = read_drop(arguments.top_report, arguments.top_name)
    except (OSError, ValueError, TypeError, AttributeError) as error:
        print("FAIL IR drop cannot be summed: %s" % error)
        return 1

    total = slice_drop + top_drop
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    print("%-20s %6.3f %%" % (arguments.slice_name, slice_drop))
    print("%-20s %6.3f %%" % (arguments.top_name, top_drop))
    print("%s IR drop slice + top %.3f %% (limit %.1f %%)" % (verdict, total, arguments.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
