#!/bin/sh
# unit testbench of the configuration decoder at the core clock of both grades (CONFIG_DECODER_PERIODS, in ns)
# usage: tools/config_decoder_run.sh [rtl folder] ; run from the repository root
set -u
rtl=${1:-rtl}
out=${CONFIG_DECODER_OUT:-build/config_decoder}
mkdir -p "$out"

if ! command -v poppy > /dev/null; then
    echo "configuration decoder runs FAILED: poppy is not on PATH"
    exit 1
fi

list="$out/files.f"
ls "$rtl"/wl_config_decoder.v "$rtl"/wl_cfg_register.v "$rtl"/wl_cfg_counter.v "$rtl"/wl_clock_gate.v \
    tb/cell_models/ICGx1_ASAP7_75t_L.v tests/config_decoder/wl_config_decoder_tb.sv > "$list" \
    || { echo "configuration decoder runs FAILED: sources missing"; exit 1; }

periods=${CONFIG_DECODER_PERIODS:-0.8 0.941}
failed=0
for period in $periods; do
    log="$out/run_$period.log"
    status=0
    poppy sim -f "$list" --top wl_config_decoder_tb --seed 1 --threads 2 --timescale 1ns/100fs \
        +period_ns="$period" > "$log" 2>&1 || status=$?
    grep -E "^CFGDEC|Error|error" "$log" | head -20
    if [ "$status" -ne 0 ] || grep -q "^CFGDEC FAIL" "$log" || ! grep -q "^CFGDEC PASS" "$log"; then
        echo "configuration decoder run at $period ns FAILED (exit $status), see $log"
        failed=$((failed + 1))
    else
        echo "configuration decoder run at $period ns passed"
    fi
done
[ "$failed" -eq 0 ]
