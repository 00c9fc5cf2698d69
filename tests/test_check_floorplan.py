# ===========================================================================
# test_check_floorplan.py  Misses and faults that check_floorplan must catch
# ===========================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"
DESIGNS = {"calvert_l2c": "top", "l2c_bank": "bank"}


def run(tmp_path, design, layout=None, config=None, extra=(), lef=CASES / "cells.lef"):
    stem = DESIGNS[design]
    layout_file = tmp_path / f"{stem}.def"
    config_file = tmp_path / f"{stem}.mk"
    layout_file.write_text(layout if layout is not None else (CASES / f"{stem}.def").read_text())
    config_file.write_text(config if config is not None else (CASES / f"{stem}.mk").read_text())
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--design", design, "--def", str(layout_file),
         "--config", str(config_file), "--lef", str(lef), *extra],
        capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edited(stem, *changes):
    text = (CASES / f"{stem}").read_text()
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new, 1)
    return text


# ---------------------------------------------------------------------------
# Good layouts
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("design", sorted(DESIGNS))
def test_good_layout_passes(tmp_path, design):
    code, output = run(tmp_path, design)
    assert code == 0, output
    assert "0 misses" in output


# ---------------------------------------------------------------------------
# Top misses
# ---------------------------------------------------------------------------

TOP_MISSES = [
    ("clock on the south edge",
     [("+ FIXED ( 120 2004 ) N", "+ FIXED ( 700000 120 ) N")], "MISS pin sides"),
    ("response pin west of the core request",
     [("+ FIXED ( 380004 120 ) N", "+ FIXED ( 310008 120 ) N")], "MISS pin order"),
    ("activity pin far east",
     [("+ FIXED ( 600012 120 ) N", "+ FIXED ( 700008 120 ) N")], "MISS pin stretch"),
    ("die too tall",
     [("DIEAREA ( 0 0 ) ( 920160 219510 )", "DIEAREA ( 0 0 ) ( 920160 300000 )")], "MISS outline"),
    ("wide channel",
     [("u_bank3 l2c_bank + FIXED ( 691632 51300 )", "u_bank3 l2c_bank + FIXED ( 698112 51300 )")], "MISS banks"),
    ("mirrored bank",
     [("u_bank1 l2c_bank + FIXED ( 239760 51300 ) N", "u_bank1 l2c_bank + FIXED ( 239760 51300 ) FN")],
     "MISS banks"),
    ("SRAM halo without a keep-out",
     [("    - PLACEMENT RECT ( 325296 15120 ) ( 337976 47440 ) ;\n", "")], "MISS halos"),
    ("cell in an SRAM halo",
     [("clkbuf BUF + PLACED ( 20000 1080 )", "clkbuf BUF + PLACED ( 336000 19980 )")], "MISS halos"),
    ("SRAM pair not facing",
     [("u_fill_buffer_0 fakeregfile_64x64 + FIXED ( 507600 17280 ) FN",
       "u_fill_buffer_0 fakeregfile_64x64 + FIXED ( 507600 17280 ) N")], "MISS macro pairs"),
    ("cell above the strip",
     [("ack_q FF + PLACED ( 150012 1080 )", "ack_q FF + PLACED ( 150012 100170 )")], "MISS strip"),
    ("supply strap on M8",
     [("+ ROUTED M7 544 + SHAPE STRIPE ( 5672 0 )", "+ ROUTED M8 544 + SHAPE STRIPE ( 5672 0 )")], "MISS layers"),
    ("chain missing its port",
     [("    - scan_in[44] ( PIN scan_in[44] ) ( sff44 SI ) + USE SIGNAL ;\n", "")], "MISS scan chains"),
    ("chain in the wrong clock",
     [("( sff33 CLK ) ", ""), ("( PIN reg_clk ) ( sff44 CLK )", "( PIN reg_clk ) ( sff44 CLK ) ( sff33 CLK )")],
     "clocked by"),
    ("chain ending on a synchronizer",
     [("( PIN reg_req ) ( sff44 D )", "( PIN reg_req )"), ("( ack_q QN ) ( sff43 D )", "( ack_q QN ) ( sff44 D )")],
     "first stage of a synchronizer"),
    ("chain forking",
     [("( sff32a QN ) ( sff32b SI )", "( sff32a QN ) ( sff32b SI ) ( sff33 SI )")], "ways on"),
]


