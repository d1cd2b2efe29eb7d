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
   * - ``pN idle_timeout``
     - the column is cut off here by the idle timeout, for the model only. The partner sends
       nothing, and the case keeps the port quiet until the job has completed
   * - ``pN abort``
     - after every earlier frame of this port has been received, the host writes ABORT for this
       port, and the stream waits for the write to complete
   * - ``pN wait_start N``
     - wait until the design has taken the case's N-th ``job_start`` (counted from 1, JOB_STATUS
       bit 17 clear after the write). The model takes that job's start at this point of the port's
       stream, so a clock stopped or a link down here cuts the column off at once with no rows
   * - ``host job_start JOB [COLLATION]``
     - wait until no start is pending (JOB_STATUS bit 17 clear), then write JOB_START with JOB in
       bits 15-0 and bit 16 set for COLLATION ``nocase``. COLLATION is ``binary`` (the default)
       or ``nocase``
   * - ``host job_start_ignored JOB [COLLATION]``
     - write JOB_START at once, while the start before it is still pending, so that the design
       ignores it. The testbench clears ERROR_FLAGS bit 31 first and fails the case unless
       JOB_STATUS bit 17 reads 1 right before the write and bit 31 is set after it. The model
       takes the event as a no-op, and the case keeps the running job's columns open until the
       write is done
   * - ``host core_stop NS``
     - stop the core clock for NS nanoseconds, with core register reads while stopped
   * - ``host reset DOMAIN``
     - run a soft reset of ``core``, ``sdram``, ``rx0``, ``rx1``, ``tx`` or ``host``
   * - ``host inject MEMORY ADDRESS MASK``
     - arm a fault (MEMORY is ``bucket``, ``heap``, ``staging0``, ``staging1``, ``map0``,
       ``map1``, ``rxfifo0``, ``rxfifo1``, ``mirror`` or ``trace``, ADDRESS and MASK in hex)
   * - ``host wait_jobs N``
     - wait until N jobs have completed since the start of the case
   * - ``STREAM mark NAME``, ``STREAM wait NAME``
     - set a named mark, or wait until it is set
   * - ``STREAM idle NS``
     - wait

A column is cut off by ``link_down``, ``clock_stop``, ``abort``, ``idle_timeout``, or by an
``idle`` longer than the idle timeout. The model takes the cut-off point from the position of that
event in the port's stream: the column ends after the port's last complete frame before it. Each of
these does nothing to a column that has already ended. ``idle_timeout`` names a cut whose time the
stream does not give, such as after a dropped end-of-column frame. The design's timer runs only
while the column is open, the core clock runs, the RX FIFO is empty and none of our PAUSE is in
force, so no frame of that port, not even one of a newer job, may follow before the job completes.

Without ``wait_start`` the model takes every event before a column's first frame as coming before
its job's start. A ``clock_stop``, ``link_down``, ``abort`` or ``idle`` there affects no column, the
first one of the stream and the first after a ``core_reset`` included, so the case must have the
clock and link back before the job starts.

The RX FIFOs have no injection port, so for ``rxfifo0`` and ``rxfifo1`` the testbench flips the
stored codeword in the block RAM 1 ns after the next write of that word, and the registers are not
touched. Such a fault is armed at once rather than at the next job start. ADDRESS is the FIFO word
(0 to 1,023), counted from 0 after bring-up and after every core reset. Every stored frame takes
whole 8-byte words without its FCS. After a one-bit RX FIFO fault the testbench also checks the
corrected-error count, as listed under Fault injection.

The testbench waits after every reset until JOB_STATUS bit 20 reads 0 before the host stream goes
on. A core reset abandons every job that has started and not completed, and the model leaves those
jobs out of its output. Faults are armed before the job that writes the word starts, apart from
``inject_now`` below.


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
       ``error``, ``folded``), POST is the post-trigger count, VALUE and MASK are 36-bit hex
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


Requests that meet
------------------

These events drive the meetings of the interface (Requests that meet) that need a request in the
middle of a job, a reset or a management frame. Each checks its own outcome at once, and the rest
is compared with the model as usual.

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``host job_start_ignored JOB``
     - write JOB_START while a start is pending. JOB_STATUS bit 17 must read 1 before and after
       the write, and ERROR_FLAGS bit 31 must go from 0 to 1. The model ignores the event
   * - ``pN clear_flags MASK``
     - after every earlier frame of the port has been received, wait until every bit of MASK (hex)
       reads 1 in ERROR_FLAGS, write MASK to ERROR_FLAGS, and check that those bits read 0 and no
       other bit fell
   * - ``pN set_timeout CYCLES``
     - write IDLE_TIMEOUT at this point of the port's stream and read it back
   * - ``pN core_reset``
     - wait until the host's next core reset has ended
   * - ``host inject_now MEMORY ADDRESS MASK``
     - arm a fault of INJECT_SELECT (``bucket`` to ``map1``) at once, also while a job runs, and
       whether or not the fault armed before has been applied
   * - ``host inject_mask MASK``
     - write INJECT_MASK_0 to _2 while the fault of the last ``inject_now`` may still be armed
   * - ``host reset_join FRAMES``
     - once port 0 has received FRAMES result frames since the event began, run the sdram reset as
       ``reset`` does. JOB_STATUS must show a join when SOFT_RESET is written, and ERROR_FLAGS bit
       31 must read 1 after the reset
   * - ``host mdio_read_reset PHY REGISTER VALUE CYCLE``
     - start a read of a register that holds VALUE (hex), write PHY_CONTROL bit 0 as 1 once MDC has
       risen CYCLE times in the frame, and leave it set. phy_reset_n must be low when the write is
       answered, MDC must rise 65 times in the frame, and MDIO_STATUS must hold the bits that the
       PHY drove before the pin fell and ones after them

The model takes these events as follows.

- ``job_start_ignored`` and ``mdio_read_reset`` change nothing.
- ``clear_flags`` clears the bits at its place in the port's stream. The model reads one port's
  stream at a time, so a case clears only flags that no other stream raises meanwhile.
- ``set_timeout`` is loaded into each port's timer at that port's next stored frame or next column.
  A case keeps the other port's gaps below half of both timeouts, because the model cannot place
  the write in that port's stream.
- ``core_reset`` ends the column of the abandoned job, and the port is between columns from there,
  as at the start of its stream.
- ``inject_now`` and ``inject_mask`` between a job's start and a ``wait_jobs`` that covers it arm
  the fault from that job's start, the last one winning. The case therefore holds back every write
  of the word until the event. Elsewhere they act as ``inject`` does, at the next start.
- ``reset_join`` is an sdram reset that meets the join of the last job started. The model writes
  that job's whole result frames as ``job<index>_cut<engine>.hex`` instead of its column and result
  files, and adds none of its pairs to PAIRS_0 and PAIRS_1.

For a cut join the testbench takes, on each port and in job order, the longest first part of those
frames that it received. None of them may start on the wire after the reset sequence has ended,
and their pairs are added to the model's PAIRS_0 and PAIRS_1 before the registers are compared.

