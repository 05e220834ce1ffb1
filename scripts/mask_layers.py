#!/usr/bin/env python3
# ============================================================================
# mask_layers.py : GDS layers that a layout change alters
# ============================================================================
"""Usage: mask_layers.py BASE CHANGED [--top CELL] [--tech LYT]
                      [--expect-only LAYERS] [--report FILE]

BASE and CHANGED are GDS files of one level. The top cell is the only top
cell of BASE unless --top names it. LYT is the platform's KLayout
technology, $PLATFORM_DIR/KLayout/asap7.lyt by default. LAYERS is a list of
layer names (M2,V2 or "M2 V2"), and a change on any layer outside it fails.
"""

import argparse
import os
import re
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def layer_names(tech_path):
    """Name of every layer/datatype that the technology knows, by (layer, datatype)."""
    if not os.path.isfile(tech_path):
        raise CheckError("no technology file %s" % tech_path)
    technology = db.Technology()
    technology.load(tech_path)
    names = {}

    # Layer map of the LEF/DEF reader, which the stream of a final DEF uses
    tree = ElementTree.parse(tech_path)
    for element in tree.iter("layer-map"):
        for entry in re.findall(r"'([^']+)'", element.text or ""):
            match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", entry)
            if match:
                names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))

    # Layer properties, which name the layers of the cells' own GDS
    folder = os.path.dirname(os.path.abspath(tech_path))
    properties = os.path.join(folder, technology.layer_properties_file)
    if technology.layer_properties_file and os.path.isfile(properties):
        for element in ElementTree.parse(properties).iter("properties"):
            source = element.findtext("source") or ""
            label = element.findtext("name") or ""
            match = re.match(r"(\d+)/(\d+)@", source)
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", label).split()
            if not match or not words:
                continue
            if len(words) == 2 and words[1].lower() in PURPOSES:
                name = words[0] if words[1].lower() == "drawing" else "%s.%s" % (words[0], words[1].upper())
            else:
                name = " ".join(words)
            names.setdefault((int(match.group(1)), int(match.group(2))), name)

    # The DEF reader numbers the layers of placement blockages and regions
    # itself, after those of the technology LEF, so a small DEF is read with
    # that LEF to learn the numbers it gives them. The technology names the
    # LEF relative to the flow folder, some levels above its own.
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefs = []
    for path in lefdef.lef_files:
        candidates = []
        parent = folder
        while True:
            candidates.append(os.path.join(parent, path))
            if os.path.dirname(parent) == parent:
                break
            parent = os.path.dirname(parent)
        found = [candidate for candidate in candidates if os.path.isfile(candidate)]
        if not found:
            raise CheckError("no LEF %s of %s" % (path, tech_path))
        lefs.append(os.path.abspath(found[0]))
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    units = int(round(1.0 / technology.dbu))
    text = ("VERSION 5.8 ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS %d ;\n"
            "DIEAREA ( 0 0 ) ( %d %d ) ;\n"
            "REGIONS 1 ;\n- region ( 0 0 ) ( %d %d ) + TYPE FENCE ;\nEND REGIONS\n"
            "BLOCKAGES 1 ;\n- PLACEMENT RECT ( 0 0 ) ( %d %d ) ;\nEND BLOCKAGES\n"
            "END DESIGN\n") % ((units,) + (10 * units,) * 2 + (units,) * 4)
    with tempfile.TemporaryDirectory() as scratch:
        probe = os.path.join(scratch, "probe.def")
        with open(probe, "w") as handle:
            handle.write(text)
        layout = db.Layout()
        layout.read(probe, options)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer >= 0:
            names.setdefault((info.layer, info.datatype), info.name)
    return names


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError("no GDS file %s" % path)

    # KLayout reads any format it recognizes, a DEF among them, so the GDS
    # header record (or a gzip header) is checked first.
    with open(path, "rb") as handle:
        head = handle.read(4)
    if head != b"\x00\x06\x00\x02" and head[:2] != b"\x1f\x8b":
        raise CheckError("%s is no GDS stream" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError("%s has %d top cells (%s), name one with --top"
                             % (path, len(tops), " ".join(cell.name for cell in tops) or "none"))
        top_name = tops[0].name
    if not layout.has_cell(top_name):
        raise CheckError("%s has no cell %s" % (path, top_name))
    return layout, layout.cell(top_name)


def instance_table(layout, cell):
    """Instances of a cell by child name and placement, with their count."""
    table = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        trans = array.cplx_trans if array.is_complex() else array.trans
        key = (layout.cell(array.cell_index).name, str(trans), str(array.a), str(array.b), array.na, array.nb)
        if key in table:
            table[key][0] += 1
        else:
            table[key] = [1, array]
    return table


class Side:
    """One layout with its instance tables and flat shape counts per layer."""

    def __init__(self, layout, top, layers):
        self.layout = layout
        self.top = top
        self.index = {layer: layout.find_layer(*layer) for layer in layers}
        self.tables = {}
        self.flat = {}
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            table = instance_table(layout, cell)
            self.tables[cell.name] = table
            placements = defaultdict(int)
            for count, array in table.values():
                placements[array.cell_index] += count * array.size()
            counts = {layer: (cell.shapes(index).size() if index is not None else 0)
                      for layer, index in self.index.items()}
            for child_index, placed in placements.items():
                child = self.flat[layout.cell(child_index).name]
                for layer in layers:
                    counts[layer] += placed * child[layer]
            self.flat[cell.name] = counts

    def own(self, cell, layer):
        index = self.index[layer]
        if index is None:
            return db.Region(), set()
        region = db.Region(cell.shapes(index))
        region.merged_semantics = False
        texts = set(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))
        return region, texts


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Difference:
    def __init__(self, base, changed, layers):
        self.base = base
        self.changed = changed
        self.layers = layers
        self.only_base = defaultdict(int)
        self.only_changed = defaultdict(int)
        self.texts = defaultdict(int)
        self.window = defaultdict(db.Region)
        self.same = {}

    def own_differences(self, name):
        cell_base = self.base.layout.cell(name)
        cell_changed = self.changed.layout.cell(name)
        result = {}
        for layer in self.layers:
            region_base, texts_base = self.base.own(cell_base, layer)
            region_changed, texts_changed = self.changed.own(cell_changed, layer)
            result[layer] = (region_base.not_in(region_changed), region_changed.not_in(region_base),
                             len(texts_base - texts_changed), len(texts_changed - texts_base))
        return result

    def identical(self, name):
        """True when a cell and all below it are the same in both layouts."""
        if name in self.same:
            return self.same[name]
        same = self.base.layout.has_cell(name) and self.changed.layout.has_cell(name)
        if same:
            table_base = self.base.tables[name]
            table_changed = self.changed.tables[name]
            same = (table_base.keys() == table_changed.keys()
                    and all(table_base[key][0] == table_changed[key][0] for key in table_base))
        if same:
            same = all(not (gone.count() or new.count() or texts_gone or texts_new)
                       for gone, new, texts_gone, texts_new in self.own_differences(name).values())
        if same:
            same = all(self.identical(key[0]) for key in self.base.tables[name])
        self.same[name] = same
        return same

    def add_instance(self, side, only, array, trans, count):
        child = side.layout.cell(array.cell_index).name
        for layer in self.layers:
            flat = side.flat[child][layer]
            if flat:
                only[layer] += count * array.size() * flat
                index = side.index[layer]
                self.window[layer].insert(array.bbox(side.layout, index).transformed(trans))

    def compare(self, name, trans):
        """Shapes that differ below one cell of both layouts, in top coordinates."""
        for layer, (gone, new, texts_gone, texts_new) in self.own_differences(name).items():
            self.only_base[layer] += gone.count() + texts_gone
            self.only_changed[layer] += new.count() + texts_new
            self.texts[layer] += texts_gone + texts_new
            for region in (gone, new):
                for polygon in region.each():
                    self.window[layer].insert(polygon.bbox().transformed(trans))

        table_base = self.base.tables[name]
        table_changed = self.changed.tables[name]
        for key, (count, array) in table_base.items():
            other = table_changed.get(key, [0, None])[0]
            if count > other:
                self.add_instance(self.base, self.only_base, array, trans, count - other)
        for key, (count, array) in table_changed.items():
            other = table_base.get(key, [0, None])[0]
            if count > other:
                self.add_instance(self.changed, self.only_changed, array, trans, count - other)
            shared = min(count, other)
            if shared and not self.identical(key[0]):
                for member in array.each_cplx_trans():
                    for _ in range(shared):
                        self.compare(key[0], trans * member)

    def xor_area(self, layer):
        """Area of the flat XOR, taken inside the windows of the differing shapes."""
        window = self.window[layer].merged()
        if window.is_empty():
            return 0.0
        regions = []
        for side in (self.base, self.changed):
            index = side.index[layer]
            if index is None:
                regions.append(db.Region())
                continue
            shapes = db.RecursiveShapeIterator(side.layout, side.top, index, window, True)
            regions.append(db.Region(shapes) & window)
        return (regions[0] ^ regions[1]).area() * self.base.layout.dbu ** 2


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def default_tech():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return os.path.join(platform, "KLayout", "asap7.lyt") if platform else None


