#!/bin/bash
# Unit benches run side by side; each writes its own log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/units
units=$(ls tb/*/run.sh | grep -v '^tb/top/' | xargs -n1 dirname | xargs -n1 basename)
[ -n "$units" ] || { echo "unit_tests: no unit benches found"; exit 1; }

for unit in $units; do
    ( start=$SECONDS
      timeout 1500 "tb/$unit/run.sh" > "build/units/$unit.log" 2>&1
      echo $? $((SECONDS - start)) > "build/units/$unit.status" ) &
done

# The allocator bench draws its strings and timing from the seed, so it also
# runs on two other seeds, each in a build folder of its own.
runs=$units
for seed in 2 3; do
    run=alloc_seed$seed
    runs="$runs $run"
    ( start=$SECONDS
      SEED=$seed BUILD_DIR=build/alloc/seed$seed timeout 1500 tb/alloc/run.sh > "build/units/$run.log" 2>&1
      echo $? $((SECONDS - start)) > "build/units/$run.status" ) &
done
wait

passed=0
failed=0
for unit in $runs; do
    read -r status seconds < "build/units/$unit.status"
    last=$(tail -n 1 "build/units/$unit.log")
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        printf '%-11s pass %5d s  %s\n' "$unit" "$seconds" "$last"
    else
        failed=$((failed + 1))
        printf '%-11s FAIL %5d s  %s\n' "$unit" "$seconds" "$last"
        tail -n 20 "build/units/$unit.log" | sed 's/^/    /'
    fi
done
echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
