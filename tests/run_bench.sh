#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh  Build the top-level testbench and run every run
# ===========================================================================

set -u
cd "$(dirname "$0")/.."

# BENCH_BUILD and BENCH_JOBS let a second user build elsewhere and on fewer cores.
# BENCH_REVISION builds the RTL and the testbench for that revision.
build=${BENCH_BUILD:-build/tb}
jobs=${BENCH_JOBS:-4}
revision=${BENCH_REVISION:-0}
mkdir -p "$build"

# Run list: the twelve of the sign-off configuration, then the sequences
# folded into three of them, each alone
runs=(
  "+test=workload"
  "+test=latency"
  "+test=miss"
  "+test=credits"
  "+test=sleep_idle"
  "+test=sleep_standby"
  "+test=errors"
  "+test=registers"
  "+test=reset_core"
  "+test=reset_reg"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=power_up"
  "+test=line_race"
  "+test=tag_replay"
  "+test=reset_mesh"
  "+test=mesh_fail"
  "+test=tag_double"
)
period_ns=0.980

# Runs named on the command line (as test=NAME,seed=N) replace the list
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+$(echo "$name" | sed 's/,/ +/g')")
  done
fi

# Sources: package first, fault package before the macro models
sources=(rtl/l2c_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/l2c_pkg.sv ] || sources+=("$file")
done
sources+=(tb/macros/l2c_fault_pkg.sv)
for file in tb/macros/*.sv; do
  [ "$file" = tb/macros/l2c_fault_pkg.sv ] || sources+=("$file")
done
cells=${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell
sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
sources+=(tb/l2c_tb_pkg.sv tb/l2c_tb_core.sv tb/l2c_tb_mesh.sv tb/l2c_tb_regs.sv tb/l2c_tb_protocol.sv
          tb/calvert_l2c_tb.sv)

# Build
flags=(--binary --timing -j "$jobs" --output-split-cfuncs 1000
       -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"
       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
       --timescale 1ns/1ps --x-initial unique --x-assign unique
       --top-module calvert_l2c_tb -Mdir "$build/obj" -o calvert_l2c_tb)
if [ "$revision" != 0 ]; then
  flags+=("-DL2C_REVISION=$revision")
fi
if ! verilator "${flags[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "FAIL build (see $build/build.log)"
  exit 1
fi

# Runs, BENCH_JOBS at a time
failed=0
pids=()
names=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  ( timeout 120 "$build/obj/calvert_l2c_tb" $run "+period_ns=$period_ns" > "$log" 2>&1 ) &
  pids+=($!)
  names+=("$name")
  if [ ${#pids[@]} -ge "$jobs" ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
done
wait

# Verdicts: the last line before the simulator's own trailer
for name in "${names[@]}"; do
  log="$build/run.$name.log"
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -1)
  figures=$(grep -E '^FIGURE ' "$log" | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal" "$log"; then
    echo "PASS $name $figures"
  else
    echo "FAIL $name: $(grep -m1 -E 'BENCH FAIL|%Error|%Fatal' "$log" || echo "$last")"
    failed=$((failed + 1))
  fi
done

echo "$(( ${#names[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
