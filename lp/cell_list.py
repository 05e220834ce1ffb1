#!/usr/bin/env python3
# ============================================================================
# cell_list.py : revision's cell lists with the larger clock gates
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

# The kit's clock gates of x4 and up are the clock cells of kind "gates".
# The DC variants stay barred. Their clock pin takes 2.7 times the
# capacitance of ICGx4, and with the repairs free to size gates up to them
# the tree left six of the slice's eight memory clocks 30 to 41 ps behind
# the registers.
GATE = re.compile(r"^ICGx")
KEPT_BARRED = re.compile(r"^ICGx[0-9p]+DC_")


def fail(message):
    print(f"cell_list: {message}", file=sys.stderr)
    sys.exit(1)


def section(lines, title):
    names, inside = [], False
    for line in lines:
        if line.startswith("# "):
            inside = line[2:].strip() == title
        elif inside and line.strip():
            names.append(line.strip())
    return names


def main():
    parser = argparse.ArgumentParser(description="Copy a set-up folder, letting the clock gates of x4 and up be used.")
    parser.add_argument("source", type=Path, help="set-up folder of every level, such as build/tech")
    parser.add_argument("out", type=Path, help="folder of the revision's set-up")
    args = parser.parse_args()

    for name in ("dont_use.txt", "clock_cells.txt", "tech.tcl", "tech.mk"):
        if not (args.source / name).is_file():
            fail(f"no {name} in {args.source}")

    gates = section((args.source / "clock_cells.txt").read_text().splitlines(), "gates")
    if not gates or not all(GATE.match(name) for name in gates):
        fail("the clock cell list has no clock gates, or other cells among them")
    allowed = {name for name in gates if not KEPT_BARRED.match(name)}
    if not allowed:
        fail("no clock gate is left to allow")

    # Barred list, one name a line under comment headings
    barred = (args.source / "dont_use.txt").read_text().splitlines()
    kept = [line for line in barred if line.strip() not in allowed]
    if len(barred) - len(kept) != len(allowed):
        fail(f"{len(allowed)} clock gates expected on the barred list, {len(barred) - len(kept)} found")

    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.source.iterdir():
        if path.is_file():
            shutil.copy(path, args.out / path.name)
    (args.out / "dont_use.txt").write_text("\n".join(kept) + "\n")

    # The same names leave the barred list of the scripts and of make, and
    # stay in the clock gate list.
    for name, opening in (("tech.tcl", "set dont_use_cells {"), ("tech.mk", "DONT_USE_CELLS")):
        lines = (args.out / name).read_text().splitlines()
        inside, removed, out = False, 0, []
        for line in lines:
            if opening in line:
                inside = True
            elif inside and (line.startswith("}") or not line.strip()):
                inside = False
            if inside and line.strip().rstrip("\\").strip() in allowed:
                removed += 1
                continue
            out.append(line)
        if removed != len(allowed):
            fail(f"{name}: {len(allowed)} clock gates expected on the barred list, {removed} found")
        (args.out / name).write_text("\n".join(out) + "\n")

    print(f"cell list: {len(allowed)} clock gates of x4 and up allowed, {len(kept)} lines barred")


if __name__ == "__main__":
    main()
