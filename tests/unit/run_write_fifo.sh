#!/bin/sh
# Unit testbench of the write beat FIFO at depths 6, 7 and 8, with dfi_clk
# slower and faster than core_clk. Optional argument: work directory.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit/write_fifo}
mkdir -p "$work"

for depth in 6 7 8; do
  verilator --binary --timing --assert -j 2 \
    -Wno-fatal -Wno-DECLFILENAME \
    -GDEPTH=$depth \
    --top-module write_fifo_tb \
    --Mdir "$work/obj$depth" \
    "$root/tests/sim_cells/ICGx1_ASAP7_75t_R.v" \
    "$root/rtl/lmb_sync.sv" \
    "$root/rtl/lmb_clock_gate.sv" \
    "$root/rtl/lmb_reset_sync.sv" \
    "$root/rtl/lmb_reset_bridge.sv" \
    "$root/rtl/lmb_write_fifo.sv" \
    "$root/tests/unit/write_fifo_tb.sv" > "$work/build$depth.log" 2>&1 || {
    tail -40 "$work/build$depth.log"
    echo "FAIL write_fifo_tb: build failed at depth $depth"
    exit 1
  }

  for clocks in dfi_slow dfi_fast; do
    "$work/obj$depth/Vwrite_fifo_tb" +$clocks > "$work/run${depth}_$clocks.log" 2>&1 || true
    tail -3 "$work/run${depth}_$clocks.log"
    grep -q "^PASS write_fifo_tb" "$work/run${depth}_$clocks.log" || {
      echo "FAIL write_fifo_tb: depth $depth, $clocks"
      exit 1
    }
  done

  # The bench must catch a wrong beat
  "$work/obj$depth/Vwrite_fifo_tb" +wrong_expectation > "$work/run${depth}_wrong.log" 2>&1 || true
  if grep -q "^PASS write_fifo_tb" "$work/run${depth}_wrong.log"; then
    echo "FAIL write_fifo_tb: a wrong expectation passed at depth $depth"
    exit 1
  fi
done

echo "PASS write_fifo_tb: depths 6, 7 and 8"