In ``mdio_read_reset`` a bit of the read is the PHY's when its MDC rise comes at most one ctrl
cycle after phy_reset_n falls, because the master takes each bit from MDIO one ctrl cycle before
the rise and the PHY model lets go of MDIO when its reset falls. The second TA bit sets bit 2 in
the same way.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
     - Outcome on the RTL of commit c9127a1
   * - ``ignored_start``
     - job 602 pending behind job 601, whose port 0 holds back its last frame, when a start of job
       699 is written
     - passes. The start is ignored, bit 31 rises and jobs 601 and 602 match the model
   * - ``clear_flags_mid_job``
     - port 0's bad-FCS flag cleared and raised again by a second bad frame, port 1's row-gap flag
       cleared for good
     - passes
   * - ``inject_mid_job``
     - a two-bit fault on A's header armed after row 40 of job 621, replaced by a one-bit fault on
       B's header and made two bits by INJECT_MASK, before either word is written
     - passes. B's four repeats get the ECC code and A's keep their code
   * - ``idle_timeout_mid_job``
     - IDLE_TIMEOUT cut from 12,500 to 2,000 cycles 10 us into a 90 us gap of port 0, then a gap
       of 120 us
     - passes. The first gap is timed with the old value and the second cuts the column
   * - ``abort_no_column``
     - port 0 aborted after its column has ended while port 1 keeps job 641 open, then with no job,
       then after a core reset and before job 644 starts
     - passes. The first two aborts are dropped, and the third cuts job 644's column with no
       rows, because that RTL opened the first column after a core reset at the reset. Under the
       present rule (specification, Column end and cut-off) all three are dropped and job 644
       keeps its 40 rows
   * - ``phy_reset_mid_frame``
     - a read written while bring-up holds phy_reset_n low, PHY_CONTROL set after the eighth MDC
       rise of a read, and a read during that pulse
     - passes. All three reads return 0xFFFF with bit 2 set
   * - ``phy_reset_mid_read_data``
     - PHY_CONTROL set after the 54th MDC rise of a read of port 0's PHY (0x7201)
     - passes with 0x73FF and bit 2 clear, six data bits from the PHY
   * - ``sdram_reset_join``
     - an sdram reset once port 0 has received two of the four result frames of job 651, then two
       jobs, the second on job 651's maps
     - fails. Each engine sent three frames, all before the reset ended, and jobs 652 and 653
       match, but PAIRS_0 reads 0x18D against 0x147 and PAIRS_1 0x16C against 0x131, because the
       engines count the pairs of the frame that the reset discards
   * - ``three_cuts_held``
     - with no job encoding, a late frame of job 661 in port 0's RX FIFO, then an abort, a link
       drop, job 662's first frame and a lost RXC, before job 662 starts
     - fails. Port 0's column of job 662 has 40 rows against 20 and no lost-clock flag, because
       the parser drops the third held cut

The two PHY reset cases wait for the 10.1 ms pulse of bring-up and took 80 to 105 s each, so they
are not in the CI list. The other seven take 4 to 9 s.

``sdram_reset_join`` passes since the join engine counts a frame's pairs when it commits the frame
(Design review, ER-20). On the RTL of commit 42df9cc, the last before that change, it still failed
with PAIRS_0 at 0x18A and PAIRS_1 at 0x160, the 67 and 47 pairs of the two discarded frames.

Every check of these events was seen to fail once. Copies of the cases failed on the event's own
check or on the model comparison with the ignored start written when no start was pending, a clear
of a flag that was never raised, the last fault armed on a heap word that was already written, a
``reset_join`` waiting for nine frames of a four-frame join, port 0's ``core_reset`` replaced by a
plain wait, and a wrong register value in the data-phase read. A planted copy of the testbench
failed each remaining check: the IDLE_TIMEOUT and INJECT_SELECT read-backs compared against other
values, 0 written in place of the mask to clear, bit 31 expected clear after ``reset_join``, frames
taken as late when they started up to 30 us before the reset ended, 64 MDC rises expected, and
phy_reset_n expected high when the PHY_CONTROL write is answered.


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
   * - ``job<index>_cut<engine>.hex``
     - for a job whose join an sdram reset cuts (``reset_join``), every result frame that the join
       would have sent, in place of the other three files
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
       (0 for a MAC drop and for a header on an uncorrectable RX FIFO word)
   * - ``cutoff JOB PORT CAUSE ROWS``
     - the end of a column, with the trace cut-off cause and its row count
   * - ``insert JOB CODE ADDRESS``
     - a dictionary insert, with the heap word address of its header
   * - ``flags JOB BITS``
     - the ERROR_FLAGS bits that the job set first, in hex
   * - ``folded JOB PORT ROW CODE``
     - a row that committed as a hit on an entry whose stored spelling differs from its own
       bytes (trace class 6), in seq order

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
the case again with each of those frames replaced by ``pN overflow_drop``, runs the model on it
(``+model=PATH``, which ``run_case.sh`` and ``run_full.sh`` pass), and compares against that output
instead. The rows of a
dropped frame are then absent and the next frame sets the row-gap flag, in the model as in the
design. A drop that matches no frame, or two drops on one frame, fail the case. A column whose
end-of-column frame is dropped has no end in the filtered case, and the design cuts it off at its
idle timeout. A case that ignores PAUSE therefore follows each column's last frame with
``pN idle_timeout``, which does nothing while the end-of-column frame is kept and gives the model
the cut when it is dropped. Without it the model leaves the job out and the case fails.
``overflow_drop`` is written only by the testbench. The model takes it as the frame event of
reason 7 with row 0 and nothing else, so trace records of overflow drops are compared like those
of the other MAC drops.


Collation cases
---------------

The ``nocase_*`` cases drive the case-insensitive collation and trace class 6 (Specification,
Collation). They are listed with the committed cases of the model note and are in
``tb/top/ci_cases.txt``. The testbench writes JOB_START bit 16, runs the checks of
``job_start_ignored`` and compares ``folded`` events with the class 6 records.

Before the lanes and the allocator compared under the collation, all twelve failed, each first on
the codes of a nocase job (for example ``nocase_back_to_back`` job 1 row 1 of port 0, code 2
against 1, and ``nocase_faults`` job 0 row 9, code 12 against the ECC code, because the binary walk
left the entry at the case difference ahead of the bad word). The binary jobs among them matched
the model and both ignored starts of ``nocase_back_to_back`` passed. With the compares and class 6
in place (commit be351cb), all twelve match the model, folded-hit records included.

With the RTL hierarchy the testbench also checks, at every job begin, that ``job_collation`` of the
top level is bit 16 of that job's own start. Starts begin in the order written, and a core reset
drops the one that waits. The check prints ``job collations`` in every case that starts a job. It
passes in all twelve cases above and in every case of the CI list that starts a job, and the
netlist and stub builds leave it out. The checks were seen to fail on bad inputs, each in a copy
outside the tree:

- ``tureen_top`` with ``start_collation`` tied low: ``job collations`` fails in
  ``nocase_back_to_back``, whose job 752 began binary,
- ``core_registers`` whose ERROR_FLAGS bit 31 is not raised by an ignored start: both checks of
  bit 31 in ``nocase_back_to_back`` fail,
- ``back_to_back`` with a ``job_start_ignored`` written after the last job completed: the JOB_STATUS
  and bit 31 checks fail, and the write starts a job that the model does not have,
- ``back_to_back`` with the collation ``nocsae``: the testbench stops on that case line, as the model
  does,
- the RTL with trace class 6 tied low: ``nocase_staging_abort`` reads no folded-hit record
  against the model's 8 in each of its two captures.

The generator check runs each of them through the model. For every job without a fault it
compares the codes and the folded hits with a canonical walk of the generator's own, which takes
the strings from the case file's frames and folds them in Python. The fault and staging cases are
checked against the outcomes that the specification gives for them.


