#!/bin/sh
# usage: model/murphi/run.sh [build-directory]
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-$source_dir/../../build/model/murphi}
threads=${MURPHI_THREADS:-4}
time_limit=${MURPHI_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "FAIL: $tool not found (rumur is the Debian package rumur)"
        exit 1
    fi
done
mkdir -p "$build_dir" || exit 1

passed=0
failed=0

# run NAME MODEL EXPECTED [SED-EXPRESSION ...]
# EXPECTED is "pass" or the error text that the variant must stop on
run() {
    name=$1
    model=$2
    expected=$3
    shift 3
    variant=$build_dir/$name.m
    cp "$source_dir/$model.m" "$variant"
    for edit in "$@"; do
        cp "$variant" "$variant.before"
        sed -i "$edit" "$variant"
        if cmp -s "$variant" "$variant.before"; then
            echo "FAIL: $name: edit '$edit' matched nothing"
            failed=$((failed + 1))
            return
        fi
    done

    # one thread for a broken variant, so that its trace is the shortest and repeatable
    log=$build_dir/$name.log
    count=$threads
    if [ "$expected" != pass ]; then
        count=1
    fi
    if ! rumur --threads "$count" --output "$build_dir/$name.c" "$variant" >"$log" 2>&1 ||
       ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL: $name: does not build, see $log"
        failed=$((failed + 1))
        return
    fi

    start=$(date +%s)
    timeout "$time_limit" "$build_dir/$name" >>"$log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    states=$(grep -A2 'State Space Explored' "$log" | grep -o '[0-9]* states' | tail -1)

    if [ $status -eq 124 ]; then
        echo "FAIL: $name: no result within $time_limit s"
        failed=$((failed + 1))
    elif [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "PASS: $name: no error, $states in $seconds s"
            passed=$((passed + 1))
        else
            echo "FAIL: $name: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//'), see $log"
            failed=$((failed + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -A2 'error trace for' "$log" | grep -q "$expected"; then
            echo "PASS: $name: fails as intended ($expected) after $states"
            passed=$((passed + 1))
        else
            echo "FAIL: $name: should stop on '$expected', see $log"
            failed=$((failed + 1))
        fi
    fi
}

run credit_messages credit_messages pass
run credit_messages_fctbs_at_grant credit_messages 'receive buffer overflow' \
    's/FCTBS_AT_GRANT: false;/FCTBS_AT_GRANT: true;/' \
    's/EARLY_CHECKS: true;/EARLY_CHECKS: false;/'
run credit_messages_fctbs_at_grant_early credit_messages 'credits owned once' \
    's/FCTBS_AT_GRANT: false;/FCTBS_AT_GRANT: true;/'
run credit_messages_no_period credit_messages 'deadlock' \
    's/PERIODIC_FC: true;/PERIODIC_FC: false;/'
run credit_messages_resync_overtakes credit_messages 'receive buffer overflow' \
    's/RESYNC_OVERTAKES: false;/RESYNC_OVERTAKES: true;/' \
    's/EARLY_CHECKS: true;/EARLY_CHECKS: false;/'

run credit_pipeline credit_pipeline pass
run credit_pipeline_mask_2 credit_pipeline 'head packet granted twice' \
    's/MASK_CYCLES: 3;/MASK_CYCLES: 2;/'
run credit_pipeline_fc_while_down credit_pipeline 'grant without credit' \
    's/FC_GATED_BY_LINK: true;/FC_GATED_BY_LINK: false;/'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
