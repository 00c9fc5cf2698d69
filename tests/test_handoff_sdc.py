# ===========================================================================
# test_handoff_sdc.py  Hand-off SDC writer and guard on small inputs
# ===========================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "handoff_sdc.py"


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def resolved(tmp_path, corner, shift):
    """Arrivals of three registers, the middle one nearest the mean."""
    stem = tmp_path / f"func_{corner}"
    stem.with_suffix(".sinks").write_text(
        f"clk u_a/CLK {600 + shift:.3f}\nclk u_b/CLK {610 + shift:.3f}\nclk u_c/CLK {620 + shift:.3f}\n"
        "reg_clk u_r/CLK 170.0\nreg_clk u_s/CLK 180.0\n")
    stem.with_suffix(".ref").write_text("clk u_b/CLK\nreg_clk u_r/CLK\n")
    return stem


def test_design_sdcs_fail_the_guard():
    code, output = run("check", ROOT / "constraints" / "calvert_l2c_func.sdc",
                       ROOT / "constraints" / "calvert_l2c_shift.sdc")
    assert code != 0
    assert "sources a file" in output
    assert "reads the environment" in output
    assert "calls the sign-off helper" in output


def test_written_copy_stands_alone(tmp_path):
    stems = [resolved(tmp_path, corner, shift) for corner, shift in (("SS", 0), ("TT", -1), ("FF", -2))]
    out = tmp_path / "calvert_l2c_func.sdc"
    code, output = run("write", "--sdc", ROOT / "constraints" / "calvert_l2c_func.sdc", "--period", "943",
                       "--revision", "test", "--out", out, "--resolved", *stems)
    assert code == 0, output
    text = out.read_text()
    assert "set clk_period 943\n" in text
    assert "::env" not in text and "source " not in text
    assert "set_case_analysis 0 [get_ports scan_en]\n" in text
    assert "-reference_pin [get_pins {u_b/CLK}]" in text
    code, output = run("check", out)
    assert code == 0, output


def test_guard_needs_a_file():
    code, output = run("check")
    assert code != 0