Collation in the lane and allocator benches
-------------------------------------------

The lane bench runs its plan as two jobs, the second under nocase with a dictionary of its own.
Its reference walk compares under the job's collation and gives the exact bit of every hit, and
``hash_reference.py`` folds the bytes of the nocase job before the CRC. The nocase job has:

- a string of all 256 byte values, so every byte goes through the fold of the hash,
- entries that differ from the probe only in bit 5 of a byte that is not a letter (0x40 and 0x60,
  0x5B and 0x7B, 0xC1 and 0xE1, 0x00 and 0x20, 0x3F and 0x1F, each way round, in the first and in
  the last word), which must miss,
- an entry of all 52 letters in the other case, and probes that differ from their entry in the
  case of the first, a middle or the last word, for lengths 1 to 512, which must be folded hits,
- a newer entry equal to the probe in the folded words 0 and 1 but not in word 2, ahead of the
  probe's own spelling, which must be an exact hit,
- a bad word behind a case difference, which must give a marked miss,
- 1,600 probes at the rate of the binary job, three quarters of them stored strings in random case.

The binary job gains an entry with the probe's header and the other case, which must miss, also
with a bad word behind the difference.

The allocator bench has a ``collation`` group (``ONLY=collation``). Its reference lists the folded
hits in commit order, and the bench checks every ``folded_valid`` pulse against that list and
against the commit taken in the same cycle. The jobs are:

- two spellings of a new string of 0 to 512 bytes in one row, then swapped in later rows, under
  both collations, and once with commit_ready high in a fifth of the cycles,
- a case difference in the first word, the second word, the last byte, or both ends,
- pairs of 64-byte strings that differ only in bit 5 of some bytes and have one hash under both
  collations. The bytes are chosen from a dependency among the hash changes of single bit-5 flips,
  so every pair reaches the data compare. Pairs of 0x40 and 0x60, 0x5B and 0x7B, 0xC1 and 0xE1
  must stay two strings, pairs of 0x41 and 0x61 and of 0x5A and 0x7A must be one under nocase,
- an insert that ends on a staging fault, followed by another spelling on the other port or on the
  same port,
- a lane hit whose bucket gets a newer entry from the other port of its row,
- re-checks from the mirror, from the heap behind a bad mirror header and past the mirror's oldest
  word, with commits held,
- six random mixes of spellings, with heap and bucket faults, and a rate job under nocase with the
  limits of the binary ones.

The bench also counts which step decided each folded hit, and fails unless the lane result at the
commit point, a lane result after a walk of newer entries, walks that end on a copy, on the mirror
and on the heap, and a commit delayed by a busy output have each raised one.

``tb/lane/run.sh`` passes with 51,834 checks (1,151 folded hits), and ``tb/alloc/run.sh`` with 1,355
checks on each of seeds 1, 2 and 3. The nocase rate job takes 1.00 cycles a hit and 5.09 a miss,
as the binary quarter-new job does. The binary cycle counts did not change. On seed 1 the ``ord``
and ``rate`` groups print the same job lines on 42df9cc and with the collation, and the lane bench
of 42df9cc run on the new RTL prints its rate line unchanged (2,400 strings in 9,221 cycles).

Every check was seen to fail in a copy of ``rtl/`` with one change. The new benches do not build
on the RTL without the collation (no ``collation`` port).

.. list-table::
   :header-rows: 1

   * - Change
     - Bench
     - What failed
   * - letter test of ``case_bits`` takes 0x5B and 0x7B, or 0x40 and 0x60, or 0xC1 and 0xE1 as
       letters
     - lane
     - 14 checks each: the hash of the 256-byte string and the two probes of that pair
   * - lane compare exact under both collations
     - lane
     - 2,302 checks
   * - lane compare folded under binary too
     - lane
     - the binary entry in the other case hits, and its bad word is read
   * - lane CRC not folded
     - lane
     - 5,460 checks
   * - lane exact bit taken from the last word only, or not cleared at a new entry
     - lane
     - 610 and 743 checks
   * - allocator compare exact under both collations
     - allocator
     - codes of the first nocase job, then a newer entry equal to a hit (assertion)
   * - allocator compare folded under binary too
     - allocator
     - ``binary, bit-5 pairs of one hash``
   * - allocator compare takes every byte as a letter
     - allocator
     - ``nocase, bit-5 pairs of one hash``
   * - exact bit of the walk from the last word only, or not cleared at a new entry
     - allocator
     - 9 and 16 checks, first in ``nocase, one word in the other case``
   * - lane's exact bit dropped at the commit point, in the reorder window or after a walk
     - allocator
     - 16, 19 and 4 checks, the last in the three ``nocase, lane hit behind a newer entry`` jobs
   * - folded hit dropped when its commit waits a cycle
     - allocator
     - ``nocase, two spellings in one row, commits stalled``
   * - ``folded_valid`` not qualified by commit_ready
     - allocator
     - 8 checks, pulses off their commit
   * - staging segments of an aborted insert not given back
     - allocator
     - ``nocase, aborted insert``, same port and other port, folded hits and codes


Fault injection
---------------

Every SRAM of the ASIC is an ``ecc_ram`` macro wrapper, and the table below lists which of them the
top-level cases reach. A register fault must have been applied by the time the next one is armed or
the case ends (INJECT_SELECT bit 31 clear), and a one-bit fault must raise CORRECTED_ERRORS between
its arming and that check, so a fault that never reaches its word, or is never read, fails the case.

CORRECTED_ERRORS is checked exactly where the stimulus fixes it:

- A case without a one-bit fault in a counted memory must end with CORRECTED_ERRORS at 0. The
  trace buffer is not counted, so ``ecc_trace_single`` is checked this way.
- Every RX FIFO word is fetched once and taken by the parser. When one-bit RX FIFO flips are the
  only one-bit faults of a case and no core reset flushes the FIFO, CORRECTED_ERRORS must equal
  the number of fetches of a word that still holds its flip (``ecc_rx_fifo_single`` and
  ``ecc_rx_fifo_single_tail``, one each).

Every other case is only checked for a rise, because its count is not fixed by the stimulus. A
dictionary word is counted once for every lane or walk that reads it, a map word for every build
read that is not skipped behind the same code and every probe row, a mirror word for every walk
that starts at it, and which of these happen depends on timing.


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
     - ``ecc_rx_fifo_single``, ``ecc_rx_fifo_single_tail``
     - ``ecc_rx_fifo_double``
   * - heap mirror
     - testbench flip, and INJECT_SELECT 2 with the heap word
     - ``ecc_mirror_single``
     - ``ecc_mirror_double``
   * - trace buffer
     - testbench flip
     - ``ecc_trace_single``
     - ``ecc_trace_double``

The copies of the last two inserts are LUT RAM that hold the heap words as written, and a heap fault
reaches them through ``ord2_copy_fault``. The reorder window, the lane and parser string buffers,
the pair buffer and the result frame buffers are LUT RAM without SECDED, so they have nothing to
inject.

The heap mirror and the trace buffer have no injection port of their own, so ``mirror`` and
``trace`` faults are made like RX FIFO faults. The testbench flips the stored codeword 1 ns after the
next write of the word, armed at once. ADDRESS is the mirror word (heap word address mod 512) or
the trace buffer word (0 to 2,047, the record number of a capture that has not wrapped). The model
takes both as no-ops, because neither memory holds anything the model defines. A flip counts as
live until its word is written again.

