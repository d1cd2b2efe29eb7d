tureen-proto floorplan
======================

The floorplan places the 96 block RAMs of the dictionary memory in the upper three block RAM rows
of the LFE5U-85F (y 22, 46 and 70), between x 13 and x 111, away from the PHY pins on the left and
the SDRAM and bridge pins on the right. Each port's four RX FIFO block RAMs sit in the block left
of that band in the row beside its pins, the MACs' reset copies and side synchronizers, a few
flops each, sit by their MACs, and the core gate's enable flop sits beside its DCCA. Every other
cell is placed by nextpnr without a region. We also tried regions for the logic of the MACs, the
SDRAM subsystem, the host bridge, the lanes and the allocator, and dropped them because they
lowered the SDRAM clock at placement on both seeds we ran, by more than the placer moves it on its
own (Results).


Device and pins
---------------

The figures below are read from the chip database through the nextpnr Python API and from the
Project Trellis I/O database (``iodb.json``, package ``CABGA554``). Tile x runs from 0 on the left
to 126 on the right and tile y from 0 at the top to 95 at the bottom.

- The 208 DP16KD sites lie in four rows at y 22, 46, 70 and 82. Each row holds 52 sites in pairs
  of columns between x 4 and x 120.
- Each slice tile holds 8 LUT4 and 8 flip-flops, 83,640 of each in the device.
- The design uses 47,023 TRELLIS_COMB, 14,549 TRELLIS_FF, 1,694 TRELLIS_RAMW and 166 DP16KD
  (nextpnr utilization of the eighth whole-design run, commit fd37101). The floorplan runs under
  Results placed an earlier netlist with 45,601 TRELLIS_COMB, 12,645 TRELLIS_FF, 1,630 TRELLIS_RAMW
  and 164 DP16KD.

.. list-table:: Pin groups in tile coordinates
   :header-rows: 1

   * - Interface
     - Side and bank
     - Tiles
   * - RGMII port 0
     - left, bank 7, 2.5 V
     - x 0, y 35 to 44
   * - RGMII port 1
     - left, bank 6, 2.5 V
     - x 0, y 47 to 56
   * - PHY management
     - left, bank 7, 2.5 V
     - x 0, y 20
   * - USB FIFO bridge
     - right, bank 2, 3.3 V
     - x 126, y 35 to 44
   * - SDRAM clock, command and address
     - right, bank 3, 3.3 V
     - x 126, y 53 to 92
   * - SDRAM data
     - right, banks 2 and 3, 3.3 V
     - x 126, y 11 to 89

The dictionary holds 8 bucket banks of 1,024 x 36 bits (two DP16KD each) and 20 heap banks of 1,024
x 72 bits (four DP16KD each), 96 DP16KD in all. Two full rows hold only 104 sites, so on this device
the dictionary covers about half of the block RAM sites wherever it goes. We give it the three upper
rows between x 13 and x 111, which hold 132 sites (73% used). The band leaves the columns next to
the pins on both sides to the MAC and SDRAM logic, and leaves row 82 and both ends of the other rows
(76 sites) to the other 70 block RAMs, those of the MACs, the join engines, the trace buffer and the
allocator. Two full rows would put the longest bank-to-bank distance at 140 tiles, and the band puts
it at 146, so the band does not shorten the address nets by itself.


Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0, y0 to x1, y1)
     - Cells
     - Reason
   * - ``dictionary_ram``
     - 13, 12 to 111, 80
     - every DP16KD under ``dictionary.`` (96 of 132 sites, 73%)
     - the upper three block RAM rows, clear of the columns next to the RGMII pins (x 0) and the
       SDRAM and bridge pins (x 126), so that the four lanes and the allocator can be placed
       among the banks and row 82 stays free for the other units' block RAMs
   * - ``rx_fifo_port0``, ``rx_fifo_port1``
     - 4, 46 to 10, 46 and 4, 70 to 10, 70
     - the four DP16KD of each port's RX FIFO (4 of 4 sites each)
     - the only four-site block left of the band in the rows next to the RGMII pins (port 0 at y 35
       to 44, port 1 at y 47 to 56), so the receive write path stays within about 25 tiles of its
       pins
   * - ``tx_reset_port0``, ``tx_reset_port1``, ``tx_reset_sides``
     - 2, 28 to 34, 62; 2, 50 to 34, 84; 2, 28 to 34, 84
     - the tx reset copy of each MAC and the copy for the tx side synchronizers
     - each copy drives the set/reset pins of about 210 flops of its MAC, and beside the reset
       chain (by the sequencer, x 107 to 115) that net crossed the device
   * - ``sides_port0``, ``sides_port1``
     - 2, 28 to 34, 62 and 2, 50 to 34, 84
     - the rx reset chain and copies of the port, and the refuse and clear synchronizers with
       their held flops of its rx and tx sides (sides 4 and 6, 5 and 7), named cell by cell
     - the synchronized refuse flag feeds the MAC's receive and transmit logic in the same clock,
       so the synchronizer belongs by the MAC. Only its input crosses the device, and that is a
       crossing with its own bound


