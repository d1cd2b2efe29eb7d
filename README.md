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
| `make drift-run` | the drifting-clock case at 1,050,000 rows a port, about 90 minutes on one core, judged like `drifting_clocks` of the full-length runs |
| `make release` | all of the above except `make drift-run`, and CI, from a clean checkout with an empty build folder, in four lanes side by side on 14 cores (`scripts/release.sh`), one summary with the commit |

Tools: Yosys with read_slang, nextpnr-ecp5 and ecppack (Project Trellis), Verilator 5, Icarus
Verilog 13, g++ and cmake, Python 3, rumur. `build/` holds every generated file and can be a link
to a cache folder.

## Status

Figures below name the commit or run they come from. Commit hashes are those of this repository.

### Release 1.0

Release 1.0 is commit 9562af0. `make release` ran on a clean clone of it with an empty HOME and
an empty build folder and passed every check (runs/2026-12-21-release-1.0.md). The commits after
it change only documents and run records.

| Target | Figure at release 1.0 | Met |
|---|---|---|
| Core at 50 MHz, both ports at line rate, every clock met with hold on the committed seed and one other, all four reported | seeds 1 (committed), 2 and 3 meet every clock: core 52.05 to 57.52 MHz, transmit 159.87 to 176.06, receive 125.34 to 143.62, SDRAM 104.94 to 107.38; no hold violation. Seed 4 misses rgmii0_rxc at 118.43 MHz (runs/2026-12-21-release-1.0.md) | yes, seed 4 misses receive (Known issues) |
| Codes, join rows and errors match the model | 72 of 73 CI cases match code for code, frame for frame and register for register; `ecc_rx_fifo_long_string` is a listed miss (Known issues) | no, one listed miss |
| Nine million strings a second, up to a quarter new | eight 60,000-row runs match the model; 9.266 to 9.286 million strings a second on a quarter new, both ports new, clustered repeats, back-to-back jobs, repeats on the other port and drifting clocks; a 4 ms core-clock stop drops nothing with partners that honor PAUSE and 392 whole frames a port, model-matched, with partners that ignore it | yes |
| Every crossing listed, synchronized and bounded in the routed delays | every crossing of doc/clocks_resets.rst synchronized; worst routed delay ctrl into core, 8.44 to 9.43 ns against 20 ns, on every seed | yes |
| Line coverage of 90% and a netlist smoke test | 97.9% (3,101 of 3,166 RTL lines over 72 cases, `make coverage`); the synthesized netlist passes `lengths` with 79 model comparisons (`make gate-sim`) | yes |
| No unknown control output after reset (Icarus) | 55 signal groups known in 20,000 samples; the planted unknown was last shown caught at commit fd37101 | yes |
| Each unit a third over its clock out of context | 12 of 12 rows (`make ooc`): lanes 114.8, dictionary 76.2, allocator 77.5, parser 77.7, dispatcher 103.7, join 74.4, trace 156.4 and 95.4 MHz against 67 and 33.3, MAC receive 181.0 and transmit 186.9 against 167, SDRAM controller 178.8 against 133 | yes |
| Ordering models within five minutes a run | seven runs pass, the longest 2,152,904 states in 253 s; 19 planted bugs caught (`make -C murphi mutants`, working tree over 940fd46) | yes |
| Bitstream packs | ecppack packs seeds 1, 2 and 3 | yes |
| LUT and block RAM estimates | 46,487 TRELLIS_COMB, 14,605 TRELLIS_FF and 166 DP16KD on every seed, against about 49,500 LUTs and 140 block RAMs estimated | estimates, not targets |

### Met

- Specification, interface (with the outcome or free order of every request that meets another),
  bring-up note, unit interfaces, design review table (rows DR, SR, OM, AR and ER), clock and reset
  plan, pin and bank plan, floorplan and interface timing budgets are written and agree with the
  committed LPF, RTL and flow.
