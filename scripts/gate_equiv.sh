#!/usr/bin/env bash
# ============================================================================
# gate_equiv.sh
# Gated partition modules against their ungated sources
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=${TMPDIR:-/tmp}

usage() {
  echo "usage: scripts/gate_equiv.sh [--build DIR] [--base REVISION] [--damage holding]" >&2
  exit 2
}

fail() {
  echo "GATE EQUIV FAIL: $*"
  exit 1
}

# The base is the last revision before the local gates (release 1.1).
build=build
base=f76a46d
damage=""
while [ $# -gt 0 ]; do
  case $1 in
    --build)  [ $# -ge 2 ] || usage; build=$2;  shift 2 ;;
    --base)   [ $# -ge 2 ] || usage; base=$2;   shift 2 ;;
    --damage) [ $# -ge 2 ] || usage; damage=$2; shift 2 ;;
    *) usage ;;
  esac
done
case $damage in ""|holding) ;; *) usage ;; esac

work=$build/checks/gate_equiv${damage:+_$damage}
rm -rf "$work"
mkdir -p "$work/base" "$work/gated"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Each changed module of the base is renamed with a _base suffix, so that both
# versions can be read into one design.
changed=(chan_feed chan_targets engine_branch engine_pack mlse_engine)
rename=""
for module in "${changed[@]}"; do
  rename+="s/\\b$module\\b/${module}_base/g;"
done
for module in "${changed[@]}"; do
  git show "$base:rtl/$module.sv" > "$work/base/$module.sv" 2>/dev/null || fail "no rtl/$module.sv at $base"
  sed -i -E "$rename" "$work/base/$module.sv"
  cp "rtl/$module.sv" "$work/gated/$module.sv"
done
grep -q 'clock_gate' "$work/base/"*.sv && fail "the base at $base already has local gates"

# A lost load for the damaged run: the holding gate stays shut while the
# previous half still waits for its grant.
if [ "$damage" = holding ]; then
  sed -i 's/\.enable      (half_done),/.enable      (half_done \&\& !out_req),/' "$work/gated/engine_pack.sv"
  grep -q 'half_done && !out_req' "$work/gated/engine_pack.sv" || fail "the damage did not apply"
  echo "damage: the holding gate of engine_pack stays shut while out_req is high"
fi

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# One proof a top (scripts/gate_equiv.tcl), from matching start states
proofs=(${PROOFS:-chan_targets chan_feed mlse_engine})
sources="rtl/amakihi_pkg.sv rtl/clock_gate.sv tb/kit_icg_model.sv rtl/engine_acs.sv"
sources+=" $(printf "$work/base/%s.sv " "${changed[@]}")$(printf "$work/gated/%s.sv " "${changed[@]}")"
status=0
for top in "${proofs[@]}"; do
  start=$SECONDS
  if TOP=$top SOURCES="$sources" WORDS=$work/$top.words \
       timeout 1800 yosys -q -l "$work/$top.log" -c scripts/gate_equiv.tcl > /dev/null 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  points=$(grep -Eo 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' "$work/$top.log" | tail -n 1)
  printf "%-14s %-5s %5d s  %s\n" "$top" "$result" $((SECONDS - start)) "${points:-no result, see $work/$top.log}"
  [ "$result" = PASS ] || status=1
done

if [ $status -ne 0 ]; then
  fail "a gated module differs from $base or its proof did not finish, see $work/*.log"
fi
echo "GATE EQUIV PASS: ${proofs[*]} equal to $base with test enable at 0"
