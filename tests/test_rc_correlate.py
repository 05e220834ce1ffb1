# ============================================================================
# test_rc_correlate.py : path delay limit and bad path tables
# ============================================================================
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "rc_correlate.py"
HEADER = "startpoint\tendpoint\textracted_ps\testimated_ps\textracted_slack_ps\testimated_slack_ps\n"


def table(path, rows):
    path.write_text(HEADER + "".join("\t".join(str(value) for value in row) + "\n" for row in rows))
    return path


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def test_paths_within_limit_pass(tmp_path):
    rows = [(f"r{index}/QN", f"r{index + 1}/D", 800.0, 800.0 * (1 + (index % 9 - 4) / 100), 10.0, 9.0)
            for index in range(20)]
    result = run(f"blk={table(tmp_path / 'paths.tsv', rows)}", "--paths", "20")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "correlation PASS" in result.stdout


def test_one_path_off_fails(tmp_path):
    rows = [(f"r{index}/QN", f"r{index + 1}/D", 800.0, 810.0, 10.0, 0.0) for index in range(19)]
    rows.append(("u_acc/QN", "sum_data[3]", 500.0, 531.0, 5.0, -26.0))
    result = run(f"blk={table(tmp_path / 'paths.tsv', rows)}", "--paths", "20")
    assert result.returncode == 1
    assert "FAIL blk: 1 paths outside 5%" in result.stdout
    assert "+6.20%" in result.stdout


def test_path_without_estimate_fails(tmp_path):
    rows = [(f"r{index}/QN", f"r{index + 1}/D", 800.0, 800.0, 10.0, 10.0) for index in range(19)]
    rows.append(("a/QN", "b/D", 700.0, "", 3.0, ""))
    result = run(f"blk={table(tmp_path / 'paths.tsv', rows)}", "--paths", "20")
    assert result.returncode == 1
    assert "1 paths not found under the estimate" in result.stdout


def test_short_or_broken_table_fails(tmp_path):
    rows = [("a/QN", "b/D", 800.0, 800.0, 10.0, 10.0)]
    result = run(f"blk={table(tmp_path / 'paths.tsv', rows)}")
    assert result.returncode == 1
    assert "1 paths, 1000 asked for" in result.stdout

    (tmp_path / "broken.tsv").write_text("start\tend\n")
    result = run(f"blk={tmp_path / 'broken.tsv'}")
    assert result.returncode == 1
    assert "columns are not" in result.stderr
