#!/bin/sh
# unit testbench of the receive lane aligner, all four lane numbers, gaps in rx_valid during training
# usage: tools/lane_aligner_run.sh [rtl folder] ; run from the repository root
set -u
rtl=${1:-rtl}
out=${LANE_ALIGNER_OUT:-build/lane_aligner}
mkdir -p "$out"

if ! command -v poppy > /dev/null; then
    echo "lane aligner run FAILED: poppy is not on PATH"
    exit 1
fi

list="$out/files.f"
ls "$rtl"/wl_lane_aligner.v tests/lane_aligner/wl_lane_aligner_tb.sv > "$list" \
    || { echo "lane aligner run FAILED: sources missing"; exit 1; }

log="$out/run.log"
status=0
poppy sim -f "$list" --top wl_lane_aligner_tb --seed 1 --threads 2 --timescale 1ns/100fs > "$log" 2>&1 || status=$?
grep -E "^LANEALIGN|Error|error" "$log" | head -20
if [ "$status" -ne 0 ] || grep -q "^LANEALIGN FAIL" "$log" || ! grep -q "^LANEALIGN PASS" "$log"; then
    echo "lane aligner run FAILED (exit $status), see $log"
    exit 1
fi
echo "lane aligner run passed"
