#!/usr/bin/env python3
# ============================================================================
# rc_fit.py : per-layer wire R and C fitted to extraction
# ============================================================================
"""Usage: rc_fit.py --level NAME=DIR... --platform-rc SETRC.tcl --table OUT.tcl [--weight net|length] [--vias fitted|platform]

Each DIR holds extracted.spef, nets.tsv and the part_*.spef files of one
routed level, one for each routing layer and, to fit the vias, one for each
cut layer. The exit status is 1 on an input that cannot be read or fitted.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Fit settings
# ----------------------------------------------------------------------------
# Each part estimate prices its layer at 1 kohm and 1 fF a micron, or its
# cut layer at 1 kohm a via.
PART_KOHM_PER_UM = 1.0
PART_FF_PER_UM = 1.0
PART_KOHM_PER_VIA = 1.0

MIN_LENGTH_UM = 2.0
MIN_LAYER_SHARE = 0.005
MIN_NETS = 200

# A long net carries more of a path's wire delay than a short one, so by
# default each net counts by its estimated length.
WEIGHTS = {"net": "one", "length": "its length"}
VIAS = {"fitted": "on one fitted scale", "platform": "at the platform's values"}
SPEF_UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


class FitError(Exception):
    pass


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def read_spef(path, with_design=False):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    path = Path(path)
    if not path.is_file():
        raise FitError(f"{path}: no such file")
    opener = gzip.open if path.suffix == ".gz" else open
    names = {}
    totals = {}
    c_scale = r_scale = None
    net = None
    design = None
    in_res = False
    with opener(path, "rt", errors="replace") as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*DESIGN":
                design = words[1].strip('"')
            elif key == "*C_UNIT":
                c_scale = float(words[1]) * SPEF_UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(words[1]) * SPEF_UNITS[words[2].upper()]
            elif net is None and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif key == "*D_NET":
                if c_scale is None or r_scale is None:
                    raise FitError(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                net = plain_name(names.get(words[1], words[1]))
                totals[net] = [float(words[2]) * c_scale, 0.0]
                in_res = False
            elif key == "*RES":
                in_res = True
            elif key in ("*CAP", "*CONN", "*END"):
                in_res = False
            elif in_res and len(words) >= 4:
                totals[net][1] += float(words[3]) * r_scale
    if not totals:
        raise FitError(f"{path}: no *D_NET")
    if with_design:
        if not design:
            raise FitError(f"{path}: no *DESIGN")
        return totals, design
    return totals


def plain_name(name):
    return name.replace("\\", "")


def read_nets(path):
    path = Path(path)
    if not path.is_file():
        raise FitError(f"{path}: no such file")
    nets = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["net", "type", "pins"]:
        raise FitError(f"{path}: header is not 'net type pins'")
    for line in lines[1:]:
        name, kind, pins = line.split("\t")
        nets[plain_name(name)] = (kind, int(pins))
    return nets


def read_platform_rc(path):
    """Per-micron R (kohm) and C (fF) of each layer, and R (kohm) of a via of
    each cut layer, in the platform's script."""
    base = {}
    cuts = {}
    layer_pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    via_pattern = re.compile(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)")
    for line in Path(path).read_text().splitlines():
        found = layer_pattern.search(line)
        if found:
            base[found[1]] = (float(found[2]), float(found[3]))
        found = via_pattern.search(line)
        if found:
            cuts[found[1]] = float(found[2])
    if not base:
        raise FitError(f"{path}: no set_layer_rc -layer line")
    return base, cuts


