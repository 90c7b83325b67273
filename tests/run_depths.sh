#!/bin/sh
# ============================================================================
# run_depths.sh : bench runs at write FIFO depths 6, 7 and 8
# ============================================================================
# Each depth gets its own copy of rtl/lmb.sv with the default value of
# WRITE_FIFO_DEPTH changed, built with the unchanged bench. The runs are the
# depth-sensitive ones: writes (R1, R2, R5, R14, S1) and the workload. The
# bench is told the depth, because only depths 7 and 8 leave room for a write
# lead above the reset value of 10.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
period_ns=1.0
passed=0
failed=0

rtl_rest=$(ls rtl/*.sv | grep -v -e '/lmb_crc_pkg.sv$' -e '/lmb.sv$')
models="model/macros/*.v tests/sim_cells/ICGx1_ASAP7_75t_R.v"

for depth in 6 7 8; do
  work=build/bench/depth$depth
  mkdir -p "$work"

  # default parameter value, exactly one declaration changed
  sed -E "s/(parameter[^;,)]*WRITE_FIFO_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" rtl/lmb.sv > "$work/lmb.sv"
  if ! grep -Eq "parameter[^;,)]*WRITE_FIFO_DEPTH[[:space:]]*=[[:space:]]*$depth[[:space:]]*([),;]|$)" "$work/lmb.sv"; then
    echo "depth $depth: WRITE_FIFO_DEPTH declaration not found in rtl/lmb.sv"
    failed=$((failed + 2))
    continue
  fi
  changed=$(diff rtl/lmb.sv "$work/lmb.sv" | grep -c '^>' || true)
  if [ "$changed" -gt 1 ]; then
    echo "depth $depth: $changed lines changed in the copy of rtl/lmb.sv, expected one"
    failed=$((failed + 2))
    continue
  fi

  if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
         --top-module lmb_tb -Mdir "$work/obj" \
         rtl/lmb_crc_pkg.sv $rtl_rest "$work/lmb.sv" $models tb/lmb_ref_pkg.sv tb/lmb_tb.sv \
         > "$work/build.log" 2>&1; then
    echo "depth $depth: build failed, see $work/build.log"
    failed=$((failed + 2))
    continue
  fi

  for run in writes workload; do
    log=$work/$run.log
    timeout 120 "$work/obj/Vlmb_tb" +test=$run +depth=$depth +period_ns=$period_ns > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
      echo "depth $depth $run: pass"
      passed=$((passed + 1))
    else
      echo "depth $depth $run: FAIL ($(grep -m1 'BENCH FAIL\|Assertion\|Error' "$log"))"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
