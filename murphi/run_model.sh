#!/bin/sh
set -u

expect=$1
name=$2
source=$3
shift 3

build=${BUILD:?BUILD must name the build folder}
mkdir -p "$build" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL $name: $tool not found" >&2
    exit 1
  fi
done

# VARIANT
model=$build/$name.m
cp "$source" "$model" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$model"
  if ! grep -q "^  $constant: $value;" "$model"; then
    echo "FAIL $name: constant $constant not found in $source" >&2
    exit 1
  fi
done

# GENERATE AND COMPILE
rumur --quiet --threads "${MODEL_THREADS:-0}" --deadlock-detection stuck --output "$build/$name.c" "$model" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# CHECK
log=$build/$name.log
start=$(date +%s)
timeout "${MODEL_TIMEOUT:-300}" "$build/$name" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]* states\), .*/\1/p' "$log" | tail -n 1)

if [ $status -eq 124 ]; then
  echo "FAIL $name: timed out after ${MODEL_TIMEOUT:-300} s" >&2
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    echo "PASS $name: $states, $seconds s"
    exit 0
  fi
  echo "FAIL $name (exit $status, $states, $seconds s), see $log:" >&2
  grep -E "failed|not hit|error" "$log" | grep -v "error trace" | head -n 5 >&2
  exit 1
fi

# A planted bug counts as caught only by an error with a trace, never by a missed cover.
if [ $status -ne 0 ] && grep -q "The following is the error trace" "$log"; then
  reason=$(sed -n '/The following is the error trace/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')
  steps=$(grep -c '^Rule .* fired' "$log")
  echo "CAUGHT $name: $reason ($steps steps, $states, $seconds s)"
  exit 0
fi
echo "MISSED $name: planted bug not caught (exit $status, $states, $seconds s)" >&2
exit 1
