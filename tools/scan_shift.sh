#!/bin/bash
# scan shift run of a routed netlist through every chain; with --cut, chain 3 is broken
# in a copy of the netlist and the run must fail
# usage: tools/scan_shift.sh NETLIST CHAIN_REPORT OUT_DIR [--cut] ; run from the repository root
set -euo pipefail
netlist=$1
report=$2
out=$3
cut=${4:-}
lib_dir=${FLOW_HOME:?}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# cell models from the typical Liberty, every threshold; the clock gate's comes from tb/cell_models
models="$out/cells.v"
if [ ! -s "$models" ] || ! grep -q '^module [A-Za-z0-9]*_ASAP7_75t_R' "$models"; then
    read_cmds=""
    for vt in LVT SLVT RVT; do
        for kind in SEQ INVBUF SIMPLE AO OA; do
            lib=$(ls "$lib_dir"/asap7sc7p5t_${kind}_${vt}_TT_nldm_2*.lib* | head -1)
            zcat -f "$lib" > "$out/${kind}_${vt}.lib"
            read_cmds="$read_cmds read_liberty -ignore_miss_func $out/${kind}_${vt}.lib;"
        done
    done
    yosys -q -p "$read_cmds write_verilog -noattr $models.new" > "$out/models.log" 2>&1
    mv "$models.new" "$models"
fi

# latency and inversion of each chain
plusargs=$(awk '$1 == "chain" { printf "+latency%s=%s +inverted%s=%s ", $2, $6, $2, $8 }' "$report")
if [ "$(echo "$plusargs" | wc -w)" -ne 16 ]; then
    echo "scan shift FAILED: $report does not list eight chains"
    exit 1
fi

# a broken chain: the flop in the middle of chain 3 loses its scan input, which is SI of a scan
# flop or B1 of the multiplexer in front of a flop with a reset
if [ "$cut" = "--cut" ]; then
    victim=$(awk '$1 == "chain" { chain = $2; count = 0; next }
                  chain == 3 && $3 != "latch" { count++; if (count == 600) { print $1; exit } }' "$report" | tr -d '\\')
    target=$victim
    pin=SI
    if grep -qF "${victim}_scan_mux " "$netlist"; then
        target=${victim}_scan_mux
        pin=B1
    fi
    awk -v target="$target" -v pin="$pin" '
        index($0, " \\" target " ") || index($0, " " target " (") { inside = 1 }
        inside && index($0, "." pin "(") { sub("\\." pin "\\([^)]*\\)", "." pin "(1'\''b0)"); cut = 1 }
        inside && /\);/ { inside = 0 }
        { print }
        END { if (!cut) exit 1 }' "$netlist" > "$out/cut.v"
    echo "scan input $pin of $target tied low"
    netlist=$out/cut.v
fi

list="$out/files.f"
printf '%s\n' "$models" tb/cell_models/ICGx1_ASAP7_75t_L.v tb/macro_models/*.v "$netlist" \
    tb/wl_scan_shift_tb.sv > "$list"
status=0
poppy sim -f "$list" --top wl_scan_shift_tb --seed 1 --threads "${SCAN_THREADS:-4}" -nospecify $plusargs > "$out/run.log" 2>&1 || status=$?
grep -E "^chain|SCAN SHIFT|rror" "$out/run.log" | head -40
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/run.log"; then
    echo "scan shift FAILED (exit $status), see $out/run.log"
    exit 1
fi
echo "scan shift passed"
