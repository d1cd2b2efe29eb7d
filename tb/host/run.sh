#!/bin/bash
# Host bridge, register bus and trace readout testbench, and the lost host clock testbench.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/ctrl/tb_host}
benches=${BENCHES:-tb_host tb_host_clock_loss}
mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

sources_tb_host=(
  "$rtl/tureen_pkg.sv" "$rtl/lib/secded_pkg.sv" "$rtl/trace/trace_pkg.sv"
  "$rtl/lib/sync_bit.sv" "$rtl/lib/handshake_bridge.sv" "$rtl/lib/core_clock_gate.sv"
  "$rtl/lib/secded_encode.sv" "$rtl/lib/secded_decode.sv" "$rtl/lib/ecc_ram.sv"
  "$rtl/trace/trace_recorder.sv" "$rtl/trace/trace_registers.sv" "$rtl/trace/trace_capture.sv"
  "$rtl/host/host_bridge.sv" "$rtl/host/register_bus.sv" "$root/tb/sim/ecp5_io_cells.sv"
)
sources_tb_host_clock_loss=(
  "$rtl/lib/sync_bit.sv" "$rtl/lib/reset_sync.sv" "$rtl/lib/pulse_sync.sv"
  "$rtl/lib/handshake_bridge.sv" "$rtl/lib/core_clock_gate.sv" "$rtl/top/reset_sequencer.sv"
  "$rtl/host/host_bridge.sv" "$rtl/host/register_bus.sv" "$root/tb/sim/ecp5_io_cells.sv"
)

passed=0
failed=0
for bench in $benches; do
  declare -n sources="sources_$bench"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal --assert -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
      -Wno-BLKSEQ -Wno-INITIALDLY -Wno-MULTIDRIVEN -Wno-PROCASSINIT \
      -Mdir "$build/$bench" -o "$bench" --top-module "$bench" \
      "${sources[@]}" "$root/tb/host/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    tail -20 "$build/$bench.build.log"
    echo "$bench: FAIL build"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 "$build/$bench/$bench" > "$build/$bench.log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL|NOTE)" "$build/$bench.log" | sed "s/^/$bench: /"
  last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/$bench.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$last" ]; then
    tail -5 "$build/$bench.log"
    echo "$bench: FAIL simulation exit status $status"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$last" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$last" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
