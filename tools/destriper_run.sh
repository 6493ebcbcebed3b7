#!/bin/sh
# unit testbench of the destriper, from two seeds (DESTRIPER_SEEDS). The block has one clock, so the
# runs use the fast grade's core clock alone.
# usage: tools/destriper_run.sh [rtl folder] ; run from the repository root
set -u
rtl=${1:-rtl}
out=${DESTRIPER_OUT:-build/destriper}
mkdir -p "$out"

if ! command -v poppy > /dev/null; then
    echo "destriper runs FAILED: poppy is not on PATH"
    exit 1
fi

list="$out/files.f"
ls "$rtl"/wl_destriper.v tests/destriper/wl_destriper_tb.sv > "$list" \
    || { echo "destriper runs FAILED: sources missing"; exit 1; }

seeds=${DESTRIPER_SEEDS:-1 2}
failed=0
for seed in $seeds; do
    log="$out/run_$seed.log"
    status=0
    poppy sim -f "$list" --top wl_destriper_tb --seed "$seed" --threads 2 --timescale 1ns/100fs \
        +period_ns=0.8 > "$log" 2>&1 || status=$?
    grep -E "^DESTRIPER|Error|error" "$log" | head -20
    if [ "$status" -ne 0 ] || grep -q "^DESTRIPER FAIL" "$log" || ! grep -q "^DESTRIPER PASS" "$log"; then
        echo "destriper run from seed $seed FAILED (exit $status), see $log"
        failed=$((failed + 1))
    else
        echo "destriper run from seed $seed passed"
    fi
done
[ "$failed" -eq 0 ]
