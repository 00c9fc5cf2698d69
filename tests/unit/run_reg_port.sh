#!/usr/bin/env bash
# ===========================================================================
# run_reg_port.sh  Build and run the register port unit test
# ===========================================================================
#
# Usage: tests/unit/run_reg_port.sh [SEED ...]
# RTL_DIR picks another copy of the RTL (default rtl).

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
out_dir=$root/build/unit/reg_port
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

mkdir -p "$out_dir"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wall -Wno-fatal -Wno-BLKSEQ \
  --top-module l2c_reg_port_tb --Mdir "$out_dir/obj" -o reg_port_tb \
  "$rtl_dir/l2c_sync.sv" "$rtl_dir/l2c_reset_sync.sv" "$rtl_dir/l2c_reg_port.sv" \
  "$root/tests/unit/l2c_reg_port_tb.sv" > "$out_dir/build.log" 2>&1 \
  || { tail -n 20 "$out_dir/build.log"; echo "FAIL build"; exit 1; }

status=0
for seed in "${seeds[@]}"; do
  log=$out_dir/seed_$seed.log
  if "$out_dir/obj/reg_port_tb" +verilator+seed+"$seed" > "$log" 2>&1 \
     && grep -q '^TEST PASS$' "$log"; then
    echo "PASS seed $seed: $(grep -m1 ' requests$' "$log")"
  else
    echo "FAIL seed $seed, log $log"
    grep -m5 'ERROR\|FAIL' "$log" || tail -n 5 "$log"
    status=1
  fi
done
exit $status
