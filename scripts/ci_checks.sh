#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# Integration checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# step NAME COMMAND...: run one check, keep its log and its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "$LOGS/$name.verdict"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), see $LOGS/$name.log" > "$LOGS/$name.verdict"
  fi
  cat "$LOGS/$name.verdict"
}

# Testbench, mutants and the sign-off front end, beside the flow
step signoff_function signoff run signoff/amakihi_top.toml --only lock,design,bench,mutants,coverage -j 6 --out "$BUILD/signoff/ci_function" &
function_job=$!
step partition_coverage signoff run signoff/mlse_chan.toml --only coverage -j 4 --out "$BUILD/signoff/ci_coverage_chan"

# Reference model and four-state reset simulation
step model_selftest python3 model/selftest.py
step reset_x bash tb/run_reset_x.sh
step reset_x_sees_unknown bash -c '! bash tb/run_reset_x.sh +no_reset'

# Target file gate, which the top bench cannot judge
step target_file make check-targets
step target_file_stuck make check-targets-bad

# Partition through global placement, floorplan check and its damaged copy
step flow_partition make THREADS=4 flow-ci

# Constraints of both levels: the partition on its placed database, the top
# on its synthesized netlist. CI has no partition views, so the early run
# leaves paths into and out of the partitions to the top's sign-off.
step early_partition signoff run signoff/mlse_chan.toml --early "$BUILD/chan/4_place.odb" --out "$BUILD/signoff/ci_early_chan"
step top_synthesis make THREADS=4 top-synth
step early_top signoff run signoff/amakihi_top.toml --early "$BUILD/top/1_synth.v" --out "$BUILD/signoff/ci_early_top"

wait "$function_job"

# Summary
passed=$(grep -l '^PASS' "$LOGS"/*.verdict | wc -l)
failed=$(grep -l '^FAIL' "$LOGS"/*.verdict | wc -l)
for verdict in "$LOGS"/*.verdict; do
  if grep -q '^FAIL' "$verdict"; then
    name=$(basename "$verdict" .verdict)
    echo "---- last lines of $name"
    tail -n 25 "$LOGS/$name.log"
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
