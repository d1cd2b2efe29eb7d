tureen-proto release checks
===========================

Six checks run outside CI at a release, each as a make target, and a seventh, the long drifting
run, runs outside the release because it takes about 80 minutes on one core, longer than the
release's other lanes. ``make release`` runs these, CI, the Murphi models, the four seeds and the
out-of-context table (README, Building and testing). Every script prints ``N passed, M failed`` as its
last line and exits non-zero on a failure, on a missed target, and when it cannot run (a missing
tool, model or input, a crash or a time-out). Each run of the release is held under 25 minutes of
wall time, and the drifting run under two hours.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Passes when
   * - ``make coverage``
     - ``tb/top/coverage.sh tb/top/ci_cases.txt``
     - every case of the CI list matches the model and the merged line coverage of ``rtl/`` is at
       least 90%
   * - ``make gate-sim``
     - ``tb/top/run_gate.sh SYNTHDIR [CASE]``
     - the synthesized netlist, run with the top-level testbench on one case (``lengths`` unless
       named), matches the model
   * - ``make four-state``
     - ``tb/top/run_icarus.sh``
     - Icarus compiles the RTL and no output of ``tureen_top`` and no unit handshake is X or Z after
       reset
   * - ``make full-runs``
     - ``tb/top/run_full.sh [CASE...]``
     - every large case matches the model and meets its own target below, nine million strings a
       second across both ports for the line-rate cases
   * - ``make long-cases``
     - ``tb/top/run_all.sh tb/top/release_cases.txt``
     - every top-level case too long for CI matches the model: the two PHY reset cases, which wait
       out the 10 ms PHY reset pulse (about 100 s each)
   * - ``make model-bugs``
     - ``make -C murphi mutants``
     - each of the 19 bugs planted in the Murphi models is caught, with a counterexample, within
       five minutes
   * - ``make drift-run``
     - ``tb/top/run_full.sh drifting_clocks`` with ``FULL_ROWS=1050000``
     - the drifting case of 1,050,000 rows a port matches the model and meets the targets of
       ``drifting_clocks`` below

The scripts take their build folders from ``TB_BUILD``, ``GATE_BUILD``, ``ICARUS_BUILD`` and
``FULL_BUILD`` and the model from ``MODEL``, with the same defaults under ``build/`` as the CI
scripts.


Line coverage
-------------

The top-level testbench is built once with ``--coverage-line`` and every case of the list runs on
it side by side. The per-case data are merged with ``verilator_coverage`` and only lines of files
under ``rtl/`` are counted, so the testbench, the board models and the primitive models do not
dilute the figure. A case listed in the known-misses file of the top-level testbench still adds its
data, and any other failing case fails the check. The script lists the least covered files and the
RTL files that have no line points at all (structural files with no ``always`` block or function),
so that a file left out of the build cannot go unnoticed.


Netlist smoke test
------------------

The netlist is the JSON that ``make synth`` writes after ``synth_ecp5``. Yosys reads it back,
renames the top to ``tureen_top_gate`` and writes it with ``write_verilog -noattr``. Yosys' own
simulation models are read where they are installed, ``ecp5/cells_sim.v`` for the ECP5 cells and
``simcells.v`` for the tristate buffer that drives ``usb_data``. The PLL, DDR register, delay and
clock buffer models are ours, as in the RTL testbench. The case then runs through ``run_case.sh``
against the model like any other.

Three models had to be added under ``tb/top/release/``, each placed ahead of the Yosys files with
``MODDUP`` waived, so that Verilator keeps the first definition:

- ``dp16kd.sv``, because the installed ``DP16KD`` is an empty black box and every block RAM read 0.
  Our model covers the 9, 18 and 36-bit modes that ``synth_ecp5`` uses, with byte enables on the
  low address bits, and stops on any other width.
- ``trellis_io.sv``, because Verilator rejects Yosys' ``TRELLIS_IO`` as a top-level tristate (its
  tristate input is compared against Z).
- ``gate_top.sv``, a ``tureen_top`` wrapper that delays ``sdram_clk`` by the 4 ns of the clock pad.
  The RTL adds that delay only when ``SYNTHESIS`` is not defined, and without it the zero-delay
  netlist takes SDRAM read data half a cycle early.

The DP16KD model was compared with the RTL ``ecc_ram`` on netlists of 1,024 x 64, 512 x 64 and
8,192 x 21 words, 20,000 random cycles each, with no difference.

Four-state run
--------------

Icarus does not take the top-level testbench (queues of structs, associative arrays, string
methods and struct literals). ``tb/top/release/tb_four_state.sv`` is a reduced testbench instead.
It drives the board clocks, idle RGMII with link up on both ports at 250 ppm apart, and a USB
bridge with nothing to send, and it leaves ``sdram_dq``, ``usb_data`` and ``phy_mdio`` undriven.
The button reset is held for 20 us and released. From 100 us after the release to 500 us, every
25 MHz edge samples 55 signal groups:

