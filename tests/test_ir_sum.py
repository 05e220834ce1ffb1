# ============================================================================
# test_ir_sum.py : summed IR drop fails over 3 % or without figure
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(top_report):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_sum.py"),
                           "--slice", str(CASES / "ir_slice_report.json"), "--top", str(CASES / top_report)],
                          capture_output=True, text=True)


def test_sum_over_limit_fails():
    result = run("ir_top_report.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL IR drop slice + top 3.200 %" in result.stdout


def test_missing_figure_fails():
    result = run("ir_top_no_figure.json")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "has no figure ir_drop_pct" in result.stdout
