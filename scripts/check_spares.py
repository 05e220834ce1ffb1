#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare clusters, ties, reach and clocking
# ============================================================================
"""Usage: check_spares.py LEVEL --spares TSV --cells TSV --areas TSV --chains FILE --stage STAGE
                        [--change FILE ...] [--lost TSV]

The tables are those that spare_report.tcl writes from one database.
STAGE place checks the spare flops' clock on the port net, any later stage
checks it on a built leaf of the tree. A level made by the metal-only
change stage is checked with the change files that made it: the spares of
their take lines must be in use, and no other spare may be.
"""

import argparse
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Cluster and reach
# ----------------------------------------------------------------------------
KINDS = {
    "tiea": "TIELOx1_ASAP7_75t_R",
    "nand": "NAND2x1_ASAP7_75t_R",
    "nor": "NOR2x1_ASAP7_75t_R",
    "aoi": "AOI22x1_ASAP7_75t_R",
    "tieb": "TIELOx1_ASAP7_75t_R",
    "xor": "XOR2x1_ASAP7_75t_R",
    "inv0": "INVx1_ASAP7_75t_R",
    "inv1": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
}
TIES = ("tiea", "tieb")
TIE_NET = {"tiea": "low_a", "tieb": "low_b"}
TIE_OF = {"nand": "tiea", "nor": "tiea", "aoi": "tiea",
          "xor": "tieb", "inv0": "tieb", "inv1": "tieb", "buf": "tieb", "flop": "tieb"}
FLOP_FREE_PINS = ("CLK", "SE", "SI")
DOMAINS = {"core": "core_clk", "ring": "ring_clk"}
REACH = {"mle_slice": 20.0, "chiffonier_mle": 30.0}
CHANNEL_CLEARANCE = 2.0
SCAN_ENABLE = "scan_en"
LEAF_DRIVERS = ("BUF", "INV", "CKINV")
BESIDE = [("u_sequencer", "core"), ("u_core_regs", "core"), ("u_result_port", "core"), ("u_ring_node", "ring")]

SPARE_COLUMNS = ["instance", "domain", "cluster", "kind", "master", "x", "y", "x0", "y0", "x1", "y1",
                 "orient", "dont_touch", "inputs", "outputs", "clock_net", "clock_driver", "clock_root",
                 "clock_gates", "clock_path", "se_net", "se_root", "si_net", "si_driver", "input_masters"]
CELL_COLUMNS = ["name", "master", "x", "y", "domains", "register", "excepted"]
AREA_FIELDS = {"design": 1, "database": 1, "core": 4, "registers": 1, "untraced": 1, "clock": 2,
               "bank": 5, "bank_band": 4, "channel": 4, "slice": 5, "slices": 2, "vertical_channel": 2}
AREA_REQUIRED = {"mle_slice": ["bank_band"], "chiffonier_mle": ["channel", "slices", "vertical_channel"]}
CHANGE_WORDS = {"take": 2, "connect": 4, "layers": 3}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def read_table(path, columns, failures):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.append("cannot read %s (%s)" % (path, error.strerror))
        return None
    if not lines or lines[0].split("\t") != columns:
        failures.append("%s: header missing or wrong" % path)
        return None
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            failures.append("%s:%d: unparsed line" % (path, number))
            continue
        rows.append(dict(zip(columns, fields)))
    return rows


def read_areas(path, failures):
    areas = defaultdict(list)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.append("cannot read %s (%s)" % (path, error.strerror))
        return None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in AREA_FIELDS or len(fields) != AREA_FIELDS[fields[0]] + 1:
            failures.append("%s:%d: unparsed line" % (path, number))
            continue
        areas[fields[0]].append(fields[1:])
    for key in ("design", "core", "registers", "untraced", "clock"):
        if key not in areas:
            failures.append("%s: no %s line" % (path, key))
            return None
    design = areas["design"][0][0]
    if design not in REACH:
        failures.append("%s: unknown design %s" % (path, design))
        return None
    for key in AREA_REQUIRED[design]:
        if key not in areas:
            failures.append("%s: no %s line" % (path, key))
            return None
    return areas


