# ===========================================================================
# test_eco_patch.py  Tests of the functional patch derivation
# ===========================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "eco_patch.py"
CASES = ROOT / "tests" / "cases" / "eco_patch"

pytestmark = pytest.mark.skipif(shutil.which("yosys") is None or shutil.which("yosys-abc") is None,
                                reason="the proofs need Yosys and ABC")


def run(tmp_path, new="new.v"):
    command = [sys.executable, str(SCRIPT), "--top", "top", "--new", str(CASES / new), "--old", str(CASES / "old.v"),
               "--def", str(CASES / "old.def"), "--liberty", str(CASES / "cells.lib"), "--work", str(tmp_path / "work"),
               "--tcl", str(tmp_path / "patch.tcl"), "--report", str(tmp_path / "report.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def test_changed_register_is_patched(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "report.txt").read_text()
    assert "end points changed 1\n  r1$_DFF_P_/D\n" in report
    assert "cells added 1\n  eco_fn_cell_1 OR2x2_ASAP7_75t_R\n" in report
    assert "cells removed 1\n  g1 AND2x2_ASAP7_75t_R\n" in report
    patch = (tmp_path / "patch.tcl").read_text()
    assert "eco_reconnect {r1$_DFF_P_} D {eco_fn_net_2}" in patch
    assert "eco_remove {g1}" in patch


def test_register_missing_in_old_netlist_fails(tmp_path):
    text = (CASES / "new.v").read_text().replace("\\r2$_DFF_P_ ", "\\r3$_DFF_P_ ")
    (tmp_path / "renamed.v").write_text(text)
    result = run(tmp_path, new=tmp_path / "renamed.v")
    assert result.returncode != 0
    assert "missing in the old one" in result.stdout + result.stderr
