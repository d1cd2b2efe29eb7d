# Drifting run of 1,050,000 rows a port, before and after the write pointer's fill

## What was run

The 1,050,000-row drifting case (`drifting_clocks`, partner 0 at +100 ppm and partner 1 at
-100 ppm) was run to its end twice, on one core each. The first run used the RTL of commit c9127a1,
with XOFF at 448 words on the committed pointer's fill, and a full-length testbench with a trace
monitor that was kept out of the repository. The second was `make drift-run` on the working tree
with the fill taken from the write pointer and XOFF at 640 words.

## Cause of the early PAUSE

Both runs sent their first PAUSE from port 0 at 15.76 ms. The clock offsets had given port 0 14.5
rows of lead by then, but port 0's strings had been shorter than port 1's, and the lead at XOFF
was 185 rows. Over the 60 us before it the core dispatched about 7.4 million rows a second, port 0's
rows stayed in its FIFO behind port 1's, and port 0's backlog grew from 85 to 175 rows of whole
frames. The monitor's lines at the XOFF of each run:

```
TRACE XOFF p0 15756.676 us | fill0 582 (commit 582 write 582) ... F0 179 W0 107 ... lead 185.2
FLOW port 0 XOFF at 15761.3 us: fill 640 words, rows received 72379 and 72182, dispatched 72204 and 72163, committed 72153 and 72152
```

The earlier reading, that the core's own backlog and a lead of a few rows reach XOFF, missed the
lead that the string lengths give. `tb/top/release/case_lead.py` now computes it from the case, and
the drifting targets of `run_full.sh` are judged on it.

## Results

| XOFF and fill | Simulated | Wall time | First PAUSE | Our PAUSE frames | Partner held | Dropped | Sustained | Model comparisons |
|---|---|---|---|---|---|---|---|---|
| 448 words, committed pointer | 251.64 ms | 4,802 s | 15.76 ms | 4 and 0 | 2,686 byte times | 0 and 0 | 9.275 million/s | 2,101,258, all matched |
| 640 words, write pointer | 251.32 ms | 4,944 s | 15.76 ms | 1 and 0 | 1,867 byte times | 0 and 0 | 9.275 million/s | 2,101,258, all matched |

```
PASS drifting_clocks: 1050000 rows a port, 251319.0 us simulated in 4944 s, sustained 9.275, before the heap seal 9.253 million a second, model matched
    RATE our PAUSE frames 1 and 0, partners held 1867 and 0 byte times
    largest lead 244 rows on port 0 and 20 on port 1
```

At 448 words port 0 paused again at 18.87, 46.91 and 50.02 ms. Every millisecond from the second to
the 226th committed 9.14 to 9.38 million strings a second before the change and 9.17 to 9.38 after.

## What it decided and what was not run

The run now ends with a verdict and passes, so `make drift-run` is a check of its own. It takes
about 82 minutes of simulation, and the whole target with its build and the model about 88 minutes,
so it is not in `scripts/release.sh`. The first PAUSE did not move with the change, because the
core's backlog in that frame carried the fill past both thresholds. The case never reaches the
steady state in which the clock offsets alone make port 0 pause (about 1.3 million rows a port),
and no run that long was made. The XON line of the testbench was reworded after the second run.
