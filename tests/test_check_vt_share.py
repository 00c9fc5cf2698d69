# ===========================================================================
# test_check_vt_share.py  SLVT share check on small netlists
# ===========================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "scripts" / "check_vt_share.py"


def run(tmp_path, text, *extra):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), *extra],
                            capture_output=True, text=True, timeout=30)
    return result.returncode, result.stdout + result.stderr


def cells(slvt, other):
    lines = ["module top (a, y);", "  input a;", "  output y;"]
    lines += [f"  INVx1_ASAP7_75t_SL u_s{index} (.A(a), .Y(y));" for index in range(slvt)]
    lines += [f"  INVx1_ASAP7_75t_R u_r{index} (.A(a), .Y(y));" for index in range(other)]
    lines += ["  fakeram_256x128 u_macro (.clk(a));", "endmodule"]
    return "\n".join(lines) + "\n"


def test_share_within_limit(tmp_path):
    code, output = run(tmp_path, cells(3, 7))
    assert code == 0, output
    assert "30.0% of 10 cells" in output


def test_share_over_limit(tmp_path):
    code, output = run(tmp_path, cells(4, 6))
    assert code == 1, output
    assert "MISS slvt_share: 40.0%" in output


def test_tighter_limit(tmp_path):
    code, output = run(tmp_path, cells(3, 7), "--max-percent", "25")
    assert code == 1, output


def test_netlist_without_cells(tmp_path):
    code, output = run(tmp_path, "module top;\nendmodule\n")
    assert code == 2, output


def test_missing_netlist(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.v")],
                            capture_output=True, text=True, timeout=30)
    assert result.returncode == 2
