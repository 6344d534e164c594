#!/bin/sh
# Build the spine front testbench in Verilator and run it over several seeds.
# Usage: tb/unit/run_front.sh [output folder] [seeds...]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit_front}
shift 2>/dev/null
seeds=${*:-"1 2 3"}
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root" || exit 1

# Take the kit's clock gate and the reset bypass gate from the installed platform
cells=${FLOW_HOME:?set FLOW_HOME to the flow installation}/platforms/asap7/verilog/stdcell
cell_models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for cell_model in $cell_models; do
    if [ ! -f "$cell_model" ]; then
        echo "FAIL front: missing the kit's cell model $cell_model"
        exit 1
    fi
done

echo "front: building in $out"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module front_tb $cell_models -f tb/unit/front.f -Mdir "$out/obj" -o front_tb > "$out/build.log" 2>&1; then
    echo "FAIL front: build failed, see $out/build.log"
    exit 1
fi

status=0
for seed in $seeds; do
    echo "front: seed $seed"
    "$out/obj/front_tb" +verilator+seed+"$seed" > "$out/seed_$seed.log" 2>&1
    grep -E '^(front_tb|ERROR)' "$out/seed_$seed.log" | head -20
    if grep -q '^PASS front_tb$' "$out/seed_$seed.log" && ! grep -q '^ERROR' "$out/seed_$seed.log"; then
        echo "front: seed $seed passed"
    else
        echo "front: seed $seed failed, see $out/seed_$seed.log"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "PASS front"
else
    echo "FAIL front"
fi
exit $status
