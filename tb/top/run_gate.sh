#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: run_gate.sh SYNTHDIR [CASE]" >&2
  exit 2
fi
synth=$1
name=${2:-lengths}
out=${GATE_BUILD:-build/gate}

fail() {
  echo "FAIL gate $name: $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys yosys-config verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$synth/tureen_top.json" ] || fail "$synth/tureen_top.json is missing, run make synth first"
cells=$(yosys-config --datdir)/ecp5/cells_sim.v
generic=$(yosys-config --datdir)/simcells.v
[ -f "$cells" ] || fail "$cells is missing"
[ -f "$generic" ] || fail "$generic is missing"
mkdir -p "$out"

# NETLIST
# The mapped design of the synthesis run, written out as plain Verilog. It is
# renamed so that tb/top/release/gate_top.sv can wrap it as tureen_top.
if ! yosys -q -l "$out/netlist.log" \
       -p "read_json $synth/tureen_top.json; rename tureen_top tureen_top_gate; write_verilog -noattr $out/tureen_top_gate.v" \
       > /dev/null 2>&1; then
  fail "yosys could not write the netlist, see $out/netlist.log"
fi
grep -q "^module tureen_top_gate" "$out/tureen_top_gate.v" || fail "the netlist has no tureen_top"

# BUILD
# Yosys' own cell models are read where they are installed, the generic ones
# for the tristate buffer of usb_data. Their DP16KD is an empty black box,
# and their BB and TRELLIS_IO are tristates that Verilator cannot take at the
# top level, so our models of these three come first and MODDUP is waived,
# which keeps the first definition.
sources=(tb/sim/ecp5_pll.sv tb/sim/ecp5_io_cells.sv tb/lib/ecp5_sim.sv)
sources+=(tb/top/release/trellis_io.sv tb/top/release/dp16kd.sv)
sources+=("$cells" "$generic")
sources+=("$out/tureen_top_gate.v" tb/top/release/gate_top.sv)
sources+=(tb/top/rgmii_partner.sv tb/top/sdram_model.sv tb/top/usb_fifo_model.sv tb/top/mdio_phy_model.sv tb/top/tb_top.sv)
binary=$out/top/Vtb_top
stamp=$( (echo "${sources[@]}"; cat "${sources[@]}" "$0") | sha1sum | cut -d' ' -f1)
if [ ! -x "$binary" ] || [ "$(cat "$out/top/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/top"
  # The fork bug noted in build.sh needs the testbench's main process kept in
  # one function, and the netlist's evaluation needs splitting to compile in
  # minutes, so only functions above 100,000 statements are split.
  if ! verilator --binary --timing -j 0 --top-module tb_top --output-split-cfuncs 100000 \
         -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
         +define+FPGA_ECP5 +define+TB_OPAQUE_DUT -I"$(dirname "$cells")" \
         -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" --Mdir "$out/top" -o Vtb_top \
         "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -E "^%Error" "$out/build.log" | head -20
    fail "the netlist testbench does not build, see $out/build.log"
  fi
  echo "$stamp" > "$out/top/stamp"
fi

# RUN
# run_case.sh takes the binary from TB_BUILD and compares with the model as for any case.
TB_BUILD=$out TB_SKIP_BUILD=1 tb/top/run_case.sh "$name"
status=$?
if [ $status -eq 0 ]; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
fi
exit $status
