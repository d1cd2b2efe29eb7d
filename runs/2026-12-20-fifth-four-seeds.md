# Fifth place and route: four seeds of the registered dictionary

## What was run

Commit 03bec45 (the registered dictionary requests, the allocator's shorter same-string check, the
PHY management master and the trace cases; the MAC, SDRAM and USB bridge still as in the second
run), with `make seeds SEEDS="1 2 3 4"`: one synthesis, four routes side by side on one core each,
static placer, router1, no floorplan, no allow-fail or allow-unconstrained option. Each route took
about 40 minutes.

## Results

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clock_core | 61.60 | 60.82 | 59.97 | 51.63 | 50 |
| clock_tx | 100.39 | 100.53 | 97.45 | 90.69 | 125 |
| clock_sdram | 101.79 | 99.41 | 102.70 | 94.09 | 100 |
| rgmii0_rxc | 108.40 | 121.36 | 123.33 | 134.16 | 125 |
| rgmii1_rxc | 135.56 | 145.88 | 138.83 | 114.60 | 125 |
| usb_clkout | 212.77 | 223.76 | 204.33 | 198.81 | 60 |
| clock_ctrl | 84.81 | 80.10 | 89.65 | 83.12 | 25 |

Routed Fmax in MHz from `scripts/timing_summary.py`. No seed printed a hold violation. The worst
crossing of every seed is from ctrl into core, 7.98 to 8.83 ns against 20 ns. Seed 4 used 45,684
TRELLIS_COMB, 13,508 TRELLIS_FF, 1,630 TRELLIS_RAMW and 164 DP16KD.

## What it decided

The core clock is met on all four seeds, so the registered dictionary requests hold across
placements. Seed 4 has only 0.63 ns of setup slack. Its path starts at the allocator's state, forms
the allocator's dictionary request in logic, runs through the dictionary's arbitration into
`request_ready[4]` and back into the allocator's copy logic, with about 15 ns of routing over four
long hops:

```
Info:  routing 3.39  8.81 Net allocator.request_ready_..._D[1] (59,25) -> (27,59)
Info:  routing 2.28 13.24 Net allocator.request_ready_LUT4_Z_C[2] (26,59) -> (50,43)
Info:  routing 2.49 15.91 Net request_ready[4] (50,43) -> (66,16)
```

The lanes present their requests from flops, while the allocator's request is still formed from
its state in the same cycle. The transmit, SDRAM and receive misses are those of the old MAC and
SDRAM side, which the fourth run's changes address. The next run takes both.
