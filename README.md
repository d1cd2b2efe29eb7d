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
| `doc/bring_up.rst` | board bring-up: power-on, PLL lock, PHY reset and management, a first job, trace readout, error flags |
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
| `make model` | both Murphi models (rumur), seven runs of at most five minutes each |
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

- Specification, interface, unit interfaces, design review table (rows DR, SR, OM and the AR rows
  of the review after timing closure), clock and reset plan, pin and bank plan, floorplan and
  interface timing budgets are written and agree with each other.
- Both Murphi ordering models pass, seven runs within five minutes each on two threads (`make model`
  on the working tree over commit 940fd46: 767,204 and 489,432 states for the message model,
  2,152,904, 1,884,917, 475,519, 1,266,494 and 1,266,514 for the commit pipeline at the
  dictionary's read latency of 4, the last two with the heap mirror read by walks), and 19
  planted-bug copies are each caught (`make -C murphi mutants`).
- The bit-exact model passes its ctest suite (9 tests, CI at commit 6d17457), and the generator
  rewrites every committed case identically.
- The LPF check passes on the committed plan and fails on 17 planted bad LPFs.
- Every unit has a self-checking bench that passes and was seen to fail on planted bugs. CI runs the
  allocator bench on seeds 1, 2 and 3, and each passes its 766 checks with no listed miss,
  including the aborted-insert mirror job and faults of the heap mirror alone (working tree over
  commit 3a18af7).
- All 53 committed top-level cases match the model code for code, frame for frame and register for
  register, with no listed miss, and a case passes only after at least one model comparison
  (`make sim`, commit fd37101). They include trace readout with the core clock stopped, PHY
  management, a core reset with an RX clock still lost, ECC faults in every SECDED memory the
  cases can reach, and a frame cut by each rx reset.
- Every unit meets its out-of-context target a third over its clock (`make ooc`, commit fd37101: 12 of 12 rows, lanes 114.8, dictionary 76.2, allocator 76.5, parser 79.8, dispatcher 103.7, join 74.4, trace 156.4 and 95.4 MHz against 67 and 33.3, MAC receive 170.4 and transmit 193.3 against 167, SDRAM controller 178.8 against 133, doc/unit_timing.rst).
- Place and route of the final RTL on four seeds (commit fd37101, runs/2026-12-21-eighth-four-seeds.md):
  the core (51.8 to 58.8 MHz against 50), SDRAM, bridge and control clocks are met on every seed,
  no seed prints a hold violation, and every crossing's routed delay is under 9.2 ns against bounds
  of 8 to 20 ns. Seed 3 meets every clock and packs with ecppack. The committed seed 1 misses
  transmit (Known issues). On commit cb88798, before the RX FIFO changes, seeds 2, 3 and 4 met every
  clock and packed (runs/2026-12-20-seventh-four-seeds.md).
- Full-length runs, 60,000 rows a port, match the model and sustain 9.27 million strings a second
  with no PAUSE on a quarter new, both ports new, clustered repeats, back-to-back jobs, repeats on
  the other port 8 to 32 rows apart and drifting clocks; a 4 ms core-clock stop loses no frame with
  partners that honor PAUSE and drops whole frames, model-matched, with partners that ignore it
  (`make full-runs`, commit fd37101, doc/release_checks.rst). With XOFF lowered to 448 words for the
  pause headroom, all eight runs were repeated on the working tree over commit 3a18af7 and pass
  with the same rates to 0.002 million a second, `back_to_back` now with one short PAUSE. The MAC
  bench's worst case, a maximum frame crossing XOFF against a partner at its latest reaction, peaks
  at 955 of 1,024 FIFO words with no drop, where the former 640 words drop a frame (Specification,
  Budgets, Pause headroom).
- Line coverage of the RTL over the CI cases is 97.9% (3,037 of 3,103 lines, trace files
  included), the synthesized netlist passes the `lengths` case, and the four-state Icarus run finds
  no unknown control output after reset and fails on its planted unknown (`make coverage`,
  `make gate-sim`, `make four-state`, commit fd37101).
- CI passes in about 10 minutes on this machine from a clean clone with an empty HOME (commit
  9e87b92: units 343 s, top-level cases 174 s, synthesis and pack 406 s beside them, planted faults
  45 s, 10 min 3 s in all; `make ci` prints each stage).

### Open

See Known issues.

## Known issues

| Issue | Best figure and source | Cause, and what comes next |
|---|---|---|
| Transmit clock on the committed seed, so the release bar (committed seed and one other) is not met | 120.76 MHz against 125 on seed 1 (commit fd37101, eighth run), where seed 3 meets every clock and seed 2 misses transmit by 0.02 ns and seed 4 receive 0 at 114.76 MHz; 121.52 MHz on seed 1 of the seventh run (cb88798), where seeds 2 to 4 met every clock | the tx reset synchronizer's output reaches a LUT about 90 columns away before its per-group copies (runs/2026-12-21-eighth-four-seeds.md). Three attempts so far: the transmitter's output stage (fourth run), reset copies per consumer group (sixth run), the flow-control flag and registered event counts (seventh run). Next: build the copies from the synchronizer's first flop so nothing but flops sits between the chain and the copies |
| Out-of-context figures depend on the router and the placement | dict_memory alone 76.2 MHz with `flow/ooc.sh` (router1, commit fd37101) but 63.8 MHz with router2 in its own timing note; probe_lane 113.6 and 116.6 MHz on two runs of one netlist | each figure is one placement of one seed; the unit timing note says which command made each |
| Floorplan holds only the dictionary's block RAMs | the band kept SDRAM above 100 MHz on both seeds tried (doc/floorplan.rst) | nextpnr's static placer ignores regions in its analytic phase, so logic regions only pushed cells to their edges and made transmit and receive worse; a per-bank region stalled the placer |
| Hold is known only as "no violation" | no seed printed a hold violation (runs/) | nextpnr 0.11.1 prints a hold path only when its slack is negative and puts no hold figure in its report, so no hold margin is known |
| LUT and block RAM counts over the requirements' estimates | dictionary 8,039 LUT4 against 4,000, allocator 7,711 LUT4 and 6 block RAMs against 4,000 and 4 (`make ooc`, commit fd37101); the whole design 47,023 TRELLIS_COMB and 166 DP16KD (eighth run), under the 49,500 total | 28 SECDED decoders and the request registers of the dictionary, the allocator's copies, slots and heap mirror; counts are estimates and are neither padded nor cut |
| RX FIFO ECC: bad word after a long string's first beat | `ecc_rx_fifo_long_string` fails on the RTL | the row keeps the outcome of the bad bytes while the specification and the model give the ECC code, because the parser has already passed the string's first beat on. The parser sees at most three words ahead, and a string reaches 66. A fix needs the position of the frame's first bad word before its first string leaves the parser, for example from a check of the frame's words in the RX FIFO before its descriptor is offered, which needs new ports through `mac_port` and the top level, or a poison flag carried with the string through the dispatcher, lanes and allocator |
| A third cut-off while two are held | no case has three | the parser holds two aborts, link drops or clock losses at a time, the first and the one after it, and drops a third, as well as one that arrives in the cycle in which the first is decided. The third matters only when neither of the first two cuts the column it belongs to |
| An access in the first cycle after a reset | register accesses after a soft reset reach the bus tens of host cycles later | the bridge and bus take that long; a frame in the first RXC cycle after an rx reset was tried once with a probe and was taken |
| PAUSE onset under drifting clocks | with XOFF at 448 words a 1,050,000-row drifting run sent its first PAUSE from port 0 at about 15 ms, 14 rows gained, while the 60,000-row run (15.06 ms, 12 rows) sends none; holds need a lead of 190 to 194 rows (doc/release_checks.rst) | the lower XOFF lets the core's own backlog on port 0 and a small lead reach XOFF, which has not been traced. The standard drifting run ends within about 1 ms of that first PAUSE, so it can turn into a reported miss. The difference between the hold band and the 261 rows of window plus fill is traced (Specification, Flow control, PAUSE onset under a lead). A fill that counts the frame being received would let XOFF return near 640 words |
| PHY management assumptions | PHY addresses 1 and 2, a 10 ms PHY reset minimum, a 50 ppm oscillator (doc/io_timing.rst) | board straps and data sheet figures are assumed; no top-level case checks the reset pulse width |
| Repeated code | `duplicates` lists trace checks of tb_top that repeat per record class, repeated port lists between the top level, unit benches and the lanes-plus-dictionary timing wrapper, and shared declarations between the Murphi models | left as they are |
| Heap mirror corrections in a cycle with a staging correction | no case has both | the allocator has one corrected output for the staging rings and the heap mirror, so a corrected staging word and a corrected mirror word taken in the same cycle raise CORRECTED_ERRORS by one. Counting both needs a second input on the error counter of the top level |
