Unit timing
===========

Every unit of the core clock is placed and routed alone, out of context, at 67 MHz. That is the
core's 50 MHz with a third added, which a unit needs to keep its target once it is placed among
the others, with long routes to its neighbours. The units on other clocks get the same third over
their own clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Runs at
     - Out-of-context target
   * - core
     - 50 MHz
     - 67 MHz
   * - RGMII receive and transmit
     - 125 MHz
     - 167 MHz
   * - SDRAM
     - 100 MHz
     - 133 MHz
   * - control (trace readout)
     - 25 MHz
     - 33.3 MHz


Flow
----

``flow/ooc.sh TOP OUTDIR [MHZ]`` runs one unit:

- Yosys reads every RTL file with ``read_slang`` and ``TOP`` as the top, runs
  ``synth_ecp5 -nowidelut -nodsp`` and writes the cell statistics. Each unit output becomes a
  port of the netlist, so Yosys removes no logic that the whole design keeps. ``syn_useioff`` is
  cleared, because there is no I/O cell to take a flop out of context.
- Before synthesis, ``techmap`` with ``flow/ooc_pin_cells.v`` replaces the RGMII pin cells, which
  nextpnr can pack only beside a pad. ``DELAYG`` becomes a wire. ``IDDRX1F`` becomes two
  rising-edge flops on ``SCLK``, because both halves leave the real cell on that edge, and
  ``ODDRX1F`` becomes two rising-edge flops whose XOR drives the pin. Both pairs are kept so
  that Yosys does not merge them. The map is used only here, never by ``flow/synth.sh``.
- nextpnr-ecp5 places and routes it with ``--85k --package CABGA554 --speed 8 --out-of-context
  --placer static`` and router1. Every clock gets ``--freq MHZ``, except for a unit that has its
  own ``constraints/ooc/TOP.lpf``. That file may hold only ``FREQUENCY PORT`` lines, which the
  script turns into a pre-pack script of ``ctx.addClock`` calls. nextpnr cannot take the LPF itself,
  because it then wants every port located. Any other line stops the run.
- The results of an earlier run in ``OUTDIR`` are deleted first.

``make ooc`` runs the units of ``OOC_UNITS`` side by side, ``OOC_JOBS`` at a time (3 by default),
at 67 MHz. It then prints one table with ``scripts/ooc_table.py`` and fails if any row fails. The
script holds the target of every clock of every unit. A row passes only when all of the following
hold:

- the unit has targets in the script
- ``report.json`` is present and readable, and ``utilization.txt`` gives a LUT4 count
- the clock is in the report, with a constraint no lower than its target and a routed Fmax no
  lower than its target
- ``mac_port`` and ``sdram_controller`` have their LPF in ``constraints/ooc``

A clock in the report that has no target fails as well. Where ``report.json`` is missing, the
routed Fmax is read from the log after routing to show the figure, and the row still fails. LUT4
comes from the Yosys statistics, FF and DP16KD from the nextpnr report.


Results
-------

``make ooc`` from commit fd37101, three units at a time, while four whole-design routes ran
beside it. It prints ``ooc: 12 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Target (MHz)
     - Fmax (MHz)
     - Result
     - LUT4
     - FF
     - DP16KD
   * - probe_lane
     - clock
     - 67
     - 114.8
     - pass
     - 1,201
     - 464
     - 0
   * - dict_memory
     - clock
     - 67
     - 76.2
     - pass
     - 8,039
     - 2,717
     - 96
   * - insert_allocator
     - clock
     - 67
     - 76.5
     - pass
     - 7,711
     - 2,242
     - 6
   * - column_parser
     - clock
     - 67
     - 79.8
     - pass
     - 1,288
     - 508
     - 0
   * - dispatcher
     - clock
     - 67
     - 103.7
     - pass
     - 257
     - 280
     - 0
   * - join_engine
     - clock
     - 67
     - 74.4
     - pass
     - 865
     - 351
     - 24
   * - trace_capture
     - clock_core
     - 67
     - 156.4
     - pass
     - 955
     - 983
     - 8
   * - trace_capture
     - clock_ctrl
     - 33.3
     - 95.4
     - pass
     - 955
     - 983
     - 8
   * - mac_port
     - rgmii_rxc
     - 167
     - 170.4
     - pass
     - 2,157
     - 1,252
     - 4
   * - mac_port
     - tx_clock
     - 167
     - 193.3
     - pass
     - 2,157
     - 1,252
     - 4
   * - mac_port
     - core_clock
     - 67
     - 97.5
     - pass
     - 2,157
     - 1,252
     - 4
   * - sdram_controller
     - clock
     - 133
     - 178.8
     - pass
     - 493
     - 511
     - 0

