#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : list of the hand-off set with its commit
# ============================================================================
"""Usage: handoff_manifest.py DIR --release RELEASE --design NAME=LEVEL... [--target TARGET]

Writes to stdout a manifest of every file below DIR in reStructuredText,
with the release, the make level of each design, the commit of the work
tree, whether it was clean, and the make target behind each file. The exit
status is 1 when a level is unknown, an expected file is missing or a file
has no entry.
"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNER_TEXT = {"ss": "SS, 0.63 V, 100 C", "tt": "TT", "ff": "FF"}

# Make level: what it is, and the targets of its netlist and scan chains
LEVELS = {
    "slice": ("hardened partition, placed four times in the top", "finish-slice", "place-slice"),
    "top": ("top of release 1.1 (frozen top)", "finish-top", "place-top"),
    "eco": ("changed top of release 1.2, made by ECO on the routed top of release 1.1",
            "final-eco", "insert-eco"),
    "slice_1200": ("hardened partition of the 1.2 GHz grade, placed four times in its top",
                   "finish-slice_1200", "place-slice_1200"),
    "top_1200": ("top of the 1.2 GHz grade", "finish-top_1200", "place-top_1200"),
    "top_1200_mask": ("changed top of release 1.5, made by a metal-only change of the top of the 1.2 GHz grade",
                      "final-top_1200_mask", "place-top_1200"),
    "slice_lp": ("hardened partition of the low-power revision of release 1.6, placed four times in its top",
                 "finish-slice_lp", "place-slice_lp"),
    "top_lp": ("top of the low-power revision of release 1.6", "finish-top_lp", "place-top_lp"),
    "slice_compact": ("hardened partition of the compact derivative of release 1.7, placed four times in its top",
                      "finish-slice_compact", "place-slice_compact"),
    "top_compact": ("top of the compact derivative of release 1.7", "finish-top_compact", "place-top_compact"),
    "eco_reset": ("changed top of release 1.2 with the test-mode reset mend, made by a metal change",
                  "final-eco_reset", "insert-eco"),
    "top_1200_reset": ("changed top of release 1.5 with the test-mode reset mend, made by a metal change",
                       "final-top_1200_reset", "place-top_1200"),
    "top_lp_reset": ("top of the low-power revision with the test-mode reset mend, made by a metal change",
                     "final-top_lp_reset", "place-top_lp"),
    "top_compact_reset": ("top of the compact derivative with the test-mode reset mend, made by a metal change",
                          "final-top_compact_reset", "place-top_compact"),
}
TOP_LEVELS = ("top", "eco", "top_1200", "top_1200_mask", "top_lp", "top_compact",
              "eco_reset", "top_1200_reset", "top_lp_reset", "top_compact_reset")


def design_files(name, level):
    """{relative path: (content, make target)} of one design's folder."""
    _, netlist_target, chain_target = LEVELS[level]
    files = {
        f"{name}/{name}.gds": ("final layout, fakeram macros as empty cells", f"final-{level}"),
        f"{name}/{name}.v": ("final netlist without fillers", netlist_target),
        f"{name}/{name}.spef": ("reference extraction of the final layout, as sign-off extracts",
                                f"build/timing/{level}/extracted.spef"),
        f"{name}/{name}_scan_chains.txt": ("scan chains: chain, clock, position and flop", chain_target),
        f"{name}/{name}.lef": ("abstract with pins and blocked layers"
                               + (", keep-out open below M8" if level in TOP_LEVELS else ""),
                               f"abstract-{level}"),
    }
    if level.endswith(("_1200", "_mask")):
        files[f"{name}/{name}_spares.tsv"] = ("spare cells: instance, kind, master, place, ties, clock and chain",
                                              f"check-spares-{level}")
    if level.endswith("_mask"):
        files[f"{name}/{name}_spares_check.txt"] = ("spare check: spares in use by the change, reach of the rest",
                                                    f"check-spares-{level}")
    if level.endswith(("_lp", "_compact", "_lp_reset", "_compact_reset")):
        files[f"{name}/{name}_power.txt"] = ("power on the bench's workload at TT, with the fixed memory power",
                                             f"signoff-{level}")
    for mode in ("func", "shift"):
        files[f"{name}/{name}_{mode}.sdc"] = (f"{mode} mode constraints, every value resolved", f"handoff-{level}")
    for corner, text in CORNER_TEXT.items():
        files[f"{name}/{name}_{corner}.lib"] = (f"timing view at {text}", f"abstract-{level}")
    return files


