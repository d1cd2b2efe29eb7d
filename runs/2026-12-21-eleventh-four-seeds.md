# Eleventh run: RX FIFO block RAMs by their pins and a registered receive write path

## What was run

Release 1.0 met the receive clocks on three seeds of four. Its worst receive paths ran from the
RX FIFO staging flops through the SECDED encoder into block RAMs 40 to 75 columns from the pins,
and an attempt that registered only the encoder output moved the miss to RX_DV reaching the
FIFO-side word packing (runs/2026-12-21-rx-fifo-write-stage.md). This time we changed the
structure in three steps and placed each:

1. **Band.** Each port's four RX FIFO block RAMs go to the four-site block left of the dictionary
   band in the row next to its pins (port 0 at x 4 to 10 of row 46, port 1 of row 70), and the tx
   reset copy of each MAC gets a region by its MAC (`reset_sync` now names each copy by index). MAC
   RTL as at release 1.0. Seeds 3 and 4, commit 634ed49.
2. **Synchronizers.** The rx reset chains and copies and the refuse and clear synchronizers of
   sides 4 to 7 get regions by their MACs, named cell by cell (a region prefix ending in `$`
   matches a whole name). MAC RTL as at release 1.0. Seeds 1 and 2, same netlist as step 1.
3. **Registered write path.** The encoder output, address and enable are registered ahead of the
   block RAM (`ecc_ram` `WRITE_STAGE`), the descriptor room flag is registered from the next write
   pointer, the word room flag compares with two registered full marks, and the word packing takes
   only flopped inputs. All four seeds with `make seeds` at commit 1a8adef, which also holds the
   host clock watchdog and the parser's cut-off queue.

Every run used `flow/pnr.sh` (static placer, router1, one thread) with no allow-fail or
allow-unconstrained option.

## Results

| Clock | Target | Step 1 s3 | Step 1 s4 | Step 2 s1 | Step 2 s2 | Step 3 s1 | Step 3 s2 | Step 3 s3 |
|---|---|---|---|---|---|---|---|---|
| clock_core | 50 | 63.82 | 62.14 | 61.44 | 60.66 | 55.53 | 61.15 | 57.15 |
| clock_tx | 125 | 182.12 | 156.69 | 177.27 | 151.45 | 171.23 | 172.98 | 182.65 |
| clock_sdram | 100 | 116.47 | 107.27 | 104.23 | 113.22 | 114.19 | 113.95 | 106.60 |
| rgmii0_rxc | 125 | 147.84 | 155.16 | 169.58 | 165.81 | 182.02 | 197.24 | 197.36 |
| rgmii1_rxc | 125 | 139.86 | 133.73 | 154.15 | 173.85 | 183.65 | 173.37 | 176.46 |
| usb_clkout | 60 | 134.66 | 138.54 | 133.46 | 133.17 | 178.92 | 181.72 | 192.01 |
| clock_ctrl | 25 | 85.46 | 81.68 | 86.32 | 81.41 | 81.58 | 80.32 | 85.19 |

Worst setup slack of step 3: receive 2.23 to 2.93 ns, transmit 2.16 to 2.53 ns, core 1.99 to 3.65
ns, SDRAM 0.62 to 1.24 ns. No seed printed a hold violation. The worst crossing is ctrl into core,
7.61 to 8.03 ns against 20. Utilization 47,296 TRELLIS_COMB, 14,793 TRELLIS_FF, 1,678 TRELLIS_RAMW
and 166 DP16KD.

After step 1 the receive worst paths were local to the band, the encoder between the staging
flops and the block RAM (seed 4, all within x 4 to 6 and y 69 to 72), and the side 4 and 5 refuse
synchronizers, which sat by the sequencer and reached the MAC over 4.1 to 4.4 ns of one net:

```
Info:    routing  4.44  4.83 Net clocks.sequencer.g_side[5].refuse_in.q_TRELLIS_FF_DI_Q[1] (99,50) -> (16,67)
```

Step 2 moved those synchronizers, and step 3 took the encoder off the critical path. In step 3 the
worst receive path of every seed is the packed word into the encoder and the codeword register, all
within the MAC's corner:

```
Info:   clk-to-q  0.40  0.40 Source g_port[0].mac.receive.word_data_TRELLIS_FF_Q_52.Q
Info:    routing  1.04  1.43 Net g_port[0].mac.word_in[60] (6,39) -> (6,42)
Info: 1.68 ns logic, 3.91 ns routing
```

The tx reset copy no longer appears in any tx worst path. The transmit worst paths are the MAC's own
transmit data and buffer state.

## Seed 4 of step 3 did not finish routing

Router1 on seed 4 had 49,261 arcs left after 5,855 s of routing, with single batches of 1,000 arcs
taking up to 586 s, and was stopped. We placed the same netlist with the same seed again and routed
it with router2 and `--router2-heatmap` to see where the congestion is. Router2 finished in about 20
minutes. Its congestion by coordinate, summed over 8 x 8 tile blocks, is highest from the first
iteration in the block at x 64 to 71, y 16 to 23, and the last tiles to clear (iterations 40 to 80)
are x 64 to 66, y 21 to 24. That is the dictionary's block RAM at x 64 of row 22, the last site
before the die's centre columns (x 65 to 68 hold no block RAM), with a second spot at x 104 to 120,
y 40 to 48 by the host bridge pins. Router2 met every clock there but the core (48.33 MHz), as it
has on other runs, so router1 stays the flow's router. The dictionary band is unchanged since
release 1.0, so the receive changes did not cause this; it is recorded with the release seeds.

## What was not checked

- Step 3 was placed before the poison flag, the corrected-count fixes, the write-pointer XOFF fill,
  the PAIRS fix and the collation compares were merged. The release run places the final commit.
- The router2 heatmap was read for seed 4 only.

## Placement (step 3, seed 1)

Block RAM regions and the MAC-side regions are drawn in black.

![placement](2026-12-21-eleventh-placement-seed1.png)
