# tureen-proto

tureen-proto is the FPGA prototype of the string-join subsystem of a columnar analytics
accelerator ASIC. Two gigabit ports deliver string columns, every string becomes a code of one
global dictionary in row order, the two code columns are staged in SDRAM and joined, and the row
pairs go back out on the ports. The prototype targets one LFE5U-85F-8BG554 with the core at
50 MHz. The RTL is SystemVerilog and is written the way the ASIC carries it: every SRAM goes
through an ECC macro wrapper, leaf clock gates are enables, and only the root core gate and the
divided control clock have FPGA wrappers.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | formats, ordering rules, jobs, flow control, clocks, resets, budgets |
| `doc/interface.rst` | ports, host bridge protocol, registers, PHY management, requests that meet |
| `doc/units.rst` | unit hierarchy and the interfaces between units |
| `doc/design_review.rst` | review findings, their fixes and the test or run covering each |
| `doc/ordering_models.rst` | the two Murphi models of the dictionary ordering |
| `doc/model.rst`, `doc/verification.rst` | the bit-exact C++ model, the case generator and the case-file format |
| `doc/clocks_resets.rst` | clock and reset plan, every crossing |
| `doc/pin_plan.rst`, `doc/floorplan.rst` | pin and bank plan, floorplan |
| `doc/io_timing.rst`, `doc/sdram.rst` | external interface timing budgets |
| `doc/unit_timing.rst`, `doc/dictionary_timing.rst`, `doc/allocator_rate.rst` | unit timing out of context, the dictionary pipeline, the allocator's rate |
| `doc/secded.rst`, `doc/trace.rst` | SECDED code, trace capture |
| `doc/release_checks.rst` | coverage, netlist, four-state and full-length runs |
| `runs/` | records of the implementation runs that decided something |

## Building and testing

The test command is

    make ci

which `.ci/run` calls after checking that the tools are installed. It runs the LPF check, the
model's unit tests, Verilator lint of the whole design, every unit testbench, the top-level cases
of `tb/top/ci_cases.txt` against the model, Yosys synthesis of the whole design with
`nextpnr-ecp5 --pack-only` on the real LPF, and the planted-fault check of `tests/mutants.tsv`. It
prints each stage's time and ends with `ci: N passed, M failed`.

Targets run outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi models (rumur), five runs of at most five minutes each |
| `make pnr SEED=n`, `make seeds` | place and route of the whole design with the floorplan, one seed or four side by side, and a summary of Fmax, setup and hold per clock, crossings and utilization |
| `make ooc` | every unit alone out of context a third over its clock, one table |
| `make coverage` | line coverage of the RTL over the CI cases, fails below 90% |
| `make gate-sim` | the synthesized netlist with the top-level testbench on one case |
| `make four-state` | Icarus run checking that no output is unknown after reset |
| `make full-runs` | eight full-length Verilator runs, 60,000 rows a port, fails below nine million strings a second or on a missed PAUSE or drop target |
| `make release` | all of the above from a clean checkout |

Tools: Yosys with read_slang, nextpnr-ecp5 and ecppack (Project Trellis), Verilator 5, Icarus
Verilog 13, g++ and cmake, Python 3, rumur. `build/` holds every generated file and can be a link
to a cache folder.

## Status

Figures below name the commit or run they come from. Commit hashes are those of this repository.

### Met

- Specification, interface, unit interfaces, design review table, clock and reset plan, pin and
  bank plan and interface timing budgets are written and agree with each other.
- Both Murphi ordering models pass within five minutes each (`make model`, commit b150fc3:
  767,204 and 489,432 states for the message model, 426,838 and 823,188 for the commit
  pipeline), and 11 planted bugs are each caught (`make -C murphi mutants`).
- The bit-exact model passes its ctest suite, and the generator writes every named case class.
- The LPF check passes on the committed plan and fails on 17 planted bad LPFs.
- Every unit has a self-checking bench that passes and was seen to fail on planted bugs.
- All 39 committed top-level cases match the model code for code, frame for frame and register
  for register (`make sim`, commit 0e741f8).
- The whole design is placed and routed once (commit 2161533, runs/2026-12-20-second-full-pnr.md):
  the receive clocks (131.1 and 155.1 MHz against 125), the bridge clock and the control clock are
  met, every crossing's routed delay is under 8.4 ns, and the core, transmit and SDRAM clocks are
  open (Known issues).
- The whole design synthesizes with no multiplier and packs on the real LPF (164 block RAMs,
  44,309 TRELLIS_COMB after the dictionary rework, commit 2161533).
- The allocator meets its budget: 5.0 cycles a miss on clustered repeats and 5.8 to 6.4 on a
  quarter new, one cycle a hit, at 69.5 MHz alone (commit 55d4243, doc/allocator_rate.rst).
- Full-length runs at line rate match the model and sustain 9.27 million strings a second on a
  quarter new, every new string on both ports, clustered repeats and back-to-back jobs, 60,000 rows
  a port each, with no PAUSE sent (`make full-runs`, working tree after commit 55d4243,
  doc/release_checks.rst).
- Line coverage of the RTL over the CI cases is 94.6%, and the synthesized netlist passes the
  `lengths` and `quarter_new` cases (`make coverage`, `make gate-sim`, same tree).
- CI passes in about 10 minutes on this machine from a clean clone with an empty HOME (commit
  fe60edc: units 341 s, top-level cases 71 s, synthesis and pack 471 s beside them, planted faults
  46 s, 8 min 37 s in all; `make ci` prints each stage).

### Open

See Known issues.

## Known issues

| Issue | Best figure and source | Cause, and what comes next |
|---|---|---|
| 50 MHz core not met | 43.4 MHz routed, static placer, seed 1 (commit 2161533, runs/2026-12-20-second-full-pnr.md) | the dictionary request path, combinational from the requester's registers through the arbitration and the heap row adders to the block RAM address, 18.9 ns of it routing |
| 125 MHz transmit clock not met | 92.1 MHz routed (same run) | the MAC transmit valid and byte counter, 7.2 ns of routing |
| 100 MHz SDRAM clock not met | 96.1 MHz routed (same run) | the refuse synchronizer's fan-out into the controller |
| Only one seed has been routed | seed 1 routed; the HeAP placer and router2 did not finish within the session | the release needs the committed seed and three others, all reported |
| dict_memory alone misses 67 MHz | 65.2 MHz routed, and 4 lanes with dict_memory 49.1 MHz routed (commit 2161533, doc/dictionary_timing.rst) | 4.8 ns of wire from each block RAM to its decode, and the heap row (index div 20) on the lane request path |
| Four-state run fails | Icarus 13 rejects the RTL (doc/release_checks.rst) | selects with two variable indices into packed arrays in probe_lane, dict_memory and tureen_top, an unpacked array argument in insert_allocator, a string parameter in the PLL model; in a rewritten copy, sdram_a and sdram_ba are unknown while no command is issued |
| LUT counts over the requirements' estimates | dictionary 8,958 LUT4 against 4,000 (commit 2161533), allocator 6,853 against 4,000 (commit 55d4243), MAC 4,381 per port against 2,800 | 28 SECDED decoders, the LUT RAM reorder window and transmit buffers; counts are estimates and are neither padded nor cut |
| No floorplan is written | the placer places every unit (pictures in runs/) | the hand-off floorplan comes with timing closure, starting with the dictionary region |
| Two recent-insert copies and the prefetch at the commit point are not model-checked | the commit-pipeline model keeps one copy | the allocator bench and the top-level cases cover them |
| Variant of core reset with an RX clock still lost at the next job start | not run | the case language cannot state it |
