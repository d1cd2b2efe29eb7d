#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/rx_fifo/tb}
mkdir -p "$build"

sources=(
  "$rtl/lib/secded_pkg.sv" "$rtl/mac/mac_pkg.sv"
  "$rtl/lib/secded_encode.sv" "$rtl/lib/secded_decode.sv" "$rtl/lib/ecc_ram.sv" "$rtl/lib/lut_ram.sv"
  "$rtl/mac/rx_frame_fifo.sv" "$root/tb/rx_fifo/tb_rx_frame_fifo.sv"
)

if ! verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module tb_rx_frame_fifo -Mdir "$build" -o tb_rx_frame_fifo "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# The flush check reports through $error, so each run counts its messages.
# The error limit is raised so that a run goes on to its own summary.
for run in stopped:1:0 stopped:2:0 stopped:3:0 return:1:0 return:2:0 return:3:0 early:1:1; do
  IFS=: read -r name seed expected <<< "$run"
  log=$build/${name}_seed$seed.log
  timeout 300 "$build/tb_rx_frame_fifo" +case=$name +seed=$seed +verilator+error+limit+100 > "$log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  flush_errors=$(grep -c '%Error.*core clear ended at' "$log")
  other_errors=$(grep '%Error' "$log" | grep -vc 'core clear ended at')
  grep -E '^FAIL' "$log" | sed "s/^/$name seed $seed: /"
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "$name seed $seed: FAIL run ended with status $status"
    tail -n 5 "$log"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  if [ "$flush_errors" -ne "$expected" ]; then
    echo "$name seed $seed: FAIL flush check reported $flush_errors times, expected $expected"
    grep '%Error' "$log" | head -n 3
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
  if [ "$other_errors" -ne 0 ]; then
    echo "$name seed $seed: FAIL $other_errors other errors"
    grep '%Error' "$log" | grep -v 'core clear ended at' | head -n 3
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