# ----------------------------------------------------------------------------
# Level data
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, name, folder, cut_names=()):
        folder = Path(folder)
        self.name = name
        self.nets = read_nets(folder / "nets.tsv")
        self.extracted, self.design = read_spef(folder / "extracted.spef", with_design=True)
        self.none = read_spef(folder / "part_none.spef")
        self.vias = read_spef(folder / "part_vias.spef")
        self.layers = {}
        self.cuts = {}
        for part in sorted(folder.glob("part_*.spef")):
            layer = part.stem[len("part_"):]
            if layer in cut_names:
                self.cuts[layer] = read_spef(part)
            elif layer not in ("none", "vias"):
                self.layers[layer] = read_spef(part)
        if not self.layers:
            raise FitError(f"{folder}: no part_LAYER.spef")
        shared = set(self.extracted) & set(self.none) & set(self.vias) & set(self.nets)
        for part in list(self.layers.values()) + list(self.cuts.values()):
            shared &= set(part)
        missing = len(self.nets) - len(shared)
        if len(shared) < MIN_NETS:
            raise FitError(f"{name}: {len(shared)} nets in every file, {missing} of nets.tsv missing")
        self.names = sorted(shared)

    def drop_unused(self, base):
        """Layers without a platform value must carry no wire."""
        for layer in list(self.layers):
            if layer in base:
                continue
            if any(self.layers[layer][net][0] > 0 for net in self.names):
                raise FitError(f"{self.name}: wire on {layer}, which the platform gives no value")
            del self.layers[layer]

    def lengths(self, layers):
        """Lengths in um that the estimate sees, for C and for R, net by net."""
        cap = np.array([[self.layers[layer][net][0] / PART_FF_PER_UM for layer in layers]
                        for net in self.names])
        res = np.array([[self.layers[layer][net][1] / (PART_KOHM_PER_UM * 1e3) for layer in layers]
                        for net in self.names])
        return cap, res

    def via_counts(self, cuts):
        """Vias of each cut layer that the estimate sees, net by net."""
        return np.rint([[self.cuts[cut][net][1] / (PART_KOHM_PER_VIA * 1e3) for cut in cuts]
                        for net in self.names])

    def column(self, table, index):
        return np.array([table[net][index] for net in self.names])

    def kinds(self):
        return [self.nets[net][0] for net in self.names], np.array([self.nets[net][1] for net in self.names])


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------
def relative_fit(lengths, offset, target, scale):
    """Non-negative per-layer values that minimize the weighted relative error."""
    weight = scale / target
    matrix = lengths * weight[:, None]
    goal = (target - offset) * weight
    active = list(range(lengths.shape[1]))
    values = np.zeros(lengths.shape[1])
    while active:
        solution, *_ = np.linalg.lstsq(matrix[:, active], goal, rcond=None)
        if np.all(solution > 0):
            values[active] = solution
            return values
        active.pop(int(np.argmin(solution)))
    raise FitError("no layer keeps a positive value")


def error_stats(estimate, target):
    error = (estimate - target) / target
    return (100 * np.median(error), 100 * np.mean(np.abs(error)), 100 * np.percentile(np.abs(error), 95))


