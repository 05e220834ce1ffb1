# ============================================================================
# test_handoff_timing.py : hand-off timing against sign-off figures
# ============================================================================
import json
import stat
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_timing.py"
MODES = ["func", "shift"]


def platform(tmp_path):
    folder = tmp_path / "asap7"
    (folder / "lib" / "NLDM").mkdir(parents=True, exist_ok=True)
    lines = []
    for corner, tag in (("WC", "SS"), ("TC", "TT"), ("BC", "FF")):
        lines.append(f"export {corner}_NLDM_LIB_FILES_T = $(LIB_DIR)/cells_PLACEHOLDER_{tag}.lib")
        for vt in ("L", "R", "SL"):
            (folder / "lib" / "NLDM" / f"cells_{vt}_{tag}.lib").write_text("library (x) {}\n")
    for macro in ("fakeram7_256x32", "fakeregfile_64x64"):
        (folder / "lib" / "NLDM" / f"{macro}.lib").write_text("library (x) {}\n")
    (folder / "config.mk").write_text("\n".join(lines) + "\n")
    return folder


def handoff(tmp_path, name="blk"):
    folder = tmp_path / "handoff" / name
    folder.mkdir(parents=True)
    for suffix in [".v", ".spef"] + [f"_{mode}.sdc" for mode in MODES]:
        (folder / f"{name}{suffix}").write_text("x\n")
    return folder.parent


def timer(tmp_path, setup, hold):
    path = tmp_path / "timer"
    path.write_text(f"#!/bin/sh\necho 'VIEW_TIMING setup_wns {setup} hold_wns {hold}'\n")
    path.chmod(path.stat().st_mode | stat.S_IEXEC)
    return path


def report(tmp_path, setup_ns, hold_ns, top="blk"):
    figures = {f"{check}_slack_{mode}_{corner}_ns": value
               for mode in MODES for corner in ("SS", "FF")
               for check, value in (("setup", setup_ns), ("hold", hold_ns))}
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"name": f"{top}_eco", "top": top, "verdict": "PASS", "figures": figures}))
    return path


def run(tmp_path, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "--handoff", str(tmp_path / "handoff"),
                           "--design", "blk", "--platform", str(platform(tmp_path)),
                           "--out", str(tmp_path / "logs"), *extra], capture_output=True, text=True)


def test_figures_within_tolerance_pass(tmp_path):
    handoff(tmp_path)
    result = run(tmp_path, "--timer", str(timer(tmp_path, "100.4", "10.1")),
                 "--signoff", f"blk={report(tmp_path, 0.1, 0.0101)}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("blk ") == 4
    assert "hand-off timing PASS" in result.stdout


def test_difference_over_tolerance_fails(tmp_path):
    handoff(tmp_path)
    result = run(tmp_path, "--timer", str(timer(tmp_path, "102.0", "10.1")),
                 "--signoff", f"blk={report(tmp_path, 0.1, 0.0101)}")
    assert result.returncode == 1
    assert "over tolerance" in result.stdout


def test_report_of_other_design_fails(tmp_path):
    handoff(tmp_path)
    result = run(tmp_path, "--timer", str(timer(tmp_path, "100.4", "10.1")),
                 "--signoff", f"blk={report(tmp_path, 0.1, 0.0101, top='other')}")
    assert result.returncode == 1
    assert "a report of other, not of blk" in result.stderr


def test_missing_spef_fails(tmp_path):
    (handoff(tmp_path) / "blk" / "blk.spef").unlink()
    result = run(tmp_path, "--timer", str(timer(tmp_path, "1", "1")))
    assert result.returncode == 1
    assert "blk.spef: missing or empty" in result.stderr


def test_unreadable_or_endless_figure_fails(tmp_path):
    handoff(tmp_path)
    result = run(tmp_path, "--timer", str(timer(tmp_path, "12.0", "n/a")))
    assert result.returncode == 1
    assert "figures not numeric" in result.stderr

    result = run(tmp_path, "--timer", str(timer(tmp_path, "inf", "3.0")))
    assert result.returncode == 1
    assert "no constrained path" in result.stderr
