# ============================================================================
# test_keepout_wires.py : keep-out check fails on a crowded corner
# ============================================================================
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def test_bad_top_fails():
    # A buffer, an M4 wire and an M7 strap in the keep-out, 15 um columns
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "keepout_wires.py"),
                             str(CASES / "keepout_bad_top.def"),
                             "--lef", str(LEF_DIR / "asap7_tech_1x_201209.lef"),
                             "--lef", str(LEF_DIR / "asap7sc7p5t_28_R_1x_220121a.lef"),
                             "--lef", str(CASES / "keepout_slice.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL keep-out cells     1 instances inside: u_stray" in result.stdout
    assert "1 reach inside: res_valid on M4" in result.stdout
    assert "VSS on M7" in result.stdout
    assert "PASS via definitions" in result.stdout
    assert "u_slice0-u_slice1 15.000 um" in result.stdout
    assert "Traceback" not in result.stderr
