#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FULL_BUILD:-build/full}
model=${MODEL:-build/model/tureen-model}
rows=${FULL_ROWS:-60000}
target=${FULL_TARGET:-9.0}
cases=${*:-line_rate both_ports_new clustered back_to_back drifting_clocks core_stop_paused core_stop_ignored offset_repeats nocase_mixed}

# Lead in rows above which the drifting run must pause, and below which it must not
LEAD_SURE=361
LEAD_NEVER=150

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -x "$model" ] || fail "$model is missing, build the model first"
mkdir -p "$out"

# SOURCES
sources=(tb/sim/ecp5_pll.sv tb/sim/ecp5_io_cells.sv tb/lib/ecp5_sim.sv)
sources+=($(find rtl -name '*_pkg.sv' | sort -r))
sources+=($(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort))
sources+=(tb/top/rgmii_partner.sv tb/top/sdram_model.sv tb/top/usb_fifo_model.sv tb/top/mdio_phy_model.sv tb/top/tb_top.sv)
sources+=(tb/top/release/tb_full.sv)
waivers=()
[ -f tb/lib/lint_waivers.vlt ] && waivers=(tb/lib/lint_waivers.vlt)

# BUILD
binary=$out/obj/Vtb_full
stamp=$( (echo "${sources[@]}"; cat "${sources[@]}" "${waivers[@]}" "$0") | sha1sum | cut -d' ' -f1)
if [ ! -x "$binary" ] || [ "$(cat "$out/obj/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/obj"
  # No function splitting, for the fork bug noted in build.sh.
  if ! verilator --binary --timing -j "${FULL_JOBS:-0}" --top-module tb_full --output-split-cfuncs 0 \
         -Wno-fatal -Wno-TIMESCALEMOD +define+FPGA_ECP5 -Irtl -Irtl/lib \
         -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" --Mdir "$out/obj" -o Vtb_full \
         "${waivers[@]}" "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -E "^%Error" "$out/build.log" | head -20
    fail "the full-length testbench does not build, see $out/build.log"
  fi
  echo "$stamp" > "$out/obj/stamp"
fi

# RUN
# Every case runs on its own core. A run is stopped after 25 minutes.
for name in $cases; do
  (
    run=$out/$name
    rm -rf "$run"
    mkdir -p "$run"
    status=1
    if ! python3 tests/gen/make_cases.py --large "$name" --rows "$rows" --out "$run/$name.case" \
           > "$run/generate.log" 2>&1; then
      echo "generator failed" > "$run/reason"
    elif ! "$model" "$run/$name.case" "$run/expect" > "$run/model.log" 2>&1; then
      echo "model failed" > "$run/reason"
    else
      start=$(date +%s)
      timeout ${FULL_WALL:-1500} "$binary" +case="$run/$name.case" +expect="$run/expect" \
        +model="$model" +rate_rows=$((2 * rows)) > "$run/sim.log" 2>&1
      status=$?
      echo "$(( $(date +%s) - start ))" > "$run/seconds"
      [ $status -eq 124 ] && echo "wall-clock limit of ${FULL_WALL:-1500} s reached" > "$run/reason"
    fi
    echo $status > "$run/status"
  ) &
done
wait

# REPORT
passed=0
failed=0
for name in $cases; do
  run=$out/$name
  status=$(cat "$run/status" 2>/dev/null || echo 1)
  reason=$(cat "$run/reason" 2>/dev/null || true)
  sustained=$(sed -n 's/^RATE sustained \([0-9.]*\) million.*/\1/p' "$run/sim.log" 2>/dev/null)
  room=$(sed -n 's/^RATE heap room \([0-9.]*\) million.*/\1/p' "$run/sim.log" 2>/dev/null)
  simulated=$(sed -n 's/^simulated \([0-9.]*\) us$/\1/p' "$run/sim.log" 2>/dev/null | tail -1)
  compared=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$run/sim.log" 2>/dev/null | tail -1)
  pauses=$(sed -n 's/^RATE our PAUSE frames \([0-9]*\) and \([0-9]*\),.*/\1 \2/p' "$run/sim.log" 2>/dev/null)
  read -r pause0 pause1 <<< "${pauses:-x x}"
  drops=$(grep -c "^NOTE port [01] dropped [1-9][0-9]* whole frames" "$run/sim.log" 2>/dev/null)

  # CASE TARGETS
  # Core-stop runs are judged on PAUSE and drops, not on rate. In the drifting
  # run a port pauses once its lead in rows has filled the reorder window and
  # its RX FIFO up to XOFF. The lead comes from the clock offsets and from the
  # string lengths of the two columns, and case_lead.py gives its largest
  # value. Above 361 rows (128 in the window, 233 rows of 20-byte strings in
  # 640 words) XOFF cannot be missed. When the core fell behind, PAUSE came
  # at a lead of 185 rows, so it is forbidden only below 150.
  expect_rate=1
  expect=""
  notes=""
  case $name in
    core_stop_paused)
      expect_rate=0
      [ "$drops" = 0 ] || expect="frames dropped although the partners honor PAUSE"
      [ "$pause0" != x ] && [ "$pause0" -gt 0 ] && [ "$pause1" -gt 0 ] || expect="${expect:-no PAUSE sent on both ports}" ;;
    core_stop_ignored)
      expect_rate=0
      [ "$drops" -gt 0 ] || expect="no frame dropped although the partners ignore PAUSE" ;;
    drifting_clocks)
      [ "$drops" = 0 ] || expect="frames dropped"
      lead=($(tb/top/release/case_lead.py "$run/$name.case" 2>/dev/null |
              sed -n 's/^lead of port [01]: at most \([0-9]*\) rows.*/\1/p'))
      pause=("$pause0" "$pause1")
      if [ ${#lead[@]} -ne 2 ]; then
        reason=${reason:-"the lead of the case could not be computed"}
        status=1
      else
        for port in 0 1; do
          if [ "${lead[$port]}" -gt $LEAD_SURE ]; then
            [ "${pause[$port]}" != x ] && [ "${pause[$port]}" -gt 0 ] ||
              expect="${expect:-no PAUSE from port $port at a lead of ${lead[$port]} rows}"
          elif [ "${lead[$port]}" -lt $LEAD_NEVER ]; then
            [ "${pause[$port]}" = 0 ] ||
              expect="${expect:-PAUSE from port $port at a lead of only ${lead[$port]} rows}"
          fi
        done
        notes="largest lead ${lead[0]} rows on port 0 and ${lead[1]} on port 1"
      fi ;;
    *)
      [ "$drops" = 0 ] || expect="frames dropped" ;;
  esac

  if [ "$status" -ne 0 ] || [ "$compared" = "" ] || ! echo "$compared" | grep -q " 0 failed$"; then
    verdict=FAIL
    [ -z "$reason" ] && reason="model comparison ${compared:-did not finish}, see $run/sim.log"
  elif ! grep -q "^model comparisons [1-9]" "$run/sim.log"; then
    verdict=FAIL
    reason="nothing was compared with the model"
  elif [ "$pause0" = x ]; then
    verdict=FAIL
    reason="no PAUSE count was reported"
  elif [ -n "$expect" ]; then
    verdict=MISS
    reason=$expect
  elif [ $expect_rate = 0 ]; then
    verdict=PASS
    reason="model matched, rate not judged"
  elif [ -z "$sustained" ]; then
    verdict=FAIL
    reason="no rate was measured"
  elif awk -v rate="$sustained" -v room="${room:-$sustained}" -v target="$target" \
         'BEGIN { exit !(rate >= target && room >= target) }'; then
    verdict=PASS
    reason="model matched"
  else
    verdict=MISS
    reason="below $target million a second"
  fi

  if [ $verdict = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  printf "%s %s: %s rows a port, %s us simulated in %s s, sustained %s, before the heap seal %s million a second, %s\n" \
    $verdict "$name" "$rows" "${simulated:-?}" "$(cat "$run/seconds" 2>/dev/null || echo ?)" \
    "${sustained:-?}" "${room:-n/a}" "$reason"
  grep -E "^RATE our PAUSE|^FLOW port [01] XOFF [0-9]+ times|^NOTE port [01] dropped|^FAIL" "$run/sim.log" 2>/dev/null |
    head -8 | cut -c1-160 | sed 's/^/    /'
  [ -z "$notes" ] || echo "    $notes"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