def run(arguments):
    tech = arguments.tech or default_tech()
    if not tech:
        raise CheckError("no technology file, give --tech or set PLATFORM_DIR")
    names = layer_names(tech)

    base_layout, base_top = read_layout(arguments.base, arguments.top)
    changed_layout, changed_top = read_layout(arguments.changed, arguments.top or base_top.name)
    if abs(base_layout.dbu - changed_layout.dbu) > 1e-12:
        raise CheckError("database units differ: %g and %g um" % (base_layout.dbu, changed_layout.dbu))
    if base_top.name != changed_top.name:
        raise CheckError("top cells differ: %s and %s" % (base_top.name, changed_top.name))

    layers = set()
    for layout in (base_layout, changed_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    layers = sorted(layers)
    unnamed = ["%d/%d" % layer for layer in layers if layer not in names]
    if unnamed:
        raise CheckError("no name in %s for layer %s" % (tech, ", ".join(unnamed)))

    expected = None
    if arguments.expect_only is not None:
        expected = set(re.split(r"[\s,]+", arguments.expect_only.strip())) - {""}
        known = set(names.values())
        unknown = sorted(expected - known)
        if unknown:
            raise CheckError("--expect-only names unknown layers: %s" % " ".join(unknown))

    base = Side(base_layout, base_top, layers)
    changed = Side(changed_layout, changed_top, layers)
    difference = Difference(base, changed, layers)
    if not difference.identical(base_top.name):
        difference.compare(base_top.name, db.ICplxTrans())

    lines = ["%-14s %-8s %12s %12s %10s %10s %14s  %s" % (
        "layer", "gds", "base", "changed", "only base", "only chg", "xor um2", "mask")]
    changed_layers = []
    for layer in layers:
        area = difference.xor_area(layer)
        altered = area > 0.0 or difference.texts[layer] > 0
        if altered:
            changed_layers.append(names[layer])
        lines.append("%-14s %-8s %12d %12d %10d %10d %14.4f  %s" % (
            names[layer], "%d/%d" % layer, base.flat[base_top.name][layer], changed.flat[changed_top.name][layer],
            difference.only_base[layer], difference.only_changed[layer], area, "changed" if altered else "-"))

    lines.append("top cell %s, %d layers, %d changed: %s" % (
        base_top.name, len(layers), len(changed_layers), " ".join(changed_layers) or "none"))
    failed = False
    if expected is not None:
        outside = [name for name in changed_layers if name not in expected]
        failed = bool(outside)
        lines.append("changed outside %s: %s" % (" ".join(sorted(expected)), " ".join(outside) or "none"))
    lines.append("mask layers %s" % ("FAIL" if failed else "PASS"))
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top")
    parser.add_argument("--tech")
    parser.add_argument("--expect-only")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        lines, failed = run(arguments)
    except CheckError as error:
        print("FAIL %s" % error)
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write(text)
        except OSError as error:
            print("FAIL cannot write the report: %s" % error)
            return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
