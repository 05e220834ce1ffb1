#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan shift simulation of a level's netlist
# ============================================================================
"""Usage: scan_flush.py LEVEL --netlist FILE --chains FILE [--slice-netlist FILE
       --slice-chains FILE] --work DIR [--simulator CMD] [--timeout S]

LEVEL is slice or top. The chain files are those that the stitch writes
(chain, clock, position, instance). At the top, chains 0 to 15 pass through
the slices and take their lengths from the slice's chain file.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
MACRO_MODELS = ["rtl/models/fakeram7_256x32.sv", "rtl/models/fakeregfile_64x64.sv"]
CHAINS = {"slice": 4, "top": 20}
SLICE_CHAINS = 4
SLICES = 4


def chain_lengths(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
                raise ValueError("%s:%d cannot be read: %s" % (path, number, line.strip()))
            chain, position = int(words[0]), int(words[2])
            if position != lengths.get(chain, 0):
                raise ValueError("%s:%d chain %d skips to position %d" % (path, number, chain, position))
            lengths[chain] = position + 1
    if not lengths:
        raise ValueError("%s lists no chain" % path)
    return lengths


def expected_lengths(arguments):
    own = chain_lengths(arguments.chains)
    if arguments.level == "slice":
        return own
    inner = chain_lengths(arguments.slice_chains)
    for chain in range(SLICE_CHAINS):
        for index in range(SLICES):
            own[SLICE_CHAINS * index + chain] = inner[chain]
    return own


def cell_models(work):
    """The kit ships RVT models alone; LVT and SLVT get renamed copies."""
    files = []
    for name in CELL_FILES:
        text = (CELL_DIR / name).read_text()
        for suffix in ("R", "L", "SL"):
            path = work / "cells" / name.replace("RVT", {"R": "RVT", "L": "LVT", "SL": "SLVT"}[suffix])
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text if suffix == "R" else re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text))
            files.append(path)
    return files


def physical_models(work, netlists):
    """Empty modules for the cells that hold no logic (taps, fillers, decaps)."""
    masters = set()
    for path in netlists:
        with open(path) as handle:
            masters.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(?:R|L|SL))\s", handle.read(), re.M))
    path = work / "cells" / "physical_only.v"
    path.write_text("".join("module %s ();\nendmodule\n" % master for master in sorted(masters)))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "simulate.sh"))
    parser.add_argument("--timeout", type=float, default=1800.0)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = CHAINS[arguments.level]
    try:
        if arguments.level == "top" and not (arguments.slice_netlist and arguments.slice_chains):
            raise ValueError("the top needs --slice-netlist and --slice-chains")
        lengths = expected_lengths(arguments)
        if sorted(lengths) != list(range(chains)):
            raise ValueError("chain files give chains %s, %d wanted" % (sorted(lengths), chains))
        netlists = [arguments.netlist] + ([arguments.slice_netlist] if arguments.level == "top" else [])
        for path in netlists:
            if not Path(path).is_file():
                raise ValueError("no netlist %s" % path)
        files = cell_models(work) + [physical_models(work, netlists)]
    except (OSError, ValueError) as error:
        print("FAIL scan flush cannot start: %s" % error)
        return 1

    file_list = work / "files.f"
    lines = ["+define+SCAN_TOP"] if arguments.level == "top" else []
    lines += [str(f) for f in files] + [str(ROOT / m) for m in MACRO_MODELS]
    lines += [str(Path(n).resolve()) for n in netlists] + [str(ROOT / "tb" / "scan_flush_tb.sv")]
    file_list.write_text("\n".join(lines) + "\n")

    command = [arguments.simulator, str(file_list), "scan_flush_tb"]
    command += ["+length%d=%d" % (chain, lengths[chain]) for chain in range(chains)]
    log = work / "scan_flush.log"
    print("%s: %d chains of %s flops" % (arguments.level, chains, " ".join(str(lengths[c]) for c in range(chains))))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    cwd=ROOT)
    except subprocess.TimeoutExpired:
        print("FAIL scan flush ran past %.0f s, see %s" % (arguments.timeout, log))
        return 1
    except OSError as error:
        print("FAIL scan flush cannot run the simulator: %s" % error)
        return 1

    text = log.read_text(errors="replace")
    rows = re.findall(r"^chain\s+(\d+)\s+expected.*(PASS|FAIL)$", text, re.M)
    for line in text.splitlines():
        if line.startswith("chain ") or "SCAN FLUSH" in line:
            print(line)
    passed = (result.returncode == 0 and len(rows) == chains and all(v == "PASS" for _, v in rows)
              and "SCAN FLUSH PASS" in text)
    if not passed:
        print("FAIL scan flush (exit %d, %d of %d chain lines), see %s" % (result.returncode, len(rows), chains, log))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
