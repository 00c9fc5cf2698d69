# ===========================================================================
# test_check_except.py  Tests of the frozen exception check
# ===========================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "scripts" / "check_except.py"
REPORT = "end points changed 1\n  a/D\ncells added 1\n  eco_fn_cell_1 INVx1\ncells removed 2\n  _1_ AND2x2\n  _2_ OR2x2\n"


def run(tmp_path, excepted, report=REPORT):
    (tmp_path / "config.toml").write_text("[frozen]\nexcept = [" + ", ".join(f'"{n}"' for n in excepted) + "]\n")
    (tmp_path / "report.txt").write_text(report)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "config.toml"), str(tmp_path / "report.txt")],
                          capture_output=True, text=True)


def test_equal_lists_pass(tmp_path):
    assert run(tmp_path, ["_2_", "_1_"]).returncode == 0


def test_missing_cell_fails(tmp_path):
    result = run(tmp_path, ["_1_"])
    assert result.returncode == 1
    assert "_2_ removed by the patch" in result.stdout


def test_extra_cell_fails(tmp_path):
    assert run(tmp_path, ["_1_", "_2_", "_3_"]).returncode == 1


def test_report_without_list_fails(tmp_path):
    assert run(tmp_path, ["_1_"], report="end points changed 0\n").returncode == 2
