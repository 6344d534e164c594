#!/usr/bin/env bash
# Unit tests of the spine's request path in Verilator: the coalescer alone, then the store path
# Usage: tb/unit/run_store_path.sh
#   STORE_PATH_OUT   build folder (build/unit_store_path)
#   STORE_PATH_SEEDS seeds to run ("1 2 3")
#   STORE_PATH_RTL   folder that replaces rtl/ for the four request path modules
#   STORE_PATH_ONLY  store_path or coalescer, to run one bench
#   STORE_PATH_PHASE the one phase of the store path bench to run (all)

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${STORE_PATH_OUT:-$root/build/unit_store_path}
seeds=${STORE_PATH_SEEDS:-"1 2 3"}
design=${STORE_PATH_RTL:-$root/rtl}
only=${STORE_PATH_ONLY:-}
phase=${STORE_PATH_PHASE:+"+phase=$STORE_PATH_PHASE"}
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

passed=0
failed=0

cd "$root" || exit 1
mkdir -p "$out"

if [ ! -f "$cell_model" ]; then
    echo "missing the kit's cell model $cell_model"
    echo "FAIL: 0 passed, 1 failed"
    exit 1
fi

# Build one bench, then run it over the seeds
# $1 bench name, $2 top module, then its sources
bench() {
    local name=$1
    local top=$2
    shift 2
    local build=$out/$name
    mkdir -p "$build"
    echo "$name: building in $build"
    if ! verilator --binary --timing -j 4 --Mdir "$build" --top-module "$top" \
            --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
            "$cell_model" "$@" > "$build/build.log" 2>&1; then
        tail -20 "$build/build.log"
        echo "$name: build failed"
        failed=$((failed + 1))
        return
    fi

    for seed in $seeds; do
        local log=$build/seed$seed.log
        echo "$name: seed $seed"
        timeout 900 "$build/V$top" +verilator+seed+"$seed" +verilator+rand+reset+2 +verilator+error+limit+100000 $phase > "$log" 2>&1
        local status=$?
        grep -E "^(phase|  )" "$log"
        grep -E "%Error|^\[.*\] (Error|%Error)" "$log" | head -10
        grep -E "^(PASS|FAIL)" "$log"
        if [ $status -eq 0 ] && grep -q "^PASS $name\$" "$log"; then
            passed=$((passed + 1))
        else
            echo "$name: seed $seed failed (exit $status), log in $log"
            failed=$((failed + 1))
        fi
    done
}

if [ "$only" != "store_path" ]; then
    bench lsu_coalescer lsu_coalescer_tb \
        rtl/lsu_clock_gate.sv "$design/lsu_coalescer.sv" tb/unit/lsu_coalescer_tb.sv
fi

if [ "$only" != "coalescer" ]; then
    bench lsu_store_path lsu_store_path_tb \
        rtl/lsu_clock_gate.sv rtl/lsu_rf_64x64.sv rtl/models/fakeregfile_64x64.v \
        "$design/lsu_coalescer.sv" "$design/lsu_crossbar.sv" "$design/lsu_merge_buffer.sv" \
        "$design/lsu_l1_req.sv" tb/unit/lsu_store_path_tb.sv
fi

if [ $failed -eq 0 ] && [ $passed -gt 0 ]; then
    echo "PASS: $passed passed, $failed failed"
    exit 0
fi
echo "FAIL: $passed passed, $failed failed"
exit 1
