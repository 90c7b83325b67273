#!/bin/sh
# ============================================================================
# run_depths.sh : bench runs at write FIFO depths 6, 7 and 8
# ============================================================================
# Each depth gets its own copy of rtl/lmb.sv with the default value of
# WRITE_FIFO_DEPTH changed, built with the unchanged bench and a check bound
# into both write FIFOs that fails when a push leaves no entry spare. The runs
# are the depth-sensitive ones, writes (R1, R2, R5, R14, S1) and the workload,
# each with dfi_clk at both ends of its stated tolerance (0.6% faster and
# slower than core_clk). The bench is told the depth, because only depths 7
# and 8 leave room for a write lead above the reset value of 10.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
period_ns=1.0
ratios="0.994 1.006"
passed=0
failed=0

rtl_rest=$(ls rtl/*.sv | grep -v -e '/lmb_crc_pkg.sv$' -e '/lmb.sv$')
models="model/macros/*.v tests/sim_cells/ICGx1_ASAP7_75t_R.v"

# A run passes with BENCH PASS, no failure and both FIFOs' counted maximum
# at most one below the depth
judge() {
  log=$1
  limit=$2
  if ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL\|Assertion\|%Error' "$log"; then
    echo "FAIL ($(grep -m1 'BENCH FAIL\|write FIFO margin: .* after a push\|Assertion\|Error' "$log"))"
    return 1
  fi
  most=$(sed -n 's/^write FIFO margin: .* held at most \([0-9]*\) of .*/\1/p' "$log" | sort -n | tail -1)
  count=$(grep -c '^write FIFO margin: .* held at most' "$log")
  if [ "$count" -ne 2 ] || [ -z "$most" ] || [ "$most" -gt "$limit" ]; then
    echo "FAIL (write FIFOs reported $count times, at most ${most:-?} entries against $limit)"
    return 1
  fi
  echo "pass, at most $most of $((limit + 1)) entries"
  return 0
}

for depth in 6 7 8; do
  work=build/bench/depth$depth
  mkdir -p "$work"

  # default parameter value, exactly one declaration changed
  sed -E "s/(parameter[^;,)]*WRITE_FIFO_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" rtl/lmb.sv > "$work/lmb.sv"
  if ! grep -Eq "parameter[^;,)]*WRITE_FIFO_DEPTH[[:space:]]*=[[:space:]]*$depth[[:space:]]*([),;]|$)" "$work/lmb.sv"; then
    echo "depth $depth: WRITE_FIFO_DEPTH declaration not found in rtl/lmb.sv"
    failed=$((failed + 4))
    continue
  fi
  changed=$(diff rtl/lmb.sv "$work/lmb.sv" | grep -c '^>' || true)
  if [ "$changed" -gt 1 ]; then
    echo "depth $depth: $changed lines changed in the copy of rtl/lmb.sv, expected one"
    failed=$((failed + 4))
    continue
  fi

  if ! verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
         --top-module lmb_tb -Mdir "$work/obj" \
         rtl/lmb_crc_pkg.sv $rtl_rest "$work/lmb.sv" $models tb/lmb_ref_pkg.sv tb/lmb_tb.sv \
         tests/write_fifo_margin.sv > "$work/build.log" 2>&1; then
    echo "depth $depth: build failed, see $work/build.log"
    failed=$((failed + 4))
    continue
  fi

  for ratio in $ratios; do
    for run in writes workload; do
      log=$work/$run-$ratio.log
      timeout 120 "$work/obj/Vlmb_tb" +test=$run +depth=$depth +dfi_ratio=$ratio +period_ns=$period_ns \
        > "$log" 2>&1
      if result=$(judge "$log" $((depth - 1))); then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
      echo "depth $depth $run, dfi_clk at $ratio of core_clk: $result"
    done
  done
done

# Bad input: the depth 6 build told depth 8 also writes at lead 12, which
# fills the FIFO at the slower dfi_clk, and the check must refuse it
log=build/bench/depth6/writes-lead12.log
if [ -x build/bench/depth6/obj/Vlmb_tb ]; then
  timeout 120 build/bench/depth6/obj/Vlmb_tb +test=writes +depth=8 +dfi_ratio=1.006 +period_ns=$period_ns \
    > "$log" 2>&1
  if grep -q 'write FIFO margin: .* after a push' "$log"; then
    echo "depth 6 writes at lead 12: refused as it must be ($(grep -m1 'write FIFO margin: .* after a push' "$log"))"
    passed=$((passed + 1))
  else
    echo "depth 6 writes at lead 12: FAIL, the margin check did not refuse a full FIFO"
    failed=$((failed + 1))
  fi
else
  echo "depth 6 writes at lead 12: FAIL, no depth 6 build"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