- every output of ``tureen_top``, which must hold no X or Z bit
- the three bidirectional pins, which must be either all Z or fully driven to known levels
- the core gate enable, the domain resets and the soft-reset busy bits
- the valid, ready, enable, start, busy and done signals between the units in ``tureen_top``

The button is held past PLL lock (5 us in the PLL model) on purpose. The reset synchronizers clear
on the level only at a clock edge, and the PLL outputs do not toggle before lock, so a release
before lock lets every domain leave reset without ever entering it in a four-state simulation. On
the device and in silicon the asynchronous clear acts on the level, so this is a property of the
simulation and not of the design.

``+plant_x`` forces the core gate enable to X for 1 us inside the window, which the check must
report.


Full-length runs
----------------

Each large case is written at run time by the case generator with 60,000 rows a port, run through
the model and then through the top-level testbench with both partners at line rate. The cases are:

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
   * - ``line_rate``
     - 20 to 28-byte strings (24 on average), a quarter new, half of the rows in clustered repeats.
       The heap seals after about 10,800 strings, 4,606 of them new
   * - ``both_ports_new``
     - every new string on both ports in the same row, a quarter new
   * - ``clustered``
     - clustered repeats only (A B A B C D C D), a quarter new
   * - ``back_to_back``
     - ten jobs of 6,000 rows a port with a start always pending. Both columns of a job hold the
       job's 3,000 distinct strings, so every probe row matches and the heap never fills
   * - ``drifting_clocks``
     - ``line_rate`` traffic with partner 0 at +100 ppm and partner 1 at -100 ppm
   * - ``core_stop_paused``
     - 20 to 28-byte strings, a quarter new. Once port 0 has sent a third of its rows the host
       stops the core clock for 4 ms, and both partners honor PAUSE
   * - ``core_stop_ignored``
     - the same with both partners ignoring PAUSE
   * - ``offset_repeats``
     - half of the rows bring a new string on one port, which the other port repeats 8, 16 or 32
       rows later; the other rows repeat a string seen at least 64 new strings earlier
   * - ``nocase_mixed``
     - a case-insensitive job (Specification, Collation). A quarter of the rows bring a new
       20 to 28-byte string, and every other row repeats one from either port in a spelling of
       its own, each letter's case drawn afresh, so most hits are folded hits. The other cases
       are binary

60,000 rows is 1,050 full frames a port and 13 ms of line time. The backlog that builds in the RX
FIFOs and the commit window while the first job starts is a few hundred rows, under 1% of the
measured span, and the run takes about three minutes of wall time. ``FULL_ROWS`` changes the count.

``tb/top/release/tb_full.sv`` wraps the top-level testbench with a rate monitor. It reads the sum of
the two ROWS_COMMITTED counters every microsecond and takes the sustained rate from the time 10% of
all rows have been committed to the time 90% have, which leaves out the first frames and the drain
after the last one. Where the heap seals, it also gives the rate from the 1,000th row to the seal,
the span in which a quarter of the strings are new and inserted. It prints a profile for every
millisecond, with the PAUSE frames that the partners received from us.

The target is nine million strings a second across both ports. The ports deliver at most 9.27
million with 24-byte strings (Specification, Budgets, Line rate), so a run at the target means that
the core kept pace with both ports, and a run below it points to PAUSE frames sent by the RX FIFOs.

No case may drop a frame for lack of FIFO room except ``core_stop_ignored``. The two core-stop runs
are not judged on rate, since the stop takes about a third of the column's line time.
``core_stop_paused`` must drop no frame for lack of FIFO room and must send PAUSE on both ports.
``core_stop_ignored`` must drop at least one frame. Its drops are matched to the partner frames and
the model is run again without them (Verification, Passing a case), so every remaining row, result
frame and register is still compared, and a frame that was cut or damaged would show as a mismatch.

``drifting_clocks`` must drop no frame. A port pauses once its lead in rows has filled the reorder
window and its RX FIFO up to XOFF (Specification, Flow control, PAUSE onset under a lead). The lead
comes from the clock offsets, which give port 0 926 rows a second at line rate, and from the string
lengths of the two columns. ``tb/top/release/case_lead.py`` takes every frame of the case at line
rate with its port's clock offset and prints the largest lead of each port. The script requires
PAUSE from a port whose largest lead passes 361 rows, above which XOFF cannot be missed, and
forbids it below 150 rows. Between the two it accepts either, because the onset there depends on
the core's backlog, and PAUSE has been seen at a lead of 185 rows. The 60,000-row case has a
largest lead of 34 rows on port 0 and 39 on port 1.

We measured the onset under a steady lead with ``--lead``, which holds port 1 back after its 20th
frame, once the backlog of the job start has been worked off:

