# ============================================================================
# test_gate_duty.py : clock gate duty on a small netlist
# ============================================================================
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

NETLIST = r"""module small_top (clk, go, scan_en, y);
 input clk;
 input go;
 input scan_en;
 output y;
 wire clknet_0;
 wire gclk_a;
 wire gclk_a_buf;
 wire gclk_a_inv;
 wire gclk_b;
 wire gclk_c;
 wire enable_a;
 wire enable_c;
 wire q0;
 wire q1;
 wire rd;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0));
 ICGx4_ASAP7_75t_R \u_a.u_cg.u_icg  (.CLK(clknet_0), .ENA(enable_a), .SE(scan_en), .GCLK(gclk_a));
 BUFx4_ASAP7_75t_R clkbuf_1_a (.A(gclk_a), .Y(gclk_a_buf));
 INVx4_ASAP7_75t_R clkinv_1_a (.A(gclk_a_buf), .Y(gclk_a_inv));
 DFFHQNx1_ASAP7_75t_R \u_a.data[0]$_DFFE_PP_  (.CLK(gclk_a), .D(q1), .QN(q0));
 DFFHQNx1_ASAP7_75t_R \u_a.data[1]$_DFFE_PP_  (.CLK(gclk_a_buf), .D(q0), .QN());
 SDFHx1_ASAP7_75t_R \u_a.data[2]$_DFFE_PP_  (.CLK(gclk_a_buf), .D(q0), .SI(q1), .SE(scan_en), .QN());
 DFFLQNx1_ASAP7_75t_R \u_a.data[3]$_DFFE_PP_  (.CLK(gclk_a_inv), .D(q0), .QN());
 ICGx4_ASAP7_75t_L \u_b.u_clock_gate.u_icg  (.CLK(clknet_0), .ENA(go), .SE(scan_en), .GCLK(gclk_b));
 small_ram \u_b.u_macro  (.clk(gclk_b), .addr_in({q0, 1'b0}), .rd_out(rd));
 DFFHQNx1_ASAP7_75t_R \enable_q$_DFF_P_  (.CLK(clknet_0), .D(rd), .QN(enable_c));
 ICGx5_ASAP7_75t_SL \u_c.u_icg  (.CLK(clknet_0), .ENA(enable_c), .SE(scan_en), .GCLK(gclk_c));
 DFFHQNx1_ASAP7_75t_R \u_c.count$_DFFE_PP_  (.CLK(gclk_c), .D(q0), .QN(q1));
 DFFHQNx1_ASAP7_75t_R \state$_DFF_P_  (.CLK(clknet_0), .D(go), .QN(enable_a));
 BUFx2_ASAP7_75t_R _1_ (.A(q1), .Y(y));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
"""

