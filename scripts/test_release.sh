#!/bin/bash
# Runs release.sh with a stub make and checks its verdicts, its summary and its lanes.
set -u
cd "$(dirname "$0")/.."
stub_dir=$(mktemp -d)
trap 'rm -rf "$stub_dir"' EXIT

# STUB MAKE
# Every target sleeps, reports the cores it may use and ends with a line like the real one.
# STUB_FAIL names a target that fails, STUB_SEEDS gives the verdict of each seed.
cat > "$stub_dir/make" <<'EOF'
#!/bin/bash
target=$1
echo "stub $* on $(nproc) cores"
sleep "${STUB_SLEEP:-2}"
case $target in
    seeds)
        number=1
        for verdict in ${STUB_SEEDS:-PASS PASS PASS PASS}; do
            echo "build/pnr/seed$number"
            echo "  clock_core 55.00 50.00"
            echo "  $verdict"
            number=$((number + 1))
        done ;;
    coverage) echo "RTL line coverage: 3037 of 3103 lines, 97.9%, over 53 cases" ;;
    ci) echo "ci: 7 passed, 0 failed" ;;
    *) echo "1 passed, 0 failed" ;;
esac
[ "$target" != "${STUB_FAIL:-none}" ]
EOF
chmod +x "$stub_dir/make"

failures=0

# expect NAME STATUS PATTERN... : release.sh with the environment given must exit with
# STATUS (0 or nonzero) and print every pattern
expect() {
    local name=$1 want=$2
    shift 2
    local output status
    output=$(env MAKE="$stub_dir/make" RELEASE_TEST=1 "${settings[@]}" scripts/release.sh 2>&1)
    status=$?
    local ok=1
    if [ "$want" = 0 ] && [ $status -ne 0 ]; then ok=0; fi
    if [ "$want" != 0 ] && [ $status -eq 0 ]; then ok=0; fi
    for pattern in "$@"; do
        grep -qE -- "$pattern" <<< "$output" || { ok=0; echo "    missing: $pattern"; }
    done
    if [ $ok = 1 ]; then
        echo "ok   $name (exit $status)"
    else
        echo "BAD  $name (exit $status)"
        sed 's/^/    /' <<< "$output" | tail -n 14
        failures=$((failures + 1))
    fi
}

commit=$(git rev-parse --short=12 HEAD)

# CASES
settings=()
start=$SECONDS
expect "every check passes" 0 "^ci +pass .*ci: 7 passed" "^seeds +pass .*seed 1 pass" \
    "^coverage +pass .*97.9%" "release of commit $commit .*10 passed, 0 failed"
elapsed=$((SECONDS - start))

# The longest lane runs three stubs of two seconds, so side by side takes about 6 s, and
# one after another at least 20 s.
if [ $elapsed -ge 14 ]; then
    echo "BAD  checks side by side: $elapsed s"
    failures=$((failures + 1))
else
    echo "ok   checks side by side: $elapsed s"
fi

lanes_ok=1
grep -q "on 4 cores" build/release/ci.log || lanes_ok=0
grep -q "on 4 cores" build/release/seeds.log || lanes_ok=0
grep -q "on 2 cores" build/release/gate-sim.log || lanes_ok=0
if [ $lanes_ok = 1 ]; then echo "ok   each check pinned to its lane"; else
    echo "BAD  lane cores: $(cat build/release/*.log | grep cores)"; failures=$((failures + 1)); fi

settings=(STUB_FAIL=gate-sim)
expect "one check fails" 1 "^gate-sim +FAIL" "^ci +pass" "9 passed, 1 failed"

settings=(STUB_FAIL=synth)
expect "synthesis fails, so its checks cannot run" 1 "^seeds +FAIL .*synthesis failed" \
    "^ci +FAIL" "^gate-sim +FAIL" "^model +pass" "7 passed, 3 failed"

settings=(STUB_SEEDS="FAIL PASS PASS PASS")
expect "committed seed misses" 1 "^seeds +FAIL .*seed 1 FAIL, seed 2 pass"

settings=(STUB_SEEDS="PASS FAIL FAIL FAIL")
expect "no second seed meets" 1 "^seeds +FAIL"

settings=(STUB_SEEDS="PASS PASS PASS")
expect "a seed not reported" 1 "^seeds +FAIL"

settings=(STUB_SEEDS="PASS FAIL PASS FAIL" RELEASE_CHECKS=seeds)
expect "committed seed and one other" 0 "^seeds +pass" "1 passed, 0 failed"

settings=(RELEASE_CHECKS="four-state gate-sim" STUB_SLEEP=3 RELEASE_WALL=1)
expect "a check that runs past its time" 1 "^four-state +FAIL .*stopped after 1 s"

settings=(RELEASE_CHECKS=lint)
expect "an unknown check" 1 "unknown check lint"

echo "test_release: $failures failed"
[ $failures -eq 0 ]