.. code-block:: text

   tests/gen/make_cases.py --large drifting_clocks --rows 3000 --lead 52000 --out CASE
   tests/gen/make_cases.py --large drifting_clocks --rows 3000 --lead 54000 --out CASE

Each case then runs through the model and the full-length testbench, and every run matched the
model with 29 checks. The largest lead is that of ``case_lead.py``, the hold itself and the string
lengths of the first 3,000 rows.

.. list-table::
   :header-rows: 1

   * - Holds
     - Largest lead
     - XOFF 448 words, committed pointer
     - XOFF 640 words, write pointer
   * - 30, 35, 38, 39, 40 and 41 us
     - 145 to 196 rows
     - no PAUSE
     - not run
   * - 42, 44, 46, 48 and 50 us
     - 201 to 237 rows
     - one PAUSE from port 0 each
     - no PAUSE at 44, 48 and 50 us
   * - 52 us
     - 246 rows
     - not run
     - no PAUSE
   * - 54, 56, 58, 60, 62, 65, 70 and 80 us
     - 255 to 376 rows
     - one PAUSE from port 0 at 60 and 70 us
     - one PAUSE from port 0 each

``tb/top/release/tb_full.sv`` prints a FLOW line at every XOFF and XON of either port, with the fill
and the rows that each port has received whole, dispatched and committed, and at the end the number
of XOFFs and the time of the first. The terms of the Specification's onset table come from these
lines and from a monitor, kept out of the repository, that added the rows of the frame still being
received. The 55 us hold at 640 words with the committed pointer was traced earlier with a similar
monitor.

Drifting run
------------

``make drift-run`` runs ``drifting_clocks`` with 1,050,000 rows a port through ``run_full.sh``, in
its own build folder (``build/drift``), and judges it like the 60,000-row case. Its largest lead is
244 rows on port 0, at 50.5 ms, and 20 rows on port 1, so PAUSE from port 0 is allowed and not
required, and port 1 must send none. The target takes about 90 minutes of wall time on one core,
more than a release lane has, and ``scripts/release.sh`` does not run it.

The run before the change, with XOFF at 448 words and the fill from the committed pointer, was made
by hand on the same case with a full-length testbench that had a trace monitor added.

.. list-table::
   :header-rows: 1

   * - XOFF and fill
     - Simulated
     - Simulation wall time
     - First PAUSE
     - Our PAUSE frames
     - Partner held
     - Dropped
     - Sustained
     - Model comparisons
   * - 448 words, committed pointer
     - 251.64 ms
     - 4,802 s
     - 15.76 ms
     - 4 and 0
     - 2,686 byte times
     - 0 and 0
     - 9.275 million/s
     - 2,101,258, all matched
   * - 640 words, write pointer
     - 251.32 ms
     - 4,944 s
     - 15.76 ms
     - 1 and 0
     - 1,867 byte times
     - 0 and 0
     - 9.275 million/s
     - 2,101,258, all matched

Both runs send their first PAUSE from port 0 at 15.76 ms, within 5 us of each other, when the
case's lead is about 185 rows and the core's backlog on port 0 grows by about 90 rows in one frame
(Specification, Flow control, PAUSE onset under a lead). At 448 words port 0 paused again at 18.87,
46.91 and 50.02 ms, where the lead stood at 210 to 229 rows, and at 640 words it did not. Every
millisecond from the second to the 226th committed 9.14 to 9.38 million strings a second at 448
words and 9.17 to 9.38 million at 640 words, port 1 sent no PAUSE, and no frame was dropped.

The clock offsets give port 0 only 210 rows over the whole run, and the string lengths take the
lead from 244 rows at 50.5 ms back to about 3 rows at the end, so the run never reaches the steady
state in which the clocks alone make port 0 pause. The clocks give the 255 rows of the held-lead
onset after about 1.3 million rows a port, and the 361 rows past which PAUSE is certain after about
1.8 million, some two and a half hours of wall time, if the strings add nothing.

Steady state
~~~~~~~~~~~~

``make drift-run DRIFT_ROWS=1800000 FULL_WALL=14000`` runs the same case with 1,800,000 rows a
port. We ran it as ``tb/top/run_full.sh drifting_clocks`` with ``FULL_ROWS=1800000``, the command
that the target runs, in its own build folder and on one core, from the files of release 1.1
(the working tree just before commit 7660874, with the same RTL, testbenches, generator and
model). Its largest lead is 521 rows on port 0, at 387.8 ms, and 7 rows on port 1, so PAUSE from
port 0 is required and from port 1 forbidden.

