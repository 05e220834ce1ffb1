# ============================================================================
# test_xcheck.py : X check fails on a control output without reset
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def test_unreset_ready_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "xcheck.py"), "--work", str(tmp_path),
                             "--design", str(CASES / "xcheck_bad_design.json"), "--seeds", "1"],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cmd_ready x" in result.stdout
    assert "X check FAIL" in result.stdout
