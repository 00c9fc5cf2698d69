#!/bin/sh
# ===========================================================================
# run_bank_smoke.sh  Build and run the bank smoke test
# ===========================================================================

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)

# Build folder and seed
build=${1:-$root/build/bank/smoke}
seed=${2:-1}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}/platforms/asap7/verilog/stdcell

mkdir -p "$build"
cd "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --assert --x-assign unique --x-initial unique \
  --top-module l2c_bank_smoke_tb --Mdir obj \
  "$root/rtl/l2c_pkg.sv" \
  "$root/rtl/l2c_secded_encode.sv" \
  "$root/rtl/l2c_secded_decode.sv" \
  "$root/rtl/l2c_sram_tag.sv" \
  "$root/rtl/l2c_sram_data.sv" \
  "$root/rtl/l2c_sram_check.sv" \
  "$root/rtl/l2c_clock_gate.sv" \
  "$root/rtl/l2c_bank_plru.sv" \
  "$root/rtl/l2c_bank_lookup.sv" \
  "$root/rtl/l2c_bank.sv" \
  "$root/tb/macros/l2c_fault_pkg.sv" \
  "$root/tb/macros/fakeram7_64x256.sv" \
  "$root/tb/macros/fakeram_256x128.sv" \
  "$root/tb/macros/fakeram7_256x32.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$root/tests/unit/l2c_bank_smoke_tb.sv" > build.log 2>&1 || {
  tail -20 build.log
  echo "SMOKE FAIL, build failed"
  exit 1
}

# Random start values in every flip-flop and memory
./obj/Vl2c_bank_smoke_tb +verilator+rand+reset+2 +verilator+seed+"$seed" | tee run.log
grep -q "^SMOKE PASS" run.log