def read_chains(path, failures):
    chains = defaultdict(list)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        failures.append("cannot read %s (%s)" % (path, error.strerror))
        return None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            failures.append("%s:%d: unparsed line" % (path, number))
            continue
        chains[fields[3].replace("\\", "")].append((int(fields[0]), fields[1], int(fields[2])))
    if not chains:
        failures.append("%s: no chain entries" % path)
    return chains


def read_changes(paths, failures):
    """Spares of the take lines, each with the file and line that takes it"""
    taken = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            failures.append("cannot read %s (%s)" % (path, error.strerror))
            continue
        count = 0
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if CHANGE_WORDS.get(words[0]) != len(words):
                failures.append("%s:%d: cannot read '%s'" % (path, number, line))
                continue
            if words[0] != "take":
                continue
            count += 1
            place = "%s:%d" % (path, number)
            if words[1] in taken:
                failures.append("%s: taken at %s and again at %s" % (words[1], taken[words[1]], place))
                continue
            taken[words[1]] = place
        if not count:
            failures.append("%s: no take lines" % path)
    return taken


def number(row, key, path, failures):
    try:
        return float(row[key])
    except ValueError:
        failures.append("%s: %s of %s is not a number" % (path, key, row.get("instance", row.get("name"))))
        return None


def pins(field):
    """'pin|net|other pin|net|other' as a list of triples"""
    if field == "":
        return []
    result = []
    for entry in field.split(" "):
        parts = entry.split("|")
        if len(parts) != 3:
            return None
        result.append(tuple(parts))
    return result


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Use
# ----------------------------------------------------------------------------
def sources(spare):
    """Master of each input's driver, by pin"""
    result = {}
    for entry in spare["input_masters"].split(" ") if spare["input_masters"] else []:
        pin, _, master = entry.partition("|")
        result[pin] = master
    return result


def is_tie(master):
    return master.startswith("TIE")


def signs_of_use(spare):
    """What shows a spare in use: a driven input off the ties, or a load
    outside its cluster. An open input alone is a fault, not a use."""
    kind = spare["kind"]
    prefix = "spare_%s_%s_" % (spare["domain"], spare["cluster"])
    inputs = pins(spare["inputs"]) or []
    outputs = pins(spare["outputs"]) or []
    masters = sources(spare)
    signs = []
    if kind in TIES:
        for pin, net, loads in outputs:
            foreign = [load for load in loads.split(",") if load != "-" and not load.startswith(prefix)]
            if foreign:
                signs.append("%s drives %s" % (net, foreign[0]))
        return signs
    for pin, net, driver in inputs:
        if kind == "flop" and pin in FLOP_FREE_PINS:
            continue
        master = masters.get(pin, "-")
        if net != "-" and master != "-" and not is_tie(master):
            signs.append("%s on %s from %s" % (pin, net, driver))
    if kind != "flop":
        for pin, net, loads in outputs:
            if loads != "-":
                signs.append("%s drives %s" % (pin, loads.split(",")[0]))
    return signs


def check_used(spare, failures):
    """A spare that a change takes: every input off the ties and driven,
    and its output loaded, or for the flop its D"""
    name, kind = spare["instance"], spare["kind"]
    inputs = pins(spare["inputs"])
    outputs = pins(spare["outputs"])
    if inputs is None or outputs is None:
        failures.append("%s: unparsed pin list" % name)
        return
    masters = sources(spare)
    if kind in TIES:
        if not signs_of_use(spare):
            failures.append("%s: taken, but its tie net drives only its own cluster" % name)
        return
    for pin, net, driver in inputs:
        if kind == "flop" and pin in FLOP_FREE_PINS:
            continue
        master = masters.get(pin, "-")
        if net == "-" or master == "-":
            failures.append("%s/%s: taken, input open or undriven" % (name, pin))
        elif is_tie(master):
            failures.append("%s/%s: taken, still on tie net %s" % (name, pin, net))
    if kind != "flop":
        for pin, net, loads in outputs:
            if net == "-":
                failures.append("%s/%s: taken, output open" % (name, pin))
            elif loads == "-":
                failures.append("%s/%s: taken, output %s has no load" % (name, pin, net))


