#!/usr/bin/env python3
# ============================================================================
# setup.py : ASAP7 cell lists, threshold set and routing layers
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Choices
# ----------------------------------------------------------------------------

# The first flavor gives the flops and the clock tree.
VT_SET = ["LVT", "RVT", "SLVT"]
VT_TAG = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = {"slow": "WC", "typical": "TC", "fast": "BC"}
MACROS = ["fakeram7_256x32", "fakeregfile_64x64"]
PORT_DRIVER = "BUFx4_ASAP7_75t_R"
CLOCK_MIN_DRIVE = 4.0

HOLD_CELL = re.compile(r"^HB\dxp67_")
# Drive strengths below one are written xp<digits> (xp33, xp5, xp67);
# x1p5 is a drive of 1.5 and stays in the set.
BELOW_UNIT = re.compile(r"xp\d+[A-Za-z]*_")

# Flops and gates that synthesis and repair must leave alone
BARRED = [
    (re.compile(r"^DFF[HL]Qx4_"), "Q output, no scan twin"),
    (re.compile(r"^DFFASR"), "asynchronous set and reset, no scan twin"),
    (re.compile(r"^SDF[HL]x"), "scan flops are swapped in by the flow"),
    (re.compile(r"^ICGx"), "clock gates stand in their wrappers"),
]

CLOCK_CELL = re.compile(r"^(BUFx|INVx|CKINVDCx|ICGx)(\d+)(p\d+)?[a-zA-Z]*_")

LEVELS = {
    "mle_slice": {
        "min_routing_layer":       "M2",
        "max_routing_layer":       "M6",
        "min_clock_routing_layer": "M4",
        "max_clock_routing_layer": "M6",
        "supply_pin_layer":        "M6",
        "supply_only_layers":      [],
    },
    "chiffonier_mle": {
        "min_routing_layer":       "M2",
        "max_routing_layer":       "M7",
        "min_clock_routing_layer": "M4",
        "max_clock_routing_layer": "M7",
        "supply_pin_layer":        "M9",
        "supply_only_layers":      ["M8", "M9"],
    },
}


# ----------------------------------------------------------------------------
# Kit readers
# ----------------------------------------------------------------------------

