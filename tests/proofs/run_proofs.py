#!/usr/bin/env python3
# ===========================================================================
# run_proofs.py  Formal proofs of the surviving mutants
# ===========================================================================

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# ---------------------------------------------------------------------------
# Proofs and their cases
# ---------------------------------------------------------------------------
# Each change is an exact text and its replacement, and must match once.
# Changes go to the compared module's file, or by file name to any file that
# the proof lists as mutated. Each of those gets a copy whose module name
# ends in _mutant. A seeded case may also change a file in both copies, to
# show a rule of the original that the proof rests on. The mutant case is
# proven by k-induction. Every seeded case must fail with a trace from the
# start state.

# Kind compare of the stage 3 write flag stuck at 1
MUTANT_90 = (
    "  assign stage3_write = stage_bankop[3] & (stage_kind[3] != KIND_READ);\n",
    "  assign stage3_write = stage_bankop[3] & 1'b1;\n",
)

# Replay condition stuck at 0 for the clear of wait_any
MUTANT_108 = (
    "        if (replay_issue && cand_onehot[i]) begin\n"
    "          parked[i]   <= 1'b0;\n"
    "          wait_any[i] <= 1'b0;\n"
    "        end\n",
    "        if (replay_issue && cand_onehot[i]) begin\n"
    "          parked[i]   <= 1'b0;\n"
    "        end\n"
    "        if (1'b0) begin\n"
    "          wait_any[i] <= 1'b0;\n"
    "        end\n",
)

# Send compare stuck at 1 in the read flag clear of one MSHR
SEND_COMPARE = "        if (send_valid && send_index == 5'(i)) begin\n"


def send_compare_stuck(entry):
    return (SEND_COMPARE, f"        if (send_valid && ((i == {entry}) || send_index == 5'(i))) begin\n")


# Top mutant 28 on MSHR 0
MUTANT_28_TOP = send_compare_stuck(0)

# Bank proofs, with the macro wrappers read as black boxes
BANK_FILES = ["l2c_pkg.sv", "l2c_sram_tag.sv", "l2c_sram_data.sv", "l2c_sram_check.sv",
              "l2c_clock_gate.sv", "l2c_secded_encode.sv", "l2c_secded_decode.sv",
              "l2c_bank_lookup.sv", "l2c_bank_plru.sv", "l2c_bank.sv"]
BANK_HARNESS = ["clock_gate_cell.sv", "l2c_bank_miter.sv"]

# Tag clock gate's test enable stuck at 1
MUTANT_7 = {
    "l2c_clock_gate.sv": [("    .SE   (test_enable),\n", "    .SE   (1'b1),\n")],
    "l2c_bank.sv": [("  l2c_clock_gate u_tag_clock_gate (\n",
                     "  l2c_clock_gate_mutant u_tag_clock_gate (\n")],
}

# Bit 5 of the input context register's next value inverted
MUTANT_11 = (
    "      input_ctx <= req_ctx;\n"
    "    end\n",
    "    end\n"
    "    input_ctx <= (req_valid ? req_ctx : input_ctx) ^ CTX_BITS'(1 << 5);\n",
)


# Syndrome bit 6 stuck at 0 in the compare of one check bit, at tag way 1
# alone. The decoder's copy takes a parameter that the lookup's copy sets
# for way 1 only.
def check_compare(check_bit):
    return {
        "l2c_secded_decode.sv": [
            ("  parameter int CHECK_BITS = 8\n) (\n",
             "  parameter int CHECK_BITS = 8,\n"
             "  parameter bit MUTATED    = 1'b0\n) (\n"),
            ("      check_flip[bit_index] = syndrome == CHECK_BITS'(1 << bit_index);\n",
             f"      check_flip[bit_index] = (MUTATED && bit_index == {check_bit}"
             " ? syndrome & ~CHECK_BITS'(1 << 6) : syndrome)\n"
             "                              == CHECK_BITS'(1 << bit_index);\n"),
        ],
        "l2c_bank_lookup.sv": [
            ("    l2c_secded_decode #(\n",
             "    l2c_secded_decode_mutant #(\n"
             "      .MUTATED    (index == 1),\n"),
        ],
        "l2c_bank.sv": [("  l2c_bank_lookup #(\n", "  l2c_bank_lookup_mutant #(\n")],
    }


# Mutant 15 is the compare of check bit 5
MUTANT_15 = check_compare(5)

