# Ninth place and route: active-high reset copies

## What was run

Commit a2d479e, which changes two things from the eighth run's commit fd37101:

- `reset_sync` ends in active-high copy flops. In the eighth run every active-low reset reached
  its flops through an inverter LUT, because the ECP5 flop mapping of Yosys has no inverter on the
  set/reset input. The copy stayed with the chain in the sequencer (column 113), the LUT went
  wherever the placer liked (column 24), and the two nets cost 7.4 ns on the transmit clock. In
  the synthesized netlist of a2d479e every domain reset's set/reset pins are driven by a copy flop
  directly, with no LUT between.
- The MAC receive side registers its FCS, length, control and PAUSE opcode checks in FLUSH, so
  the PAUSE decision that seed 4 of the eighth run carried from column 16 to 73 starts from flops.

`make seeds` in a build folder of that commit, static placer, router1, the dictionary block RAM
band, no allow-fail or allow-unconstrained option. The summary was made with the timing summary
script of a2d479e, because the later one needs the detailed timing report that this run did not
ask for.

## Results

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clock_core | 51.18 | 52.82 | 59.20 | 54.11 | 50 |
| clock_tx | 136.17 | 127.21 | 127.03 | 130.07 | 125 |
| clock_sdram | 115.42 | 116.54 | 119.22 | 121.52 | 100 |
| rgmii0_rxc | 138.64 | 125.16 | 144.93 | 129.79 | 125 |
| rgmii1_rxc | 143.84 | 134.01 | 134.77 | 152.77 | 125 |
| usb_clkout | 114.53 | 103.49 | 116.81 | 109.77 | 60 |
| clock_ctrl | 84.42 | 77.42 | 85.76 | 85.35 | 25 |

Every seed meets every clock, prints no hold violation and packs with ecppack. The worst crossing
is ctrl into core on every seed (8.46 to 8.57 ns against 20 ns). Utilization is 46,862
TRELLIS_COMB, 14,560 TRELLIS_FF, 1,694 TRELLIS_RAMW and 166 DP16KD.

## What is left thin

The margins on seeds 2 and 3 are small: transmit 0.13 and 0.14 ns, rgmii0_rxc 0.01 ns on seed 2.

| Seed | Clock | Path | Routing |
|---|---|---|---|
| 1, 3 | clock_tx | refuse synchronizer of side 6 or 7 (columns 87 to 111) into the MAC's transmit logic (columns 9 to 49) | 3.80 to 4.49 ns on one net |
| 2 | rgmii0_rxc | RX_DV at the pins (4,50), through `stored_byte` placed by the FIFO's block RAMs (58,62), back to the header flops (12,55) | 2.78 and 2.36 ns |

```
Info:  routing 4.49 4.88 Net g_port[1].mac.buffers.write_seen_LUT4_D_Z_LUT4_Z_B[1] (111,33) -> (49,71)
Info:  routing 2.78 4.31 Net g_port[0].mac.receive.header_slot_..._C[0] (13,50) -> (58,62)
Info:  routing 2.36 6.85 Net g_port[0].mac.pins.rx_valid_LUT4_C_Z[3] (58,62) -> (12,56)
```

## What it decided

The reset tree was the cause of the transmit misses, and the fix is kept. The next change
registers the refuse of sides 4 to 7 once inside each MAC (the acknowledge is taken from that copy,
so the sequence is unchanged) and captures the header with RX_DV in DATA alone, so that the
header flops no longer wait for the word-packing enable by the FIFO.

## Placement (seed 1)

![placement](2026-12-21-ninth-placement-seed1.png)

Colours from left to right in the legend: MAC, parser, dispatcher, lanes, dictionary, allocator,
join, SDRAM, trace, other. The black rectangle is the dictionary block RAM band.
