#!/bin/sh
# testbench runs with tb/wl_probes.sv bound into the design, which the sign-off bench cannot hold
# usage: tools/probe_runs.sh [source root] [run ...]
# Each run is made at the core clock of both grades (PROBE_PERIODS, in ns).
# The source root holds rtl/ and tb/. Run from the repository root, because the testbench opens
# its case files by a path relative to the working folder.
set -u
root=${1:-.}
[ $# -gt 0 ] && shift
runs=${*:-walker_prefetch grants}
out=${PROBE_OUT:-build/probe_runs}
mkdir -p "$out"

list="$out/files.f"
ls "$root"/rtl/*.v "$root"/tb/macro_models/*.v "$root"/tb/cell_models/*.v "$root"/tb/*.sv > "$list"

periods=${PROBE_PERIODS:-0.8 0.941}
failed=0
for period in $periods; do
    for run in $runs; do
        log="$out/${run}_$period.log"
        status=0
        poppy sim -f "$list" --top wezen_ll_tb --seed 1 --threads 4 --timescale 1ns/1ps \
            +test="$run" +period_ns="$period" > "$log" 2>&1 || status=$?
        grep -E "BENCH ERROR|PROBE (walker|flow)|^BENCH" "$log" | head -20
        if [ "$status" -ne 0 ] || grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
            echo "probe run $run at $period ns FAILED (exit $status), see $log"
            failed=$((failed + 1))
        else
            echo "probe run $run at $period ns passed"
        fi
    done
done
[ "$failed" -eq 0 ]
