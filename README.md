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
| `make model-bugs` | the 19 bugs planted in the Murphi models, each of which must be caught |
| `make pnr SEED=n`, `make seeds` | place and route of the whole design with the floorplan, one seed or four side by side, and a summary of Fmax, setup and hold per clock, crossings and utilization |
| `make ooc` | every unit alone out of context a third over its clock, one table (a unit on which the static placer stalls is placed with the heap placer, and the output says so) |
| `make coverage` | line coverage of the RTL over the CI cases, fails below 90% |
| `make gate-sim` | the synthesized netlist with the top-level testbench on one case |
| `make four-state` | Icarus run checking that no output is unknown after reset |
| `make full-runs` | nine full-length Verilator runs, one of them case-insensitive, 60,000 rows a port, fails below nine million strings a second or on a missed PAUSE or drop target |
| `make long-cases` | the top-level cases too long for CI (`tb/top/release_cases.txt`: the two PHY reset cases, about 100 s each) |
| `make drift-run` | the drifting-clock case at 1,050,000 rows a port, about 90 minutes on one core, judged like `drifting_clocks` of the full-length runs; `DRIFT_ROWS=1800000 FULL_WALL=14000` runs the steady state in about 2 h 15 min |
| `make release` | all of the above except `make drift-run`, and CI, from a clean checkout with an empty build folder, in four lanes side by side on 14 cores (`scripts/release.sh`, which installs rumur if it is missing), one summary with the commit |

Tools: Yosys with read_slang, nextpnr-ecp5 and ecppack (Project Trellis), Verilator 5, Icarus
Verilog 13, g++ and cmake, Python 3, rumur. `build/` holds every generated file and can be a link
to a cache folder. Place and route runs router1 and, when it has not finished after `ROUTER1_LIMIT`
seconds (2,700), places the seed again and routes it with router2; it stops nextpnr after `PNR_LIMIT` seconds (6,000) and out of
context after `OOC_LIMIT` (2,400), and a stopped run fails its seed or row.

## Status

Figures below name the commit or run they come from. Commit hashes are those of this repository.

### Release 1.3

Release 1.3 is commit e72e8a0. It repairs two faults found at the ports (Design review, PR-12 and
PR-13): the RX FIFO clears move pointers only forward and a PLL-lock and button reset zeroes the
rx side with no rx edge, so no PAUSE is sent while no frame arrives; and the SDRAM controller is
reset by PLL lock alone, closing its rows and refreshing through a held button or sdram reset, with
PALL ahead of the wait after a lock loss. Place and route falls back to router2 on a seed that
router1 has not finished in 2,700 s (not needed in this run). `make release` ran on a clean clone of
it with an empty HOME and an empty build folder and passed all ten checks in 73 minutes
(runs/2026-12-22-release-1.3.md); the two runs before it are recorded there. The commits after
e72e8a0 change only this README and the run records.

| Target | Figure at release 1.3 | Met |
|---|---|---|
| Core at 50 MHz, both ports at line rate, every clock met with hold on the committed seed and one other, all four reported | all four seeds meet every clock with router1: core 51.93 to 61.80 MHz, transmit 145.58 to 171.82, receive 166.28 to 183.79 (rgmii0) and 172.83 to 180.96 (rgmii1), SDRAM 106.16 to 114.80; worst setup slack core 0.74 ns (seed 1), SDRAM 0.58 ns (seed 4); no hold violation; every seed packs | yes |
| Codes, join rows and errors match the model | all 115 CI cases match, the four new acceptance cases among them | yes |
| Nine million strings a second, up to a quarter new | nine 60,000-row runs at 9.267 to 9.286 million strings a second, `nocase_mixed` at 9.274 | yes |
| Every crossing listed, synchronized and bounded in the routed delays | ctrl into core 8.65 to 8.99 ns against 20 ns, usb_clkout into ctrl 7.53 to 8.53 ns against 16.67 ns, core gate enable 0.71 to 0.88 ns against 6.73 to 6.97 ns | yes |
| Line coverage of 90% and a netlist smoke test | 97.9% (3,341 of 3,411 lines over 115 cases); the netlist passes `lengths` with 79 model comparisons | yes |
| No unknown control output after reset (Icarus) | 56 signal groups known | yes |
| Each unit a third over its clock out of context | 14 of 14 rows; MAC receive 185.8, transmit 194.1, core 87.1, SDRAM controller 173.1 MHz, the other rows as at release 1.2 | yes |
| Ordering models within five minutes a run | seven runs pass, the longest 2,152,904 states in 258 s; 19 planted bugs caught | yes |
| Cases too long for CI | both PHY reset cases match the model, 82 and 79 s | yes |
| Bitstream packs | ecppack packs all four seeds | yes |
| LUT and block RAM estimates | 50,554 TRELLIS_COMB, 16,268 TRELLIS_FF, 1,774 TRELLIS_RAMW and 166 DP16KD on every seed | estimates, not targets |

