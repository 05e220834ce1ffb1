# ============================================================================
# test_power_groups.py : power grouping on a small netlist
# ============================================================================
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

LEF = """VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R
MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_R
MACRO ICGx4_ASAP7_75t_R
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx4_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE ;
END TAPCELL_ASAP7_75t_R
MACRO small_ram
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN addr_in[0]
    DIRECTION INPUT ;
  END addr_in[0]
  PIN addr_in[1]
    DIRECTION INPUT ;
  END addr_in[1]
  PIN rd_out
    DIRECTION OUTPUT ;
  END rd_out
END small_ram
END LIBRARY
"""

NETLIST = r"""module small_top (clk, a, scan_en, y);
 input clk;
 input a;
 input scan_en;
 output y;
 wire clknet_0;
 wire clknet_a;
 wire gclk;
 wire n1;
 wire n2;
 wire q1;
 wire q2;
 wire rd;

 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0));
 BUFx2_ASAP7_75t_R clkbuf_leaf_a (.A(clknet_0), .Y(clknet_a));
 DFFHQNx1_ASAP7_75t_R \u_a.state[0]$_DFF_P_  (.CLK(clknet_a), .D(n1), .QN(q1));
 DFFHQNx1_ASAP7_75t_R \g_b[1].u_b.count[3]$_DFF_P_  (.CLK(clknet_0), .D(n2), .QN(q2));
 DFFHQNx1_ASAP7_75t_R \start$_DFF_P_  (.CLK(clknet_0), .D(a), .QN());
 AND2x2_ASAP7_75t_R _1_ (.A(q1), .B(rd), .Y(n2));
 INVx1_ASAP7_75t_R _2_ (.A(q2), .Y(n1));
 BUFx2_ASAP7_75t_R _3_ (.A(q1), .Y(y));
 ICGx4_ASAP7_75t_R \u_c.u_icg  (.CLK(clknet_0), .ENA(q2), .SE(scan_en), .GCLK(gclk));
 small_ram \u_c.u_macro  (.clk(gclk), .addr_in({q2, 1'b0}), .rd_out(rd));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
"""

