#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# Integration checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
passed=0
failed=0

# step NAME COMMAND...: run one check, keep its log, count the verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# Reference model
step model_selftest python3 model/selftest.py

# Four-state reset simulation
step reset_x bash tb/run_reset_x.sh

# Testbench and sign-off front end
step signoff_bench signoff run signoff/amakihi_top.toml --only lock,design,bench --out "$BUILD/signoff/ci_bench"

# Partition through global placement, floorplan check and its damaged copy
step flow_partition make flow-ci

# Constraints at every level
step early_partition signoff run signoff/mlse_chan.toml --early "$BUILD/chan/4_place.odb" --out "$BUILD/signoff/ci_early_chan"
step partition_views make chan-abstract
step top_synthesis make top-synth
step early_top signoff run signoff/amakihi_top.toml --early "$BUILD/top/1_synth.v" --out "$BUILD/signoff/ci_early_top"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
