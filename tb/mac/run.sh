#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}/mac/tb
mkdir -p "$build"

sources=(
  rtl/tureen_pkg.sv rtl/lib/secded_pkg.sv rtl/mac/mac_pkg.sv
  rtl/lib/sync_bit.sv rtl/lib/handshake_bridge.sv
  rtl/lib/lut_ram.sv rtl/lib/gray_fifo.sv rtl/lib/secded_encode.sv
  rtl/lib/secded_decode.sv rtl/lib/ecc_ram.sv
  rtl/mac/event_crossing.sv rtl/mac/rgmii_io.sv rtl/mac/mac_receive.sv rtl/mac/rx_frame_fifo.sv
  rtl/mac/mac_flow_control.sv rtl/mac/tx_frame_buffer.sv rtl/mac/mac_transmit.sv
  rtl/mac/mac_port.sv
  tb/sim/ecp5_io_cells.sv tb/mac/tb_mac_port.sv
)

passed=0
failed=0

# The main process is long enough for Verilator 5.046 to split it across C++
# functions and lose a fork's join variable, so the split is turned off.
if ! verilator --binary --timing -j 0 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --output-split-cfuncs 0 \
    --top-module tb_mac_port -Mdir "$build" -o tb_mac_port "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

for ppm in 100 -100; do
  log="$build/run_ppm$ppm.log"
  timeout 1200 "$build/tb_mac_port" +rx_ppm=$ppm > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL)' "$log" | sed "s/^/rx $ppm ppm: /"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "rx $ppm ppm: FAIL run ended with status $status"
    tail -n 5 "$log"
    failed=$((failed + 1))
    continue
  fi
  errors=$(grep -c '%Error' "$log")
  if [ "$errors" -ne 0 ]; then
    echo "rx $ppm ppm: FAIL $errors assertion errors"
    grep '%Error' "$log" | head -n 5
    failed=$((failed + 1))
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