@pytest.mark.parametrize("name, changes, expected", TOP_MISSES, ids=[case[0] for case in TOP_MISSES])
def test_top_miss(tmp_path, name, changes, expected):
    code, output = run(tmp_path, "calvert_l2c", layout=edited("top.def", *changes))
    assert code == 1, output
    assert expected in output, output


def test_top_chain_length(tmp_path):
    code, output = run(tmp_path, "calvert_l2c", extra=["--chain-max", "2"])
    assert code == 1, output
    assert "holds 3 flops, over 2" in output


def test_top_routing_layer_setting(tmp_path):
    config = edited("top.mk", ("MAX_ROUTING_LAYER = M7", "MAX_ROUTING_LAYER = M8"))
    code, output = run(tmp_path, "calvert_l2c", config=config)
    assert code == 1, output
    assert "MISS layers: MAX_ROUTING_LAYER is M8" in output


# ---------------------------------------------------------------------------
# Bank misses
# ---------------------------------------------------------------------------

BANK_MISSES = [
    ("utilization low",
     [("    - u_tag_1 fakeram7_64x256 + FIXED ( 60000 47520 ) N ;\n", "")], "MISS utilization"),
    ("clock at the west end",
     [("+ FIXED ( 65004 120 ) N", "+ FIXED ( 20004 120 ) N")], "MISS clock pin"),
    ("pin on the west edge",
     [("+ FIXED ( 30012 120 ) N", "+ FIXED ( 120 30012 ) N")], "MISS pin sides"),
    ("data macro not mirrored",
     [("u_data_0 fakeram_256x128 + FIXED ( 6000 3780 ) FN", "u_data_0 fakeram_256x128 + FIXED ( 6000 3780 ) N")],
     "MISS macro pairs"),
    ("pin channel too wide",
     [("u_data_1 fakeram_256x128 + FIXED ( 30000 3780 )", "u_data_1 fakeram_256x128 + FIXED ( 33000 3780 )")],
     "face across"),
    ("pin on M7",
     [("+ LAYER M5 ( -12 -120 ) ( 12 120 )\n        + FIXED ( 100008 120 )",
       "+ LAYER M7 ( -12 -120 ) ( 12 120 )\n        + FIXED ( 100008 120 )")], "MISS layers"),
    ("cell in a macro halo",
     [("sff7 SCANFF + PLACED ( 34380 1080 )", "sff7 SCANFF + PLACED ( 34380 2700 )")], "MISS halos"),
    ("chain not stitched",
     [("    - scan_out[3] ( sff3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;\n", "")], "MISS scan chains"),
]


@pytest.mark.parametrize("name, changes, expected", BANK_MISSES, ids=[case[0] for case in BANK_MISSES])
def test_bank_miss(tmp_path, name, changes, expected):
    code, output = run(tmp_path, "l2c_bank", layout=edited("bank.def", *changes))
    assert code == 1, output
    assert expected in output, output


def test_bank_routing_layer_setting(tmp_path):
    config = edited("bank.mk", ("MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7"))
    code, output = run(tmp_path, "l2c_bank", config=config)
    assert code == 1, output
    assert "MISS layers" in output


def test_bank_utilization_grows_only_after_placement(tmp_path):
    layout = edited("bank.def", ("    - u_tag_1 fakeram7_64x256 + FIXED ( 60000 47520 ) N ;\n",
                                 "    - u_tag_1 fakeram7_64x256 + FIXED ( 60000 47520 ) N ;\n"
                                 "    - u_tag_2 fakeram7_64x256 + FIXED ( 92000 47520 ) N ;\n"))
    code, output = run(tmp_path, "l2c_bank", layout=layout, extra=["--stage", "floorplan"])
    assert code == 1, output
    assert "MISS utilization" in output


# ---------------------------------------------------------------------------
# Inputs that cannot be read
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("case, expected", [
    ("unparsed_line.def", "unparsed line"),
    ("no_nets.def", "no NETS section"),
    ("bad_component.def", "unparsed component field"),
    ("no_end.def", "no END DESIGN"),
])
def test_unreadable_layout(tmp_path, case, expected):
    code, output = run(tmp_path, "calvert_l2c", layout=(CASES / case).read_text())
    assert code == 2, output
    assert expected in output, output


def test_missing_layout(tmp_path):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--design", "calvert_l2c", "--def", str(tmp_path / "absent.def"),
         "--config", str(CASES / "top.mk"), "--lef", str(CASES / "cells.lef")],
        capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "no such file" in result.stderr


