# Sixth place and route: the new MAC, SDRAM and bridge with the registered dictionary

## What was run

Commit 36e073f (the registered dictionary, the MAC, SDRAM and USB bridge timing work of the fourth
run, and the floorplan band that keeps the dictionary's block RAMs in the top three block RAM
rows), with `make seeds SEEDS="1 2"`: static placer, router1, no allow-fail or allow-unconstrained
option. A third route of the same RTL plus per-group reset copies (commit bd36e76's tree before
its FIFO change, seed 1) was made beside it.

## Results

| Clock | Seed 1 | Seed 2 | Reset copies, seed 1 | Target |
|---|---|---|---|---|
| clock_core | 54.22 | 54.59 | 54.69 | 50 |
| clock_tx | 118.37 | 116.14 | 117.34 | 125 |
| clock_sdram | 110.35 | 116.66 | 108.72 | 100 |
| rgmii0_rxc | 137.04 | 137.65 | 122.84 | 125 |
| rgmii1_rxc | 131.46 | 147.62 | 140.10 | 125 |
| usb_clkout | 167.53 | 154.85 | 147.49 | 60 |
| clock_ctrl | 67.92 | 67.96 | 66.77 | 25 |

Routed Fmax in MHz from `scripts/timing_summary.py`. No hold violation was printed. The worst
crossing is ctrl into core, 9.00 ns against 20 ns.

## Causes and fixes

Every clock but transmit is met on both seeds. The transmit misses have three different worst
paths, all long wires inside one MAC's transmit logic:

| Run | Worst tx path | Routing | Fix |
|---|---|---|---|
| seed 1 | the tx reset synchronizer into every tx flop's reset, (105,8) to (11,75) | 7.59 ns | a kept reset copy per consumer group, released on the same edge |
| seed 2 | MAC 0's flow control, from the pause decision through a carry chain into the PAUSE request enable, (55,57) to (88,9) to (85,52) | 6.36 ns | the refresh timer's 22-bit end compare, the only carry chain on that enable, kept as a flag beside the timer |
| reset copies | MAC 1's pause decision into the pause event counter, (56,71) to (102,21) | 7.77 ns | event crossings count a registered copy of the event |

Seed 2's core path ran from the allocator through a LUT that it shares with the trace capture,
placed beside the trace buffer at (117,37), and back into the allocator. The trace capture now
registers every event at its input. All four fixes are in commit cb88798, routed in the seventh
run.
