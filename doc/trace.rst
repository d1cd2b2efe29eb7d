tureen-proto trace capture
==========================

The trace unit (``trace_capture`` in ``rtl/trace``) writes one 64-bit record for each selected core
event into a circular buffer and lets the host read the buffer back through the ctrl register
space. Records are written on the core clock and read on the ctrl clock, so the host can stop the
core clock and still read the whole buffer.

The buffer is one ``ecc_ram`` of 2,048 words of 64 data bits and 8 check bits, 8 block RAMs. Its
write port is on the core clock and its read port on the ctrl clock. At most one record is written
per core cycle, so a full buffer holds the last 41 us of a trace in which every cycle has an event,
and far more in normal traffic.


Records
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63-40
     - timestamp, core cycles since the capture was armed, wraps after 2^24 cycles (335 ms at
       50 MHz)
   * - 39-36
     - event class
   * - 35-0
     - payload of that class

Every class is an input of the unit with one valid pulse and its payload fields. Fields not listed
are zero.

.. list-table::
   :header-rows: 1

   * - Class
     - Event
     - Payload bits
   * - 0
     - commit
     - 35 port, 34-14 row, 13 code word bit 31, 12-0 code word bits 12-0
   * - 1
     - lane result
     - 26-25 lane, 24-22 result kind, 21-0 seq
   * - 2
     - frame taken or dropped
     - 35 port, 34-31 reason, 20-0 first row of the frame
   * - 3
     - cut-off or end of column
     - 35 port, 34-32 cause, 21-0 rows in the column
   * - 4
     - allocator insert
     - 27-15 code, 14-0 heap word address of the entry header
   * - 5
     - error flag rise
     - 31-0 the ERROR_FLAGS bits that rose in that cycle
   * - 6
     - folded hit
     - 35 port, 34-14 row, 12-0 code

Code word bit 31 tells a dictionary code from an error code, and bits 12-0 then give the code or the
error number. The result kind uses the encoding of the shared package (0 hit, 1 miss, 2 marked
miss, 3 too long, 4 absent, 5 ECC from an RX FIFO word). Kind 5 comes from the dispatcher for a
string rejected at its first segment and from a lane for a poisoned string.

An insert fires with the bucket head write that publishes the entry, two core cycles after the
allocator decides the row. The row's commit fires when the write DMA channel takes it, one cycle
after the decision at the earliest. The insert therefore fires in the cycle after its row's commit
when the channel takes the row at once, and in the same cycle or ahead of the commit when the
channel holds the row. No other commit fires between the two, because later rows wait behind a
held one. In a cycle with both an insert and a commit the insert record wins (Capture).

A folded hit is a row that commits as a hit on an entry whose stored bytes differ from its own,
which happens only under the case-insensitive collation (Specification, Collation). The allocator
raises it at the row's commit, so folded hits come in seq order. Its payload is laid out as the
row's commit record, and bit 13 is always zero because the row has a code. The 4-bit class field
holds class 6 as it is, and as the highest class a folded hit wins every cycle it fires in.

The first row of a frame record is the header's first-row field as the parser read it. A frame
that the MAC drops (reasons 1, 2 and 7) carries row 0, because the MAC decides in the rx domain as
the frame arrives and never reads the column header, and the bytes of a frame with a bad FCS could
not be trusted anyway. A header error caused by an uncorrectable RX FIFO word also carries row 0,
since the row field may lie in the bad word.

.. list-table::
   :header-rows: 1

   * - Frame reason
     - Meaning
   * - 0
     - taken by the parser
   * - 1
     - dropped, bad FCS
   * - 2
     - dropped, length error
   * - 3
     - dropped, header error
   * - 4
     - dropped, rows going backwards
   * - 5
     - dropped, row limit
   * - 6
     - dropped, late frame or old job
   * - 7
     - dropped, RX FIFO overflow

.. list-table::
   :header-rows: 1

   * - Cut-off cause
     - Meaning
   * - 0
     - end-of-column frame
   * - 1
     - newer job
   * - 2
     - lost RX clock
   * - 3
     - link down
   * - 4
     - idle timeout
   * - 5
     - host abort


Capture
-------

The host writes the match registers and then TRACE_CONTROL with the arm bit set. The core takes the
record classes, trigger classes, match and post-trigger count at the arm and ignores later changes
until the next arm. An arm clears the write pointer, the lost count, the timestamp and the
triggered, done and wrapped flags. The buffer contents are kept.