.. list-table::
   :header-rows: 1

   * - Rows a port
     - Simulated
     - Simulation wall time
     - XOFF from port 0
     - Our PAUSE frames
     - Partner held
     - Dropped
     - Sustained
     - Model comparisons
   * - 1,800,000
     - 430.33 ms
     - 8,107 s
     - at 34.45, 84.29, 134.13, 286.77, 352.17 and 386.44 ms
     - 6 and 0
     - 10,524 byte times
     - 0 and 0
     - 9.273 million/s
     - 3,601,464, all matched

It passed: ``PASS drifting_clocks: 1800000 rows a port, 430329.8 us simulated in 8107 s, sustained
9.273``. Port 0 reached XOFF six times, each time at 640 words with 160 to 200 rows more received
than port 1, and each PAUSE was answered by XON within 25 us. Every millisecond from the second
to the 388th committed 9.14 to 9.37 million strings a second, port 1 sent no PAUSE, and no frame
was dropped. The last rows committed at about 389 ms, and the joins and result frames took the run
to 430 ms.

Release 1.1
-----------

``make release`` ran every check on a clean clone of commit 7660874 with an empty HOME and an
empty build folder, in 53 minutes on 14 cores (runs/2026-12-21-release-1.1.md). All ten checks
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - CI
     - 7 of 7 stages, 98 top-level cases matching the model
   * - Line coverage
     - 3,275 of 3,346 RTL lines (97.9%) over 98 cases, all matching the model
   * - Netlist smoke test
     - ``lengths`` on the synthesized netlist, 30 checks with 79 model comparisons
   * - Four-state run
     - 55 of 55 signal groups known
   * - Full-length runs
     - 9 of 9 match the model, 9.267 to 9.286 million strings a second on the line-rate cases,
       ``nocase_mixed`` (case-insensitive) 9.274. ``core_stop_paused`` sends one PAUSE from each port
       with no drop, ``core_stop_ignored`` drops 392 whole frames a port, and no other run sends
       PAUSE
   * - Murphi models and planted bugs
     - seven runs pass, the longest 2,152,904 states in 221 s, and all 19 planted bugs are caught
   * - Seeds
     - all four meet every clock on the pins of release 1.0: core 56.73 to 58.02 MHz, receive
       187.41 to 202.88 MHz, transmit 160.64 to 190.08 MHz, SDRAM 110.17 to 124.77 MHz
   * - Out of context
     - 12 of 12, the join engine placed with the heap placer after the static placer stalled
       (71.1 MHz)
   * - Long cases
     - both PHY reset cases match the model (98 and 101 s)

The planted inputs of the checks were not run again.


Checks of commit 88a3c40
------------------------

``make release`` ran on a clean clone of commit 88a3c40 with an empty build folder
(runs/2026-12-21-checks-88a3c40.md). Eight of its ten checks passed, and the two that failed, on
the flow, were run again from clean clones of the commits that fixed them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Line coverage
     - 3,275 of 3,346 RTL lines (97.9%) over 98 cases, all matching the model
   * - Netlist smoke test
     - ``lengths`` on the synthesized netlist, with 79 model comparisons
   * - Four-state run
     - 55 of 55 signal groups known
   * - Full-length runs
     - 8 of 8 match the model, 9.267 to 9.286 million strings a second on the line-rate cases.
       ``core_stop_paused`` sends one PAUSE from each port with no drop, ``core_stop_ignored``
       drops 392 whole frames a port, and no other run sends PAUSE
   * - Murphi models and planted bugs
     - seven runs pass, the longest 2,152,904 states in 225 s, and all 19 planted bugs are caught
   * - Seeds
     - all four meet every clock, receive 187.41 to 202.88 MHz, transmit 160.64 to 190.08 MHz
   * - Out of context
     - 12 of 12 on a clean clone of 7116c21, the join engine placed with the heap placer after
       the static placer stalled (71.1 MHz). In the release run the join engine's row failed on
       that stall and the eleven others passed
   * - Long cases
     - both PHY reset cases match the model on 369402f (58 s each). In the release run they failed to
       build, because their testbench folder was CI's

``make drift-run`` ran on commit e36aaea, before the collation compares, and passed (Drifting run
above). The planted inputs of the checks were not run again.


Release 1.0
-----------

``make release`` ran every check of the release on a clean clone of commit 9562af0 with an empty
build folder, in 53 minutes on 14 cores (runs/2026-12-21-release-1.0.md). Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Line coverage
     - 3,101 of 3,166 RTL lines (97.9%) over 72 cases, all matching the model
   * - Netlist smoke test
     - ``lengths`` on the synthesized netlist, 29 of 29 checks with 79 model comparisons
   * - Four-state run
     - 55 of 55 signal groups known in 20,000 samples from 120 to 520 us
   * - Full-length runs
     - 8 of 8 match the model, 9.266 to 9.286 million strings a second on the line-rate cases.
       ``back_to_back`` sends one PAUSE from port 0 (387 byte times), ``core_stop_paused`` one from
       each port with no drop, and ``core_stop_ignored`` drops 392 whole frames a port
   * - Seeds
     - seeds 1, 2 and 3 meet every clock, seed 4 misses rgmii0_rxc at 118.43 MHz

