#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
TB_BUILD=${TB_BUILD:-build/tb}
export TB_BUILD

coverage=()
if [ "${1:-}" = --coverage ]; then
  coverage=(--coverage)
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: run_case.sh [--coverage] CASE" >&2
  exit 2
fi

case_file=$1
[ -f "$case_file" ] || case_file=tests/cases/$1.case
if [ ! -f "$case_file" ]; then
  echo "FAIL $1: no case file $1 or tests/cases/$1.case"
  exit 1
fi
name=$(basename "$case_file" .case)

# BUILD
# run_all.sh builds once and sets TB_SKIP_BUILD, so parallel cases never rebuild together.
build_log=${TB_BUILD}/build.log
mkdir -p ${TB_BUILD}
if [ "${TB_SKIP_BUILD:-0}" != 1 ] && ! tb/top/build.sh "${coverage[@]}" > "$build_log" 2>&1; then
  grep -E "^%Error|^FAIL" "$build_log" | head -20
  echo "FAIL $name: the testbench does not build, see $build_log"
  exit 1
fi
binary=${TB_BUILD}/top/Vtb_top
[ ${#coverage[@]} -gt 0 ] && binary=${TB_BUILD}/top-coverage/Vtb_top
if [ ! -x "$binary" ]; then
  echo "FAIL $name: $binary is missing"
  exit 1
fi

# MODEL
model=${MODEL:-build/model/tureen-model}
if [ ! -x "$model" ]; then
  echo "FAIL $name: $model is missing, build the model first"
  exit 1
fi
run=${TB_BUILD}/cases/$name
rm -rf "$run"
mkdir -p "$run/expect"
if ! "$model" "$case_file" "$run/expect" > "$run/model.log" 2>&1; then
  tail -5 "$run/model.log"
  echo "FAIL $name: the model failed on $case_file"
  exit 1
fi

# SIMULATION
plusargs=(+case="$case_file" +expect="$run/expect" +model="$model")
[ ${#coverage[@]} -gt 0 ] && plusargs+=(+verilator+coverage+file+"$run/coverage.dat")
# Extra run-time options, for example a random power-up state:
# TB_PLUSARGS="+verilator+rand+reset+2 +verilator+seed+5"
read -r -a extra <<< "${TB_PLUSARGS:-}"
plusargs+=("${extra[@]}")
[ ${#extra[@]} -gt 0 ] && echo "run-time options ${extra[*]}"
start=$(date +%s.%N)
timeout 1500 "$binary" "${plusargs[@]}" > "$run/sim.log" 2>&1
status=$?
finish=$(date +%s.%N)
grep -E "^(PASS|FAIL|NOTE)|^    |^model comparisons|passed, .* failed" "$run/sim.log"
[ $status -eq 124 ] && echo "FAIL $name: wall-clock limit of 1500 s reached"

simulated=$(sed -n 's/^simulated \([0-9.]*\) us$/\1/p' "$run/sim.log" | tail -1)
awk -v name="$name" -v start="$start" -v finish="$finish" -v simulated="${simulated:-0}" 'BEGIN {
  wall = finish - start
  printf "%s: %.1f us simulated in %.1f s, %.1f us/s\n", name, simulated, wall, (wall > 0 ? simulated / wall : 0) }'

if [ $status -ne 0 ] || ! grep -q "^[1-9][0-9]* passed, 0 failed$" "$run/sim.log"; then
  echo "FAIL $name"
  exit 1
fi

# A run that compared nothing with the model proves nothing.
compared=$(sed -n 's/^model comparisons \([0-9]*\)$/\1/p' "$run/sim.log" | tail -1)
if [ -z "$compared" ] || [ "$compared" -eq 0 ]; then
  echo "FAIL $name: ${compared:-no} model comparisons"
  exit 1
fi
echo "PASS $name"
