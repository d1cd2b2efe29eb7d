#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FULL_BUILD:-build/full}
model=${MODEL:-build/model/tureen-model}
rows=${FULL_ROWS:-60000}
target=${FULL_TARGET:-9.0}
cases=${*:-line_rate both_ports_new clustered back_to_back drifting_clocks core_stop_paused core_stop_ignored offset_repeats}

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
  # Core-stop runs are judged on PAUSE and drops, not on rate. The drifting
  # run gains 200 ppm of its rows on port 0. A lead of 194 rows in mid-column
  # was seen to send PAUSE, so PAUSE from port 0 is required above 194 rows
  # gained. A slow drift can pause far earlier: a 1,050,000-row run sent its
  # first PAUSE at about 14 rows gained, the 60,000-row run none at 12, so
  # PAUSE is forbidden only up to 12 rows gained.
  expect_rate=1
  expect=""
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
      [ "$pause1" = 0 ] || expect="${expect:-PAUSE from the slower port}"
      if awk -v rows="$rows" 'BEGIN { exit !(rows * 200e-6 > 194) }'; then
        [ "$pause0" != x ] && [ "$pause0" -gt 0 ] || expect="${expect:-PAUSE expected from port 0}"
      elif awk -v rows="$rows" 'BEGIN { exit !(rows * 200e-6 <= 12) }'; then
        [ "$pause0" = 0 ] || expect="${expect:-no PAUSE expected in $rows rows}"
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
  grep -E "^RATE our PAUSE|^NOTE port [01] dropped|^FAIL" "$run/sim.log" 2>/dev/null | head -6 | cut -c1-160 | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
