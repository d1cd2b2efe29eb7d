# Release checks of commit 88a3c40

## What was run

`make release` on a clean clone of commit 88a3c40 with an empty HOME and an empty build folder,
the same command as for release 1.0, now with ten checks, in 62 minutes on 14 cores: the Murphi planted bugs (`model-bugs`)
and the cases too long for CI (`long-cases`) are new. The commit holds the receive changes of the
eleventh run, the host clock watchdog, the parser's cut-off queue, the poison flag, the
corrected-error and PAIRS fixes, the write-pointer XOFF fill, and the collation with trace class 6.

```
check      pass seconds  key figure
ci         pass    1236  ci: 7 passed, 0 failed
model      pass    1002  make[1]: Leaving directory '/var/cache/tureen-build/rel_clone'
model-bugs pass     558  CAUGHT commit_pipeline_mirror_floor_at_bump: invariant "mirror holds every entry in its ra
seeds      pass    2206  seed 1 pass, seed 2 pass, seed 3 pass, seed 4 pass
ooc        FAIL    2474  ooc: 11 passed, 1 failed
coverage   pass     613  annotated sources in build/coverage/coverage/annotated, 0 cases failed
gate-sim   pass    1248  1 passed, 0 failed
four-state pass     123  55 passed, 0 failed
full-runs  pass     748  8 passed, 0 failed
long-cases FAIL     417  0 passed, 1 failed
release of commit 88a3c40526d5: 8 passed, 2 failed
```

## Seeds

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clock_core | 50 | 58.02 | 57.17 | 57.83 | 56.73 |
| clock_tx | 125 | 180.77 | 190.08 | 185.46 | 160.64 |
| clock_sdram | 100 | 110.17 | 112.54 | 124.77 | 115.81 |
| rgmii0_rxc | 125 | 191.13 | 187.41 | 202.88 | 195.58 |
| rgmii1_rxc | 125 | 200.36 | 198.65 | 196.93 | 192.75 |
| usb_clkout | 60 | 140.23 | 121.55 | 139.00 | 130.12 |
| clock_ctrl | 25 | 83.72 | 83.58 | 83.20 | 82.45 |

Worst setup slack: receive 2.66 to 3.07 ns, transmit 1.78 to 2.74 ns, core 2.37 to 2.77 ns, SDRAM
0.92 to 1.98 ns. No seed printed a hold violation, and the shortest arrival at a register input is
0.41 ns (at block RAM address and enable inputs and one ctrl flop) to 0.64 ns on every clock. Every crossing is inside
its bound, the worst usb_clkout into ctrl at 8.13 to 9.01 ns against 16.67 and ctrl into core at
7.52 to 8.43 ns against 20. Utilization 47,869 TRELLIS_COMB, 14,895 TRELLIS_FF, 1,678 TRELLIS_RAMW
and 166 DP16KD. ecppack packed all four seeds.

Against release 1.0 the receive clocks went from 118.43 to 143.62 MHz to 187.41 to 202.88 MHz, and
the transmit clock from 159.87 to 176.06 MHz to 160.64 to 190.08 MHz. The receive worst paths are
now local to each MAC's corner, for example on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source g_port[0].mac.fifo.descriptor_write_TRELLIS_FF_Q.Q
Info:    routing  0.85  1.24 Net g_port[0].mac.fifo.descriptor_write[0] (5,55) -> (6,56)
Info: 1.93 ns logic, 3.30 ns routing
```

The core worst path of seed 1 runs from the dispatcher's load register into a lane (4.62 ns logic,
12.61 ns routing).

## The two failed checks

**ooc.** The join engine's placement stalled nextpnr's static placer at a block RAM overlap of
25.0%, the same stall seen on an earlier join netlist, until the 2,400 s limit of `make ooc`
stopped it. Its row failed with no report, and the eleven others passed. The same netlist placed
with `--seed 2` (72.64 MHz), `--seed 3` (75.71 MHz) and the heap placer (71.11 MHz). Fix, commit
7116c21: `flow/ooc.sh` stops a static run after 1,200 s and places the unit again with the heap
placer, and `make ooc` prints which units were placed that way. `make ooc` on a clean clone of 7116c21 with an empty HOME: 12 of 12 rows pass, the join engine placed with the heap placer at 71.1 MHz after 1,200 s of static placement; the other figures are probe_lane 113.0, dict_memory 72.6, insert_allocator 76.1, column_parser 78.9, dispatcher 104.3, trace_capture 157.1 and 95.9, mac_port receive 185.6, transmit 194.2 and core 97.7, sdram_controller 178.8 MHz.

**long-cases.** The long cases built the top-level testbench in `build/tb/top` while CI built it
there in another lane, and the build stopped on a missing dependency file
(`Vtb_top_vm_classes_0.d`). CI's own build passed. Fix, commit 369402f: `make long-cases` builds in
`build/long`. `make long-cases` on a clean clone of 369402f with an empty HOME: both cases pass (`phy_reset_mid_frame` and `phy_reset_mid_read_data`, 58 s each, 2 passed, 0 failed).

Both fixes change only the flow. The RTL, the LPF and the floorplan of 7116c21 and 369402f are those
of 88a3c40.

## Long drifting run

`make drift-run` ran on commit e36aaea, whose RTL is that of 88a3c40 without the collation compares
of the lanes and the allocator: 1,050,000 rows a port in 4,747 s, model matched in 2,101,258
comparisons, sustained 9.275 million strings a second, one PAUSE from port 0 (first XOFF at
15,760.1 us), no drop, largest lead 244 rows on port 0.

## Not checked

- The seeds, full-length runs, coverage, netlist and four-state runs were not repeated on the
  flow-only commits after 88a3c40.
- The drifting run predates the collation compares.

## Placement (seed 1)

![placement](2026-12-21-checks-88a3c40-placement-seed1.png)
