# ============================================================================
# test_slvt_share.py : SLVT share check fails on a heavy slice
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "slvt_share.py"), *map(str, arguments)],
                          capture_output=True, text=True)


def test_heavy_slice_fails():
    result = run("--slice", CASES / "slvt_heavy_slice.v", "--top", CASES / "slvt_heavy_top.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "40.0  FAIL" in result.stdout
    assert "chip (4 x slice + top)" in result.stdout
    assert "Traceback" not in result.stderr


def test_missing_netlist_fails():
    result = run("--slice", CASES / "no_such_netlist.v", "--top", CASES / "slvt_heavy_top.v")
    assert result.returncode == 1
    assert "cannot count cells" in result.stdout
