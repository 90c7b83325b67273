#!/bin/sh
# ============================================================================
# run.sh : four-state reset check of lmb in Icarus
# ============================================================================
# Usage: tests/xcheck/run.sh [--before-reset]
#
# Icarus cannot read the RTL's packed-array package parameters and concurrent
# assertions, so Yosys (read_slang, proc) writes the RTL out as plain Verilog
# first. The macro models and the clock gate model are simulated as given.
#
# --before-reset starts the check at time zero, before any reset has acted.
# It must fail, which shows that the check sees unknown outputs at all.
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/bench/xcheck
mkdir -p "$work"
cd "$root"

plusargs=""
if [ "$1" = "--before-reset" ]; then
  plusargs="+before_reset"
fi

# RTL as plain Verilog
rtl="rtl/lmb_crc_pkg.sv $(ls rtl/*.sv | grep -v '/lmb_crc_pkg.sv$' | tr '\n' ' ')"
models="model/macros/fakeram7_64x256.v model/macros/fakeram_256x128.v model/macros/fakeregfile_128x64.v tests/sim_cells/ICGx1_ASAP7_75t_R.v"
cat > "$work/lmb_rtl.ys" <<YOSYS
read_verilog -lib $models
read_slang $rtl --top lmb
hierarchy -top lmb
proc
chformal -remove
opt_clean
write_verilog -noattr $work/lmb_rtl.v
YOSYS
yosys -q -l "$work/yosys.log" -s "$work/lmb_rtl.ys"

# four-state simulation
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.v "$work/lmb_rtl.v" $models
vvp -n "$work/xcheck.vvp" $plusargs | tee "$work/xcheck.log"

grep -q '^XCHECK PASS' "$work/xcheck.log"