ROWS = [
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_R", 2e-5, 3e-5, 1e-8),
    ("clkbuf_leaf_a", "BUFx2_ASAP7_75t_R", 1e-5, 1e-5, 1e-8),
    ("u_a.state[0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 4e-5, 1e-6, 1e-8),
    ("g_b[1].u_b.count[3]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 4e-5, 2e-6, 1e-8),
    ("start$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 3e-5, 0.0, 1e-8),
    ("_1_", "AND2x2_ASAP7_75t_R", 1e-6, 3e-6, 1e-9),
    ("_2_", "INVx1_ASAP7_75t_R", 1e-6, 2e-6, 1e-9),
    ("_3_", "BUFx2_ASAP7_75t_R", 2e-6, 5e-6, 1e-9),
    ("u_c.u_icg", "ICGx4_ASAP7_75t_R", 5e-6, 1e-6, 1e-9),
    ("u_c.u_macro", "small_ram", 1e-4, 0.0, 1.3e-4),
    ("TAP_1", "TAPCELL_ASAP7_75t_R", 0.0, 0.0, 0.0),
    ("FILLER_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
]

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
MACRO_MW = 2.0


def table_text(rows=ROWS, header=HEADER):
    lines = [header]
    for name, cell, internal, switching, leakage in rows:
        lines.append("\t".join([name, cell] + ["%r" % v for v in (internal, switching, leakage,
                                                                   internal + switching + leakage)]))
    return "\n".join(lines) + "\n"


def total_mw(rows=ROWS):
    return 1000.0 * sum(sum(row[2:]) for row in rows) + MACRO_MW


@pytest.fixture
def inputs(tmp_path):
    files = {
        "lef": tmp_path / "cells.lef",
        "netlist": tmp_path / "small_top.v",
        "table": tmp_path / "instances.tsv",
        "report": tmp_path / "report.json",
        "limits": tmp_path / "small_top.limits.toml",
    }
    files["lef"].write_text(LEF)
    files["netlist"].write_text(NETLIST)
    files["table"].write_text(table_text())
    files["report"].write_text(json.dumps({"figures": {"power_mw": total_mw()}}))
    files["limits"].write_text("[power]\nmacro_mw.small_ram = %r\n" % MACRO_MW)
    return files


def run(files):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_groups.py"), str(files["table"]),
                           "--netlist", str(files["netlist"]), "--lef", str(files["lef"]),
                           "--report", str(files["report"]), "--limits", str(files["limits"])],
                          capture_output=True, text=True)


def unit_row(output, unit):
    match = re.search(r"^%s\s+(\d+)((?:\s+-?\d+\.\d+){7})$" % re.escape(unit), output, re.M)
    assert match, "no row for %s in\n%s" % (unit, output)
    return int(match.group(1)), [float(value) for value in match.group(2).split()]


def failed(result, text):
    assert result.returncode == 1, result.stdout + result.stderr
    assert text in result.stdout, result.stdout
    assert "Traceback" not in result.stderr, result.stderr


def test_good_inputs(inputs):
    result = run(inputs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "power groups PASS" in result.stdout

    # registers, the leaf buffer by its clock load, the inverter by its load
    # and the output buffer, which reaches no register, by its driver
    cells, values = unit_row(result.stdout, "u_a")
    assert cells == 4
    assert values[0] == pytest.approx(0.041, abs=1e-3)
    assert values[2] == pytest.approx(0.020, abs=1e-3)
    assert values[3] == pytest.approx(0.010, abs=1e-3)

    # the AND gate feeds g_b[1] alone
    cells, values = unit_row(result.stdout, "g_b[]")
    assert cells == 2
    assert values[3] == pytest.approx(0.004, abs=1e-3)
    assert unit_row(result.stdout, "(small_top)")[0] == 1

    # the gate and the memory with the added macro power
    cells, values = unit_row(result.stdout, "u_c")
    assert values[1] == pytest.approx(0.006, abs=1e-3)
    assert values[4] == pytest.approx(2.230, abs=1e-3)

    # the root buffer reaches three units and stays apart
    cells, values = unit_row(result.stdout, "(shared)")
    assert cells == 1
    assert values[2] == pytest.approx(0.050, abs=1e-3)
    assert "by load 2, by clock load 1, by driver 1, left in (shared) 1" in result.stdout
    assert "difference +0.00%" in result.stdout


def test_missing_column_fails(inputs):
    inputs["table"].write_text(table_text(header=HEADER.replace("leakage_w", "leak_w")))
    failed(run(inputs), "has no column leakage_w")


def test_unparsable_line_fails(inputs):
    text = table_text().replace("\t2e-05\t", "\t2e-05 W\t", 1)
    inputs["table"].write_text(text)
    failed(run(inputs), "line 2: a power is not a number")


def test_short_line_fails(inputs):
    inputs["table"].write_text(table_text() + "_9_\tINVx1_ASAP7_75t_R\t0.0\n")
    failed(run(inputs), "has 3 fields, the header 6")


def test_empty_file_fails(inputs):
    inputs["table"].write_text("")
    failed(run(inputs), "is empty")


def test_header_only_fails(inputs):
    inputs["table"].write_text(HEADER + "\n")
    failed(run(inputs), "holds no instance")


def test_netlist_mismatch_fails(inputs):
    rows = [row for row in ROWS if row[0] != "_2_"]
    rows.append(("_7_", "INVx1_ASAP7_75t_R", 1e-6, 2e-6, 1e-9))
    inputs["table"].write_text(table_text(rows))
    result = run(inputs)
    failed(result, "the netlist does not match the table: 2 differences")
    assert "_2_ (INVx1_ASAP7_75t_R) is in the netlist and not in the table" in result.stdout
    assert "_7_ (INVx1_ASAP7_75t_R) is in the table and not in the netlist" in result.stdout


def test_other_cell_fails(inputs):
    rows = [row if row[0] != "_3_" else ("_3_", "BUFx4_ASAP7_75t_R") + row[2:] for row in ROWS]
    inputs["table"].write_text(table_text(rows))
    failed(run(inputs), "_3_ is BUFx2_ASAP7_75t_R in the netlist and BUFx4_ASAP7_75t_R in the table")


def test_total_off_report_fails(inputs):
    inputs["report"].write_text(json.dumps({"figures": {"power_mw": total_mw() * 1.006}}))
    failed(run(inputs), "power groups FAIL")


def test_total_within_tolerance_passes(inputs):
    inputs["report"].write_text(json.dumps({"figures": {"power_mw": total_mw() * 1.004}}))
    result = run(inputs)
    assert result.returncode == 0, result.stdout


def test_limits_without_macro_power_fails(inputs):
    inputs["limits"].write_text("[power]\n")
    failed(run(inputs), "has no [power] macro_mw")


def test_report_without_power_fails(inputs):
    inputs["report"].write_text(json.dumps({"figures": {}}))
    failed(run(inputs), "has no figures.power_mw")
