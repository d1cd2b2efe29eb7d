tureen-proto bit-exact model
============================

The model is an untimed C++17 library with a command-line driver. It reads one case file and
writes, for every job that completes, the two code columns and the result frames of both engines,
and at the end the model-compared registers. The rules it implements are those of the
specification, and the file formats are those of the verification note (Case files, Model output).


Structure
---------

The library sits in ``model/src`` and its one header in ``model/include/tureen``.

.. list-table::
   :header-rows: 1

   * - Source
     - Contents
   * - ``hash.cpp``
     - CRC-32C, the length-seeded string hash, the segment layout and the fold of the
       case-insensitive collation
   * - ``dictionary.cpp``
     - bucket table, heap, canonical walk under the job's collation, seal rule and the fault
       injector
   * - ``case_file.cpp``
     - case file parser and a column frame builder for the unit tests
   * - ``engine.cpp``
     - MAC and parser rules, cut-offs, jobs, seq-order commits, code maps and joins
   * - ``output.cpp``
     - column, result and register files, and the event list that trace records are checked against
   * - ``driver.cpp``
     - ``tureen-model``

A case runs job by job in host start order. For each job we first take both columns from the port
streams, each port from where its previous job stopped reading. A column collects one row per row
number, either a string, a too-long row, an absent row or an RX FIFO ECC row. The staging ring writes are then replayed
in each port's row order, so that a staging fault lands on the right string. The rows then commit
in seq order (row 0 port 0, row 0 port 1, row 1 port 0 and so on, with a port's seqs skipped after
its column ends). Each commit runs the canonical walk on the dictionary and, for a code, the build
step of the other port's engine. Once both columns are committed, each engine probes with its own
port's column and packs its pairs into result frames. The dictionary is cleared at every job start
with the collation of that start, and a commit that hits another spelling writes a folded-hit event.

The dictionary holds the real bucket and heap words, in the bit layout of the specification, with
an uncorrectable mark per word. Every read of the walk goes through these words, so a fault in a
header, a data word or a bucket head has exactly the effect the stored word would have.


Running it
----------

.. code-block:: sh

   cmake -S model -B build/model
   cmake --build build/model -j
   ctest --test-dir build/model

   build/model/tureen-model tests/cases/lengths.case build/model/out/lengths
   build/model/tureen-model --hash 313233
   model/run_cases.sh build/model/cases

The build uses ``-O2`` and needs no package beyond the compiler, CMake and Python 3. ``ctest``
runs the unit tests, every committed case through the driver, and the generator check. The
generator check regenerates the committed cases and requires them to be identical apart from their
first line and under 400 KB each, compares the generator's hash with ``tureen-model --hash``, runs a
3,000-row large case through the model, and runs the directed cases below through the model to
check the outcomes that the ordering models note and the specification give for them. The
collation cases are also checked against a canonical walk that the check runs itself in Python
(Verification, Collation cases).