def fail(message):
    print(f"setup.py: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def platform_lib_templates(platform):
    """Library file templates of each corner, as the platform names them."""
    text = read_text(need(platform / "config.mk")).replace("\\\n", " ")
    templates = {}
    for corner in CORNERS.values():
        match = re.search(rf"^export\s+{corner}_NLDM_LIB_FILES_T\s*=\s*(.+)$", text, re.M)
        if not match:
            fail(f"config.mk names no {corner}_NLDM_LIB_FILES_T")
        templates[corner] = match.group(1).split()
    return templates


def lib_files(platform, templates, corner):
    files = []
    for vt in VT_SET:
        for template in templates[corner]:
            name = template.replace("$(LIB_DIR)/", "").replace("PLACEHOLDER", VT_TAG[vt])
            files.append(need(platform / "lib" / "NLDM" / name))
    return files


def liberty_cells(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", read_text(path), re.M)


def routing_layers(tech_lef):
    text = read_text(need(tech_lef))
    return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)


def drive(name):
    match = CLOCK_CELL.match(name)
    if not match:
        return 0.0
    return float(match.group(2) + "." + (match.group(3) or "p0")[1:])


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def write(path, lines, written):
    path.write_text("\n".join(lines) + "\n")
    written.append(path)


def make_list(name, values):
    if not values:
        return [f"export {name} ="]
    lines = [f"export {name} = \\"]
    lines += [f"    {value} \\" for value in values[:-1]]
    lines.append(f"    {values[-1]}")
    return lines


def tcl_list(name, values):
    if not values:
        return [f"set {name} {{}}"]
    return [f"set {name} {{"] + [f"    {value}" for value in values] + ["}"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 set-up into a build folder.")
    parser.add_argument("out", type=Path, help="build folder, such as build/tech")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    args = parser.parse_args()

    platform = args.platform
    if not platform.is_dir():
        fail(f"no platform at {platform}")

    # Libraries of each corner
    templates = platform_lib_templates(platform)
    libs = {label: lib_files(platform, templates, corner) for label, corner in CORNERS.items()}
    macro_libs = [need(platform / "lib" / "NLDM" / f"{macro}.lib") for macro in MACROS]

    # Physical views
    tech_lef = need(platform / "lef" / "asap7_tech_1x_201209.lef")
    cell_lefs = [need(platform / "lef" / f"asap7sc7p5t_28_{VT_TAG[vt]}_1x_220121a.lef") for vt in VT_SET]
    macro_lefs = [need(platform / "lef" / f"{macro}.lef") for macro in MACROS]

    # Cells of the threshold set, from the slow corner
    cells = []
    for path in libs["slow"]:
        cells += liberty_cells(path)
    if not cells:
        fail("no cells found in the slow libraries")
    if PORT_DRIVER not in cells:
        fail(f"port driver {PORT_DRIVER} is not in the threshold set")

    # Barred cells
    dont_use = []
    reasons = {}
    for name in cells:
        if BELOW_UNIT.search(name) and not HOLD_CELL.match(name):
            dont_use.append(name)
            reasons.setdefault("below unit drive", []).append(name)
            continue
        for pattern, reason in BARRED:
            if pattern.match(name):
                dont_use.append(name)
                reasons.setdefault(reason, []).append(name)
                break
    hold_cells = [name for name in cells if HOLD_CELL.match(name)]

    # Clock cells of every flavor, and the tree buffers in the first
    clock_cells = {"buffers": [], "inverters": [], "gates": []}
    for name in cells:
        if drive(name) < CLOCK_MIN_DRIVE:
            continue
        kind = CLOCK_CELL.match(name).group(1)
        if kind == "BUFx":
            clock_cells["buffers"].append(name)
        elif kind == "ICGx":
            clock_cells["gates"].append(name)
        else:
            clock_cells["inverters"].append(name)
    for kind, names in clock_cells.items():
        if not names:
            fail(f"no clock {kind} of x4 and up")
        names.sort(key=lambda name: (name.rsplit("_", 1)[1], drive(name), name))
    primary = "_ASAP7_75t_" + VT_TAG[VT_SET[0]]
    tree_buffers = [name for name in clock_cells["buffers"] if name.endswith(primary)]

    # Routing layers
    layers = routing_layers(tech_lef)
    for level, settings in LEVELS.items():
        used = [settings[key] for key in settings if key.endswith("layer")] + settings["supply_only_layers"]
        for layer in used:
            if layer not in layers:
                fail(f"{level}: layer {layer} is not a routing layer of {tech_lef.name}")

    # Output
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    written = []

    lines = []
    for reason, names in reasons.items():
        lines.append(f"# {reason}")
        lines += names
    write(out / "dont_use.txt", lines, written)

    lines = []
    for kind, names in clock_cells.items():
        lines.append(f"# {kind}")
        lines += names
    write(out / "clock_cells.txt", lines, written)

    lines = []
    lines += [f"export ASAP7_USE_VT = {' '.join(VT_SET)}", ""]
    lines += make_list("DONT_USE_CELLS", dont_use) + [""]
    lines += make_list("HOLD_CELLS", hold_cells) + [""]
    lines += make_list("CTS_BUF_LIST", tree_buffers) + [""]
    lines += make_list("CLOCK_BUFFERS", clock_cells["buffers"]) + [""]
    lines += make_list("CLOCK_INVERTERS", clock_cells["inverters"]) + [""]
    lines += make_list("CLOCK_GATES", clock_cells["gates"]) + [""]
    lines += [f"export PORT_DRIVER_CELL = {PORT_DRIVER}", ""]
    lines += [f"export TECH_LEF = {tech_lef}", ""]
    lines += make_list("SC_LEFS", [str(path) for path in cell_lefs]) + [""]
    lines += make_list("MACRO_LEFS", [str(path) for path in macro_lefs]) + [""]
    for label, files in libs.items():
        lines += make_list(f"{label.upper()}_LIB_FILES", [str(path) for path in files] + [str(path) for path in macro_libs])
        lines.append("")
    write(out / "tech.mk", lines, written)

    lines = []
    lines += [f"set vt_set {{{' '.join(VT_SET)}}}", ""]
    lines += tcl_list("dont_use_cells", dont_use) + [""]
    lines += tcl_list("hold_cells", hold_cells) + [""]
    lines += tcl_list("tree_buffers", tree_buffers) + [""]
    lines += tcl_list("clock_buffers", clock_cells["buffers"]) + [""]
    lines += tcl_list("clock_inverters", clock_cells["inverters"]) + [""]
    lines += tcl_list("clock_gates", clock_cells["gates"]) + [""]
    lines += [f"set port_driver_cell {PORT_DRIVER}", ""]
    lines += [f"set tech_lef {tech_lef}", ""]
    lines += tcl_list("cell_lefs", cell_lefs) + [""]
    lines += tcl_list("macro_lefs", macro_lefs) + [""]
    for label, files in libs.items():
        lines += tcl_list(f"{label}_lib_files", files + macro_libs) + [""]
    write(out / "tech.tcl", lines, written)

    for level, settings in LEVELS.items():
        lines = []
        for key, value in settings.items():
            value = " ".join(value) if isinstance(value, list) else value
            lines.append(f"export {key.upper():<24} = {value}".rstrip())
        write(out / f"{level}.mk", lines, written)

        lines = []
        for key, value in settings.items():
            value = "{" + " ".join(value) + "}" if isinstance(value, list) else value
            lines.append(f"set {key:<24} {value}")
        write(out / f"{level}.tcl", lines, written)

    # Summary
    print(f"platform        {platform}")
    print(f"threshold set   {' '.join(VT_SET)} (clock tree and flops in {VT_SET[0]})")
    print(f"cells read      {len(cells)}")
    for reason, names in reasons.items():
        print(f"barred          {len(names):4d}  {reason}")
    print(f"hold cells      {len(hold_cells):4d}  {' '.join(sorted({re.sub(r'_ASAP7.*', '', name) for name in hold_cells}))}")
    for kind, names in clock_cells.items():
        print(f"clock {kind:<10}{len(names):4d}  {' '.join(sorted({re.sub(r'_ASAP7.*', '', name) for name in names}, key=lambda base: drive(base + '_')))}")
    print(f"tree buffers    {len(tree_buffers):4d}  {' '.join(tree_buffers)}")
    for level, settings in LEVELS.items():
        supply = " ".join(settings["supply_only_layers"]) or "none"
        print(f"{level:<16}signals {settings['min_routing_layer']}-{settings['max_routing_layer']}, "
              f"supply pins {settings['supply_pin_layer']}, supply only {supply}")
    for path in written:
        print(f"wrote           {path}")


if __name__ == "__main__":
    main()
