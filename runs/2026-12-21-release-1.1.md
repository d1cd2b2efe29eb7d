# Release 1.1: commit 7660874

## What was run

`make release` on a clean clone of commit 7660874 with an empty HOME and an empty build folder, in
53 minutes on 14 cores, every check in one run. The release holds the case-insensitive collation
with trace class 6, the receive changes of the eleventh run, the host clock watchdog, the parser's
cut-off queue, the poison flag, the corrected-error and PAIRS fixes and the write-pointer XOFF
fill. Against the checks of 88a3c40 it adds the case-insensitive full-length run (`nocase_mixed`),
the pin check against release 1.0, and the flow fixes for the out-of-context placer stall and the
long cases' build folder. The RTL, LPF and floorplan are those of 88a3c40.

```
check      pass seconds  key figure
ci         pass    1258  ci: 7 passed, 0 failed
model      pass     888  make[1]: Leaving directory '/tmp/rel11'
model-bugs pass     523  CAUGHT commit_pipeline_mirror_floor_at_bump: invariant "mirror holds every entry in its ra
seeds      pass    2014  seed 1 pass, seed 2 pass, seed 3 pass, seed 4 pass
ooc        pass    1285  ooc: 12 passed, 0 failed
coverage   pass     587  annotated sources in build/coverage/coverage/annotated, 0 cases failed
gate-sim   pass    1164  1 passed, 0 failed
four-state pass     132  55 passed, 0 failed
full-runs  pass     681  9 passed, 0 failed
long-cases pass     401  2 passed, 0 failed
release of commit 76608740119f: 10 passed, 0 failed
```

The seeds check passes when the committed seed 1 and at least one other meet every clock and all
four are reported. rumur was installed by `scripts/release.sh` itself.

## Pins

`make seeds` ran the pin check first:

```
scripts/check_pins.py constraints/tureen.lpf constraints/pins_release_1.0.txt
pins: same pins, 105 ports and 210 pin and I/O lines as constraints/pins_release_1.0.txt
```

The reference holds the LOCATE COMP and IOBUF PORT lines of the LPF at release 1.0 (9562af0). The
LPF has not changed since that commit at all (`git diff 9562af0 7660874 -- constraints/tureen.lpf`
is empty); the floorplan file gained the RX FIFO bands and the MAC-side regions.

## Seeds

Routed Fmax in MHz from `scripts/timing_summary.py`, worst setup slack in ns in brackets.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 50 | 58.02 (2.77) | 57.17 (2.51) | 57.83 (2.71) | 56.73 (2.37) |
| clock_tx | 125 | 180.77 (2.47) | 190.08 (2.74) | 185.46 (2.61) | 160.64 (1.78) |
| clock_sdram | 100 | 110.17 (0.92) | 112.54 (1.11) | 124.77 (1.98) | 115.81 (1.36) |
| rgmii0_rxc | 125 | 191.13 (2.77) | 187.41 (2.66) | 202.88 (3.07) | 195.58 (2.89) |
| rgmii1_rxc | 125 | 200.36 (3.01) | 198.65 (2.97) | 196.93 (2.92) | 192.75 (2.81) |
| usb_clkout | 60 | 140.23 (9.54) | 121.55 (8.44) | 139.00 (9.47) | 130.12 (8.98) |
| clock_ctrl | 25 | 83.72 (28.06) | 83.58 (28.03) | 83.20 (27.98) | 82.45 (27.87) |

All four seeds meet every clock and ecppack packed each (bitstreams not committed). No seed printed
a hold violation; as at release 1.0 the summary gives the shortest arrival at a register input per
clock instead of a hold slack, 0.41 to 0.64 ns on every clock of every seed (Clock and reset plan,
Hold). Every crossing is inside its bound. The worst are usb_clkout into ctrl, 8.86, 8.24, 9.01 and
8.13 ns against 16.67 ns, and ctrl into core, 8.43, 7.52, 8.35 and 8.27 ns against 20 ns, on seeds
1 to 4; the next worst of each seed is ctrl into the transmit or a receive clock, 5.58 to 6.84 ns against 8 ns. Every seed uses
47,869 TRELLIS_COMB, 14,895 TRELLIS_FF, 1,678 TRELLIS_RAMW and 166 DP16KD.

These figures, and the placement below, are those of the checks of 88a3c40
(runs/2026-12-21-checks-88a3c40.md) to the last digit: synthesis, the LPF and the floorplan are
the same, and nextpnr is deterministic for a netlist and a seed.

Against release 1.0 the receive clocks went from 118.43 to 143.62 MHz to 187.41 to 202.88 MHz, the
transmit clock from 159.87 to 176.06 MHz to 160.64 to 190.08 MHz, and the core clock from 52.05 to
57.52 MHz to 56.73 to 58.02 MHz; seed 4 now meets every clock. The design grew from 46,487 to
47,869 TRELLIS_COMB and from 14,605 to 14,895 TRELLIS_FF.

