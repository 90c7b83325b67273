#!/bin/sh
# Unit testbench of the command path with both write FIFOs, dfi_clk slower
# and faster than core_clk. Optional argument: work directory.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit/cmd_path}
mkdir -p "$work"

verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-DECLFILENAME \
  --top-module cmd_path_tb \
  --Mdir "$work/obj" \
  "$root/tests/sim_cells/ICGx1_ASAP7_75t_R.v" \
  "$root/rtl/lmb_sync.sv" \
  "$root/rtl/lmb_clock_gate.sv" \
  "$root/rtl/lmb_reset_sync.sv" \
  "$root/rtl/lmb_reset_bridge.sv" \
  "$root/rtl/lmb_write_fifo.sv" \
  "$root/rtl/lmb_cmd_path.sv" \
  "$root/tests/unit/cmd_path_tb.sv" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "FAIL cmd_path_tb: build failed"
  exit 1
}

for clocks in dfi_slow dfi_fast; do
  "$work/obj/Vcmd_path_tb" +$clocks > "$work/run_$clocks.log" 2>&1 || true
  grep -E "ERROR|PASS|FAIL|Assertion" "$work/run_$clocks.log" | head -20
  grep -q "^PASS cmd_path_tb" "$work/run_$clocks.log" || {
    echo "FAIL cmd_path_tb: $clocks"
    exit 1
  }
done

# The bench must catch a wrong record, a wrong issue time and a wrong offset
for wrong in wrong_expectation wrong_timing wrong_offset; do
  "$work/obj/Vcmd_path_tb" +$wrong > "$work/run_$wrong.log" 2>&1 || true
  if grep -q "^PASS cmd_path_tb" "$work/run_$wrong.log"; then
    echo "FAIL cmd_path_tb: +$wrong passed"
    exit 1
  fi
done

echo "PASS cmd_path_tb: issue timing, fetch lead, offsets, decode and resets"
