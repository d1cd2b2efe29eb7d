#!/bin/sh
# usage: ooc.sh TOP OUTDIR [MHZ]
set -eu
top=$1
out=$2
mhz=${3:-67}
cd "$(dirname "$0")/.."
mkdir -p "$out"

# A result of an earlier run must never stand in for this one.
rm -f "$out/$top.json" "$out/utilization.txt" "$out/clocks.py" "$out/report.json" "$out/pnr.log"

# CLOCKS
# Units with more than one clock frequency have their own LPF, every other
# unit takes MHZ on all clocks. nextpnr wants every port located once it is
# given an LPF, so its FREQUENCY PORT lines go in through a pre-pack script.
lpf=${OOC_CONSTRAINTS:-constraints/ooc}/$top.lpf
if [ -f "$lpf" ]; then
    unparsed=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' \
        -e '/^[[:space:]]*FREQUENCY PORT "[A-Za-z0-9_]*" [0-9.]* [Mm][Hh][Zz];[[:space:]]*$/d' "$lpf")
    if [ -n "$unparsed" ]; then
        echo "ooc.sh: $lpf has a line other than FREQUENCY PORT: $unparsed" >&2
        exit 1
    fi
    sed -n 's/^[[:space:]]*FREQUENCY PORT "\([A-Za-z0-9_]*\)" \([0-9.]*\) [Mm][Hh][Zz];.*/ctx.addClock("\1", \2)/p' \
        "$lpf" > "$out/clocks.py"
    [ -s "$out/clocks.py" ] || { echo "ooc.sh: $lpf names no clock" >&2; exit 1; }
    clocks="--pre-pack $out/clocks.py"
else
    clocks="--freq $mhz"
fi

# SYNTHESIS
# Every unit output is a top-level port here, so nothing is swept that the
# full design keeps. Out of context there is no I/O cell to take a flop, so
# syn_useioff is cleared and the pin registers are placed as fabric flops.
# The RGMII delay and DDR cells can only be packed beside a pad, so they are
# mapped to the fabric flops that stand for them in flow/ooc_pin_cells.v.
files=$(flow/rtl_files.sh | tr '\n' ' ')
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "
read_slang -D FPGA_ECP5 -v $primitives -v flow/ecp5_pads.v $files --top $top;
setattr -unset syn_useioff;
techmap -map flow/ooc_pin_cells.v t:DELAYG t:IDDRX1F t:ODDRX1F;
synth_ecp5 -nowidelut -nodsp -top $top -json $out/$top.json;
tee -o $out/utilization.txt stat;
"

# PLACE AND ROUTE
# The static placer leaves its analytic phase only when the block RAM overlap falls below 15%, and
# on some netlists it holds above that for good (join_engine at 25%). A static run still going
# after OOC_STATIC_LIMIT seconds is stopped and the unit is placed again with the heap placer, and
# the output says so. A heap run past OOC_LIMIT leaves no report, which fails its row of the table.
status=0
timeout "${OOC_STATIC_LIMIT:-1200}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$top.json" \
    --out-of-context $clocks --placer static \
    --report "$out/report.json" --log "$out/pnr.log" || status=$?
if [ "$status" -eq 124 ]; then
    echo "ooc.sh: $top placed with the heap placer, the static placer did not converge in ${OOC_STATIC_LIMIT:-1200} s"
    mv "$out/pnr.log" "$out/pnr_static.log"
    status=0
    timeout "${OOC_LIMIT:-2400}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$top.json" \
        --out-of-context $clocks --placer heap \
        --report "$out/report.json" --log "$out/pnr.log" || status=$?
fi
exit "$status"