How it is applied
-----------------

``flow/pnr.sh`` always runs nextpnr-ecp5 with ``--pre-place flow/floorplan.py``. The script reads
``constraints/floorplan.txt``, where each line gives a region name, its corners, the cell types
it takes (``all`` or a list such as ``DP16KD``) and one or more hierarchy prefixes. A ``*`` in a
prefix matches one generate index (``g_lane[*].probe.``). A prefix that ends in ``$`` must match the whole cell
name. The synchronizer regions need it, because synthesis names other flops after the nets of a
synchronizer (a flop whose clock enable is the refuse flag takes its name from it). The prefixes are instance paths of the
RTL, which synthesis keeps in the names of flip-flops, block RAMs and most LUTs, so the regions
carry over when the units inside change. A cell named by synthesis alone (``$abc$...``) takes the
region of the nets around it. The parts of one carry chain or LUT RAM always go to one region,
because nextpnr places them as one cluster.

A line ``bel CELL SITE`` fixes one cell to one site before placement. The core gate's enable flop
is fixed this way on X123/Y47/SLICEA.FF0, the tile below the DCCA. nextpnr places the DCCA on
X123/Y46/RDCC0 while packing, before the script runs, and CE is reached from row 46, which has no
slices. The flop is the only one on core_free, and every flop of a tile must share one clock, so
it can only go to a tile that no other flop uses. A region is not enough for it, because the static
placer's legaliser searches for a valid site without limit. With a three-tile region beside the
DCCA, seeds 1 and 2 had not left legalisation after 20 minutes. The fixed site is bound before the
placer runs, so the placer fills the tile around it. The flop's route into CE has to fit in the
low phase of core_free and is checked on every seed (clock and reset plan, Core gate).

The script stops nextpnr when a ``bel`` line lacks a field, when the cell or the site does not
exist, when their types differ, when the site is taken, and when the cell is not valid there. Each
of these but the taken site was seen on a small test design.

The script writes its table to ``floorplan.txt`` in the run folder (cells and sites per region)
and stops nextpnr with an error when the region file is missing or does not parse, when a region
matches no cell, or when a region holds more cells of a type than it has sites. Each of these
errors was seen on a small shift-register design with region files written for the purpose
(``TUREEN_FLOORPLAN`` names another region file): a prefix that matches nothing, a region of one
tile holding 504 LUTs, a corner that is not a number and a missing file. nextpnr exits with 125
in each case.

Note that the static placer of nextpnr 0.11.1 does not see regions in its analytic phase. It
applies them when it legalises a cell, by searching outwards from the cell's analytic position
for a free site inside the region, and in the annealing refinement that follows. Block RAMs are
legalised first and then held fixed while the logic converges, so a block RAM region steers the
logic around it. A logic region whose cells the analytic placement put elsewhere only moves those
cells to free sites near its edge. We took this from the placer's source code, and it is the
likely reason why the logic regions below did not help.


Results
-------

All runs place the netlist of ``make synth`` on the working tree of this change (45,601
TRELLIS_COMB), with the committed LPF, the static placer and no allow-fail or allow-unconstrained
option. Placement figures are nextpnr's estimates after placement, from runs with ``--no-route``.
The baseline is the same command without ``--pre-place``. The placement runs were::

   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/synth/tureen_top.json \
       --lpf constraints/tureen.lpf [--pre-place flow/floorplan.py] --placer static \
       --seed N [--threads 1] --no-route --write placed.json --report report.json --log pnr.log

