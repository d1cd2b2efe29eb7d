#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
TB_BUILD=${TB_BUILD:-build/tb}
export TB_BUILD

variant=top
coverage=0
defines=()
for option in "$@"; do
  case "$option" in
    --stub) variant=stub; defines+=(+define+TB_OPAQUE_DUT) ;;
    --coverage) coverage=1 ;;
    *) echo "build.sh: unknown option $option" >&2; exit 2 ;;
  esac
done

# SOURCES
sources=(tb/sim/ecp5_pll.sv)
if [ "$variant" = stub ]; then
  sources+=(tb/top/selftest/stub_top.sv)
else
  if [ ! -f rtl/top/tureen_top.sv ]; then
    echo "FAIL build: rtl/top/tureen_top.sv does not exist yet" >&2
    exit 1
  fi
  sources+=(tb/sim/ecp5_io_cells.sv tb/lib/ecp5_sim.sv)
  sources+=($(find rtl -name '*_pkg.sv' | sort -r))
  sources+=($(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort))
fi
sources+=(tb/top/rgmii_partner.sv tb/top/sdram_model.sv tb/top/usb_fifo_model.sv tb/top/mdio_phy_model.sv tb/top/tb_top.sv)

waivers=()
[ -f tb/lib/lint_waivers.vlt ] && waivers=(tb/lib/lint_waivers.vlt)

name=$variant
coverage_flags=()
if [ "$coverage" = 1 ]; then
  name=$variant-coverage
  coverage_flags=(--coverage-line)
fi
directory=${TB_BUILD}/$name

# CACHE
stamp=$( (echo "${sources[@]} $coverage"; cat "${sources[@]}" "${waivers[@]}" tb/top/build.sh) | sha1sum | cut -d' ' -f1)
if [ -x "$directory/Vtb_top" ] && [ "$(cat "$directory/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "build: $directory/Vtb_top is up to date"
  exit 0
fi
# A fresh folder every time, because a build cut short leaves precompiled
# headers behind that the next make cannot use.
rm -rf "$directory"
mkdir -p "$directory"

# VERILATE
# Verilator 5.046 splits the long main process of the testbench across C++
# functions and loses a fork's join variable, so the split is turned off.
verilator --binary --timing -j 0 \
  --top-module tb_top \
  --output-split-cfuncs 0 \
  -Wno-fatal -Wno-TIMESCALEMOD \
  +define+FPGA_ECP5 "${defines[@]}" \
  -Irtl -Irtl/lib \
  "${coverage_flags[@]}" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
  --Mdir "$directory" -o Vtb_top \
  "${waivers[@]}" "${sources[@]}"

echo "$stamp" > "$directory/stamp"
