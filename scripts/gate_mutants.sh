#!/usr/bin/env bash
# ============================================================================
# gate_mutants.sh
# Stuck local gate enables against the benches
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}

usage() {
  echo "usage: scripts/gate_mutants.sh [--build DIR] [--jobs N] [--only NAME,...]" >&2
  exit 2
}

fail() {
  echo "GATE MUTANTS FAIL: $*"
  exit 1
}

build=build
jobs=3
only=""
while [ $# -gt 0 ]; do
  case $1 in
    --build) [ $# -ge 2 ] || usage; build=$2; shift 2 ;;
    --jobs)  [ $# -ge 2 ] || usage; jobs=$2;  shift 2 ;;
    --only)  [ $# -ge 2 ] || usage; only=$2;  shift 2 ;;
    *) usage ;;
  esac
done

work=$build/checks/gate_mutants
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# One gate of each local group in CH1, engine 2, with its enable held high
# (an extra load every cycle) or low (a lost load). NAME GATE VALUE
mutants=(
  "shadow_high   u_ch1.g_engine[2].u_engine.u_local_gate_shadow           1"
  "active_high   u_ch1.g_engine[2].u_engine.u_local_gate_active           1"
  "holding_high  u_ch1.g_engine[2].u_engine.u_pack.u_local_gate_holding   1"
  "store_high    u_ch1.u_feed.g_engine[2].g_entry[1].u_local_gate_store   1"
  "targets_high  u_ch1.u_targets.u_local_gate_targets                     1"
  "shadow_low    u_ch1.g_engine[2].u_engine.u_local_gate_shadow           0"
  "active_low    u_ch1.g_engine[2].u_engine.u_local_gate_active           0"
  "holding_low   u_ch1.g_engine[2].u_engine.u_pack.u_local_gate_holding   0"
  "store_low     u_ch1.u_feed.g_engine[2].g_entry[1].u_local_gate_store   0"
  "targets_low   u_ch1.u_targets.u_local_gate_targets                     0"
)

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

# The design's own file list, with the clock gate wrapper swapped for the
# stuck one and the kit cell taken from the Icarus model.
mapfile -t sources < <(python3 - <<'PY'
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    if name != "rtl/clock_gate.sv":
        print(name)
PY
)
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
[ ${#sources[@]} -gt 10 ] && [ ${#runs[@]} -gt 0 ] || fail "cannot read design.json"
grep -q 'rtl/clock_gate.sv' design.json || fail "design.json no longer lists rtl/clock_gate.sv"

start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
       --top-module amakihi_tb --prefix Vbench -o bench --Mdir "$work/obj" -j "$jobs" \
       -Irtl -Itb tb/kit_icg_model.sv tests/gating/clock_gate_stuck.sv "${sources[@]}" \
       > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  fail "the bench did not build, see $work/build.log"
fi
echo "build: $((SECONDS - start)) s"

# The target file's own bench, in which tgt_index and tgt_value change while
# tgt_valid is low, as the top never does
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module chan_targets_tb -o bench --Mdir "$work/targets_obj" -j "$jobs" \
       tb/kit_icg_model.sv tests/gating/clock_gate_stuck.sv rtl/chan_targets.sv tests/gating/chan_targets_tb.sv \
       > "$work/targets_build.log" 2>&1; then
  tail -n 20 "$work/targets_build.log"
  fail "the target file bench did not build, see $work/targets_build.log"
fi
"$work/targets_obj/bench" > "$work/targets_none.log" 2>&1
grep -q '^BENCH PASS' "$work/targets_none.log" || fail "the target file bench fails with no mutant, see $work/targets_none.log"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# run_one NAME GATE VALUE: every bench run in turn until one fails. Prints
# one row: NAME, verdict and the run that caught it.
run_one() {
  local name=$1 gate=$2 value=$3
  local index=0 args log
  local stuck=()
  [ -n "$gate" ] && stuck=("+stuck_gate=$gate" "+stuck_value=$value")
  for args in "${runs[@]}"; do
    log=$work/$name.$index.log
    # shellcheck disable=SC2086
    timeout 600 "$work/obj/bench" +verilator+seed+1 $args +period_ns=1 "${stuck[@]}" > "$log" 2>&1
    local status=$?
    if [ -n "$gate" ] && ! grep -q '^STUCK ' "$log"; then
      echo "$name error no-gate-matched"
      return
    fi
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      echo "$name caught ${args}"
      return
    fi
    index=$((index + 1))
  done
  if [[ $gate == *u_targets.u_local_gate_targets ]]; then
    log=$work/$name.targets.log
    "$work/targets_obj/bench" +stuck_gate=u_local_gate_targets "+stuck_value=$value" > "$log" 2>&1
    if ! grep -q '^BENCH PASS' "$log"; then
      echo "$name caught chan_targets_tb"
      return
    fi
  fi
  echo "$name survived"
}

# No mutant: every run must pass.
baseline=$(run_one none "" 0)
echo "$baseline"
[ "$baseline" = "none survived" ] || fail "the bench fails with no mutant ($baseline), see $work/none.*.log"

selected=()
for entry in "${mutants[@]}"; do
  read -r name gate value <<< "$entry"
  if [ -z "$only" ] || [[ ",$only," == *",$name,"* ]]; then
    selected+=("$entry")
  fi
done
[ ${#selected[@]} -gt 0 ] || fail "no mutant selected"

# Mutants side by side, one run at a time each
results=$work/results.txt
: > "$results"
running=0
for entry in "${selected[@]}"; do
  read -r name gate value <<< "$entry"
  run_one "$name" "$gate" "$value" >> "$results" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

echo ""
printf "%-14s %-62s %-6s %s\n" mutant gate value verdict
for entry in "${selected[@]}"; do
  read -r name gate value <<< "$entry"
  verdict=$(grep "^$name " "$results" | cut -d' ' -f2-)
  printf "%-14s %-62s %-6s %s\n" "$name" "$gate" "$value" "${verdict:-missing}"
done
echo ""

caught=$(grep -c ' caught ' "$results")
total=${#selected[@]}
if [ "$caught" -ne "$total" ]; then
  fail "$caught of $total local gate enable mutants caught by the benches"
fi
echo "GATE MUTANTS PASS: $caught of $total local gate enable mutants caught by the benches"