The script ends with ``ooc: 12 passed, 0 failed``. The MAC and the SDRAM controller run on their
LPFs in ``constraints/ooc``. ``tx90_clock`` of the MAC drives only the ``ODDRX1F`` that forwards
the transmit clock. Its flops have constant inputs and are removed, so the clock has no register
path inside the unit and no row. Its timing is in the I/O timing budget.

Release 1.0 and release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ooc`` ran on a clean clone of release 1.0 (commit 9562af0), three units at a time at the
lowest priority beside the release 1.1 run, and inside the release 1.1 run on commit 7660874
(runs/2026-12-21-release-1.1.md). Both printed ``ooc: 12 passed, 0 failed``. The release 1.1 rows
are those of ``make ooc`` on a clean clone of 7116c21, whose RTL is the same, figure for figure.
Growth is that of the Yosys LUT4 count and of the flip-flops in the nextpnr report.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Fmax 1.0 (MHz)
     - Fmax 1.1 (MHz)
     - LUT4 1.0
     - LUT4 1.1
     - LUT4 growth
     - FF 1.0
     - FF 1.1
     - FF growth
   * - probe_lane
     - clock
     - 114.8
     - 113.0
     - 1,201
     - 1,301
     - +8.3%
     - 464
     - 470
     - +1.3%
   * - dict_memory
     - clock
     - 76.2
     - 72.6
     - 8,039
     - 8,124
     - +1.1%
     - 2,717
     - 2,717
     - 0
   * - insert_allocator
     - clock
     - 77.5
     - 76.1
     - 7,738
     - 7,832
     - +1.2%
     - 2,275
     - 2,291
     - +0.7%
   * - column_parser
     - clock
     - 77.7
     - 78.9
     - 1,313
     - 1,425
     - +8.5%
     - 525
     - 562
     - +7.0%
   * - dispatcher
     - clock
     - 103.7
     - 104.3
     - 257
     - 258
     - +0.4%
     - 280
     - 281
     - +0.4%
   * - join_engine
     - clock
     - 74.4
     - 71.1 (heap placer)
     - 865
     - 883
     - +2.1%
     - 351
     - 352
     - +0.3%
   * - trace_capture
     - clock_core, clock_ctrl
     - 167.1, 95.9
     - 157.1, 95.9
     - 955
     - 1,043
     - +9.2%
     - 983
     - 1,061
     - +7.9%
   * - mac_port
     - rgmii_rxc, tx_clock, core_clock
     - 181.0, 186.9, 95.0
     - 185.6, 194.2, 97.7
     - 2,148
     - 2,192
     - +2.0%
     - 1,259
     - 1,325
     - +5.2%
   * - sdram_controller
     - clock
     - 178.8
     - 178.8
     - 493
     - 493
     - 0
     - 511
     - 511
     - 0

Every row keeps its third. The DP16KD counts did not change (0, 96, 6, 0, 0, 24, 8, 4 and 0). The
growth is that of everything between the two releases, not of the collation alone:

- probe_lane, +8.3%: the collation (the fold in front of the CRC trees and the folded compare).
  Measured alone it added 8.0% (Collation in the lanes and the allocator, below).
- insert_allocator, +1.2%: the collation in the walk, the copies, the mirror and the same-string
  check, the folded-hit output, and the corrected-error count of two inputs.
- trace_capture, +9.2%: trace class 6, its event register, payload match and wider record
  select (Growth for the collation, below).
- column_parser, +8.5% LUT4 and +7.0% FF: the cut-off queue and the poison flag, not the
  collation.
- mac_port, +2.0% LUT4 and +5.2% FF: the registered receive write path and the room flags, not
  the collation.
- join_engine, +2.1%: the pairs counted at frame commit and the two-bit corrected output.
- dict_memory, +1.1% LUT4 with its RTL unchanged but for a new field of the lane result type.

