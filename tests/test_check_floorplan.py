# ============================================================================
# test_check_floorplan.py : floorplan check fails on a bad slice
# ============================================================================
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def test_bad_slice_fails():
    # Every bank R0 and a scan port on the north edge
    lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_256x32.lef"]
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "slice",
               str(ROOT / "tests" / "cases" / "floorplan_bad_slice.def")]
    for lef in lefs:
        command += ["--lef", str(LEF_DIR / lef)]
    result = subprocess.run(command, capture_output=True, text=True)

    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL bank orientation" in result.stdout
    assert "FAIL pin sides" in result.stdout
    assert "Traceback" not in result.stderr