PROOFS = {
    "mutant_90": {
        "module": "l2c_arbiter",
        "files": ["l2c_pkg.sv", "l2c_arbiter.sv"],
        "cases": {
            "mutant": {"rtl": [MUTANT_90]},
            "whole_flag": {"rtl": [(
                MUTANT_90[0],
                "  assign stage3_write = 1'b1;\n",
            )]},
            "beat_1_source": {"rtl": [(
                "  assign wbus_from_fill = stage3_write ? (stage_kind[3] == KIND_FILL)"
                " : (stage_kind[4] == KIND_FILL);\n",
                "  assign wbus_from_fill = stage3_write ? (stage_kind[3] == KIND_FILL)"
                " : (stage_kind[4] != KIND_READ);\n",
            )]},
        },
    },
    "mutant_108": {
        "module": "l2c_dab",
        "files": ["l2c_pkg.sv", "l2c_sram_dab_header.sv", "l2c_sram_dab_data.sv", "l2c_dab.sv",
                  "l2c_arbiter.sv"],
        "mutated": ["l2c_dab.sv", "l2c_arbiter.sv"],
        "cases": {
            "mutant": {"rtl": [MUTANT_108]},
            "replay_clear": {"rtl": [(
                MUTANT_108[0],
                "        if (1'b0) begin\n"
                "          parked[i]   <= 1'b0;\n"
                "          wait_any[i] <= 1'b0;\n"
                "        end\n",
            )]},
            "no_completion_rule": {
                "rtl": [MUTANT_108],
                "harness": [
                    ("    if (original.complete_valid) begin\n"
                     "      assume (original.g_dab.u_dab.valid[original.writeback_entry]);\n"
                     "      assume (!original.g_dab.u_dab.complete[original.writeback_entry]);\n"
                     "    end\n", ""),
                    ("  localparam bit LEMMAS = 1'b1;\n", "  localparam bit LEMMAS = 1'b0;\n"),
                ],
            },
            "waiting_compared": {
                "rtl": [MUTANT_108],
                "harness": [(
                    "    assert (original.head_take          == mutant.head_take);\n",
                    "    assert (original.head_take          == mutant.head_take);\n"
                    "    assert (original.dab_waiting        == mutant.dab_waiting);\n",
                )],
            },
            "stage_4_not_exempt": {
                "rtl": [MUTANT_108],
                "both": {"l2c_arbiter.sv": [(
                    "  assign mshr_take     = mshr_alloc_ok & (stage_waiter[4] | ~mshr_reserved);\n",
                    "  assign mshr_take     = mshr_alloc_ok & ~mshr_reserved;\n",
                )]},
            },
            "stages_not_reserved": {
                "rtl": [MUTANT_108],
                "both": {"l2c_arbiter.sv": [(
                    "  assign mshr_reserved = dab_waiting | (|stage_waiter[STAGES-2:0]);\n",
                    "  assign mshr_reserved = dab_waiting;\n",
                )]},
            },
        },
    },
    "mutant_28_top": {
        "module": "l2c_mshr",
        "files": ["l2c_pkg.sv", "l2c_mshr.sv"],
        "cases": {
            "mutant": {"rtl": [MUTANT_28_TOP]},
            "entry_1": {"rtl": [send_compare_stuck(1)]},
            "every_entry": {"rtl": [(SEND_COMPARE, "        if (send_valid) begin\n")]},
        },
    },
    "mutant_7": {
        "module": "l2c_bank",
        "files": BANK_FILES,
        "mutated": ["l2c_bank.sv", "l2c_clock_gate.sv"],
        "harness": BANK_HARNESS,
        "cases": {
            "mutant": {"rtl": MUTANT_7},
            "select_in_standby": {"rtl": {
                **MUTANT_7,
                "l2c_bank.sv": MUTANT_7["l2c_bank.sv"] + [(
                    "  assign tag_chip_enable  = tag_write | {2{input_valid}};\n",
                    "  assign tag_chip_enable  = tag_write | {2{input_valid | standby}};\n",
                )],
            }},
            "standby_busy": {
                "rtl": MUTANT_7,
                "harness": {"l2c_bank_miter.sv": [(
                    "      assume (original.idle && !req_valid);\n",
                    "      assume (original.init_done && !req_valid);\n",
                )]},
            },
        },
    },
    "mutant_11": {
        "module": "l2c_bank",
        "files": BANK_FILES,
        "mutated": ["l2c_bank.sv"],
        "harness": BANK_HARNESS,
        "cases": {
            "mutant": {"rtl": [MUTANT_11]},
            "between_requests": {"rtl": [(
                MUTANT_11[0],
                "    end\n"
                "    input_ctx <= req_valid ? req_ctx : input_ctx ^ CTX_BITS'(1 << 5);\n",
            )]},
            "back_to_back": {
                "rtl": [MUTANT_11],
                "harness": {"l2c_bank_miter.sv": [("      assume (!req_last);\n", "")]},
            },
        },
    },
    "mutant_15": {
        "module": "l2c_bank",
        "files": BANK_FILES,
        "mutated": ["l2c_bank.sv", "l2c_bank_lookup.sv", "l2c_secded_decode.sv"],
        "harness": BANK_HARNESS,
        "cases": {
            "mutant": {"rtl": MUTANT_15},
            "check_bit_6": {"rtl": check_compare(6)},
            "free_tag_data": {
                "rtl": MUTANT_15,
                "harness": {"l2c_bank_miter.sv": [(
                    "      tag_held[half]   <= tag_acts[half]   ? tag_next[half]   : tag_shown[half];\n",
                    "      tag_held[half]   <= tag_next[half];\n",
                )]},
            },
        },
    },
}


