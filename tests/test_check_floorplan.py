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


def test_revision_outline_held_to_frame(tmp_path):
    # The same slice against itself, then against a frame one row taller
    lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_256x32.lef"]
    layout = ROOT / "tests" / "cases" / "floorplan_bad_slice.def"
    taller = tmp_path / "frame.def"
    taller.write_text(layout.read_text()
                      .replace("DIEAREA ( 0 0 ) ( 83808 103680 )", "DIEAREA ( 0 0 ) ( 83808 103950 )")
                      .replace("ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1512 BY 1 STEP 54 0 ;",
                               "ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1512 BY 1 STEP 54 0 ;\n"
                               "ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1512 BY 1 STEP 54 0 ;"))
    results = {}
    for name, frame in (("same", layout), ("taller", taller)):
        command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "slice", str(layout),
                   "--revision", "lp", "--frame", str(frame)]
        for lef in lefs:
            command += ["--lef", str(LEF_DIR / lef)]
        results[name] = subprocess.run(command, capture_output=True, text=True)

    assert "PASS frame outline" in results["same"].stdout, results["same"].stdout
    assert results["taller"].returncode == 1
    assert "FAIL frame outline" in results["taller"].stdout
    assert "the frame has (0.000 0.000) (83.808 103.950)" in results["taller"].stdout
    assert results["taller"].stdout.splitlines()[-1].startswith("mle_slice_lp: ")
    assert "Traceback" not in results["taller"].stderr
