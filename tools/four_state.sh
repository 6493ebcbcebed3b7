#!/bin/sh
# four-state run: no control output of wezen_ll may be unknown after reset.
# usage: tools/four_state.sh [rtl folder] ; run from the repository root
set -eu
rtl=${1:-rtl}
out=build/four_state
mkdir -p "$out"
list="$out/files.f"
ls "$rtl"/*.v tb/macro_models/*.v tb/cell_models/*.v > "$list"
echo tb/wl_xcheck_tb.sv >> "$list"
status=0
poppy sim -f "$list" --top wl_xcheck_tb --seed 1 --threads 4 > "$out/run.log" 2>&1 || status=$?
grep -E "XCHECK|Error|error" "$out/run.log" | head -20
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$out/run.log"; then
    echo "four-state check FAILED (exit $status), see $out/run.log"
    exit 1
fi
echo "four-state check passed"
