#!/bin/sh
# ============================================================================
# run_reset_x.sh
# Four-state reset simulation under Icarus
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/reset_x.XXXXXX")
trap 'rm -rf "$work"' EXIT
cd "$root"

# Compile
sources=$(ls rtl/*.sv | grep -v '^rtl/amakihi_pkg.sv$')
if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
     rtl/amakihi_pkg.sv $sources rtl/macros/*.sv tb/kit_icg_model.sv tb/reset_x_tb.sv \
     > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "RESET X FAIL: compile error"
  exit 1
fi

# Simulate
vvp -n "$work/reset_x.vvp" "$@" | tee "$work/run.log"
if grep -q '^RESET X PASS$' "$work/run.log"; then
  exit 0
fi
echo "RESET X FAIL"
exit 1