def test_unparsed_config(tmp_path):
    config = (CASES / "top.mk").read_text() + "ifeq ($(PLATFORM),asap7)\nendif\n"
    code, output = run(tmp_path, "calvert_l2c", config=config)
    assert code == 2, output
    assert "unparsed line: ifeq" in output


def test_config_without_setting(tmp_path):
    config = edited("top.mk", ("export MACRO_ROWS_HALO_X = 2.16\n", ""))
    code, output = run(tmp_path, "calvert_l2c", config=config)
    assert code == 2, output
    assert "config has no MACRO_ROWS_HALO_X" in output


def test_master_without_size(tmp_path):
    lef = tmp_path / "short.lef"
    lef.write_text((CASES / "cells.lef").read_text().replace("  SIZE 1.080 BY 0.270 ;\n", "", 1))
    code, output = run(tmp_path, "calvert_l2c", lef=lef)
    assert code == 2, output
    assert "no LEF size for master SCANFF" in output


# ---------------------------------------------------------------------------
# Pending list
# ---------------------------------------------------------------------------

UTILIZATION_MISS = [("    - u_tag_1 fakeram7_64x256 + FIXED ( 60000 47520 ) N ;\n", "")]


def test_listed_miss_passes(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("floorplan_l2c_bank_utilization  48% against 53%\n")
    code, output = run(tmp_path, "l2c_bank", layout=edited("bank.def", *UTILIZATION_MISS),
                       extra=("--pending", str(pending)))
    assert code == 0, output
    assert "(pending: floorplan_l2c_bank_utilization)" in output


def test_other_row_does_not_excuse(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("floorplan_l2c_bank_halos  not this one\nl2c_bank:utilization  a sign-off row\n")
    code, output = run(tmp_path, "l2c_bank", layout=edited("bank.def", *UTILIZATION_MISS),
                       extra=("--pending", str(pending)))
    assert code == 1, output
    assert "MISS utilization" in output


def test_stale_row_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("floorplan_l2c_bank_utilization  no longer true\n")
    code, output = run(tmp_path, "l2c_bank", extra=("--pending", str(pending)))
    assert code == 1, output
    assert "STALE pending row floorplan_l2c_bank_utilization" in output


def test_missing_pending_list(tmp_path):
    code, output = run(tmp_path, "l2c_bank", extra=("--pending", str(tmp_path / "absent")))
    assert code == 2, output


# ---------------------------------------------------------------------------
# Chains through scan_en gates
# ---------------------------------------------------------------------------

def gated(enable):
    return [
        ("COMPONENTS 32 ;", "COMPONENTS 34 ;"),
        ("    - sff44 SCANFF + PLACED ( 128736 1080 ) N ;\n",
         "    - sff44 SCANFF + PLACED ( 128736 1080 ) N ;\n"
         "    - gate_in AND2 + PLACED ( 140000 1080 ) N ;\n"
         "    - gate_out AND2 + PLACED ( 141000 1080 ) N ;\n"),
        ("NETS 34 ;", "NETS 36 ;"),
        ("    - scan_in[44] ( PIN scan_in[44] ) ( sff44 SI ) + USE SIGNAL ;\n",
         "    - scan_in[44] ( PIN scan_in[44] ) ( gate_in A ) + USE SIGNAL ;\n"
         "    - gated_in ( gate_in Y ) ( sff44 SI ) + USE SIGNAL ;\n"),
        ("    - scan_out[44] ( sff44 QN ) ( PIN scan_out[44] ) + USE SIGNAL ;\n",
         "    - chain_end ( sff44 QN ) ( gate_out A ) + USE SIGNAL ;\n"
         "    - scan_out[44] ( gate_out Y ) ( PIN scan_out[44] ) + USE SIGNAL ;\n"
         f"    - gate_enable ( PIN {enable} ) ( gate_in B ) ( gate_out B ) + USE SIGNAL ;\n"),
    ]


def test_chain_through_scan_en_gates(tmp_path):
    code, output = run(tmp_path, "calvert_l2c", layout=edited("top.def", *gated("scan_en")))
    assert code == 0, output


def test_chain_gated_by_other_signal(tmp_path):
    code, output = run(tmp_path, "calvert_l2c", layout=edited("top.def", *gated("reg_req")))
    assert code == 1, output
    assert "MISS scan chains" in output
