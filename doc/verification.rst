tureen-proto verification
=========================

The bit-exact model defines every code word, result frame, model-compared flag and counter. The
top-level testbench drives the real top level through its pins from a case file, and compares what
it sees against the model's output for the same case file.


Case files
----------

A case file is plain text, one event a line. Blank lines and lines starting with ``#`` are
ignored. The first word of an event names its stream: ``p0`` and ``p1`` are the two link partners,
``host`` is the USB bridge model, and ``set`` lines configure the case. Each stream runs its events
in order. Streams meet only at ``mark`` and ``wait``.

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``set NAME VALUE``
     - ``idle_timeout`` (core cycles, default 500000), ``ppm0`` and ``ppm1`` (partner clock offset,
       default 0), ``pause_ignore0`` and ``pause_ignore1`` (0 or 1), ``seed``
   * - ``pN frame HEX``
     - send a frame, given without FCS as hex bytes, the partner appends a good FCS
   * - ``pN badfcs HEX``
     - send the frame with a corrupted FCS
   * - ``pN idle NS``
     - no frame for NS nanoseconds (the partner still sends idle and in-band status)
   * - ``pN link_down``, ``pN link_up``
     - change the in-band link status, RXC keeps running
   * - ``pN clock_stop``, ``pN clock_start``
     - stop or restart RXC. After a restart the partner sends nothing for 2 us, because the rx
       domain stays in reset until the watchdog has seen the clock again
   * - ``pN abort``
     - after every earlier frame of this port has been received, the host writes ABORT for this
       port, and the stream waits for the write to complete
   * - ``pN wait_start N``
     - wait until the design has taken the case's N-th ``job_start`` (counted from 1, JOB_STATUS
       bit 17 clear after the write). The model takes that job's start at this point of the port's
       stream, so a clock stopped or a link down here cuts the column off at once with no rows
   * - ``host job_start JOB``
     - wait until no start is pending (JOB_STATUS bit 17 clear), then write JOB_START
   * - ``host core_stop NS``
     - stop the core clock for NS nanoseconds, with core register reads while stopped
   * - ``host reset DOMAIN``
     - run a soft reset of ``core``, ``sdram``, ``rx0``, ``rx1``, ``tx`` or ``host``
   * - ``host inject MEMORY ADDRESS MASK``
     - arm a fault (MEMORY is ``bucket``, ``heap``, ``staging0``, ``staging1``, ``map0``,
       ``map1``, ``rxfifo0`` or ``rxfifo1``, ADDRESS and MASK in hex)
   * - ``host wait_jobs N``
     - wait until N jobs have completed since the start of the case
   * - ``STREAM mark NAME``, ``STREAM wait NAME``
     - set a named mark, or wait until it is set
   * - ``STREAM idle NS``
     - wait

A column is cut off by ``link_down``, ``clock_stop``, ``abort``, or by an ``idle`` longer than the
idle timeout. The model takes the cut-off point from the position of that event in the port's
stream: the column ends after the port's last complete frame before it.

Without ``wait_start`` the model assumes that a port's clock and link are back before the next job
starts, and a ``clock_stop`` or ``link_down`` between two columns affects neither.

The RX FIFOs have no injection port, so for ``rxfifo0`` and ``rxfifo1`` the testbench flips the
stored codeword in the block RAM 1 ns after the next write of that word, and the registers are not
touched. Such a fault is armed at once rather than at the next job start. ADDRESS is the FIFO word
(0 to 1,023), counted from 0 after bring-up and after every core reset. Every stored frame takes
whole 8-byte words without its FCS. After a one-bit RX FIFO fault the testbench also checks that the
corrected-error count is above zero, which shows that the flip was made and read.

The testbench waits after every reset until JOB_STATUS bit 20 reads 0 before the host stream goes
on. A core reset abandons every job that has started and not completed, and the model leaves those
jobs out of its output. Faults are armed before the job that writes the word starts.


PHY management events
---------------------

The testbench has a PHY model on the management pins for each port, strapped to address 1 (port 0,
answering 300 ns after MDC rises) and 2 (port 1, answering at once). Each model holds a control
register (0, reset value 0x1140, bit 15 a self-clearing reset), a status register (1, 0x7949), two
ID registers (2 and 3, 0x7475 and 0x7201 or 0x7202) and an advertisement register (4, 0x01E1).
Other registers read 0 and ignore writes. phy_reset_n low returns every register to its reset
value. The models check the preamble, ST, OP, write TA, that the master lets go of MDIO in both TA
bits of a read, the MDC period and high and low times, and the MDIO setup and hold of every bit
the master drives. Their errors are reported at the end of every case as ``port 0 PHY management``
and ``port 1 PHY management``.