def output_summary(spare):
    outputs = pins(spare["outputs"]) or []
    if spare["kind"] in TIES or not outputs:
        return "-"
    pin, net, loads = outputs[0]
    return "%s, %d" % (net, 0 if loads == "-" else len(loads.split(",")))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_cluster_cells(spares, used, failures):
    clusters = defaultdict(dict)
    for spare in spares:
        name = spare["instance"]
        domain, cluster, kind = spare["domain"], spare["cluster"], spare["kind"]
        if domain not in DOMAINS or kind not in KINDS or len(cluster) != 2 or not cluster.isdigit() \
                or name != "spare_%s_%s_%s" % (domain, cluster, kind):
            failures.append("%s: name not of the form spare_<domain>_<NN>_<kind>" % name)
            continue
        clusters[(domain, cluster)][kind] = spare
        if spare["master"] != KINDS[kind]:
            failures.append("%s: master %s, expected %s" % (name, spare["master"], KINDS[kind]))
        expected = "0" if kind == "flop" else "1"
        if name not in used and spare["dont_touch"] != expected:
            failures.append("%s: dont_touch %s, expected %s" % (name, spare["dont_touch"], expected))

    for (domain, cluster), members in sorted(clusters.items()):
        missing = [kind for kind in KINDS if kind not in members]
        if missing:
            failures.append("spare_%s_%s: incomplete, no %s" % (domain, cluster, " ".join(missing)))
    for domain in DOMAINS:
        numbers = sorted(int(cluster) for (name, cluster) in clusters if name == domain)
        if numbers and numbers != list(range(len(numbers))):
            absent = sorted(set(range(numbers[-1] + 1)) - set(numbers))
            failures.append("%s clusters not numbered from 00 without gaps, absent %s"
                         % (domain, " ".join("%02d" % n for n in absent)))
    return clusters


