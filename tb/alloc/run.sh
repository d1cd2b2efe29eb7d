#!/bin/bash
# Allocator testbench with the dispatcher, the probe lanes and the dictionary memory.
# RTL_ROOT may point at a modified copy of rtl/, ONLY selects one group of cases.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/alloc/tb}
seed=${SEED:-1}
only=${ONLY:-}
mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

verilator --binary --timing --unroll-count 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  -j 4 -Mdir "$build" -o tb_insert_allocator --top-module tb_insert_allocator \
  "$rtl/tureen_pkg.sv" "$rtl/lib/secded_pkg.sv" "$rtl/lib/secded_encode.sv" \
  "$rtl/lib/secded_decode.sv" "$rtl/lib/ecc_ram.sv" "$rtl/lib/lut_ram.sv" \
  "$rtl/dict/dict_memory.sv" "$rtl/lane/probe_lane.sv" "$rtl/parser/dispatcher.sv" \
  "$rtl/alloc/insert_allocator.sv" "$root/tb/alloc/tb_insert_allocator.sv" > "$build/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 1200 "$build/tb_insert_allocator" +verilator+seed+$seed ${only:++only=$only} > "$build/sim.log" 2>&1
status=$?
grep -E "FAIL|Error|error|rate:|held back|heap mirror|KNOWN MISS|listed misses|folded hits decided|rows " "$build/sim.log" | head -160
last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -1)
errors=$(grep -c -E "%Error|\\\$error|^\[[0-9]+\] %Error" "$build/sim.log")
if [ $status -ne 0 ] || [ -z "$last" ]; then
  echo "simulation exit status $status"
  echo "${last:-0 passed, 1 failed}" | sed -E 's/ 0 failed$/ 1 failed/'
  exit 1
fi
if [ "$errors" -ne 0 ]; then
  echo "$errors assertion errors in the simulation log"
  echo "$last" | sed -E 's/ ([0-9]+) failed$/ '"$errors"' failed/'
  exit 1
fi
echo "$last"
case "$last" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
