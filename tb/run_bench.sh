#!/bin/bash
# Wigtown-LSU testbench runs

set -u
cd "$(dirname "$0")/.."

# Output directory, build/tb/... unless BENCH_OUT names another
out=${BENCH_OUT:-build/tb/verilator}
mkdir -p "$out/logs"

# Run list; each run gets the clock period last
runs=(
  "+test=workload"
  "+test=r2_store_load"
  "+test=r3_return_beat"
  "+test=r4_handles"
  "+test=r5_slot_reuse"
  "+test=r6_core_reset"
  "+test=r7_ring_reset"
  "+test=miss_fill"
  "+test=backpressure"
  "+test=bounds"
  "+test=ring_access"
  "+test=random +seed=1"
)
period="+period_ns=0.943"

# Partition bench runs, on the partition's ports alone
slice_runs=(
  "+test=stream +seed=1"
  "+test=qualifiers"
)

# Design files from designs/wigtown_lsu.json, or the list in WIGTOWN_RTL
if [ -n "${WIGTOWN_RTL:-}" ]; then
  read -r -a design <<< "$WIGTOWN_RTL"
elif [ -f designs/wigtown_lsu.json ]; then
  mapfile -t design < <(jq -r '.files[]' designs/wigtown_lsu.json)
else
  design=()
fi
if [ ${#design[@]} -eq 0 ]; then
  echo "no design files: designs/wigtown_lsu.json has none and WIGTOWN_RTL is not set"
  echo "0 passed, $(( ${#runs[@]} + ${#slice_runs[@]} )) failed"
  exit 1
fi

# Add the macro models and the kit's cell models that the list lacks
models=()
for model in rtl/models/*.v; do
  [ -f "$model" ] || continue
  case " ${design[*]} " in *" $model "*) ;; *) models+=("$model") ;; esac
done
cells=("${FLOW_HOME:-/nonexistent}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${cells[0]}" ]; then
  echo "the kit's cell models are missing under FLOW_HOME"
  echo "0 passed, $(( ${#runs[@]} + ${#slice_runs[@]} )) failed"
  exit 1
fi
bench=(tb/lsu_ref_pkg.sv tb/wigtown_lsu_tb.sv)
slice_bench=(tb/lsu_ref_pkg.sv tb/lsu_slice_tb.sv)

# Partition files from designs/lsu_slice.json, or the list in SLICE_RTL
if [ -n "${SLICE_RTL:-}" ]; then
  read -r -a slice_design <<< "$SLICE_RTL"
else
  mapfile -t slice_design < <(jq -r '.files[]' designs/lsu_slice.json 2>/dev/null)
fi
if [ ${#slice_design[@]} -eq 0 ]; then
  echo "no partition files: designs/lsu_slice.json has none and SLICE_RTL is not set"
  echo "0 passed, $(( ${#runs[@]} + ${#slice_runs[@]} )) failed"
  exit 1
fi

# Build once, on four threads
echo "building the testbench with ${#design[@]} design files"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module wigtown_lsu_tb -j 4 -Mdir "$out/obj" \
     "${design[@]}" "${models[@]}" "${cells[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, $(( ${#runs[@]} + ${#slice_runs[@]} )) failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Build the partition bench the same way
echo "building the partition bench with ${#slice_design[@]} design files"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module lsu_slice_tb -j 4 -Mdir "$out/slice_obj" \
     "${slice_design[@]}" rtl/models/fakeram7_64x256.v "${cells[@]}" "${slice_bench[@]}" \
     > "$out/slice_build.log" 2>&1; then
  grep -m 20 "%Error" "$out/slice_build.log"
  echo "build failed, see $out/slice_build.log"
  echo "0 passed, $(( ${#runs[@]} + ${#slice_runs[@]} )) failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Pick runs by name when names are given; a partition run is marked with its bench
all_runs=("${runs[@]}")
for entry in "${slice_runs[@]}"; do
  all_runs+=("slice $entry")
done
selected=()
if [ $# -gt 0 ]; then
  for want in "$@"; do
    for entry in "${all_runs[@]}"; do
      name=$(echo "${entry#slice }" | sed 's/^+//; s/ +/,/g')
      case "$name" in "test=$want"|"$want"|"test=$want,"*) selected+=("$entry") ;; esac
    done
  done
else
  selected=("${all_runs[@]}")
fi

# A run passes on a last line of BENCH PASS; the simulator's own report lines start with "- "
passed=0
failed=0
total_start=$(date +%s%N)
for entry in "${selected[@]}"; do
  binary="$out/obj/Vwigtown_lsu_tb"
  prefix=""
  if [ "${entry#slice }" != "$entry" ]; then
    entry=${entry#slice }
    binary="$out/slice_obj/Vlsu_slice_tb"
    prefix="slice:"
  fi
  name=$prefix$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  run_start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$binary" $entry $period > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - run_start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  verdict=FAIL
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  errors=$(grep -c ' ERROR ' "$log")
  printf "%-26s %s %4d.%02d s %4d errors  %s\n" "$name" "$verdict" $((ms / 1000)) $(((ms % 1000) / 10)) \
    "$errors" "$figures"
done
ms=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf "simulation %d.%02d s\n" $((ms / 1000)) $(((ms % 1000) / 10))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
