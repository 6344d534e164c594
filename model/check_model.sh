#!/bin/sh
# Protocol model check
#
# check_model.sh NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or the message of the error that the checker must report.
set -eu

name=$1
model=$2
deadlock=$3
expect=$4
shift 4

build=${BUILD:-../build/model}
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "$name: FAIL, $tool not found (install rumur with: apt-get install -y rumur)"
    exit 1
  fi
done

# set the constants of this run
mkdir -p "$build"
source=$build/$name.m
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
  if ! grep -q "^  $constant: $value;" "$source"; then
    echo "$name: FAIL, could not set $constant to $value"
    exit 1
  fi
done

# translate and compile
echo "$name: translating $model ($*)"
rumur --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
  --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Show every 100th progress line of the checker, and keep the whole output in the log.
echo "$name: checking, log in $build/$name.log"
start=$(date +%s)
set +e
timeout "$time_limit" "$build/$name" >"$build/$name.log" 2>&1 &
checker=$!
tail -n +1 -f --pid=$checker "$build/$name.log" 2>/dev/null |
  awk -v name="$name" '/states explored/ { if (++n % 100 == 0) { sub(/^[ \t]+/, ""); print name ": " $0; fflush() } }'
wait $checker
status=$?
set -e
seconds=$(( $(date +%s) - start ))
summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

# judge the result
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, time-out after $time_limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    grep 'cover "' "$build/$name.log" | sed "s/^[[:space:]]*/$name: /"
    echo "$name: PASS, $summary (${seconds} s)"
    exit 0
  fi
  echo "$name: FAIL, exit status $status"
  grep -A 2 "error trace for" "$build/$name.log" || tail -n 5 "$build/$name.log"
  exit 1
fi
if [ "$status" -eq 1 ] && grep -A 2 "error trace for" "$build/$name.log" | grep -qF "$expect"; then
  echo "$name: FAILS AS EXPECTED with \"$expect\", $summary (${seconds} s)"
  exit 0
fi
echo "$name: FAIL, expected the error \"$expect\" but the checker gave exit status $status"
grep -A 2 "error trace for" "$build/$name.log" || tail -n 5 "$build/$name.log"
exit 1
