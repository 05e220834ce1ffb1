# ============================================================================
# test_mask_layers.py : mask count of a change on small GDS files
# ============================================================================
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent

TECH = """<?xml version="1.0" encoding="utf-8"?>
<technology>
 <name>small</name>
 <dbu>0.001</dbu>
 <layer-properties_file>small.lyp</layer-properties_file>
 <reader-options>
  <lefdef>
   <layer-map>layer_map('M1 : 19/0';'M2 : 20/0';'V1 : 21/0';'M2.PIN : 20/251')</layer-map>
  </lefdef>
 </reader-options>
</technology>
"""

PROPERTIES = """<?xml version="1.0" encoding="utf-8"?>
<layer-properties>
 <properties>
  <name>1    / 0     well drawing</name>
  <source>1/0@1</source>
 </properties>
</layer-properties>
"""

WELL, M1, M2, V1 = (1, 0), (19, 0), (20, 0), (21, 0)


def write_tech(folder):
    (folder / "small.lyp").write_text(PROPERTIES)
    tech = folder / "small.lyt"
    tech.write_text(TECH)
    return tech


def write_gds(path, wires, vias, cell_m1=(50, 50, 100, 200), extra_layer=None):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {layer: layout.layer(*layer) for layer in (WELL, M1, M2, V1)}

    via = layout.create_cell("VIA12")
    via.shapes(layers[V1]).insert(db.Box(-10, -10, 10, 10))
    via.shapes(layers[M1]).insert(db.Box(-20, -20, 20, 20))
    via.shapes(layers[M2]).insert(db.Box(-20, -20, 20, 20))

    cell = layout.create_cell("INV")
    cell.shapes(layers[WELL]).insert(db.Box(0, 0, 500, 270))
    cell.shapes(layers[M1]).insert(db.Box(*cell_m1))

    top = layout.create_cell("block")
    for x in (0, 1000):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, 0))))
    for x, y in [(3000, 3000)] + vias:
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(x, y))))
    for box in wires:
        top.shapes(layers[M2]).insert(db.Box(*box))
    if extra_layer:
        top.shapes(layout.layer(*extra_layer)).insert(db.Box(0, 0, 10, 10))
    layout.write(str(path))
    return path


def run(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "mask_layers.py"), *map(str, arguments)],
                          capture_output=True, text=True)


def row(output, name):
    for line in output.splitlines():
        words = line.split()
        if words and words[0] == name:
            return words
    raise AssertionError("no row %s in\n%s" % (name, output))


def test_wire_and_via_change(tmp_path):
    tech = write_tech(tmp_path)
    base = write_gds(tmp_path / "base.gds", [(0, 1000, 1000, 1100)], [])
    changed = write_gds(tmp_path / "changed.gds", [(0, 1000, 2000, 1100)], [(5000, 5000)])
    report = tmp_path / "masks.txt"

    result = run(base, changed, "--tech", tech, "--expect-only", "M1,M2,V1", "--report", report)
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result.stdout, "M2") == ["M2", "20/0", "2", "3", "1", "2", "0.1016", "changed"]
    assert row(result.stdout, "M1") == ["M1", "19/0", "3", "4", "0", "1", "0.0016", "changed"]
    assert row(result.stdout, "V1") == ["V1", "21/0", "1", "2", "0", "1", "0.0004", "changed"]
    assert row(result.stdout, "well") == ["well", "1/0", "2", "2", "0", "0", "0.0000", "-"]
    assert "mask layers PASS" in result.stdout
    assert report.read_text() == result.stdout

    result = run(base, changed, "--tech", tech, "--expect-only", "M2")
    assert result.returncode == 1
    assert "changed outside M2: M1 V1" in result.stdout
    assert "mask layers FAIL" in result.stdout


def test_change_inside_a_placed_cell(tmp_path):
    tech = write_tech(tmp_path)
    base = write_gds(tmp_path / "base.gds", [(0, 1000, 1000, 1100)], [])
    changed = write_gds(tmp_path / "changed.gds", [(0, 1000, 1000, 1100)], [], cell_m1=(50, 50, 100, 250))

    result = run(base, changed, "--tech", tech, "--expect-only", "M1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result.stdout, "M1") == ["M1", "19/0", "3", "3", "2", "2", "0.0050", "changed"]
    assert row(result.stdout, "M2")[-1] == "-"


def test_split_wire_is_no_mask_change(tmp_path):
    tech = write_tech(tmp_path)
    base = write_gds(tmp_path / "base.gds", [(0, 1000, 2000, 1100)], [])
    changed = write_gds(tmp_path / "changed.gds", [(0, 1000, 1000, 1100), (1000, 1000, 2000, 1100)], [])

    result = run(base, changed, "--tech", tech, "--expect-only", "")
    assert result.returncode == 0, result.stdout + result.stderr
    assert row(result.stdout, "M2") == ["M2", "20/0", "2", "3", "1", "2", "0.0000", "-"]
    assert "0 changed: none" in result.stdout


def test_bad_inputs_fail(tmp_path):
    tech = write_tech(tmp_path)
    base = write_gds(tmp_path / "base.gds", [(0, 1000, 1000, 1100)], [])
    unnamed = write_gds(tmp_path / "unnamed.gds", [(0, 1000, 1000, 1100)], [], extra_layer=(63, 0))
    garbage = tmp_path / "garbage.gds"
    garbage.write_bytes(b"not a layout")
    truncated = tmp_path / "truncated.gds"
    truncated.write_bytes(base.read_bytes()[:100])

    cases = [
        ((base, tmp_path / "missing.gds"), "no GDS file"),
        ((base, garbage), "is no GDS stream"),
        ((base, truncated), "cannot read"),
        ((base, base, "--top", "other"), "has no cell other"),
        ((base, unnamed), "no name in"),
        ((base, base, "--expect-only", "M2,M12"), "unknown layers: M12"),
    ]
    for arguments, message in cases:
        result = run(*arguments, "--tech", tech)
        assert result.returncode == 1, arguments
        assert message in result.stdout, result.stdout + result.stderr
        assert "Traceback" not in result.stderr