with ``TUREEN_FLOORPLAN`` naming the region file of each floorplan tried, and the routed runs
were ``flow/pnr.sh build/synth/tureen_top.json OUTDIR SEED``.

Floorplans tried:

- **none**, no region (the same nextpnr command without ``--pre-place``).
- **banks**, each of the 28 dictionary banks on its own block RAM sites (rows 46, 22 and 70 from
  x 22 to 100, largest banks first) with the bank's logic in a box over its columns and 8 rows up
  and down, plus the unit regions below.
- **units**, regions for every cell of the MACs (x 1 to 34, y 24 to 50 and y 42 to 68), the host
  bridge (x 96 to 125, y 24 to 56), the SDRAM subsystem (x 92 to 125, y 44 to 94) and the
  dictionary, lanes and allocator (x 13 to 111, y 12 to 80). The SDRAM region left out the data
  pins of the upper byte lanes (y 11 to 43), which may account for part of its SDRAM loss.
- **band**, the committed floorplan above.
- **band and MAC RAM**, the band from x 26 and the eight MAC block RAMs in row 46 next to the
  RGMII pins (x 1 to 24, y 40 to 52).
- **no-op**, the dictionary block RAMs in a region that covers the whole device, to see what the
  script and the region machinery change on their own.

The banks floorplan never finished placement. With its block RAMs fixed on their sites, the
analytic placer held a LUT overlap of 22.9 to 23.2% from iteration 600 to 1,106, where the
baseline legalised at iteration 568, and we stopped it after 10 minutes.

.. list-table:: Fmax after placement, MHz (s1 and s2 are seeds 1 and 2)
   :header-rows: 1

   * - Clock
     - Target
     - none s1
     - none s2
     - units s1
     - units s2
     - band s1
     - band s2
     - band and MAC RAM s1
     - no-op s1
   * - clock_core
     - 50
     - 39.40
     - 34.51
     - 35.34
     - 39.53
     - 35.59
     - 37.04
     - 39.36
     - 35.02
   * - clock_tx
     - 125
     - 80.68
     - 77.66
     - 66.68
     - 65.33
     - 69.85
     - 64.86
     - 62.78
     - 71.72
   * - clock_sdram
     - 100
     - 81.59
     - 79.97
     - 71.19
     - 63.40
     - 85.48
     - 88.28
     - 83.83
     - 78.90
   * - rgmii0_rxc
     - 125
     - 114.92
     - 111.25
     - 81.09
     - 75.40
     - 90.16
     - 81.50
     - 77.95
     - 80.69
   * - rgmii1_rxc
     - 125
     - 99.01
     - 112.08
     - 71.08
     - 82.75
     - 77.21
     - 77.95
     - 70.16
     - 94.38
   * - usb_clkout
     - 60
     - 212.81
     - 251.32
     - 201.90
     - 212.81
     - 234.08
     - 188.01
     - 199.40
     - 212.49
   * - clock_ctrl
     - 25
     - 76.45
     - 92.28
     - 90.62
     - 85.48
     - 72.60
     - 88.68
     - 87.24
     - 66.93

The none, units and band runs on seed 1 and the none and units runs on seed 2 used nextpnr's
default thread count (up to eight threads in the static placer). The others ran with
``--threads 1``, as ``flow/pnr.sh`` now does.
The band on seed 2 was placed twice, once alone and once as the first half of the routed run,
with the same figures to the last digit.

What we read from the table:

- The core clock moves by 5 MHz between seeds without any region, and no floorplan moved it
  outside that spread.
- The unit regions cost 12 to 40 MHz on each MAC clock and 10 to 17 MHz on the SDRAM clock on both
  seeds, so we dropped them.
- The band gains 4 to 8 MHz on the SDRAM clock on both seeds, and the MAC clocks lose 11 to 34
  MHz. Moving the MAC block RAMs next to their pins did not win the MAC clocks back.
- The no-op region, which constrains nothing, moved the figures as far as the floorplans did
  (clock_core 39.40 to 35.02, rgmii0_rxc 114.92 to 80.69 on seed 1). The run also differs from
  the baseline in its thread count, and the static placer's result depends on both. Most of the
  differences above are therefore within what the placer does on its own, and two seeds cannot
  separate them from the effect of a region. Only the SDRAM trend (units lower, band higher, on
  both seeds) is larger than the no-op change on that clock.