def fit(level, base, cut_base, clock_weight=0.0, weight="length", vias="fitted"):
    layers = sorted((layer for layer in base if layer in level.layers), key=layer_order)
    cap, res = level.lengths(layers)
    kinds, pins = level.kinds()
    long_enough = (pins >= 2) & (cap.sum(axis=1) >= MIN_LENGTH_UM)
    signal = np.array([kind == "SIGNAL" for kind in kinds]) & long_enough
    clock = np.array([kind == "CLOCK" for kind in kinds]) & long_enough
    cext = level.column(level.extracted, 0)
    rext = level.column(level.extracted, 1)
    chosen = (signal | (clock & (clock_weight > 0))) & (cext > 0) & (rext > 0)
    if chosen.sum() < MIN_NETS:
        raise FitError(f"{level.name}: {chosen.sum()} signal nets to fit, {MIN_NETS} needed")

    # Layers above the highest one that carries wire are left out of the table.
    share = cap[chosen].sum(axis=0) / cap[chosen].sum()
    fitted = [index for index in range(len(layers)) if share[index] >= MIN_LAYER_SHARE]
    if not fitted:
        raise FitError(f"{level.name}: no layer carries enough wire to fit")
    keep = slice(0, max(fitted) + 1)
    layers = layers[keep]
    share = share[keep]
    data = {"cap": cap[:, keep], "res": res[:, keep],
            "c0": level.column(level.none, 0), "r0": level.column(level.vias, 1),
            "cext": cext, "rext": rext}
    cap = data["cap"]
    res = data["res"]

    res_values = np.array([base[layer][0] for layer in layers])
    cap_values = np.array([base[layer][1] for layer in layers])
    new_res = res_values.copy()
    new_cap = cap_values.copy()
    scale = np.where(clock, clock_weight, 1.0)[chosen]
    if weight == "length":
        scale = scale * cap[chosen][:, fitted].sum(axis=1)
    new_cap[fitted] = relative_fit(cap[chosen][:, fitted], data["c0"][chosen], data["cext"][chosen], scale)

    # The vias take one scale on the platform's value of every cut layer,
    # fitted with the layers' R. A value for each cut layer was tried and
    # traded the sparse upper cuts against the metals, down to nothing.
    # Cut layers without a via of the fitted nets, such as those of the
    # supply grid, keep the platform's values.
    cuts = sorted((cut for cut in cut_base if cut in level.cuts), key=layer_order)
    counts = level.via_counts(cuts) if cuts else np.zeros((len(level.names), 0))
    used = [index for index in range(len(cuts)) if counts[chosen][:, index].sum() > 0]
    cuts = [cuts[index] for index in used]
    counts = counts[:, used]
    via_values = np.array([cut_base[cut] for cut in cuts])
    new_vias = via_values.copy()
    via_scale = 1.0
    if vias == "fitted":
        if not level.cuts:
            raise FitError(f"{level.name}: no part_CUT.spef to fit the vias with")
        if not cuts:
            raise FitError(f"{level.name}: the estimate holds no via on any cut layer")
        data["r0"] = level.column(level.none, 1)
        via_res = counts @ (via_values * 1e3)
        columns = np.hstack([res[chosen][:, fitted], via_res[chosen][:, None]])
        values = relative_fit(columns, data["r0"][chosen], data["rext"][chosen], scale)
        new_res[fitted] = 1e-3 * values[:-1]
        via_scale = values[-1]
        if via_scale <= 0:
            raise FitError(f"{level.name}: the vias take no resistance in the fit")
        new_vias = via_values * via_scale
    else:
        new_res[fitted] = 1e-3 * relative_fit(res[chosen][:, fitted], data["r0"][chosen], data["rext"][chosen],
                                              scale)
    data["vias"] = counts

    return {"level": level, "layers": layers, "share": share, "fitted": fitted, "data": data,
            "chosen": chosen, "weight": weight, "base": (res_values, cap_values, via_values),
            "new": (new_res, new_cap, new_vias), "cuts": cuts, "via_scale": via_scale, "vias": vias}


def layer_order(name):
    digits = re.sub(r"\D", "", name)
    return (int(digits) if digits else 99, name)