def check_connections(spares, used, stage, clock_ports, chains, failures):
    tally = defaultdict(int)
    leaves = defaultdict(set)
    chain_ids = defaultdict(set)
    for spare in spares:
        name, kind = spare["instance"], spare["kind"]
        if spare["domain"] not in DOMAINS or kind not in KINDS:
            continue
        prefix = "spare_%s_%s_" % (spare["domain"], spare["cluster"])
        inputs = pins(spare["inputs"])
        outputs = pins(spare["outputs"])
        if inputs is None or outputs is None:
            failures.append("%s: unparsed pin list" % name)
            continue

        # Ties
        if kind in TIES and name not in used:
            if inputs:
                failures.append("%s: tie with inputs" % name)
            for pin, net, loads in outputs:
                if net != prefix + TIE_NET[kind]:
                    failures.append("%s: output net %s, expected %s" % (name, net, prefix + TIE_NET[kind]))
        elif kind not in TIES and name not in used:
            tie = prefix + TIE_OF[kind]
            tied = [entry for entry in inputs if not (kind == "flop" and entry[0] in FLOP_FREE_PINS)]
            if not tied:
                failures.append("%s: no input pins" % name)
            for pin, net, driver in tied:
                tally["inputs"] += 1
                if net == "-":
                    failures.append("%s/%s: open input" % (name, pin))
                elif driver.rsplit("/", 1)[0] != tie or net != prefix + TIE_NET[TIE_OF[kind]]:
                    failures.append("%s/%s: on %s driven by %s, expected tie %s" % (name, pin, net, driver, tie))
                else:
                    tally["tied"] += 1

        # Open outputs
        if kind not in TIES and kind != "flop" and name not in used:
            for pin, net, loads in outputs:
                tally["outputs"] += 1
                if loads != "-":
                    failures.append("%s/%s: output drives %s" % (name, pin, loads))
                else:
                    tally["open"] += 1

        # A taken flop keeps its clock and scan pins, so every flop is checked below
        if kind != "flop":
            continue
        tally["flops"] += 1
        port = clock_ports.get(spare["domain"])
        if port is None:
            failures.append("%s: level has no clock %s" % (name, DOMAINS[spare["domain"]]))
            continue

        # Clock
        if spare["clock_root"] != port:
            failures.append("%s: CLK on %s traces to %s, expected %s"
                         % (name, spare["clock_net"], spare["clock_root"], port))
        if spare["clock_gates"] != "0":
            failures.append("%s: CLK passes %s clock gates" % (name, spare["clock_gates"]))
        if stage != "place":
            path = spare["clock_path"].split(" ") if spare["clock_path"] != "-" else []
            leaf = path[0].rsplit(":", 1)[-1] if path else ""
            leaves[port].add(leaf.split("_ASAP7")[0] or "-")
            if not leaf.startswith(LEAF_DRIVERS):
                failures.append("%s: CLK on %s not driven by a tree buffer or inverter (driver %s)"
                             % (name, spare["clock_net"], spare["clock_driver"]))

        # Scan
        if spare["se_root"] != SCAN_ENABLE:
            failures.append("%s: SE on %s traces to %s, expected %s" % (name, spare["se_net"], spare["se_root"], SCAN_ENABLE))
        if spare["si_net"] == "-" or spare["si_driver"] == "-":
            failures.append("%s: SI open or undriven" % name)
        places = chains.get(name, [])
        if len(places) != 1:
            failures.append("%s: %d entries in the chain file" % (name, len(places)))
        elif places[0][1] != port:
            failures.append("%s: in chain %d under %s, expected %s" % (name, places[0][0], places[0][1], port))
        else:
            chain_ids[port].add(places[0][0])

    present = {spare["instance"] for spare in spares}
    for name in chains:
        if name.startswith("spare_") and name not in present:
            failures.append("%s: in the chain file but not in the database" % name)
    return tally, leaves, chain_ids


def nearest(x, y, places):
    return min((abs(x - px) + abs(y - py) for px, py in places), default=float("inf"))


