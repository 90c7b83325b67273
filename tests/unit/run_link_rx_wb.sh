#!/bin/sh
# Unit testbench of link receive and write buffer. Optional argument: work directory.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit/link_rx_wb}
mkdir -p "$work"

verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --top-module link_rx_wb_tb \
  --Mdir "$work/obj" \
  "$root/tests/sim_cells/ICGx1_ASAP7_75t_R.v" \
  "$root/model/macros/fakeram7_64x256.v" \
  "$root/rtl/lmb_crc_pkg.sv" \
  "$root/rtl/lmb_clock_gate.sv" \
  "$root/rtl/lmb_sram_64x256.sv" \
  "$root/rtl/lmb_link_rx.sv" \
  "$root/rtl/lmb_write_buffer.sv" \
  "$root/tests/unit/link_rx_wb_tb.sv" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "FAIL link_rx_wb_tb: build failed"
  exit 1
}

"$work/obj/Vlink_rx_wb_tb" | tee "$work/run.log"
grep -q "^PASS link_rx_wb_tb" "$work/run.log"
