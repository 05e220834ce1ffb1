#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : short excerpt of a sign-off report
# ============================================================================
"""Usage: signoff_excerpt.py REPORT.json [--skip CHECK...]

Prints each check of a sign-off run's report.json with its status, the
count of its items that passed and its first note, then the run's main
figures and verdict, for the run records. It judges nothing, and fails
only on a report that cannot be read.
"""

import argparse
import json
import sys

MAIN_FIGURES = ("die_area_um2", "cell_area_um2", "utilisation_pct", "wire_length_um", "power_mw",
                "ir_drop_pct", "setup_slack_ns", "hold_slack_ns", "setup_slack_shift_SS_ns",
                "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--skip", action="append", default=[])
    arguments = parser.parse_args(argv)
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        checks = report["checks"]
        figures = report["figures"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_excerpt: {arguments.report}: {error}", file=sys.stderr)
        return 1

    for name, check in checks.items():
        if name in arguments.skip:
            continue
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check.get("status", "").upper()
        line = f"{status:<5} {name:<12} {passed} of {len(items)} items passed" if items else f"{status:<5} {name}"
        print(line)
        for note in check.get("notes", [])[:1]:
            print(f"        note: {note}")
    shown = [f"{key}={figures[key]:.6g}" for key in MAIN_FIGURES if isinstance(figures.get(key), (int, float))]
    print("figures: " + " ".join(shown))
    print(f"verdict: {verdict}{' (release bars)' if report.get('release') else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