SOLVER_SLOTS = 2


class SetupError(Exception):
    pass


# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------
def apply_changes(text, changes, where):
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            first = old.strip().splitlines()[0]
            raise SetupError(f"{where}: change matches {count} times, not once: {first}")
        text = text.replace(old, new)
    return text


# The mutant check reads the RTL without its concurrent assertions, and
# the SystemVerilog reader refuses them, so both copies leave them out.
def strip_concurrent_assertions(text):
    text = re.sub(r"\n[ \t]*property\s+\w+;.*?endproperty[ \t]*(?=\n)", "", text, flags=re.S)
    pieces = []
    position = 0
    asserts = 0
    for match in re.finditer(r"assert\s+property\s*\(", text):
        if match.start() < position:
            continue
        pieces.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        tail = re.match(r"\s*;", text[index:])
        if depth or not tail:
            raise SetupError("concurrent assertion without its closing ');'")
        position = index + tail.end()
        asserts += 1
    pieces.append(text[position:])
    return "".join(pieces), asserts


def by_file(changes, default):
    return changes if isinstance(changes, dict) else {default: changes}


def rename_module(text, module, where):
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        raise SetupError(f"{where}: module {module} declared {count} times, not once")
    return text


def prepare_case(proof_name, proof, case, folder, rtl):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    module_file = f"{proof['module']}.sv"
    mutated = proof.get("mutated", [module_file])
    rtl_changes = by_file(case.get("rtl", []), module_file)
    for name in rtl_changes:
        if name not in mutated:
            raise SetupError(f"{name}: changed, but no mutated copy of it is made")
    both_changes = by_file(case.get("both", []), module_file)
    for name in both_changes:
        if name not in proof["files"]:
            raise SetupError(f"{name}: changed in both copies, but not a file of the proof")

    # RTL and the mutated copies
    left_out = 0
    for name in proof["files"]:
        source = rtl / name
        if not source.is_file():
            raise SetupError(f"missing {source}")
        text = apply_changes(source.read_text(), both_changes.get(name, []), name)
        if name not in mutated:
            (folder / name).write_text(text)
            continue
        text, asserts = strip_concurrent_assertions(text)
        left_out += asserts
        (folder / name).write_text(text)
        module = name[:-len(".sv")]
        mutant = rename_module(text, module, name)
        mutant = apply_changes(mutant, rtl_changes.get(name, []), name)
        (folder / f"{module}_mutant.sv").write_text(mutant)

    # Harness
    own = f"{proof_name}.sv"
    harness_changes = by_file(case.get("harness", []), own)
    for name in proof.get("harness", []) + [own]:
        source = HERE / name
        if not source.is_file():
            raise SetupError(f"missing {source}")
        text = apply_changes(source.read_text(), harness_changes.pop(name, []), name)
        (folder / name).write_text(text)
    if harness_changes:
        raise SetupError(f"changes to files outside the harness: {', '.join(harness_changes)}")
    shutil.copy(HERE / f"{proof_name}.sby", folder)
    return left_out


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def run_sby(folder, proof_name, task, timeout):
    command = ["sby", "-f", f"{proof_name}.sby", task]
    log = folder / "sby.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            handle.write(f"{error}\n")
            return "NOT_RUN", 0.0, log
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "TIMEOUT", time.monotonic() - start, log
    elapsed = time.monotonic() - start
    status_file = folder / f"{proof_name}_{task}" / "status"
    words = status_file.read_text().split() if status_file.is_file() else []
    return (words[0] if words else "NO_STATUS"), elapsed, log


