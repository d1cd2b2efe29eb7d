#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/events/tb}
mkdir -p "$build"

if ! verilator --binary --timing -j 0 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_event_crossing -Mdir "$build" -o tb_event_crossing \
    "$rtl/mac/event_crossing.sv" "$root/tb/events/tb_event_crossing.sv" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

log=$build/sim.log
timeout 600 "$build/tb_event_crossing" > "$log" 2>&1
status=$?
grep -E "^FAIL|%Error" "$log" | head -n 20
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || grep -q "%Error" "$log"; then
  echo "simulation exit status $status"
  echo "${summary:-0 passed, 1 failed}" | sed -E 's/ 0 failed$/ 1 failed/'
  exit 1
fi
echo "$summary"
[ "$(echo "$summary" | cut -d' ' -f3)" -eq 0 ]
