# ============================================================================
# test_lef_keepout.py : abstract obstructions against the keep-out
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "lef_keepout.py"

DEF = """\
VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
BLOCKAGES 3 ;
    - LAYER M1 RECT ( 70000 50000 ) ( 100000 80000 ) ;
    - PLACEMENT + SOFT RECT ( 10000 30000 ) ( 70000 34000 ) ;
    - PLACEMENT RECT ( 70000 50000 ) ( 100000 80000 ) ;
END BLOCKAGES
END DESIGN
"""


def lef(layers):
    lines = ["MACRO top", "  SIZE 100 BY 80 ;", "  OBS"]
    for layer, rects in layers.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(str(value) for value in rect)} ;" for rect in rects]
    lines += ["  END", "END top"]
    return "\n".join(lines) + "\n"


OPEN = [(0, 0, 100, 50), (0, 50, 70, 80)]
STRAPS = OPEN + [(75, 50, 77, 80), (90, 50, 92, 80)]


def run(tmp_path, layers):
    (tmp_path / "top.def").write_text(DEF)
    (tmp_path / "top.lef").write_text(lef(layers))
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "top.lef"), str(tmp_path / "top.def")],
                          capture_output=True, text=True)


def test_open_keepout_passes(tmp_path):
    result = run(tmp_path, {"M1": OPEN, "M7": OPEN, "M8": STRAPS, "M9": STRAPS})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "keep-out 70.000 50.000 100.000 80.000 um" in result.stdout


def test_bloated_abstract_fails(tmp_path):
    whole = [(0, 0, 100, 80)]
    result = run(tmp_path, {"M1": whole, "M7": whole, "M8": whole, "M9": whole})
    assert result.returncode == 1
    assert "FAIL M1: 1 obstructions reach into the keep-out, 900.0 um2" in result.stdout
    assert "FAIL M8: one solid obstruction over the keep-out" in result.stdout


def test_cut_too_wide_fails(tmp_path):
    result = run(tmp_path, {"M2": [(0, 0, 100, 40), (0, 50, 70, 80)], "M8": STRAPS, "M9": STRAPS})
    assert result.returncode == 1
    assert "M2: covers 6100.0 of the 7100.0 um2 outside the keep-out" in result.stdout


def test_missing_straps_or_blockage_fail(tmp_path):
    result = run(tmp_path, {"M1": OPEN, "M8": OPEN, "M9": STRAPS})
    assert result.returncode == 1
    assert "M8: no strap shown inside the keep-out" in result.stdout

    (tmp_path / "top.def").write_text(DEF.replace("    - PLACEMENT RECT ( 70000 50000 ) ( 100000 80000 ) ;\n", ""))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "top.lef"), str(tmp_path / "top.def")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no placement blockage at the northeast corner" in result.stderr
