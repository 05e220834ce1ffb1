#!/usr/bin/env python3
# ============================================================================
# idle_registers.py : register groups idle in each workload phase
# ============================================================================
"""Usage: idle_registers.py monitor --slice TSV --top TSV -o MONITOR.sv
       idle_registers.py table --slice TSV --top TSV --log LOG

TSV is the per-instance power table of a sign-off run (power/instances.tsv) of
the slice and of the top. A register group is a unit's register without its
bit indices (u_ctl.challenges, g_lane[].u_lane.u_mont_mul.a_q), and the slice's
groups stand for all four slices of the top.

monitor writes a module, bound into the testbench, that counts for every group
the core cycles in which any of its bits changed, by phase of the run:
  reset   until the first command is taken
  load    challenges, high-table seeds and slice seeds, until the sequencer
          sends BUILD to the slices
  build   until the witness stream opens
  stream  until the last result has left the result port
  ring    the ring reads that close the run
A slice group counts a cycle when it changed in any of the four slices.
Registers of the ring clock are sampled on the core clock as well.

table reads the simulation log and prints the groups idle in the stream first,
by their power on the workload, and then the rest by their share of stream
cycles with a change.
"""

import argparse
import re
import sys
from collections import OrderedDict

PHASES = ("reset", "load", "build", "stream", "ring")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
INDEX = re.compile(r"\[(\d+)\]")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
BENCH = "chiffonier_mle_tb"
STEP_BUILD = 5            # STEP_BUILD in the sequencer's step_t
SAMPLE_WIDTH = 2048


class InputError(Exception):
    pass


class Group:
    def __init__(self, level, name):
        self.level = level
        self.name = name
        self.flops = 0
        self.power_mw = 0.0
        self.elements = set()


# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
def read_groups(path, level):
    groups = OrderedDict()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "total_w"):
            if column not in header:
                raise InputError("%s has no column %s" % (path, column))
        at = [header.index(column) for column in ("instance", "cell", "total_w")]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError("%s line %d has %d fields" % (path, number, len(fields)))
            name, cell, total = (fields[index] for index in at)
            if not REGISTER.match(cell):
                continue
            try:
                power = 1000.0 * float(total)
            except ValueError:
                raise InputError("%s line %d: %s is not a number" % (path, number, total))
            element, key = split_register(name)
            group = groups.setdefault(key, Group(level, key))
            group.flops += 1
            group.power_mw += power
            group.elements.add(element)
    if not groups:
        raise InputError("%s holds no register" % path)
    return groups


def split_register(instance):
    """RTL element and group of one register instance.

    A packed vector loses its bit index. An unpacked array keeps every index
    but the last, which is the bit, because the simulator cannot watch a
    whole unpacked array for a change.
    """
    name = instance.split("$", 1)[0]
    scope, _, signal = name.rpartition(".")
    base = signal.split("[", 1)[0]
    indices = INDEX.findall(signal[len(base):])
    element = base + "".join("[%s]" % index for index in indices[:-1])
    key = INDEX.sub("[]", scope + "." if scope else "") + base
    return (scope + "." if scope else "") + element, key


def all_groups(arguments):
    groups = list(read_groups(arguments.slice_table, "slice").values())
    groups += list(read_groups(arguments.top_table, "top").values())
    return groups


