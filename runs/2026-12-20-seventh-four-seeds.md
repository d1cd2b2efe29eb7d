# Seventh place and route: every clock met on three seeds

## What was run

Commit cb88798 (the sixth run's design with the per-group reset copies, the registered gray_fifo
full flag, the refresh-timer flag of the flow control, registered event counts and the trace
capture's input registers), with `make seeds SEEDS="1 2 3 4"`: one synthesis, four routes side by
side on one core each, static placer, router1, the dictionary block RAM band of the floorplan, no
allow-fail or allow-unconstrained option. Seeds 2 to 4 took about 45 minutes each and seed 1
about 55.

## Results

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clock_core | 52.80 | 52.85 | 52.07 | 58.94 | 50 |
| clock_tx | 121.52 | 131.27 | 125.42 | 137.21 | 125 |
| clock_sdram | 114.92 | 113.96 | 111.38 | 113.90 | 100 |
| rgmii0_rxc | 144.13 | 137.63 | 127.31 | 139.61 | 125 |
| rgmii1_rxc | 131.77 | 134.68 | 125.79 | 143.10 | 125 |
| usb_clkout | 153.75 | 151.93 | 147.34 | 178.09 | 60 |
| clock_ctrl | 66.93 | 70.14 | 63.92 | 86.98 | 25 |

Routed Fmax in MHz from `scripts/timing_summary.py`. nextpnr finished normally on seeds 2, 3 and 4,
which means every clock met its constraint, and it printed no hold violation on any seed. The worst
crossing of every seed is ctrl into core, 9.02 to 9.47 ns against 20 ns, then the bridge clock into
ctrl, 6.43 to 7.41 ns against 16.67 ns. Seed 4 used 46,812 TRELLIS_COMB, 14,490 TRELLIS_FF, 1,694
TRELLIS_RAMW and 166 DP16KD (two more than before for the allocator's heap mirror), no multiplier.
ecppack wrote a bitstream for each passing seed (not committed).

## Seed 1

Seed 1, the committed seed, misses transmit by 0.23 ns. Its worst path is still the tx reset:

```
Info:  routing 3.88 4.28 Net clocks.sequencer.tx_reset.chain_TRELLIS_FF_DI_Q (98,11) -> (43,44)
Info:  routing 3.49 7.94 Net clocks.sequencer.tx_reset.chain_TRELLIS_FF_DI_Q_LUT4_D_Z (43,44) -> (76,8)
Info: 0.86 ns logic, 7.37 ns routing
```

The synchronizer output still reaches a LUT 55 columns away before the copies, so the copies do not
yet start beside the synchronizer. Seeds 2 to 4 place the same netlist so that this path fits.

## Placement (seed 4)

![placement](2026-12-20-seventh-placement-seed4.png)

Colours from left to right in the legend: MAC, parser, dispatcher, lanes, dictionary, allocator,
join, SDRAM, trace, other. The black rectangle is the dictionary block RAM band. The dictionary
(red) holds the top of the band with the lanes (green) below it, the MACs (blue) sit on the left
near their pins, and the SDRAM (grey) and trace (olive) on the right near theirs.