.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``host mdio_write PHY REGISTER VALUE [stopped]``
     - write VALUE (hex) to REGISTER of the PHY at address PHY (both decimal), wait until
       MDIO_STATUS shows the frame ended and check that the command was not dropped
   * - ``host mdio_read PHY REGISTER VALUE [stopped]``
     - read REGISTER and check that the data is VALUE, or with VALUE ``none`` that no PHY answered
   * - ``host phy_reset NS``
     - hold phy_reset_n low through PHY_CONTROL for NS nanoseconds, checking the pin both ways.
       NS must be at least the PHY reset pulse of the interface (10.1 ms), because the pin stays
       low that long after any shorter request

With ``stopped``, the core clock is stopped before the frame and started again after it, and a core
register read after the frame must be answered with the core-stopped status. The model takes all
three events as no-ops.


Trace capture events
--------------------

The host stream can also drive the trace capture through the USB bridge model.


.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``host trace_arm RECORDS TRIGGERS POST VALUE MASK``
     - write TRACE_MATCH_VALUE, TRACE_MATCH_MASK and TRACE_MATCH_HIGH, then TRACE_CONTROL with the
       arm bit, and wait until the command has landed. RECORDS and TRIGGERS are ``none`` or class
       names joined by commas (``commit``, ``result``, ``frame``, ``cutoff``, ``insert``,
       ``error``), POST is the post-trigger count, VALUE and MASK are 36-bit hex
   * - ``host trace_stop``
     - write TRACE_CONTROL with the arm bit clear and wait until the stop has landed
   * - ``host trace_read``
     - stop the core clock, read TRACE_STATUS, TRACE_LOST and every buffer word that holds a
       record, oldest first, then restart the core clock
   * - ``set trace_frame_rows 0``
     - leave the first-row field of frame records out of the comparison (default 1)

A capture covers the jobs started after its ``trace_arm`` and before its ``trace_stop`` or
``trace_read``. The records read are compared at the end of the case, as the trace capture note
describes (Verification). A case that arms the trace must read it, and every readout must compare
at least one record.


Model output
------------

``tureen-model CASE OUTDIR`` writes, for every job that completes:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``job<index>_column<port>.hex``
     - one 8-digit hex code word a line, row 0 first
   * - ``job<index>_result<engine>.hex``
     - one result frame a line, hex bytes without FCS
   * - ``registers.txt``
     - ``NAME VALUE`` for every model-compared register at the end of the case

``index`` counts jobs from 0 in start order. Values are hex.

The model also writes ``events.txt`` with the events that trace records are compared against, one
a line, filed under the index of the job whose column reading met them:

.. list-table::
   :header-rows: 1

   * - Line
     - Event
   * - ``frame JOB PORT REASON ROW``
     - a frame taken or dropped, with the trace frame reason and the first-row field of its header
       (0 for a frame too short to hold it)
   * - ``cutoff JOB PORT CAUSE ROWS``
     - the end of a column, with the trace cut-off cause and its row count
   * - ``insert JOB CODE ADDRESS``
     - a dictionary insert, with the heap word address of its header
   * - ``flags JOB BITS``
     - the ERROR_FLAGS bits that the job set first, in hex

Numbers are decimal unless stated.

Passing a case
--------------

The testbench compares every expected column row, every expected result frame and every register
in ``registers.txt``, and prints ``model comparisons N`` with the sum. A case passes only when its
last line reads ``P passed, 0 failed`` with P above zero and N is above zero, so an empty or
unreadable expectation fails. ``run_case.sh`` checks both, and the testbench fails the run itself
when N is zero. An expected empty column counts as no comparison.

A frame that finds its RX FIFO full is dropped whole by the MAC and is not counted in
FRAMES_DROPPED, so the model cannot know it. The testbench records every such drop at the MAC and
matches it to the partner frame whose FCS ended last before it. At the end of the streams it writes
the case again with those frames turned into comments, runs the model on it (``+model=PATH``, which
``run_case.sh`` and ``run_full.sh`` pass), and compares against that output instead. The rows of a
dropped frame are then absent and the next frame sets the row-gap flag, in the model as in the
design. A drop that matches no frame, or two drops on one frame, fail the case. A column whose
end-of-column frame is dropped has no end in the filtered case, so the model leaves the job out and
the case fails, although the design cuts the column off at its idle timeout. A case that ignores
PAUSE must therefore send its last frames after the FIFOs have room again.


