# Tenth place and route: MAC refuse copies

## What was run

Commit 424df9e, which adds to the ninth run's commit a2d479e a registered refuse in each MAC side
(sides 4 to 7, the acknowledge taken from the copy) and a header capture enabled by RX_DV in DATA
alone, off the word-packing enable. `make seeds` in a build folder of that commit, static placer,
router1, the dictionary band, no allow-fail or allow-unconstrained option. The figures come from
the timing summary script of a2d479e, because this run did not ask for the detailed timing
report.

## Results

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clock_core | 55.73 | 55.52 | not routed | 60.08 | 50 |
| clock_tx | 143.78 | 147.19 | not routed | 156.96 | 125 |
| clock_sdram | 118.25 | 112.10 | not routed | 113.62 | 100 |
| rgmii0_rxc | 153.40 | 142.82 | not routed | 143.47 | 125 |
| rgmii1_rxc | 144.53 | 138.81 | not routed | 140.29 | 125 |
| usb_clkout | 158.48 | 159.03 | not routed | 155.67 | 60 |
| clock_ctrl | 64.30 | 67.44 | not routed | 85.94 | 25 |

Seeds 1, 2 and 4 meet every clock with at least 0.80 ns of setup slack on the transmit and
receive clocks (the ninth run had 0.01 to 0.14 ns on seeds 2 and 3), print no hold violation and
pack. The worst crossing is ctrl into core, 8.23 to 8.90 ns against 20 ns. Utilization is 47,137
TRELLIS_COMB and 166 DP16KD.

Seed 3 did not finish routing. After 64 minutes router1 still had about 50,000 arcs to route and
took 170 to 700 s per thousand iterations with 250 to 450 overused wires, and the run was stopped
by hand. Its placement was not looked at further, because the release run that followed routes the
final RTL anyway.

## What is left

The transmit worst path of seeds 1 and 2 is now the tx reset copy itself, one flop driving the
set/reset pins of MAC 1's transmit flops across the device:

```
Info:  routing 6.27 6.67 Net clocks.sequencer.tx_reset.reset[1] (107,19) -> (20,73)
```

The copy stayed beside the chain, so the copy flop does not yet sit with its group, but the path
is one net with no logic and has 1.0 ns of slack. The receive worst paths are inside the RX FIFO's
SECDED encoder by its block RAMs.

## Placement (seed 1)

![placement](2026-12-21-tenth-placement-seed1.png)

Colours from left to right in the legend: MAC, parser, dispatcher, lanes, dictionary, allocator,
join, SDRAM, trace, other. The black rectangle is the dictionary block RAM band.
