#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/tb/selftest
mkdir -p "$out"

passed=0
failed=0

record() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1)); echo "PASS $2"
  else
    failed=$((failed + 1)); echo "FAIL $2"
  fi
}

# Runs a command that must succeed and print "0 failed".
expect_pass() {
  local name=$1; shift
  if "$@" > "$out/$name.log" 2>&1 && grep -q " 0 failed$" "$out/$name.log"; then
    record 0 "$name"
  else
    tail -20 "$out/$name.log"; record 1 "$name"
  fi
}

# Runs a command that must fail and print the given pattern.
expect_fail() {
  local name=$1 pattern=$2; shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    tail -5 "$out/$name.log"; record 1 "$name (passed, a failure was expected)"
  elif grep -q -- "$pattern" "$out/$name.log"; then
    record 0 "$name"
  else
    tail -5 "$out/$name.log"; record 1 "$name (failed without '$pattern')"
  fi
}

verilate() {
  local name=$1 top=$2; shift 2
  verilator --binary --timing -j 0 -Wno-fatal -Wno-TIMESCALEMOD -Wno-MODDUP \
    --top-module "$top" --Mdir "$out/$name" -o "V$name" "$@" > "$out/$name.build.log" 2>&1 \
    || { tail -20 "$out/$name.build.log"; return 1; }
}

# LINK PARTNER
verilate rgmii tb_rgmii tb/top/rgmii_partner.sv tb/top/selftest/tb_rgmii.sv
expect_pass rgmii "$out/rgmii/Vrgmii"

# SDRAM
verilate sdram tb_sdram tb/top/sdram_model.sv tb/top/selftest/tb_sdram.sv
expect_pass sdram "$out/sdram/Vsdram"

# PLL AGAINST ECPPLL
pll_case() {
  local name=$1; shift
  local generated=$out/$name.v
  ecppll "$@" -f "$generated" > "$out/$name.ecppll.log" 2>&1 || { record 1 "$name (ecppll failed)"; return; }
  local parameters=() plusargs=()
  for field in CLKI_DIV CLKFB_DIV CLKOP_DIV CLKOS_DIV CLKOS2_DIV CLKOS3_DIV \
               CLKOP_CPHASE CLKOS_CPHASE CLKOS2_CPHASE CLKOS3_CPHASE \
               CLKOP_FPHASE CLKOS_FPHASE CLKOS2_FPHASE CLKOS3_FPHASE; do
    value=$(sed -n "s/.*\.$field(\([0-9]*\)).*/\1/p" "$generated")
    [ -n "$value" ] && parameters+=("-G$field=$value")
  done
  for field in CLKOS_ENABLE CLKOS2_ENABLE CLKOS3_ENABLE; do
    grep -q "\.$field(\"ENABLED\")" "$generated" && parameters+=("-G$field=\"ENABLED\"")
  done
  for index in 0 1 2 3; do
    frequency=$(sed -n "s/^clkout$index frequency: \([0-9.]*\) MHz/\1/p" "$out/$name.ecppll.log")
    phase=$(sed -n "s/^clkout$index phase shift: \([0-9.]*\) degrees/\1/p" "$out/$name.ecppll.log")
    [ -n "$frequency" ] && plusargs+=("+f$index=$frequency")
    [ -n "$phase" ] && plusargs+=("+p$index=$phase")
  done
  verilate "$name" tb_pll "${parameters[@]}" tb/sim/ecp5_pll.sv tb/top/selftest/tb_pll.sv \
    || { record 1 "$name (build)"; return; }
  expect_pass "$name" "$out/$name/V$name" "${plusargs[@]}"
  pll_plusargs=("${plusargs[@]}")
}

pll_case pll_core -i 25 -o 125 --clkout1 125 --phase1 90 --clkout2 50 --clkout3 25
expect_fail pll_wrong_phase "FAIL output 1" "$out/pll_core/Vpll_core" +p1=0 "${pll_plusargs[@]}"
pll_case pll_sdram -i 25 -o 100 --clkout1 100 --phase1 180
pll_case pll_mixed -i 25 -o 50 --clkout1 125 --clkout2 125 --phase2 90 --clkout3 25

# TESTBENCH ON THE STUB TOP
tb/top/build.sh --stub > "$out/stub.build.log" 2>&1 || tail -20 "$out/stub.build.log"
stub=build/tb/stub/Vtb_top
cases=tb/top/selftest
expect_pass stub_registers "$stub" +case=$cases/stub.case +expect=$cases/stub_expect
expect_pass stub_job "$stub" +case=$cases/stub_job.case +expect=$cases/stub_job_expect

bad=$out/stub_bad_register
rm -rf "$bad"; cp -r $cases/stub_expect "$bad"
sed -i 's/^CODES_ALLOCATED 00000000/CODES_ALLOCATED 00000001/' "$bad/registers.txt"
expect_fail stub_bad_register "FAIL CODES_ALLOCATED" "$stub" +case=$cases/stub.case +expect="$bad"

bad=$out/stub_bad_column
rm -rf "$bad"; cp -r $cases/stub_job_expect "$bad"
sed -i '3s/.*/00000bad/' "$bad/job0_column1.hex"
expect_fail stub_bad_column "FAIL job 0 column 1" "$stub" +case=$cases/stub_job.case +expect="$bad"

bad=$out/stub_bad_frame
rm -rf "$bad"; cp -r $cases/stub_job_expect "$bad"
sed -i '1s/^ff/fe/' "$bad/job0_result0.hex"
expect_fail stub_bad_frame "FAIL job 0 result frames of engine 0" "$stub" +case=$cases/stub_job.case +expect="$bad"

bad=$out/stub_missing_file
rm -rf "$bad"; cp -r $cases/stub_job_expect "$bad"
rm "$bad/job0_result1.hex"
expect_fail stub_missing_file "missing" "$stub" +case=$cases/stub_job.case +expect="$bad"

expect_fail stub_no_expect "registers.txt" "$stub" +case=$cases/stub.case +expect=$out/does_not_exist

bad=$out/stub_empty_expect
rm -rf "$bad"; mkdir -p "$bad"; echo "# no register" > "$bad/registers.txt"
expect_fail stub_empty_expect "FAIL model comparison" "$stub" +case=$cases/stub.case +expect="$bad"

# RUN_CASE.SH ON A BENCH THAT COMPARES NOTHING
# A stand-in binary prints a clean summary with no model comparison.
fake=$out/fake_bench
rm -rf "$fake"; mkdir -p "$fake/top"
printf '#!/bin/sh\necho "1 passed, 0 failed"\n' > "$fake/top/Vtb_top"
chmod +x "$fake/top/Vtb_top"
expect_fail run_case_no_comparison "model comparisons" \
  env TB_BUILD="$fake" TB_SKIP_BUILD=1 tb/top/run_case.sh $cases/stub.case
printf '#!/bin/sh\necho "0 passed, 0 failed"\necho "model comparisons 3"\n' > "$fake/top/Vtb_top"
expect_fail run_case_nothing_passed "FAIL stub" \
  env TB_BUILD="$fake" TB_SKIP_BUILD=1 tb/top/run_case.sh $cases/stub.case
expect_fail stub_timeout "timeout" "$stub" +case=$cases/stub.case +expect=$cases/stub_expect +timeout_us=50
expect_fail stub_bad_case "unknown event" "$stub" +case=$cases/stub_bad.case +expect=$cases/stub_expect

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