The planted inputs of the checks (the coverage list of one case, the netlist without our block RAM
model, the four-state plant) were not run again at the release. The netlist build was changed for
the release (functions split only above 100,000 statements).


Results at commit fd37101
-------------------------

Every check below was run from commit fd37101, each in a clean build folder of a checkout of that
commit, except where a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Line coverage
     - ``TB_PARALLEL=3 make coverage``
     - pass, 3,037 of 3,103 RTL lines (97.9%) over 53 cases, all matching the model
   * - Line coverage on a bad input
     - the same with a list of ``lengths`` only (run earlier, on the tree of 20 December)
     - fails as it must, 86.3%
   * - Netlist smoke test
     - ``make gate-sim``
     - pass, ``lengths`` on the synthesized netlist, 29 of 29 checks, 416.7 us simulated in 22 s
   * - Netlist smoke test without our DP16KD model and pad delay
     - the same, before ``dp16kd.sv`` and ``gate_top.sv`` were added (run earlier)
     - fails, every frame dropped with a header error, and later a result frame mismatch
   * - Four-state run
     - ``make four-state``
     - pass, 55 of 55 signal groups known in 20,000 samples from 120 to 520 us
   * - Four-state run on its planted unknown
     - ``ICARUS_BUILD=build/icarus_plant tb/top/run_icarus.sh +plant_x``
     - fails as it must, 53 passed and 2 failed (``led`` and ``core_enable`` unknown in 50 samples)
   * - Full-length runs
     - ``FULL_JOBS=3 make full-runs``
     - pass, 8 of 8 cases match the model (below)
   * - Full-length run on a bad input
     - ``line_rate`` at 5,000 rows with ``FULL_TARGET=9.5``, and with one code word of the model's
       output changed (run earlier)
     - fails as it must, a miss at 9.34 million and a column mismatch at row 99
   * - Drifting clocks and core stops on a bad input
     - ``FULL_ROWS=3000`` in a scratch copy whose generator lets the partners of
       ``core_stop_paused`` ignore PAUSE and starts port 1 of ``drifting_clocks`` 100 us late
       (run earlier)
     - fails as it must, one PAUSE from port 0 where none is expected, and frames dropped although
       the partners should honor PAUSE

Least covered RTL files:

.. list-table::
   :header-rows: 1

   * - File
     - Lines hit
   * - ``rtl/lib/secded_decode.sv``
     - 8 of 12 (66.7%)
   * - ``rtl/lane/probe_lane.sv``
     - 215 of 237 (90.7%)
   * - ``rtl/mac/mac_flow_control.sv``
     - 54 of 59 (91.5%)
   * - ``rtl/top/reset_sequencer.sv``
     - 96 of 103 (93.2%)
   * - ``rtl/host/host_bridge.sv``
     - 92 of 97 (94.8%)

The trace files, 44% and 65% covered before the trace cases, are now fully covered.

Full-length runs, 60,000 rows a port:

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated
     - Sustained (10% to 90%)
     - Before the heap seal
     - Notes
   * - ``line_rate``
     - 15.06 ms
     - 9.274 million/s
     - 9.250 million/s
     - no PAUSE
   * - ``both_ports_new``
     - 15.86 ms
     - 9.274 million/s
     - 9.279 million/s
     - no PAUSE
   * - ``clustered``
     - 15.03 ms
     - 9.275 million/s
     - 9.245 million/s
     - no PAUSE
   * - ``back_to_back``
     - 13.74 ms
     - 9.268 million/s
     - heap never sealed
     - no PAUSE
   * - ``offset_repeats``
     - 15.28 ms
     - 9.267 million/s
     - 9.262 million/s
     - no PAUSE
   * - ``drifting_clocks``
     - 15.06 ms
     - 9.286 million/s
     - 9.259 million/s
     - no PAUSE, as expected at 60,000 rows (below)
   * - ``core_stop_paused``
     - 18.89 ms
     - 6.701 million/s, not judged
     - 9.211 million/s
     - one XOFF a port held each partner through the 4 ms stop, no frame lost
   * - ``core_stop_ignored``
     - 14.84 ms
     - 9.279 million/s, not judged
     - 9.310 million/s
     - partners ignore PAUSE, 392 whole frames a port dropped and the rest model-matched

Every case matches the model. The spans before the seal are short and start while the backlog of
the first frames is still being worked off, which is why some read above the line rate. In
``core_stop_ignored`` the model is run again on the case without the 784 dropped frames and matches
every row, result frame and register. Only about 325 frames arrive in the 4 ms, so at least 67 a
port were dropped after the core clock had restarted, while the full RX FIFOs were being worked
off. At 60,000 rows the drifting port gains 12 rows, far below the 232 it needed at 640 words before
its first PAUSE, so the run cannot show that line-rate traffic pauses. The longer runs below show it.

