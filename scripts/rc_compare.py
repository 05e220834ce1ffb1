#!/usr/bin/env python3
# ============================================================================
# rc_compare.py : estimate error of the worst paths, before and after
# ============================================================================
"""Usage: rc_compare.py BEFORE=PATHS.tsv AFTER=PATHS.tsv [--worst N] [--limit PCT]

Both tables come from rc_paths.tcl. For the N paths of each run whose
estimate is furthest from extraction, the error of the same path (same
startpoint and endpoint) in the other run is given beside it. The report
judges nothing and fails only on a table that cannot be read.
"""

import argparse
import sys

from rc_correlate import PathError, read_paths


def errors_by_path(paths):
    """{(startpoint, endpoint): (error %, extracted ps, estimated ps)} of the timed paths"""
    found = {}
    for start, end, extracted, estimated in paths:
        if estimated is None or (start, end) in found:
            continue
        found[(start, end)] = (100.0 * (estimated - extracted) / extracted, extracted, estimated)
    return found


def summary(name, paths, errors, limit):
    within = sum(1 for error, _, _ in errors.values() if abs(error) <= limit)
    worst = max((error for error, _, _ in errors.values()), key=abs, default=0.0)
    mean = sum(error for error, _, _ in errors.values()) / len(errors) if errors else 0.0
    return (f"{name:<8} {len(paths):>6} {len(paths) - len(errors):>9} {within:>8} "
            f"{worst:+7.2f}% {mean:+7.2f}%")


def worst_lines(name, errors, other_name, other, count):
    lines = [f"worst {count} of {name}",
             f"  {'error':>8} {'extracted':>10} {'estimated':>10} {other_name + ' error':>12}  path"]
    ranked = sorted(errors.items(), key=lambda item: -abs(item[1][0]))[:count]
    for (start, end), (error, extracted, estimated) in ranked:
        beside = f"{other[(start, end)][0]:+7.2f}%" if (start, end) in other else "not listed"
        lines.append(f"  {error:+7.2f}% {extracted:10.1f} {estimated:10.1f} {beside:>12}  {start} -> {end}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", metavar="BEFORE=PATHS.tsv")
    parser.add_argument("after", metavar="AFTER=PATHS.tsv")
    parser.add_argument("--worst", type=int, default=10, help="paths to list per run")
    parser.add_argument("--limit", type=float, default=5.0, help="error counted as within, percent")
    args = parser.parse_args(argv)

    runs = []
    for entry in (args.before, args.after):
        name, _, file_name = entry.partition("=")
        if not file_name:
            print(f"rc_compare: {entry}: expected NAME=PATHS.tsv", file=sys.stderr)
            return 1
        try:
            paths = read_paths(file_name)
        except PathError as error:
            print(f"rc_compare: {error}", file=sys.stderr)
            return 1
        runs.append((name, paths, errors_by_path(paths)))

    (before, before_paths, before_errors), (after, after_paths, after_errors) = runs
    print(f"{'run':<8} {'paths':>6} {'untimed':>9} {'within':>8} {'worst':>8} {'mean':>8}")
    print(summary(before, before_paths, before_errors, args.limit))
    print(summary(after, after_paths, after_errors, args.limit))
    common = len(before_errors.keys() & after_errors.keys())
    print(f"paths in both runs: {common}")
    print()
    print("\n".join(worst_lines(before, before_errors, after, after_errors, args.worst)))
    print()
    print("\n".join(worst_lines(after, after_errors, before, before_errors, args.worst)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
