#!/bin/sh
# Builds and runs the slice smoke test in Verilator.
# Usage: tests/unit/run_top_smoke.sh [build folder] [seed] [simulator options]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/top/smoke}
seed=${2:-1}
if [ $# -ge 2 ]; then
  shift 2
else
  shift $#
fi
cells=${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell

mkdir -p "$build"
cd "$build"

sources=""
for file in "$root"/rtl/*.sv; do
  case "$file" in
    */l2c_pkg.sv) ;;
    *) sources="$sources $file" ;;
  esac
done

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --x-assign unique --x-initial unique \
  --top-module calvert_l2c_smoke_tb --Mdir obj \
  "$root/rtl/l2c_pkg.sv" $sources \
  "$root/tb/macros/l2c_fault_pkg.sv" "$root"/tb/macros/fake*.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$root/tests/unit/calvert_l2c_smoke_tb.sv" > build.log 2>&1 || {
  tail -20 build.log
  echo "SMOKE FAIL, build failed"
  exit 1
}

./obj/Vcalvert_l2c_smoke_tb +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" | tee run.log
grep -q "^SMOKE PASS" run.log
