# Release 1.0: make release from a clean clone

## What was run

`make release` on a clean clone of commit 9562af0 with an empty HOME and an empty build folder
(`env -i PATH=... HOME=<empty> make release`). `scripts/release.sh` runs the checks in four lanes
pinned to 14 cores: synthesis and the four seeds; the model build, full-length runs and coverage;
the out-of-context table and CI; the Murphi models, the four-state run and the netlist smoke test.
It took 53 minutes.

```
check      pass seconds  key figure
ci         pass    1004  ci: 7 passed, 0 failed
model      pass     968
seeds      pass    2557  seed 1 pass, seed 2 pass, seed 3 pass, seed 4 FAIL
ooc        pass     520  ooc: 12 passed, 0 failed
coverage   pass     473  annotated sources in build/coverage/coverage/annotated, 0 cases failed
gate-sim   pass    1156  1 passed, 0 failed
four-state pass     101  55 passed, 0 failed
full-runs  pass     547  8 passed, 0 failed
release of commit 9562af041575: 8 passed, 0 failed
```

The seeds check passes when the committed seed 1 and at least one other meet every clock and all
four are reported.

## Seeds

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| clock_core | 52.05 | 53.66 | 57.52 | 57.42 | 50 |
| clock_tx | 159.87 | 176.06 | 167.31 | 154.92 | 125 |
| clock_sdram | 105.90 | 107.38 | 104.94 | 114.84 | 100 |
| rgmii0_rxc | 137.23 | 130.43 | 143.10 | **118.43** | 125 |
| rgmii1_rxc | 139.02 | 125.34 | 143.62 | 134.46 | 125 |
| usb_clkout | 141.86 | 118.67 | 118.09 | 124.75 | 60 |
| clock_ctrl | 74.29 | 69.46 | 78.90 | 86.12 | 25 |

Routed Fmax in MHz from `scripts/timing_summary.py`. Seeds 1, 2 and 3 meet every clock and pack
with ecppack (bitstreams not committed). No seed prints a hold violation. The shortest arrival at
a register input is 0.64 ns on the PLL clocks and 0.60 ns at the RGMII and bridge input cells (0.41
ns on rgmii1_rxc of seed 4); these are arrivals, not hold slacks (Clock and reset plan, Hold). The
worst crossing of each seed is ctrl into core, 8.44 to 9.43 ns against 20 ns, then the bridge
clock into ctrl, 7.30 to 8.59 ns against 16.67 ns. Every seed uses 46,487 TRELLIS_COMB, 14,605
TRELLIS_FF, 1,630 TRELLIS_RAMW and 166 DP16KD.

## What misses

Seed 4 misses rgmii0_rxc by 0.44 ns, and seed 2 meets rgmii1_rxc by 0.02 ns. Both worst paths run
from the RX FIFO's staging flops through the SECDED encoder (seven LUT levels) into the block RAM
data input:

```
Info:  clk-to-q 0.40 0.40 Source g_port[0].mac.fifo.staged_data_TRELLIS_FF_Q_33.Q
Info:  routing  1.39 4.08 Net g_port[0].mac.fifo.store.write_check_..._B[3] (46,65) -> (47,54)
Info:  routing  0.95 8.27 Net g_port[0].mac.fifo.store.write_check[7] (51,50) -> (51,46)
Info:  setup    0.18 8.44 Source g_port[0].mac.fifo.store.memory.0.3.DIA17
Info: 1.83 ns logic, 6.61 ns routing
```

Three changes went into the receive side since the eighth run (frame checks registered in FLUSH in
the ninth, the registered refuse and the header capture in the tenth), and each moved the worst
receive path, but the encoder remains. The next step is to register the check bits between the
encoder and the block RAM, one more write cycle inside the FIFO, which the commit already trails
by two cycles.

## The first release run

The first `make release`, on commit cec3172, failed two checks and was stopped: the full-length and
netlist testbenches did not build (`__Vfork_36__sync was not declared`), Verilator's fork-split bug
on the merged testbench, which the top-level build already avoided. The full-length build now turns
splitting off, and the netlist build splits only functions above 100,000 statements, because the
unsplit netlist evaluation did not compile within 15 minutes. CI, the models, coverage, the
four-state run and the out-of-context table had passed in that run.

## Placement (seed 1)

![placement](2026-12-21-release-placement-seed1.png)

Colours from left to right in the legend: MAC, parser, dispatcher, lanes, dictionary, allocator,
join, SDRAM, trace, other. The black rectangle is the dictionary block RAM band.
