#!/bin/sh
# unit testbench of the transmit lane FIFO at the core clock of both grades (LANE_FIFO_PERIODS, in ns)
# usage: tools/lane_fifo_run.sh [rtl folder] ; run from the repository root
set -u
rtl=${1:-rtl}
out=${LANE_FIFO_OUT:-build/lane_fifo}
mkdir -p "$out"

if ! command -v poppy > /dev/null; then
    echo "lane FIFO runs FAILED: poppy is not on PATH"
    exit 1
fi

list="$out/files.f"
ls "$rtl"/wl_tx_lane_fifo.v "$rtl"/wl_sync2.v "$rtl"/wl_clock_gate.v tb/cell_models/ICGx1_ASAP7_75t_L.v \
    tests/lane_fifo/wl_tx_lane_fifo_tb.sv > "$list" || { echo "lane FIFO runs FAILED: sources missing"; exit 1; }

periods=${LANE_FIFO_PERIODS:-0.8 0.941}
failed=0
for period in $periods; do
    log="$out/run_$period.log"
    status=0
    poppy sim -f "$list" --top wl_tx_lane_fifo_tb --seed 1 --threads 2 --timescale 1ns/100fs \
        +period_ns="$period" > "$log" 2>&1 || status=$?
    grep -E "^LANEFIFO|Error|error" "$log" | head -20
    if [ "$status" -ne 0 ] || grep -q "^LANEFIFO FAIL" "$log" || ! grep -q "^LANEFIFO PASS" "$log"; then
        echo "lane FIFO run at $period ns FAILED (exit $status), see $log"
        failed=$((failed + 1))
    else
        echo "lane FIFO run at $period ns passed"
    fi
done
[ "$failed" -eq 0 ]