Fault injection
---------------

Every SRAM of the ASIC is an ``ecc_ram`` macro wrapper, and the table below lists which of them the
top-level cases reach. A register fault must have been applied by the time the next one is armed or
the case ends (INJECT_SELECT bit 31 clear), and a one-bit fault must raise CORRECTED_ERRORS between
its arming and that check, so a fault that never reaches its word, or is never read, fails the case.


.. list-table::
   :header-rows: 1

   * - Memory
     - Route
     - One bit (corrected)
     - Two bits (flagged)
   * - bucket table
     - INJECT_SELECT 1
     - ``faults``, ``faults_skew``, ``ecc_single_bits``
     - ``faults``, ``faults_skew``
   * - string heap
     - INJECT_SELECT 2
     - ``faults``, ``faults_skew``, ``ecc_single_bits``
     - ``faults``, ``faults_skew``, ``ecc_hit_skew_level``, ``ecc_hit_skew_lag``,
       ``ord2_copy_fault``, ``ord3_hit_rewalk``
   * - staging rings
     - INJECT_SELECT 3, 4
     - ``faults`` (ring 0), ``ecc_single_bits`` (both)
     - ``faults``, ``faults_skew`` (ring 1)
   * - code maps
     - INJECT_SELECT 5, 6
     - ``ecc_single_bits``
     - ``faults``, ``faults_skew``
   * - RX FIFOs
     - testbench flip
     - ``ecc_rx_fifo_single``
     - ``ecc_rx_fifo_double``
   * - trace buffer
     - none
     - not run
     - not run

The copies of the last two inserts are LUT RAM that hold the heap words as written, and a heap fault
reaches them through ``ord2_copy_fault``. The reorder window, the lane and parser string buffers,
the pair buffer and the result frame buffers are LUT RAM without SECDED, so they have nothing to
inject. The trace buffer has no injection route and is read only through the trace readout, so its
case waits for a testbench that reads records back, and the ECC status bits of the trace registers
are not yet checked.


Resets of one domain
--------------------

Every domain with a SOFT_RESET bit has cases that reset it alone while traffic runs. ctrl has no
soft reset (Specification, Resets).

.. list-table::
   :header-rows: 1

   * - Domain
     - Cases
     - Traffic over the reset
   * - core
     - ``reset_core``, ``core_reset_clock_lost``, ``core_reset_clock_still_lost``
     - both ports part way through a column, which the reset abandons
   * - sdram
     - ``reset_sdram``
     - port 0 holds back the end of its column until the reset is over, so it meets the encode
   * - rx0, rx1
     - ``reset_rx0``, ``reset_rx1``
     - the reset port waits between frames, the other port keeps sending
   * - rx0, rx1
     - ``reset_rx0_mid_frame``, ``reset_rx1_mid_frame``
     - a frame starts as the port's reset is asserted and is lost whole, the next follows it after
       the gap, and the other port keeps sending
   * - tx
     - ``reset_tx``
     - aimed at the middle of the result frames of a join
   * - host
     - ``reset_host``
     - a job encoding on both ports

After every soft reset the testbench reads JOB_STATUS as soon as SOFT_RESET reads back 0 and accepts
either the done or the refused status. That read reaches the register bus some tens of host cycles
after the sequence ends. The first cycle after a reset is covered by the cases below instead.


First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

