#!/usr/bin/env bash
# Unit test of lsu_slice with 4 and 5 address pipes

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SLICE_UNIT_OUT:-$root/build/slice_rtl/unit}
threads=${SLICE_UNIT_THREADS:-4}
seeds=${SLICE_UNIT_SEEDS:-"1 2 3"}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rtl=(
    rtl/lsu_clock_gate.sv
    rtl/lsu_sram_64x256.sv
    rtl/models/fakeram7_64x256.v
    rtl/lsu_addr_pipe.sv
    rtl/lsu_slice_in.sv
    rtl/lsu_stage_buf.sv
    rtl/lsu_slice_out.sv
    rtl/lsu_slice.sv
)

passed=0
failed=0

cd "$root" || exit 1

if [ ! -f "$cell_model" ]; then
    echo "missing the kit's cell model $cell_model"
    echo "FAIL: 0 passed, 1 failed"
    exit 1
fi

for pipes in 4 5; do
    build=$out/pipes$pipes
    mkdir -p "$build"
    echo "building the bench for ADDRESS_PIPES=$pipes"
    if ! verilator --binary --timing -j "$threads" --Mdir "$build" \
            --top-module lsu_slice_unit_tb -GADDRESS_PIPES="$pipes" \
            --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
            "$cell_model" "${rtl[@]}" tb/unit/lsu_slice_unit_tb.sv > "$build/build.log" 2>&1; then
        tail -20 "$build/build.log"
        echo "build failed for ADDRESS_PIPES=$pipes"
        failed=$((failed + 1))
        continue
    fi

    for seed in $seeds; do
        log=$build/seed$seed.log
        echo "running ADDRESS_PIPES=$pipes seed $seed"
        timeout 300 "$build/Vlsu_slice_unit_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
        status=$?
        tail -4 "$log"
        if [ $status -eq 0 ] && grep -q "unit test PASS" "$log"; then
            passed=$((passed + 1))
        else
            echo "run failed (exit $status), log in $log"
            failed=$((failed + 1))
        fi
    done
done

if [ $failed -eq 0 ] && [ $passed -gt 0 ]; then
    echo "PASS: $passed passed, $failed failed"
    exit 0
fi
echo "FAIL: $passed passed, $failed failed"
exit 1