### Release 1.2

Release 1.2 is commit 57d7d79. It repairs the faults found by driving the top level at its ports
with legal register writes, PHY behaviour and resets (Design review, PR-1 to PR-11): a reset
sequence that clears a core side runs the core clock for itself, our PAUSE state outlives a tx
reset and flow control waits for the startup flush, aborts, link drops and RX clock losses are
taken on the ctrl clock with their point in the frame stream (new unit `cut_events`) and a restart
hold follows every core clock stop, the first column after a reset opens at its job's start, the
drop counts are 32 bits wide, the SDRAM controller restarts without the power-up wait after a
completed initialization, and the core gate flop is fixed beside its DCCA with its routed delay
judged on every seed. `make release` ran on a clean clone of it with an empty HOME and an empty
build folder and passed all ten checks in 45 minutes (runs/2026-12-22-release-1.2.md). The commits
after 57d7d79 change only this README, the documents, the run records, the placement picture
script and the out-of-context table, which gained `cut_events`.

| Target | Figure at release 1.2 | Met |
|---|---|---|
| Core at 50 MHz, both ports at line rate, every clock met with hold on the committed seed and one other, all four reported | all four seeds meet every clock on the pins of release 1.0: core 58.59 to 62.32 MHz, transmit 128.45 to 174.73, receive 151.22 to 173.46 (rgmii0) and 166.72 to 199.60 (rgmii1), SDRAM 109.41 to 112.42; worst setup slack transmit 0.21 ns (seed 1), receive 1.39 ns, core 2.93 ns, SDRAM 0.86 ns; no hold violation; every seed packs | yes |
| Codes, join rows and errors match the model | all 111 CI cases match code for code, frame for frame and register for register, the thirteen acceptance cases of the repairs among them, and no case is a listed miss (`make ci` in the release run) | yes |
| Nine million strings a second, up to a quarter new | nine 60,000-row runs match the model at 9.267 to 9.286 million strings a second, `nocase_mixed` at 9.274; the core-stop runs drop nothing with partners that honor PAUSE and match the model with partners that ignore it | yes |
| Every crossing listed, synchronized and bounded in the routed delays | worst ctrl into core 8.50 to 9.14 ns against 20 ns and usb_clkout into ctrl 7.20 to 8.68 ns against 16.67 ns; the core gate enable into the DCCA 0.71 to 0.89 ns against 6.70 to 6.96 ns, read from the routed design on every seed | yes |
| Line coverage of 90% and a netlist smoke test | 97.9% (3,324 of 3,394 RTL lines over 111 cases); the synthesized netlist passes `lengths` with 79 model comparisons | yes |
| No unknown control output after reset (Icarus) | 56 signal groups known | yes |
| Each unit a third over its clock out of context | 12 of 12 rows (`make ooc`): lanes 113.0, dictionary 72.6, allocator 76.1, parser 79.9, dispatcher 104.3, join 71.1 (heap placer), trace 157.1 and 95.9, MAC receive 173.7, transmit 198.9 and core 81.6, SDRAM controller 173.0 MHz; `cut_events` 142.4 on ctrl against 33.3 and 216.0 on core, run on its own (Unit timing, Release 1.2) | yes |
| Ordering models within five minutes a run | seven runs pass, the longest 2,152,904 states in 173 s; 19 planted bugs caught | yes |
| Cases too long for CI | `phy_reset_mid_frame` and `phy_reset_mid_read_data` match the model, 92 and 95 s | yes |
| Bitstream packs | ecppack packs all four seeds | yes |
| LUT and block RAM estimates | 50,532 TRELLIS_COMB, 16,255 TRELLIS_FF, 1,774 TRELLIS_RAMW and 166 DP16KD on every seed, against about 49,500 LUTs and 140 block RAMs estimated | estimates, not targets |

