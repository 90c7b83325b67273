#!/usr/bin/env bash
# ============================================================================
# run.sh : sequential equivalence of lmb_regs and a mutated copy
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

case_name=${1:-read_wait}
work=build/equiv/$case_name
mkdir -p "$work"
rm -f "$work"/*

# Mutated copy, one condition changed. read_wait is sign-off's surviving
# mutant: the condition also guards read_wait_q <= 1, which is already 1
# wherever the edit changes the branch, so only dfi_read_req_q differs, as in
# the mutant. rewrite changes the text only. stuck_low never starts a dfi
# snapshot, so its proof must fail.
condition='read_q == READ_WAIT_DFI \&\& !read_wait_q \&\& dfi_read_idle'
case $case_name in
  read_wait) replacement="read_q == READ_WAIT_DFI \&\& 1'b1 \&\& dfi_read_idle" ;;
  rewrite)   replacement="read_q == READ_WAIT_DFI \&\& (read_wait_q == 1'b0) \&\& dfi_read_idle" ;;
  stuck_low) replacement="read_q == READ_WAIT_DFI \&\& 1'b0 \&\& dfi_read_idle" ;;
  *) echo "EQUIV FAIL $case_name: unknown case"; exit 1 ;;
esac
sed -e 's/^module lmb_regs (/module lmb_regs_mutant (/' \
    -e "s/$condition/$replacement/" rtl/lmb_regs.sv > "$work/lmb_regs_mutant.sv"
changed=$(diff rtl/lmb_regs.sv "$work/lmb_regs_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "EQUIV FAIL $case_name: $changed lines changed in the copy, expected the module name and one condition"
  exit 1
fi

# Both copies side by side, each clock sampled on the global clock, then one
# AIG with the output comparison as its property
yosys -q -l "$work/yosys.log" -p "
  read_slang --ignore-assertions --top lmb_regs --top lmb_regs_mutant rtl/lmb_sync.sv rtl/lmb_regs.sv $work/lmb_regs_mutant.sv
  read_verilog -formal -sv tests/equiv/regs_equiv.sv
  hierarchy -top regs_equiv
  proc
  flatten
  memory_map
  opt_expr -mux_undef
  setundef -zero -init
  opt -fast
  clk2fflogic
  opt -fast
  techmap
  opt -fast
  dffunmap
  abc -g AND
  opt_clean
  write_aiger -zinit $work/equiv.aig
" > /dev/null 2>&1
if [ ! -s "$work/equiv.aig" ]; then
  echo "EQUIV FAIL $case_name: no AIG written, see $work/yosys.log"
  exit 1
fi

# Register correspondence, induction and PDR, 15 minutes at most
timeout 1200 yosys-abc -c "read_aiger $work/equiv.aig; fold; strash; print_stats; dprove -T 900" \
  > "$work/abc.log" 2>&1
grep -E "Networks are|was asserted|UNDECIDED|undecided" "$work/abc.log" | tail -n 2
if grep -q "^Networks are equivalent" "$work/abc.log"; then
  echo "EQUIV PASS $case_name"
  exit 0
fi
echo "EQUIV FAIL $case_name: not proved, see $work/abc.log"
exit 1
