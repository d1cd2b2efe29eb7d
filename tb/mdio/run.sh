#!/bin/bash
# PHY management master testbench.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
build=${BUILD_DIR:-$root/build/mdio}
mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# LINT
lint=0
if verilator --lint-only -Wall "$rtl/mdio/mdio_master.sv" --top-module mdio_master > "$build/lint.log" 2>&1; then
  echo "PASS lint: mdio_master alone with -Wall"
else
  grep -E "^%(Error|Warning)" "$build/lint.log" | head -5
  echo "FAIL lint: see $build/lint.log"
  lint=1
fi

# BUILD
verilator --binary --timing -Wall -Wno-fatal --assert -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-BLKSEQ -Wno-INITIALDLY -Wno-PROCASSINIT \
  -Mdir "$build" -o tb_mdio_master --top-module tb_mdio_master \
  "$rtl/mdio/mdio_master.sv" "$root/tb/sim/ecp5_io_cells.sv" "$root/tb/top/mdio_phy_model.sv" \
  "$root/tb/mdio/tb_mdio_master.sv" > "$build/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/verilator.log"
  echo "0 passed, $((1 + lint)) failed"
  exit 1
fi

# SIMULATE
timeout 600 "$build/tb_mdio_master" > "$build/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$build/sim.log"
last=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$last" ]; then
  tail -5 "$build/sim.log"
  echo "simulation exit status $status"
  echo "0 passed, $((1 + lint)) failed"
  exit 1
fi
passed=$(( $(echo "$last" | cut -d' ' -f1) + 1 - lint ))
failed=$(( $(echo "$last" | cut -d' ' -f3) + lint ))
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
