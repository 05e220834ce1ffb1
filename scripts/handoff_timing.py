#!/usr/bin/env python3
# ============================================================================
# handoff_timing.py : hand-off views timed against sign-off
# ============================================================================
"""Usage: handoff_timing.py --handoff DIR --design NAME[=VIEWS]... [--signoff NAME=REPORT.json]...

DIR holds one folder for each design, as make handoff writes it. A design
given as NAME=VIEWS is timed with the Liberty views of the design VIEWS from
DIR (the top with the slice's). Each mode and corner is timed in a session
of its own from the netlist, SPEF, SDC and Liberty of the hand-off and the
kit's Liberty. The sign-off report given for NAME must be one whose top is
NAME. The exit status is 1 when a file is missing, a report is of another
design, a session fails, a figure can't be read, or a figure differs from
sign-off by more than the tolerance.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow" / "tech"))
import setup as tech  # noqa: E402

MODES = ["func", "shift"]
CORNERS = {"ss": ("slow", "SS"), "ff": ("fast", "FF")}
FIGURE = re.compile(r"^VIEW_TIMING setup_wns (\S+) hold_wns (\S+)\s*$", re.M)


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"{path}: missing or empty")
    return path


def kit_libraries(platform):
    """Kit Liberty files of each corner, as the technology set-up picks them."""
    templates = tech.platform_lib_templates(platform)
    macros = [need(platform / "lib" / "NLDM" / f"{macro}.lib") for macro in tech.MACROS]
    return {corner: [str(path) for path in tech.lib_files(platform, templates, tech.CORNERS[role])]
            + [str(path) for path in macros]
            for corner, (role, _) in CORNERS.items()}


def design_views(handoff, entry):
    name, _, views = entry.partition("=")
    folder = handoff / name
    files = {
        "netlist": need(folder / f"{name}.v"),
        "spef": need(folder / f"{name}.spef"),
        "sdc": {mode: need(folder / f"{name}_{mode}.sdc") for mode in MODES},
        "libs": {corner: [] for corner in CORNERS},
    }
    for view in filter(None, views.split(",")):
        for corner in CORNERS:
            files["libs"][corner].append(str(need(handoff / view / f"{view}_{corner}.lib")))
    return name, files


def read_signoff(name, path):
    report = json.loads(need(path).read_text())
    if report.get("top") != name:
        raise ViewError(f"{path}: a report of {report.get('top')}, not of {name}")
    print(f"sign-off of {name}: {path} (configuration {report.get('name')}, verdict {report.get('verdict')})")
    figures = report.get("figures", {})
    found = {}
    for mode in MODES:
        for corner, (_, label) in CORNERS.items():
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{label}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    raise ViewError(f"{path}: no figure {key}")
                found[mode, corner, check] = 1000.0 * figures[key]
    return found


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
def parse_figures(text):
    match = FIGURE.findall(text)
    if len(match) != 1:
        raise ViewError(f"expected one VIEW_TIMING line, found {len(match)}")
    try:
        setup, hold = (float(value) for value in match[0])
    except ValueError:
        raise ViewError(f"figures not numeric: {' '.join(match[0])}")
    if not all(math.isfinite(value) for value in (setup, hold)):
        raise ViewError(f"no constrained path: {' '.join(match[0])}")
    return setup, hold


def time_view(timer, design, files, kit, mode, corner, log):
    environment = dict(os.environ,
                       VIEW_DESIGN=design,
                       VIEW_NETLIST=str(files["netlist"]),
                       VIEW_SPEF=str(files["spef"]),
                       VIEW_SDC=str(files["sdc"][mode]),
                       VIEW_LIBS=" ".join(kit[corner] + files["libs"][corner]))
    command = [timer, "-exit", str(ROOT / "scripts" / "handoff_timing.tcl")]
    result = subprocess.run(command, env=environment, stdin=subprocess.DEVNULL,
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise ViewError(f"{design} {mode} {corner}: timer exited with {result.returncode}, see {log}")
    try:
        return parse_figures(result.stdout)
    except ViewError as error:
        raise ViewError(f"{design} {mode} {corner}: {error}, see {log}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--design", action="append", required=True, metavar="NAME[=VIEWS]")
    parser.add_argument("--signoff", action="append", default=[], metavar="NAME=REPORT")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--out", type=Path, required=True, help="folder for the session logs")
    args = parser.parse_args(argv)

    try:
        kit = kit_libraries(args.platform)
        designs = [design_views(args.handoff, entry) for entry in args.design]
        signoff = {}
        for entry in args.signoff:
            name, _, path = entry.partition("=")
            signoff[name] = read_signoff(name, path)
    except ViewError as error:
        print(f"handoff_timing: {error}", file=sys.stderr)
        print("hand-off timing FAIL")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    print(f"{'design':<16}{'mode':<7}{'corner':<7}{'setup':>11}{'sign-off':>11}{'diff':>8}"
          f"{'hold':>11}{'sign-off':>11}{'diff':>8}")
    failures = 0
    for design, files in designs:
        for mode in MODES:
            for corner in CORNERS:
                log = args.out / f"{design}_{mode}_{corner}.log"
                try:
                    setup, hold = time_view(args.timer, design, files, kit, mode, corner, log)
                except ViewError as error:
                    print(f"handoff_timing: {error}", file=sys.stderr)
                    failures += 1
                    continue
                line = f"{design:<16}{mode:<7}{corner:<7}{setup:11.3f}"
                if design in signoff:
                    reference = signoff[design]
                    setup_diff = setup - reference[mode, corner, "setup"]
                    hold_diff = hold - reference[mode, corner, "hold"]
                    line += f"{reference[mode, corner, 'setup']:11.3f}{setup_diff:+8.3f}"
                    line += f"{hold:11.3f}{reference[mode, corner, 'hold']:11.3f}{hold_diff:+8.3f}"
                    if max(abs(setup_diff), abs(hold_diff)) > args.tolerance:
                        line += "  over tolerance"
                        failures += 1
                else:
                    line += f"{'':>11}{'':>8}{hold:11.3f}"
                print(line)
    print(f"slack in ps, tolerance {args.tolerance:g} ps against sign-off")
    print(f"hand-off timing {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
