# Eighth place and route: four seeds of the final RTL

## What was run

Commit fd37101, which adds to the seventh run's commit cb88798 the RX FIFO flush after a lost
clock (a Gray descriptor FIFO of its own, a core-side clear that takes the last synchronized
pointers) and the handling of uncorrectable RX FIFO words in the parser, dispatcher and allocator.
`make seeds SEEDS="1 2 3 4"` in a clean build folder of a checkout of that commit: static placer,
router1, the dictionary block RAM band, no allow-fail or allow-unconstrained option.

## Results

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clock_core | 58.81 | 57.65 | 54.55 | 51.78 | 50 |
| clock_tx | 120.76 | 124.73 | 129.65 | 135.61 | 125 |
| clock_sdram | 109.37 | 111.68 | 120.83 | 108.53 | 100 |
| rgmii0_rxc | 141.08 | 132.66 | 135.15 | 114.76 | 125 |
| rgmii1_rxc | 135.83 | 127.10 | 136.95 | 137.57 | 125 |
| usb_clkout | 145.62 | 146.52 | 130.04 | 145.10 | 60 |
| clock_ctrl | 87.34 | 85.13 | 71.92 | 67.25 | 25 |

Routed Fmax in MHz from `scripts/timing_summary.py`. No seed printed a hold violation. The worst
crossing of every seed is ctrl into core, 8.47 to 9.14 ns against 20 ns, then the bridge clock into
ctrl, 6.89 to 7.52 ns against 16.67 ns, and rx0 into tx, 3.48 to 3.73 ns against 8 ns. Every seed
uses 47,023 TRELLIS_COMB, 14,549 TRELLIS_FF, 1,694 TRELLIS_RAMW and 166 DP16KD, no multiplier.

Seed 3 met every clock, nextpnr finished normally, and ecppack packed its bitstream (not
committed).

## Worst paths that miss

| Seed | Clock | Path | Routing |
|---|---|---|---|
| 1 | clock_tx | tx reset synchronizer (113,20) to a LUT at (24,33) to (51,4) | 7.42 ns |
| 2 | clock_tx | tx reset synchronizer (115,31) to a LUT at (44,50) to (60,4) | 7.16 ns |
| 4 | rgmii0_rxc | MAC 0 receive, from the RX error pin logic at (16,32) into the FCS drop decision at (73,12) | 3.50 ns on one net |

```
Info:  routing 4.56 4.96 Net clocks.sequencer.tx_reset.chain_TRELLIS_FF_DI_1_Q (113,20) -> (24,33)
Info:  routing 2.86 7.99 Net clocks.sequencer.tx_reset.chain_TRELLIS_FF_DI_1_Q_LUT4_D_Z (24,33) -> (51,4)
Info: 0.86 ns logic, 7.42 ns routing
```

## What it decided

Seed 3 meets every clock. The core, SDRAM, bridge and control clocks are met on every seed.
Transmit is met on seeds 3 and 4 and misses on seeds 1 and 2 by 0.28 and 0.02 ns, both on the tx reset. The synchronizer sits with the
reset sequencer on the right of the device, and its output still passes a LUT on the way to the
per-group copies, so the copies do not begin beside the synchronizer as intended. The next step
is to find that LUT in the netlist and build the copies straight from the chain's flops. The
receive miss of seed 4 is MAC 0's receive logic spread over 57 columns. The MAC receive side alone
came down from 192.9 to 170.4 MHz out of context with the new RX FIFO, so the receive margin in
the whole design is thinner than in the seventh run.

## Placement (seed 1)

![placement](2026-12-21-eighth-placement-seed1.png)

Colours from left to right in the legend: MAC, parser, dispatcher, lanes, dictionary, allocator,
join, SDRAM, trace, other. The black rectangle is the dictionary block RAM band.