- The bit-exact model passes its ctest suite, and the generator rewrites every committed case
  identically. The LPF check passes on the committed plan and fails on 17 planted bad LPFs.
- Every unit has a self-checking bench that passes and was seen to fail on planted bugs. CI runs the
  allocator bench on seeds 1, 2 and 3 (766 checks each), the MAC bench with the pause headroom test
  (a frame is dropped with XOFF at 702 words, and the test fails on a fill taken from the committed
  pointer), and the parser bench with the cut-off cases.
- Every reset of one domain has a case in mid-traffic and a case with an access on the first edge
  after the reset ends, and the PHY reset pulse is timed at the top level (10.104 and 10.100 ms
  against 10.1 ms).
- Every SECDED memory has a one-bit and a two-bit fault at the top level, the trace buffer and the
  heap mirror included.
- Hold: nextpnr checks hold after routing and prints only violations. The summary script fails on
  any violation and was seen to fail on a planted one (`scripts/test_timing_summary.py`), and prints
  the shortest arrival per clock from the detailed timing report (Clock and reset plan, Hold).
- CI passes from a clean clone with an empty HOME (`make ci` in the release run, 7 of 7 stages on
  4 cores in 1,004 s: units 614 s, top-level cases 305 s, synthesis and pack beside them, planted faults 53 s).

### Open

The known issues below list every miss with its best figure and cause.

## Known issues