def estimate(result, values):
    res_values, cap_values, via_values = values
    data = result["data"]
    mask = result["chosen"]
    cap = data["c0"][mask] + data["cap"][mask] @ cap_values
    res = data["r0"][mask] + data["res"][mask] @ (res_values * 1e3)
    if result["vias"] == "fitted":
        res = res + data["vias"][mask] @ (via_values * 1e3)
    return cap, res


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def write_table(path, results):
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {Path(path).name} : fitted wire R and C, generated by rc_fit.py",
        rule,
        "",
        "# Each level has its own values, fitted on its routed layout against",
        "# extraction with the platform's rules, and is picked by the name of the",
        "# loaded block. Resistance is in kohm/um, capacitance in fF/um and the",
        "# resistance of a via in kohm.",
        "",
        "switch -- [[[[ord::get_db] getChip] getBlock] getName] {",
    ]
    for result in results:
        res_values, cap_values, via_values = result["new"]
        lines.append(f"    {result['level'].design} {{")
        lines.append(f"        # {result['chosen'].sum()} nets, each weighted by {WEIGHTS[result['weight']]}, "
                     f"vias {VIAS[result['vias']]}")
        for index, layer in enumerate(result["layers"]):
            note = "" if index in result["fitted"] else "  ;# no wire to fit, platform value"
            lines.append(f"        set_layer_rc -layer {layer:<3} -resistance {res_values[index]:.5E} "
                         f"-capacitance {cap_values[index]:.5E}{note}")
        if result["vias"] == "fitted":
            for index, cut in enumerate(result["cuts"]):
                lines.append(f"        set_layer_rc -via   {cut:<3} -resistance {via_values[index]:.5E}")
        lines.append("    }")
    lines += [
        "    default {",
        '        puts "rc_table: no fitted values for this block, platform values stand"',
        "    }",
        "}",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def report(result):
    level = result["level"]
    res_base, cap_base, via_base = result["base"]
    res_new, cap_new, via_new = result["new"]
    print(f"{level.name} ({level.design}), {result['chosen'].sum()} nets, each weighted by "
          f"{WEIGHTS[result['weight']]}, vias {VIAS[result['vias']]}")
    print(f"  {'layer':<6} {'share':>6} {'r base':>10} {'r fit':>10} {'scale':>6} "
          f"{'c base':>10} {'c fit':>10} {'scale':>6}")
    for index, layer in enumerate(result["layers"]):
        if index not in result["fitted"]:
            continue
        print(f"  {layer:<6} {100 * result['share'][index]:5.1f}% {res_base[index]:10.4E} {res_new[index]:10.4E} "
              f"{res_new[index] / res_base[index]:6.3f} {cap_base[index]:10.4E} {cap_new[index]:10.4E} "
              f"{cap_new[index] / cap_base[index]:6.3f}")
    if result["vias"] == "fitted":
        print(f"  {'vias':<6} {'':>6} {'':>10} {'':>10} {result['via_scale']:6.3f}")
    print(f"  {'values':<9} {'C median':>9} {'C mean':>8} {'C p95':>8} {'R median':>9} {'R mean':>8} {'R p95':>8}")
    data = result["data"]
    for label, values in (("platform", result["base"]), ("fitted", result["new"])):
        cap, res = estimate(result, values)
        stats = error_stats(cap, data["cext"][result["chosen"]]) + error_stats(res, data["rext"][result["chosen"]])
        print(f"  {label:<9}" + "".join(f"{value:+8.1f}%" for value in stats))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DIR")
    parser.add_argument("--platform-rc", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--weight", choices=sorted(WEIGHTS), default="length",
                        help="weight of a net in the fit of its relative error")
    parser.add_argument("--vias", choices=sorted(VIAS), default="fitted",
                        help="fit one scale on the cut layers' R with the layers' R, or keep the platform's")
    parser.add_argument("--clock-weight", type=float, default=0.0,
                        help="weight of each clock net against a signal net, 0 leaves clocks out")
    args = parser.parse_args(argv)

    try:
        base, cut_base = read_platform_rc(args.platform_rc)
        levels = []
        for entry in args.level:
            if "=" not in entry:
                raise FitError(f"--level {entry}: expected NAME=DIR")
            name, folder = entry.split("=", 1)
            levels.append(Level(name, folder, cut_base))
        results = []
        for level in levels:
            level.drop_unused(base)
            results.append(fit(level, base, cut_base, args.clock_weight, args.weight, args.vias))
    except FitError as error:
        print(f"rc_fit: {error}", file=sys.stderr)
        return 1

    for result in results:
        report(result)
    write_table(args.table, results)
    print(f"wrote {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
