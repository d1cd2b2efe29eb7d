#!/bin/bash
# Cut-off event unit testbench, and its bound check on a stop that overfills the event FIFO.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/cut_events}
mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

sources=(
  "$rtl/tureen_pkg.sv" "$rtl/mac/mac_pkg.sv" "$rtl/lib/lut_ram.sv" "$rtl/lib/sync_bit.sv"
  "$rtl/lib/reset_sync.sv" "$rtl/lib/gray_fifo.sv" "$rtl/lib/core_clock_gate.sv"
  "$rtl/top/cut_events.sv" "$root/tb/cut_events/tb_cut_events.sv"
)

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
    -Mdir "$build/obj" -o tb_cut_events --top-module tb_cut_events "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "tb_cut_events: FAIL build"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

timeout 600 "$build/obj/tb_cut_events" > "$build/tb_cut_events.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|ERROR)" "$build/tb_cut_events.log"
last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/tb_cut_events.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$last" ]; then
  tail -5 "$build/tb_cut_events.log"
  echo "FAIL tb_cut_events ran to completion (exit status $status)"
  failed=$((failed + 1))
else
  passed=$((passed + $(echo "$last" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$last" | cut -d' ' -f3)))
fi

# The bound assertion must fire on a stop with more points than the FIFO holds.
timeout 600 "$build/obj/tb_cut_events" +overfill > "$build/overfill.log" 2>&1
if grep -q "event FIFO written while full" "$build/overfill.log"; then
  echo "PASS bound assertion fires on an overfilled event FIFO"
  passed=$((passed + 1))
else
  tail -5 "$build/overfill.log"
  echo "FAIL bound assertion silent on an overfilled event FIFO"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
