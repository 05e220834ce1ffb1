#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of both levels, every mode
# ============================================================================
"""Usage: flat_timing.py --top-netlist V --slice-netlist V --top-spef S --slice-spef S
                      --mode NAME=SDC... [--clocks propagated|ideal] [--out DIR]
       flat_timing.py --estimate placement|global_routing --top-odb DB --slice-odb DB
                      --mode NAME=SDC... [--out DIR]

The timer is the router, named by --router or ROUTER. With --estimate, each
level's netlist and SPEF are first written from its database, and clocks
are ideal unless told otherwise. The exit status is 1 when a slack is
negative, a mode or corner has no result, or an input is missing.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "ff")
RESULT = re.compile(r"^FLAT\s+(\S+)\s+(\S+)\s+(\S+)\s+setup_wns\s+(\S+)\s+setup_tns\s+(\S+)"
                    r"\s+hold_wns\s+(\S+)\s+hold_tns\s+(\S+)\s*$", re.M)
CLOCK = re.compile(r"^FLAT_CLOCK\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+registers\s+(\d+)\s+min\s+(\S+)\s+max\s+(\S+)"
                   r"\s+mean\s+(\S+)\s+skew\s+(\S+)\s*$", re.M)


class InputError(Exception):
    pass


def existing(path, what):
    if not path or not Path(path).is_file():
        raise InputError(f"{what}: {path or 'not given'} is not a file")
    return str(Path(path).resolve())


def parse_results(text):
    """{(mode, corner): (parasitics, setup_wns, setup_tns, hold_wns, hold_tns)}"""
    found = {}
    for mode, corner, parasitics, *numbers in RESULT.findall(text):
        found[(mode, corner)] = (parasitics, *(float(number) for number in numbers))
    return found


def parse_clocks(text):
    """[(mode, corner, clock, registers of, count, min, max, mean, skew)]"""
    return [(mode, corner, clock, group, int(count), *(float(number) for number in numbers))
            for mode, corner, clock, group, count, *numbers in CLOCK.findall(text)]


def clock_lines(clocks):
    lines = [f"{'mode':<6} {'corner':<6} {'clock':<9} {'registers of':<13} {'count':>6} {'min':>8} {'max':>8} "
             f"{'mean':>8} {'skew':>7}"]
    for mode, corner, clock, group, count, low, high, mean, skew in clocks:
        lines.append(f"{mode:<6} {corner:<6} {clock:<9} {group:<13} {count:>6} {low:8.1f} {high:8.1f} "
                     f"{mean:8.1f} {skew:7.1f}")
    return lines


def judge(results, modes):
    """Lines to print and whether every mode and corner met."""
    lines = [f"{'mode':<6} {'corner':<6} {'parasitics':<10} {'setup wns':>10} {'setup tns':>11} "
             f"{'hold wns':>10} {'hold tns':>11}  verdict"]
    passed = True
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) not in results:
                lines.append(f"{mode:<6} {corner:<6} {'-':<10} {'':>10} {'':>11} {'':>10} {'':>11}  FAIL no result")
                passed = False
                continue
            parasitics, setup_wns, setup_tns, hold_wns, hold_tns = results[(mode, corner)]
            met = setup_wns >= 0 and hold_wns >= 0
            passed &= met
            lines.append(f"{mode:<6} {corner:<6} {parasitics:<10} {setup_wns:10.1f} {setup_tns:11.1f} "
                         f"{hold_wns:10.1f} {hold_tns:11.1f}  {'met' if met else 'FAIL'}")
    return lines, passed


def run_router(router, script, environment, log, threads):
    command = shlex.split(router) + ["-threads", str(threads), "-exit", str(script)]
    with open(log, "w") as handle:
        process = subprocess.run(command, env={**os.environ, **environment},
                                 stdout=handle, stderr=subprocess.STDOUT)
    return process.returncode, Path(log).read_text(errors="replace")


def write_estimates(args, out):
    """Netlist and estimated SPEF of each level from its database."""
    jobs = {}
    for level, odb in (("top", args.top_odb), ("slice", args.slice_odb)):
        environment = {"IN_ODB": existing(odb, f"--{level}-odb"), "OUT_DIR": str(out),
                       "ESTIMATE_FROM": args.estimate,
                       "OUT_SPEF": str(out / f"{level}.spef"), "OUT_VERILOG": str(out / f"{level}.v")}
        if args.rc_table:
            environment["RC_TABLE"] = existing(args.rc_table, "--rc-table")
        if level == "top":
            environment["EXTRA_LEFS"] = args.top_extra_lefs
            environment["EXTRA_LIBS"] = args.top_extra_libs
        jobs[level] = environment
    with ThreadPoolExecutor(max_workers=2) as pool:
        done = {level: pool.submit(run_router, args.router, ROOT / "scripts" / "level_estimate.tcl",
                                   environment, out / f"estimate_{level}.log", max(1, args.threads // 2))
                for level, environment in jobs.items()}
    for level, future in done.items():
        status, text = future.result()
        if status != 0:
            raise InputError(f"estimate of {level} failed, see {out / f'estimate_{level}.log'}")
    args.top_netlist, args.slice_netlist = str(out / "top.v"), str(out / "slice.v")
    args.top_spef, args.slice_spef = str(out / "top.spef"), str(out / "slice.spef")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--router", default=os.environ.get("ROUTER", ""))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--top", default="chiffonier_mle")
    parser.add_argument("--slice", default="mle_slice")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-spef")
    parser.add_argument("--estimate", choices=("placement", "global_routing"))
    parser.add_argument("--top-odb")
    parser.add_argument("--slice-odb")
    parser.add_argument("--top-extra-lefs", default=os.environ.get("EXTRA_LEFS", ""))
    parser.add_argument("--top-extra-libs", default=os.environ.get("EXTRA_LIBS", ""))
    parser.add_argument("--rc-table")
    parser.add_argument("--clocks", choices=("propagated", "ideal"))
    parser.add_argument("--out", default="build/timing/flat")
    args = parser.parse_args(argv)

    out = Path(args.out).resolve()
    try:
        if not args.router:
            raise InputError("no router: give --router or set ROUTER")
        if not os.environ.get("TECH_DIR"):
            raise InputError("TECH_DIR is not set")
        modes = {}
        for entry in args.mode:
            name, _, sdc = entry.partition("=")
            modes[name] = existing(sdc, f"--mode {name}")
        out.mkdir(parents=True, exist_ok=True)
        if args.estimate:
            write_estimates(args, out)
        netlists = {"FLAT_TOP_NETLIST": existing(args.top_netlist, "--top-netlist"),
                    "FLAT_SLICE_NETLIST": existing(args.slice_netlist, "--slice-netlist"),
                    "FLAT_TOP_SPEF": existing(args.top_spef, "--top-spef"),
                    "FLAT_SLICE_SPEF": existing(args.slice_spef, "--slice-spef")}
    except InputError as error:
        print(f"flat_timing: {error}", file=sys.stderr)
        return 1

    clocks = args.clocks or ("ideal" if args.estimate else "propagated")
    parasitics = "estimated" if args.estimate else "extracted"
    common = {**netlists, "FLAT_TOP": args.top, "FLAT_SLICE": args.slice,
              "FLAT_PARASITICS": parasitics, "FLAT_CLOCKS": clocks}

    threads = max(1, args.threads // len(modes))
    with ThreadPoolExecutor(max_workers=len(modes)) as pool:
        futures = {mode: pool.submit(run_router, args.router, ROOT / "scripts" / "flat_timing.tcl",
                                     {**common, "FLAT_MODE": mode, "FLAT_SDC": sdc},
                                     out / f"flat_{mode}.log", threads)
                   for mode, sdc in modes.items()}
    results = {}
    clocks = []
    for mode, future in futures.items():
        status, text = future.result()
        found = parse_results(text)
        results.update(found)
        clocks += parse_clocks(text)
        if not found:
            errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
            print(f"{mode}: no result, exit {status}, see {out / f'flat_{mode}.log'}")
            for line in errors[:3]:
                print(f"  {line}")

    if parasitics == "estimated":
        print(f"ESTIMATED PARASITICS ({args.estimate}), clocks {clocks}: not a sign-off figure")
    lines, passed = judge(results, list(modes))
    print("\n".join(lines))
    if clocks:
        print("clock latency at the registers of both levels, ps")
        print("\n".join(clock_lines(clocks)))
    print("flat timing " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