The dictionary memory moved from 76.2 to 72.6 MHz by placement, with the same logic. The join
engine stalled the static placer (Join engine below) in the release 1.1 run and was placed with
the heap placer. Release 1.0's status table gave the trace unit 156.4 and 95.4 MHz, the figures
of the Results table above, where the run of 9562af0 here gives 167.1 and 95.9 MHz; every other
row of that status table is repeated here figure for figure.

Since the first table of this note (commit 5a64ba5) the allocator gained its heap mirror (76.4
MHz then, 76.5 now, 6 block RAMs), the parser its uncorrectable-word handling (81.9 to 79.8 MHz),
and the dictionary its registered request stage (80.3 to 76.2 MHz). The receive side of the MAC
came down from 192.9 to 170.4 MHz with the new RX FIFO flush, still above its target. Each figure
is one placement, and the same netlist has moved by up to 3 MHz between runs.


Release 1.2
~~~~~~~~~~~

``make ooc`` inside the release 1.2 run on commit 57d7d79 (runs/2026-12-22-release-1.2.md) printed
``ooc: 12 passed, 0 failed``. Three units changed since release 1.1, and one is new. The other rows
are those of release 1.1 figure for figure, the join engine again placed with the heap placer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Fmax 1.1 (MHz)
     - Fmax 1.2 (MHz)
     - LUT4 1.1
     - LUT4 1.2
     - FF 1.1
     - FF 1.2
   * - column_parser
     - clock
     - 78.9
     - 79.9
     - 1,425
     - 1,423
     - 562
     - 550
   * - mac_port
     - rgmii_rxc, tx_clock, core_clock
     - 185.6, 194.2, 97.7
     - 173.7, 198.9, 81.6
     - 2,192
     - 2,833
     - 1,325
     - 1,910
   * - sdram_controller
     - clock
     - 178.8
     - 173.0
     - 493
     - 507
     - 511
     - 512
   * - cut_events
     - ctrl_clock, core_clock
     - new
     - 142.4, 216.0
     - new
     - 577
     - new
     - 210

- mac_port, +29% LUT4 and +44% FF: the 32-bit drop and PAUSE counts of its four event crossings,
  the flow-control reset copy and the late transmit refuse.
- column_parser: the edge detects and the frame count went, the event intake and its point
  arithmetic came.
- sdram_controller: the warm restart and its first-initialization flag.
- cut_events targets 33.3 MHz on ctrl and 67 MHz on core. It is not in the release run's table
  and was placed alone with ``make ooc OOC_UNITS=cut_events`` on the working tree of 57d7d79 with
  the unit added to the table, which the next release runs with the others. Besides its 577 LUT4
  it holds the two 256-entry event FIFOs in 96 LUT RAM cells.

MAC receive side
~~~~~~~~~~~~~~~~

With the previous ``gray_fifo``, the worst receive path of the MAC out of context was one of two
paths of ``rx_frame_fifo``, depending on placement:

- the full flag of the descriptor ``gray_fifo``, a compare of the write pointer with the
  synchronized read pointer, through the write accept into the LUT RAM write enable;
- the SECDED encoder of ``ecc_ram`` into the block RAM data input.

The full flag is now a register. It compares the next write pointer with the read pointer that
is synchronized now, so it may stay set one cycle after a slot frees, but it is never clear while
the FIFO is full. The capacity is unchanged, and the write enable is one gate after a flop. A
writer that keeps the FIFO full can lose one cycle after each read, which matters only while the
far side is slower. The MAC, SDRAM and library testbenches and the top-level cases pass with it.
The encoder path is unchanged (see the weaknesses below). Runs of ``flow/ooc.sh mac_port`` with the
map above, the first on the previous ``gray_fifo``:

.. list-table::
   :header-rows: 1

   * - gray_fifo
     - rgmii_rxc (MHz)
     - Worst receive path
   * - comparing full flag
     - 166.2 (FAIL)
     - encoder into block RAM data, 1.65 ns logic, 4.36 ns routing
   * - registered full flag
     - 192.9
     - encoder into block RAM data, 1.47 ns logic, 3.71 ns routing

In an earlier run of the comparing flag, with the DDR output pair not yet kept, the worst receive
path was the full flag into the LUT RAM write enable (1.56 ns logic, 3.95 ns routing, 181.3 MHz).
Between runs the encoder path moved by 0.8 ns with placement alone, so the 167 MHz target for the
receive side rests on that path.

The RX FIFO now writes through the write stage of ``ecc_ram`` (parameter ``WRITE_STAGE``), which
registers the codeword, address and enable after the encoder. The other receive paths were
shortened with it:

