Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Each finding below was checked against the plan and the plan was changed. A second set of
cases was worked through later against the plan as it then stood (rows SR-1 to SR-6), the
ordering models added their own counterexamples (rows OM-n), a third set was worked through after
the timing-closure and PHY management changes (rows AR-1 to AR-5), and a fourth covers the error
paths and resets left open after that (rows ER-1 to ER-12). Rows ER-13 to ER-20 were found
later, in the parser's held cut-offs, the corrected-error count, the flow control fill and the pair
count, and row ER-21 covers the interface outcomes that had no case. The collation change and the
receive and host clock fixes that came with it were reviewed the same way against the plan and the
design as built (rows CR-1 to CR-5). The top level was then driven at its ports with register
writes, PHY behaviour and resets that the interface allows, and its findings are rows PR-1 to
PR-13. The last column names the test or run that covers the row.
Cases are the files of the same name in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The same new string on both ports in row *r*, a quarter of the rows new. The second miss
       re-walks the entry the first has just inserted. At 12 cycles an insert, 10 a re-check and 1 a
       hit the allocator needs 55.6 million cycles a second and tops out near 8.3 million strings.
     - serious
     - Every miss is budgeted at 7 cycles on average and a hit at 1 (74% load). The next miss's head
       read and walk overlap the current insert's writes, and a copy of the last inserted entry
       spares the re-check its heap reads.
     - ``both_ports_new``, full-length run ``both_ports_new``
   * - DR-2
     - Left column of 1,000 rows, right of 100. Commit waits forever for right row 100, port 0
       stays paused and the join never runs.
     - serious
     - After a column ends at *N* rows the allocator skips that port's seqs from ``2N + port`` on, by
       the same path as a cut-off.
     - ``unequal_columns`` (an empty left column, and both empty), ``empty_by_cut_off``
   * - DR-3
     - A map word of 21 row bits has no spare value. Cleared to 0, build rows 0 and 3 with the same
       code both read as empty and row 3 wins.
     - moderate
     - All ones means no entry, a column has at most 2,097,151 rows, and a frame passing that limit
       is dropped and flagged.
     - ``build_row_zero``, model unit test of the row limit
   * - DR-4
     - The partner sends PAUSE 0xFFFF during a join while still sending the next job. Our XOFF
       cannot go out behind held result frames and frames are dropped for about 33 ms.
     - moderate
     - A received PAUSE holds result frames only, and our own PAUSE always goes out between frames.
     - ``pause_both_ways``
   * - DR-5
     - The host stops the core and reads a core register. The request waits for an acknowledge
       that never comes and the restart queues behind it.
     - serious
     - While the gate is off, core-register accesses are answered at once with the core-stopped
       status, and the gate closes only after an open handshake has completed.
     - ``core_stop``, ``core_stop_ignored``, full-length runs ``core_stop_paused`` and
       ``core_stop_ignored``
   * - DR-6
     - Port 1's last frame has a bad FCS and nothing follows. RXC keeps running, no gap is seen and
       the job never ends. A PHY that keeps a 2.5 MHz RXC while the link is down does the same.
     - serious
     - A column is also cut off by link-down in the in-band status, by an idle timeout and by a
       host abort. The model takes every cut-off point.
     - ``link_drops``, ``abort_idle`` (abort and idle timeout), ``lost_end_of_column``
   * - DR-7
     - The core is stopped, port 1 holds three good frames, then RXC1 stops mid-frame. Flushing
       both sides on the rx reset loses 171 rows that are kept when the core runs, so two runs of
       the same frames differ.
     - serious
     - An rx reset discards only the frame being written and keeps the committed-frame pointer. The
       core drains every complete frame before the cut-off.
     - ``core_reset_clock_lost``
   * - DR-8
     - A ctrl soft reset reaches the host side late and the host side accepts a write for 2 to 3
       cycles that is then flushed. Clearing pointers on reset replays old commands, and a reset
       Gray pointer jumps several bits at once.
     - serious
     - Refuse is set on both sides of every bridge before the reset, pointers are cleared only by a
       flush handshake while both sides refuse, and refuse is released after both acknowledge.
     - ``reset_core``, ``reset_sdram``, ``reset_rx0``, ``reset_rx1``, ``reset_tx``, ``reset_host``,
       reset sequencer unit bench
   * - DR-9
     - A double-bit error in entry X of bucket b gives row 100 a hit when the ports are in step and
       the ECC code when port 1 lags. Corrected-error counts also depend on timing.
     - serious
     - A lane that reads an uncorrectable word reports a marked miss, and the allocator walks the
       whole chain from the current head at commit. The corrected-error count is not compared.
     - ``faults``, ``faults_skew``
   * - DR-10
     - With one map per engine the join runs after the encode, so back-to-back jobs run at 9.27 /
       1.33 = 7.0 million strings a second.
     - serious
     - Two code maps per engine, so job *n* joins while job *n + 1* encodes. Block RAMs go from 140
       to 164 of 208 and the SDRAM carries 150 MB/s of 280.
     - ``back_to_back``, full-length run ``back_to_back``
   * - DR-11
     - Segments cut from "length, then bytes" need 65 segments for a 512-byte string, or shift
       every segment by 2 bytes against the heap words.
     - moderate
     - The length travels apart from the segments, which start at the string's first byte.
     - ``lengths``
   * - DR-12
     - Partners 100 ppm apart either way. The faster port gains about 930 rows a second and must
       pause, so line-rate traffic does pause.
     - moderate
     - The faster port pauses for up to 200 ppm of its time. Drifting-clock tests expect and count
       PAUSE frames.
     - ``drifting_clocks`` (600 rows, too short to need PAUSE), full-length run ``drifting_clocks``
       (60,000 rows a port, also too short, and 1,350,000 rows a port, in which port 0 pauses once)
   * - DR-13
     - Small slips in the plan's figures: wire time per frame, the result frame in flight, and the
       gate register's own global clock.
     - moderate
     - Figures corrected, and derived again in the specification's Budgets section.
     - none needed beyond the Budgets section
   * - SR-1
     - Jobs sent back to back, and job 1's end-of-column frame on port 0 fails its FCS. Job 2
       restarts at row 0, counts as going backwards until its rows pass job 1's, and is then taken
       as job 1 data, so job 2 loses its column.
     - serious
     - Already in the plan as specified: every column frame carries its job number, a newer job
       cuts the open column off (superseded flag) and waits for its own job, and an older job's
       frame is dropped and flagged.
     - ``lost_end_of_column``
   * - SR-2
     - Both ports carry A B A B C D C D. A stored frame releases 57 strings, the lanes run ahead
       of the allocator, and nearly every string is a miss where the budget assumed half. At 7
       cycles a miss the rate settles near 7.1 million strings a second.
     - serious
     - The allocator starts an insert at the commit point, commits it with its last data write and
       keeps copies of its last two inserts, so a re-check of A B A B reads no heap. Its unit bench
       measures 5.0 cycles a miss on this pattern (about 10 million strings a second) and fails
       above 7. The budget names the pattern.
     - ``clustered``, allocator unit bench (rate cases), full-length run ``clustered``
   * - SR-3
     - The host stops the core for a long trace readout while PAUSE holds the partner. The idle
       timer on ctrl expires and cuts the healthy column when the core restarts. A port paused
       behind a slow partner on the other port does the same.
     - moderate
     - The idle timer counts core cycles, and only while its column is open, its RX FIFO is empty
       and none of our PAUSE is in force. It restarts after every release.
     - ``idle_under_pause``, parser unit bench (idle timer gating)
   * - SR-4
     - An sdram soft reset sets the refuse flag on the core side of the DMA bridges
       asynchronously, close to a core edge. Some core flops see accept and some refuse, and the
       sender counts a word that was never written.
     - serious
     - The reset sequence sends the refuse request through a synchronizer to each side, which sets
       its own flag on its own clock and acknowledges, and only then asserts the domain reset. A
       stopped clock counts as acknowledged, except that a sequence which clears a core side runs
       the core clock for itself (row PR-1).
     - ``reset_core``, ``reset_sdram``, ``reset_rx0``, ``reset_rx1``, ``reset_tx``, ``reset_host``,
       reset sequencer unit bench
   * - SR-5
     - Port 0 loses RXC with complete frames in its FIFO, and the host resets the core. The flush
       needs rx0's acknowledge and never completes, the core cannot drain the FIFO, and port 1 is
       paused for good.
     - serious
     - A side whose clock is lost finishes the flush alone and the far side treats the crossing as
       empty. A column whose port has no clock when its job starts is cut off at once.
     - ``core_reset_clock_lost`` (the clock returns before the next job),
       ``core_reset_clock_still_lost`` (the clock still lost at the next job start)
   * - SR-6
     - Row 10 inserts "xyz" with an uncorrectable header at the head of the chain holding "abc",
       and row 11 is "abc". Read before the insert, row 11 hits. Read after, it meets the bad header
       and gets the ECC code. One input gives two results.
     - serious
     - Every hit carries the head its lane started from. If the head changed by commit, the
       allocator walks the newer entries first and an uncorrectable word there gives the ECC code.
     - ``ecc_hit_skew_level``, ``ecc_hit_skew_lag``
   * - OM-1
     - The allocator looks its head bypass up when the head read returns. A head write that lands
       in the same cycle has already retired from the bypass, and the new entry is linked past the
       previous one, which drops out of the chain.
     - serious
     - The bypass is looked up when the head read is issued, and its hit travels with the read.
     - ``ord1_head_bypass``, whose testbench count of head writes landing while a bypassed head
       read is in flight must be non-zero (3 in that case)
   * - OM-2
     - The allocator's own head read meets its own head write in one cycle. The bypass gives the
       right pointer, but the read data and its SECDED status are undefined.
     - moderate
     - Every read of a word being written in the same cycle is held back one cycle, the
       allocator's own included.
     - ``ord6_hold_back``, dictionary memory unit bench
   * - OM-3
     - The last-insert copy holds the decoded fields of the entry, so a re-check against it misses
       an injected fault that a heap read would see.
     - moderate
     - The copy holds the words as written and is read through the same SECDED decode.
     - ``ord2_copy_fault``
   * - OM-4
     - A hit committed without its walk over newer entries, a head published before its entry, and
       an insert started before the previous entry was written each break the canonical outcome in
       the models' planted-bug runs.
     - serious
     - These are the rules of Dictionary ordering, kept as written.
     - ``ord3_hit_rewalk``, ``ord4_early_insert``, ``ord5_head_first``
   * - OM-5
     - Rows (A, E) and (B, A), the lane of row 1 port 1 reading the empty bucket before A is
       published, and an uncorrectable last staging word of B. B's insert writes its header and
       first data word into the copy that holds A and ends with the ECC code. If that copy stayed
       valid, the re-walk of row 1 port 1 would take B's header for slot 0 and commit code 2 for A.
     - serious
     - The allocator invalidates the oldest copy when an insert starts and sets it valid with its
       slot at the commit, so an insert that ends on a staging fault leaves no valid copy of its
       words.
     - commit pipeline model, staging run and planted bug 10 (no top-level case yet)
   * - OM-6
     - Row (E, E), both lanes missing on the empty bucket, and the second row's head read ahead of
       its commit. If the insert of the first E did not patch that head, or the commit point
       decided on the lane's own head, E would be inserted twice. With rows (E, A) and (A, A) and a
       bad header in E, read data returning after the patch and overriding it would link A past E,
       and E would drop out of the chain.
     - serious
     - Every insert sets the head of each waiting slot of its bucket, read data is used only by a
       slot whose head is still unknown, and the commit point compares the slot's head with the
       lane's start head.
     - commit pipeline model, planted bugs 9, 13 and 14 (no top-level case yet)
   * - OM-7
     - Rows (A, E) and (E, A) with E in a bucket of its own. E commits its insert in the cycle in
       which A's head write is performed. If that head write cleared the bypass after E had set
       it, the unpatched head read of row 1 port 0 in the next cycle would return the empty bucket
       and E would be inserted twice.
     - serious
     - An insert commit sets the bypass over the clear by a head write performed in the same
       cycle, as the allocator already does.
     - commit pipeline model, two-bucket run and planted bug 15 (no top-level case yet)
   * - OM-8
     - An insert ends on an uncorrectable staging word after writing its header into the heap
       mirror, over the words of the entry 512 heap words below. The mirror's oldest word moved
       only at an insert commit, so a walk that starts at the older entry reads the aborted header
       and inserts its string a second time (code 129 where the walk gives 1).
     - serious
     - An aborted insert moves the mirror's oldest word past the whole entry it would have
       written, and the oldest word never moves down.
     - allocator bench job ``mirror re-check after an aborted insert``, commit-pipeline model
       runs ``commit_pipeline_mirror`` and ``commit_pipeline_mirror_alias`` with planted bug
       ``commit_pipeline_mirror_floor_at_bump``
   * - AR-1
     - A quarter of the strings new, each coming back on the other port 8 to 32 rows later. The
       repeat is probed before the first copy commits and is re-checked at its commit point, by
       which time the entry has left the two recent-insert copies, so the re-check reads the heap at
       14 to 15 cycles. The whole design fell to 8.96 million strings a second before the heap
       sealed, with PAUSE sent.
     - serious
     - The allocator mirrors the newest 512 heap words in block RAM and reads a walk's first entry
       there, 6 cycles a re-check, without touching the dictionary memory.
     - allocator bench rate cases at 8, 16 and 32 rows, full-length run ``offset_repeats``
   * - AR-2
     - A soft reset of the control domain alone, as the reset table then listed it, with an access in
       its first cycle. SOFT_RESET has no control bit, and the control reset comes only from the
       button and the PLL locks, which reset every domain, so the row could never happen and its
       "reset status" answer was not a status code of the bridge protocol.
     - moderate
     - The specification and the interface now state that the control domain is reset only with
       every domain, because it runs the reset sequencer and the register bus.
     - ``reset_host`` and the reset cases of each other domain; no case can reset ctrl alone
   * - AR-3
     - A 10 ns glitch on the PLL B lock resets the control domain and held phy_reset_n low for only
       97 ns, while the interface left the pulse width to the host.
     - minor
     - phy_reset_n is held low for at least 252,500 control cycles (10.1 ms) after every control
       reset and every PHY_CONTROL pulse.
     - mdio unit bench (glitch, back-to-back writes, default count timed); ``mdio_management``
   * - AR-4
     - A read that no PHY answers, then a good write. MDIO_STATUS bit 2 stayed set from the read, so
       the host procedure of the interface reported the write as unanswered.
     - minor
     - Bit 2 clears when any frame starts.
     - mdio unit bench
   * - AR-5
     - The host sets PHY_CONTROL bit 0 during a job. Result frames sent into a PHY held in reset
       are lost, and nothing stated it.
     - minor
     - The interface states that this is the host's to avoid and that such frames are lost without
       a flag. No flag was added.
     - none, stated only
   * - ER-1
     - Port 1 loses RXC with its first frame of job 502 already in the FIFO, and the clock returns
       before the job begins. The parser forgot the loss at the begin and took the frame sent
       after the clock returned, 40 rows against the model's 20.
     - serious
     - A loss, link drop or abort after a column has opened is held to the begin and cuts the
       column after the frames that came before it (Specification, Column end and cut-off).
     - ``begin_clock_lost``, ``begin_clock_returned``, parser unit bench
   * - ER-2
     - The host aborts port 0 after job 506 begins and before its first frame. The parser cut an
       empty column and the model ignored the abort.
     - moderate
     - The column is open from its job's start, so the abort cuts it with no rows. A case gives
       the start to the model with ``wait_start`` ahead of the abort.
     - ``begin_abort_empty``
   * - ER-3
     - A late frame of the old job sits in the RX FIFO ahead of a frame of the new job, and an
       abort, link drop or clock loss follows before the begin. The parser dropped the cut at the
       begin and the column ran on to its idle timeout.
     - serious
     - Only a frame with a checked header and the newer job opens a column. A cut behind other
       frames is decided once they are checked, and a second cut waits behind the first.
     - ``cut_behind_late_frame``, parser unit bench
   * - ER-4
     - An uncorrectable RX FIFO word in the second beat of a 60-byte string. The specification
       and the model give the row the ECC code, and the parser has already passed the string's
       first beat on, so the row keeps the outcome of the bad bytes.
     - moderate
     - The parser sees three words ahead and a string can span 66, so the string is carried on
       poisoned. Its last beat is marked, the lane reports the ECC kind, and the allocator commits
       the ECC code, inserts nothing and gives back the string's staging segments, which the model
       counts in the ring. A check of the frame's words before its descriptor was not taken,
       because it reads every word twice and needs new ports through ``mac_port``.
     - ``ecc_rx_fifo_long_string``, ``ecc_rx_fifo_string_end``, parser, dispatcher, lane and
       allocator unit benches
   * - ER-5
     - An uncorrectable word holds a length field whose value runs past the frame. The model
       called the row malformed and the parser gave the ECC code.
     - minor
     - A length field in a bad word gives the ECC code before the malformed check, unless fewer
       than two bytes of the frame are left for it.
     - ``ecc_rx_fifo_length_past_end``, parser unit bench
   * - ER-6
     - With the trace armed, a frame is dropped for a bad FCS, a bad length or an uncorrectable
       RX FIFO header word. The MAC's records carried row 0 while the model wrote the header's row,
       and the model wrote no record for the header-word drop.
     - minor
     - The MAC never parses the header, so its records carry row 0, and a header-word drop is a
       header-error record with row 0, in the model and the RTL. Rows are compared in every trace
       case.
     - ``trace_mac_drop_rows``, ``trace_rx_fifo_header_drop``
   * - ER-7
     - A partner ignores PAUSE during a core-clock stop and an overflow drop takes port 0's
       end-of-column frame. The design cuts the column at its idle timeout, but the model case had
       no point for the cut, so no case could run it.
     - moderate
     - The case language has ``pN idle_timeout`` for the cut, and the testbench writes overflow
       drops into the filtered case as ``pN overflow_drop``.
     - ``overflow_end_of_column``
   * - ER-8
     - A one-bit and a two-bit fault in the trace buffer and in the allocator's heap mirror. Neither
       memory had a fault route. In the mirror a corrected word was never counted, and an
       uncorrectable word gave the ECC code to a re-check while the model, which has no mirror,
       gave the hit.
     - moderate
     - Fault routes for both memories. A corrected mirror word is counted, and an uncorrectable
       mirror word is read again from the heap, so the mirror never decides an outcome.
     - ``ecc_trace_single``, ``ecc_trace_double``, ``ecc_mirror_single``, ``ecc_mirror_double``,
       allocator bench mirror jobs
   * - ER-9
     - An access on the first edge after each domain's reset releases: an RX frame, a host
       transfer, a DMA request, a result frame, core register and lane traffic. The suite's
       accesses came tens of cycles later, and the PHY reset pulse was timed only in its unit bench.
     - moderate
     - The testbench times each access from the domain's reset net and checks that it is taken
       whole or refused and retried. Every phy_reset_n pulse is timed against 10.1 ms. No access
       was half taken.
     - ``reset_rx0_first_cycle``, ``reset_rx1_first_cycle``, ``reset_host_first_cycle``,
       ``reset_tx_first_cycle``, ``reset_sdram_first_cycle``, ``reset_core_first_cycle``,
       ``reset_phy_pulse``
   * - ER-10
     - Port 0's fill stands at 639 words and a 1,518-byte frame commits. The fill moves a frame at a
       time, so XOFF was first seen at 829 words, leaving 1,560 bytes for the 2,632 that a partner
       honoring PAUSE can still send. One frame is dropped. The same count explained why the first
       PAUSE under a lead came at 232 to 255 rows and not the 320 derived.
     - serious
     - XOFF is 448 words, derived from the whole reaction with 58 words of margin, and the PAUSE
       onset derivation counts the rows port 1 holds back. PAUSE now goes out after a lead of
       about 194 rows, and under slow drift earlier than before.
     - MAC unit bench ``pause_headroom`` (drops a frame at 640 and 518 words), full-length runs
       with ``--lead``, ``drifting_clocks``, ``core_stop_paused``
   * - ER-11
     - The allocator bench's rate cases on seeds 2 and 3. Their check that a lane read was held
       back behind an allocator write was not reached, so the check failed or proved nothing.
     - minor
     - The check runs in the two ORD-6 jobs, which reach it on every seed, and CI runs the bench on
       seeds 1, 2 and 3.
     - allocator bench, seeds 1 to 3
   * - ER-12
     - The host starts a SOFT_RESET of the host domain and stops in the middle of its next command.
       The specification said that a half-received command is discarded, but the bridge reads a
       command to its end, and the sequence waits for it.
     - minor
     - The specification now states what the bridge does. A host that stops mid-command holds the
       sequence until it sends the rest, which is listed.
     - ``reset_host``, ``reset_host_first_cycle``
   * - ER-13
     - While no job encodes, a port stores the first frame of job *j* + 1 and is aborted, then
       stores the first frame of job *j* + 2 and is aborted again, then stores the first frame of
       job *j* + 3 and is aborted a third time. The parser held two cut-offs and dropped the
       third, so the column of job *j* + 3 took the frames sent after the third abort.
     - serious
     - Every cut-off is held at its point in the frame stream, the first in registers and the
       others in a queue of 128 entries, one per point. At most 129 points can be held, because
       each point after the first has a frame of the 128-descriptor RX FIFO between it and the
       point before (Specification, Held cut-offs). An assertion checks that the queue never
       overflows, so nothing is flagged or modelled.
     - parser unit bench (three and 129 cut-offs held at once), no top-level case yet
   * - ER-14
     - A walk re-checks an entry from the heap mirror, and the staging word and the mirror word
       that it compares each hold a one-bit fault. Both are corrected in the same cycle and
       CORRECTED_ERRORS rose by one.
     - minor
     - The staging ring and the mirror each have their own input to the count, which adds every
       input raised in a cycle.
     - allocator bench, mirror jobs with one-bit staging and mirror faults in one compared word
   * - ER-15
     - A port's column has ended and a long late frame of its job is draining when an abort and a
       link drop arrive, and the first frame of the next job follows them. The parser decided the
       first cut-off and took that frame in the same cycle, so the second cut-off was decided on
       a frame that came after it and cut the next column after its first frame.
     - serious
     - The parser takes no frame behind a held cut-off until that cut-off is decided.
     - parser unit bench
   * - ER-16
     - A job builds its code map while the previous job joins from the other map. A build read
       and a probe read each take a word with a one-bit fault in the same cycle, and
       CORRECTED_ERRORS rose by one.
     - minor
     - Each join engine gives the count one input for its build pipeline and one for its probe
       pipeline.
     - join engine bench, probe rows and build repeats over one-bit faults in both maps
   * - ER-17
     - An RX FIFO word with a one-bit fault waits at the head of the FIFO's output buffer while
       the parser stalls, or stays in the buffer slot at the head after the column has been read.
       CORRECTED_ERRORS rose in every cycle the word sat there, by 10,292 in
       ``ecc_rx_fifo_single_tail``.
     - moderate
     - The RX FIFO counts a corrected word once, in the cycle after the parser takes it.
     - ``ecc_rx_fifo_single_tail``, MAC unit bench ``corrected_word``
   * - ER-18
     - A repeat of the entry just inserted is re-checked against the allocator's copy of it, and
       the copied header or data word holds a one-bit fault made in the heap. The copy corrected
       the word and CORRECTED_ERRORS did not rise, although the heap was never read.
     - minor
     - A corrected copy header and a corrected copy word each have an input to the count, taken
       when the walk reads them, as for the heap mirror.
     - allocator bench, ORD-2 (A, A) with one-bit header and data faults
   * - ER-19
     - The 1,050,000-row drifting run sends its first PAUSE from port 0 at 15.76 ms, when the clock
       offsets had given it 14.5 rows of lead. The lead was 185 rows, the rest of it because port
       0's strings were shorter than port 1's, and in that frame the core fell to about 7.4 million
       rows a second, so port 0's backlog grew by 90 rows. The fill counted committed frames only,
       which had held XOFF at 448 words, a frame below the headroom limit.
     - minor
     - The fill counts the frame being received (write pointer less read pointer), so XOFF is seen
       at the crossing word and returns to 640 words with 55 words of headroom. The onset under a
       held lead rose from about 200 to about 250 rows. The run now sends one PAUSE instead of
       four, and its first is unchanged, because the backlog carried the fill past both
       thresholds. The drifting check judges PAUSE by the case's own lead, string lengths
       included, and no longer by the clock offsets alone.
     - MAC unit bench ``pause_headroom`` (drops a frame at 702 words and fails on the committed
       pointer's fill), ``make drift-run``, full-length runs ``drifting_clocks`` with ``--lead``,
       and the steady-state drifting run of 1,800,000 rows a port (six PAUSE frames from port 0,
       none from port 1, no drop; Release checks, Drifting run, Steady state)
   * - ER-20
     - An sdram reset aborts both joins of a job once each engine has committed three of its four
       result frames and while it assembles the last. The engine counted a pair when it wrote it
       into the frame, so PAIRS kept the pairs of the frame that the abort discards. PAIRS_0 read
       0x18A against 0x147 and PAIRS_1 0x160 against 0x131.
     - moderate
     - The engine counts a frame's pairs in the cycle in which it commits the frame to the
       transmit buffer, which sends every complete frame whatever reset follows. A commit in the
       cycle of the abort is counted. join_done comes a cycle after the last commit, so PAIRS is
       final when JOB_STATUS counts the job complete.
     - ``sdram_reset_join``, join engine unit bench (abort in mid-frame and on a commit, count at
       join_done), job control unit bench
   * - ER-21
     - The interface stated outcomes for seven requests that meet a running job, and no case ran
       them: an ignored second JOB_START, ERROR_FLAGS cleared in mid-job, a fault armed in mid-job,
       IDLE_TIMEOUT changed in mid-job, ABORT with no open column, a PHY reset during an MDIO frame
       and a join cut by an sdram reset.
     - moderate
     - A case for each. Two disagreements came out. PAIRS counted the pairs of a frame that the
       reset discards, and the RTL was changed (ER-20). A PHY reset after the second TA bit of a
       read gives the bits read so far, which the interface now states.
     - ``ignored_start``, ``clear_flags_mid_job``, ``inject_mid_job``, ``idle_timeout_mid_job``,
       ``abort_no_column``, ``sdram_reset_join``, and ``phy_reset_mid_frame`` and
       ``phy_reset_mid_read_data`` (release checks, too long for CI)
   * - CR-1
     - During a host reset the host polls SOFT_RESET and usb_clkout stops while the bridge waits
       for the poll's response. The ctrl side of the register bridge waits for a response
       handshake that only a host edge can finish, so the sequence hangs even with the bridge side
       counted as stopped. A command cut in its read phase (JOB_START after 2 of 7 bytes) leaves
       five bytes that are later answered as five bad commands, and every response after them is
       out of step.
     - serious
     - A ctrl-domain watchdog sees usb_clkout stop (63 quiet ctrl cycles). The loss runs the host
       sequence unless one is already flushing, holds the host domain in reset until the clock is
       back and a flush has passed, counts the bridge side as acknowledged and drops the ctrl ends
       of both register handshakes. After a loss the bridge reads nothing until RXF# has been high,
       so the cut command's bytes are never taken. HOST_STATUS bit 0 records the loss. The
       interface states that a cut command is lost and the host purges its FIFO and resends.
     - ``host_clock_lost_read``, ``host_clock_lost_request``, ``host_clock_lost_write``,
       ``host_clock_lost_alone``, reset sequencer and host clock loss unit testbenches
   * - CR-2
     - The dispatcher writes one load word into the lane buffer and the staging ring. Folding
       there stores "apple" for "Apple" and loses the folded-hit records. Folding in the lane makes
       a later "Apple" differ from the stored "Apple" and writes a folded-hit record that the
       model does not.
     - serious
     - Strings stay raw in the lane buffers, the staging rings and the heap. Only the CRC input is
       folded, and each compare forms the exact and the folded result from one byte compare
       (Specification, Collation).
     - model unit tests (``test_collation``), the twelve ``nocase_*`` cases, lane and allocator
       unit testbenches, full-length run ``nocase_mixed`` in release 1.1
   * - CR-3
     - Job 4 encodes, a case-insensitive JOB_START 5 waits, then the host writes binary collation
       and an ignored JOB_START 6. A collation written apart from the start lands in job 5 or not
       depending on when job 4's last row commits.
     - serious
     - The collation is bit 16 of the JOB_START write and waits with the pending start. An ignored
       start drops its collation, and a core reset clears both.
     - job control unit testbench (collation section), ``nocase_back_to_back``,
       ``nocase_reset_pending``
   * - CR-4
     - Registering the RX FIFO encoder output alone left mac_port at 165.15 MHz out of context
       against 167, on the descriptor room compare into the descriptor write enable.
     - serious
     - The descriptor room flag is registered from the next write pointer, the word room flag
       from two registered full marks, and the word packing takes only flopped inputs. The RX FIFO
       block RAMs of each port sit in a band beside its pins, and the rx and tx side
       synchronizers and reset copies sit by the MACs (Floorplan, Regions).
     - ``make ooc`` (mac_port receive 203.92 MHz against 167), the eleventh run
       (runs/2026-12-21-eleventh-four-seeds.md) and the four seeds of release 1.1, receive 187.41
       to 202.88 MHz (runs/2026-12-21-release-1.1.md)
   * - CR-5
     - Seq 14 "Apple" ends its insert on an uncorrectable staging word and publishes nothing, then
       seq 15 "APPLE" inserts. A rule naming the first row with the string would make the model
       misplace the folded-hit records.
     - moderate
     - The heap keeps the spelling of the row whose insert commits the entry.
     - model unit test ``spelling_after_aborted_insert``, ``nocase_staging_abort``, allocator unit
       testbench (staging segments of an aborted insert)
   * - PR-1
     - A job of 20 rows a port, the core clock stopped, a core reset, the clock restarted and a
       second job. The core sides of the RX FIFOs took no clear while the gate was off and read
       words that were never written. An sdram reset and the flush after a returning RX clock skip
       their core clears the same way.
     - serious
     - A sequence that clears a core side opens the core gate for its whole length and waits for
       the real acknowledges. CLOCK_STATUS bit 2 follows the gate.
     - ``core_reset_while_stopped``, ``sdram_reset_while_stopped``, reset sequencer unit testbench
   * - PR-2
     - Both ports past XOFF during a core stop, the clock restarted and a tx reset 30 us later. The
       reset cleared our pause state, no PAUSE 0 followed, and the idle timer cut a column whose
       partner was still paused.
     - serious
     - Our PAUSE state is reset only by PLL lock and the button, so a tx reset keeps it.
     - ``tx_reset_while_paused``, mac_port unit testbench (``tx_reset_keeps_pause``,
       ``pending_pause_over_tx_reset``)
   * - PR-3
     - An abort, a 10 us link drop or a 5 us RX clock stop inside a core clock stop, with 20 rows
       before it and 5 after. The drops left no edge on the stopped core clock and the abort took
       its point after the restart, so the column took all 25 rows.
     - serious
     - The events are taken on the ctrl clock with the RX FIFO's descriptor pointer as their
       point and wait in a queue for the parser, which takes them ahead of frames after a restart
       hold.
     - ``stop_abort``, ``stop_link_down``, ``stop_clock_lost``, cut-off events and parser unit
       testbenches
   * - PR-4
     - A button press during which both PHYs stop RXC, then link down and up, then the first job.
       The column of the first job was open from the reset, so the clock loss or link drop of the
       press cut it with no rows. A 30 us drop before the first start after power-on did the same.
     - serious
     - The first column after a reset opens at its job's start or its first frame, as every later
       column does (specification, Column end and cut-off, model and RTL).
     - ``first_job_drops``, ``first_job_button``, ``abort_no_column``, model unit tests
       ``first_column_opens_at_frame_or_start`` and ``first_column_cut_kept_until_start``
   * - PR-5
     - Power-up with random flop states. Flow control read the RX FIFO's read pointer before the
       startup flush had set it, and some ports sent a PAUSE 0 with no XOFF before it.
     - moderate
     - Flow control takes no decision while the tx side refuses, which lasts until the flush has
       released it.
     - mac_port unit testbench (no decision while the tx side refuses), ``power_up_pause`` with
       random power-up states run by hand, ``make four-state``
   * - PR-6
     - A frame with a bad FCS, or a runt, on port 1 during a tx reset. The drop crossings took the
       result buffers' refuse with the RX FIFO's and lost the drop.
     - moderate
     - The drop crossings take the RX FIFO side's refuse alone.
     - ``tx_reset_mac_drops``, mac_port unit testbench (``tx_reset_drops``)
   * - PR-7
     - 256 frames with a bad FCS during one core clock stop. The 8-bit counts wrapped and no drop
       was counted or flagged.
     - moderate
     - The event crossings carry 32-bit counts, as wide as the registers they feed.
     - ``core_stop_mac_drops``, event crossing unit testbench
   * - PR-8
     - IDLE_TIMEOUT of 80 us, 20 rows, a 200 us core stop 56 us into the gap. The idle count
       resumed after the restart and cut the column 24 us later.
     - minor
     - The idle count reloads through the restart hold.
     - ``idle_across_stop``, parser unit testbench
   * - PR-9
     - A 1 us button press with an SDRAM row open. The controller waited 200 us before its
       PRECHARGE, past tRAS max, with no refresh.
     - moderate
     - After a reset that follows a completed initialization the controller precharges within
       ten cycles and refreshes without the power-up wait.
     - ``sdram_button_open_row``, ``sdram_reset_join``, SDRAM unit testbench
   * - PR-10
     - Both RX clocks stopped through the power-on reset. The RX FIFO flush check fired on
       pointers that the rx side had never cleared.
     - minor
     - The check applies only where the rx side took its clear.
     - RX frame FIFO unit testbench (``tb/rx_fifo``), which fails on the old check
   * - PR-11
     - Any seed. The core gate's enable net ends on the DCCA's CE, which nextpnr does not time, so
       its routed delay was not known against the low phase of core_free.
     - moderate
     - The enable flop is placed beside its DCCA, and the timing summary reads the net's routed
       delay on every seed and fails it above the bound (clock and reset plan).
     - ``make seeds``, ``scripts/test_timing_summary.py``
   * - PR-12
     - Six or seven frames of 189 words on one port, the FIFO drained, RXC stopped, a core reset
       and RXC back 0 to 10 us later. The flush cleared the rx write pointer to zero a few cycles
       before the core read pointer followed, flow control took 2,048 less the old pointer as a
       fill of 640 to 1,024 words, and the port sent PAUSE 0xFFFF and PAUSE 0 with no frame
       received. A button press with RXC stopped left the rx pointers at their power-up values
       in the same way.
     - minor
     - No clear sets an RX FIFO pointer to zero. The rx clear moves the write pointer back onto
       the committed one and the core clear moves the read side onto that, so the pointers only
       move forward. A reset from PLL lock and the button alone (``reset_n_rx_power``) zeroes the
       rx side with no rx edge.
     - ``return_flush_fill0``, ``return_flush_fill1``, ``button_clock_stopped``, mac_port unit
       testbench (``return_flush_fill``)
   * - PR-13
     - A job in mid-traffic with an SDRAM row open and the button held for 150 us to 1 ms. The
       controller sat in reset with CKE low, so the row stayed open past tRAS max and no REF was
       issued. After a PLL lock loss a row open at the loss stayed open through the 200 us wait.
     - minor
     - Only PLL lock resets the controller. The sdram domain reset reaches it through a
       synchronizer, and while it is held the controller closes its rows once their timing allows
       and issues every REF that falls due. After a lock loss, once a full power-up wait has ended
       since configuration, PALL goes out before the wait. A lock loss itself still leaves a row
       open for as long as it lasts (SDRAM controller and DMA channels, Timing of the part).
     - ``sdram_button_held``, SDRAM unit testbench (long button press, PLL lock loss)
