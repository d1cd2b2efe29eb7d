#!/bin/sh
# usage: pnr.sh NETLIST OUTDIR SEED [pack]
set -eu
netlist=$1
out=$2
seed=$3
mode=${4:-full}
cd "$(dirname "$0")/.."
mkdir -p "$out"

if [ "$mode" = pack ]; then
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$netlist" \
        --lpf constraints/tureen.lpf --pack-only --log "$out/pack.log"
    exit 0
fi

# PLACE AND ROUTE
# The detailed report gives the shortest arrival at every register input, the only hold
# figure nextpnr writes, because its log shows a hold path only when the slack is negative.
# nextpnr writes the report and the routed netlist before it stops on a missed clock, so
# the summary still judges this seed. Old results are removed first to avoid reading them.
# nextpnr gives the DCCA clock enable no timing, so flow/gate_route.py reads the routed delays
# of the core gate after routing, for the summary to judge.
rm -f "$out/report.json" "$out/routed.json" "$out/gate_route.json" "$out/tureen.config" "$out/tureen.bit" \
    "$out/pnr_router1.log"
run_nextpnr() {
    TUREEN_FLOORPLAN_REPORT=$out/floorplan.txt TUREEN_GATE_REPORT=$out/gate_route.json \
    timeout "$1" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$netlist" \
        --lpf constraints/tureen.lpf --pre-place flow/floorplan.py --post-route flow/gate_route.py \
        --placer static --router "$2" --seed "$seed" --threads 1 \
        --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
        --textcfg "$out/tureen.config" --log "$out/pnr.log"
}

# Router1 gives the better timing but can spend hours on a few congested arcs. A seed that it
# has not finished after ROUTER1_LIMIT seconds is run again with router2. The placer is
# deterministic, so router2 gets the same placement. A run still going after PNR_LIMIT seconds
# is stopped and leaves no report, which fails the seed in the summary.
status=0
run_nextpnr "${ROUTER1_LIMIT:-2700}" router1 || status=$?
if [ "$status" -eq 124 ]; then
    mv "$out/pnr.log" "$out/pnr_router1.log"
    echo "pnr.sh: router1 did not finish seed $seed in ${ROUTER1_LIMIT:-2700} s, routing it with router2"
    run_nextpnr "${PNR_LIMIT:-6000}" router2
elif [ "$status" -ne 0 ]; then
    exit "$status"
fi

# BITSTREAM
ecppack --compress "$out/tureen.config" "$out/tureen.bit"
