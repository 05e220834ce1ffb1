# ============================================================================
# test_scan_flush.py : scan flush fails on crossed and open chains
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def test_broken_chains_fail(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_flush.py"), "slice",
                             "--netlist", str(CASES / "scan_broken_slice.v"),
                             "--chains", str(CASES / "scan_broken_chains.txt"), "--work", str(tmp_path)],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chain  1  expected     3 flops  measured     3  inverted  PASS" in result.stdout
    assert "chain  2  expected     3 flops  measured    -1  broken    FAIL" in result.stdout
    assert "chain  3  expected     3 flops  measured    -1  broken    FAIL" in result.stdout
