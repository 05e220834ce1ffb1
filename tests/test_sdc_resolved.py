# ============================================================================
# test_sdc_resolved.py : resolved and unresolved hand-off constraints
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "sdc_resolved.py"

RESOLVED = """\
current_design blk
create_clock -name core_clk -period 943.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 280.0000 -clock [get_clocks {core_clk}] -max -add_delay\\
    -reference_pin [get_pins {u_a.q[3]$_DFF_P_/CLK}] [get_ports {wit_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {sum_valid}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
"""


def run(*paths):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)], capture_output=True, text=True)


def test_written_file_passes(tmp_path):
    path = tmp_path / "blk_func.sdc"
    path.write_text(RESOLVED)
    result = run(path)
    assert result.returncode == 0, result.stdout
    assert "1 clocks, 1 input and 1 output delays" in result.stdout


def test_helper_and_variables_fail(tmp_path):
    path = tmp_path / "blk_func.sdc"
    path.write_text(RESOLVED + "source /opt/signoff/sdc.tcl\n"
                    "set core [at_mean_arrival core_clk]\n"
                    "set_input_delay {*}$core -max 425 [get_ports {cmd_valid}]\n")
    result = run(path)
    assert result.returncode == 1
    assert "source in a resolved file" in result.stdout
    assert "names the sign-off helper" in result.stdout
    assert "set_input_delay without a numeric delay" in result.stdout


def test_budget_not_a_number_fails(tmp_path):
    path = tmp_path / "blk_func.sdc"
    path.write_text(RESOLVED + "set_output_delay [expr 330] -clock [get_clocks {core_clk}] [get_ports {res_valid}]\n")
    result = run(path)
    assert result.returncode == 1
    assert "set_output_delay without a numeric delay" in result.stdout


def test_missing_or_empty_file_fails(tmp_path):
    result = run(tmp_path / "none.sdc")
    assert result.returncode == 1
    assert "no such file" in result.stdout

    empty = tmp_path / "empty.sdc"
    empty.write_text("# nothing\n")
    result = run(empty)
    assert result.returncode == 1
    assert "no create_clock" in result.stdout
