#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

# RTL_ROOT points at a copy of rtl/ when a planted bug is checked
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/lane/tb_dict}
mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
  -Mdir "$build" -o tb_dict_memory --top-module tb_dict_memory \
  "$rtl/tureen_pkg.sv" "$rtl/lib/secded_pkg.sv" "$rtl/lib/secded_encode.sv" \
  "$rtl/lib/secded_decode.sv" "$rtl/lib/ecc_ram.sv" "$rtl/dict/dict_memory.sv" \
  "$root/tb/dict/tb_dict_memory.sv" > "$build/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 600 "$build/tb_dict_memory" +verilator+seed+1 > "$build/sim.log" 2>&1
status=$?
grep -E "FAIL|Error|error|reads accepted|heap words" "$build/sim.log" | head -30
last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$last" ]; then
  echo "simulation exit status $status"
  echo "${last:-0 passed, 1 failed}" | sed -E 's/ 0 failed$/ 1 failed/'
  exit 1
fi
echo "$last"