While armed, every core cycle in which at least one event of a record class fires writes exactly
one record at the write pointer, which then advances and wraps from 2,047 to 0. When several
record classes fire in the same cycle, the highest class number wins and the others are counted as
lost. The lost count saturates at 65,535. Every event is registered at the capture's input, so its record carries the
timestamp of the cycle after the one in which it fired, and the order of records is that of the
events.

A trigger is any event of a trigger class whose payload matches, that is
``(payload XOR match value) AND match mask`` is zero. It need not be a record class, and it need
not win the cycle. The record written in the trigger cycle, if any, is not counted. After it exactly
the post-trigger count of records is written, then the capture stops with done set. A count of 0
stops right after the trigger cycle. With no trigger class the capture runs until the host stops it.
Writing TRACE_CONTROL with the arm bit clear stops a capture at once.

After a stop the write pointer in TRACE_STATUS is one past the last record. If wrapped is clear,
the records are words 0 up to the pointer. If wrapped is set, all 2,048 words hold records and the
oldest one is at the pointer. With a post-trigger count P, the buffer keeps at most 2,047 - P
records from before the trigger cycle.

Events that are already in the capture pipeline when an arm lands are dropped, so the first record
of a capture never carries a timestamp from before the arm.


Reading the buffer
------------------

Reading TRACE_DATA_LOW reads the word at TRACE_READ_ADDRESS and returns its bits 31-0. It also
keeps bits 63-32 for TRACE_DATA_HIGH and the ECC flags for TRACE_ECC. Reading TRACE_DATA_HIGH
returns the kept bits and advances the read address by one, wrapping to 0. A single-bit error is
corrected and flagged, a double-bit error is flagged as uncorrectable and the word is returned as
stored. The buffer is on the ctrl side of the readout, so its corrections are shown only in
TRACE_ECC and are not counted in CORRECTED_ERRORS.

The buffer is read only while nothing can write it, because the buffer wrapper leaves a read and a
write of one word on the same edge undefined. The readable bit of TRACE_STATUS is set when either:

- the core clock gate has been off for at least one ctrl cycle, or
- no command is pending and the status copy shows the capture not armed.

A TRACE_DATA_LOW read while the buffer is not readable does not touch the buffer. It returns 0,
clears the kept word and the ECC flags, and sets the sticky read-refused bit in TRACE_STATUS. The
bit is cleared by the next write of TRACE_READ_ADDRESS. A host can therefore read a block of words
and check read-refused once at the end.

The readable rule holds against both clocks:

- Every capture starts with a command from the ctrl side, and the command is pending from the
  register write on, so a read can never be issued once a capture may have started.
- A capture that stops, by itself or by command, makes its last write before the status word that
  shows it stopped is sampled, and that word reaches the ctrl side at least two ctrl cycles later.
- The gate closes on the falling edge of core_free after the gate enable drops, so the last core edge
  is at most half a ctrl cycle after it, and the readable bit waits one full ctrl cycle. The gate
  opens half a ctrl cycle after the enable rises, so the readable bit drops with the enable and no
  read is issued after that.

With the core clock stopped while armed, the buffer holds every record written up to the stop, and
the write pointer in TRACE_STATUS is the one from the last status word before the stop. When the
core restarts the capture continues.


Crossings
---------

Two handshake bridges carry whole words between the domains and start again as soon as each
handshake ends, so each side holds a copy that is at most one round trip old:

- ctrl to core, the settings (arm, command flip bit, classes, post-trigger count, match),
- core to ctrl, the status (last command flip seen, armed, triggered, done, wrapped, write pointer,
  lost count).

Every TRACE_CONTROL write is a command, marked by flipping the command bit. The core acts on a
settings word whose command bit differs from the last one it saw. A command stays pending on the
ctrl side until a status word comes back with the same command bit. A TRACE_CONTROL write while a
command is pending updates the settings and flips the bit once more when the pending command has
landed, so the core always ends up acting on the last write.

Each side has a refuse input and a clear input, synchronous to its own clock:

.. list-table::
   :header-rows: 1

   * - Input
     - Effect
   * - core_refuse
     - the core takes no settings word and sends no status word
   * - core_clear
     - the core forgets the last command bit it saw
   * - ctrl_refuse
     - the ctrl side sends no settings word and takes no status word, register accesses are still
       answered
   * - ctrl_clear
     - the status copy is marked stale, so a command reads as pending until a new status word
       arrives

