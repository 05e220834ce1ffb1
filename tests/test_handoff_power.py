# ============================================================================
# test_handoff_power.py : power figures of the hand-off set
# ============================================================================
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_power.py"

FIGURES = {key: 1.0 for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                "macro_power_mw")}
POWER = {"status": "pass", "items": [{"name": "total", "text": "1.0 mW on the run test=workload, mode func, corner TT"}],
         "notes": []}
LIMITS = '[power]\nmacro_mw.fakeram7_256x32 = 2.5\n'


def run(tmp_path, report, limits=LIMITS):
    (tmp_path / "report.json").write_text(report if isinstance(report, str) else json.dumps(report))
    (tmp_path / "limits.toml").write_text(limits)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "report.json"),
                           "--limits", str(tmp_path / "limits.toml")], capture_output=True, text=True)


def test_good(tmp_path):
    result = run(tmp_path, {"name": "x", "figures": FIGURES, "checks": {"power": POWER}})
    assert result.returncode == 0, result.stderr
    assert "test=workload run, mode func, corner TT" in result.stdout
    assert "fakeram7_256x32" in result.stdout


def test_missing_figure(tmp_path):
    figures = dict(FIGURES)
    del figures["clock_power_mw"]
    result = run(tmp_path, {"figures": figures, "checks": {"power": POWER}})
    assert result.returncode == 1 and "clock_power_mw" in result.stderr


def test_power_check_failed(tmp_path):
    result = run(tmp_path, {"figures": FIGURES, "checks": {"power": dict(POWER, status="fail")}})
    assert result.returncode == 1 and "did not pass" in result.stderr


def test_no_run_named(tmp_path):
    power = dict(POWER, items=[{"name": "total", "text": "1.0 mW"}])
    result = run(tmp_path, {"figures": FIGURES, "checks": {"power": power}})
    assert result.returncode == 1 and "workload run" in result.stderr


def test_limits_without_macro_power(tmp_path):
    result = run(tmp_path, {"figures": FIGURES, "checks": {"power": POWER}}, limits="[power]\nmode = 'func'\n")
    assert result.returncode == 1 and "macro_mw" in result.stderr


def test_unreadable_report(tmp_path):
    result = run(tmp_path, "{not json")
    assert result.returncode == 1 and "cannot read" in result.stderr
