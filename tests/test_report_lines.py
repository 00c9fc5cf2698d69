# ===========================================================================
# test_report_lines.py  Tests of the report line extraction
# ===========================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "scripts" / "report_lines.py"

LOG = """stage: running synth
ok l2c_bank/01_setup: 28 of 11724 instances touched
=== signoff-l2c_bank
signoff run signoff/l2c_bank.toml -j 12 --release
signoff 1.6d: l2c_bank (block, asap7); logs in build/signoff/l2c_bank
PASS  lock         2 of 2 items passed, 0 s
        note: a note that stays out
figures: setup_slack_ns=0.072672
SIGNOFF PASS l2c_bank: 29 passed
=== vt-check
ok slvt_share: 0.0% of 11710 cells against 35%
=== eco-equivalence
=== every sign-off step passed
"""


def run(tmp_path, log):
    (tmp_path / "make.log").write_text(log)
    out = tmp_path / "lines.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "make.log"), "--header", "lines",
                             "--name", "signoff-l2c_bank=bank-release", "--layout", "signoff-l2c_bank=bank-route-4",
                             "-o", str(out)], capture_output=True, text=True)
    return result, out


def test_lines_kept(tmp_path):
    result, out = run(tmp_path, LOG)
    assert result.returncode == 0
    text = out.read_text()
    assert "bank-release: signoff run signoff/l2c_bank.toml -j 12 --release (bank-route-4)" in text
    assert "  SIGNOFF PASS l2c_bank: 29 passed" in text
    assert "note:" not in text
    assert "  ok l2c_bank/01_setup" in text
    assert "every round proved" in text
    assert text.rstrip().endswith("=== every sign-off step passed")


def test_missing_verdict_fails(tmp_path):
    result, out = run(tmp_path, LOG.replace("SIGNOFF PASS l2c_bank: 29 passed\n", ""))
    assert result.returncode == 1
    assert "no verdict line" in result.stderr
    assert not out.exists()


def test_missing_step_fails(tmp_path):
    result, _ = run(tmp_path, LOG.split("=== signoff-l2c_bank")[0])
    assert result.returncode == 1
    assert "step not in the log" in result.stderr


def test_failed_step_marked(tmp_path):
    result, out = run(tmp_path, LOG.replace("=== eco-equivalence\n", "=== eco-equivalence\n=== eco-equivalence failed\n")
                      .replace("=== every sign-off step passed\n", ""))
    assert result.returncode == 0
    text = out.read_text()
    assert "eco-equivalence: failed" in text
    assert "did not end with every step passed" in text
