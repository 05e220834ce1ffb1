# ============================================================================
# test_clock_cells.py : clock cell check fails on a weak tree
# ============================================================================
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def test_weak_tree_fails():
    # An x2 buffer ahead of the clock gate and an AND gate on the clock
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "clock_cells.py"),
                             str(ROOT / "tests" / "cases" / "clock_weak_tree.v"), "--clock", "core_clk",
                             "--lef", str(LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "weakest BUFx2_ASAP7_75t_R u_buffer (x2)" in result.stdout
    assert "u_and (AND2x2_ASAP7_75t_R) takes the clock on A" in result.stdout
    assert "Traceback" not in result.stderr