After a core reset or a core clear, the core ignores the first settings word, because the ctrl side
may have latched it before the reset, and only records the command bit of the second one. A core
reset therefore stops a capture and never replays an arm into the fresh core. A TRACE_CONTROL
write during a core reset or its reset sequence is dropped. Near the end of the sequence whether a
write is dropped or acted on is free, and TRACE_STATUS shows which once pending has cleared.

A ctrl reset returns the trace registers to their reset values and then sends one stop command, so a
capture never runs on after the registers read disarmed. The buffer contents survive every reset.


Registers
---------

The block sits at 0x040 to 0x07F in the ctrl register space and always answers. Offsets not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x040
     - TRACE_CONTROL
     - RW
     - 0
     - bit 31 arm (every write is a command, 1 arms and restarts the capture, 0 stops it), bits
       30-24 record classes (bit 24 + class), bits 22-16 trigger classes (bit 16 + class), bits
       10-0 post-trigger record count
   * - 0x044
     - TRACE_MATCH_VALUE
     - RW
     - 0
     - payload bits 31-0 to match
   * - 0x048
     - TRACE_MATCH_MASK
     - RW
     - 0
     - payload bits 31-0 that take part in the match
   * - 0x04C
     - TRACE_MATCH_HIGH
     - RW
     - 0
     - bits 3-0 match value for payload bits 35-32, bits 19-16 match mask for payload bits 35-32
   * - 0x050
     - TRACE_STATUS
     - RO
     - 0
     - bit 0 armed, 1 triggered, 2 done, 3 wrapped, 4 command pending, 5 read refused (sticky),
       6 readable, bits 26-16 write pointer
   * - 0x054
     - TRACE_LOST
     - RO
     - 0
     - bits 15-0 records lost to the priority since the arm, saturating
   * - 0x058
     - TRACE_READ_ADDRESS
     - RW
     - 0
     - bits 10-0 buffer word to read next, a write also clears read refused
   * - 0x05C
     - TRACE_DATA_LOW
     - RO
     - 0
     - reading returns bits 31-0 of the word at TRACE_READ_ADDRESS
   * - 0x060
     - TRACE_DATA_HIGH
     - RO
     - 0
     - bits 63-32 of the word read by TRACE_DATA_LOW, reading advances TRACE_READ_ADDRESS
   * - 0x064
     - TRACE_ECC
     - RO
     - 0
     - bit 0 corrected, bit 1 uncorrectable, for the word read by TRACE_DATA_LOW

The status fields other than pending, read refused and readable come from the last status word
from the core. After a reset, pending reads 1 until the core has taken its settings and reported
back, which takes a few tens of ctrl cycles.

Register bus
~~~~~~~~~~~~

The unit is a slave on a simple ctrl-domain bus. A request holds register_read or register_write,
with register_address (the offset within the block) and register_write_data, until register_ready
is seen high. register_ready is high for one cycle and read data are valid in that cycle. A request
still high in the ready cycle is not taken again. Every access takes one cycle after the request
is seen, and a TRACE_DATA_LOW read that touches the buffer takes two.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Meaning
   * - clock_core, reset_n_core
     - 1
     - core
     - gated core clock and core reset
   * - core_refuse, core_clear
     - 1
     - core
     - core side of both crossings
   * - commit_valid, commit
     - 1, commit_t
     - core
     - a commit beat taken by the write DMA
   * - result_valid, result_lane, result_seq, result_kind
     - 1, 2, 22, 3
     - core
     - a lane result taken by the allocator
   * - frame_valid, frame_port, frame_reason, frame_row
     - 1, 1, 4, 21
     - core
     - a frame taken or dropped
   * - cutoff_valid, cutoff_port, cutoff_cause, cutoff_rows
     - 1, 1, 3, 22
     - core
     - a column end or cut-off
   * - insert_valid, insert_code, insert_address
     - 1, 13, 15
     - core
     - an allocator insert
   * - error_valid, error_rise
     - 1, 32
     - core
     - ERROR_FLAGS bits that rose in this cycle
   * - folded_valid, folded_port, folded_row, folded_code
     - 1, 1, 21, 13
     - core
     - a folded hit from the allocator
   * - clock_ctrl, reset_n_ctrl
     - 1
     - ctrl
     - ctrl clock and reset
   * - ctrl_refuse, ctrl_clear
     - 1
     - ctrl
     - ctrl side of both crossings
   * - core_stopped
     - 1
     - ctrl
     - the inverted core clock gate enable, taken straight from its ctrl register so that it drops
       in the cycle in which the enable rises
   * - register_*
     - 8, 1, 32, 1, 32, 1
     - ctrl
     - register bus as above


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Buffer read and capture running
     - the read is refused with read refused set, the buffer is never read while it can be written
   * - Two TRACE_CONTROL writes inside one round trip
     - the core acts on the last one, and may act on the first one briefly before it
   * - Events of several record classes in one cycle
     - the highest class is written, the others are counted as lost
   * - Trigger and post-trigger count of 0
     - the capture stops after the trigger cycle
   * - TRACE_CONTROL write during a core reset
     - dropped, the capture stays idle
   * - ctrl reset during a capture
     - the capture stops, the buffer is kept
   * - Core clock stopped during readout
     - the buffer is readable, an arm or stop written meanwhile takes effect after the restart