- Trace buffer. Every readout expects TRACE_ECC to show corrected (one bit) or uncorrectable (two
  bits) on the live flipped word and nothing on any other word, and at least one readout must
  flag it. The record of an uncorrectable word is compared with the flip undone, since the word is
  returned as stored. Trace buffer corrections are not counted in CORRECTED_ERRORS.
- Heap mirror. The allocator must read the live flipped word at least once, and a one-bit flip
  must raise CORRECTED_ERRORS. Both cases put the flip on the header of an entry that a re-check
  reads from the mirror. Row 11 of port 0 hits "abc" long before row 8 of port 1 inserts "leb" at
  the head of that bucket, and four inserts follow, so at commit the re-check of the hit reads leb's
  header from the mirror and no copy holds it.

The allocator counts a corrected mirror word when a walk takes it, on an input of the count of its
own, so a staging word corrected in the same cycle is counted as well. Corrected copy headers and
copy words have inputs of their own in the same way.
A two-bit fault in the mirror alone sends the walk back to the heap for that entry, so row 11 of
both ports in ``ecc_mirror_double`` gets the hit that the model gives, whether or not its re-check
reads the mirror. The allocator bench also puts faults of the mirror alone on a data word. A copy
of ``ecc_mirror_single`` with the flip moved to mirror word 48, which is written but never read,
fails on the read check.
The trace buffer checks were seen to fail as the trace capture note lists (Verification).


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
   * - sdram
     - ``sdram_reset_join``
     - the reset comes once port 0 has received two result frames, so it meets both joins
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
first in the CI list, so that it runs beside the shorter cases instead of after them.


Host clock loss
---------------

A host reset waits for a command that has begun (Specification, Resets). These cases stop
usb_clkout in the middle of a command and check that neither the host sequence nor the sequences
queued behind it wait for the clock, that a port's lost RX clock still cuts its column meanwhile,
and that the host can go on once the clock is back. The host then empties the USB FIFO in both
directions and sends again what it still needs, as after a lost USB connection.

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``host usb_stop PHASE COUNT read ADDRESS``, ``host usb_stop PHASE COUNT write ADDRESS VALUE``
     - send one read or write command (ADDRESS and VALUE in hex) and stop usb_clkout at the point
       that PHASE and COUNT give. The command gets no response. The stream goes on once the clock
       has stopped, and the event fails if that point is not reached within 100 us
   * - ``host usb_start``
     - start usb_clkout again. The event fails unless the design asserted ``reset_n_host`` while
       the clock was stopped, and the netlist and stub builds leave that check out
   * - ``host usb_purge``
     - empty the FIFO model in both directions and drop the stopped command, so that no response
       is expected for it. RXF# rises at once, and the host sends nothing for two usb_clkout
       cycles
   * - ``host reset_start DOMAINS``
     - write SOFT_RESET with the bits of ``rx0``, ``rx1``, ``tx`` and ``host``, given joined by
       commas, and go on as soon as the write is answered
   * - ``host reset_wait``
     - read SOFT_RESET until bits 5 to 0 are clear, and fail after 2 ms
   * - ``host host_status VALUE``
     - read HOST_STATUS and check that it equals VALUE (hex)
   * - ``host host_status_clear VALUE``
     - write VALUE to HOST_STATUS

The model takes all seven as no-ops. ``reset_start`` takes no ``core`` or ``sdram``, because the
model must see those resets through ``host reset`` to leave the abandoned jobs out. The host must
purge no sooner than 0.4 us after the clock returns (Interface, Lost host clock), so the cases
wait 500 ns between ``usb_start`` and ``usb_purge``.

