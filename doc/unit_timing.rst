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

``make ooc`` on the working tree of commit 9fcd438 with the allocator change of the allocator rate
note (Allocator commit rate, Same-string check), 6 min 10 s with three jobs:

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
     - 113.6
     - pass
     - 1,199
     - 450
     - 0
   * - dict_memory
     - clock
     - 67
     - 80.3
     - pass
     - 8,958
     - 2,095
     - 96
   * - insert_allocator
     - clock
     - 67
     - 76.4
     - pass
     - 7,337
     - 2,159
     - 4
   * - column_parser
     - clock
     - 67
     - 81.9
     - pass
     - 1,153
     - 478
     - 0
   * - dispatcher
     - clock
     - 67
     - 101.9
     - pass
     - 257
     - 279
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
     - 155.3
     - pass
     - 951
     - 802
     - 8
   * - trace_capture
     - clock_ctrl
     - 33.3
     - 98.0
     - pass
     - 951
     - 802
     - 8
   * - mac_port
     - rgmii_rxc
     - 167
     - none
     - FAIL
     - 2,109
     - none
     - none
   * - mac_port
     - tx_clock
     - 167
     - none
     - FAIL
     - 2,109
     - none
     - none
   * - mac_port
     - core_clock
     - 67
     - none
     - FAIL
     - 2,109
     - none
     - none
   * - sdram_controller
     - clock
     - 133
     - 138.1
     - FAIL
     - 525
     - 507
     - 0

The script ends with ``ooc: 8 passed, 4 failed`` and ``make`` exits with an error. Every unit of
the core clock meets 67 MHz. The two failing units fail on their missing LPF:

- ``sdram_controller`` has no ``constraints/ooc/sdram_controller.lpf``, so it ran at 67 MHz and
  the row fails on its constraint although the routed figure is above 133 MHz. With a one-line LPF
  of ``FREQUENCY PORT "clock" 133 MHZ;`` in a scratch folder (``OOC_CONSTRAINTS=<folder>
  flow/ooc.sh sdram_controller ...``) nextpnr constrained the clock to 133 MHz and routed it at
  138.1 MHz, and the table passed that row.
- ``mac_port`` stops in nextpnr's packer: ``DELAYG 'pins.g_rxd_delay[3].delay' must be connected
  directly to top level input or output``. The RGMII delay and DDR cells of ``rgmii_io`` can only
  be packed next to a pad, and out of context there is none. The LPF will not change this. The MAC
  needs a top for this run without ``rgmii_io`` (its registers from the DDR cells inward) or a run
  on its pins, and then its LPF.

``tx90_clock`` of the MAC drives only the ``ODDRX1F`` that forwards the transmit clock, so it has
no register path inside the unit and no row. Its timing is in the I/O timing budget.


What limits each unit
---------------------

- probe_lane: the load of the next string, from the slot information in LUT RAM through the
  last-segment compare (a carry chain) into ``load_last`` (3.34 ns logic, 5.46 ns routing).
- dict_memory: block RAM clock-to-out (4.26 ns), then the SECDED decode into the held word
  register (5.88 ns logic, 6.57 ns routing).
- insert_allocator: the injected-fault match on the current bucket, the bucket SECDED encode and
  decode, and the inserted head into the slot patch (2.73 ns logic, 10.35 ns routing).
- column_parser: the frame buffer copy in LUT RAM, the length field and the beat push into
  ``item_data`` (2.56 ns logic, 9.66 ns routing).
- dispatcher: a carry-chain compare on the direct result path into ``direct_ready`` (3.69 ns
  logic, 6.12 ns routing).
- join_engine: block RAM clock-to-out of a code map and four LUT levels into ``build_c_empty``
  (6.06 ns logic, 7.37 ns routing).
- trace_capture: on the core clock, the record into the buffer's SECDED encode and block RAM data
  input. On the control clock, block RAM clock-to-out through the readout into ``core_stopped``.
- sdram_controller: as in the SDRAM note (SDRAM controller, Results), 138.1 MHz out of context.

The allocator and the join engine have the least margin, 14% and 11%. Both are routing-bound.


Out of context against the whole design
---------------------------------------

The units keep all their block RAMs. Their sum, with the counts of the hierarchy, is 4 x 0 (lanes)
+ 96 + 4 + 2 x 24 (join engines) + 8 (trace) + 2 x 4 (MACs) = 164. That is the DP16KD count of the
whole design in the run record Second place and route of the whole design (Utilization). The
flip-flops of the same units add up to 11,122 against 12,530 in that run. The rest belong to the
host bridge, the register bus, the clock and reset logic, the job control and the DMA channels,
which are not timed here. The MAC figures come from the Yosys statistics, because nextpnr stops
before its report. The dictionary's 8,958 LUT4 and 2,095 flip-flops are those of the dictionary
timing note (Dictionary memory timing, Results). The allocator of the whole-design run predates
its rate rework, so its LUT count is not compared.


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
``LOCATE`` line and on an LPF with no clock.


Not run and weaknesses
----------------------

- No LPF of ``constraints/ooc`` exists yet, so the MAC and SDRAM rows fail. The MAC cannot be
  run out of context as it stands (above).
- The control clock of the trace unit is constrained at 67 MHz with the core clock, which is
  stricter than its target. An LPF for the trace unit would give it 33.3 MHz.
- The table does not check the crossings between clocks. nextpnr reports them for the trace unit
  (1.12 ns and 4.26 ns), and the crossings of the whole design are listed in the run records.
- Out of context, unit inputs arrive at the start of the cycle and outputs are free, clocks use
  general routing, and nothing else competes for the area. Paths across units, such as the
  dictionary request path that limits the whole design, are not seen here.
- Each figure is one placement on the one seed. The same probe lane netlist gave 116.6 MHz in an
  earlier run and 113.6 MHz in this one, so a figure moves by a few percent from run to run.
- The RTL of the parsers, the join engine and the trace unit did not change. Their testbenches
  were run again for the parsers (45 passed, 0 failed) and the join engine (362 passed, 0 failed),
  but not for the trace unit.