Verification
------------

The unit testbench (``tb/trace``) runs the unit on aligned 50 MHz and 25 MHz clocks with a gated
core clock, and checks every record, the status and the lost count against a reference model of the
rules above. Its cases are reset values, register access, capture of random traffic, trigger with
pre- and post-trigger records on a 36-bit match, a match that must not trigger, wrap-around,
lost-record count and saturation, readout with the core clock stopped, reads while capturing, buffer
ECC flags with injected single and double errors, a core reset alone in mid capture with a refused
arm, a ctrl reset alone in mid capture with either command bit in the core, and merged commands.
A trigger on the folded hit of one port and row fires in a cycle in which every class fires, so
its record must be class 6, and the random traffic of the other cases carries folded hits as well.
Every reset case makes a register access in the first cycle after the reset ends. The buffer wrapper's read-during-write assertion is active throughout.

The reference model of the testbench keeps its own count of seven classes. Built on the unit as
it was before class 6, with six classes and the fields at bits 29-24 and 21-16, the testbench
fails 9 of its 14 cases, among them register access, the random capture, the lost count and the
folded trigger. Two planted copies of the unit fail as well. With the trigger field taken from
bits 21-16, register access and the folded trigger fail, and with the code of the folded payload
moved up by one bit, seven cases fail.

Top-level cases
~~~~~~~~~~~~~~~

Five cases drive the trace through the USB bridge model of the top-level testbench, and all of
them are in the CI list. The case events are given in the verification note (Trace capture
events). Every capture is read back with the core clock held stopped, as the host does it, and the
records are compared with the model's output for the same case.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - ``trace_record_classes``
     - each record class alone over one job: cut-offs by link-down and host abort, commits,
       results with a too-long string, an empty string and a row gap, frames with bad FCS, runt,
       header error, backwards and row-limit drops, inserts, and error rises from bad FCS, runt
       and malformed frames
   * - ``trace_triggers``
     - each trigger class on a payload match in its own job, recorded with lower classes: the
       commit of row 25 port 1 on a 36-bit match with 30 post-trigger records, the result of seq
       40 with 20, a bad FCS on port 1 with 10, port 0's column end at 50 rows with 0, the insert
       of code 10 with 15, and ERROR_FLAGS bit 0 with 12
   * - ``trace_wrap_lost``
     - 1,100 rows a port at 57 strings a frame with five classes recorded, about 5,000 events for
       2,048 words, so the buffer wraps twice and commits and frames lose cycles to results and
       inserts. The whole buffer is read back
   * - ``trace_line_rate_stop``
     - both partners at line rate with 600 rows a port. The host reads the running capture 60 us
       into the job with the core clock stopped for about 600 us, so both ports send PAUSE, and
       reads it again after the job
   * - ``trace_frame_rows``
     - frame records with their first row compared

Two more cases record class 6. ``nocase_trace_folded`` records folded hits alone over one job, then commits, inserts
and folded hits around a trigger on the folded hit of row 25 on port 1, with 10 post-trigger
records. In its rows a stored string's own spelling stands beside a spelling that differs only in
case. ``nocase_staging_abort`` records inserts and folded hits over two jobs in which an insert
ends on an uncorrectable staging word and another spelling is then inserted, so the folded hits
show which spelling the heap kept.

