# RX FIFO write stage: a release run after release 1.0

## What was run

The receive miss of release 1.0 (seed 4, rgmii0_rxc 118.43 MHz) and the 0.02 ns of seed 2 both
ran through the RX FIFO's SECDED encoder into the block RAM data input. We gave `ecc_ram` a
`WRITE_STAGE` parameter that registers the encoded word, address and enable before the block RAM
write, set it only in the RX FIFO, and moved the testbench's RX FIFO fault onto the store's own
write signals. The word still reaches the block RAM no later than the edge on which the commit
that covers it changes the committed pointer. Lint, the ecc_ram and MAC benches and all top-level
cases passed (72 and the listed miss). Then `make release` ran on a clean clone of that change
with an empty build folder, as for release 1.0.

## Results

| Check | Result |
|---|---|
| full-length runs, coverage (97.9%, 3,105 of 3,170 lines), four-state, netlist smoke test, Murphi models | pass |
| out of context | **fails**: mac_port reaches 165.15 MHz on rgmii_rxc against 167 (181.0 at release 1.0) |
| seeds | seeds 2 and 4 meet every clock; seed 3 misses rgmii0_rxc at 119.30 MHz; seed 1 had not finished routing after 55 minutes when the run was recorded and was not waited for |

The encoder left the receive worst path of the whole design: seed 2 went from 125.34 to 155.98
MHz on rgmii1_rxc and from 130.43 to 136.89 on rgmii0_rxc. Out of context, though, the worst
receive path of mac_port is now the RX FIFO's descriptor-room compare into the write enable of the
descriptor LUT RAM (6.05 ns, five LUT levels), which misses the unit target by 0.07 ns:

```
Info:  clk-to-q 0.40 0.40 Source fifo.descriptor_write_gray_TRELLIS_FF_Q_2.Q
Info:  routing  1.00 3.86 Net fifo.descriptor_accept (69,25) -> (70,30)
Info:  setup    0.27 6.05 Source fifo.descriptor_store.memory.0.5$DPRAM_COMB3.WRE
Info: 1.56 ns logic, 4.49 ns routing
```

The receive clock moved but did not settle. Seed 4 went from 118.43 to 143.68 MHz on rgmii0_rxc,
while seed 3 now misses it on a different path: RX_DV at the pins (12,48) to the FIFO-side
`stored_byte` at (86,50) and back into the descriptor logic at (30,51), 5.91 ns of routing in two
nets. The RX FIFO's block RAMs are placed 40 to 75 columns from the RGMII pins, and whichever
receive signal has to reach both ends sets the clock.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clock_core | not finished | 59.45 | 57.38 | 55.00 | 50 |
| clock_tx | not finished | 148.77 | 174.43 | 173.49 | 125 |
| clock_sdram | not finished | 112.37 | 110.34 | 112.88 | 100 |
| rgmii0_rxc | not finished | 136.89 | **119.30** | 143.68 | 125 |
| rgmii1_rxc | not finished | 155.98 | 156.52 | 144.70 | 125 |

## What it decided

A release needs every check to pass, so this change did not become the release, and the
repository stays at release 1.0 without it. The next receive change should keep the RX
FIFO's block RAMs near their MAC (a band like the dictionary's), register the descriptor room flag
as well as the codeword, and then go through a release run of its own.