## Out of context

| Unit | Fmax (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|
| probe_lane | 113.0 | 1,301 | 470 | 0 |
| dict_memory | 72.6 | 8,124 | 2,717 | 96 |
| insert_allocator | 76.1 | 7,832 | 2,291 | 6 |
| column_parser | 78.9 | 1,425 | 562 | 0 |
| dispatcher | 104.3 | 258 | 281 | 0 |
| join_engine | 71.1, heap placer | 883 | 352 | 24 |
| trace_capture | 157.1 core, 95.9 ctrl | 1,043 | 1,061 | 8 |
| mac_port | 185.6 rx, 194.2 tx, 97.7 core | 2,192 | 1,325 | 4 |
| sdram_controller | 178.8 | 493 | 511 | 0 |

The join engine stalled the static placer and `flow/ooc.sh` placed it with the heap placer after
1,200 s. The growth against release 1.0, from `make ooc` on a clean clone of 9562af0 in the same
session, is in the Unit timing note (Release 1.0 and release 1.1).

## Full-length runs

60,000 rows a port, every run model-matched:

| Case | Sustained (million/s) | Before the heap seal | PAUSE frames | Dropped |
|---|---|---|---|---|
| line_rate | 9.274 | 9.249 | 0 and 0 | 0 |
| both_ports_new | 9.274 | 9.279 | 0 and 0 | 0 |
| clustered | 9.276 | 9.246 | 0 and 0 | 0 |
| back_to_back | 9.268 | heap never sealed | 0 and 0 | 0 |
| drifting_clocks | 9.286 | 9.260 | 0 and 0 | 0 |
| core_stop_paused | 6.699, not judged | 9.209 | 1 and 1 | 0 |
| core_stop_ignored | 9.280, not judged | 9.308 | 1 and 1 | 392 and 392 whole frames |
| offset_repeats | 9.267 | 9.262 | 0 and 0 | 0 |
| nocase_mixed | 9.274 | 9.277 | 0 and 0 | 0 |

`nocase_mixed` is the case-insensitive run: a quarter of the rows new, every repeat in a spelling
of its own on either port. The other eight are binary.

## Other checks

- CI: 7 of 7 stages, lpf 20 s, model 3 s, lint 6 s, units 713 s, sim 454 s (98 cases),
  implementation 13 s (synthesis was already done in its lane), mutants 62 s.
- Murphi: seven runs pass, the longest `commit_pipeline` with 2,152,904 states in 221 s; all 19
  planted bugs caught.
- Coverage: 3,275 of 3,346 RTL lines, 97.9%, over 98 cases.
- Netlist: `lengths` on the synthesized netlist, 30 checks, 79 model comparisons.
- Four-state: 55 of 55 signal groups known.
- Long cases: `phy_reset_mid_frame` 98 s and `phy_reset_mid_read_data` 101 s, both model-matched.

## Not checked

- The planted inputs of the release checks (coverage list, netlist without the block RAM model,
  four-state plant) were not run again.
- The drifting run of 1,050,000 rows (`make drift-run`) was not repeated on this commit; its last
  run was on e36aaea, before the collation compares. The steady-state run below replaces it.

## Drifting run in its steady state

Outside the release, on one core beside it, from the working tree just before commit 7660874 with
the same RTL, testbenches, generator and model: `tb/top/run_full.sh drifting_clocks` with
`FULL_ROWS=1800000` and `FULL_WALL=14000` (what `make drift-run DRIFT_ROWS=1800000
FULL_WALL=14000` now runs).

```
PASS drifting_clocks: 1800000 rows a port, 430329.8 us simulated in 8107 s, sustained 9.273, before the heap seal 9.249 million a second, model matched
    RATE our PAUSE frames 6 and 0, partners held 10524 and 0 byte times
    FLOW port 0 XOFF 6 times, first at 34445.0 us
    FLOW port 1 XOFF 0 times
    largest lead 521 rows on port 0 and 7 on port 1
1 passed, 0 failed
```

3,601,464 model comparisons, all matched; no frame dropped. Port 0's lead passes the 361 rows past
which PAUSE is required, and it paused at 34.45, 84.29, 134.13, 286.77, 352.17 and 386.44 ms, each
time at 640 words with 160 to 200 rows more received than port 1, and XON followed within 25 us.
This is the steady state that the 1,050,000-row runs never reached (Release checks, Drifting run).

## Placement (seed 1)

![placement](2026-12-21-release-1.1-placement-seed1.png)

Colours from left to right in the legend: MAC, parser, dispatcher, lanes, dictionary, allocator,
join, SDRAM, trace, other. Black rectangles are the floorplan regions. The picture is the same
file, byte for byte, as that of the checks of 88a3c40.
