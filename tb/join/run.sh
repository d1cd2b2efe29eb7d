#!/bin/bash
# Builds the join engine testbench for both engines and runs each.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/back/tb_join}
mkdir -p "$build"

sources=(
  "$rtl/tureen_pkg.sv" "$rtl/lib/secded_pkg.sv" "$rtl/lib/secded_encode.sv"
  "$rtl/lib/secded_decode.sv" "$rtl/lib/ecc_ram.sv" "$rtl/lib/lut_ram.sv"
  "$rtl/join/join_engine.sv" "$root/tb/join/tb_join_engine.sv"
)

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for engine in 0 1; do
  directory=$build/engine$engine
  # Verilator 5.046 loses a fork's join variable when it splits the main
  # process across C++ functions, so the split is turned off.
  if ! verilator --binary --timing -j 0 --assert -Wno-fatal -Wno-lint -Wno-style \
      --output-split-cfuncs 0 \
      -GENGINE=$engine --top-module tb_join_engine -Mdir "$directory" -o tb_join_engine \
      "${sources[@]}" > "$build/build$engine.log" 2>&1; then
    tail -n 20 "$build/build$engine.log"
    echo "engine $engine: FAIL build"
    failed=$((failed + 1))
    continue
  fi

  log=$build/engine$engine.log
  timeout 900 "$directory/tb_join_engine" > "$log" 2>&1
  status=$?
  grep -E "FAIL|Error|error" "$log" | head -n 20 | sed "s/^/engine $engine: /"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$summary" ] || grep -q "%Error\|Assertion failed" "$log"; then
    echo "engine $engine: FAIL run ended with status $status"
    failed=$((failed + 1))
    [ -n "$summary" ] && passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    continue
  fi
  echo "engine $engine: $summary"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
