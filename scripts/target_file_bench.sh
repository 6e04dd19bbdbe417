#!/usr/bin/env bash
# ============================================================================
# target_file_bench.sh
# Target file bench on the local gate, and its stuck twin
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() { echo "TARGETS FAIL: $*"; exit 1; }

build=${BUILD:-build}
damage=${1:-}
case $damage in ""|stuck) ;; *) echo "usage: $0 [stuck]" >&2; exit 2 ;; esac
command -v verilator > /dev/null || fail "verilator not found"

work=$build/targets${damage:+_$damage}
rm -rf "$work"
mkdir -p "$work"

# The stuck twin takes the mutant wrapper and holds the file's gate open, as
# a target file that loads in every cycle would be.
gate=rtl/clock_gate.sv
plusargs=()
if [ "$damage" = stuck ]; then
  gate=tests/gating/clock_gate_stuck.sv
  plusargs=(+stuck_gate=u_local_gate_targets +stuck_value=1)
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module chan_targets_tb -o bench --Mdir "$work/obj" -j 2 \
       tb/kit_icg_model.sv "$gate" rtl/chan_targets.sv tests/gating/chan_targets_tb.sv \
       > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  fail "the bench did not build, see $work/build.log"
fi

timeout 300 "$work/obj/bench" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
if [ "$damage" = stuck ] && ! grep -q '^STUCK ' "$work/run.log"; then
  fail "no gate took the stuck enable, see $work/run.log"
fi
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/run.log" || grep -q 'BENCH FAIL' "$work/run.log"; then
  tail -n 5 "$work/run.log"
  fail "see $work/run.log"
fi
tail -n 2 "$work/run.log"
echo "TARGETS PASS"
