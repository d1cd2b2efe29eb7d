#!/bin/bash
# usage: release.sh   (RELEASE_CHECKS and RELEASE_TEST are for testing this script only)
set -u
cd "$(dirname "$0")/.."

make=${MAKE:-make}
out=build/release
all_checks="ci model model-bugs seeds ooc coverage gate-sim four-state full-runs long-cases"
checks=${RELEASE_CHECKS:-$all_checks}
wall=${RELEASE_WALL:-14400}
commit=$(git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)

for check in $checks; do
    case " $all_checks " in
        *" $check "*) ;;
        *) echo "release: unknown check $check"; exit 2 ;;
    esac
done

# CLEAN START
# A release judges one commit, so the tree must match it and no earlier output may stand in.
if [ -z "${RELEASE_TEST:-}" ]; then
    if [ -n "$(git status --porcelain 2>&1)" ]; then
        echo "release: the working tree differs from commit $commit"
        exit 1
    fi
    mkdir -p build
    if [ -n "$(ls -A build)" ]; then
        echo "release: build/ is not empty, a release starts from an empty build folder"
        exit 1
    fi
fi
if [ "$(nproc)" -lt 14 ]; then
    echo "release: needs 14 cores, this machine offers $(nproc)"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# CORE LANES
# Each lane is pinned to its own cores, 14 in all, and runs its checks one after another.
# The tools spread over whatever cores they see (the unit benches of ci start all at once),
# so the pinning is what holds the total. Synthesis and the model build come first in
# their lanes, and every check that reads their output waits for them.
lane_synth="0-3"     # synthesis, then the four seeds
lane_model="4-7"     # model build, full-length runs, coverage
lane_units="8-11"    # out of context, then CI
lane_small="12-13"   # Murphi models and planted bugs, four-state, gate-level, long cases

selected() {
    case " $checks " in *" $1 "*) return 0 ;; *) return 1 ;; esac
}

needs_synth() {
    selected seeds || selected ci || selected gate-sim
}

needs_model() {
    selected ci || selected coverage || selected full-runs || selected gate-sim || selected long-cases
}

# finish NAME "STATUS SECONDS" : the status file appears whole, because other lanes poll for it
finish() {
    echo "$2" > "$out/$1.status.part"
    mv "$out/$1.status.part" "$out/$1.status"
}

# run NAME CPUS COMMAND... : one check with its log and status under build/release
run() {
    local name=$1 cpus=$2
    shift 2
    local start=$SECONDS
    taskset -c "$cpus" timeout "$wall" "$@" > "$out/$name.log" 2>&1
    local status=$?
    finish "$name" "$status $((SECONDS - start))"
    return $status
}

# after NAME : wait for a prerequisite and succeed only if it passed
after() {
    while [ ! -f "$out/$1.status" ]; do sleep 5; done
    local status
    read -r status _ < "$out/$1.status"
    [ "$status" = 0 ]
}

# skip NAME REASON : a check that cannot run fails with its reason
skip() {
    echo "$2" > "$out/$1.log"
    touch "$out/$1.skipped"
    finish "$1" "1 0"
}

# TOOLS
# rumur comes from Debian's packages, as the CI tools do in .ci/run.
if { selected model || selected model-bugs; } && ! command -v rumur >/dev/null; then
    apt-get install -y -qq rumur >/dev/null 2>&1 ||
        { apt-get update -qq && apt-get install -y -qq rumur >/dev/null; } ||
        { echo "release: rumur is missing and could not be installed"; exit 1; }
fi

# LANES
(
    if needs_synth; then run synth "$lane_synth" "$make" synth; fi
    if selected seeds; then
        if after synth; then run seeds "$lane_synth" "$make" seeds
        else skip seeds "synthesis failed, see $out/synth.log"; fi
    fi
) &

(
    if needs_model; then run model-build "$lane_model" "$make" build/model/tureen-model JOBS=4; fi
    for check in full-runs coverage; do
        selected $check || continue
        if after model-build; then
            run $check "$lane_model" env FULL_JOBS=4 TB_PARALLEL=4 TB_BUILD=build/coverage \
                "$make" $check JOBS=4
        else
            skip $check "the model did not build, see $out/model-build.log"
        fi
    done
) &

(
    if selected ooc; then run ooc "$lane_units" "$make" ooc OOC_JOBS=4; fi
    if selected ci; then
        if after synth && after model-build; then
            run ci "$lane_units" env JOBS=4 TB_PARALLEL=4 "$make" ci
        else
            skip ci "synthesis or the model build failed"
        fi
    fi
) &

(
    if selected model; then run model "$lane_small" "$make" model MODEL_THREADS=2; fi
    if selected model-bugs; then run model-bugs "$lane_small" "$make" model-bugs MODEL_THREADS=2; fi
    if selected four-state; then run four-state "$lane_small" "$make" four-state; fi
    if selected gate-sim; then
        if after synth && after model-build; then
            run gate-sim "$lane_small" "$make" gate-sim JOBS=2
        else
            skip gate-sim "synthesis or the model build failed"
        fi
    fi
    if selected long-cases; then
        if after model-build; then
            run long-cases "$lane_small" env TB_PARALLEL=2 TB_BUILD=build/long "$make" long-cases
        else
            skip long-cases "the model did not build, see $out/model-build.log"
        fi
    fi
) &

wait

# VERDICTS
# The seeds pass when the committed seed 1 and at least one other meet every clock, with
# all four reported. Every other check passes on its own exit status.
seed_verdict() {
    python3 - "$out/seeds.log" <<'EOF'
import re
import sys

verdicts = {}
seed = None
for line in open(sys.argv[1], errors="replace"):
    match = re.match(r"^\S*/seed(\d+)\s*$", line)
    if match:
        seed = int(match.group(1))
    elif seed is not None and line.startswith("  FAIL"):
        verdicts[seed] = False
    elif seed is not None and line.strip() == "PASS":
        verdicts.setdefault(seed, True)
text = ", ".join(f"seed {s} {'pass' if v else 'FAIL'}" for s, v in sorted(verdicts.items()))
met = len(verdicts) == 4 and verdicts.get(1, False) and sum(verdicts.values()) >= 2
print(text or "no seed reported")
sys.exit(0 if met else 1)
EOF
}

key_figure() {
    grep -E "passed|failed|RTL line coverage|^ci:|^ooc:" "$1" 2>/dev/null | tail -n 1 | cut -c1-90
}

failed=0
echo
printf '%-10s %-4s %7s  %s\n' check pass seconds "key figure"
for check in $all_checks; do
    selected "$check" || continue
    status=1
    seconds=0
    [ -f "$out/$check.status" ] && read -r status seconds < "$out/$check.status"
    figure=$(key_figure "$out/$check.log")
    if [ -f "$out/$check.skipped" ]; then
        figure=$(head -n 1 "$out/$check.log")
    elif [ "$check" = seeds ] && [ "$status" != 124 ]; then
        figure=$(seed_verdict) && status=0 || status=1
    fi
    [ -n "$figure" ] || figure=$(tail -n 1 "$out/$check.log" 2>/dev/null | cut -c1-90)
    [ -n "$figure" ] || figure="no output"
    [ "$status" = 124 ] && figure="stopped after $wall s"
    if [ "$status" = 0 ]; then result=pass; else result=FAIL; failed=$((failed + 1)); fi
    printf '%-10s %-4s %7d  %s\n' "$check" "$result" "$seconds" "$figure"
done
count=$(echo $checks | wc -w)
echo "release of commit $commit${RELEASE_TEST:+ (test run, not a release)}: $((count - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