### Release 1.1

Release 1.1 is commit 7660874. It adds the case-insensitive collation and trace class 6 to release
1.0, with the receive changes (RX FIFO block RAMs by their pins, a registered receive write path),
the host clock watchdog, the parser's cut-off queue, the poison flag for RX FIFO words past a
string's first beat, the corrected-error and PAIRS fixes and the write-pointer XOFF fill. `make
release` ran on a clean clone of it with an empty HOME and an empty build folder, every check in
one run, and passed all ten (runs/2026-12-21-release-1.1.md). The LPF's pin and I/O lines are those
of release 1.0, checked line by line by `scripts/check_pins.py` in that run. The commits after
7660874 change only this README, the documents, the run records and the row count of
`make drift-run`, which the release does not run.

| Target | Figure at release 1.1 | Met |
|---|---|---|
| Core at 50 MHz, both ports at line rate, every clock met with hold on the committed seed and one other, all four reported | all four seeds meet every clock on the pins of release 1.0: core 56.73 to 58.02 MHz, transmit 160.64 to 190.08, receive 187.41 to 202.88 (rgmii0) and 192.75 to 200.36 (rgmii1), SDRAM 110.17 to 124.77; worst setup slack on receive 2.66 ns, transmit 1.78 ns, core 2.37 ns, SDRAM 0.92 ns; no hold violation; every seed packs | yes |
| Codes, join rows and errors match the model | all 98 CI cases match code for code, frame for frame and register for register, the twelve `nocase_*` cases among them, and no case is a listed miss (`make ci` in the release run) | yes |
| Nine million strings a second, up to a quarter new | nine 60,000-row runs match the model at 9.267 to 9.286 million strings a second, the case-insensitive `nocase_mixed` at 9.274 with a quarter new and spellings mixed across ports; a 4 ms core-clock stop drops nothing with partners that honor PAUSE and 392 whole frames a port, model-matched, with partners that ignore it. The drifting run in its steady state, 1,800,000 rows a port on the files of release 1.1, matches the model in 3,601,464 comparisons at 9.273 million a second; port 0, whose lead reaches 521 rows, sends PAUSE six times, port 1 none, and no frame is dropped (Release checks, Drifting run, Steady state) | yes |
| Every crossing listed, synchronized and bounded in the routed delays | worst usb_clkout into ctrl, 8.13 to 9.01 ns against 16.67 ns, and ctrl into core, 7.52 to 8.43 ns against 20 ns, on every seed | yes |
| Line coverage of 90% and a netlist smoke test | 97.9% (3,275 of 3,346 RTL lines over 98 cases); the synthesized netlist passes `lengths` with 79 model comparisons | yes |
| No unknown control output after reset (Icarus) | 55 signal groups known | yes |
| Each unit a third over its clock out of context | 12 of 12 rows (`make ooc`): lanes 113.0, dictionary 72.6, allocator 76.1, parser 78.9, dispatcher 104.3, join 71.1 (heap placer, the static placer stalled), trace 157.1 and 95.9 MHz against 67 and 33.3, MAC receive 185.6 and transmit 194.2 against 167, SDRAM controller 178.8 against 133. LUT4 growth since release 1.0: lanes 8.3%, allocator 1.2%, trace 9.2%, parser 8.5% (cut-off queue), every other unit 2.1% or less (Unit timing, Release 1.0 and release 1.1) | yes |
| Ordering models within five minutes a run | seven runs pass, the longest 2,152,904 states in 221 s; 19 planted bugs caught (`make model-bugs`) | yes |
| Cases too long for CI | `make long-cases`: `phy_reset_mid_frame` and `phy_reset_mid_read_data` match the model, 98 and 101 s | yes |
| Bitstream packs | ecppack packs all four seeds | yes |
| LUT and block RAM estimates | 47,869 TRELLIS_COMB, 14,895 TRELLIS_FF, 1,678 TRELLIS_RAMW and 166 DP16KD on every seed, against about 49,500 LUTs and 140 block RAMs estimated | estimates, not targets |

The seeds and the placement are those of the checks of commit 88a3c40 to the last digit, since the
RTL, LPF and floorplan did not change (runs/2026-12-21-checks-88a3c40.md). That run failed two
checks on the flow, a static-placer stall out of context and a shared build folder, and both are
fixed in release 1.1.

### Release 1.0

Release 1.0 is commit 9562af0. `make release` ran on a clean clone of it with an empty HOME and
an empty build folder and passed every check (runs/2026-12-21-release-1.0.md).

| Target | Figure at release 1.0 | Met |
|---|---|---|
| Core at 50 MHz, both ports at line rate, every clock met with hold on the committed seed and one other, all four reported | seeds 1 (committed), 2 and 3 meet every clock: core 52.05 to 57.52 MHz, transmit 159.87 to 176.06, receive 125.34 to 143.62, SDRAM 104.94 to 107.38; no hold violation. Seed 4 misses rgmii0_rxc at 118.43 MHz (runs/2026-12-21-release-1.0.md) | yes, seed 4 misses receive (Known issues) |
| Codes, join rows and errors match the model | 72 of 73 CI cases match code for code, frame for frame and register for register; `ecc_rx_fifo_long_string` is a listed miss (Known issues) | no, one listed miss |
| Nine million strings a second, up to a quarter new | eight 60,000-row runs match the model; 9.266 to 9.286 million strings a second on a quarter new, both ports new, clustered repeats, back-to-back jobs, repeats on the other port and drifting clocks; a 4 ms core-clock stop drops nothing with partners that honor PAUSE and 392 whole frames a port, model-matched, with partners that ignore it | yes |
| Every crossing listed, synchronized and bounded in the routed delays | every crossing of doc/clocks_resets.rst synchronized; worst routed delay ctrl into core, 8.44 to 9.43 ns against 20 ns, on every seed | yes |
| Line coverage of 90% and a netlist smoke test | 97.9% (3,101 of 3,166 RTL lines over 72 cases, `make coverage`); the synthesized netlist passes `lengths` with 79 model comparisons (`make gate-sim`) | yes |
| No unknown control output after reset (Icarus) | 55 signal groups known in 20,000 samples; the planted unknown was last shown caught at commit fd37101 | yes |
| Each unit a third over its clock out of context | 12 of 12 rows (`make ooc`): lanes 114.8, dictionary 76.2, allocator 77.5, parser 77.7, dispatcher 103.7, join 74.4, trace 156.4 and 95.4 MHz (167.1 and 95.9 in a run of 9562af0 on a clean clone, all other rows equal; Unit timing) against 67 and 33.3, MAC receive 181.0 and transmit 186.9 against 167, SDRAM controller 178.8 against 133 | yes |
| Ordering models within five minutes a run | seven runs pass, the longest 2,152,904 states in 253 s; 19 planted bugs caught (`make -C murphi mutants`, working tree over 940fd46) | yes |
| Bitstream packs | ecppack packs seeds 1, 2 and 3 | yes |
| LUT and block RAM estimates | 46,487 TRELLIS_COMB, 14,605 TRELLIS_FF and 166 DP16KD on every seed, against about 49,500 LUTs and 140 block RAMs estimated | estimates, not targets |

### Met

- Specification, interface (with the outcome or free order of every request that meets another),
  bring-up note, unit interfaces, design review table (rows DR, SR, OM, AR, ER, CR and PR), clock and
  reset plan, pin and bank plan, floorplan and interface timing budgets are written and agree with
  the committed LPF, RTL and flow.
- The bit-exact model passes its ctest suite, and the generator rewrites every committed case
  identically. The LPF check passes on the committed plan and fails on 17 planted bad LPFs.
- Every unit has a self-checking bench that passes and was seen to fail on planted bugs. CI runs the
  allocator bench on seeds 1, 2 and 3, the MAC bench with the pause headroom test (a frame is
  dropped with XOFF at 702 words, and the test fails on a fill taken from the committed pointer),
  and the parser bench with the cut-off cases, three and 129 held at once among them.
- Every reset of one domain has a case in mid-traffic and a case with an access on the first edge
  after the reset ends, and the PHY reset pulse is timed at the top level (10.104 and 10.100 ms
  against 10.1 ms). A lost usb_clkout in the request, write and read phase of a command during a
  host reset, and with no reset running, ends the host sequence, and an RX clock loss behind it is
  still cut off and flagged (`host_clock_lost_*`).
- Every SECDED memory has a one-bit and a two-bit fault at the top level, the trace buffer and the
  heap mirror included, and a bad RX FIFO word anywhere in a string gives the row the ECC code
  (`ecc_rx_fifo_long_string`, `ecc_rx_fifo_string_end`). CORRECTED_ERRORS is checked exactly where
  the count is deterministic.
- The interface outcomes that had no case have one (Design review, ER-21), and `tb/top/known_misses.txt`
  lists no case.
- Resets, stops and cut-offs at the ports (Design review, PR-1 to PR-11): each repair has a case or
  unit bench that fails on 5abe9c2 and passes on release 1.2, apart from `sdram_reset_while_stopped`,
  which passed on 5abe9c2 too, and `power_up_pause`, which fails there only with random power-up
  states (Known issues). A core or sdram reset with the core clock stopped, events inside a stop,
  drops over before the first job, a tx reset with our XOFF in force, 256 and 331 drops in one stop,
  an idle gap across a stop and a button press with an SDRAM row open each have their case.
- Case-insensitive collation and trace class 6 are specified, modelled and built. The twelve
  `nocase_*` cases match the model at the top level in CI, and the full-length run `nocase_mixed`
  matches it at 9.274 million strings a second (release 1.1). Out of context, release 1.0 against
  release 1.1, the lanes grow by 8.3% in LUT4, the allocator by 1.2% and the trace unit by 9.2%,
  and each keeps its third (Unit timing, Release 1.0 and release 1.1).
- The image is closed again on the pins of release 1.0: `scripts/check_pins.py` compares the LPF's
  LOCATE and IOBUF lines with those of release 1.0 in `make pack` and `make seeds`, and was seen to
  fail on a moved ball and a changed I/O type (Pin and bank plan, Pins kept across releases).
- The core gate enable is read from the routed design on every seed and judged against its bound,
  and the summary was seen to fail on a figure over the bound and on a missing file
  (`scripts/test_timing_summary.py`, 19 cases).
- Hold: nextpnr checks hold after routing and prints only violations. The summary script fails on
  any violation and was seen to fail on a planted one (`scripts/test_timing_summary.py`), and prints
  the shortest arrival per clock from the detailed timing report (Clock and reset plan, Hold).
- CI passes from a clean clone with an empty HOME: `.ci/run` on 036f720 in 924 s on 15 cores (7 of
  7 stages: units 485 s, top-level cases 344 s, synthesis and pack 451 s beside them, planted
  faults 53 s), and `make ci` in the release 1.2 run in 1,156 s on 4 cores.

### Open

Every target in the table of release 1.3 is met. The known issues below list every weakness
with its best figure and cause.

## Known issues

| Issue | Best figure and source | Cause, and what comes next |
|---|---|---|
| Core margin on the committed seed | seed 1 of release 1.3 closes the core clock at 51.93 MHz, 0.74 ns of slack; seeds 2 to 4 at 55.58 to 61.80 | the path runs from the restart hold synchronizer through the job-start decision and the port 0 event logic and crosses the die three times (runs/2026-12-22-release-1.3.md). The transmit path of release 1.2 (0.21 ns on seed 1) closes at 170.79 MHz here |
| Hold margin | no seed prints a hold violation; the shortest arrival per clock is printed, not a slack (release 1.2) | nextpnr 0.11.1 reports no passing hold slack, no skew on the global clocks and no hold between unrelated clocks. The I/O timing budgets stand in for the pin paths and the flop's clock-to-out against its hold time for the fabric paths (Clock and reset plan, Hold) |
| Router1 can stall | seeds 1 and 4 of the run of a0c4deb stalled with about 10,500 and 150,000 arcs left after more than 4,000 s (runs/2026-12-22-release-1.3-router1-stall.md); all four seeds of release 1.3 routed with router1 | `flow/pnr.sh` now reruns a seed with router2 after `ROUTER1_LIMIT` (2,700 s). Router2 routed those placements in 438 and 579 s, but its seed 4 missed transmit (119.88 MHz, result buffer read) and receive, so a fallback seed can still fail |
| Out-of-context figures depend on the placer and the placement | the join engine stalled the static placer on seed 1 in the checks of 88a3c40 and in releases 1.1 and 1.2, and placed at 71.1 to 75.7 MHz with seeds 2 and 3 and the heap placer; dict_memory alone 76.2 MHz with router1 but 63.8 MHz with router2 in its own timing note | each figure is one placement of one seed; `flow/ooc.sh` falls back to the heap placer when the static placer stalls and says so |
| LUT and block RAM counts over the requirements' estimates | dictionary 8,124 LUT4 against 4,000, allocator 7,832 LUT4 and 6 block RAMs against 4,000 and 4 (`make ooc` of release 1.2); the whole design 50,532 TRELLIS_COMB, 16,255 TRELLIS_FF and 166 DP16KD on every seed, against about 49,500 LUTs and 140 block RAMs estimated | 28 SECDED decoders and the request registers of the dictionary, the allocator's copies, slots and heap mirror; counts are estimates and are neither padded nor cut |
| A host that stops sending in mid-command | none run | with usb_clkout running, a command whose last bytes never come holds the host sequence, and every later sequence queues behind it (Specification, Resets). Only a lost clock is caught by the watchdog |
| Host recovery after a lost clock | the cases purge 500 ns after the clock returns | the host must purge at least 0.4 us (24 usb_clkout cycles) after the return, because the loss can take effect up to about 0.24 us after it, and then wait two cycles before it resends, or the bridge reads nothing until a second purge (Interface, Lost host clock). The stale-byte gate acts only after a watchdog loss, not after a button or PLL reset. A write cut after its last byte is done once usb_clkout has risen twice more after that byte, which the host cannot see, so it reads back before it resends |
| First-cycle cases, limits | the core register access is aligned at the FIFO pins; the core-reset RX frames land on the second RXC edge; only a DMA write is offered after an sdram reset (Verification, First cycle after a reset) | a host access cannot reach the core side of the register bridge sooner, the partner's data lead fixes the RXC phase, and no sdram-side request can exist in the first sdram cycle |
| Corrected-error counts not checked everywhere | exact counts in 68 cases with no counted one-bit fault and in the RX FIFO single-bit cases; a rise elsewhere | the other counts depend on how many walks read a word. A one-bit fault in a bucket head that the allocator takes from its own write bypass is not counted on that read, and the join's same-cycle build and probe corrections are checked in the unit bench only |
| A poisoned string is still walked | none run | a string with a bad RX FIFO word past its first beat still walks its chain, which spends dictionary reads and can raise CORRECTED_ERRORS, and the trace check takes any of result kinds 0, 1, 2 and 5 for an ECC row |
| A reset sequence runs the core clock during a host stop | specified (Interface, Host accesses and soft resets) | a core or sdram reset, or the flush after a returning RX clock, written or arriving while the host has the core clock stopped opens the gate for its sequence, about 1.5 us. Meanwhile the parsers can take frames and an armed trace capture can record, so a trace readout that meets such a sequence is refused and must be read again |
| Cut-off events next to a frame | order free within about one ctrl cycle (Specification, Held cut-offs) | an event is stamped with the descriptor pointer as ctrl sees it, so a frame committed within about 40 ns of the event can fall on either side of it, and a frame that the parser takes while the event crosses puts the cut after that frame. A stamp taken in the cycle of an rx clear can read a torn Gray value; the parser then takes the event where it stands |
| Event counts across a stop | exact up to 2^32 - 1 events of one kind in one stop | the counts are as wide as the 32-bit registers, so a flag is missed only at an exact multiple of 2^32 drops in one stop. The wider counts cost about 1,300 LUT4 over both MACs |
| Core gate bound assumptions | enable route 0.56 to 0.80 ns against 7.0 ns in the trial of seeds 1 and 2 (Clock and reset plan, Core gate) | the bound assumes a 50% duty cycle of core_free and no CE setup or hold at the DCCA, for which neither nextpnr nor the Trellis database has figures. The flop is fixed by site, so a netlist change that moves the DCCA needs a new site; the seed check fails the seed if that happens |
| Random power-up states | `power_up_pause` with `TB_PLUSARGS` random states, seeds 1 to 9, run by hand | Verilator applies asynchronous resets only at clock edges, so with random states the first edge of each domain shows fragments on RGMII TX (the ODDR cells have no reset), a job begin and assertion messages while the domains are still in reset. CI runs the case in the default state only; the PAUSE and SDRAM faults after reset were shown by hand (Verification, Core clock stops, resets and PAUSE state) |
| Acceptance cases that do not fail on the old RTL | `sdram_reset_while_stopped` passed on 5abe9c2 | the skipped DMA core clear after an sdram reset with the clock stopped did not disturb that case's codes. The reset sequencer bench shows the skipped clear, and the case stays as a regression |
| Cases tied to timing | `tx_reset_while_paused`, `idle_across_stop` | the first finds the fault only in the job whose reset lands between 256 and 640 words of fill, and the second does not catch a design that cuts between 40 and 80 us after the restart |
| Map ECC flag with skipped reads | none run | a build row whose code is in the build stages of one of the two commits before it skips its map read (Specification, SECDED). A two-bit fault on a code's first build write followed by such a row could set ERROR_FLAGS bit 29 in the model and not in the RTL if no later row reads that word; found by reading the code |
| No top-level PLL lock loss case | the SDRAM unit bench drops lock for 12 us with a row open (PALL 47 ns after the release) | the top-level testbench's PLL models never lose lock, so no case drops one. A lock loss resets every domain, and a row open at the loss stays open, with no refresh, for as long as the loss lasts (SDRAM note). The flag that sends PALL ahead of the wait after a loss takes its 0 from the FPGA configuration; an ASIC must clear it from its power-on reset |
| PHY management assumptions | PHY addresses 1 and 2, a 10 ms PHY reset minimum, a 50 ppm oscillator (doc/io_timing.rst) | board straps and data sheet figures are assumed |
| Repeated code | `duplicates` lists trace and fault-injection checks of tb_top that repeat per record class and memory (the mid-job fault events repeat `inject`), the host clock-loss bench's bridge driver beside tb_host's, repeated port lists between the top level, unit benches and the lanes-plus-dictionary timing wrapper, and shared declarations between the Murphi models. The top-level testbench has two generic register events of each kind, `host write` and `host read` by address and `register_write` and `register_check` by name, and the new SDRAM and event-crossing unit benches repeat the drivers of other benches, and the long-press and lock-loss tests of the SDRAM bench share their traffic set-up | left as they are |
