#!/bin/bash
# Host bridge, register bus and trace readout testbench.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/ctrl/tb_host}
mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

verilator --binary --timing -Wall -Wno-fatal --assert -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-BLKSEQ -Wno-INITIALDLY -Wno-MULTIDRIVEN -Wno-PROCASSINIT \
  -Mdir "$build" -o tb_host --top-module tb_host \
  "$rtl/tureen_pkg.sv" "$rtl/lib/secded_pkg.sv" "$rtl/trace/trace_pkg.sv" \
  "$rtl/lib/sync_bit.sv" "$rtl/lib/handshake_bridge.sv" "$rtl/lib/core_clock_gate.sv" \
  "$rtl/lib/secded_encode.sv" "$rtl/lib/secded_decode.sv" "$rtl/lib/ecc_ram.sv" \
  "$rtl/trace/trace_recorder.sv" "$rtl/trace/trace_registers.sv" "$rtl/trace/trace_capture.sv" \
  "$rtl/host/host_bridge.sv" "$rtl/host/register_bus.sv" "$root/tb/sim/ecp5_io_cells.sv" \
  "$root/tb/host/tb_host.sv" > "$build/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 600 "$build/tb_host" > "$build/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$build/sim.log"
last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$last" ]; then
  tail -5 "$build/sim.log"
  echo "simulation exit status $status"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$last"
[ "$(echo "$last" | cut -d' ' -f3)" = 0 ]