def distances(cells, spares_of, base_of, domain_clock, reach):
    """Worst distance to the nearest spare of each kind, per domain, over
    spares_of. Counted cells beyond the reach of base_of fail, and those
    within it but beyond that of spares_of have lost their reach."""
    results = []
    for domain, clock in domain_clock.items():
        members = [cell for cell in cells if clock in cell["domains"]]
        if not members:
            continue
        for kind in KINDS:
            places = spares_of.get((domain, kind), [])
            base_places = base_of.get((domain, kind), [])
            whole = base_places == places
            counted = {"cells": 0, "beyond": 0, "worst": 0.0, "cell": "-",
                       "failing": 0, "base_worst": 0.0, "base_cell": "-", "lost": []}
            excepted = {"cells": 0, "beyond": 0, "worst": 0.0, "cell": "-"}
            for cell in members:
                x, y = cell["x"], cell["y"]
                distance = nearest(x, y, places)
                bucket = excepted if cell["excepted"] else counted
                bucket["cells"] += 1
                bucket["beyond"] += distance > reach
                if distance > bucket["worst"] or bucket["cell"] == "-":
                    bucket.update(worst=distance, cell=cell["name"], x=x, y=y)
                if cell["excepted"]:
                    continue
                base = distance if whole else nearest(x, y, base_places)
                if base > reach:
                    counted["failing"] += 1
                elif distance > reach:
                    counted["lost"].append((distance, cell["name"], x, y, base))
                if base > counted["base_worst"] or counted["base_cell"] == "-":
                    counted.update(base_worst=base, base_cell=cell["name"], base_x=x, base_y=y)
            results.append((clock, kind, counted, excepted))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--areas", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--stage", required=True, choices=["place", "cts", "route", "final"])
    parser.add_argument("--change", action="append", default=[], metavar="FILE",
                        help="change file whose take lines name spares in use, once for each file")
    parser.add_argument("--lost", metavar="TSV", help="table of the cells that the spares in use leave beyond the reach")
    args = parser.parse_args()
    failures = []
    taken = read_changes(args.change, failures)

    areas = read_areas(args.areas, failures)
    spare_rows = read_table(args.spares, SPARE_COLUMNS, failures)
    cell_rows = read_table(args.cells, CELL_COLUMNS, failures)
    chains = read_chains(args.chains, failures)
    if areas is None or spare_rows is None or cell_rows is None or chains is None:
        return report(args.level, failures)

    design = areas["design"][0][0]
    reach = REACH[design]
    clocks = [clock for clock, registers in areas["clock"]]
    clock_ports = {domain: clock for domain, clock in DOMAINS.items() if clock in clocks}
    print("spare check %s: %s at %s, %s" % (args.level, design, args.stage, areas["database"][0][0]
                                             if "database" in areas else "-"))
    for clock in clocks:
        if clock not in DOMAINS.values():
            failures.append("clock %s has no spare domain" % clock)
    if areas["untraced"][0][0] != "0":
        failures.append("%s registers whose clock reaches no port" % areas["untraced"][0][0])

    # Numbers
    spares = []
    for row in spare_rows:
        values = [number(row, key, args.spares, failures) for key in ("x", "y", "x0", "y0", "x1", "y1")]
        if None in values:
            continue
        row["x"], row["y"] = values[:2]
        row["box"] = tuple(values[2:])
        spares.append(row)
    cells = []
    for row in cell_rows:
        x, y = number(row, "x", args.cells, failures), number(row, "y", args.cells, failures)
        if x is None or y is None or row["register"] not in "01" or row["excepted"] not in "01" \
                or not row["domains"] or any(clock not in clocks for clock in row["domains"].split(",")):
            failures.append("%s: bad row for %s" % (args.cells, row["name"]))
            continue
        cells.append({"name": row["name"], "x": x, "y": y, "domains": row["domains"].split(","),
                      "register": row["register"] == "1", "excepted": row["excepted"] == "1"})
    if not cells:
        failures.append("%s: no logic cells" % args.cells)

    # Spares in use, taken by a change file or found so
    present = {spare["instance"] for spare in spares}
    for name, place in sorted(taken.items()):
        if name not in present:
            failures.append("%s: taken at %s, not in the database" % (name, place))
    used = {}
    for spare in spares:
        name = spare["instance"]
        if spare["domain"] not in DOMAINS or spare["kind"] not in KINDS:
            continue
        if name in taken:
            check_used(spare, failures)
            used[name] = taken[name]
            continue
        signs = signs_of_use(spare)
        if signs:
            failures.append("%s: in use (%s) but taken in no change file" % (name, signs[0]))
            used[name] = "no change file"

    clusters = check_cluster_cells(spares, used, failures)
    if not clusters:
        failures.append("no spare clusters in the database")
        return report(args.level, failures)
    tally, leaves, chain_ids = check_connections(spares, used, args.stage, clock_ports, chains, failures)

    # Areas closed to spares, and regions for the counts
    if design == "mle_slice":
        band = tuple(float(value) for value in areas["bank_band"][0])
        closed = ("bank band", band)

        def region_of(spare):
            return "bank band" if overlaps(spare["box"], band) else "logic"
        regions = ["logic", "bank band"]
    else:
        channel = tuple(float(value) for value in areas["channel"][0])
        zone = grown(channel, CHANNEL_CLEARANCE)
        closed = ("centre channel zone", zone)
        west, east = (float(value) for value in areas["slices"][0])
        gap_west, gap_east = (float(value) for value in areas["vertical_channel"][0])

        def region_of(spare):
            if overlaps(spare["box"], zone):
                return "centre channel"
            if spare["x"] < west:
                return "west band"
            if spare["x"] > east:
                return "east band"
            if gap_west <= spare["x"] <= gap_east:
                return "vertical channel"
            return "other"
        regions = ["west band", "east band", "vertical channel", "centre channel", "other"]

    counts = defaultdict(int)
    for spare in spares:
        if spare["domain"] in DOMAINS and spare["kind"] in KINDS:
            region = region_of(spare)
            counts[(region, spare["domain"], spare["kind"])] += 1
            if overlaps(spare["box"], closed[1]):
                failures.append("%s: in the %s at %.2f %.2f" % (spare["instance"], closed[0], spare["x"], spare["y"]))
    for domain, port in DOMAINS.items():
        if any(d == domain for d, cluster in clusters) and domain not in clock_ports:
            failures.append("%s clusters in a level without %s" % (domain, port))

    print()
    print("Spare cells by region (clusters %s)" % ", ".join(
        "%s %d" % (domain, sum(1 for d, c in clusters if d == domain)) for domain in DOMAINS))
    print("%-18s %-6s %s" % ("region", "domain", " ".join("%5s" % kind for kind in KINDS)))
    for region in regions:
        for domain in DOMAINS:
            row = [counts[(region, domain, kind)] for kind in KINDS]
            if any(row) or (domain in clock_ports and region in ("logic", "west band", "east band", "vertical channel")):
                print("%-18s %-6s %s" % (region, domain, " ".join("%5d" % n for n in row)))

    print()
    print("%s on their cluster's tie: %d of %d. Open outputs: %d of %d." % (
        "Inputs of the unused spares" if used else "Inputs", tally["tied"], tally["inputs"], tally["open"], tally["outputs"]))
    for domain, port in sorted(clock_ports.items()):
        flops = sum(1 for spare in spares if spare["kind"] == "flop" and spare["domain"] == domain)
        drivers = ", ".join(sorted(leaves.get(port, []))) if args.stage != "place" else "not checked at place"
        chain_list = " ".join(str(chain) for chain in sorted(chain_ids.get(port, []))) or "none"
        print("Spare flops of %s: %d, leaf drivers %s, chains %s." % (port, flops, drivers, chain_list))

    # Used list
    if used:
        by_name = {spare["instance"]: spare for spare in spares}
        files = sorted({place.rsplit(":", 1)[0] for place in used.values() if place != "no change file"})
        print()
        count = len({(by_name[name]["domain"], by_name[name]["cluster"]) for name in used})
        print("Spares in use: %d in %d %s, taken in %s" % (
            len(used), count, "cluster" if count == 1 else "clusters", ", ".join(files) if files else "no change file"))
        print("%-20s %-6s %-7s %-5s %8s %8s  %-16s %-28s %s" % (
            "spare", "domain", "cluster", "kind", "x", "y", "region", "output, loads", "taken at"))
        for name in sorted(used):
            spare = by_name[name]
            print("%-20s %-6s %-7s %-5s %8.3f %8.3f  %-16s %-28s %s" % (
                name, spare["domain"], spare["cluster"], spare["kind"], spare["x"], spare["y"],
                region_of(spare), output_summary(spare), used[name]))

    # Reach
    spares_of = defaultdict(list)
    base_of = defaultdict(list)
    for spare in spares:
        if spare["domain"] in DOMAINS and spare["kind"] in KINDS and not overlaps(spare["box"], closed[1]):
            base_of[(spare["domain"], spare["kind"])].append((spare["x"], spare["y"]))
            if spare["instance"] not in used:
                spares_of[(spare["domain"], spare["kind"])].append((spare["x"], spare["y"]))
    results = distances(cells, spares_of, base_of, clock_ports, reach)
    print()
    print("Distance to the nearest %sspare of each kind, reach %.0f um (Manhattan between centres)" % (
        "unused " if used else "", reach))
    print("%-9s %-5s %6s %6s %7s  %-40s %8s %6s %7s  %s" % (
        "domain", "kind", "cells", "beyond", "worst", "cell", "excepted", "beyond", "worst", "cell"))
    for clock, kind, counted, excepted in results:
        print("%-9s %-5s %6d %6d %7.2f  %-40s %8d %6d %7.2f  %s" % (
            clock, kind, counted["cells"], counted["beyond"], counted["worst"], counted["cell"][:40],
            excepted["cells"], excepted["beyond"], excepted["worst"], excepted["cell"]))
        if counted["failing"]:
            failures.append("%s %s: %d cells beyond reach, worst %s at %.2f %.2f, %.2f um from the nearest %s spare" % (
                clock, kind, counted["failing"], counted["base_cell"], counted["base_x"], counted["base_y"],
                counted["base_worst"], kind))

    # Reach lost to the spares in use
    rows = []
    if used:
        print()
        print("Reach lost to the spares in use. These cells lie within the reach of the base's spares and")
        print("are stated, not failed, because a metal-only change cannot add spares. A cell beyond the")
        print("reach of every spare of the base fails as on an unchanged level.")
        for clock, kind, counted, excepted in results:
            lost = sorted(counted["lost"], reverse=True)
            if not lost:
                continue
            domain = [name for name, port in DOMAINS.items() if port == clock][0]
            takers = [spare for spare in spares if spare["instance"] in used
                      and spare["domain"] == domain and spare["kind"] == kind]
            if not rows:
                print("%-9s %-5s %6s %7s  %-40s %s" % ("domain", "kind", "cells", "worst", "cell", "given up by, cells"))
            given = defaultdict(int)
            for distance, name, x, y, base in lost:
                taker = min(takers, key=lambda spare: abs(x - spare["x"]) + abs(y - spare["y"]))
                given[taker["instance"]] += 1
                rows.append((clock, kind, name, x, y, distance, base, taker["instance"]))
            print("%-9s %-5s %6d %7.2f  %-40s %s" % (clock, kind, len(lost), lost[0][0], lost[0][1][:40],
                  ", ".join("%s %d" % item for item in sorted(given.items()))))
        if not rows:
            print("none, every counted cell keeps a spare of each kind within the reach")
    if args.lost:
        with open(args.lost, "w") as handle:
            handle.write("domain\tkind\tcell\tx\ty\tunused\tbase\tgiven_up_by\n")
            for clock, kind, name, x, y, distance, base, taker in rows:
                handle.write("%s\t%s\t%s\t%.3f\t%.3f\t%.2f\t%.2f\t%s\n" % (clock, kind, name, x, y, distance, base, taker))

    # Clusters beside the named units
    if design == "chiffonier_mle":
        centres = defaultdict(list)
        for spare in spares:
            if spare["domain"] in DOMAINS:
                centres[(spare["domain"], spare["cluster"])].append((spare["x"], spare["y"]))
        print()
        for unit, domain in BESIDE:
            registers = [(cell["x"], cell["y"]) for cell in cells if cell["register"] and cell["name"].startswith(unit)]
            if not registers:
                failures.append("no registers of %s" % unit)
                continue
            beside = 0
            for (cluster_domain, cluster), places in centres.items():
                if cluster_domain != domain:
                    continue
                cx = sum(x for x, y in places) / len(places)
                cy = sum(y for x, y in places) / len(places)
                if any(abs(cx - x) + abs(cy - y) <= reach for x, y in registers):
                    beside += 1
            print("%-14s %4d registers, %2d %s clusters within %.0f um" % (unit, len(registers), beside, domain, reach))

    return report(args.level, failures)


def report(level, failures):
    print()
    if not failures:
        print("spare check PASS (%s)" % level)
        return 0
    shown = 40
    for text in failures[:shown]:
        print("  " + text)
    if len(failures) > shown:
        print("  ... %d more" % (len(failures) - shown))
    print("spare check FAIL (%s): %d %s" % (level, len(failures), "reason" if len(failures) == 1 else "reasons"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