Runs with XOFF at 448 words
~~~~~~~~~~~~~~~~~~~~~~~~~~~

XOFF was lowered from 640 to 448 words after the runs above (Specification, Budgets, Pause
headroom). All eight full-length runs were repeated on the working tree over commit 3a18af7, the
MAC testbench, the top-level cases and lint with them. Coverage, the netlist, four-state and
place-and-route checks were not run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - MAC testbench
     - ``tb/mac/run.sh``
     - pass, 32 of 32 at rx +100 and -100 ppm. ``pause_headroom`` peaks at 955 of 1,024 words
   * - MAC testbench on bad inputs
     - the same with XOFF at 640 and at 518 words
     - fails as it must, ``pause_headroom`` drops one frame at both offsets. At 517 words it passes
       with the fill at 1,024
   * - Full-length runs
     - ``FULL_JOBS=2 tb/top/run_full.sh drifting_clocks core_stop_paused core_stop_ignored``, and
       the other five cases in two more calls
     - pass, 8 of 8 (below)
   * - Onset holds
     - ``--lead`` from 30 to 70 us at 3,000 rows, each through the model and the full-length
       testbench
     - 13 runs, all model-matched, PAUSE from 42 us (194 rows) on and none up to 41 us (190 rows)
   * - PAUSE band on a bad input
     - ``FULL_ROWS=3000 tb/top/run_full.sh drifting_clocks`` in a scratch copy whose generator holds
       port 1 for 42 us by default
     - fails as it must, a miss with one PAUSE from port 0 where none is expected
   * - Top-level cases
     - ``TB_PARALLEL=3 make sim JOBS=3``
     - 55 pass, and ``ecc_mirror_single`` and ``ecc_mirror_double`` miss as listed in
       ``tb/top/known_misses.txt``
   * - Lint
     - ``make lint``
     - 0 findings

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated
     - Our PAUSE frames
     - Partners held (byte times)
     - Dropped
     - Model comparisons
   * - ``drifting_clocks``
     - 15.06 ms
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 120,533, all matched
   * - ``core_stop_paused``
     - 18.89 ms
     - 1 and 1
     - 497,245 and 498,241
     - 0 and 0
     - 120,437, all matched
   * - ``core_stop_ignored``
     - 14.84 ms
     - 1 and 1
     - 0 and 0 (ignored)
     - 392 and 392
     - 120,280, all matched
   * - ``back_to_back``
     - 13.74 ms
     - 1 and 0
     - 387 and 0
     - 0 and 0
     - 121,731, all matched

``line_rate``, ``both_ports_new``, ``clustered`` and ``offset_repeats`` sent no PAUSE and are left
out of the table. Simulated times and drops are those of the fd37101 runs above, and the sustained
rates differ by at most 0.002 million a second (``back_to_back`` 9.266 against 9.268). At 640 words
``back_to_back`` sent no PAUSE. Its one PAUSE now comes 10 to 11 ms into the run and holds port 0's
partner for 387 byte times (3.1 us). It has not been traced, and the rate target is still met.

The drifting-clock band of the script was changed while the runs went on, and bash stopped with a
syntax error after the verdicts of ``back_to_back`` and ``offset_repeats``, before the summary line.
``drifting_clocks`` and ``back_to_back`` were then run again with the final script, with the same
figures and a pass, and the band's bad input was run with it too. In ``core_stop_paused`` each port sends one XOFF early in the 4 ms stop
at either threshold, and the partners stay held (about 3.98 ms of byte times) until the core runs
again.

Longer drifting-clock runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs were made with XOFF at 640 words. The first measurement of the lead held port 1 back
from the start of the column and gave 167 to 185
rows, because the backlog of the job start adds to the lead there. The run at 1,050,000 rows was
sized from it (210 rows gained) and sent no PAUSE, which the script of that time reported as a miss.
Held back after the 20th frame instead, the lead needed is 232 to 255 rows, so 210 rows fall short,
and the script and ``--lead`` were changed to that measurement. The run at 1,350,000 rows gains 270.

.. list-table::
   :header-rows: 1

   * - Rows a port
     - Gain
     - Simulated
     - Wall time
     - Our PAUSE frames
     - Dropped
     - Model comparisons
   * - 60,000
     - 12 rows
     - 15.06 ms
     - 195 s
     - 0 and 0
     - 0 and 0
     - 120,533, all matched
   * - 1,050,000
     - 210 rows
     - 251.26 ms
     - 2,922 s
     - 0 and 0
     - 0 and 0
     - 2,101,258, all matched
   * - 1,350,000
     - 270 rows
     - 322.90 ms
     - 3,363 s
     - 1 and 0
     - 0 and 0
     - 2,701,373, all matched

