#!/usr/bin/env bash
# ===========================================================================
# run.sh  Four-state reset check of the slice RTL
# ===========================================================================
# Usage: tests/fourstate/run.sh NAME [RTL_DIR]
# RTL_DIR stands in for rtl/ (a copy under build/ for the failing case),
# FOURSTATE_DEFINES lists the macros of a revision (NAME=VALUE), and
# FOURSTATE_CASE picks the case: reset (default) or reg_clk_still.

set -u

name=${1:?usage: run.sh NAME [RTL_DIR]}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${2:-$root/rtl}" && pwd) || exit 1
out=$root/build/fourstate/$name
seed=${FOURSTATE_SEED:-1}
test_case=${FOURSTATE_CASE:-reset}
case $test_case in
    reset|reg_clk_still) ;;
    *) echo "fourstate: FAIL $name, unknown case $test_case"; exit 1 ;;
esac

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# File list: fault package first, then models, RTL and bench
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
{
    for define in ${FOURSTATE_DEFINES:-}; do
        echo "+define+$define"
    done
    if [ "$test_case" = reg_clk_still ]; then
        echo "+reg_clk_still"
    fi
    echo "-v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "$root/tb/macros/l2c_fault_pkg.sv"
    ls "$root"/tb/macros/*.sv | grep -v '/l2c_fault_pkg.sv$'
    python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
        "$root/designs/calvert_l2c.json" | sed "s|^rtl/|$rtl/|"
    echo "$root/tests/fourstate/l2c_reset_x_tb.sv"
} > "$out/files.f"
while read -r file; do
    if [[ $file == +* ]]; then
        continue
    fi
    if [ ! -f "${file#-v }" ]; then
        echo "fourstate: FAIL, missing $file"
        exit 1
    fi
done < "$out/files.f"

# Simulation
"$root/tools/fourstate.sh" "$out/files.f" l2c_reset_x_tb "$seed" "$out/sim.log"
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E '^(FAIL|FOURSTATE|reset released|response beats|reg_clk started|register |fourstate:)' \
    "$out/sim.log"

# Verdict
# The testbench judges the outputs only. An assertion of the RTL reports to
# the simulator, so the counts that the wrapper appends decide as well, and a
# log without them fails.
firings=$(sed -nE 's/^fourstate: assertion firings ([0-9]+)$/\1/p' "$out/sim.log")
errors=$(sed -nE 's/^fourstate: errors ([0-9]+)$/\1/p' "$out/sim.log")
if [ -z "$firings" ] || [ -z "$errors" ]; then
    echo "fourstate: FAIL $name, no error count in the log (log $out/sim.log)"
    exit 1
fi

if [ $status -ne 0 ] || [ "$firings" -ne 0 ] || [ "$errors" -ne 0 ] \
   || ! grep -q '^FOURSTATE OUTPUTS KNOWN' "$out/sim.log"; then
    echo "fourstate: FAIL $name, exit $status, $firings assertion firings, $errors errors" \
         "after ${elapsed} s (log $out/sim.log)"
    exit 1
fi
echo "fourstate: PASS $name, outputs known and no assertion fired, in ${elapsed} s"