A capture covers the jobs started between its arm and its stop or read. It is a complete window
when the host stopped it after every one of those jobs had completed. The fields compared are:

.. list-table::
   :header-rows: 1

   * - Class
     - Compared against
     - Fields compared
     - Not compared
   * - commit
     - the model's code columns, in seq order
     - port, row, code word bit 31 and bits 12-0
     -
   * - result
     - the window's seqs, each once
     - seq, and the kind: 3 for too long, 4 for absent, 1 for heap full and for the row that
       inserts a code, 0 or 1 for a repeat, 0, 1, 2 or 5 for an ECC row
     - the lane, which the arbitration picks, whether a repeat hits, which depends on whether
       its insert was published before the probe, and for an ECC row which memory decided it,
       because the model's events do not say
   * - frame
     - the model's frame events, per port, in order within the MAC's drops (reasons 1, 2 and 7)
       and within the parser's decisions
     - port, reason, and the first row where ``trace_frame_rows`` is set
     - the order across ports and between the MAC and the parser, which depends on the FIFO
   * - cut-off
     - the model's column ends, per port in order
     - port, cause, rows
     -
   * - insert
     - the model's inserts in code order
     - code, heap word address of the header
     -
   * - error
     - the ERROR_FLAGS bits that the window's jobs set first in the model
     - no bit twice, no bit outside the model's, and in a complete window all of them
     - which rises share one record, and bits 30 and 31, which the model does not give
   * - folded hit
     - the model's folded hits, in seq order
     - port, row, code
     -

Every record must be of a recorded class with its unused payload bits zero. Timestamps must rise
strictly in buffer order, and the last one must not exceed the core cycles since the arm was
written. Their values are not compared otherwise, because they follow the latency of every unit in
front of the trace.

A record can be missing only where a higher class took the cycle. The highest class recorded must
therefore come back without a gap, and the events skipped between records of a class must not
exceed TRACE_LOST. In a complete window the events of the recorded classes less TRACE_LOST are the
words written, which fixes the write pointer modulo 2,048 and the wrapped flag. Error events are
taken as the error records read, because rises in one cycle make one event, so this sum is not
checked when errors are recorded and the buffer has wrapped.

With a trigger, the record just ahead of the post-trigger records is that of the trigger cycle.
When the trigger class is the highest class recorded, that record must be the trigger event and
the first match in its stream. No earlier record of a trigger class may match, and a capture with
a trigger that the host did not stop must be done when it is read.

A readout of a running capture first checks that a TRACE_DATA_LOW read is refused and returns 0.
Every readout checks TRACE_ECC after each word, the read address after the last word, and read
refused clear at the end. A second readout of one capture must begin with the words of the first
unless the buffer has wrapped in between.
A case fails when it arms the trace without reading it, or when a readout compares no record.

Results of ``TB_PARALLEL=2 tb/top/run_all.sh tb/top/ci_cases.txt`` on the working tree of commit
9fcd438 with the trace cases added, two cases side by side on a shared machine. The other 39 cases
pass in the same run.

.. list-table::
   :header-rows: 1

   * - Case
     - Readouts
     - Records read
     - TRACE_LOST
     - Checks
     - Wall time
   * - ``trace_record_classes``
     - 6, complete
     - 2, 120, 80, 10, 133 and 3
     - 0 each
     - 144 pass
     - 9.8 s
   * - ``trace_triggers``
     - 6, stopped by the trigger
     - 82, 70, 98, 45, 37 and 99
     - 0, 10, 0, 2, 0 and 0
     - 151 pass
     - 11.9 s
   * - ``trace_wrap_lost``
     - 1, complete, wrapped
     - 2,048 (4,969 events, write pointer 2,001)
     - 920
     - 48 pass
     - 19.1 s
   * - ``trace_line_rate_stop``
     - 2, running then complete
     - 400, then 1,219
     - 2, then 5
     - 59 pass
     - 16.7 s
   * - ``trace_frame_rows``
     - 1, complete
     - 12
     - 0
     - 43 pass, 1 fail
     - 3.4 s

In ``trace_line_rate_stop`` each port sent one PAUSE with nonzero quanta and one release, the
partners were held for about 73,000 byte times, and the codes, result frames and registers match
the model. The full buffer readout of ``trace_wrap_lost`` takes 3.1 ms of simulated time.

