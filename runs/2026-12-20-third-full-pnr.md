# Third place and route: registered dictionary requests

## What was run

Commit 089e1d3 (the dictionary with a registered request stage and the heap row as index bits
11-2, read latency 4), synthesized with `flow/synth.sh` and routed with `make pnr SEED=1`: static
placer, router1, seed 1, no allow-fail or allow-unconstrained option. Placement and routing took
34 min 50 s on one core. The MACs, SDRAM controller and host bridge are those of the second run.

## Cause and fix

The second run missed the core clock on the dictionary request side: the requester's registers
fed the rotating arbitration and the heap row (index div 20, CCU2C adder chains) straight into the
address of a heap block RAM, with 18.9 ns of routing. Each bank's read enable and row are now
flops loaded by the arbitration, so the block RAM address comes from a register the placer can put
beside it. Writes, the bucket clear and fault injection pass through the same stage. Because 5 and
1,024 are coprime, the row index bits 11-2 together with the bank 8 + 4 (q mod 5) + r names every
heap word once, and the adders are gone.

## Results

| Clock | Second run (2161533) | This run (089e1d3) | Target |
|---|---|---|---|
| clock_core | 43.35 | 59.65 | 50 |
| clock_tx | 92.11 | 94.32 | 125 |
| clock_sdram | 96.08 | 93.36 | 100 |
| rgmii0_rxc | 131.11 | 108.05 | 125 |
| rgmii1_rxc | 155.09 | 123.41 | 125 |
| usb_clkout | 208.25 | 185.70 | 60 |
| clock_ctrl | 85.25 | 78.78 | 25 |

Routed Fmax in MHz. Utilization: 45,493 TRELLIS_COMB, 13,314 TRELLIS_FF, 164 DP16KD, 0 MULT18X18D.

```
Info: Max frequency for clock                       'clock_core': 59.65 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clock_tx': 94.32 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clock_sdram': 93.36 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock '$glbnet$rgmii0_rxc$TRELLIS_IO_IN': 108.05 MHz (FAIL at 125.00 MHz)
```

## Worst paths after routing

| Clock | Path | Logic | Routing |
|---|---|---|---|
| clock_core | a code map block RAM of join engine 0 to its read logic, 45 columns away | 6.42 ns | 10.34 ns |
| clock_tx | the MAC transmitter's frame-done counter (CCU2C chain) | 3.59 ns | 7.02 ns |
| clock_sdram | from the request synchronizer of DMA read channel 0 through its handshake logic | 2.88 ns | 7.83 ns |
| rgmii0_rxc | MAC receive state into the stored_index adder | 3.04 ns | 6.22 ns |

The receive clocks passed in the second run with the same MAC, so their miss here is placement:
the larger dictionary band pushed the MAC receive logic away from its pins. Every path that misses
is still dominated by routing.

## What follows

- A floorplan that keeps each MAC, the SDRAM controller and each join engine's code maps with
  their own logic.
- The MAC transmit and receive counters and the SDRAM request synchronizers are registered
  closer to their consumers.
- No placement picture was drawn for this run, because it was routed without `--write`.