The commands were ``FULL_BUILD=build/full-long FULL_ROWS=1050000 FULL_WALL=7200 tb/top/run_full.sh
drifting_clocks`` and the same with ``FULL_ROWS=1350000 FULL_WALL=5400``. The script was edited
while the first of them ran, so bash stopped with a syntax error after the verdict line and before
the summary line. The simulation log itself is complete.

In the 1,350,000-row run port 0 sent its one PAUSE at 284 ms, about 1.32 million rows and 264 rows
gained, and the partner held for 3,086 byte times (24.7 us). Port 1 sent none, no frame was dropped
and the run sustained 9.273 million strings a second. The Clock offset budget gives the faster port
up to 200 ppm of its time in pause. Port 0 must regain the 3 KB between XON and XOFF, about 115
rows or 0.12 s, before its next PAUSE, so 24.7 us per cycle is about 200 ppm. The run ends before a
second PAUSE, so only one cycle was seen, and over the whole run the share is 76 ppm. With XOFF at
448 words the gap between XON and XOFF is 1.5 KB, about 57 rows or 0.06 s, so each cycle should
hold the partner for about half as long at the same share.


Runs with the write pointer's fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill that XOFF and XON are tested on was then taken from the write pointer, and XOFF was raised
to 640 words (Specification, Budgets, Pause headroom). The checks below ran on the working tree over
commit c9127a1, on at most three cores. Coverage, the netlist, four-state and place-and-route checks
were not run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - MAC testbench
     - ``tb/mac/run.sh``
     - pass, 32 of 32 at rx +100 and -100 ppm. ``pause_headroom`` peaks at 963 of 1,024 words
   * - MAC testbench on bad inputs
     - the same with XOFF at 702 words, and with the committed pointer's fill at 640 words
     - fails as it must. At 702 words ``pause_headroom`` drops one frame at both offsets (at 701 it
       passes with the fill at 1,024). With the committed pointer our PAUSE starts 3.7 us after the
       result frame
   * - Full-length runs
     - ``FULL_JOBS=1 tb/top/run_full.sh CASE``, two cases side by side
     - pass, 8 of 8 (below)
   * - Drifting run
     - ``make drift-run``
     - pass, 1,050,000 rows a port model-matched, one PAUSE from port 0 at 15.76 ms, no drop,
       9.275 million strings a second, 4,944 s of simulation (Drifting run)
   * - Onset holds
     - ``--lead`` from 44 to 80 us at 3,000 rows, each through the model and the full-length
       testbench
     - 12 runs, all model-matched, PAUSE from a largest lead of 255 rows (54 us) on and none up to
       246 rows (52 us)
   * - Drifting targets on bad inputs
     - ``FULL_ROWS=3000 tb/top/run_full.sh drifting_clocks`` in scratch copies with XOFF at 200 and
       XON at 100 words, with the required lead lowered to 0 rows, and with ``case_lead.py`` stopping
       with an error
     - fails as it must: a miss with PAUSE from port 0 at a lead of only 6 rows, a miss with no
       PAUSE from port 0 at a lead of 6 rows, and a failure because the lead could not be computed
   * - Top-level cases
     - ``TB_PARALLEL=1 tb/top/run_all.sh tb/top/ci_cases.txt``
     - 72 pass, and ``ecc_rx_fifo_long_string`` misses as listed in ``tb/top/known_misses.txt``
   * - Lint
     - ``make lint``
     - 0 findings
   * - Synthesis
     - ``make synth``
     - pass, 32,516 LUT4, 14,784 TRELLIS_FF and 166 DP16KD, against 32,203, 14,742 and 166 for
       commit c9127a1 synthesized the same way

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated
     - Sustained
     - Our PAUSE frames
     - Partners held (byte times)
     - Dropped
     - Model comparisons
   * - ``line_rate``
     - 15.06 ms
     - 9.274 million/s
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 120,540, all matched
   * - ``both_ports_new``
     - 15.87 ms
     - 9.274 million/s
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 121,006, all matched
   * - ``clustered``
     - 15.03 ms
     - 9.275 million/s
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 120,524, all matched
   * - ``back_to_back``
     - 13.74 ms
     - 9.268 million/s
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 121,731, all matched
   * - ``offset_repeats``
     - 15.28 ms
     - 9.267 million/s
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 120,547, all matched
   * - ``drifting_clocks``
     - 15.06 ms
     - 9.286 million/s
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 120,533, all matched
   * - ``core_stop_paused``
     - 18.89 ms
     - 6.700 million/s, not judged
     - 1 and 1
     - 497,245 and 498,241
     - 0 and 0
     - 120,437, all matched
   * - ``core_stop_ignored``
     - 14.84 ms
     - 9.280 million/s, not judged
     - 1 and 1
     - 0 and 0 (ignored)
     - 392 and 392
     - 120,280, all matched

