#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 25 "$out/$name.log"
}

# FUNCTION
step function_top signoff run signoff/tme_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step function_bank signoff run signoff/tme_bank.toml --only lock,design,bench --out build/signoff/ci_bank
step function_arbiter signoff run signoff/tme_arbiter.toml --only lock,design,bench --out build/signoff/ci_arbiter

# BANK THROUGH GLOBAL PLACEMENT
step flow_bank make ci-flow NUM_CORES=8
step floorplan_bank make check-floorplan-tme_bank NUM_CORES=8
step floorplan_check_fails make check-floorplan-fails

# CONSTRAINTS OF EVERY LEVEL
step synth_arbiter make synth-tme_arbiter NUM_CORES=8
step synth_top make synth-tme_top NUM_CORES=8
step early_bank signoff run signoff/tme_bank.toml --early build/flow/tme_bank/3_1_global.odb --out build/signoff/ci_early_bank
step early_arbiter signoff run signoff/tme_arbiter.toml --early build/flow/tme_arbiter/1_synth.v --out build/signoff/ci_early_arbiter
step early_top signoff run signoff/tme_top.toml --early build/flow/tme_top/1_synth.v --out build/signoff/ci_early_top

echo
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
