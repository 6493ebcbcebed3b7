#!/bin/bash
# switching activity of every net of a routed netlist over the testbench's workload run, as SAIF
# usage: tools/workload_activity.sh NETLIST SAIF [CORE_PERIOD_NS] ; run from the repository root,
# because the testbench opens its case files by a path relative to the working folder. The core
# clock's period is the base grade's unless given.
set -euo pipefail
netlist=$1
saif=$2
period=${3:-0.941}
out=$(dirname "$saif")
lib_dir=${FLOW_HOME:?}/platforms/asap7/lib/NLDM
mkdir -p "$out"
SECONDS=0

# cell models from the typical Liberty of every threshold
models="$out/cells.v"
if [ ! -s "$models" ]; then
    read_cmds=""
    for vt in LVT RVT SLVT; do
        for kind in SEQ INVBUF SIMPLE AO OA; do
            lib=$(ls "$lib_dir"/asap7sc7p5t_${kind}_${vt}_TT_nldm_2*.lib* | head -1)
            zcat -f "$lib" > "$out/${kind}_${vt}.lib"
            read_cmds="$read_cmds read_liberty -ignore_miss_func $out/${kind}_${vt}.lib;"
        done
    done
    yosys -q -p "$read_cmds write_verilog -noattr $models.new" > "$out/models.log" 2>&1
    rm -f "$out"/*_LVT.lib "$out"/*_RVT.lib "$out"/*_SLVT.lib
    mv "$models.new" "$models"
fi

# Models read from the Liberty leave out the clock gates, so every size and threshold of clock gate
# that the netlist uses takes the testbench's model of ICGx1 under its own name.
gates="$out/clock_gates.v"
{ grep -o '\bICGx[0-9a-z]*_ASAP7_75t_[A-Z]*\b' "$netlist" || true; } | sort -u \
    | { grep -vx ICGx1_ASAP7_75t_L || true; } | while read -r cell; do
        sed "s/\bICGx1_ASAP7_75t_L\b/$cell/" tb/cell_models/ICGx1_ASAP7_75t_L.v
    done > "$gates"

list="$out/files.f"
printf '%s\n' "$models" tb/cell_models/ICGx1_ASAP7_75t_L.v "$gates" tb/macro_models/*.v "$netlist" \
    tb/wl_link_partner.sv tb/wl_grant_checker.sv tb/wezen_ll_tb.sv > "$list"

# The whole run is the workload: bring-up, the single-VL case, both measured phases and the
# counter checks.
log="$out/run.log"
rm -f "$saif"
status=0
poppy sim -f "$list" --top wezen_ll_tb --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps \
    -nospecify --activity "$saif" --activity-scope wezen_ll_tb.dut \
    +test=workload +period_ns=$period > "$log" 2>&1 || status=$?
grep -E "BENCH ERROR|FIGURE|^BENCH|rror" "$log" | head -20
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
    echo "workload activity FAILED (exit $status), see $log"
    exit 1
fi
if ! grep -q '^(DURATION [1-9]' "$saif" 2>/dev/null; then
    echo "workload activity FAILED: $saif holds no activity"
    exit 1
fi
echo "workload activity at $period ns: $saif, $(grep -m1 '^(DURATION' "$saif" | tr -d '()'), $SECONDS s"