We kept the band because its SDRAM gain held on both seeds and nothing it changed fell outside the
no-op spread. We dropped the unit regions because they lost on the SDRAM clock on both seeds, by
more than the no-op run moved it, and because a logic region cannot steer the analytic placement.

Two runs were routed, both with router1 through ``flow/pnr.sh``: the units floorplan on seed 1
(routing 1,341 s, before ``--threads 1`` was added to the script), and the committed band on seed 2 (``make pnr SEED=2``, placement 251 s of
annealing and routing 1,461 s).

.. list-table:: Routed Fmax, MHz
   :header-rows: 1

   * - Clock
     - Target
     - units, seed 1
     - band, seed 2
   * - clock_core
     - 50
     - 42.32
     - 44.17
   * - clock_tx
     - 125
     - 89.69
     - 88.58
   * - clock_sdram
     - 100
     - 71.29
     - 98.08
   * - rgmii0_rxc
     - 125
     - 129.82
     - 129.74
   * - rgmii1_rxc
     - 125
     - 114.78
     - 126.86
   * - usb_clkout
     - 60
     - 214.50
     - 219.64
   * - clock_ctrl
     - 25
     - 88.38
     - 88.35

Neither run reported a hold violation, and every crossing stays inside its bound (worst
clock_ctrl to clock_core, 8.68 and 9.09 ns against 20 ns). The worst paths are the same in both:

- clock_core, from ``dictionary.request_source`` through the arbitration into the address of a
  heap bank (bank 17 and bank 16), 4.39 and 4.10 ns of logic, 19.24 and 18.54 ns of routing.
  No region changes this path much, because its fan-out reaches all 20 heap banks and they span
  the band whatever their order.
- clock_tx, the MAC 0 transmit valid and buffer state, 7.6 and 9.6 ns of routing.
- clock_sdram, the room count of DMA read channel 0. In the units run its cells were spread over
  41 rows of the SDRAM region (10.89 ns of routing). With no SDRAM region the same path has 7.17 ns
  of routing and misses by 0.20 ns.

The two routed runs differ in seed as well as floorplan, so they do not measure the floorplan
alone.

The committed band has since been routed on four seeds in each of the seventh and eighth
whole-design runs (``runs/``). In the eighth, on the final RTL, the core clock reached 51.8 to
58.8 MHz and the SDRAM clock 108.5 to 120.8 MHz on every seed.


RX FIFO band and MAC-side regions
---------------------------------

Release 1.0 met the receive clocks on three seeds of four, with the worst receive paths running from
the pin side to the RX FIFO's block RAMs 40 to 75 columns away. The eleventh run
(runs/2026-12-21-eleventh-four-seeds.md) added the regions in three steps, each routed with
``flow/pnr.sh``:

- the RX FIFO block RAMs beside their pins and the tx reset copies by their MACs, with the release
  1.0 MAC: every clock met on seeds 3 and 4, receive 133.7 to 155.2 MHz, and the receive worst
  paths became the local encoder and the side 4 and 5 refuse synchronizers, which still sat by the
  sequencer;
- the synchronizer regions as well: seeds 1 and 2 at 154.2 to 173.9 MHz;
- the registered receive write path in the MAC as well: seeds 1 to 3 at 173.4 to 197.4 MHz receive
  and 171.2 to 182.7 MHz transmit. Seed 4 did not finish routing with router1, and router2 on the
  same placement put the congestion at the dictionary block RAM at x 64 of row 22, beside the die's
  centre columns.

The core clock stayed between 55.5 and 63.8 MHz and the SDRAM clock between 104.2 and 116.5 MHz
over these runs, inside the spread of the earlier runs. Unlike the logic regions tried before,
these regions hold only block RAMs and single flops whose loads sit around them.


What is not checked
-------------------

- Every comparison above rests on two seeds, and the seed-to-seed spread of the baseline is as
  large as most of the differences. Placement estimates also differ from routed figures by up to
  45 MHz on the receive clocks.
- No routed run without a floorplan was made, so the routed figures have no baseline of their
  own. The later four-seed runs all used the band.
- The per-bank floorplan was stopped before placement finished, so its timing is unknown.
