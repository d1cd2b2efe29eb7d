# Fourth place and route: MAC, SDRAM and USB bridge pipelined

## What was run

The MAC, SDRAM and USB bridge work of commit 6d713bb (the transmitter's output stage, registered
result-buffer reads, per-group SDRAM refuse copies, USB bridge pins in their I/O-cell flops), taken
from its working tree before the commit and on top of commit 9fcd438, which has the dictionary of
the second run, so the core clock here says nothing
about the registered dictionary requests of the third run. Routed twice with `flow/pnr.sh`, static
placer, router1, seed 1, no allow-fail or allow-unconstrained option: once before the DMA read
channel's pop loop was broken (a), once after (b).

## Results

| Clock | Second run | Run a | Run b | Target |
|---|---|---|---|---|
| clock_core | 43.35 | 45.65 | 44.66 | 50 |
| clock_tx | 92.11 | 151.79 | 123.20 | 125 |
| clock_sdram | 96.08 | 97.04 | 110.58 | 100 |
| rgmii0_rxc | 131.11 | 167.76 | 155.84 | 125 |
| rgmii1_rxc | 155.09 | 159.44 | 135.96 | 125 |
| usb_clkout | 208.25 | 133.80 | 118.11 | 60 |
| clock_ctrl | 85.25 | 85.40 | 85.65 | 25 |

Routed Fmax in MHz from `scripts/timing_summary.py`. No hold violation was printed in either run.
Every crossing's worst routed path is under 9 ns against bounds of 8 to 20 ns (run a: 8.93 ns from
ctrl into core against 20 ns, 3.56 ns from rx0 into tx against 8 ns).

## Cause and fix

Run a met transmit with 26 MHz to spare and missed the SDRAM clock on the DMA read channel's pop
loop, the controller's pop feeding the read channel's slot logic back into the controller. The pop
now only enables flops, and `client_valid` is one gate of flops with an at-least-two-slots-free
rule. Run b then met the SDRAM clock at 110.6 MHz. Its transmit miss is a new path:

```
Info:   clk-to-q  0.40  0.40 Source clocks.sequencer.tx_reset.chain_TRELLIS_FF_DI.Q
Info:    routing  3.60  3.99 Net clocks.sequencer.tx_reset.chain_TRELLIS_FF_DI_Q (111,11) -> (49,35)
Info: 0.86 ns logic, 7.26 ns routing
```

The released tx reset leaves one synchronizer flop and reaches the asynchronous reset of every tx
flop of both MACs. The fix that follows is a released-reset copy per consumer group, placed by
its consumers.
