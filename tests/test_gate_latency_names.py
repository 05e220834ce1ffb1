# ============================================================================
# test_gate_latency_names.py : latency file names every clock gate
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "gate_latency_names.py"

NETLIST = """module mle_slice(core_clk, scan_en, enable);
  input core_clk;
  input scan_en;
  input enable;
  wire gated;
  ICGx4_ASAP7_75t_R \\u_bank[0].u_clock_gate.u_icg  (
    .CLK(core_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated)
  );
  ICGx4_ASAP7_75t_R \\u_ctl.u_cg_select.u_icg  (
    .CLK(core_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK()
  );
  SDFHx4_ASAP7_75t_R \\u_ctl.select_reg  (
    .CLK(gated)
  );
endmodule
"""


def latency_file(path, entries):
    path.write_text("set clock_gate_latency {\n"
                    + "".join(f"    {{{pin}}}    {value}\n" for pin, value in entries) + "}\n")
    return path


def run(tmp_path, netlist, entries):
    (tmp_path / "synth.v").write_text(netlist)
    latency = latency_file(tmp_path / "latency.tcl", entries)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "synth.v"), str(latency)],
                          capture_output=True, text=True)


def test_every_gate_named_passes(tmp_path):
    result = run(tmp_path, NETLIST, [("u_bank[0].u_clock_gate.u_icg/CLK", "-61.9"),
                                     ("u_ctl.u_cg_select.u_icg/CLK", "-40.0")])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "mle_slice: 2 clock gates" in result.stdout
    assert "gate latency names PASS" in result.stdout


def test_missing_extra_and_twice_fail(tmp_path):
    # The select gate is left out, a flop and a gate's SE pin are named,
    # and the bank gate is named twice.
    result = run(tmp_path, NETLIST, [("u_bank[0].u_clock_gate.u_icg/CLK", "-61.9"),
                                     ("u_ctl.select_reg/CLK", "-10.0"),
                                     ("u_bank[0].u_clock_gate.u_icg/SE", "-5.0"),
                                     ("u_bank[0].u_clock_gate.u_icg/CLK", "-61.9")])
    assert result.returncode == 1
    assert "missing      u_ctl.u_cg_select.u_icg/CLK" in result.stdout
    assert "extra        u_ctl.select_reg/CLK (no clock gate's clock pin)" in result.stdout
    assert "extra        u_bank[0].u_clock_gate.u_icg/SE (pin SE of a clock gate)" in result.stdout
    assert "named twice  u_bank[0].u_clock_gate.u_icg/CLK" in result.stdout
    assert "gate latency names FAIL" in result.stdout


def test_netlist_without_gates_fails(tmp_path):
    netlist = NETLIST[:NETLIST.index("  ICGx4")] + NETLIST[NETLIST.index("  SDFHx4"):]
    result = run(tmp_path, netlist, [])
    assert result.returncode == 1
    assert "no clock gate in the netlist" in result.stdout


def test_unreadable_latency_fails(tmp_path):
    (tmp_path / "synth.v").write_text(NETLIST)
    latency = tmp_path / "latency.tcl"
    latency.write_text("set clock_gate_latency {\n    {u_ctl.u_cg_select.u_icg/CLK}    -40.0\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "synth.v"), str(latency)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot be checked" in result.stdout and "not closed" in result.stdout