``back_to_back`` no longer sends the short PAUSE that it sent at 448 words. The two core-stop runs
give the same figures as before, with one XOFF a port at about 4.5 ms, early in the stop.

Four-state findings
~~~~~~~~~~~~~~~~~~~

Icarus 13 rejected constructs in four RTL files and the PLL model (two variable indices into a
packed array in ``probe_lane``, ``dict_memory`` and ``tureen_top``, an unpacked array argument in an
older ``insert_allocator``, a ``string`` localparam in the PLL model), and in a rewritten copy
``sdram_a`` and ``sdram_ba`` were unknown while no command was issued. The constructs are now
written in forms that both Icarus and the synthesis flow take, in the sources themselves, and the
SDRAM controller holds its address and bank pins defined from reset. ``tb/sdram`` carries its own
Icarus check of the SDRAM pins after reset.


Place and route on four seeds
-----------------------------

``make seeds`` routes the whole design on the committed seed (1) and on seeds 2, 3 and 4 side by
side, each in its own ``make pnr SEED=n`` with one nextpnr thread, and then runs
``scripts/timing_summary.py`` over the four run folders. Each run is ``flow/pnr.sh``: nextpnr-ecp5
with the committed LPF, the floorplan (``--pre-place flow/floorplan.py``), the static placer and
router1, and never an allow-fail or allow-unconstrained option. It writes ``report.json``,
``routed.json`` (for ``scripts/placement_picture.py``), ``pnr.log``, the floorplan table and the
configuration. Only when nextpnr passes does ``ecppack`` pack ``tureen.bit``, which stays in
``build/``. When a clock fails, nextpnr still writes its report and netlist and then stops with an
error, so that seed's ``make pnr`` fails and the summary judges it from its report.

For every run the summary prints each clock with its Fmax, target, worst setup slack (the period
less the critical path), worst hold slack and result, then the worst path of every pair of clocks
and its utilization. A crossing passes when the routed delay of its worst path (clock-to-out,
logic, routing and setup, without the clock network) is below the tighter of the two periods, or
half of it between a rising and a falling edge. Clock periods come from the report and from the
constraints that nextpnr logs while packing, which include the PLL outputs. The summary exits
with 1 when a report or log is missing or does not parse, when routing did not complete, when a
hold violation cannot be parsed, or when any clock, hold check or crossing fails. The release
needs every clock met, hold included, on seed 1 and on at least one of seeds 2 to 4.

nextpnr does not time the core gate's enable into the DCCA, so ``flow/gate_route.py`` runs after
routing and writes the routed delays of that net and of core_free to the flop and to the DCCA
into ``gate_route.json``. The summary checks them against the bound of the clock and reset plan
(Core gate) on every seed and fails the seed when the file or a figure is missing.

nextpnr 0.11.1 checks hold (min delay) on every clock after routing, but it prints only the
violations (``N Hold/min time violations`` and one path each, the last segment giving the slack),
stops with an error as it does for setup, and puts no hold figure in the JSON report. The summary
therefore takes the worst negative hold slack per clock from the log, and "none" means that no
path had a negative slack, not that the margin is known. A shift register of 64 stages on a clock
kept on general routing (``--no-promote-globals``) gave 2 violations, the worst at -0.13 ns, which
shows that the check runs in this version.

The summary was seen to fail on bad inputs made from the seed 1 run folder:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the routed seed 1 run (units floorplan), as it is
     - FAIL, four clocks miss, exit 1
   * - its report with every Fmax raised above the target
     - PASS, exit 0
   * - no ``report.json``
     - FAIL, "no report.json", exit 1
   * - ``report.json`` cut after 5,000 bytes
     - FAIL, "report.json does not parse", exit 1
   * - the passing report with a two-path hold violation of ``clock_core`` added to the log
     - FAIL, clock_core hold -0.13 ns, exit 1
   * - the same violation cut off before its hold segment
     - FAIL, "log ends inside a hold violation", exit 1
   * - a crossing into ``clocks.clock_core_free``, before the summary read the PLL constraints
     - FAIL, "no period for one of the clocks", exit 1

The four-seed runs and their summaries are recorded in ``runs/``. The seventh run (commit
cb88798) met every clock on seeds 2, 3 and 4 and missed transmit on seed 1 by 0.23 ns, and
``ecppack`` packed a bitstream for each passing seed. The eighth run (commit fd37101, the final RTL)
met every clock on seed 3, which ``ecppack`` packed, and the core, SDRAM, bridge and control clocks
on every seed. It missed transmit on seeds 1 and 2 and receive 0 on seed 4 (the run record gives
every figure). No seed of either run printed a hold violation, and every
crossing's worst routed path is under 9.5 ns against bounds of 8 to 20 ns.

The summary's own checks were seen to fail on bad inputs, as listed above.
