#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation through every chain of a level
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=${TMPDIR:-/tmp}

usage() {
  echo "usage: scripts/scan_shift.sh chan|top [--build DIR] [--simulator verilator|icarus]" \
       "[--damage skip|extra|swap|break|gate]" >&2
  exit 2
}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# step NAME COMMAND...: run one tool into NAME.log and stop the run if it fails
step() {
  local name=$1
  shift
  local start=$SECONDS
  if ! "$@" > "$work/$name.log" 2>&1; then
    tail -n 20 "$work/$name.log"
    fail "$name failed, see $work/$name.log"
  fi
  echo "$name: $((SECONDS - start)) s"
}

# ----------------------------------------------------------------------------
# Arguments and inputs
# ----------------------------------------------------------------------------

level=${1:-}
[ $# -gt 0 ] && shift
build=build
simulator=verilator
damage=""
while [ $# -gt 0 ]; do
  case $1 in
    --build)     [ $# -ge 2 ] || usage; build=$2;     shift 2 ;;
    --simulator) [ $# -ge 2 ] || usage; simulator=$2; shift 2 ;;
    --damage)    [ $# -ge 2 ] || usage; damage=$2;    shift 2 ;;
    *) usage ;;
  esac
done
case $simulator in verilator|icarus) ;; *) usage ;; esac
case $damage in ""|skip|extra|swap|break|gate) ;; *) usage ;; esac

case $level in
  chan)
    module=mlse_chan
    netlist=$build/chan/6_final.v
    report=$build/chan/scan_chains.rpt
    partition_files=()
    sdc=constraints/mlse_chan_shift.sdc
    ;;
  top)
    module=amakihi_top
    netlist=$build/top/6_final.v
    report=$build/top/scan_chains.rpt
    partition_files=("$build/chan/6_final.v" "$build/chan/scan_chains.rpt")
    sdc=constraints/amakihi_top_shift.sdc
    ;;
  *)
    usage
    ;;
esac

for file in "$netlist" "$report" "${partition_files[@]}" "$sdc" \
            tb/scan_shift_tb.sv tb/kit_icg_model.sv rtl/macros/*.sv; do
  [ -s "$file" ] || fail "missing $file"
done

work=$build/$level/scan_shift${damage:+_$damage}
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------

if [ -n "$damage" ]; then
  python3 scripts/scan_shift.py damage --kind "$damage" --netlist "$netlist" \
    --report "$report" --out "$work/damaged.v" || fail "no damaged copy"
  netlist=$work/damaged.v
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Typical Liberty of every Vt that placement offers. read_liberty leaves the
# clock gates out, whose model comes from tb/kit_icg_model.sv.
liberty=$(echo 'source flow/common.tcl; puts [join [liberty_files TT $place_vts] \n]' | tclsh) \
  || fail "no Liberty list from flow/common.tcl"
script=""
for lib in $liberty; do
  [ -s "$lib" ] || fail "missing $lib"
  script+="read_liberty -ignore_miss_func $lib; "
done
step models yosys -q -p "${script}write_verilog -noattr $work/cells.v"

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

partition_report=()
[ "$level" = top ] && partition_report=(--partition-report "${partition_files[1]}")
sizes=$(python3 scripts/scan_shift.py prepare --module "$module" --netlist "$netlist" \
  --report "$report" "${partition_report[@]}" --sdc "$sdc" --out "$work") \
  || { echo "$sizes"; fail "no chain table"; }
read -r chains cycles <<< "$sizes"
echo "$module: $chains chains, $cycles shift cycles, $simulator"

sources=("$work/cells.v" tb/kit_icg_model.sv rtl/macros/*.sv "$work/scan_shift_dut.sv")
[ "$level" = top ] && sources+=("${partition_files[0]}")
sources+=("$netlist" tb/scan_shift_tb.sv)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Verilator's DFG pass takes six minutes on the flat top, and C++ at -Os
# doubles the build, while the shift itself runs in under a second. Both are
# turned off.
if [ "$simulator" = verilator ]; then
  step compile verilator --binary --timing -j 4 --threads 1 -fno-dfg \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -GCHAINS="$chains" -GCYCLES="$cycles" \
    -Mdir "$work/obj" "${sources[@]}"
  step simulation "$work/obj/Vscan_shift_tb" +chains="$work/chains.hex"
else
  step compile iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    -P scan_shift_tb.CHAINS="$chains" -P scan_shift_tb.CYCLES="$cycles" "${sources[@]}"
  step simulation vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

python3 scripts/scan_shift.py judge --module "$module" --chains "$work/chains.txt" \
  --log "$work/simulation.log"
