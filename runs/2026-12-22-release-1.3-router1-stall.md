# Release run of a0c4deb: router1 stalls on seeds 1 and 4

## What was run

`make release` on a clean clone of commit a0c4deb with an empty HOME and an empty build folder.
The commit holds the forward-only RX FIFO clears with their PLL-lock and button reset, and the
SDRAM controller that closes its rows and refreshes through a held reset (Design review, PR-12 and
PR-13). Nine of the ten checks passed; the seeds check failed.

```
check      pass seconds  key figure
ci         pass    1240  ci: 7 passed, 0 failed
seeds      FAIL    6006  seed 1 FAIL, seed 2 pass, seed 3 pass, seed 4 FAIL
ooc        pass    1271  ooc: 14 passed, 0 failed
coverage   pass     551  annotated sources in build/coverage/coverage/annotated, 0 cases failed
gate-sim   pass    1230  1 passed, 0 failed
four-state pass     133  56 passed, 0 failed
full-runs  pass     596  9 passed, 0 failed
long-cases pass     478  2 passed, 0 failed
release of commit a0c4debd158d: 9 passed, 1 failed
```

## Seeds

Seeds 2 and 3 routed with router1 in 939 and 885 s and met every clock with no hold violation:

| Clock | Target | Seed 2 | Seed 3 |
|---|---|---|---|
| clock_core | 50 | 60.33 (3.42) | 63.65 (4.29) |
| clock_tx | 125 | 172.24 (2.19) | 179.53 (2.43) |
| clock_sdram | 100 | 113.56 (1.19) | 110.60 (0.96) |
| rgmii0_rxc | 125 | 169.89 | 151.13 |
| rgmii1_rxc | 125 | 176.15 | 145.24 |

Router1 did not converge on seeds 1 and 4. After more than 4,000 s of routing seed 1 still had
about 10,500 arcs left, a figure that had stopped falling, and seed 4 about 150,000. `PNR_LIMIT`
stopped both at 6,000 s and the summary failed them for want of a report:

```
Info:     402000 |    86914     313255 |  351   649 |     10549|     130.86    4174.79|
build/pnr/seed1
  FAIL: no report.json
```

## Cause and fix

We ran router2 by hand on the same netlist, seeds and floorplan, with its congestion heatmaps.
The placer is deterministic: both runs of seed 1 printed the same placement estimates. Router2
routed seed 1 in 438 s with every clock met (core 50.52 MHz) and seed 4 in 579 s. Early in
routing the congestion of both seeds lay in rows 21 to 24, the dictionary block RAM row where
the eleventh run's stall lay, and around x 110 to 117 at row 45. `flow/pnr.sh` now stops router1 after
`ROUTER1_LIMIT` seconds (2,700, about three times its routing time on seeds 2 and 3) and runs the
seed again with router2 (commit e8a2748). `timing_summary.py` prints which router routed each seed.

Router2's seed 4 missed two clocks:

```
ERROR: Max frequency for clock                 '$glbnet$clock_tx': 119.88 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$rgmii0_rxc$TRELLIS_IO_IN': 119.01 MHz (FAIL at 125.00 MHz)
Info:   clk-to-q  0.40  0.40 Source g_port[0].mac.rx_clear_local_TRELLIS_FF_Q.Q
Info:    routing  3.55  3.94 Net g_port[0].mac.rx_clear_local (38,81) -> (5,45)
Info:    routing  0.66  5.72 Net g_port[0].mac.fifo.descriptor_accept (5,42) -> (6,41)
```

The receive path is new in a0c4deb. The commit gated the descriptor write with the rx clear,
which put the clear into the descriptor room flag. A frame never commits during an rx clear,
because the sequencer clears the rx side only after the MAC refuses, so commit dedb86c drops the
gate and asserts the condition in simulation. The transmit path runs from `next_word` through the
result buffer's LUT RAM, 5.58 ns of routing from (35,69) to (54,66). It is not new, and no change
was made for it.

Not checked: router2's seed 4 with the gate_route post-route step, and hold on the router2
seeds, because those hand runs left both out.
