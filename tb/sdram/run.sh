#!/bin/bash
# Builds the SDRAM controller testbench with the ECP5 clock output model and runs it.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/back/tb_sdram}
mkdir -p "$build"

sources=(
  "$root/tb/sim/ecp5_io_cells.sv"
  "$rtl/lib/sync_bit.sv" "$rtl/lib/handshake_bridge.sv" "$rtl/lib/lut_ram.sv" "$rtl/lib/gray_fifo.sv"
  "$rtl/sdram/sdram_controller.sv" "$rtl/sdram/dma_write.sv" "$rtl/sdram/dma_read.sv"
  "$rtl/sdram/sdram_subsystem.sv"
  "$root/tb/sdram/sdram_unit_model.sv" "$root/tb/sdram/tb_sdram.sv"
)

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! verilator --binary --timing -j 0 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    +define+FPGA_ECP5 --top-module tb_sdram -Mdir "$build" -o tb_sdram "${sources[@]}" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

log=$build/sim.log
timeout 1200 "$build/tb_sdram" > "$log" 2>&1
status=$?
grep -E "FAIL|Error|error|bandwidth over|^restart after|^long button press|^lock loss|^model:|^  [0-9]" "$log" | head -n 40
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || grep -q "%Error" "$log"; then
  echo "simulation exit status $status"
  echo "${summary:-0 passed, 1 failed}" | sed -E 's/ 0 failed$/ 1 failed/'
  exit 1
fi
passed=$(echo "$summary" | cut -d' ' -f1)
failed=$(echo "$summary" | cut -d' ' -f3)

# FOUR-STATE PINS
# Verilator has no X, so the control pins after reset are checked in Icarus.
four_state=(
  "$root/tb/sim/ecp5_io_cells.sv"
  "$rtl/lib/sync_bit.sv" "$rtl/lib/handshake_bridge.sv" "$rtl/lib/lut_ram.sv" "$rtl/lib/gray_fifo.sv"
  "$rtl/sdram/sdram_controller.sv" "$rtl/sdram/dma_write.sv" "$rtl/sdram/dma_read.sv"
  "$rtl/sdram/sdram_subsystem.sv" "$root/tb/sdram/tb_sdram_four_state.sv"
)
log=$build/four_state.log
if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "FAIL four-state pins: iverilog is not installed"
  failed=$((failed + 1))
elif ! iverilog -g2012 -DFPGA_ECP5 -s tb_sdram_four_state -o "$build/four_state.vvp" \
    "${four_state[@]}" > "$build/four_state.build.log" 2>&1; then
  grep -i error "$build/four_state.build.log" | head -n 10
  echo "FAIL four-state pins: Icarus rejected the design"
  failed=$((failed + 1))
else
  timeout 600 vvp -n "$build/four_state.vvp" > "$log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL|NOTE)|samples" "$log" | sed "s/^/four-state: /"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL four-state pins: simulation exit status $status"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
