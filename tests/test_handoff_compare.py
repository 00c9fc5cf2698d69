# ===========================================================================
# test_handoff_compare.py  Hand-off read comparison on small inputs
# ===========================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "handoff_compare.py"
REVISIONS = ("base_1p02ghz", "eco_1p06ghz")
KEYS = ("setup", "hold", "setup-from-inputs", "hold-from-inputs", "setup-to-outputs", "hold-to-outputs")
NETLIST = """module calvert_l2c (a, w, y);
 input [1:0] a;
 input [3:0] w;
 output y;
 BUFx2_ASAP7_75t_R u0 (.A(w[0]), .Y(y));
 BUFx2_ASAP7_75t_R u1 (.A(a[1]), .Y(y));
endmodule
"""


def timing(slack):
    return "".join(f"{key} {slack:.3f} u_x/D u_y/QN\n" for key in KEYS)


def build(tmp_path, read_slack=10.0, message="", unconstrained=""):
    read, flow, handoff = tmp_path / "read", tmp_path / "flow", tmp_path / "handoff"
    read.mkdir()
    for revision in REVISIONS:
        (flow / revision).mkdir(parents=True)
        (handoff / revision).mkdir(parents=True)
        (handoff / revision / "calvert_l2c_final.v").write_text(NETLIST)
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                (flow / revision / f"{mode}_{corner}.timing").write_text(timing(10.0))
                for tool in ("flow", "opensta"):
                    stem = read / f"{revision}_{mode}_{corner}_{tool}"
                    stem.with_suffix(".timing").write_text(timing(read_slack))
                    stem.with_suffix(".log").write_text(
                        "handoff_read: read_sdc begins\n" + message +
                        "handoff_read: read_sdc ends\nhandoff_read: done\n")
                    stem.with_suffix(".unconstrained").write_text(unconstrained)
    return read, flow, handoff


def run(read, flow, handoff, out):
    result = subprocess.run([sys.executable, str(SCRIPT), "--read", str(read), "--flow", str(flow),
                             "--handoff", str(handoff), "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_agreeing_reads_pass(tmp_path):
    code, output = run(*build(tmp_path, read_slack=10.4), tmp_path / "out.txt")
    assert code == 0, output


def test_a_gap_over_one_ps_fails(tmp_path):
    code, output = run(*build(tmp_path, read_slack=11.5), tmp_path / "out.txt")
    assert code != 0
    assert "against the flow's" in output


def test_an_unmatched_object_fails(tmp_path):
    code, output = run(*build(tmp_path, message="Warning 366: x.sdc line 3, port 'p' not found.\n"),
                       tmp_path / "out.txt")
    assert code != 0
    assert "not found" in output


def test_an_unconstrained_end_point_fails(tmp_path):
    code, output = run(*build(tmp_path, unconstrained="Warning: There are 1 unconstrained endpoints.\n  y\n"),
                       tmp_path / "out.txt")
    assert code != 0


def test_an_unloaded_input_is_only_noted(tmp_path):
    read, flow, handoff = build(tmp_path)
    for stem in read.glob("*_flow.unconstrained"):
        stem.write_text("Warning: There are 1 unconstrained endpoints.\n  w[3]\n")
    code, output = run(read, flow, handoff, tmp_path / "out.txt")
    assert code == 0, output
    assert "drive nothing" in output


def test_a_loaded_input_is_not_excused(tmp_path):
    read, flow, handoff = build(tmp_path)
    for stem in read.glob("*_flow.unconstrained"):
        stem.write_text("Warning: There are 1 unconstrained endpoints.\n  w[0]\n")
    code, output = run(read, flow, handoff, tmp_path / "out.txt")
    assert code != 0


def test_a_missing_read_fails(tmp_path):
    read, flow, handoff = build(tmp_path)
    next(read.glob("*.timing")).unlink()
    code, output = run(read, flow, handoff, tmp_path / "out.txt")
    assert code != 0
