#!/bin/sh
# Unit testbench of the register block. Optional argument: work directory.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit/regs}
mkdir -p "$work"

verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-DECLFILENAME \
  --top-module regs_tb \
  --Mdir "$work/obj" \
  "$root/rtl/lmb_sync.sv" \
  "$root/rtl/lmb_reset_sync.sv" \
  "$root/rtl/lmb_regs.sv" \
  "$root/tests/unit/regs_tb.sv" > "$work/build.log" 2>&1 || {
  tail -40 "$work/build.log"
  echo "FAIL regs_tb: build failed"
  exit 1
}

"$work/obj/Vregs_tb" > "$work/run.log" 2>&1 || true
grep -E "ERROR|PASS|FAIL" "$work/run.log" | head -20
grep -q "^PASS regs_tb" "$work/run.log" || {
  echo "FAIL regs_tb"
  exit 1
}

# The bench must catch a wrong value
"$work/obj/Vregs_tb" +wrong_expectation > "$work/run_wrong.log" 2>&1 || true
if grep -q "^PASS regs_tb" "$work/run_wrong.log"; then
  echo "FAIL regs_tb: a wrong expectation passed"
  exit 1
fi
