#!/bin/bash
# Wigtown-LSU testbench runs in Poppy

set -u
cd "$(dirname "$0")/.."

# Output directory, build/tb/... unless BENCH_OUT names another
out=${BENCH_OUT:-build/tb/poppy}
mkdir -p "$out/logs" "$out/cache"

# Same run list as the top's runs in tb/run_bench.sh; the partition bench runs there only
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
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# File list: design, macro models, the kit's cell models, bench
files="$out/files.f"
printf '%s\n' "${design[@]}" > "$files"
for model in rtl/models/*.v; do
  [ -f "$model" ] || continue
  grep -qxF "$model" "$files" || echo "$model" >> "$files"
done
cells=("${FLOW_HOME:-/nonexistent}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${cells[0]}" ]; then
  echo "the kit's cell models are missing under FLOW_HOME"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
printf '%s\n' "${cells[@]}" tb/lsu_ref_pkg.sv tb/wigtown_lsu_tb.sv >> "$files"

selected=()
if [ $# -gt 0 ]; then
  for want in "$@"; do
    for entry in "${runs[@]}"; do
      name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
      case "$name" in "test=$want"|"$want"|"test=$want,"*) selected+=("$entry") ;; esac
    done
  done
else
  selected=("${runs[@]}")
fi

# One poppy sim a run, four threads, compiled work kept in the cache
passed=0
failed=0
total_start=$(date +%s%N)
for entry in "${selected[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  run_start=$(date +%s%N)
  # shellcheck disable=SC2086
  poppy sim -f "$files" --top wigtown_lsu_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
    --cache "$out/cache" $entry $period > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - run_start) / 1000000 ))
  last=$(grep -v '^$' "$log" | tail -n 1)
  verdict=FAIL
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  errors=$(grep -c ' ERROR ' "$log")
  printf "%-22s %s %4d.%02d s %4d errors  %s\n" "$name" "$verdict" $((ms / 1000)) $(((ms % 1000) / 10)) \
    "$errors" "$figures"
done
ms=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf "simulation %d.%02d s\n" $((ms / 1000)) $(((ms % 1000) / 10))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
