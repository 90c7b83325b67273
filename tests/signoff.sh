#!/usr/bin/env bash
# ============================================================================
# signoff.sh : sign-off run and the project's own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${NUM:-8}
log_dir=build/lmb/signoff-checks
mkdir -p "$log_dir"

# Own checks that miss stand in signoff/pending under their key
pending=$(grep -v '^#' signoff/pending 2>/dev/null | awk 'NF {print $1}')

passed=0
failed=0
listed=0
results=()

check() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    results+=("PASS  $name ($((SECONDS - started)) s)")
  elif grep -qx "$name" <<< "$pending"; then
    listed=$((listed + 1))
    results+=("OPEN  $name ($((SECONDS - started)) s), listed in signoff/pending")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name ($((SECONDS - started)) s), see $log_dir/$name.log")
  fi
}

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures
# shellcheck disable=SC2086
signoff run signoff/lmb.toml -j "$jobs" ${SIGNOFF_ARGS:-} 2>&1 | tee "$log_dir/signoff.log"
verdict=$(tail -n 1 "$log_dir/signoff.log")
case "$verdict" in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) failed=$((failed + 1)) ;;
esac

# ----------------------------------------------------------------------------
# Own checks, each beside the bad input that it must refuse
# ----------------------------------------------------------------------------
for name in $OWN_CHECKS; do
  check "$name" make --no-print-directory "$name"
done

echo
echo "signoff: $verdict"
printf '%s\n' "${results[@]}"
echo "own checks: $passed passed, $listed listed in signoff/pending, $failed failed"
[ "$failed" -eq 0 ]
