# ============================================================================
# test_flat_timing.py : flat timing verdict and missing inputs
# ============================================================================
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import flat_timing  # noqa: E402

LOG = """
flat: chiffonier_mle with 4 copies of mle_slice, parasitics extracted, clocks propagated
FLAT func   ss  extracted  setup_wns      12.5 setup_tns        0.0 hold_wns      31.0 hold_tns        0.0
FLAT func   ff  extracted  setup_wns     310.2 setup_tns        0.0 hold_wns      -3.4 hold_tns      -11.9
FLAT_CLOCK func   ss  core_clk all      registers   9932 min   295.2 max   342.4 mean   312.3 skew   47.2
FLAT_CLOCK func   ss  core_clk u_slice0 registers   1700 min   300.7 max   309.6 mean   304.9 skew    8.9
"""


def test_negative_hold_fails():
    lines, passed = flat_timing.judge(flat_timing.parse_results(LOG), ["func"])
    assert not passed
    assert lines[2].split()[-1] == "FAIL"
    assert lines[1].split()[-1] == "met"


def test_clock_lines_keep_every_group():
    clocks = flat_timing.parse_clocks(LOG)
    assert [entry[3] for entry in clocks] == ["all", "u_slice0"]
    assert clocks[0][4] == 9932 and clocks[0][-1] == 47.2
    lines = flat_timing.clock_lines(clocks)
    assert len(lines) == 3 and lines[1].split()[2:4] == ["core_clk", "all"]


def test_missing_mode_fails():
    lines, passed = flat_timing.judge(flat_timing.parse_results(LOG), ["func", "shift"])
    assert not passed
    assert sum("no result" in line for line in lines) == 2


def test_missing_netlist_fails(tmp_path):
    sdc = tmp_path / "func.sdc"
    sdc.write_text("")
    command = [sys.executable, str(ROOT / "scripts" / "flat_timing.py"), "--router", "false",
               "--mode", f"func={sdc}", "--top-netlist", str(tmp_path / "missing.v"),
               "--slice-netlist", str(sdc), "--top-spef", str(sdc), "--slice-spef", str(sdc),
               "--out", str(tmp_path / "out")]
    result = subprocess.run(command, capture_output=True, text=True, env={**os.environ, "TECH_DIR": str(tmp_path)})
    assert result.returncode == 1
    assert "--top-netlist" in result.stderr and "is not a file" in result.stderr
    assert not (tmp_path / "out" / "flat_func.log").exists()