The phases are counted at the FIFO pins, on the usb_clkout edges at which the FIFO hands a command
byte over (RD# and RXF# low) or takes a response byte (WR# and TXE# low), and follow the host
bridge protocol (Interface, Host bridge protocol). The clock stops low, right after the edge named
below. After ``usb_start`` the first rising edge comes half a period later.

.. list-table::
   :header-rows: 1

   * - Phase
     - COUNT
     - The clock stops
   * - ``read``
     - 1 to 6 for a write, 1 or 2 for a read
     - after the edge on which the design takes the COUNT-th command byte. The rest of the command
       stays in the FIFO, so the access cannot have been made
   * - ``request``
     - 0 or more
     - COUNT edges after the edge on which the design takes the last command byte, before the
       first response byte. The event fails if a response byte comes first. The access may or may
       not have been made, so the cases stop only reads here
   * - ``write``
     - 1 for a write, 1 to 5 for a read
     - after the edge on which the design writes the COUNT-th response byte. The access has been
       made

The FIFO model also fails every response byte that the design writes while no command of the host
is open, which catches the rest of a cut response or a late answer to the cut command after the
restart. A register access of another stream waits while the clock is stopped, and a case whose
streams end with the clock stopped fails.

In the three cases with a reset, the host writes SOFT_RESET with the rx domain of the port that
keeps its clock, tx and host, and sends the cut command at once. The sequences run one at a time in
bit order (Interface, Requests that meet), and the first two take about 1.6 us while both ports are
quiet and no result frame is due, so the command has begun before the host sequence starts. We
measured the stop 0.2 to 0.8 us into the first sequence and the start of the host sequence 1.0 to
1.6 us after the stop, so the host sequence is already waiting when the watchdog sees the loss
(Interface, Lost host clock).

Each case then follows the same course:

- Both columns of the first job are open when the clock stops.
- Right after the stop one port loses RXC for 20 us, so its own loss is seen while the host
  sequence still waits for the host clock. Its column must be cut off with the lost-clock flag
  (model-compared), and the other port ends its own column.
- usb_clkout stays stopped for about 130 us, until the job has sent its result frames.
- After the restart the host purges the FIFO, waits for SOFT_RESET to read 0, reads HOST_STATUS
  as 1, clears it, reads 0 and runs a second job, which must match the model code for code.

.. list-table::
   :header-rows: 1

   * - Case
     - Cut command and stop
     - RX clock lost
   * - ``host_clock_lost_read``
     - JOB_START of the second job, after 2 of its 7 bytes. The host sends it again after the
       purge
     - port 0
   * - ``host_clock_lost_request``
     - read of JOB_STATUS, 4 edges after its last byte
     - port 1
   * - ``host_clock_lost_write``
     - read of JOB_STATUS, after 2 of its 6 response bytes
     - port 0
   * - ``host_clock_lost_alone``
     - read of CLOCK_STATUS, 2 edges after its last byte. No host reset is written, so the loss
       must start the host sequence itself
     - port 1

We ran the four cases on commit c9127a1, whose RTL has no host clock watchdog and no HOST_STATUS.
All four fail. The columns and result frames of the first job match the model, because the parser
takes the RX clock loss straight from its watchdog. No host reset was asserted while the clock was
stopped, and with a reset written the host sequence waited at its refuse step until the restart.
After the restart the bridge finished the cut command, taking bytes of the next commands or writing
the rest of its response, and HOST_STATUS was answered out of step or with status 0x02.

.. list-table::
   :header-rows: 1

   * - Case
     - First failures on commit c9127a1
   * - ``host_clock_lost_read``
     - no host reset in 127.8 us stopped, HOST_STATUS answered with 52020000, every later response
       out of step, so the second job never started and the streams stopped at their deadline
   * - ``host_clock_lost_request``
     - no host reset in 129.6 us stopped, the cut read answered after the restart with no command
       open, HOST_STATUS answered with 52020000, the second job never started
   * - ``host_clock_lost_write``
     - no host reset in 128.6 us stopped, the rest of the cut response written after the restart
       with no command open, HOST_STATUS and its clear answered with status 0x02
   * - ``host_clock_lost_alone``
     - no host reset in 128.6 us stopped, the cut read answered after the restart with no command
       open, HOST_STATUS answered with 52020000, the second job never started

On that commit ``host_clock_lost_write`` ends at 0.54 ms simulated and the other three run to
their time limit at 2.4 ms, which took 48 to 62 s of wall time on a loaded machine, three cases
side by side.

The ``usb_stop`` check failed on a copy of ``host_clock_lost_request`` that stops 40 edges after the
last byte, when one response byte had been written. The ``reset_wait`` check failed with its limit
planted at 1 ns on a copy that waits right after ``reset_start``, where SOFT_RESET read 00000034.
A copy of ``host_clock_lost_alone`` without ``usb_start`` failed on the clock still stopped at the
end of its streams.


Cut-offs and dropped frames
---------------------------

These cases drive the error paths of the parser and the trace where a cut-off or a drop meets a
job's begin, an uncorrectable RX FIFO word or an overflow drop. Their outcomes are those of the
specification (Jobs and columns, Uncorrectable words) and of the trace capture note.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
     - Expected outcome
   * - ``begin_clock_lost``
     - both ports lose RXC after their columns of job 501 and get it back after job 502 has begun,
       port 1 with its first frame of job 502 already stored
     - both columns of job 502 are cut off with the lost-clock flag, port 0 with no rows and port
       1 after its stored frame, and the frames sent after the clock returns are late
   * - ``begin_clock_returned``
     - port 0 stores its first frame of job 504 while port 1 holds job 503 open, then loses RXC and
       gets it back before job 504 begins. Job 505 repeats this with ``p0 wait_start 3`` after the
       clock is back
     - the loss is kept, so port 0's column is cut off after the stored frame with the lost-clock
       flag, and the rest of the column is late
   * - ``begin_abort_empty``
     - the host aborts port 0 after ``p0 wait_start 2`` and before the port's first frame of job
       506
     - the column is empty with the abort flag, and the port's frames of job 506 are late
   * - ``cut_behind_late_frame``
     - a late frame of job 510 waits in each RX FIFO ahead of the first frames of job 511, then
       port 0 is aborted and port 1 drops its link, all before job 511 begins. Before job 512 only
       a late frame waits ahead of a second abort of port 0. Before job 513 port 1 loses RXC and
       gets it back behind a late frame and the first frames of job 513
     - the late frames are dropped, and the columns of jobs 511 and 513 are cut after the frames
       ahead of the cut with the abort, link-down and lost-clock flags. The second abort has no
       effect, because a late frame opens no column. A lost cut would leave the column to the
       100 us idle timeout, and the port sends nothing more until its job has completed
   * - ``ecc_rx_fifo_long_string``
     - a two-bit RX FIFO fault 120 bytes into a 200-byte string (port 0) and in the middle of a
       600-byte string (port 1)
     - the string's row gets the ECC code, the rest of its frame is absent and the ECC flag is set
   * - ``ecc_rx_fifo_string_end``
     - 512-byte strings that span 66 RX FIFO words, with a two-bit fault in the 66th word of a new
       string that the next frame repeats (port 0) and in the 64th word of a string inserted one
       frame earlier (port 1). A staging fault falls on the new string after both copies of the
       first. Commits and results are traced
     - both poisoned rows get the ECC code and insert nothing, so the repeat on port 0 inserts the
       string and the repeat on port 1 gets the earlier code. The staging fault gives the ECC code
       to the new string only if the poisoned copy kept its 64 ring segments. The poisoned rows'
       result records have kind 5
   * - ``ecc_rx_fifo_length_past_end``
     - a two-bit RX FIFO fault on the word that starts with the length field of a frame's last
       string, whose length runs past the frame (port 0), and on a last word that holds only one
       byte where a further length field is due (port 1)
     - port 0's row gets the ECC code and the ECC flag is set, because the bad length is never
       used. Port 1's frame is malformed, because the field has no room whatever the word holds
   * - ``trace_rx_fifo_header_drop``
     - a two-bit RX FIFO fault on the first-row field of a frame, with frame and error records
       captured
     - the frame is dropped as a header error, its record has reason 3 and row 0, the next frame
       sets the row-gap flag
   * - ``trace_mac_drop_rows``
     - bad FCS, runt and oversized frames with nonzero first rows, with frame records and their
       rows compared
     - every MAC drop record has row 0
   * - ``overflow_end_of_column``
     - port 0's partner ignores PAUSE during a 300 us core stop, and an overflow drop takes the
       end-of-column frame, followed by ``p0 idle_timeout``
     - the column is cut at its idle timeout after the last frame taken (cut-off cause 4 and the
       idle flag), and the job completes

``overflow_end_of_column`` also captures the frame records of job 531, so its overflow drops are
compared as reason 7 records with row 0.

We ran the nine cases on commit 940fd46, before the parser and trace changes that these outcomes
call for (``TB_PARALLEL=2 tb/top/run_all.sh``). Eight fail as below and ``begin_abort_empty``
passes. On commit 3a18af7, which holds the trace changes, the three trace cases and
``begin_abort_empty`` pass and the five others fail as before. Those five are listed in
``tb/top/known_misses.txt`` until the parser changes land.

.. list-table::
   :header-rows: 1

   * - Case
     - First mismatch on commit 940fd46
   * - ``begin_clock_lost``
     - job 502 port 1 has 40 rows against 20, and no lost-clock flag on port 1 (ERROR_FLAGS
       00044000 against 000cc000)
   * - ``begin_clock_returned``
     - job 504 port 0 has 40 rows against 20
   * - ``cut_behind_late_frame``
     - ERROR_FLAGS 00c0c000 against 0128c000, the cut columns of jobs 511 and 513 ended at the
       idle timeout
   * - ``ecc_rx_fifo_long_string``
     - row 12 of port 0 has code 9 against the ECC code
   * - ``ecc_rx_fifo_length_past_end``
     - row 19 of port 0 has the ECC code against absent, because the model took the frame as
       malformed
   * - ``trace_rx_fifo_header_drop``
     - a reason 3 record with row 10 that the model does not list
   * - ``trace_mac_drop_rows``
     - the MAC drop records carry row 0 and the model gives the header's row (6 of 9 records
       unmatched)
   * - ``overflow_end_of_column``
     - the model stops at ``p0 idle_timeout``, an unknown event

Both RX FIFO string cases fail on commit c9127a1, before the poison mark. In
``ecc_rx_fifo_long_string`` row 12 of port 0 has code 9 against the ECC code. In
``ecc_rx_fifo_string_end``, run against the model with the ring rule, row 1 of port 0 has code 2
against the ECC code, CODES_ALLOCATED reads 8 against 7 and HEAP_WORDS_USED 205 against 140. With
the result kind check of the testbench as it stood, which allowed only 0, 1 and 2 for an ECC row,
the poisoned rows' kind 5 records fail the trace comparison even on the fixed RTL. The model
without the ring rule puts the staging fault on the repeat of the port 1 string, a hit on which it
has no effect, and expects CODES_ALLOCATED 8 and HEAP_WORDS_USED 144.

