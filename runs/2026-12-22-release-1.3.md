# Release 1.3: commit e72e8a0

## What was run

`make release` on a clean clone of commit e72e8a0 with an empty HOME and an empty build folder, in
73 minutes on 14 cores, every check in one run. Against release 1.2 the release holds two repairs
(Design review, PR-12 and PR-13). The RX FIFO clears move pointers only forward, and a PLL-lock and
button reset zeroes the rx side with no rx edge. The SDRAM controller is reset by PLL lock alone and
closes its rows and refreshes through a held button or sdram reset. It also holds the router2
fallback of `flow/pnr.sh` and the new floorplan regions of the two `rx_power_reset` synchronizers.

```
check      pass seconds  key figure
ci         pass    1273  ci: 7 passed, 0 failed
model      pass    1005  make[1]: Leaving directory '/tmp/release_clone4'
model-bugs pass     535  CAUGHT commit_pipeline_mirror_floor_at_bump: invariant "mirror holds every entry in its ra
seeds      pass    2198  seed 1 pass, seed 2 pass, seed 3 pass, seed 4 pass
ooc        pass    1286  ooc: 14 passed, 0 failed
coverage   pass     636  annotated sources in build/coverage/coverage/annotated, 0 cases failed
gate-sim   pass    1275  1 passed, 0 failed
four-state pass     133  56 passed, 0 failed
full-runs  pass     780  9 passed, 0 failed
long-cases pass     436  2 passed, 0 failed
release of commit e72e8a07c335: 10 passed, 0 failed
```

Two runs came before this one. The run of a0c4deb stalled in router1 on seeds 1 and 4
(runs/2026-12-22-release-1.3-router1-stall.md), which gave the router2 fallback and commit
dedb86c. The run of dedb86c passed every seed but failed CI on a Verilator lint finding in a new
simulation assertion (SYNCASYNCNET, the assertion sampled the rx power reset). It was stopped
after its seeds, and e72e8a0 drops the guard. The netlists of dedb86c and e72e8a0 are the same,
and so are their four seeds' figures.

## Seeds

Router1 routed every seed in 819 to 1,412 s, so the router2 fallback was not used. Routed Fmax in
MHz, worst setup slack in ns in brackets:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 50 | 51.93 (0.74) | 60.28 (3.41) | 61.80 (3.82) | 55.58 (2.01) |
| clock_tx | 125 | 170.79 (2.14) | 145.58 (1.13) | 171.70 (2.18) | 171.82 (2.18) |
| clock_sdram | 100 | 114.80 (1.29) | 108.33 (0.77) | 113.95 (1.22) | 106.16 (0.58) |
| rgmii0_rxc | 125 | 182.32 (2.51) | 181.98 (2.51) | 183.79 (2.56) | 166.28 (1.99) |
| rgmii1_rxc | 125 | 176.65 (2.34) | 180.96 (2.47) | 176.30 (2.33) | 172.83 (2.21) |
| usb_clkout | 60 | 142.80 | 128.30 | 135.01 | 120.57 |
| clock_ctrl | 25 | 78.03 | 82.80 | 82.54 | 84.49 |

All four seeds meet every clock, print no hold violation and were packed by ecppack. The shortest
arrival at a register input is 0.41 to 0.64 ns. Every seed uses 50,554 TRELLIS_COMB, 16,268
TRELLIS_FF, 1,774 TRELLIS_RAMW and 166 DP16KD, against 50,532, 16,255, 1,774 and 166 at release
1.2.

Seed 1's core clock has 0.74 ns of slack. Its critical path starts at the restart hold
synchronizer and crosses the die three times through the job-start decision and the port 0 event
logic:

```
Info:   clk-to-q  0.40  0.40 Source cuts.restart_sync.chain_TRELLIS_FF_DI_Q_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:    routing  3.61  4.01 Net jobs.can_start_LUT4_Z_B[0] (98,52) -> (15,52)
Info:    routing  4.30  9.69 Net g_port[0].mac.pause_sync.chain_TRELLIS_FF_DI_Q_LUT4_D_Z[0] (15,50) -> (116,44)
Info:    routing  3.88  13.76 Net clocks.sequencer.g_watchdog[0].lost_sync.chain_TRELLIS_FF_DI_Q[3] (116,44) -> (18,44)
Info: 2.56 ns logic, 16.70 ns routing
```

The seed 1 transmit path of release 1.2 (0.21 ns) now closes at 170.79 MHz.

## Crossings and the core gate

| Crossing | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Bound |
|---|---|---|---|---|---|
| clock_ctrl into clock_core | 8.99 | 8.85 | 8.65 | 8.75 | 20.00 |
| usb_clkout into clock_ctrl | 7.53 | 8.11 | 8.18 | 8.53 | 16.67 |
| core gate enable into DCCA CE | 0.88 | 0.71 | 0.88 | 0.71 | 6.96, 6.73, 6.97, 6.81 |

Every other crossing is below its bound on every seed.

![placement of seed 1](2026-12-22-release-1.3-placement-seed1.png)

## The other checks

- CI: 7 of 7, 115 cases (the 111 of release 1.2 and the four acceptance cases of the repairs).
- Ordering models: seven runs, the longest 2,152,904 states in 258 s; 19 planted bugs caught.
- Out of context, 14 of 14 rows: lanes 113.0, dictionary 72.6, allocator 76.1, parser 79.9,
  dispatcher 104.3, join 71.1 (heap placer), trace 157.1 and 95.9, MAC receive 185.8, transmit
  194.1 and core 87.1, SDRAM controller 173.1, cut_events 142.4 on ctrl and 216.0 on core.
- Coverage 97.9%, 3,341 of 3,411 RTL lines over 115 cases.
- The synthesized netlist passes `lengths` with 79 model comparisons.
- Four-state: 56 signal groups known.
- Full-length runs, 9 of 9, model-matched: 9.267 to 9.286 million strings a second, `nocase_mixed`
  at 9.274.
- Long cases `phy_reset_mid_frame` and `phy_reset_mid_read_data` in 82 and 79 s.

## Not run

The drifting run in its steady state (`make drift-run`) was not repeated. Random power-up states
are run by hand only (Verification, RX FIFO pointers across a returning RX clock).