# ----------------------------------------------------------------------------
# Monitor
# ----------------------------------------------------------------------------
def write_monitor(groups, path):
    lines = [
        "// " + "=" * 76,
        "// power_monitor.sv : change cycles of register groups by phase",
        "// " + "=" * 76,
        "// Written by scripts/idle_registers.py monitor.",
        "",
        "module power_monitor;",
        "",
        "  localparam int GROUPS = %d;" % len(groups),
        "  localparam int PHASES = %d;" % len(PHASES),
        "  localparam int WIDTH  = %d;" % SAMPLE_WIDTH,
        "",
        "  logic [WIDTH-1:0] sample   [GROUPS];",
        "  logic [WIDTH-1:0] previous [GROUPS];",
        "  longint           changes  [GROUPS][PHASES];",
        "  longint           cycles   [PHASES];",
        "  int               phase = 0;",
        "  bit               session_seen = 1'b0;",
        "",
    ]

    # Group values
    # Values are compared from one clock edge to the next. An event control
    # would also see the zero-time steps of a register that is assigned a
    # default and then its value in the same block.
    lines.append("  always @(posedge %s.core_clk) begin" % BENCH)
    for number, group in enumerate(groups):
        scopes = ["%s.dut.%s." % (BENCH, s) for s in SLICES] if group.level == "slice" else ["%s.dut." % BENCH]
        references = ["%s%s" % (scope, element) for scope in scopes for element in sorted(group.elements)]
        value = "{%s}" % ",\n        ".join(references)
        lines.append("    // %s %s" % (group.level, group.name))
        lines.append("    if ($bits(%s) > WIDTH)" % value)
        lines.append('      $fatal(1, "POWER-GROUP %s is wider than the sample");' % group.name)
        lines.append("    sample[%d] = WIDTH'(%s);" % (number, value))
    lines.append("")

    # Phases and counts
    sequencer = "%s.dut.u_sequencer" % BENCH
    lines += [
        "    if (phase == 0 && %s.cmd_valid && %s.cmd_ready === 1'b1)" % (BENCH, BENCH),
        "      phase = 1;",
        "    if (phase == 1 && %s.step == %d)" % (sequencer, STEP_BUILD),
        "      phase = 2;",
        "    if (phase == 2 && %s.stream_open === 1'b1)" % sequencer,
        "      phase = 3;",
        "    if (%s.session_open === 1'b1)" % sequencer,
        "      session_seen = 1'b1;",
        "    if (phase == 3 && session_seen && %s.session_open === 1'b0)" % sequencer,
        "      phase = 4;",
        "    cycles[phase]++;",
        "    for (int g = 0; g < GROUPS; g++) begin",
        "      if (cycles[0] > 1 && sample[g] !== previous[g])",
        "        changes[g][phase]++;",
        "      previous[g] = sample[g];",
        "    end",
        "  end",
        "",
    ]

    # Results
    lines.append("  final begin")
    lines.append('    $display("POWER-PHASES %s");' % " ".join(PHASES))
    lines.append('    $display("POWER-CYCLES %s", %s);' % (" ".join(["%0d"] * len(PHASES)),
                                                         ", ".join("cycles[%d]" % p for p in range(len(PHASES)))))
    for number, group in enumerate(groups):
        lines.append('    $display("POWER-GROUP %s %s %s", %s);'
                     % (group.level, group.name, " ".join(["%0d"] * len(PHASES)),
                        ", ".join("changes[%d][%d]" % (number, p) for p in range(len(PHASES)))))
    lines += [
        "  end",
        "",
        "endmodule",
        "",
        "bind %s power_monitor u_power_monitor ();" % BENCH,
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_log(path, groups):
    cycles = None
    counts = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "POWER-PHASES" and tuple(words[1:]) != PHASES:
                raise InputError("%s names the phases %s" % (path, " ".join(words[1:])))
            if words[0] == "POWER-CYCLES":
                cycles = [int(word) for word in words[1:]]
            elif words[0] == "POWER-GROUP":
                counts[(words[1], words[2])] = [int(word) for word in words[3:]]
            elif line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        raise InputError("%s has no BENCH PASS" % path)
    if cycles is None or len(cycles) != len(PHASES):
        raise InputError("%s has no phase cycle counts" % path)
    if any(count == 0 for count in cycles[1:]):
        raise InputError("%s: a phase has no cycles (%s)" % (path, " ".join(map(str, cycles))))
    missing = [g.name for g in groups if (g.level, g.name) not in counts]
    if missing:
        raise InputError("%s has no count for %s" % (path, ", ".join(missing[:5])))
    return cycles, counts


def print_table(groups, cycles, counts, arguments):
    stream = PHASES.index("stream")
    rows = []
    for group in groups:
        copies = len(SLICES) if group.level == "slice" else 1
        changes = counts[(group.level, group.name)]
        rows.append((group, copies, changes, group.power_mw * copies))
    idle = sorted((r for r in rows if r[2][stream] == 0), key=lambda r: -r[3])
    busy = sorted((r for r in rows if r[2][stream] > 0), key=lambda r: (r[2][stream], -r[3]))

    print("Generated by scripts/idle_registers.py table, do not edit.")
    print("%-10s %s" % ("slice", arguments.slice_table))
    print("%-10s %s" % ("top", arguments.top_table))
    print("%-10s %s" % ("run", arguments.log))
    print()
    print("Core cycles by phase: %s" % ", ".join("%s %d" % item for item in zip(PHASES, cycles)))
    print("A phase column gives the cycles in which any bit of the group changed. The")
    print("slice's groups count for its four instances (flops and unit mW four times).")
    print()
    header = "%4s  %-5s  %-44s %6s %9s %9s  %s" % (
        "rank", "level", "register group", "flops", "mW", "unit mW",
        " ".join("%8s" % phase for phase in PHASES)) + "  stream %"
    total_idle = sum(r[3] for r in idle)
    total_all = sum(r[3] for r in rows)
    for title, block, start in (("Idle while streaming", idle, 1), ("Changing while streaming", busy, len(idle) + 1)):
        print("%s (%d groups, %.3f mW of the unit's %.3f mW of registers)"
              % (title, len(block), sum(r[3] for r in block), total_all))
        print(header)
        print("-" * len(header))
        for rank, (group, copies, changes, unit_mw) in enumerate(block, start):
            print("%4d  %-5s  %-44s %6d %9.3f %9.3f  %s %8.1f" % (
                rank, group.level, group.name, group.flops * copies, group.power_mw, unit_mw,
                " ".join("%8d" % count for count in changes), 100.0 * changes[stream] / cycles[stream]))
        print()
    print("registers idle while streaming: %d of %d flops, %.3f of %.3f mW" % (
        sum(r[0].flops * r[1] for r in idle), sum(r[0].flops * r[1] for r in rows), total_idle, total_all))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("monitor", "table"))
    parser.add_argument("--slice", required=True, dest="slice_table")
    parser.add_argument("--top", required=True, dest="top_table")
    parser.add_argument("-o", "--output")
    parser.add_argument("--log")
    arguments = parser.parse_args()

    try:
        groups = all_groups(arguments)
        if arguments.action == "monitor":
            if not arguments.output:
                raise InputError("monitor needs -o")
            write_monitor(groups, arguments.output)
            print("%d register groups written to %s" % (len(groups), arguments.output))
            return 0
        if not arguments.log:
            raise InputError("table needs --log")
        cycles, counts = read_log(arguments.log, groups)
    except (OSError, InputError) as error:
        print("FAIL %s" % error)
        return 1
    print_table(groups, cycles, counts, arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
