#!/bin/bash
# Scan shift simulation of a netlist in Poppy

set -u
cd "$(dirname "$0")/.."

level=
out=
slice=
top=
slice_chains=
top_chains=
seed=1
threads=4
timeout=1800
for argument in "$@"; do
  case "$argument" in
    level=*|out=*|slice=*|top=*|slice_chains=*|top_chains=*|seed=*|threads=*|timeout=*)
      declare "${argument%%=*}=${argument#*=}" ;;
    *)
      echo "scan shift: unknown argument $argument"
      echo "usage: $0 level=lsu_slice|wigtown_lsu out=DIR slice=NETLIST [top=NETLIST]"
      echo "       [slice_chains=REPORT] [top_chains=REPORT] [seed=N] [threads=N] [timeout=SECONDS]"
      echo "SCAN SHIFT FAIL"
      exit 1 ;;
  esac
done

verdict_fail() {
  echo "scan shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

case "$level" in
  lsu_slice|wigtown_lsu) ;;
  *) verdict_fail "level must be lsu_slice or wigtown_lsu, not '$level'" ;;
esac
[ -n "$out" ] || verdict_fail "no output folder given"
mkdir -p "$out/cells" || verdict_fail "cannot make $out"

# Check the inputs
netlists=("$slice")
[ "$level" = wigtown_lsu ] && netlists+=("$top")
reports=()
[ -n "$slice_chains" ] && reports+=("$slice_chains")
[ "$level" = wigtown_lsu ] && [ -n "$top_chains" ] && reports+=("$top_chains")
for file in "${netlists[@]}" "${reports[@]}"; do
  [ -n "$file" ] && [ -s "$file" ] || verdict_fail "missing input '${file}'"
done
simulator=${SIMULATOR:-poppy}
command -v "$simulator" > /dev/null || verdict_fail "$simulator is not installed"

# Derive the L and SL cell models from the kit's RVT models
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# (suffixes L and SL) behave alike, so they take renamed copies.
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
cells=()
for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
  [ -f "$model" ] || verdict_fail "the kit's cell model $model is missing"
  cells+=("$model")
  for vt in L SL; do
    derived="$out/cells/$(basename "$model" .v | sed "s/_RVT_/_${vt}VT_/").v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$model" > "$derived"
    cells+=("$derived")
  done
done

# Physical-only cells of the netlists as empty modules
physical="$out/cells/physical.v"
grep -ohE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s' "${netlists[@]}" | sort -u \
  | awk '{ print "module " $1 ";\nendmodule" }' > "$physical"
cells+=("$physical")

# Count scan flops and flops that no chain can hold
count_cells() {
  grep -cE "^\s*$1\w*_ASAP7_75t_(R|L|SL)\s" "$2"
}
slice_flops=$(count_cells SDFH "$slice")
plain_flops=$(grep -hcE '^\s*(DFF|SDFL|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)\s' "${netlists[@]}" | paste -sd+ | bc)
echo "scan shift: partition netlist $slice, $slice_flops scan flops"
top_flops=0
if [ "$level" = wigtown_lsu ]; then
  top_flops=$(count_cells SDFH "$top")
  slices=$(grep -cE '^\s*lsu_slice\s' "$top")
  echo "scan shift: top netlist $top, $top_flops scan flops of its own, $slices partitions"
  [ "$slices" -eq 4 ] || verdict_fail "the top netlist places $slices partitions, not 4"
fi
[ "$plain_flops" -eq 0 ] || echo "scan shift: $plain_flops flops are not scan flops"

# Expected lengths from the chain reports, the partition's at each partition's offset
lengths="$out/lengths.txt"
: > "$lengths"
read_report() {
  awk -v offset="$2" -v name="$1" '
    /^chain[ \t]/ || /^[ \t]*$/ { next }
    $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1 + offset, $3; next }
    { print name ": unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1 }
    END { exit bad }' "$1"
}
if [ -n "$slice_chains" ]; then
  if [ "$level" = lsu_slice ]; then
    read_report "$slice_chains" 0 >> "$lengths" || verdict_fail "cannot read $slice_chains"
  else
    for offset in 20 36 52 68; do
      read_report "$slice_chains" $offset >> "$lengths" || verdict_fail "cannot read $slice_chains"
    done
  fi
fi
if [ "$level" = wigtown_lsu ] && [ -n "$top_chains" ]; then
  read_report "$top_chains" 0 >> "$lengths" || verdict_fail "cannot read $top_chains"
fi
length_option=()
if [ -s "$lengths" ]; then
  length_option=("+lengths=$lengths")
  echo "scan shift: $(wc -l < "$lengths") chain lengths read from ${reports[*]}"
fi

# File list: cells, SRAM models, netlists, testbench
files="$out/files.f"
printf '%s\n' "${cells[@]}" rtl/models/*.v "${netlists[@]}" tb/scan_shift_tb.sv > "$files"

# Compile and run; the log keeps everything and the terminal gets the progress
log="$out/sim.log"
: > "$log"
echo "scan shift: simulating $level on $threads threads, at most $timeout s"
start=$(date +%s)
timeout "$timeout" "$simulator" sim -nospecify -f "$files" --top scan_shift_tb -G LEVEL=\"$level\" \
  --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" --seed "$seed" \
  +seed="$seed" +slice_flops="$slice_flops" +top_flops="$top_flops" +plain_flops="$plain_flops" \
  "${length_option[@]}" > "$log" 2>&1 &
run=$!
tail -n +1 -f "$log" --pid=$run | grep --line-buffered '^scan shift:'
wait $run
status=$?
seconds=$(( $(date +%s) - start ))
echo "scan shift: simulator exit $status after $seconds s, log $log"

# Pass only on a clean exit with the testbench's own pass line last
[ $status -ne 124 ] || verdict_fail "time-out after $timeout s"
last=$(grep -E '^SCAN SHIFT (PASS|FAIL)$' "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "SCAN SHIFT PASS" ] && ! grep -q 'SCAN SHIFT FAIL' "$log"; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
[ -n "$last" ] || { grep -iE 'error' "$log" | head -20; }
echo "SCAN SHIFT FAIL"
exit 1
