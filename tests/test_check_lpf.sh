#!/bin/bash
set -u
cd "$(dirname "$0")/.."

lpf=constraints/tureen.lpf
work=build/pins/test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

result() {
    local name=$1 status=$2 log=$3
    if [ "$status" -eq 0 ]; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name"
        failed=$((failed + 1))
        [ -f "$log" ] && tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# Every expected line of the case must appear in the log.
expected_in() {
    local case=$1 log=$2 text count=0
    while IFS= read -r text; do
        count=$((count + 1))
        grep -qF -- "$text" "$log" || { echo "missing: $text" >> "$log"; return 1; }
    done < <(sed -n 's/^# expect: *//p' "$case")
    [ "$count" -gt 0 ]
}

# A case drops the good lines that contain a "# drop:" text and appends its own lines.
build_case() {
    local case=$1 out=$2
    sed -n 's/^# drop: *//p' "$case" > "$out.drop"
    if [ -s "$out.drop" ]; then
        grep -vF -f "$out.drop" "$lpf" > "$out"
    else
        cp "$lpf" "$out"
    fi
    grep -v '^#' "$case" >> "$out"
}

checker() {
    timeout 120 python3 scripts/check_lpf.py "$@"
}

nextpnr() {
    timeout 600 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$work/stub.json" "$@"
}

# GOOD PLAN
checker "$lpf" --write-stub "$work/stub.v" > "$work/good.log" 2>&1
status=$?
grep -q "no faults" "$work/good.log" || status=1
result "committed LPF passes" $status "$work/good.log"

# PLANTED FAULTS
count=0
for case in tests/cases/lpf/*.lpf; do
    [ -e "$case" ] || continue
    count=$((count + 1))
    name=$(basename "$case" .lpf)
    build_case "$case" "$work/$name.lpf"
    checker "$work/$name.lpf" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 1 ] && expected_in "$case" "$work/$name.log"; then
        status=0
    else
        status=1
    fi
    result "$name rejected" $status "$work/$name.log"
done
[ "$count" -ge 4 ]
result "at least four planted cases ($count)" $? /dev/null

# CHECKER THAT CANNOT RUN
checker "$lpf" --iodb "$work/absent.json" > "$work/no_iodb.log" 2>&1
[ $? -eq 2 ] && grep -q "cannot run" "$work/no_iodb.log"
result "missing device database fails" $? "$work/no_iodb.log"

checker "$work/absent.lpf" > "$work/no_lpf.log" 2>&1
[ $? -eq 2 ] && grep -q "cannot run" "$work/no_lpf.log"
result "missing LPF fails" $? "$work/no_lpf.log"

# PINS AGAINST RELEASE 1.0
pins() {
    timeout 60 python3 scripts/check_pins.py "$@"
}
reference=constraints/pins_release_1.0.txt
pins "$lpf" "$reference" > "$work/pins.log" 2>&1
result "pins unchanged from release 1.0" $? "$work/pins.log"

sed 's/^LOCATE COMP "rgmii0_rxc" *SITE "[A-Z0-9]*";/LOCATE COMP "rgmii0_rxc" SITE "A2";/' "$lpf" > "$work/pins_moved.lpf"
pins "$work/pins_moved.lpf" "$reference" > "$work/pins_moved.log" 2>&1
[ $? -eq 1 ] && grep -q 'only in the reference: LOCATE COMP "rgmii0_rxc"' "$work/pins_moved.log"
result "moved ball rejected" $? "$work/pins_moved.log"

sed '0,/IO_TYPE=LVCMOS25/s//IO_TYPE=LVCMOS33/' "$lpf" > "$work/pins_iotype.lpf"
pins "$work/pins_iotype.lpf" "$reference" > "$work/pins_iotype.log" 2>&1
[ $? -eq 1 ] && grep -q "1 reference lines changed" "$work/pins_iotype.log"
result "changed I/O type rejected" $? "$work/pins_iotype.log"

pins "$lpf" "$work/absent.txt" > "$work/pins_absent.log" 2>&1
[ $? -eq 2 ] && grep -q "cannot run" "$work/pins_absent.log"
result "missing pin reference fails" $? "$work/pins_absent.log"

# PORTS FROM A VERILOG TOP
checker "$lpf" --verilog "$work/stub.v" > "$work/verilog.log" 2>&1
result "ports read from the stub top pass" $? "$work/verilog.log"

sed 's/^    input wire clk_osc,/    input wire clk_osc,\n    input wire spare_in,/' "$work/stub.v" > "$work/stub_extra.v"
checker "$lpf" --verilog "$work/stub_extra.v" > "$work/verilog_extra.log" 2>&1
[ $? -eq 1 ] && grep -q "spare_in has no LOCATE" "$work/verilog_extra.log"
result "unplaced port of the top rejected" $? "$work/verilog_extra.log"

# NEXTPNR ON THE STUB
timeout 300 yosys -q -l "$work/yosys.log" -p "read_verilog $work/stub.v; synth_ecp5 -top tureen_top -json $work/stub.json" \
    > /dev/null 2>&1
result "stub synthesizes" $? "$work/yosys.log"

nextpnr --lpf "$lpf" --pack-only > "$work/pack.log" 2>&1
[ $? -eq 0 ] && ! grep -q "^Warning" "$work/pack.log"
result "nextpnr packs with the LPF, no warnings" $? "$work/pack.log"

grep -q "Derived frequency constraint of 125.0 MHz for net pll_clk" "$work/pack.log"
result "nextpnr derives the PLL output constraint" $? "$work/pack.log"

nextpnr --lpf "$work/ball_not_in_package.lpf" --pack-only > "$work/pack_bad.log" 2>&1
[ $? -ne 0 ] && grep -q "does not exist for package" "$work/pack_bad.log"
result "nextpnr rejects a ball outside the package" $? "$work/pack_bad.log"

# Bank voltages are only compared when nextpnr writes the configuration.
nextpnr --lpf "$lpf" --seed 1 --textcfg "$work/stub.config" > "$work/route.log" 2>&1
[ $? -eq 0 ] && [ -s "$work/stub.config" ] && ! grep -q "^Warning" "$work/route.log"
result "nextpnr routes and configures the stub, no warnings" $? "$work/route.log"

nextpnr --lpf "$work/mixed_vccio.lpf" --seed 1 --textcfg "$work/vccio.config" > "$work/route_bad.log" 2>&1
[ $? -ne 0 ] && grep -q "incompatible IO voltages" "$work/route_bad.log"
result "nextpnr rejects mixed bank voltages" $? "$work/route_bad.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