The unit benches check the mark at each step. The parser bench expects a poisoned last beat for
every string whose bad word lies three or more words past its length field, with 512-byte strings
bad in their 3rd, 4th, 64th and 66th word and 100 random frames of 15- to 300-byte strings. The
dispatcher bench drives noise on the mark of every beat but the last and checks that the lane gets
the last one. The lane bench probes strings that would hit, miss and meet a bad heap word with the
mark set and expects the ECC kind. The allocator bench commits poisoned strings of 24, 40, 512 and
9 bytes that would hit or insert, with their repeats and a staging fault behind them, and checks
the codes, the counters and that both rings are empty after the job. Each check fails in a copy
with its step undone: the parser and dispatcher with the mark held at 0, the lane with the walk's
kind passed on, and the allocator with the staging release limited to lane kinds as before.


Core clock stops, resets and PAUSE state
----------------------------------------

These events split a core clock stop into its request and its release, so that a soft reset, a
register access or a burst of frames can be placed inside the stop, and check the PAUSE state that
each link partner has been left in. The model takes ``reset_halted`` as ``reset`` of the same
domain and every other event as a no-op.

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``host core_halt``
     - write CONTROL = 1 and read CLOCK_STATUS until bit 2 is 0, failing after 100 us
   * - ``host core_resume``
     - write CONTROL = 0 and read CLOCK_STATUS until bit 2 is 1, failing after 100 us. After a
       ``reset_halted core`` it then waits for JOB_STATUS bit 20 to clear, as ``reset`` does
   * - ``host reset_halted DOMAIN``
     - with the core clock stopped by ``core_halt``, write SOFT_RESET for ``core`` or ``sdram`` and
       read it until the bit is 0, failing after 2 ms. A JOB_STATUS read must then be answered
       with status 0x01 and 0
   * - ``host write ADDRESS VALUE``
     - write VALUE to the register at ADDRESS (both hex), which must be answered done
   * - ``host read ADDRESS VALUE [MASK]``
     - read the register at ADDRESS, which must be answered done with VALUE in the bits of MASK
       (hex, default all ones)
   * - ``host pause_held PORT NS``, ``host pause_released PORT NS``
     - wait until the partner of PORT is held by our PAUSE, or released, and fail after NS
       nanoseconds
   * - ``host pause_count PORT N``
     - fail unless the partner of PORT has received exactly N PAUSE frames from us, of any
       quanta, since the case began
   * - ``set end_paused0 1``, ``set end_paused1 1``
     - the partner may still be held by our PAUSE at the end of the case

A partner counts as held from our PAUSE with nonzero quanta until our next PAUSE with quanta 0,
whether or not it obeys and whether or not the quanta have run out. At the end of every case each
partner must have been released, and every PAUSE with quanta 0 that it received must have followed
a nonzero one. Both are checked as ``port N PAUSE release`` and ``port N PAUSE 0 after XOFF``. A
port legitimately ends held when frames that wait for a job that never starts keep its fill at
256 words or more, and only such a case sets ``end_paused``. No case of the CI list sets it.

Both end-of-case checks pass on a port that sends a needless XOFF followed by its XON. A case in
which no fill may reach XOFF therefore counts the PAUSE frames with ``pause_count``, which lists
the quanta and arrival time of the first eight when it fails.

``TB_PLUSARGS`` passes run-time options to the simulation, for example a random power-up state:

.. code-block:: sh

   TB_PLUSARGS="+verilator+rand+reset+2 +verilator+seed+5 +verilator+error+limit+100000" \
     TB_BUILD=build/tb tb/top/run_case.sh power_up_pause

The error limit keeps the simulation going past the RTL assertions, several of which fire on
power-up values, so that the testbench reaches its own checks.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
     - Expected outcome
   * - ``core_reset_while_stopped``
     - job 901 of 20 rows a port, then a core reset with the core clock stopped and both RX clocks
       running, then job 902 of 20 rows a port
     - both RX FIFOs are empty after the reset, and job 902 takes its 40 rows
   * - ``sdram_reset_while_stopped``
     - as ``reset_sdram``, with the sdram reset written while the core clock is stopped in the
       encode of job 911
     - the codes of all three jobs, and results for jobs 912 and 913, as the model gives
   * - ``tx_reset_while_paused``
     - four jobs. In each, both ports send 450 rows into a core stop until both partners are held,
       and a tx reset follows 3, 10, 20 or 30 us after the release
     - every partner released within 500 us of the reset, and no column cut by the 500 us idle
       timeout
   * - ``tx_reset_mac_drops``
     - a 64-byte frame with a bad FCS, and in a second tx reset a 44-byte runt, on port 1, each
       sent from the host's mark right before its SOFT_RESET write
     - both counted in FRAMES_DROPPED_1, and ERROR_FLAGS bits 1 and 3 set
   * - ``core_stop_mac_drops``
     - 256 and then 331 frames of 64 bytes with a bad FCS on port 0, each burst inside a core stop
     - FRAMES_DROPPED_0 reads 256 with ERROR_FLAGS bit 0 set after the first stop, and 587 at the
       end
   * - ``power_up_pause``
     - a job of 20 rows a port, run with random power-up states
     - no PAUSE with quanta 0 before a nonzero one, on every power-up state

We ran the cases on the RTL of commit 5abe9c2 (``TB_PARALLEL=3``). Four fail and
``sdram_reset_while_stopped`` passes. ``power_up_pause`` passes with the default power-up state.
On commit 57d7d79 (release 1.2) all six pass, and ``power_up_pause`` sent no PAUSE 0 before an
XOFF on any of the random power-up seeds 1 to 9 on the RTL of ab688e7, whose flow control is the
same.

.. list-table::
   :header-rows: 1

   * - Case
     - First failures on commit 5abe9c2
   * - ``core_reset_while_stopped``
     - at 391.0 us, when job 902's frames arrive, "fetch of word 42 before its write reached the
       block RAM" in port 1's RX FIFO, which stops the simulation
   * - ``tx_reset_while_paused``
     - in the fourth job, neither partner released 500 us after the reset. The partners then hold
       their frames and the run ends at its time limit of 3.78 ms
   * - ``tx_reset_mac_drops``
     - FRAMES_DROPPED_1 reads 0 against 2 and ERROR_FLAGS 0 against 0000000a
   * - ``core_stop_mac_drops``
     - FRAMES_DROPPED_0 reads 0 after the first stop and 0x4B against 0x24B at the end, and
       ERROR_FLAGS bit 0 is clear after the first stop
   * - ``power_up_pause``
     - with random power-up seeds 1 to 9, seeds 1, 2, 5, 6, 8 and 9 send a PAUSE with quanta 0 and
       no XOFF before it at 6.6 us, on port 0, port 1 or both

The random power-up runs fail in other checks as well. Eight of the nine seeds have a transmit
framing error at 5.4 us (a one-byte frame, or TX_ER inside a frame). Seeds 1, 6 and 7 fail ``job
collations`` on a job begin that the core reports from its power-up state, which the testbench
takes as a begin. All nine print RTL assertion errors, 10 to 3,391 of them.