def flow_files(designs):
    files = {
        "flow/barred_cells.txt": ("cells that synthesis and repair may not use, under their reasons",
                                  "build/tech/dont_use.txt"),
        "flow/hold_cells.txt": ("hold buffers that repair may use", "build/tech/dont_use.txt"),
        "flow/clock_cells.txt": ("clock buffers, inverters and gates of x4 and up", "build/tech/dont_use.txt"),
        "flow/rc_table.tcl": ("per-layer wire R and C of the flow, fitted on an earlier layout", "rc-fit"),
        "flow/rc_table_refit.tcl": ("the same fit made again on this layout, for comparison", "handoff-flow"),
        "flow/rc_fit.txt": ("errors per net and layer values of the fit on this layout", "handoff-flow"),
        "flow/margins.tcl": ("setup margins by design and stage", "stage-margins"),
        "flow/rc_correlate.txt": ("estimated against extracted delay, verdict of both levels", "handoff-flow"),
    }
    if any(level.endswith(("_1200", "_mask")) for _, level in designs):
        files["flow/margins.tcl"] = ("setup margins by design and stage of the 1.2 GHz grade",
                                     "stage-margins-1200")
        files["flow/rc_table_1200.tcl"] = ("wire R and C of the grade's slice, laid over rc_table.tcl",
                                           "rc-fit-1200")
    if any(level.endswith("_lp") for _, level in designs):
        files["flow/margins.tcl"] = ("setup margins by design and stage of the low-power revision",
                                     "stage-margins-lp")
        files["flow/barred_cells.txt"] = ("cells that synthesis and repair may not use, under their reasons",
                                          "build/tech_lp/dont_use.txt")
    if any(level.endswith("_compact") for _, level in designs):
        files["flow/margins.tcl"] = ("setup margins by design and stage of the compact derivative",
                                     "stage-margins-compact")
        files["flow/barred_cells.txt"] = ("cells that synthesis and repair may not use, under their reasons",
                                          "build/tech_lp/dont_use.txt")
        files["flow/rc_table_compact.tcl"] = ("wire R and C of the derivative's slice, laid over rc_table.tcl",
                                              "rc-fit-compact")
    for name, level in designs:
        files[f"flow/rc_paths_{name}.tsv"] = (f"1,000 worst setup paths of {name}, estimated and extracted delay",
                                              f"build/timing/{level}/paths.tsv")
    for name, level in designs:
        files[f"flow/rc_fit_nets_{name}.tsv"] = (f"nets of the per-layer fit of {name}, its input",
                                                 f"build/timing/{level}/part_vias.spef")
    return files, {}


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def table(rows, heads):
    widths = [max(len(str(row[index])) for row in rows + [heads]) for index in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--design", action="append", required=True, metavar="NAME=LEVEL")
    parser.add_argument("--target", default="handoff")
    parser.add_argument("--release", required=True)
    args = parser.parse_args(argv)

    expected, designs = {}, []
    for entry in args.design:
        name, _, level = entry.partition("=")
        if level not in LEVELS:
            print(f"handoff_manifest: {entry}: level must be one of {', '.join(LEVELS)}", file=sys.stderr)
            return 1
        designs.append((name, level))
        expected.update(design_files(name, level))
    if len({name for name, _ in designs}) != len(designs):
        print("handoff_manifest: two levels share one design folder", file=sys.stderr)
        return 1
    flow, optional = flow_files(designs)
    expected.update(flow)

    present = {str(path.relative_to(args.folder)) for path in args.folder.rglob("*")
               if path.is_file() and path.name != "manifest.rst"}
    missing = sorted(set(expected) - present)
    unknown = sorted(present - set(expected) - set(optional))
    for path in missing:
        print(f"handoff_manifest: missing {path}", file=sys.stderr)
    for path in unknown:
        print(f"handoff_manifest: no entry for {path}", file=sys.stderr)
    if missing or unknown:
        return 1

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    except RuntimeError as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1
    state = "clean" if not changed else f"not clean, {len(changed)} tracked files changed"

    entries = {**expected, **{path: text for path, text in optional.items() if path in present}}
    rows = [(f"``{path}``", text, f"``{target}``", digest(args.folder / path))
            for path, (text, target) in sorted(entries.items())]

    title = f"Hand-off manifest of release {args.release}"
    lines = ["=" * len(title), title, "=" * len(title), "",
             f"The set was written by ``make {args.target}`` from commit ``{commit}``, work tree {state}.",
             "It holds the designs below, each in the folder of its name and built by its make level.", ""]
    lines += table([(f"``{name}``", f"``{level}``", LEVELS[level][0]) for name, level in designs],
                   ["Folder", "Level", "Design"])
    lines += ["", "Each file is listed with the make target that made it and the first 16 hex digits of its",
              "SHA-256.", ""]
    lines += table(rows, ["File", "Content", "Made by", "SHA-256"])
    lines += ["", "The flow's table ``rc_table.tcl`` was fitted on an earlier layout (run record \"RC",
              "correlation and flat timing\"). The fit's inputs and errors listed here come from the same",
              "fit made again on the layout of this hand-off, whose table the flow does not use."]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