| Issue | Best figure and source | Cause, and what comes next |
|---|---|---|
| Receive clock on seed 4 at release 1.0, and thin receive margin | rgmii0_rxc 118.43 MHz against 125 on seed 4, rgmii1_rxc 125.34 MHz on seed 2 (0.02 ns), the committed seed at 137.23 and 139.02 (runs/2026-12-21-release-1.0.md) | the RX FIFO's SECDED encoder, seven LUT levels between the staging flops and the block RAM data input. Three changes moved the receive worst path since the eighth run (frame checks registered in FLUSH, the MAC's own refuse copy, the header capture off the word packing) but not this one. A fourth, a register after the encoder, took seed 4 to 143.68 MHz in a later release run, but seed 3 then missed at 119.30 MHz on RX_DV reaching the FIFO-side word packing 74 columns away, and mac_port alone missed its 167 MHz target by 0.07 ns, so it is not in release 1.0 (runs/2026-12-21-rx-fifo-write-stage.md). The RX FIFO's block RAMs sit 40 to 75 columns from the pins. Next: a block RAM band for each RX FIFO near its MAC, with both FIFO write paths registered |
| RX FIFO ECC: bad word after a long string's first beat | fixed after release 1.0: `ecc_rx_fifo_long_string` and the new `ecc_rx_fifo_string_end` (bad 64th and 66th word of 512-byte strings) pass and are off the listed misses | the parser sees at most three words ahead and a string reaches 66, so a bad word found later poisons the string's last beat. The lane reports the ECC kind, the allocator commits the ECC code, inserts nothing and gives back the staging segments, and the model counts those segments in the ring (Specification, Uncorrectable words) |
| Hold margin | no seed prints a hold violation; the shortest arrival per clock is printed, not a slack (release 1.0) | nextpnr 0.11.1 reports no passing hold slack, no skew on the global clocks and no hold between unrelated clocks. The I/O timing budgets stand in for the pin paths and the flop's clock-to-out against its hold time for the fabric paths (Clock and reset plan, Hold) |
| Tx reset copies stay beside the chain | the tx worst path of two seeds in the tenth run is the copy's own net, 6.27 ns from column 107 to 20, with 1.0 ns of slack (runs/2026-12-21-tenth-four-seeds.md) | the copy is one flop with a single fanout net, and the placer leaves it with the chain. A copy per MAC placed by a relative constraint would shorten it |
| Seed 3 of the tenth run did not route | router1 had about 50,000 arcs left after 64 minutes (runs/2026-12-21-tenth-four-seeds.md) | congestion not traced; the release seeds are reported separately |
| Out-of-context figures depend on the router and the placement | dict_memory alone 76.2 MHz with `flow/ooc.sh` (router1) but 63.8 MHz with router2 in its own timing note | each figure is one placement of one seed; the unit timing note says which command made each |
| Floorplan holds only the dictionary's block RAMs | the band kept SDRAM above 100 MHz on every seed since the seventh run | nextpnr's static placer ignores regions in its analytic phase, so logic regions only pushed cells to their edges and made transmit and receive worse; a per-bank region stalled the placer. The receive side was brought together by registering its refuse and its frame checks instead (tenth run) |
| LUT and block RAM counts over the requirements' estimates | dictionary 8,039 LUT4 against 4,000, allocator 7,738 LUT4 and 6 block RAMs against 4,000 and 4 (`make ooc`, release 1.0); the whole design 46,487 TRELLIS_COMB, 14,605 TRELLIS_FF and 166 DP16KD on every seed, against about 49,500 LUTs and 140 block RAMs estimated | 28 SECDED decoders and the request registers of the dictionary, the allocator's copies, slots and heap mirror; counts are estimates and are neither padded nor cut |
| A third cut-off while two are held | `three_cuts_held` fails on the RTL and is a listed miss: port 0's column of job 662 has 40 rows against 20 and no lost-clock flag (ERROR_FLAGS 00004000 against 00044000) | the parser holds two aborts, link drops or clock losses at a time, the first and the one after it, and drops a third, as well as one that arrives in the cycle in which the first is decided. The third matters only when neither of the first two cuts the column it belongs to, as in the case, where an abort and a link drop wait behind a late frame and the lost clock behind job 662's first frame |
| Drifting clocks in steady state | `make drift-run` passes: 1,050,000 rows a port model-matched, one PAUSE from port 0 at 15.76 ms, no drop, 9.275 million strings a second (doc/release_checks.rst, Drifting run) | that PAUSE comes from a lead of 185 rows, nearly all of it from the string lengths of the two columns, while the core fell behind for one frame. The clock offsets give only 210 rows over the run, so the steady state in which they alone make port 0 pause, from about 1.3 million rows a port, has not been run (some two and a half hours for 1.8 million rows) |
| A host that stops in mid-command holds a host reset | none run | the bridge reads a command to its end, and the sequence waits for it (Specification, Resets). A stopped usb_clkout is not counted as an acknowledge, so every later sequence, the rx watchdog flushes included, queues behind it |
| First-cycle cases, limits | the core register access is aligned at the FIFO pins; the core-reset RX frames land on the second RXC edge; only a DMA write is offered after an sdram reset (Verification, First cycle after a reset) | a host access cannot reach the core side of the register bridge sooner, the partner's data lead fixes the RXC phase, and no sdram-side request can exist in the first sdram cycle |
| PAIRS after a join cut by an sdram reset | fixed after release 1.0: `sdram_reset_join` passes and is off the listed misses | the join engine counted a pair when it wrote it into the frame it was assembling, and the reset discards that frame. It now counts a frame's pairs when it commits the frame to the transmit buffer, the pairs sent as the interface states (Design review, ER-20) |
| Heap mirror corrections in a cycle with a staging correction | no case has both | the allocator has one corrected output for the staging rings and the heap mirror, so a corrected staging word and a corrected mirror word taken in the same cycle raise CORRECTED_ERRORS by one. Counting both needs a second input on the error counter of the top level |
| PHY management assumptions | PHY addresses 1 and 2, a 10 ms PHY reset minimum, a 50 ppm oscillator (doc/io_timing.rst) | board straps and data sheet figures are assumed |
| Repeated code | `duplicates` lists trace and fault-injection checks of tb_top that repeat per record class and memory, repeated port lists between the top level, unit benches and the lanes-plus-dictionary timing wrapper, and shared declarations between the Murphi models | left as they are |
