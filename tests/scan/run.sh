#!/usr/bin/env bash
# ===========================================================================
# run.sh  Scan shift check of one gate netlist
# ===========================================================================
# Usage: tests/scan/run.sh NAME --top MODULE --netlist FILE [--netlist FILE]
#        [--stitch-log LOG] [--clock PORT]
# Exit 0 only when the chains trace cleanly and the simulation passes.

set -u

name=${1:?usage: run.sh NAME --top MODULE --netlist FILE ...}
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/scan/$name
build_timeout=${SCAN_BUILD_TIMEOUT:-600}
run_timeout=${SCAN_RUN_TIMEOUT:-120}
seed=${SCAN_SEED:-1}

for tool in python3 verilator timeout; do
    if ! command -v $tool > /dev/null; then
        echo "scan: FAIL, $tool not found"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# Trace and testbench
python3 "$root/tests/scan/scan_shift.py" --out "$out" "$@" 2>&1 | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
if [ ! -f "$out/scan_shift_tb.sv" ]; then
    echo "scan: FAIL, no testbench written (exit $trace_status)"
    exit 1
fi

# Build
# Spare cells of the early-wake revision leave their outputs unconnected
timeout "$build_timeout" verilator --binary --timing \
    -Wno-SPECIFYIGN -Wno-PINMISSING --timescale 1ns/1ps \
    --x-initial unique --x-assign unique \
    --build-jobs 4 -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
    -f "$out/files.f" > "$out/build.log" 2>&1
build_status=$?
if [ $build_status -ne 0 ] || [ ! -x "$out/obj/scan_shift" ]; then
    tail -20 "$out/build.log"
    echo "scan: FAIL, build exit $build_status (log $out/build.log)"
    exit 1
fi

# Shift
timeout "$run_timeout" "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$out/sim.log" 2>&1
run_status=$?
grep -E '^chain|^SCAN' "$out/sim.log"
elapsed=$(( $(date +%s) - start ))

if [ $run_status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
    echo "scan: FAIL, simulation exit $run_status after ${elapsed} s (log $out/sim.log)"
    exit 1
fi
if [ $trace_status -ne 0 ]; then
    echo "scan: FAIL, netlist trace exit $trace_status (faults in $out/faults.txt)"
    exit 1
fi
echo "scan: PASS $name in ${elapsed} s"