In the first three jobs of ``tx_reset_while_paused`` the reset came while the fill was still at
640 words or more, and the port sent a fresh XOFF after it, which the old RTL releases. The end of
case PAUSE check was seen to fail on a copy of a case in which port 0 ignores PAUSE and its frames
wait for a job that never starts (``port 0 PAUSE release``, partner still held by quanta 0xffff),
and the same copy passes with ``set end_paused0 1``. The CI cases whose partners take PAUSE
(``core_stop``, ``core_stop_ignored``, ``drifting_clocks``, ``idle_under_pause``,
``pause_both_ways`` and ``trace_line_rate_stop``) pass both checks on commit 5abe9c2, and so
do the other 92 cases of the CI list.


Button resets and cut-offs in a core stop
-----------------------------------------

These cases place a cut-off inside a core clock stop, run the first job after power-on and after a
button reset, keep a port idle across a stop, and press the button while an SDRAM row is open, for
1 us and for 150 us.
Their outcomes are those of the specification (Column end and cut-off, Held cut-offs, Resets) and
of the SDRAM note.

.. list-table::
   :header-rows: 1

   * - Event
     - Meaning
   * - ``host button_reset NS [open_row]``
     - hold button_reset_n low for NS nanoseconds with both PLLs locked, then wait until the
       bridge answers an ID read and write IDLE_TIMEOUT with the case's value again. With
       ``open_row`` the press waits until the SDRAM model has a row open, and fails after 200 us.
       The event fails unless sdram_clk and rgmii0_txc ran through the whole press, which shows
       that both PLLs stayed locked
   * - ``host register_write NAME VALUE``
     - write VALUE (hex) to register NAME, which must be answered done
   * - ``host register_check NAME VALUE [MASK]``
     - read NAME and fail unless it equals VALUE in the bits of MASK (hex, all ones by default)
   * - ``host register_wait NAME VALUE MASK US``
     - read NAME every microsecond until it equals VALUE in the bits of MASK, and fail after US
       microseconds

NAME is ID, CONTROL, SOFT_RESET, CLOCK_STATUS, IDLE_TIMEOUT, ABORT, HOST_STATUS, JOB_STATUS,
ERROR_FLAGS, CORRECTED_ERRORS or one of the counters that the model compares. The model takes
``button_reset`` as a core reset, which abandons the jobs in progress and clears every core
register, and the three register events as no-ops. A case therefore never writes through them a
register that the model must see, such as IDLE_TIMEOUT, ABORT or JOB_START. A core clock stop is
written as CONTROL = 1 and a wait for CLOCK_STATUS bit 2 to read 0, and the restart in the same
way, so that marks can place port events inside the stop.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
     - Expected outcome
   * - ``stop_abort``
     - port 0's column of job 901 is complete when the core clock stops. In the stop port 1 sends
       20 rows, is aborted and sends its last 5 rows with the end-of-column flag
     - port 1's column is cut at 20 rows with the abort flag, and its last frame is late
   * - ``stop_link_down``
     - the same on port 0 of job 902, with the link down for 10 us in place of the abort
     - port 0's column is cut at 20 rows with the link-down flag, and its last frame is late
   * - ``stop_clock_lost``
     - the same on port 1 of job 903, with RXC stopped for 5 us
     - port 1's column is cut at 20 rows with the lost-clock flag, and its last frame is late
   * - ``first_job_drops``
     - after bring-up port 0 drops its link and port 1 stops RXC for 30 us, both over before the
       first JOB_START (job 1), then 40 rows a port
     - both columns take their 40 rows, and ERROR_FLAGS reads 0
   * - ``first_job_button``
     - a 12 us button press, in which port 0 stops RXC after 7 us and port 1 after 11 us. Both
       restart it 20 us after the release with the in-band status showing link down, and show
       link up 10 us later. The host reads CLOCK_STATUS until 0x7F and runs the same job
     - as ``first_job_drops``
   * - ``idle_across_stop``
     - IDLE_TIMEOUT at 4,000 cycles (80 us). Port 0 goes quiet after 20 rows of job 904, the core
       clock stops 56 us later for 200 us, and the port sends the rest 40 us after the restart
     - no idle cut (ERROR_FLAGS bits 22 and 23 clear), and all 40 rows are committed
   * - ``sdram_button_open_row``
     - a 1 us button press once an SDRAM row is open for the code words of job 905, which the
       reset abandons, then job 906
     - no row open longer than tRAS, refreshes within the limits below, and job 906 equal to the
       model
   * - ``sdram_button_held``
     - the same with a 150 us press in job 907, then job 908
     - as ``sdram_button_open_row``. The press outlasts both the tRAS limit and the 70.3 us refresh
       limit, so the controller must close the row and refresh while the button is held

In the three stop cases the model places the cut at its position in the port's stream. The port
waits for a mark that the host sets once CLOCK_STATUS bit 2 reads 0, and the host restarts the
clock only after the port's mark behind its last frame, so the stop spans the cut.

The first job's column opens at the job's start, so a loss or drop that is over before the first
start must not cut it. Both first-job cases read ROWS_COMMITTED_0, ROWS_COMMITTED_1 and ERROR_FLAGS
(bits 29 to 0) with ``register_check`` against these fixed values, as well as against the model.

In ``idle_across_stop`` the port waits on a mark that the host sets after CLOCK_STATUS shows the
clock running again, so the model sees only the 40 us gap. A timer that restarts with the clock
cannot expire, because 40 us is half the timeout.

The SDRAM model fails a row that stays open longer than the 100 us tRAS limit, and a gap between
two REF commands longer than 9 us, which is the 780-cycle refresh interval of the SDRAM note and
one batch. A longer gap is accepted only across a reset, when the initialisation that follows the
reset loads the mode register before the next ACT. No gap may exceed 70.3 us, because a part
allows at most eight refreshes to be postponed (nine intervals of 7.8125 us). The power-up checks
apply to the first initialisation only, so a later one may issue PALL at once.

We ran the seven cases on commit 5abe9c2, whose RTL has none of these outcomes, and all seven fail
as below. Each simulates 0.40 to 0.68 ms in 3 to 7 s, so they are in the CI list, and on commit
57d7d79 (release 1.2) all seven pass.

.. list-table::
   :header-rows: 1

   * - Case
     - First failures on commit 5abe9c2
   * - ``stop_abort``
     - port 1's column has 25 rows against 20, ERROR_FLAGS reads 00000000 against 02008000
   * - ``stop_link_down``
     - port 0's column has 25 rows against 20, ERROR_FLAGS reads 00000000 against 00104000
   * - ``stop_clock_lost``
     - port 1's column has 25 rows against 20, ERROR_FLAGS reads 00000000 against 00088000
   * - ``first_job_drops``
     - ROWS_COMMITTED_0 and _1 read 0 against 0x28, ERROR_FLAGS reads 00180000 against 0
   * - ``first_job_button``
     - ROWS_COMMITTED_0 and _1 read 0 against 0x28, ERROR_FLAGS reads 000c0000 against 0
   * - ``idle_across_stop``
     - ERROR_FLAGS reads 00404000, port 0's column is cut at 20 rows by the idle timeout and its
       last frame is late
   * - ``sdram_button_open_row``
     - no REF for more than 70.3 us from 275.8 us, and bank 0 open for more than 100 us

The refresh checks also fail ``sdram_reset_join`` on that commit (no REF for more than 70.3 us
from 314.9 us), because an sdram reset after the first initialisation waits 200 us before the
refreshes resume. ``reset_sdram`` and ``reset_sdram_first_cycle`` pass, because their reset comes
before the first initialisation has ended. The other cases of the CI list pass with the new
checks.