- the word packing in ``mac_receive`` runs a cycle behind the byte stream and takes its inputs
  from flops, so RX_DV and the receive data reach only the pin-side logic;
- the descriptor room flag and the word room flag are registered from the next write pointer;
- the start of a frame reaches the write pointer from a flop (``frame_begin``), and the rx clear
  is copied in ``mac_port``.

A first version of the word room flag subtracted the read pointer from the selected next write
pointer, and that path became the worst of the receive clock. The flag now compares the write
pointer with two full marks registered from the read pointer, which is enough because the fill
never exceeds 1,024 words. Runs of ``flow/ooc.sh mac_port``, all on the LPF above (the Results
table predates them):

.. list-table::
   :header-rows: 1

   * - RTL
     - rgmii_rxc (MHz)
     - tx_clock (MHz)
     - core_clock (MHz)
     - Worst receive path
   * - staged word, encoder into block RAM
     - 181.0
     - 186.9
     - 95.0
     - staged word through the encoder into block RAM data, 1.65 ns logic, 3.87 ns routing
   * - write stage, room flag from a subtract
     - 170.5
     - 195.8
     - 97.0
     - write pointer through the next-pointer select and a subtract into the room flag, 2.49 ns
       logic, 3.37 ns routing
   * - write stage, room flag from full marks
     - 203.9
     - 181.5
     - 96.5
     - packed word through the encoder into the codeword register, 1.29 ns logic, 3.61 ns routing

The transmit and core logic did not change, so their figures moved by placement alone.


Join engine
~~~~~~~~~~~

The join engine counts a frame's pairs when it commits the frame, which adds a seven-bit AND on
``tx_commit`` and takes nothing from the critical path. Its worst path is still a code map's block
RAM through the SECDED decode into ``build_c_empty`` (5.88 ns logic, 7.05 ns routing).

The RTL just before that change, which already had the write stage in ``ecc_ram``, gave no
figure. nextpnr's static placer held the block RAM overlap at 25.0% for about 21,000 iterations
on seed 1 and at 37.5% for 6,500 on seed 2, and both runs were stopped, after 25 and 7 minutes.
The placer leaves its analytic phase only when that overlap falls below 15%, so such a run never
ends. Seed 2 is the same nextpnr command with ``--seed 2``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed
     - Fmax (MHz)
     - LUT4
     - FF
     - DP16KD
   * - pairs counted as written
     - 1
     - none, placer stopped at 25.0% block RAM overlap
     - 862
     - 351
     - 24
   * - pairs counted as written
     - 2
     - none, placer stopped at 37.5% block RAM overlap
     - 862
     - 351
     - 24
   * - pairs counted on commit
     - 1
     - 77.3
     - 868
     - 351
     - 24
   * - pairs counted on commit
     - 2
     - 77.6
     - 868
     - 351
     - 24

The join engine of the release-check commit 88a3c40, with both the pair count on commit and the
two-bit corrected output, stalled the static placer again on seed 1 at 25.0% block RAM overlap
until ``make ooc`` stopped it after 2,400 s, and its row failed. The same netlist placed with
``--seed 2`` (72.6 MHz), ``--seed 3`` (75.7 MHz) and the heap placer (71.1 MHz). ``flow/ooc.sh``
therefore stops a static run after ``OOC_STATIC_LIMIT`` seconds (1,200, above the 827 s the
dictionary memory took on a loaded machine) and places the unit again with the heap placer, and
``make ooc`` prints which units were placed that way. A heap run past ``OOC_LIMIT`` (2,400 s)
leaves no report and fails its row.


What limits each unit
---------------------

- probe_lane: the load of the next string, from the slot information in LUT RAM through the
  last-segment compare (a carry chain) into ``load_last`` (3.34 ns logic, 5.46 ns routing).
- dict_memory: block RAM clock-to-out (4.26 ns), then the SECDED decode into the held word
  register (5.88 ns logic, 7.24 ns routing).
- insert_allocator: the fetch sequence register into its own clock enable (2.38 ns logic,
  11.73 ns routing).
- column_parser: the frame buffer copy in LUT RAM, the length field and the beat push into
  ``item_data`` (2.56 ns logic, 9.66 ns routing).
- dispatcher: a carry-chain compare on the direct result path into ``direct_ready`` (3.69 ns
  logic, 6.12 ns routing).