For each domain one case places an access on the first edge after the domain's reset net is
released inside the design (``reset_n_rx``, ``reset_n_host``, ``reset_n_core``, ``reset_n_sdram``
and ``reset_n_tx`` of the top level, the outputs of the reset sequencer). The testbench waits for
that net by hierarchical reference and times the access from it, so these cases need the RTL
hierarchy. The netlist and stub builds reject their events, and also ``phy_pulse`` and
``phy_reset_end`` below, as unknown.

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``pN first_frame DOMAIN HEX``
     - wait until the reset of DOMAIN ends (``rx`` for the port's own rx domain, or ``core``) and
       send the frame so that its first preamble nibble is sampled on the first RXC edge after the
       release. The model takes it as a ``frame``
   * - ``host reset_first DOMAIN``
     - run the soft reset of ``host``, ``core``, ``tx`` or ``sdram`` as ``reset`` does, with the
       access of that domain timed to the release

Each case checks that the access reached the design on the edge that was due, and fails when it
came one cycle later. Every timing check was seen to fail once in a planted copy of the testbench:

- the RX frame queued 8 ns after an rx release and 9 ns after a core release,
- the FIFO's RXF# released one usb_clkout period late, for the host and for the core reset,
- the tx and sdram resets written without waiting for their access to be there.

The outcome check of the RX frames failed on a planted copy of the MAC that ignores refuse at its
decision, where both frames of ``reset_core_first_cycle`` were committed although refused.

.. list-table::
   :header-rows: 1

   * - Case
     - Access and the edge it is due on
     - Outcome required and seen
   * - ``reset_rx0_first_cycle``, ``reset_rx1_first_cycle``
     - the port's next column frame, first nibble on the first RXC edge after the rx release
     - taken whole when rx refuse is low from the delimiter to the MAC's decision, discarded whole
       and uncounted otherwise. Refuse was released before the delimiter and the frame was taken
   * - ``reset_host_first_cycle``
     - an ID read offered in the FIFO (RXF# low) on the first usb_clkout edge after the release
     - the bridge holds the command while the host side refuses and reads it after, and the read
       must be answered done with the ID and no RD# strobe before refuse is released. Refuse fell
       500 ns after the release and the first RD# 17 ns later
   * - ``reset_core_first_cycle``
     - a JOB_STATUS read, and a frame of the next job on each port
     - the read is refused and retried until done, and it was refused once. Both frames met rx
       refuse at their delimiters and were discarded whole
   * - ``reset_tx_first_cycle``
     - a result frame ready in a TX buffer on the first tx edge after the release
     - sent whole once refuse is released and equal to the model's frame
   * - ``reset_sdram_first_cycle``
     - a DMA write offered and refused on the first core edge after the release
     - taken once the DMA's core side stops refusing, which was 350 ns after the release, with
       the job's counts and the next job equal to the model and no SDRAM protocol violation

A register access from the FIFO reaches the design only on the first usb_clkout edge that comes at
least a period less 4 ns (the FIFO's output delay) after the release. For the host reset, which is
released on usb_clkout, that is the first edge. For the core reset it can be the second. In the
same way the partner drives a symbol 2 ns ahead of RXC, so after a core reset the first RXC edge more
than 2 ns after the release is the one due. The core and RX clocks have a fixed phase in these
cases, and that edge was the second one after the release. The register access is aligned at the
FIFO pins, not at the core side of the register bridge, which a host access cannot reach sooner.

A frame that the testbench expects to be discarded is left out of a second model run, in the same
way as an overflow drop (Passing a case). Its rows are then absent and the next frame sets the
row-gap flag in the model as in the design.

The tx case writes SOFT_RESET once port 0 has a result frame waiting behind the one being sent,
because the reset waits for the frame on the wire and the next one is then due at the release. The
sdram case writes SOFT_RESET once the encode commits rows, and both ports send frames of four rows
so that some rows wait at the refused DMA write. Without that wait the reset came before the job's
first commit. ``reset_sdram`` has the same timing as that first version and was not checked for it.


PHY reset pulse
~~~~~~~~~~~~~~~

The testbench times every low pulse of phy_reset_n, from its falling edge or from the end of the
button reset when that is later, to its rising edge, and fails any pulse shorter than the specification's
minimum of 10.1 ms (Interface, PHY management). Most cases end before the pin rises, so they measure nothing.
``reset_phy_pulse`` runs no job. Its ``host phy_reset_end`` waits for the end of the pulse of the
bring-up control reset, and ``host phy_pulse`` writes PHY_CONTROL bit 0 as 1 and at once as 0, so
that the pulse counter alone holds the pin low. Each event fails unless exactly one pulse was
measured. ``mdio_management`` measures its two pulses in the same way. The netlist and stub builds
leave the check out, because the stub top has no pulse counter.

.. list-table::
   :header-rows: 1

   * - Pulse
     - Measured
   * - after the control reset of bring-up
     - 10.104 ms
   * - after PHY_CONTROL written 1 then 0
     - 10.100 ms

The bring-up pulse is timed from the end of the button reset, although the ctrl reset lasts about
4.4 us longer while the PLLs lock, so only the PHY_CONTROL pulse times the counter to the cycle. The
check failed on the PHY_CONTROL pulse (10.096 ms) of a planted copy of the design with a counter of
252,400 cycles, and the bring-up pulse of that copy still passed at 10.100 ms.

``reset_phy_pulse`` simulates 20.2 ms and compares only the registers with the model. Both RX
clocks are stopped, which made it about a fifth faster than with them running. On a loaded machine
it took 279 s against 293 s for ``mdio_management`` (21.6 ms) in the same run, and
``mdio_management`` takes about 105 s in CI, so the new case costs about 100 s of one core. It is
last in the CI list, so it can lengthen the top-level stage of CI by up to that time.