``sdram_button_held`` was added later and fails on commit d234667, whose controller stays in
reset for the whole press with CKE low, no PALL and no REF. It simulates 0.76 ms in about 8 s.
From release 1.3 on the controller closes its rows and refreshes through the press, and the case
passes.

.. code-block:: text

   FAIL sdram protocol: 2 violations, 240 reads, 240 writes
       275849.0 ns: no REF for more than 70.3 us
       305649.0 ns: tRAS max: bank 0 open for more than 100 us

The clock check of the press passes in every button case (15,000 sdram_clk and 18,750 rgmii0_txc
edges in 150 us) and was seen to fail on a copy of the testbench that stops the oscillator for the
press (13 and 15 edges in the 12 us press of ``first_job_button``).

Every new check was seen to fail. The register checks failed in the first-job cases above. A case
that waits 20 us for CLOCK_STATUS bit 0 to read 0 failed on ``register_wait``, a write of
ERROR_FLAGS in a core clock stop failed on its status 0x01, and an ``open_row`` press before any
job found no open row. A planted copy of the testbench that expects another ID after the press
failed on it, and one with a 7 us refresh gap failed on the gaps of 7.82 to 7.90 us, at the next
ACT in ``idle_across_stop`` and at the end of ``stop_abort``.

``run_case.sh`` passes the words of ``TB_PLUSARGS`` to the simulation. We ran ``first_job_button``
with ``+verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 12, and
``+verilator+error+limit+1000000`` so that a run goes on past its assertions. Every run ends on the
register failures of the table. The rx_frame_fifo flush check fired in all twelve runs, on one or
both ports, each time at the first core edges of bring-up (5.38 to 5.42 us) and never at the button
reset. It compares the pointers when ``core_clear_last`` falls, and that flop has no reset, so a
power-up value of 1 fires it on the first edge. The same edges fired assertions in the join
engines, lanes, dispatcher, allocator and dictionary memory. In eight runs the RX FIFO commit check
fired 63 to 3,377 times at the first rx edges (2 or 10 ns), in ten a transmit port sent a fragment of
one or two bytes or TX_ER at about 5.39 us, and in four a job began at the first core edge with no
start written.

Verilator applies an asynchronous reset only at a clock edge, so with random power-up states every
flop keeps its random value until its domain's first edge, although its reset is asserted from
time 0. The PLLs lock at 5.38 us and every PLL clock starts then. The transmit fragments, the job
begin and the assertions above all come on those first edges, while the domain is still held in
reset (tx is released at 5.39 to 5.40 us and core at 5.40 us), so they are not faults after
reset. The ODDR cells of the RGMII outputs have no reset, and their random state and a random
``tx_valid`` make the fragment. The one fault after reset was in the SDRAM controller, whose
first-initialization flag could power up set and skip the 200 us wait (seed 8, four commands
inside the wait). That flag is cleared by a PLL-lock reset of its own from commit 91587cd on.


RX FIFO pointers across a returning RX clock
--------------------------------------------

A core reset with an RX clock lost moves the core side of that port's RX FIFO onto the committed
pointers that the core last saw, and the flush after the clock's return clears both sides
(Specification, Resets). That flush refuses no tx side, so flow control goes on deciding through
it, and no fill taken between the two clears may send a PAUSE (Specification, Flow control). A
button press with an RX clock stopped leaves the same flush to the clock's return. The cases below
leave the committed pointer at 1,134 or 1,323 words. A fill taken from a write pointer already
cleared to zero and a read pointer still on the old value is then 914 or 725 words, above XOFF and
within the FIFO, where 378 words would give 1,670 words, which the flow control takes as empty.
Frames of 57 strings of 24 bytes store 1,512 bytes, 189 words, so six or seven of them since
bring-up set these pointers.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
     - Expected outcome
   * - ``return_flush_fill0``
     - job 961 in six such frames on port 0 and a column of as many rows on port 1. Once the job
       has completed, port 0 stops RXC, the host checks 4 us later that CLOCK_STATUS bit 3 reads 0
       and writes a core reset, and RXC returns 3 us after the reset. Job 962 of 20 rows a port
       follows
     - no PAUSE from either port (``pause_count`` after the return and at the end), and both jobs
       equal to the model
   * - ``return_flush_fill1``
     - the same on port 1 with seven frames (job 963), with RXC back 9 us after the reset
     - as ``return_flush_fill0``
   * - ``button_clock_stopped``
     - job 965 in six such frames on port 0 and 20 rows on port 1, then a 12 us button press in
       which port 0 stops RXC after 7 us and port 1 after 11 us. Both restart it 20 us after the
       release, and job 966 of 40 rows a port follows
     - as ``return_flush_fill0``. The button sets the RX FIFO pointers to zero, so nothing is left
       for the flush after the return to move

The MAC bench drives the same course on one port in ``return_flush_fill``. It reads every frame
as it arrives until the committed pointer lies between 1,100 and 1,350 words (six frames of 189
words on top of the 25 words of the case before), stops the rx clock, runs a core reset with the
rx side left out, restarts the clock and flushes as the reset sequencer does. The rx side takes its
clear two core cycles before the core side, and no tx side is refused. The case fails if the flow
control raises its PAUSE request in any tx cycle or a PAUSE frame leaves within 5 us of the flush.

On commit d234667 the three cases and the bench case fail, as the table shows. Every other check of
the three cases passes, the other port's ``pause_count`` included, and so do the other 20 cases of
the MAC bench. A copy of the bench that stops at a committed pointer of 403 words passes
``return_flush_fill``, so the bench case fails on the pointer's place and not on its own drive.

.. list-table::
   :header-rows: 1

   * - Case
     - First failures on commit d234667
   * - ``return_flush_fill0``
     - port 0 sent PAUSE 0xFFFF at 453.8 us and PAUSE 0 at 454.4 us, with no frame between the
       stop and job 962
   * - ``return_flush_fill1``
     - port 1 sent PAUSE 0xFFFF at 477.1 us and PAUSE 0 at 477.8 us
   * - ``button_clock_stopped``
     - port 0 sent PAUSE 0xFFFF at 293.0 us and PAUSE 0 at 293.7 us. Port 1, at 63 words, sent
       none
   * - MAC bench ``return_flush_fill``
     - at +100 and -100 ppm, the committed pointer at 1,159 words, a PAUSE requested in 83 tx
       cycles and two PAUSE frames sent

CI runs ``button_clock_stopped`` in the default power-up state. We also ran it with
``+verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 16 on the same commit. Port 0 sent
its XOFF and XON on all sixteen seeds and port 1 on none. The same sixteen seeds of
``first_job_button``, which sends no frame before its press, sent no PAUSE on either port, and
neither did copies of it with ``pause_count`` after the return, the restart 0.5, 1, 2, 3 or 5 us
after the release, or presses of 1, 2 and 40 us. The random runs fail the transmit framing, job
collation and SDRAM protocol checks on power-up values as described above. The long-case list
has no way to run a case on random seeds, so these runs are made by hand.

From release 1.3 on, the button sets the rx pointers to zero with no rx edge and no clear moves
them back, and the three cases and the bench case pass. With the same sixteen random seeds
``button_clock_stopped`` sent no PAUSE on either port and gave no SDRAM protocol violation. Its
remaining failures are the transmit framing and job collation checks on power-up values.