- join_engine: block RAM clock-to-out of a code map and four LUT levels into ``build_c_empty``
  (6.06 ns logic, 7.37 ns routing).
- trace_capture: on the core clock, the record into the buffer's SECDED encode and block RAM data
  input. On the control clock, block RAM clock-to-out through the readout into ``core_stopped``.
- mac_port: on the receive clock, the SECDED encode of the packed word into the codeword register
  of the write stage (1.29 ns logic, 3.61 ns routing, in the last run of the MAC receive side). On
  the transmit clock, the next-word select into the transmit buffer read (1.12 ns logic, 4.23 ns
  routing). On the core clock, block RAM clock-to-out of the RX FIFO through the decode into the
  fetch buffer (5.16 ns logic, 5.25 ns routing).
- sdram_controller: the pending-select register into the enable of the open-row state
  (1.48 ns logic, 4.12 ns routing).

The allocator and the join engine have the least margin, 6% and 11%. Both are routing-bound.


Collation in the lanes and the allocator
----------------------------------------

The lane folds the bytes into its CRC and both units compare under the job's collation. No
register stage was added, because one more stage in front of the allocator's compare would make a
re-check against a copy take 6 cycles instead of 5, above the 5.39 cycles a string that the full
rate leaves (Allocator rate note, Repeats on the other port). Each compare still takes the
registered response or compare word and the registered buffer or staging word, and forms the
exact and the collated result from one XOR. The lane also keeps an exact bit per entry and passes it with a hit. The allocator carries that
bit through its reorder window, keeps its own per entry and raises the folded-hit output.

We ran ``flow/ooc.sh`` at 67 MHz for the three units on commit 42df9cc, before the change, and on
the working tree over it with the change. Each figure is one placement on a loaded machine. The
dispatcher RTL did not change and the new ``exact`` field of its direct results is constant, so
its figures moved by placement alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Figure
     - 42df9cc
     - With the collation
     - Growth
   * - probe_lane
     - LUT4
     - 1,205
     - 1,301
     - 8.0%
   * - probe_lane
     - FF
     - 467
     - 470
     - 0.6%
   * - probe_lane
     - Fmax (MHz)
     - 115.9
     - 113.0
     -
   * - insert_allocator
     - LUT4
     - 7,749
     - 7,846
     - 1.3%
   * - insert_allocator
     - FF
     - 2,275
     - 2,287
     - 0.5%
   * - insert_allocator
     - Fmax (MHz)
     - 77.0
     - 76.1
     -
   * - dispatcher
     - LUT4
     - 258
     - 258
     - 0
   * - dispatcher
     - FF
     - 281
     - 281
     - 0
   * - dispatcher
     - Fmax (MHz)
     - 101.4
     - 104.3
     -

Every unit grows by under a tenth and keeps its target. The lane adds only the fold in front of
the CRC trees, the letter mask and a second reduction in the compare, and three flops. In neither
unit does the worst path pass through the new logic:

- probe_lane, before: the walk slot through the slot information in LUT RAM and a segment count
  carry chain into the request register (2.53 ns logic, 6.10 ns routing). After: the segment
  count through the room compare (a carry chain), ``load_ready`` and ``load_fire`` into the load
  bookkeeping (2.90 ns logic, 5.95 ns routing).
- insert_allocator, both runs: ``current_bucket`` through the fault match and SECDED decode of the
  inserted bucket word into the head patch of the waiting slots (2.73 and 2.91 ns logic, 10.26 and
  10.22 ns routing).

The DP16KD counts did not change (0, 6 and 0). Each unit was placed once on each tree. The whole
design was not placed and routed with the change.


Out of context against the whole design
---------------------------------------

The units keep all their block RAMs. Their sum, with the counts of the hierarchy, is 4 x 0 (lanes)
+ 96 + 4 + 2 x 24 (join engines) + 8 (trace) + 2 x 4 (MACs) = 164. That is the DP16KD count of the
whole-design route of the clock and reset plan (Reset distribution). The flip-flops of the same
units, with the SDRAM controller, add up to 12,438 against 14,128 in that route. The rest belong
to the host bridge, the register bus, the MDIO master, the clock and reset logic, the job control
and the DMA channels, which are not timed here. The LUT4 counts come from the Yosys statistics of
each unit and are not compared, because the whole design is counted in TRELLIS_COMB after
packing.


