#!/bin/sh
# Read release and link transmit unit testbench (Verilator)
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD_DIR:-$root/build/unit/link_tx_align}"
mkdir -p "$build"

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module link_tx_align_tb -Mdir "$build" -o link_tx_align_tb \
  "$root/rtl/lmb_crc_pkg.sv" \
  "$root/rtl/lmb_sync.sv" \
  "$root/rtl/lmb_clock_gate.sv" \
  "$root/rtl/lmb_sram_256x128.sv" \
  "$root/rtl/lmb_rf_128x64.sv" \
  "$root/rtl/lmb_read_align.sv" \
  "$root/rtl/lmb_link_tx.sv" \
  "$root/tests/sim_cells/ICGx1_ASAP7_75t_R.v" \
  "$root/model/macros/fakeram_256x128.v" \
  "$root/model/macros/fakeregfile_128x64.v" \
  "$root/tests/unit/link_tx_align_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# Same-phase, offset and slower dfi_clk
"$build/link_tx_align_tb" +dfi_half=500 +dfi_offset=230 "$@"
"$build/link_tx_align_tb" +dfi_half=500 +dfi_offset=20 "$@"
"$build/link_tx_align_tb" +dfi_half=503 +dfi_offset=700 "$@"