``run_cases.sh OUTROOT [MODEL]`` runs the driver on every ``tests/cases/*.case`` and fails when a
case does not parse, crashes, runs past five minutes or leaves a started job unfinished.

The driver exits with 1 and names the line when a case file is malformed. It also prints a note on
standard error for every job it leaves out and why.

Cases are written by ``tests/gen/make_cases.py`` (Python 3 standard library only). The committed
cases come from ``make_cases.py --seed 1 --out tests/cases``. A large case is written at run time
and is never committed.

.. code-block:: sh

   tests/gen/make_cases.py --large line_rate --rows 200000 --out build/model/line_rate.case

.. list-table::
   :header-rows: 1

   * - Large case
     - Contents
   * - ``line_rate``
     - 24-byte strings on average, a quarter new, half of the rows in clustered repeats, 57 strings
       a frame
   * - ``both_ports_new``
     - every new string on both ports in the same row, a quarter new
   * - ``clustered``
     - clustered repeats only (A B A B C D C D)
   * - ``code_space``
     - distinct 3-byte strings, so the 8,193rd string seals the dictionary on codes (needs at least
       4,097 rows)
   * - ``drifting_clocks``
     - ``line_rate`` with port 0 at +100 ppm and port 1 at -100 ppm. Whether a port pauses depends
       on the lead that the string lengths add to the clocks' (Release checks, Full-length runs)
   * - ``core_stop_paused``, ``core_stop_ignored``
     - ``line_rate`` with a core-clock stop of several milliseconds in mid-job, with partners that
       honor PAUSE and with partners that ignore it
   * - ``offset_repeats``
     - a quarter new, each new string repeated on the other port 8, 16 or 32 rows later
   * - ``back_to_back``
     - jobs started back to back at line rate, every probe row matching, so each join runs while the
       next job encodes
   * - ``nocase_mixed``
     - a case-insensitive job, a quarter new, every repeat in a spelling of its own on either port,
       each letter's case drawn afresh. Only this case starts its job with ``nocase``

The generator builds hash collisions from the linearity of the CRC. For a fixed length the hash is
an affine function of the string bits, so we reduce the hash columns of chosen bit positions over
GF(2). A vector in the kernel gives a second string with the same 32-bit hash, and a solution on
the low 13 rows puts a string into a chosen bucket.


Committed cases
---------------

Every case file starts with a comment line that names the command that wrote it.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``collision_bucket``
     - 42 strings of 6 to 20 bytes in one bucket and six in another, repeated on both ports
   * - ``collision_full``
     - groups of three strings with one 32-bit hash, at 5 to 64 bytes
   * - ``last_segment``
     - strings equal except in their last segment, some with a full hash collision, up to 512 bytes
   * - ``lengths``
     - lengths 0, 1, 7, 8, 9, 511, 512 and 513, strings of zero bytes and many empty strings
   * - ``heap_overflow``
     - 512-byte strings until the heap seals at 20,475 words, then new short strings and hits
   * - ``unequal_columns``
     - four jobs with 150 against 40 rows, 30 against 120, an empty left column and two empty
       columns
   * - ``empty_by_cut_off``
     - a right column cut off by link-down after its start and before its first frame
   * - ``row_gaps``
     - a row gap, a backwards frame, a header error, a bad FCS, a runt, a malformed frame and a late
       frame
   * - ``link_drops``
     - link-down on port 0 after three frames and RX clock loss on port 1 after five, then a second
       job
   * - ``abort_idle``
     - a host abort on port 0 and an idle timeout on port 1 at a 100 us timeout
   * - ``core_stop``
     - two core-clock stops during a quarter-new job at 57 strings a frame
   * - ``quarter_new``
     - 250 rows per port of 20 to 28 bytes, a quarter new
   * - ``both_ports_new``
     - every new string on both ports in the same row
   * - ``build_row_zero``
     - build row 0 repeated later on both sides, so a pair must name row 0
   * - ``back_to_back``
     - three jobs with a start pending behind each, every left row matching
   * - ``clustered``
     - clustered repeats on both ports
   * - ``job_numbers``
     - a frame of an older job, a column cut off by a newer job and a stale frame dropped later
   * - ``faults``
     - nine jobs, each with one armed fault: bucket head with 2 and 1 flips, heap header with 2,
       heap data with 1 and 2, staging with 2 and 1, map 0 and map 1 with 2
   * - ``faults_skew``
     - the same faults with port 1 starting 40 us late in every job
   * - ``ord1_head_bypass``
     - ORD-1 with colliding pairs of 24, 8, 16, 32, 64 and 512 bytes, then ten jobs of an 8-byte pair
       with both ports held 100 us and port 1 40 to 220 ns later, codes 0, 1, 0, 1
   * - ``ord2_copy_fault``
     - ORD-2, rows (A, A) and (A, B) with a bad header and a bad first data word, port 1 gets the
       ECC code
   * - ``ord3_hit_rewalk``
     - ORD-3, a hit on A whose head has moved to E's bad header ends with the ECC code
   * - ``ord4_early_insert``
     - ORD-4, 512-byte A and B, B's re-check reads A behind E, codes 0, 1, 1, 2
   * - ``ord5_head_first``
     - ORD-5, 512-byte A and B alternating over four rows, codes 0, 1, 1, 0, 0, 1, 1, 0
   * - ``ord6_hold_back``
     - ORD-6, sixteen new 8-byte strings in one bucket, then the same sixteen again
   * - ``lost_end_of_column``
     - port 0's end-of-column frame of job 1 has a bad FCS, and job 2's first frame cuts the column
       off (180 of 200 rows kept) while job 2 keeps all of its rows
   * - ``idle_under_pause``
     - a 400 us core stop against a 100 us idle timeout while both ports send past XOFF, no cut-off
   * - ``reset_core``
     - a core reset with both columns open, then a new job on map 0
   * - ``reset_sdram``
     - an sdram reset during an encode, then two jobs, the second on the maps of the abandoned job
   * - ``reset_rx0``, ``reset_rx1``
     - a reset of one rx domain between two of its frames while the other port keeps sending, then
       a new job
   * - ``reset_tx``
     - a tx reset while four result frames per port leave, then a new job
   * - ``reset_host``
     - a host reset in mid-encode, then a new job
   * - ``core_reset_clock_lost``
     - port 0 loses RXC behind a stopped core, a core reset follows the restart, and the next job
       starts after the clock is back and runs whole on both ports
   * - ``ecc_hit_skew_level``, ``ecc_hit_skew_lag``
     - "abc" at row 0, a string of its bucket with a bad header at row 10, "abc" at row 11, ports
       level and port 1 40 us late. Both give the ECC code on row 11
   * - ``code_space``
     - 4,100 distinct strings of 1 to 4 bytes a port at about 290 a frame, so the dictionary seals on
       8,192 codes with 16,384 heap words used, then hits and heap-full rows
   * - ``pause_both_ways``
     - each partner sends PAUSE 0xFFFF after its columns and goes on with the next job, which starts
       150 us later so that our own PAUSE must go out, and releases us at the end
   * - ``drifting_clocks``
     - port 0 at +100 ppm and port 1 at -100 ppm over 600 rows, too short to need PAUSE
   * - ``trace_record_classes``, ``trace_triggers``
     - the trace armed with each record class and each trigger class, a payload-match trigger with
       pre- and post-trigger records, read back with the core clock stopped
   * - ``trace_wrap_lost``
     - a capture that wraps the buffer and counts lost records
   * - ``trace_line_rate_stop``
     - both partners at line rate, the core clock stopped in mid-job while the trace is read
   * - ``trace_frame_rows``
     - frame records with their first row compared
   * - ``core_reset_clock_still_lost``
     - port 0 loses RXC, a core reset follows, and the next job starts while the clock is still
       lost, so its column is cut off at once
   * - ``core_stop_ignored``
     - a 150 us core-clock stop at line rate with partners that ignore PAUSE, so whole frames are
       dropped and counted
   * - ``ecc_single_bits``
     - one-bit faults in the code maps and both staging rings, each corrected and counted
   * - ``ecc_rx_fifo_single``, ``ecc_rx_fifo_double``
     - a one-bit and a two-bit flip of an RX FIFO word, made by the testbench
   * - ``ecc_rx_fifo_single_tail``
     - a one-bit flip of the second-to-last word of port 0's last frame, which stays in the RX
       FIFO's output buffer after the column has been read
   * - ``ecc_mirror_single``, ``ecc_mirror_double``
     - a one-bit and a two-bit flip of the mirror word of an entry header that a hit's re-check
       reads, made by the testbench, with the ``ecc_hit_skew_lag`` strings and "leb" at row 8
   * - ``ecc_trace_single``, ``ecc_trace_double``
     - a one-bit and a two-bit flip of one trace buffer word during a capture of commits and
       cut-offs, made by the testbench
   * - ``reset_rx0_mid_frame``, ``reset_rx1_mid_frame``
     - a frame starting as its port's rx reset is asserted, lost whole, while the other port keeps
       sending
   * - ``cut_before_begin``
     - an abort on port 0 and a link drop on port 1, each while its job still waits for its code
       maps, so both cuts take effect when the job begins (hand-written)
   * - ``mdio_management``
     - PHY management reads and writes of both PHYs during a job, with the core clock stopped and
       across a PHY reset (hand-written, the model takes its events as no-ops)
   * - ``nocase_last_segment``
     - spellings that differ in the case of letters in the last segment, at 1 to 512 bytes, with a
       folded 32-bit collision of each base and a digit in place of the last letter
   * - ``nocase_segment_edges``
     - spellings that swap the case of the first or last byte of one segment, and 0x40 against
       0x60 at segment edges in two strings of one folded hash
   * - ``nocase_long_string``
     - 512-byte strings whose spellings differ only in the 64th segment, with a folded collision
       there, a 505-byte string and 0x5B against 0x7B in its 64th segment
   * - ``nocase_fold_edges``
     - the pairs 0x40 and 0x60, 0x41 and 0x61, 0x5A and 0x7A, 0x5B and 0x7B, 0xC1 and 0xE1 at the
       edges of two segments, the non-letter pairs also in twins of one folded hash, in a
       nocase job and then a binary job
   * - ``nocase_same_row``
     - two spellings of one new string on the two ports of one row, at 3 to 512 bytes and for two
       strings of one folded hash, each run level and with port 1 a row ahead
   * - ``nocase_lanes_meet``
     - sixteen new 8-byte strings in one folded bucket, each back in another spelling one to three
       seqs later, then all of them in capitals
   * - ``nocase_trace_folded``
     - a stored string's own spelling beside a spelling that differs only in case, with folded hits
       recorded and a trigger on the folded hit of row 25 of port 1
   * - ``nocase_staging_abort``
     - an insert that ends on an uncorrectable last staging word of port 0, then one on the first
       staging word of port 1, each followed by another spelling that is inserted and by all three
       spellings on both ports
   * - ``nocase_back_to_back``
     - jobs in binary, nocase and binary, each with an ignored start of the other collation written
       while it waits
   * - ``nocase_reset_pending``
     - a core reset while a nocase job encodes and another nocase start is pending, then a binary
       job and a nocase job
   * - ``nocase_heap_overflow``
     - 512-byte strings until the heap seals under nocase, then capitals of stored strings, of
       sealed strings and new short strings
   * - ``nocase_faults``
     - seven jobs under nocase with a heap data word read past a case difference, a heap header
       with 2 flips and a data word with 1, a bucket head, staging with 2 and 1 flips and map 0
   * - ``host_clock_lost_read``, ``host_clock_lost_request``, ``host_clock_lost_write``,
       ``host_clock_lost_alone``
     - usb_clkout stopped in each phase of a command, during a host reset or with none, while one
       port's lost RX clock cuts its column, then a purge, HOST_STATUS and a second job (the model
       takes the host clock events as no-ops)
   * - ``ignored_start``, ``clear_flags_mid_job``, ``inject_mid_job``, ``idle_timeout_mid_job``,
       ``abort_no_column``, ``sdram_reset_join``, ``three_cuts_held``
     - register writes, aborts, resets and cut-offs that meet a running job, as the verification
       note lists them (Requests that meet)
   * - ``phy_reset_mid_frame``, ``phy_reset_mid_read_data``
     - PHY_CONTROL set during a read, in the preamble and in the data bits, and reads while
       phy_reset_n is low, with no job

The ORD cases are the directed tests of the ordering models note. Each runs every row set twice,
once with both ports level and once with port 1 a row ahead. The clustered case holds A B A B with
A and B different in every group of four rows on both ports, so it stays as it is.


Decisions
---------

These settle points that the specification leaves open. The RTL and the testbench must follow
them or the model must change with them.

Frames
~~~~~~

- The MAC checks length first, then FCS (60 to 1,514 bytes without FCS). Frames with EtherType
  0x8808 are consumed and never counted. Both drops are counted for every frame in a port stream,
  including frames that no job reaches.
- The parser reads the whole column header before it looks at the job number. A header error drops
  the frame whatever its job, so a bad frame never cuts a column.
- A taken frame is checked for rows going backwards, then for the row limit, then for a gap.
- A string whose length field or bytes run past the frame end makes the frame malformed. A string
  longer than 512 bytes that fits in the frame is a too-long row and does not make it malformed.
  A length field held in an uncorrectable RX FIFO word gives the ECC code whatever its value, and
  only a length field with fewer than two bytes left in the frame is malformed first.
- Result frames with fewer than four pairs are written padded to 60 bytes, as they leave on the
  wire. The source address is 02:00:54:52:00:00 for engine 0 and 02:00:54:52:00:01 for engine 1.

Columns and jobs
~~~~~~~~~~~~~~~~

- A port is between columns at the start of its stream, after a ``core_reset`` and once a column
  has ended or been cut off. Its first good frame of the next job or a later one, or its
  ``wait_start`` of the next job, opens the next job's column. Cut-off events and idles between
  columns are ignored. Without ``wait_start`` the model cannot place the job's start among
  the port's events and takes every event between columns as coming before it, so a case that cuts
  a column after its start and before its first frame puts ``wait_start`` ahead of the event.
  Frames of the same or an older job between columns are dropped with the late flag.
- A lost clock or link down after the column has opened cuts it at that point, also before the
  port's ``wait_start``. When the stream has the job's ``wait_start``, idle events count only
  after it.
- A late frame is dropped in the hardware only while a job encodes or once a later job starts.
  Otherwise it waits in the RX FIFO. The model always drops it, so a case sends one only where a
  later job follows.
- A cut-off event applies at its place in the stream, after the frames before it. A case restores a
  lost link or clock before the next job starts, using a mark that the host waits for, because the
  hardware may see a link that is still down as a cut-off of the new column.
- Idle events in a row add up. Only a frame that the MAC stores restarts the sum, and ``wait`` adds
  nothing. The column is cut when the sum exceeds ``idle_timeout`` times 20 ns. The hardware timer
  starts only when the RX FIFO has drained, so a case keeps ordinary gaps below half of the timeout
  and cutting gaps above twice the timeout. Where the stream cannot give the time, ``idle_timeout``
  names the cut.
- Every ``host job_start`` starts a job. A case waits with ``wait_jobs`` so that at most one start
  is pending.
- A core or sdram reset abandons every started job that no earlier ``wait_jobs`` covers. The model
  still reads an abandoned job's frames from the port streams, so that the next job starts at the
  right frame, but writes no column or result files for it. A core reset also clears the registers,
  the armed fault and the dictionary and restarts the job count that selects maps and SDRAM
  regions. Job indexes in the output file names count every start. Resets of rx, tx and host do not
  change the model.
- After an sdram reset the abandoned job still encodes to the end of its columns, because frames in
  flight and the registers are unaffected. Its frames, rows, flags and dictionary counts stay in the
  registers, but it has no join and adds no pairs. A case lets the encode reach its column ends only
  after the reset, so that the reset never meets a join, unless it uses ``reset_join``. That event
  meets the join once the encode has ended, and the model then gives the join's whole result frames
  as a bound on what the design sent (Verification, Requests that meet).
- A job whose column is still open at the end of its stream never completes. It and every later
  job are left out.

Dictionary and faults
~~~~~~~~~~~~~~~~~~~~~

- The walk reads an entry's data words in order and leaves the entry at the first word that
  differs. An uncorrectable word met before that gives the ECC code. Words after a difference are
  not read, so their faults have no effect on that row.
- A mask is judged by the number of ones within the codeword (36 bits for a bucket, 72 for heap and
  staging, 27 for a map). One flip is corrected and has no effect. Two are uncorrectable. Three or
  more are also taken as uncorrectable, although a real SECDED decoder may miscorrect them, so cases
  use one or two.
- A fault is armed at the next job start after its ``inject`` event, and the last ``inject`` before
  a start wins. It lands on the next data-path write of its word: an allocator write of a bucket
  head or heap word, a dispatcher write of a staging word, or a map write of the first build row of
  a code. The bucket clear at a job start and the map clear after a join never take the fault. A
  fault whose word is not written stays armed into later jobs.
- Each staging ring is filled from address 0 at every job start. A string takes its segments at
  consecutive addresses modulo 512 in row order. Empty, too-long and absent rows take none. An RX
  FIFO ECC row takes its string's segments when the bad word lies three or more words past the word
  that holds the first byte of its length field, because the parser has then sent the string on
  (Specification, Uncorrectable words). Any other RX FIFO ECC row takes none. A
  staging fault gives the ECC code only on a row whose string is absent at commit and the
  dictionary not sealed. Elsewhere it has no effect in the model, and cases do not inject there.
- The ECC flag (bit 27) is set exactly when a row gets the ECC code. A lane read of an uncorrectable
  word on a row that ends as a hit must not set it.
- Every committed build row with a code reads its map word, and the read serves only the map ECC
  flag, because the model does not count corrected reads. An uncorrectable word read while
  building or probing sets the map ECC flag (bit 29).

Collation
~~~~~~~~~

- A job takes the collation of its own ``job_start``. ``job_start_ignored`` changes nothing, because
  the design drops an ignored start with its collation, and the start pending at that moment
  keeps its own.
- A core reset clears the dictionary back to binary. The start after it brings its own bit.
- The hash takes the folded bytes, and the walk compares each data word byte by byte under the
  job's collation. A hit is a folded hit when any data word of the entry differs exactly from the
  string's. The empty string is never a folded hit.
- A ``folded`` event is filed under the job like an insert, and the events of a job come in seq
  order. The rows of a job abandoned by a reset keep their events, as their inserts do.
- A staging fault gives the ECC code only on a row that no spelling of the string is stored for at
  commit.

Case file syntax
~~~~~~~~~~~~~~~~

- Job numbers and other counts are decimal, or hex with ``0x``. Addresses and masks of ``inject``
  are hex with or without ``0x``. Frame bytes may be split over several words of the line.
- Unknown streams, events, settings, reset domains and memories are errors.
- ``ppm0`` and ``ppm1`` may be negative. Every other number is unsigned.
- ``registers.txt`` gives ERROR_FLAGS bits 29 to 0 and the other model-compared registers, each as
  eight hex digits without a prefix.

Directed cases
~~~~~~~~~~~~~~

- Port 1 runs a row ahead when it sends its row 0 in a frame of its own and port 0 waits on a mark
  for that frame. Level ports both wait on a mark that the host sets right after the job start.
- A frame that meets a reset sequence is discarded uncounted, so where it lands depends on timing.
  The reset cases therefore hold the ports still from the reset to the end of the sequence wherever
  the reset touches the receive path. A core reset needs both ports quiet until the next job
  starts, and an rx reset needs only its own port quiet.
- The register access right after each reset is the testbench's read of JOB_STATUS that ends every
  ``host reset`` event. The case does not write it.
- The case language has no separate core stop and start, so ``core_reset_clock_lost`` resets the
  core right after the stop ends. Port 0's clock is still lost then. The next job starts only after
  the clock is back and runs whole. ``core_reset_clock_still_lost`` starts it with the clock still
  lost, and port 0's ``wait_start`` cuts its column off at once.
- A PAUSE frame from a partner is an ordinary ``frame`` event with EtherType 0x8808. The model drops
  it uncounted.
- Drift alone never makes a port pause in a run that CI can afford, so ``drifting_clocks`` checks
  only that the offsets do no harm. The clocks alone build the lead for a pause only after about
  1.3 million rows a port, and the 1,050,000-row drifting run pauses once, from the lead that the
  string lengths give (Release checks, Drifting run).


Collation tests
---------------

``test_collation`` holds the unit tests of the collation and of class 6. Each was seen to fail on
at least one planted bug, made in a copy of ``model/`` outside the tree and built into its own
folder. The same copies were run under the generator check, where the collation cases of the
last column failed.

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Unit tests that fail
     - Collation cases that fail
   * - fold of 0x40 to 0x5B instead of 0x41 to 0x5A
     - ``fold_table_edges``, ``hash_of_folded_bytes``
     - ``nocase_fold_edges``, ``nocase_long_string``
   * - 0xC0 to 0xDE folded as well
     - ``fold_table_edges``, ``hash_of_folded_bytes``, ``folded_hit_exact_or_differing``
     - ``nocase_fold_edges``
   * - hash of the raw bytes under nocase
     - all but ``collation_in_case_files``
     - all twelve
   * - walk compares exactly under nocase
     - all but ``hash_of_folded_bytes`` and ``collation_in_case_files``
     - all twelve
   * - heap takes the folded bytes
     - ``fold_table_edges``, ``one_code_for_two_spellings``, ``spelling_after_aborted_insert``,
       ``folded_hit_exact_or_differing``, ``core_reset_clears_collation``
     - seven of twelve. The other five mostly store lower-case spellings, which folding leaves
       as they are
   * - an insert that ends on a staging fault still publishes its entry
     - ``spelling_after_aborted_insert``
     - ``nocase_staging_abort``
   * - every hit taken as a folded hit
     - ``spelling_after_aborted_insert``, ``folded_hit_exact_or_differing``
     - nine
   * - no folded hit at all
     - six, ``fold_table_edges`` and ``heap_full_under_nocase`` among them
     - eleven
   * - a collation kept by the next job when its start has bit 16 clear
     - ``ignored_start_drops_collation``, ``core_reset_clears_collation``
     - ``nocase_back_to_back``, ``nocase_reset_pending``, ``nocase_fold_edges``
   * - ``job_start_ignored`` read as a start by the parser
     - ``collation_in_case_files``
     - ``nocase_back_to_back``
   * - an ignored start run as a job
     - ``ignored_start_drops_collation``
     - ``nocase_back_to_back``
   * - an unknown collation word read as binary
     - ``collation_in_case_files``
     - none, every case names a known collation

In the untimed model an ignored start can only fail by being taken as a start or by leaving its
collation to a later job, so ``ignored_start_drops_collation`` checks those two. Whether the
design keeps the pending start's collation is a matter of timing for the job control unit
testbench and ``nocase_back_to_back``.
