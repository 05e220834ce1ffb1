#!/usr/bin/env python3
# ============================================================================
# stage_margins.py : setup margin of each stage from endpoint slack
# ============================================================================
"""Usage: stage_margins.py --level NAME=DIR... [--miss PS] [--band PS] [--tcl OUT | --check FILE]

Each DIR holds slack_<stage>.tsv for every stage and slack_final.tsv, as
written by stage_slack.tcl. The exit status is 1 on a missing or empty file.
With --check, the margins of FILE are judged on these builds instead of
being derived. It fails on an escape, an endpoint that meets its margin at
a stage and misses by more than the allowed miss at sign-off, and on a
stage whose largest shift among endpoints within the band of their
margined target is over margin plus the allowed miss. On a build that
signs off no endpoint misses, so only the shift can fail there: an
endpoint that shifts that far would escape on a build whose clock puts it
at its margined target.
"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

STAGES = ("synth", "place", "cts", "groute")
STAGE_NAMES = {"synth": "synthesis", "place": "placement", "cts": "CTS", "groute": "global route"}
DESIGNS = {"slice": "mle_slice", "top": "chiffonier_mle",
           "slice_1200": "mle_slice", "top_1200": "chiffonier_mle",
           "slice_lp": "mle_slice", "top_lp": "chiffonier_mle"}
BINS = (-math.inf, -20, -10, 0, 10, 20, 40, 80, 160, math.inf)
ROUND_PS = 5


class SlackError(Exception):
    pass


def read_slack(path):
    path = Path(path)
    if not path.is_file():
        raise SlackError(f"{path}: no such file")
    with path.open(newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["endpoint", "slack_ps"]:
            raise SlackError(f"{path}: header is not 'endpoint slack_ps'")
        slack = {row[0]: float(row[1]) for row in reader if row}
    if not slack:
        raise SlackError(f"{path}: no endpoint")
    return slack


def endpoint_class(name):
    if "/" not in name:
        return "port"
    pin = name.rsplit("/", 1)[1]
    if pin in ("D", "SI", "SE"):
        return "register"
    return "block pin"


def round_up(value):
    return ROUND_PS * math.ceil(value / ROUND_PS - 1e-9)


# ----------------------------------------------------------------------------
# Margin of one stage
# ----------------------------------------------------------------------------
def derive(stage_slack, final_slack, miss, band, applied=0.0):
    """Shifts, the margin and its check for one stage of one level.

    The shift of an endpoint is its stage slack less its sign-off slack. The
    margin covers the largest shift among endpoints whose stage slack lies
    within the band of the target that the build repaired to (the applied
    margin), less the allowed miss. It is then checked on every endpoint:
    one that meets the margin at the stage must not miss by more than the
    allowed miss at sign-off.
    """
    common = sorted(set(stage_slack) & set(final_slack))
    if not common:
        raise SlackError("no endpoint in common with sign-off")
    shifts = {name: stage_slack[name] - final_slack[name] for name in common}
    banded = [name for name in common if stage_slack[name] < applied + band]
    worst = max(banded, key=shifts.get) if banded else max(common, key=shifts.get)
    margin = round_up(max(shifts[worst] - miss, 0.0))
    escapes = [name for name in common
               if stage_slack[name] >= margin and final_slack[name] < -miss]
    by_class = {}
    for name in common:
        kind = endpoint_class(name)
        by_class[kind] = max(by_class.get(kind, -math.inf), shifts[name])
    return {"common": common, "shifts": shifts, "banded": len(banded), "worst": worst,
            "margin": margin, "escapes": escapes, "by_class": by_class,
            "largest": max(common, key=shifts.get)}


def histogram(shifts):
    counts = [0] * (len(BINS) - 1)
    for shift in shifts:
        for index in range(len(BINS) - 1):
            if BINS[index] <= shift < BINS[index + 1]:
                counts[index] += 1
                break
    return counts


def bin_label(index):
    low, high = BINS[index], BINS[index + 1]
    if low == -math.inf:
        return f"< {high:g}"
    if high == math.inf:
        return f">= {low:g}"
    return f"{low:g} to {high:g}"


def read_margins(path):
    """Margins of each design and stage from a settings file of write_tcl."""
    path = Path(path)
    if not path.is_file():
        raise SlackError(f"{path}: no such file")
    margins = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^dict set setup_margin\s+(\S+)\s+\[dict create ([^\]]*)\]\s*$", line)
        if match:
            values = match.group(2).split()
            margins[match.group(1)] = {values[i]: float(values[i + 1]) for i in range(0, len(values) - 1, 2)}
        elif line.startswith("dict set setup_margin"):
            raise SlackError(f"{path}: cannot read '{line}'")
    if not margins:
        raise SlackError(f"{path}: no margin")
    return margins


def check(stage_slack, final_slack, margin, miss, band):
    """Largest shift among endpoints within the band of the margined target."""
    common = sorted(set(stage_slack) & set(final_slack))
    if not common:
        raise SlackError("no endpoint in common with sign-off")
    shifts = {name: stage_slack[name] - final_slack[name] for name in common}
    near = [name for name in common if stage_slack[name] < margin + band]
    worst = max(near, key=shifts.get) if near else None
    escapes = [name for name in common
               if stage_slack[name] >= margin and final_slack[name] < -miss]
    return {"common": common, "near": len(near), "worst": worst,
            "shift": shifts[worst] if worst else -math.inf, "escapes": escapes}


def run_check(args):
    try:
        margins = read_margins(args.check)
    except SlackError as error:
        print(f"stage_margins: {error}", file=sys.stderr)
        return 1
    failed = False
    over = 0
    print(f"{'level':<7} {'stage':<13} {'near':>6} {'shift':>8} {'margin':>7} {'limit':>7}  {'escapes':>7}  verdict  worst endpoint")
    for entry in args.level:
        level, _, folder = entry.partition("=")
        design = DESIGNS.get(level, level)
        try:
            final_slack = read_slack(Path(folder) / "slack_final.tsv")
            if design not in margins:
                raise SlackError(f"{args.check} holds no margins of {design}")
            for stage in STAGES:
                if stage not in margins[design]:
                    raise SlackError(f"{args.check} holds no {stage} margin of {design}")
                margin = margins[design][stage]
                result = check(read_slack(Path(folder) / f"slack_{stage}.tsv"), final_slack,
                               margin, args.miss, args.band)
                limit = margin + args.miss
                if result["escapes"]:
                    verdict = "escape"
                    failed = True
                elif result["shift"] > limit:
                    verdict = "over"
                    over += 1
                    failed = True
                else:
                    verdict = "pass"
                print(f"{level:<7} {STAGE_NAMES[stage]:<13} {result['near']:>6} {result['shift']:8.1f} "
                      f"{margin:7g} {limit:7g}  {len(result['escapes']):>7}  {verdict:<7}  "
                      f"{result['worst'] or '-'}")
                for name in result["escapes"][:5]:
                    print(f"  ESCAPE {name}: meets {margin:g} ps at the stage, misses by more than "
                          f"{args.miss:g} ps at sign-off")
        except SlackError as error:
            print(f"stage_margins: {level}: {error}", file=sys.stderr)
            return 1
    print(f"stages over margin + {args.miss:g} ps: {over}")
    print("stage margins check " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_tcl(path, margins, miss, band):
    lines = ["# " + "=" * 76,
             f"# {Path(path).name} : setup margins by stage, generated by stage_margins.py",
             "# " + "=" * 76,
             "",
             f"# Covers the largest endpoint shift to sign-off under {band:g} ps of stage",
             f"# slack, less the {miss:g} ps that sign-off may miss by. Values in ps.",
             "set setup_margin [dict create]"]
    for level, stages in margins.items():
        design = DESIGNS.get(level, level)
        values = " ".join(f"{stage} {stages[stage]:g}" for stage in STAGES if stage in stages)
        lines.append(f"dict set setup_margin {design:<15} [dict create {values}]")
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DIR")
    parser.add_argument("--miss", type=float, default=10.0, help="allowed miss at sign-off, ps")
    parser.add_argument("--band", type=float, default=200.0, help="stage slack under which shifts count, ps")
    parser.add_argument("--tcl", help="settings file to write")
    parser.add_argument("--check", help="settings file whose margins are judged")
    parser.add_argument("--applied", help="settings file of the margins that the build repaired to")
    args = parser.parse_args(argv)
    if args.check:
        return run_check(args)
    applied = {}
    if args.applied:
        try:
            applied = read_margins(args.applied)
        except SlackError as error:
            print(f"stage_margins: {error}", file=sys.stderr)
            return 1

    margins = {}
    failed = False
    for entry in args.level:
        level, _, folder = entry.partition("=")
        try:
            final_slack = read_slack(Path(folder) / "slack_final.tsv")
            targets = applied.get(DESIGNS.get(level, level), {})
            results = {stage: derive(read_slack(Path(folder) / f"slack_{stage}.tsv"), final_slack,
                                     args.miss, args.band, targets.get(stage, 0.0))
                       for stage in STAGES}
        except SlackError as error:
            print(f"stage_margins: {level}: {error}", file=sys.stderr)
            return 1

        print(f"\n{level}: {len(final_slack)} endpoints at sign-off, worst {min(final_slack.values()):.1f} ps")
        print(f"{'shift (ps)':<14}" + "".join(f"{STAGE_NAMES[stage]:>14}" for stage in STAGES))
        counts = {stage: histogram(results[stage]["shifts"].values()) for stage in STAGES}
        for index in range(len(BINS) - 1):
            print(f"{bin_label(index):<14}" + "".join(f"{counts[stage][index]:>14}" for stage in STAGES))

        print(f"{'stage':<13} {'common':>7} {'banded':>7} {'shift':>8} {'margin':>7} {'largest':>8}"
              f"  {'register':>9} {'block pin':>9} {'port':>7}  escapes  worst banded endpoint")
        margins[level] = {}
        for stage in STAGES:
            result = results[stage]
            # A margin never falls below the one that the build repaired to,
            # so that the margins only move one way from build to build.
            result["margin"] = max(result["margin"], targets.get(stage, 0.0))
            shifts = result["shifts"]
            worst = result["worst"]
            largest = result["largest"]
            by_class = result["by_class"]
            classes = "".join(f" {by_class.get(kind, math.nan):9.1f}" for kind in ("register", "block pin"))
            print(f"{STAGE_NAMES[stage]:<13} {len(result['common']):>7} {result['banded']:>7} "
                  f"{shifts[worst]:8.1f} {result['margin']:7g} {shifts[largest]:8.1f}  {classes}"
                  f" {by_class.get('port', math.nan):7.1f}  {len(result['escapes']):>7}  {worst}")
            margins[level][stage] = result["margin"]
            for name in result["escapes"][:5]:
                print(f"  ESCAPE {name}: stage slack above {result['margin']:g} ps, sign-off misses by more than "
                      f"{args.miss:g} ps")
            failed |= bool(result["escapes"])

    if args.tcl:
        write_tcl(args.tcl, margins, args.miss, args.band)
        print(f"\nmargins written to {args.tcl}")
    print("stage margins " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
