# Release 1.2: commit 57d7d79

## What was run

`make release` on a clean clone of commit 57d7d79 with an empty HOME and an empty build folder, in
45 minutes on 14 cores, every check in one run. Against release 1.1 the release holds the repairs
of the faults found by driving the top level at its ports (Design review, PR-1 to PR-11): core-side
clears on a running clock, our PAUSE state kept through a tx reset, cut-off events stamped on the
ctrl clock with a restart hold, the first column opened at its job's start, 32-bit drop counts,
the SDRAM warm restart, and the core gate flop fixed beside its DCCA with its routed delay judged
on every seed. The LPF is that of release 1.0; the floorplan gained the gate flop's site and the
flow-control reset copies.

```
check      pass seconds  key figure
ci         pass    1156  ci: 7 passed, 0 failed
model      pass     706  make[1]: Leaving directory '/tmp/release_clone'
model-bugs pass     348  CAUGHT commit_pipeline_mirror_floor_at_bump: invariant "mirror holds every entry in its ra
seeds      pass    1540  seed 1 pass, seed 2 pass, seed 3 pass, seed 4 pass
ooc        pass    1265  ooc: 12 passed, 0 failed
coverage   pass     409  annotated sources in build/coverage/coverage/annotated, 0 cases failed
gate-sim   pass    1113  1 passed, 0 failed
four-state pass      70  56 passed, 0 failed
full-runs  pass     478  9 passed, 0 failed
long-cases pass     421  2 passed, 0 failed
release of commit 57d7d790ecfb: 10 passed, 0 failed
```

The first attempt at four seeds, on 42e2991, stopped in placement on the fixed gate flop
(runs/2026-12-22-gate-lock-crash.md); 57d7d79 holds the fix. A release run begun on 91587cd was
stopped by hand when that failure was found, before any check had ended.

## Seeds

Routed Fmax in MHz from `scripts/timing_summary.py`, worst setup slack in ns in brackets.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 50 | 58.59 (2.93) | 58.67 (2.96) | 61.03 (3.61) | 62.32 (3.95) |
| clock_tx | 125 | 128.45 (0.21) | 173.01 (2.22) | 155.96 (1.59) | 174.73 (2.28) |
| clock_sdram | 100 | 111.46 (1.03) | 112.42 (1.10) | 111.00 (0.99) | 109.41 (0.86) |
| rgmii0_rxc | 125 | 162.05 (1.83) | 168.92 (2.08) | 151.22 (1.39) | 173.46 (2.24) |
| rgmii1_rxc | 125 | 193.09 (2.82) | 166.72 (2.00) | 199.60 (2.99) | 192.23 (2.80) |
| usb_clkout | 60 | 136.30 (9.33) | 140.25 (9.54) | 139.98 (9.52) | 121.17 (8.41) |
| clock_ctrl | 25 | 83.40 (28.01) | 79.23 (27.38) | 76.14 (26.87) | 83.16 (27.98) |

All four seeds meet every clock, print no hold violation and were packed by ecppack (bitstreams
not committed). The shortest arrival at a register input is 0.41 to 0.64 ns on every clock of every
seed. Every seed uses 50,532 TRELLIS_COMB, 16,255 TRELLIS_FF, 1,774 TRELLIS_RAMW and 166 DP16KD,
against 47,869, 14,895, 1,678 and 166 at release 1.1.

Seed 1's transmit clock has 0.21 ns of slack. Its critical path is the flow control's Gray-to-binary
conversion of the write pointer in port 0 (`g_port[0].mac.flow.write_last` through six LUTs), spread
over columns 5 and 6 between rows 28 and 38:

```
Info:   clk-to-q  0.40  0.40 Source g_port[0].mac.flow.write_last_TRELLIS_FF_Q.Q
Info:    routing  0.84  1.23 Net g_port[0].mac.flow.write_last[10] (6,37) -> (6,29)
Info:    routing  1.01  3.99 Net g_port[0].mac.flow.write_last_LUT4_A_C_LUT4_D_Z[1] (5,37) -> (5,28)
Info: Max frequency for clock '$glbnet$clock_tx': 128.45 MHz (PASS at 125.00 MHz)
```

The path is not new; at release 1.1 the transmit clock closed at 160.64 to 190.08 MHz. Out of
context mac_port's transmit clock closes at 198.9 MHz.

## Crossings and the core gate

| Crossing | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|
| clock_ctrl into clock_core | 8.68 | 9.14 | 8.72 | 8.50 | 20.00 |
| usb_clkout into clock_ctrl | 7.20 | 7.88 | 8.68 | 7.43 | 16.67 |
| core gate enable into DCCA CE | 0.71 | 0.71 | 0.89 | 0.80 | 6.96, 6.96, 6.90, 6.70 |

Every other crossing is below its bound on every seed. The gate flop sits on X123/Y47/SLICEA.FF0
beside the DCCA on X123/Y46/RDCC0; core_free reaches the flop in 2.79 to 2.86 ns and the DCCA in
0.15 ns, which sets each seed's bound (Clock and reset plan, Core gate):

```
clocks.clock_core_free fall -> DCCA CE (core gate enable)      0.71      6.96  pass
  flop X123/Y47/SLICEA.FF0, DCCA X123/Y46/RDCC0, clocks.clock_core_free routed 2.79 ns to the flop and 0.15 ns to the DCCA, bound 10.00 - 0.40 - 2.64 ns, earliest CE change 3.18 ns after the edge at the DCCA
```

![placement of seed 1](2026-12-22-release-1.2-placement-seed1.png)

## The other checks

- CI: 7 of 7, 111 cases (98 of release 1.1 and the thirteen acceptance cases of the repairs).
- Ordering models: seven runs, the longest 2,152,904 states in 173 s; 19 planted bugs caught.
- Out of context, 12 of 12 rows: lanes 113.0, dictionary 72.6, allocator 76.1, parser 79.9,
  dispatcher 104.3, join 71.1, trace 157.1 and 95.9, MAC receive 173.7, transmit 198.9 and core
  81.6, SDRAM controller 173.0 MHz. The new cut_events unit is not in this run's table; it closes
  at 142.4 MHz on ctrl and 216.0 MHz on core (`make ooc OOC_UNITS=cut_events` on the working tree
  of 57d7d79 with the unit added to the table).
- Coverage 97.9%, 3,324 of 3,394 RTL lines over 111 cases.
- The synthesized netlist passes `lengths` with 79 model comparisons.
- Four-state: 56 signal groups known, the gate request, restart hold and cut-off event handshake
  among them.
- Full-length runs, 9 of 9, model-matched: 9.267 to 9.286 million strings a second, `nocase_mixed`
  at 9.274.
- Long cases `phy_reset_mid_frame` and `phy_reset_mid_read_data` in 92 and 95 s.

## Not run

The drifting run in its steady state (`make drift-run`) was not repeated. Random power-up states
are run by hand only (Verification, Core clock stops, resets and PAUSE state).
