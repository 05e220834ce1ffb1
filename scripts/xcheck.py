#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state run of the RTL top from an unknown start
# ============================================================================
"""Usage: xcheck.py --work DIR [--design JSON] [--models DIR] [--bench FILE]
       [--seeds N...] [--simulator CMD] [--timeout S]

Every register and memory starts unknown. The bench fails on an unknown
wit_ready, cmd_ready, res_valid, ring_in_ready or ring_out_valid once a
reset has acted.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=str(ROOT / "designs" / "chiffonier_mle.json"))
    parser.add_argument("--models", default=str(ROOT / "rtl" / "models"))
    parser.add_argument("--bench", default=str(ROOT / "tb" / "xcheck_tb.sv"))
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "simulate.sh"))
    parser.add_argument("--timeout", type=float, default=600.0)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(arguments.design).read_text())
        models = sorted(Path(arguments.models).resolve().glob("*.sv"))
        if not models:
            raise ValueError("no memory models in %s" % arguments.models)
        sources = models + [ROOT / f for f in design["files"]] + [Path(arguments.bench).resolve()]
        missing = [str(s) for s in sources if not s.is_file()]
        if missing:
            raise ValueError("missing %s" % ", ".join(missing))
    except (OSError, ValueError, KeyError) as error:
        print("FAIL X check cannot start: %s" % error)
        return 1

    file_list = work / "files.f"
    file_list.write_text("".join("%s\n" % s for s in sources))

    failures = 0
    for seed in arguments.seeds:
        log = work / ("xcheck_seed%d.log" % seed)
        try:
            with open(log, "w") as handle:
                result = subprocess.run([arguments.simulator, str(file_list), "xcheck_tb"], stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=arguments.timeout, cwd=ROOT,
                                        env=dict(os.environ, SIM_SEED=str(seed)))
            text = log.read_text(errors="replace")
        except subprocess.TimeoutExpired:
            print("FAIL seed %d ran past %.0f s, see %s" % (seed, arguments.timeout, log))
            failures += 1
            continue
        except OSError as error:
            print("FAIL seed %d cannot run the simulator: %s" % (seed, error))
            failures += 1
            continue

        for line in text.splitlines():
            if re.search(r"unknown (core|ring) output|XCHECK", line):
                print("seed %d: %s" % (seed, line.strip()))
        if result.returncode != 0 or "XCHECK PASS" not in text:
            print("FAIL seed %d (exit %d), see %s" % (seed, result.returncode, log))
            failures += 1

    print("X check %s (%d seeds)" % ("FAIL" if failures else "PASS", len(arguments.seeds)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