In that run ``trace_frame_rows`` failed on the first row, which every frame record carried as 0.
The parser brings out the first row of the frame it checked last, and ``tureen_top`` gives it to the
unit with every parser decision. On the working tree after commit 39ee123, ``trace_frame_rows``
passes its 46 checks and its 12 frame records match with their rows
(``TB_PARALLEL=2 tb/top/run_all.sh tb/top/ci_cases.txt``). The model then still gave the header's
field for a MAC drop and wrote no event for a frame dropped on a bad RX FIFO header word. It now
gives row 0 for both, as stated under Records, and writes the event, so the other four cases
compare the row as well.

The checks were seen to fail on bad inputs. Each plant was made in a scratch copy of the tree
outside the working tree, built into its own folder and never committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Case run
     - Outcome
   * - ``trace_recorder``: the post-trigger count ends one record early
     - ``trace_triggers``
     - 5 trigger record checks fail (the count of 0 is not affected)
   * - ``trace_registers``: readable ignores the stopped core clock
     - ``trace_line_rate_stop``
     - readable, readout, timestamps, commits and the second readout fail
   * - ``trace_capture``: the cut-off record takes the frame port
     - ``trace_record_classes``, ``trace_wrap_lost``
     - the cut-off check fails in both
   * - model ``events.txt``: one insert address raised by one
     - ``trace_record_classes``
     - the insert check and the lost count check fail
   * - a case that arms the trace and never reads it
     - a scratch case outside the tree
     - fails, the trace is never read
   * - a capture of error records over a job without errors
     - a scratch case outside the tree
     - fails, the readout compares no record
   * - ``tureen_top``: the row of a frame dropped on a bad RX FIFO header word is not zeroed
     - a two-bit RX FIFO fault in a header word with the frame class recorded
     - the frame check fails on the parser record of reason 3
   * - testbench: overflow drops left out of the filtered case as comments, as before
     - 11 overflow drops on port 0 with the frame class recorded
     - the frame check fails, 11 records of reason 7 match no event
   * - model: ``idle_timeout`` ignored
     - the same case, with the end-of-column frame among the drops
     - the cut-off check and ERROR_FLAGS fail, the model cuts at the next job's frame instead
   * - testbench: the flip of an uncorrectable word not undone
     - ``ecc_trace_double``
     - the format and lost count checks fail on record 70
   * - testbench: a one-bit flip expected as uncorrectable
     - ``ecc_trace_single``
     - the readout and trace buffer fault checks fail
   * - a flip of word 2,047, which no record reaches
     - ``ecc_trace_single`` changed outside the tree
     - fails, the word is never written

Together the five cases take 60 s of simulation on one core. ``TB_PARALLEL=2
tb/top/coverage.sh tb/top/ci_cases.txt`` on the same tree gives 95 of 95 lines of
``trace_recorder`` and 86 of 86 of ``trace_registers`` (``trace_capture`` has no line points), and
97.9% (2,758 of 2,817) for the whole RTL over 43 cases. Before these cases the CI list reached 62
and 38 lines of the two files (release checks note, Results). The same script on a list of the five
trace cases alone reaches the same 95 and 86 lines. The known miss writes no coverage data, because
it ends with a failure.

Two more cases flip a buffer word in the testbench, as the verification note describes (Fault
injection). ``ecc_trace_single`` flips bit 10 of record 33 of a capture of commits and cut-offs, and
``ecc_trace_double`` bits 36 and 0 of record 70. Every readout checks TRACE_ECC against the flip,
corrected or uncorrectable on the flipped word while it holds the flip and clear on every other
word. The record of an uncorrectable word has the flip undone before it is compared, so a readout
that returned anything but the stored word would fail the record checks.

The top-level cases do not reset a domain with the trace armed, saturate the lost count or trigger
inside a wrapped buffer. The unit testbench covers these.

The unit was placed and routed alone (nextpnr-ecp5, out of context, 67 MHz on both clocks, static
placer). The requirements estimate 2,200 LUTs and 8 block RAMs.

.. list-table::
   :header-rows: 1

   * - LUT4 (logic and carry)
     - Flip-flops
     - Block RAMs
     - Fmax core
     - Fmax ctrl
   * - 1,067
     - 802
     - 8
     - 156.7 MHz
     - 98.7 MHz

The longest core path is the SECDED encode from the record register into the block RAM data inputs.