def failed_assertions(log, folder, own):
    first = {}
    for match in re.finditer(r"failed assertion \S+ at (\S+?\.sv):(\d+)\.\S+ step (\d+)",
                             log.read_text()):
        place = (match.group(1), int(match.group(2)))
        step = int(match.group(3))
        if place not in first or step < first[place]:
            first[place] = step
    failures = []
    for (name, line), step in first.items():
        source = folder / Path(name).name
        if not source.is_file():
            text = f"{name}:{line}"
        else:
            text = source.read_text().splitlines()[line - 1].strip()
            if source.name != own:
                text = f"{source.name}: {text}"
        failures.append((step, line, text))
    return sorted(failures)


def run_case(proof_name, proof, case_name, case, out, rtl, timeout):
    folder = out / proof_name / case_name
    try:
        left_out = prepare_case(proof_name, proof, case, folder, rtl)
    except SetupError as error:
        return False, [f"{proof_name} {case_name}: FAIL, the copy could not be made: {error}"]
    task = "proof" if case_name == "mutant" else "seeded"
    status, elapsed, log = run_sby(folder, proof_name, task, timeout)
    head = f"{proof_name} {case_name}:"
    note = f"in {elapsed:.0f} s, {left_out} concurrent assertion statements left out (log {log})"

    if task == "proof":
        proven = status == "PASS" and "successful proof by k-induction" in log.read_text()
        if proven:
            return True, [f"{head} PASS, proven by k-induction {note}"]
        return False, [f"{head} FAIL, not proven ({status}) {note}"]

    failures = failed_assertions(log, folder, f"{proof_name}.sv")
    if status == "FAIL" and failures:
        report = [f"{head} PASS, caught at step {failures[0][0]} {note}"]
        report += [f"    step {step:2d}  line {line:3d}  {text}" for step, line, text in failures]
        return True, report
    if status == "FAIL":
        return False, [f"{head} FAIL, no failed assertion found in the log {note}"]
    return False, [f"{head} FAIL, no failure of the seeded case ({status}) {note}"]


def tool_versions():
    versions = []
    for command in (["yosys", "-V"], ["sby", "--version"], ["yices", "--version"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            versions.append(result.stdout.strip().splitlines()[0])
        except (OSError, IndexError, subprocess.TimeoutExpired):
            versions.append(f"{command[0]}: not found")
    return versions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "proofs")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("proofs", nargs="*", default=list(PROOFS))
    args = parser.parse_args()

    for name in args.proofs:
        if name not in PROOFS:
            print(f"mutant-proofs: FAIL, no proof named {name}")
            return 1

    # Versions and commit
    report = [f"tool: {version}" for version in tool_versions()]
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "rtl", "tests/proofs"],
                           capture_output=True, text=True).stdout.strip()
    report.append(f"commit: {commit}{' with local changes' if dirty else ''}")
    report.append(f"rtl: {args.rtl.resolve()}")
    for line in report:
        print(line, flush=True)

    # Cases, at most two solver processes at a time
    # A proof runs its base case and its induction side by side, so it
    # takes both slots, and a seeded case takes one.
    jobs = [(proof_name, case_name) for proof_name in args.proofs
            for case_name in PROOFS[proof_name]["cases"]]
    results = {}
    free = [SOLVER_SLOTS]
    ready = threading.Condition()

    def work(proof_name, case_name, slots):
        outcome = run_case(proof_name, PROOFS[proof_name], case_name,
                           PROOFS[proof_name]["cases"][case_name], args.out,
                           args.rtl.resolve(), args.timeout)
        with ready:
            results[(proof_name, case_name)] = outcome
            free[0] += slots
            ready.notify_all()

    passed = 0
    failed = 0
    shown = 0

    def show_finished():
        nonlocal passed, failed, shown
        while shown < len(jobs) and jobs[shown] in results:
            good, lines = results[jobs[shown]]
            for line in lines:
                print(line, flush=True)
            report.extend(lines)
            passed += good
            failed += not good
            shown += 1

    with ready:
        for proof_name, case_name in jobs:
            slots = SOLVER_SLOTS if case_name == "mutant" else 1
            while free[0] < slots:
                ready.wait()
                show_finished()
            free[0] -= slots
            threading.Thread(target=work, args=(proof_name, case_name, slots)).start()
        while shown < len(jobs):
            ready.wait()
            show_finished()

    closing = f"{passed} passed, {failed} failed"
    print(closing)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.txt").write_text("\n".join(report + [closing]) + "\n")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