Growth for the collation
------------------------

The case-insensitive collation and trace class 6 must each grow the units they touch by under a
tenth. We ran ``flow/ooc.sh trace_capture`` at 67 MHz on commit bb1bcee, without class 6, and on
the working tree with it, one placement each on a loaded machine. The first run gave exactly the
trace rows of the table above.

.. list-table::
   :header-rows: 1

   * - Unit
     - Figure
     - Without class 6
     - With class 6
     - Growth
   * - trace_capture
     - LUT4
     - 955
     - 1,049
     - 9.8%
   * - trace_capture
     - FF
     - 983
     - 1,061
     - 7.9%
   * - trace_capture
     - DP16KD
     - 8
     - 8
     - 0
   * - trace_capture
     - Fmax clock_core (MHz)
     - 156.4
     - 140.6
     -
   * - trace_capture
     - Fmax clock_ctrl (MHz)
     - 95.4
     - 89.2
     -

Class 6 adds a seventh event register, its payload match and a wider record select. The LUT4
count grows by just under the tenth. The worst core path is still the record into the buffer's
SECDED encode and block RAM data input. It now passes seven LUT levels instead of six, with 1.26 ns
of logic and 6.02 ns of routing against 1.08 and 5.31 ns before. The worst control path still
starts at the block RAM output. Both clocks keep their targets. The lanes' and the allocator's
growth is in the table above.


Checks of the table
-------------------

We ran the script on copies of the reports with one fault each. Every row with a fault failed
and the script exited with 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Row
   * - ``trace_capture`` report without ``clock_ctrl``
     - FAIL, clock missing from the report
   * - ``dispatcher`` report with the Fmax set to 66.9 MHz
     - FAIL, target missed
   * - ``column_parser`` report cut short
     - FAIL, report.json unreadable
   * - ``join_engine`` report deleted
     - FAIL, no report.json (Fmax 74.4 MHz from the log)
   * - ``sdram_controller`` with no LPF and no run
     - FAIL, no LPF, no report, no LUT4 count
   * - a unit name without targets
     - FAIL, no target for this unit

The same script on the unchanged reports passed every row. ``flow/ooc.sh`` stopped on an LPF with a
``LOCATE`` line and on an LPF with no clock. With the ``IDDRX1F`` module taken out of a copy of
``flow/ooc_pin_cells.v``, nextpnr stopped in the packer (``IDDRX1F 'pins.g_rxd[3].capture' D input
must be connected only to a top level input``) and all three MAC rows failed with no report.


Not run and weaknesses
----------------------

- The pin-cell map times the fabric side of the RGMII cells only. The input delay, the DDR
  capture and launch inside the I/O cells and the pins themselves are covered by the I/O timing
  budget, not by this table. Out of context the mapped flops are placed in the fabric, where the
  real cells sit in the I/O ring, so the paths to and from them are not those of the device.
- The SECDED encoder is still the worst receive path of the MAC, now between the packed word and
  the codeword register of the write stage. Only the RX FIFO sets ``WRITE_STAGE``, and the other
  users of the wrapper keep their write timing. The write stage has not been through whole-design
  seeds, and the ``ecc_ram`` testbench runs only without it.
- The control clock of the trace unit is constrained at 67 MHz with the core clock, which is
  stricter than its target. An LPF for the trace unit would give it 33.3 MHz.
- The table does not check the crossings between clocks. nextpnr reports them for the trace unit
  (1.12 ns and 4.26 ns), and the crossings of the whole design are listed in the run records.
- Out of context, unit inputs arrive at the start of the cycle and outputs are free, clocks use
  general routing, and nothing else competes for the area. Paths across units, such as the
  dictionary request path that limits the whole design, are not seen here.
- Each figure is one placement on the one seed. The probe lane gave 116.6, 113.6 and 114.8 MHz in
  three runs, and the MAC receive clock moved by more than that between two netlists that differ
  only in two kept flops, so a figure moves by a few percent from run to run.
- Of the units timed here, only the MAC and the DMA channels beside the SDRAM controller use
  ``gray_fifo``. Their testbenches passed on this tree (``tb/mac/run.sh`` 28 passed,
  ``tb/sdram/run.sh`` 20 passed, ``tb/lib/run.sh`` 23 passed, 0 failed each). The other units'
  benches were not run again, because their RTL and the wrappers they use did not change.
