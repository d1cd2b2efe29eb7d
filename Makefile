BUILD   ?= build
SEED    ?= 1
SEEDS   ?= 1 2 3 4
JOBS    ?= $(shell nproc)
RTL     := $(shell flow/rtl_files.sh)
STAGE   := flow/stage.py

.PHONY: ci lint model-test unit-tests sim synth pack pnr seeds ooc model model-bugs mutants \
        coverage gate-sim four-state full-runs long-cases drift-run release clean

ci:
	scripts/ci.sh

# LINT
lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps -DFPGA_ECP5 \
	    $(wildcard tb/*/lint_waivers.vlt) tb/lib/ecp5_sim.sv tb/sim/ecp5_io_cells.sv \
	    tb/sim/ecp5_pll.sv $(RTL) --top-module tureen_top > $(BUILD)/lint.log 2>&1; \
	    scripts/check_lint.py $(BUILD)/lint.log $$?

# MODEL
$(BUILD)/model/tureen-model: $(wildcard model/*.txt model/src/* model/include/* model/tests/*)
	cmake -S model -B $(BUILD)/model -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(BUILD)/model -j $(JOBS)

model-test: $(BUILD)/model/tureen-model
	ctest --test-dir $(BUILD)/model --output-on-failure -j $(JOBS)

# SIMULATION
unit-tests:
	scripts/test_timing_summary.py
	scripts/unit_tests.sh

sim: $(BUILD)/model/tureen-model
	tb/top/run_all.sh tb/top/ci_cases.txt

# IMPLEMENTATION
synth:
	$(STAGE) --stamp $(BUILD)/synth/stamp --inputs $(RTL) flow/synth.sh \
	    --outputs $(BUILD)/synth/tureen_top.json -- flow/synth.sh tureen_top $(BUILD)/synth

PINS := constraints/pins_release_1.0.txt
pack: synth
	scripts/check_lpf.py constraints/tureen.lpf
	scripts/check_pins.py constraints/tureen.lpf $(PINS)
	flow/pnr.sh $(BUILD)/synth/tureen_top.json $(BUILD)/pack 0 pack

PNR_LIMIT ?= 6000
ROUTER1_LIMIT ?= 2700
export PNR_LIMIT ROUTER1_LIMIT
pnr: synth
	$(STAGE) --stamp $(BUILD)/pnr/seed$(SEED)/stamp \
	    --inputs $(BUILD)/synth/tureen_top.json constraints/tureen.lpf constraints/floorplan.txt \
	    flow/floorplan.py flow/gate_route.py flow/pnr.sh \
	    --outputs $(BUILD)/pnr/seed$(SEED)/report.json \
	    -- flow/pnr.sh $(BUILD)/synth/tureen_top.json $(BUILD)/pnr/seed$(SEED) $(SEED)

# A seed that misses a clock makes its own pnr fail, but keeps its report for the summary.
seeds: synth
	scripts/check_pins.py constraints/tureen.lpf $(PINS)
	for s in $(SEEDS); do $(MAKE) --no-print-directory pnr SEED=$$s > $(BUILD)/pnr_seed$$s.out 2>&1 & done; wait
	scripts/timing_summary.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s))

OOC_UNITS ?= probe_lane dict_memory insert_allocator column_parser dispatcher join_engine \
             trace_capture mac_port sdram_controller cut_events
OOC_JOBS  ?= 3
OOC_LIMIT ?= 2400
export OOC_LIMIT
ooc:
	mkdir -p $(BUILD)/ooc
	printf '%s\n' $(OOC_UNITS) | TMPDIR=/tmp xargs -P $(OOC_JOBS) -I UNIT sh -c \
	    'flow/ooc.sh UNIT $(BUILD)/ooc/UNIT 67 > $(BUILD)/ooc/UNIT.out 2>&1 || echo "ooc: UNIT stopped with exit $$?"'
	cat $(BUILD)/ooc/*.out | grep -h "heap placer" || true
	scripts/ooc_table.py $(BUILD)/ooc $(OOC_UNITS)

# CHECKS OUTSIDE CI
model:
	$(MAKE) -C murphi

model-bugs:
	$(MAKE) -C murphi mutants

mutants: synth
	TUREEN_NETLIST=$(abspath $(BUILD)/synth/tureen_top.json) scripts/mutants.py --table tests/mutants.tsv

coverage: $(BUILD)/model/tureen-model
	tb/top/coverage.sh tb/top/ci_cases.txt

# Its own testbench folder, because the release builds it beside CI's.
long-cases: $(BUILD)/model/tureen-model
	TB_BUILD=$${TB_BUILD:-$(BUILD)/long} tb/top/run_all.sh tb/top/release_cases.txt

gate-sim: synth $(BUILD)/model/tureen-model
	tb/top/run_gate.sh $(BUILD)/synth

four-state:
	tb/top/run_icarus.sh

full-runs: $(BUILD)/model/tureen-model
	tb/top/run_full.sh

# About 90 minutes of wall time on one core; DRIFT_ROWS=1800000 with FULL_WALL=14000 reaches
# the steady state in some two and a quarter hours.
DRIFT_ROWS ?= 1050000
drift-run: $(BUILD)/model/tureen-model
	FULL_BUILD=$(BUILD)/drift FULL_ROWS=$(DRIFT_ROWS) FULL_WALL=$${FULL_WALL:-7200} tb/top/run_full.sh drifting_clocks

# Every release check side by side on 14 cores, from a clean checkout.
release:
	scripts/release.sh

clean:
	rm -rf $(BUILD)/*