# Gate u_c has no entry for its own ENA pin and is found through the
# driver of its enable net.
ACTIVITY = r"""set "::so::activity(clk)" {2.12e+09 0.5}
set "::so::activity(go)" {31165.3 0.5}
set "::so::activity(u_a.u_cg.u_icg.ENA)" {62330.6 0.25}
set "::so::activity(u_a.u_cg.u_icg.GCLK)" {5.3e+08 0.125}
set "::so::activity(u_a.data\[0\]\$_DFFE_PP_.CLK)" {5.3e+08 0.125}
set "::so::activity(u_b.u_clock_gate.u_icg.ENA)" {31165.3 0.5}
set "::so::activity(enable_q\$_DFF_P_.QN)" {93495.8 0.1}
set "::so::activity(state\$_DFF_P_.QN)" {62330.6 0.25}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


@pytest.fixture
def inputs(tmp_path):
    files = {"netlist": tmp_path / "small_top.v", "activity": tmp_path / "activity.tcl"}
    files["netlist"].write_text(NETLIST)
    files["activity"].write_text(ACTIVITY)
    return files


def run(files):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "gate_duty.py"),
                           str(files["netlist"]), str(files["activity"])],
                          capture_output=True, text=True)


def gate_row(output, gate):
    match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\d\.\d+)\s+(\d+)\s+(\d+)\s+(\d+)$" % re.escape(gate), output, re.M)
    assert match, "no row for %s in\n%s" % (gate, output)
    return (match.group(1), match.group(2), float(match.group(3))) + tuple(int(match.group(i)) for i in (4, 5, 6))


def failed(result, text):
    assert result.returncode == 1, result.stdout + result.stderr
    assert text in result.stdout, result.stdout
    assert "Traceback" not in result.stderr, result.stderr


def test_good_inputs(inputs):
    result = run(inputs)
    assert result.returncode == 0, result.stdout + result.stderr

    # flops behind the gate, its buffer and its inverter
    assert gate_row(result.stdout, "u_a.u_cg.u_icg") == ("ICGx4_ASAP7_75t_R", "enable_a", 0.25, 4, 0, 0)

    # a memory gate, enabled from a port
    assert gate_row(result.stdout, "u_b.u_clock_gate.u_icg") == ("ICGx4_ASAP7_75t_L", "go", 0.5, 0, 1, 0)

    # duty from the pin that drives the enable net
    assert gate_row(result.stdout, "u_c.u_icg") == ("ICGx5_ASAP7_75t_SL", "enable_c", 0.1, 1, 0, 0)

    assert "clock gates          3 (2 with flops, 1 with macros)" in result.stdout
    assert "flops behind a gate  5 of 7 (71.4%)" in result.stdout
    assert "mean enable duty     0.22000, weighted by flops" in result.stdout


def test_gate_driving_a_gate_counts_other(inputs):
    netlist = NETLIST.replace(".CLK(gclk_c)", ".CLK(gclk_a_inv)", 1).replace(
        r"ICGx5_ASAP7_75t_SL \u_c.u_icg  (.CLK(clknet_0)", r"ICGx5_ASAP7_75t_SL \u_c.u_icg  (.CLK(gclk_a_inv)")
    inputs["netlist"].write_text(netlist)
    result = run(inputs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert gate_row(result.stdout, "u_a.u_cg.u_icg")[3:] == (5, 0, 1)
    assert gate_row(result.stdout, "u_c.u_icg")[3] == 0


def test_missing_netlist_fails(inputs):
    inputs["netlist"].unlink()
    failed(run(inputs), "small_top.v")


def test_missing_activity_fails(inputs):
    inputs["activity"].unlink()
    failed(run(inputs), "activity.tcl")


def test_enable_without_activity_fails(inputs):
    text = "".join(line for line in ACTIVITY.splitlines(True) if "enable_q" not in line)
    inputs["activity"].write_text(text)
    failed(run(inputs), "the activity has no entry for the enable enable_c of u_c.u_icg")


@pytest.mark.parametrize("line, message", [
    ('set "::so::activity(go)" {31165.3}', "line 2: cannot parse"),
    ('set "::so::activity(go) {31165.3 0.5}', "line 2: cannot parse"),
    ('set ::so::activity(go) 31165.3', "line 2: cannot parse"),
    ('set "::so::activity(go)" {31165.3 half}', "line 2: not a number"),
    ('set "::so::activity(go)" {31165.3 1.5}', "line 2: rate or duty out of range"),
    ('set "::so::activity(go)" {nan 0.5}', "line 2: rate or duty out of range"),
])
def test_unparsable_line_fails(inputs, line, message):
    lines = ACTIVITY.splitlines(True)
    lines[1] = line + "\n"
    inputs["activity"].write_text("".join(lines))
    failed(run(inputs), message)


def test_empty_activity_fails(inputs):
    inputs["activity"].write_text("")
    failed(run(inputs), "holds no activity")


def test_netlist_without_gate_fails(inputs):
    netlist = "\n".join(line for line in NETLIST.splitlines() if "ICGx" not in line)
    inputs["netlist"].write_text(netlist)
    failed(run(inputs), "has no clock gate")
