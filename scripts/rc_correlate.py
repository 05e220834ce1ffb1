#!/usr/bin/env python3
# ============================================================================
# rc_correlate.py : estimated against extracted path delays
# ============================================================================
"""Usage: rc_correlate.py NAME=PATHS.tsv... [--limit PCT] [--paths N] [--worst K]

Each PATHS.tsv comes from rc_paths.tcl on one routed level. The exit status
is 1 when a path is outside the limit, has no estimate, or a file holds
fewer than N paths.
"""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["startpoint", "endpoint", "extracted_ps", "estimated_ps",
           "extracted_slack_ps", "estimated_slack_ps"]


class PathError(Exception):
    pass


def read_paths(path):
    path = Path(path)
    if not path.is_file():
        raise PathError(f"{path}: no such file")
    with path.open(newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise PathError(f"{path}: columns are not {' '.join(COLUMNS)}")
        rows = list(reader)
    paths = []
    for number, row in enumerate(rows, start=2):
        try:
            extracted = float(row["extracted_ps"])
        except ValueError:
            raise PathError(f"{path}:{number}: no extracted delay") from None
        if extracted <= 0:
            raise PathError(f"{path}:{number}: extracted delay {extracted} ps")
        estimated = float(row["estimated_ps"]) if row["estimated_ps"] else None
        paths.append((row["startpoint"], row["endpoint"], extracted, estimated))
    return paths


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", metavar="NAME=PATHS.tsv")
    parser.add_argument("--limit", type=float, default=5.0, help="largest error, percent")
    parser.add_argument("--paths", type=int, default=1000, help="paths each level must hold")
    parser.add_argument("--worst", type=int, default=5, help="paths to list per level")
    args = parser.parse_args(argv)

    failed = False
    print(f"{'level':<6} {'paths':>6} {'within':>8} {'worst':>8} {'mean':>7}  worst path")
    for entry in args.levels:
        name, _, file_name = entry.partition("=")
        if not file_name:
            print(f"rc_correlate: {entry}: expected NAME=PATHS.tsv", file=sys.stderr)
            return 1
        try:
            paths = read_paths(file_name)
        except PathError as error:
            print(f"rc_correlate: {error}", file=sys.stderr)
            return 1

        missing = [path for path in paths if path[3] is None]
        timed = [path for path in paths if path[3] is not None]
        errors = sorted(((100.0 * (estimated - extracted) / extracted, start, end, extracted, estimated)
                         for start, end, extracted, estimated in timed),
                        key=lambda item: -abs(item[0]))
        within = sum(1 for item in errors if abs(item[0]) <= args.limit)
        share = 100.0 * within / len(paths) if paths else 0.0
        worst = errors[0] if errors else (0.0, "-", "-", 0.0, 0.0)
        mean = sum(item[0] for item in errors) / len(errors) if errors else 0.0
        print(f"{name:<6} {len(paths):>6} {share:7.1f}% {worst[0]:+7.2f}% {mean:+6.2f}%  "
              f"{worst[1]} -> {worst[2]}")
        for error, start, end, extracted, estimated in errors[:args.worst]:
            print(f"       {error:+7.2f}%  {extracted:8.1f} ps extracted  {estimated:8.1f} ps estimated  "
                  f"{start} -> {end}")

        if len(paths) < args.paths:
            print(f"FAIL {name}: {len(paths)} paths, {args.paths} asked for")
            failed = True
        if missing:
            print(f"FAIL {name}: {len(missing)} paths not found under the estimate, first "
                  f"{missing[0][0]} -> {missing[0][1]}")
            failed = True
        if within < len(timed):
            print(f"FAIL {name}: {len(timed) - within} paths outside {args.limit:g}%")
            failed = True

    print("correlation " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
