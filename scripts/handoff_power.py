#!/usr/bin/env python3
# ============================================================================
# handoff_power.py : power figures of a sign-off run for hand-off
# ============================================================================
"""Usage: handoff_power.py REPORT --limits TOML

Writes the power that sign-off measured for one design, with the workload,
mode and corner of the run and the fixed memory power that the limits add,
and fails when the report lacks any of them.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros, fixed power included"),
]
RUN = re.compile(r"on the run (\S+), mode (\S+), corner (\S+)")


def fail(message):
    print(f"handoff power: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", type=Path)
    parser.add_argument("--limits", type=Path, required=True)
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
        limits = tomllib.loads(args.limits.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the inputs: {error}")

    figures = report.get("figures", {})
    missing = [key for key, _ in FIGURES if key not in figures]
    if missing:
        fail(f"{args.report} has no {', '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"{args.report}: the power check did not pass")
    runs = [RUN.search(item.get("text", "")) for item in power.get("items", [])]
    runs = [match for match in runs if match]
    if len(runs) != 1:
        fail(f"{args.report}: no single workload run named in the power check")
    workload, mode, corner = runs[0].groups()
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits} has no [power] macro_mw")

    name = report.get("name", args.report.parent.name)
    lines = [f"Power of {name} on the bench's {workload} run, mode {mode}, corner {corner},",
             "with the activity of the final netlist and extracted parasitics.", ""]
    for key, label in FIGURES:
        lines.append(f"{label:<32} {figures[key]:10.3f} mW")
    lines += ["", "Fixed power added for each memory macro (limits [power] macro_mw):"]
    for macro, value in sorted(macro_mw.items()):
        lines.append(f"{macro:<32} {value:10.3f} mW")
    lines += [""] + [f"note: {note}" for note in power.get("notes", [])]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
