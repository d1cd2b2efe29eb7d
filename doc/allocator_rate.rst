Allocator commit rate
=====================

The insert allocator must commit 9.27 million rows a second at 50 MHz, which is 5.4 cycles a row.
The specification (Budgets, Allocator) sets the design point at one cycle per hit and 7 cycles per
miss on average, where a miss is either an insert or a re-check that ends as a hit on a newer
entry. Clustered repeats (A B A B C D C D on both ports) make nearly every row a miss, so the miss
cost alone sets the rate there. Before this change a miss took 8.5 cycles on that pattern, which is
5.9 million commits a second. It now takes 5.0 cycles, which is 10.0 million.


How a miss runs now
-------------------

For a 24-byte string (three segments) both kinds of miss take five cycles, one cycle for the
commit point plus one for each segment plus one for the staging read latency.

.. list-table:: Insert, bucket head unchanged since the lane read it
   :header-rows: 1

   * - Cycle
     - State
     - Action
   * - 0
     - S_IDLE
     - insert decided at the commit point, staging word 0 read
   * - 1
     - S_INSERT
     - header write, staging word 1 read
   * - 2
     - S_INSERT
     - data word 0 write, staging word 2 read
   * - 3
     - S_INSERT
     - data word 1 write
   * - 4
     - S_INSERT
     - data word 2 write, row committed, bypass and copy set
   * - 5
     - S_IDLE
     - head write, while the next row is already at the commit point

.. list-table:: Re-check against one of the two newest entries
   :header-rows: 1

   * - Cycle
     - State
     - Action
   * - 0
     - S_IDLE
     - copy word 0 and staging word 0 read
   * - 1
     - S_HEADER
     - copy header checked against length and tag, word 1 read
   * - 2
     - S_DATA
     - word 0 compared, word 2 read
   * - 3
     - S_DATA
     - word 1 compared
   * - 4
     - S_DATA
     - word 2 compared, row committed

A re-check of an older entry still reads the heap. It takes 13 cycles for a 24-byte string: the
commit point, four cycles for the header read through the crossbar and eight for the data words
and their compare.


Results
-------

The rate cases of the allocator testbench hold commits until the window has filled, then charge
every cycle to the row at the commit point while the backlog drains. They were run on three seeds
before and after the change.

.. code-block:: sh

   SEED=1 ONLY=rate tb/alloc/run.sh
   SEED=2 ONLY=rate tb/alloc/run.sh
   SEED=3 ONLY=rate tb/alloc/run.sh

.. list-table:: Cycles per row, seeds 1, 2 and 3
   :header-rows: 1

   * - Pattern
     - Kind
     - Before
     - After
   * - clustered A B A B, 24 bytes
     - miss
     - 8.50, 8.49, 8.49
     - 5.01, 4.99, 4.99
   * -
     - insert
     - 7.07, 7.00, 7.00
     - 5.08, 5.00, 5.00
   * -
     - re-check
     - 8.97, 8.97, 8.97
     - 4.98, 4.98, 4.98
   * - quarter new, 24 bytes
     - hit
     - 1.00, 1.00, 1.00
     - 1.00, 1.00, 1.01
   * -
     - miss
     - 8.87, 9.01, 9.09
     - 5.80, 5.94, 6.37
   * -
     - insert
     - 7.00, 7.00, 7.00
     - 4.91, 5.00, 5.00
   * -
     - re-check
     - 9.81, 9.97, 10.06
     - 6.52, 6.66, 7.34
   * - hits only after 16 inserts
     - hit
     - 1.02, 1.03, 1.01
     - 1.00, 1.03, 1.02

At 6.4 cycles per miss the quarter-new load is (4.64 * 6.4 + 4.64) / 50 = 69% of the allocator,
against 74% at the design point. The testbench now fails a rate case whose miss cost is above
7 cycles or whose hit cost is above 1.1 cycles, which brings the count to 601 checks. With the
previous allocator these checks fail on both miss patterns (8.87 and 8.50 cycles on seed 1).


What changed
------------

- The insert starts at the commit point. The staging read of word 0 goes out in S_IDLE and the
  header write follows in the first S_INSERT cycle, which had no write before. S_END is now used
  only for inserts that follow a walk, for empty strings and for the seal.
- The row commits with its last data write. The head write goes out in the next cycle, which is
  always an S_IDLE cycle and never carries another write. The head bypass and the copy are set at
  the commit, as before. S_DONE remains only for a commit that waits for the output.
- The allocator keeps the two newest entries instead of one. Each copy holds the codewords as
  written, injected flips included, and is decoded like a heap read. The oldest is dropped when
  an insert starts. Two copies cover A B A B, where a row re-checks the entry inserted two inserts
  earlier.
- Every lookahead slot records which copy its head points at, set when the head is read, taken
  from the bypass or patched by an insert. The commit point then reads copy word 0 and staging
  word 0 without comparing pointers first, and S_HEADER checks the copy header a cycle later. When
  the header does not match, the prefetched words are dropped.
- The staging ring reads word 0 of the front string in every S_IDLE cycle, and word 1 in the
  cycle after every copy prefetch. Only the valid flags follow the commit decision and the header
  check. The staging space sums are formed ahead of the commit and the commit only selects one.
  The two skip flags of the fetch are registered for the next fetch seq. All of these keep long
  decisions off long paths (see Timing).


Ordering rules and model coverage
---------------------------------

The dictionary ordering rules of the specification are unchanged, and no access of the dictionary
memory moves ahead of another. The changes rely on these points.

- Writes of an insert leave in the order header, data words, head write (rule 4). Only the head
  write moves, to the cycle after the commit.
- A head read takes the bypass entry when it issues. Between the commit and the cycle in which
  the head write is performed, a head read of that bucket takes the bypass. In that cycle the
  dictionary memory holds it back, as for any read of a word being written.
- An entry never changes once it is published, and an injected fault is present from the write
  that creates it. A copy of any published entry therefore reads exactly like the heap.

The commit pipeline model follows these rules cycle by cycle, with both copies, the prefetch of
copy word 0 and staging word 0 at the commit point, the lookahead slots and their patching (the
ordering models note). What it still leaves out is listed there: heap entries read in one access,
no bank refusal of an allocator read, no stall of the commit output, at most four lookahead slots,
and staging faults on the last staging word only.

A copy read waits one cycle when the header or word 0 of that entry is still in the write stage
(a one-segment entry read right after its commit). This stall exists only because the copy is a
LUT RAM written from the write stage.


Timing
------

Out of context at 67 MHz with the flow of the unit notes (read_slang of the package, the library
and the allocator, ``synth_ecp5 -nowidelut -nodsp``, ``nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --freq 67 --placer static``):

.. list-table::
   :header-rows: 1

   * - Version
     - LUT4
     - LUT RAM (DPR16X4)
     - FF
     - DP16KD
     - Fmax
   * - before
     - 6,396
     - 376
     - 2,263
     - 4
     - 71.5 MHz
   * - after
     - 6,853
     - 448
     - 2,077
     - 4
     - 69.5 MHz

The first version of the change missed 67 MHz. Comparing the front slot's head with every copy,
then the copy header with the string, fed the copy read address (55.5 MHz). We fixed the paths
one at a time, each time from the critical path of the report:

.. list-table::
   :header-rows: 1

   * - Critical path
     - Fmax
     - Fix
   * - front head, copy compare, copy header check, copy read address
     - 55.5 MHz
     - per-slot copy record, candidate taken every cycle
   * - copy header check, commit decision, staging read address
     - 64.9 MHz
     - word 0 read in every S_IDLE cycle
   * - copy header check, commit, staging space adders
     - 66.3 MHz
     - both staging sums formed ahead of the commit
   * - copy header check in S_HEADER, word 1 staging address
     - 65.9 MHz
     - word 1 read after every copy prefetch
   * - fetch seq, column end compare, fetch enable (unchanged logic, longer routes)
     - 63.2 MHz
     - skip flags registered for the next fetch seq

That run met 67 MHz with 69.5 MHz. Its critical path ran from the walk pointer through the
copy header check, the commit and the pop into the enables of the front slot, which is the same
kind of path as the baseline's (71.5 MHz). A margin of 3.6% left the allocator one small change
away from missing 67 MHz again.


Same-string check
~~~~~~~~~~~~~~~~~

The check of a row against the entries that other lanes inserted since its lane read the bucket
is the long chain of the allocator. At the commit point it compares the front head with the
lane's stop pointer, and in S_HEADER it compares the walk pointer with both copies and the
selected header with the row's length and tag. Both results then fed the commit, the pop and
the enables of every row, slot and staging register. We shortened it in three runs, each time
from the routed critical path of ``flow/ooc.sh insert_allocator build/ooc/insert_allocator 67``:

.. list-table::
   :header-rows: 1

   * - Critical path
     - Fmax
     - Fix
   * - walk pointer, compare with both copies, copy header check, commit, pop, enables of the
       registers loaded at the pop (2.73 ns logic, 11.66 ns routing)
     - 69.5 MHz
     - the copy hits of the walk are loaded with the walk pointer, and a row that ends at a header
       commits from S_DONE
   * - front slot, head against stop compare, insert start, staging read, ring read enable
     - 72.5 MHz
     - a stop flag per slot, set with the slot's head, and the S_IDLE staging reads taken out of
       the walk's read enable
   * - front slot, segment count and heap row adders, insert start, copy drop into the copy
       record of every slot (3.96 ns logic, 10.14 ns routing)
     - 70.9 MHz
     - a segment count per slot, set at the fetch, the free heap words kept in a register, and
       the copy drop taken from the insert start
   * - current bucket, injected-fault match, bucket SECDED encode and decode, inserted head
       (2.73 ns logic, 10.35 ns routing)
     - 76.5 MHz
     - none, the target is met

Note that the second step lost 1.6 MHz although it removed logic from the path before it. Each
figure comes from one placement with one seed.

The copies cannot change during a walk, because a copy is dropped only when an insert starts and
set only when an insert commits, and neither happens in S_HEADER or S_DATA. The walk's copy hits
are therefore taken once, from the slot's copy record at the commit point and from a compare of
the next pointer when the walk steps on, and held with the walk pointer. The stop flag of a slot
is set wherever its head is set (bypass, bucket response and insert patch), and the free heap
words change only with the bump pointer.

The commit order and the codes are unchanged. The only change in cycles is that a row whose
outcome is decided at a header, an uncorrectable header or an empty string that matches, commits
one cycle later from S_DONE. The rate cases give the same figures before and after (see Read
latency of four cycles).

.. list-table::
   :header-rows: 1

   * - Version
     - LUT4
     - LUT RAM (DPR16X4)
     - FF
     - DP16KD
     - Fmax
   * - before
     - 6,853
     - 448
     - 2,077
     - 4
     - 69.5 MHz
   * - after
     - 7,337
     - 448
     - 2,159
     - 4
     - 76.5 MHz


Read latency of four cycles
---------------------------

The allocator takes its read latency (``LATENCY``) from ``DICT_READ_LATENCY`` of the package, so
a dictionary with one more request register stage needs no change here. We ran the testbench
with the value 4 in a copy of the RTL tree, with the package edited only in that copy. The full
testbench passes at both values with 601 checks (``tb/alloc/run.sh``, seed 1). The rate cases
were run on three seeds at both values, on the tree before and after the same-string change:

.. code-block:: sh

   SEED=1 ONLY=rate tb/alloc/run.sh
   SEED=2 ONLY=rate tb/alloc/run.sh
   SEED=3 ONLY=rate tb/alloc/run.sh
   RTL_ROOT=<copy with DICT_READ_LATENCY = 4> SEED=1 ONLY=rate tb/alloc/run.sh   # and seeds 2, 3

Both trees give exactly the same figures, cycles per row for seeds 1, 2 and 3:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Kind
     - Latency 3
     - Latency 4
   * - clustered A B A B, 24 bytes
     - miss
     - 5.01, 4.99, 4.99
     - 5.01, 4.99, 4.99
   * -
     - insert
     - 5.08, 5.00, 5.00
     - 5.10, 5.00, 5.00
   * -
     - re-check
     - 4.98, 4.98, 4.98
     - 4.98, 4.98, 4.98
   * - quarter new, 24 bytes
     - hit
     - 1.00, 1.00, 1.00
     - 1.00, 1.00, 1.00
   * -
     - miss
     - 5.91, 6.29, 6.24
     - 6.28, 6.60, 6.57
   * -
     - insert
     - 5.00, 5.00, 5.00
     - 5.00, 5.00, 5.00
   * -
     - re-check
     - 6.61, 7.19, 7.11
     - 7.23, 7.72, 7.68
   * - hits only after 16 inserts
     - hit
     - 1.01, 1.03, 1.01
     - 1.03, 1.03, 1.03

The fourth cycle lengthens every heap read of a re-check, so only the re-checks of entries older
than the two copies slow down. At 6.6 cycles per miss the quarter-new load is
(4.64 * 6.6 + 4.64) / 50 = 71% of the allocator, still inside the 74% of the design point. The
inserts and the clustered repeats, which run from the staging ring and the copies, do not change.

Two of these runs fail one check. Seed 2 at latency 3 and seed 1 at latency 4 end with "no lane
read was ever held back behind an allocator write", in the tree before the change as well. That
check counts a coverage event of the whole testbench, which the rate cases alone reach on some
seeds only (once on the passing seeds). The rate figures of those runs are complete, and the full
testbench reaches the event 17 times at latency 3 and 21 times at latency 4. We left the check as
it is, and list these two runs as failing.


Repeats on the other port
-------------------------

A new string that the other port repeats 8 to 32 rows later is probed by a lane before the first
copy commits. At its own commit the head has changed, so the repeat is a miss to re-check, and by
then the inserts in between have pushed the entry out of both copies. With a quarter of the strings
new, a quarter of the commits are inserts, a quarter such re-checks and half hits, so the
re-check cost R must meet

.. code-block:: text

   0.25 * 5 + 0.25 * R + 0.5 * 1 <= 50 / 9.27 = 5.39 cycles a string,  R <= 14.6

and the design point of 7 cycles a miss needs R <= 9. A re-check from the heap took 14.1 to 15.1
cycles in the testbench, so the allocator ran at its limit and the ports sent PAUSE frames in
whole-design runs.

We weighed three fixes.

- Data-word reads issued right behind the header read. The header and the data words would be in
  flight together, but a re-check would still take the commit point, the four-cycle read latency,
  one cycle a word and two to the compare, 10 to 11 cycles. Every walk step past an entry that does
  not match would also read words that the lanes need.
- More copies. Repeats 32 rows apart span about 16 inserts at a quarter new, so 20 to 30 copies
  would be needed, each 72 LUT RAM cells plus a pointer compare in every lookahead slot.
- A mirror of the newest heap words, indexed by heap address, which needs no compare against
  entries and takes no dictionary bandwidth. We chose this one.

Heap mirror
~~~~~~~~~~~

The mirror is a 512 x 72 block RAM (``ecc_ram``, two DP16KD) written from the write stage with
every heap write, at the low nine bits of its address and with the same injected flip as the heap
word. It therefore holds the heap words from ``mirror_floor`` = max(0, bump - 512) up to the bump
pointer. ``mirror_floor`` is a register set at each insert commit. An insert that ends on an
uncorrectable staging word has already written some of its words, so it moves a second floor,
``aborted_floor``, to where its whole entry would have ended less 512, and neither floor moves
down. An entry whose header lies at or above both lies wholly in the mirror, because all its
words are below the bump pointer and no aborted insert has written over them.

A walk whose first entry is in no copy and starts at or above both floors reads that entry
from the mirror. The header of the front head is read in every S_IDLE cycle whatever the row
needs, which keeps the range compare off the block RAM address. The compare only sets
``walk_mirror`` for the next cycle.

.. list-table:: Re-check against a mirror entry, 24-byte string
   :header-rows: 1

   * - Cycle
     - State
     - Action
   * - 0
     - S_IDLE
     - mirror header and staging word 0 read, walk starts
   * - 1
     - S_HEADER
     - header decoded and registered, mirror word 0 and staging word 0 read
   * - 2
     - S_HEADER
     - header checked against length and tag, word 1 read
   * - 3
     - S_DATA
     - word 0 compared, word 2 read
   * - 4
     - S_DATA
     - word 1 compared
   * - 5
     - S_DATA
     - word 2 compared, row committed

The data words then follow the copy path. The block RAM output register takes the place of the
register behind the copy LUT RAM, so each word is compared two cycles after its read as before.
When the header does not match, the walk goes on from its next pointer through the heap.

Only S_END and S_INSERT push heap writes, and a walk starts from S_IDLE, so no heap write is in the
write stage while a walk reads mirror words. The header read in S_IDLE can meet the last data
write of the previous insert. It is dropped when both fall on the same mirror word, which happens
only for a head at least 512 words older than that write, below ``mirror_floor``. The mirror is
private to the allocator, so the dictionary ordering rules are unchanged and no dictionary access
moves. The allocator simply reads the heap less often.

Results
~~~~~~~

The testbench has a rate case for each repeat distance: 48 rows that insert 96 strings, then 400
rows in which half bring a new 24-byte string on a random port and the other port repeats it 8, 16
or 32 rows later. The other strings are hits on the first 96. The case fails above 7 cycles a miss
or 1.1 cycles a hit, like the other rate cases. The figures before the change come from the
previous allocator RTL with the same testbench, in which only the mirror walk counter was tied
off.

.. code-block:: sh

   SEED=1 ONLY=rate tb/alloc/run.sh          # and seeds 2, 3
   RTL_ROOT=<copy of rtl/ before the change> SEED=1 ONLY=rate tb/alloc/run.sh

.. list-table:: Cycles a miss (re-check in brackets), seeds 1, 2 and 3
   :header-rows: 1

   * - Pattern
     - Before
     - After
   * - repeat 8 rows later
     - 9.84 (14.53), 10.03 (14.53), 9.77 (14.12)
     - 5.48 (5.95), 5.50 (5.95), 5.45 (5.87)
   * - repeat 16 rows later
     - 10.06 (14.83), 10.20 (15.03), 10.06 (15.03)
     - 5.48 (5.92), 5.52 (6.00), 5.50 (6.00)
   * - repeat 32 rows later
     - 10.00 (15.00), 10.09 (15.08), 9.97 (15.07)
     - 5.50 (6.00), 5.48 (6.00), 5.47 (6.00)
   * - quarter new, 24 bytes
     - 6.28 (7.23), 6.60 (7.72), 6.57 (7.68)
     - 5.09 (5.15), 5.12 (5.21), 5.12 (5.20)
   * - clustered A B A B, 24 bytes
     - 5.01 (4.98), 4.99 (4.98), 4.99 (4.98)
     - 5.00 (4.98), 4.99 (4.98), 4.99 (4.98)

Before the change all three repeat cases fail on every seed, and seed 1 also fails the hit limit
at 8 rows (1.12 cycles). After it they pass, with hits at 1.00 to 1.06 cycles. At 5.52 cycles a miss
the pattern costs 0.5 * 5.52 + 0.5 * 1.06 = 3.29 cycles a string, 61% of the 5.39. The ``ONLY=rate``
runs end with the known coverage failure of the held-back lane read (see Read latency of four
cycles) on seeds 2 and 3 after the change, and on all three seeds before it, where the new mirror
coverage check fails as well.

The full-length case ``offset_repeats`` (``make_cases.py --large``) repeats every new string on the
other port 8, 16 or 32 rows later, drawn at random, with half of the rows bringing one. The other
strings repeat one seen at least 64 new strings earlier. It runs with the others in
``make full-runs``. ``FULL_JOBS`` sets the threads of the Verilator build (all cores unless set).

.. code-block:: sh

   FULL_JOBS=3 tb/top/run_full.sh offset_repeats line_rate both_ports_new
   tb/top/run_full.sh clustered back_to_back

.. list-table:: 60,000 rows a port, million strings a second
   :header-rows: 1

   * - Case
     - Allocator
     - Before the heap seal
     - Sustained
     - PAUSE frames per port
   * - ``offset_repeats``
     - before
     - 8.960
     - 9.273
     - 2
   * - ``offset_repeats``
     - after
     - 9.260
     - 9.266
     - 0
   * - ``line_rate``
     - after
     - 9.249
     - 9.272
     - 0
   * - ``both_ports_new``
     - after
     - 9.279
     - 9.274
     - 0
   * - ``clustered``
     - after
     - 9.246
     - 9.275
     - 0
   * - ``back_to_back``
     - after
     - no seal
     - 9.269
     - 0

Every run matched the model. The run before the change is a miss of ``make full-runs`` (8.96
million before the seal, below the nine million of the target), made in a copy of the tree with
the previous allocator RTL. It gets its rate back after the seal, when every new
string takes the heap-full code without an insert. The mirror takes no dictionary reads, so the
lanes keep their own budget. The lane rate was not measured again.

Timing
~~~~~~

``flow/ooc.sh insert_allocator build/ooc_alloc 67`` routed at 74.0 MHz. We ran the same command
in a copy of the tree with the allocator before the change, which routed at 70.9 MHz, although the
same RTL gave 76.5 MHz in the run of the same-string change above. Each figure comes from one
placement, and the spread between placements is larger than the change. The critical path after
the change runs from the reorder window's LUT RAM through the intake and the commit output into
the enable of ``fetch_seq`` (2.02 ns logic, 11.50 ns routing), a path that the mirror does not
touch.

.. list-table::
   :header-rows: 1

   * - Version
     - LUT4
     - LUT RAM (DPR16X4)
     - FF
     - DP16KD
     - Fmax
   * - before
     - 7,309
     - 448
     - 2,165
     - 4
     - 70.9 MHz
   * - after
     - 7,789
     - 448
     - 2,242
     - 6
     - 74.0 MHz

The mirror adds 480 LUT4, mostly its SECDED encoder and decoder and the multiplexers of the
header and compare words. Its two DP16KD bring the allocator to six block RAMs against the four of
the estimate.

Mirror checks
~~~~~~~~~~~~~

The allocator carries two more simulation checks: no mirror read of a walk may meet a heap write
in the write stage, and no walk may start from the mirror at a head more than 512 words below the
bump pointer. The testbench counts walks that start from the mirror and fails when a run of the
mirror or rate cases has none. A new group of cases (``ONLY=mirror``) holds the commits until every row has been
probed, so each repeat is re-checked at its commit:

- an entry re-checked 16 rows later, clean, with an uncorrectable header, with an uncorrectable
  data word and with a single-bit fault,
- a mirror entry equal to the string up to its last segment, followed by a heap step to the older
  entry, clean and with an uncorrectable word in the mirror entry,
- entries of nine words re-checked 55 and 57 inserts later, just inside the mirror and one word
  past its oldest word,
- strings of 0 to 70 bytes repeated 8 rows later, and 100 to 400-byte strings repeated 32 rows
  later, which cross the edge of the mirror at random.

The full testbench passed with 725 checks on seeds 1, 2 and 3 when the mirror was added (766 with
the later mirror fault jobs) (``SEED=n tb/alloc/run.sh``). We
planted seven bugs in copies of the RTL tree and ran the full testbench on each
(``RTL_ROOT=<copy> SEED=1 tb/alloc/run.sh``).

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Caught by
   * - mirror written without the injected flip
     - wrong codes and too few uncorrectable pulses (random mix 1)
   * - ``mirror_floor`` 1,024 words below the bump pointer
     - wrong codes
   * - last-word flag of the first mirror word set for two segments
     - job does not finish (heap single-bit fault)
   * - bucket writes also written into the mirror
     - wrong codes and the newer-entry assertion
   * - ``mirror_floor`` compare one word too low
     - range assertion in the 57-insert edge case
   * - mirror read enabled and ``walk_mirror`` kept after the walk ends
     - mirror read assertion
   * - header register loaded in every S_HEADER cycle of a mirror walk
     - not caught, and equivalent, because the header is used only in the cycle after its load

The one-word range bug passed every case until the edge case was added. A head one word below the
floor meets the S_IDLE clash in the cycle after the insert that overwrote it, which drops the
mirror read, so the edge case puts an absent row ahead of the repeat. With the edge case and
before the range assertion, it gave a wrong code there.

Ordering model
~~~~~~~~~~~~~~

The commit-pipeline model reads every entry older than the two copies from the heap. It does not
hold the mirror, so a walk's first entry read from the mirror (header in the cycle after the
commit point, checked a cycle later, then one word a cycle, never held back or refused) is covered
by the allocator testbench and the top-level cases only.

Checks
------

The allocator carries three new simulation checks: the per-slot copy record must equal a direct
compare of the front head with the copies, the registered skip flags must equal the row compare,
and a head write must never share its cycle with another write. We planted five bugs in copies of
the allocator and ran the testbench on each. Every one failed.

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Caught by
   * - copy read while word 0 is still in the write stage
     - wrong codes, same new string in the same row
   * - head write takes the bucket word after the bump pointer moved
     - wrong codes and the newer-entry assertion
   * - copy words written into the other copy
     - job does not finish
   * - copy record not cleared when its copy is dropped
     - copy record assertion
   * - skip flag computed from the current column ends
     - skip flag assertion

The same-string change adds three more: the walk's copy hits must equal a compare of the walk
pointer with the copies in every S_HEADER cycle, the stop flag of the front slot must equal the
compare of its head with its stop pointer, and the free heap words must equal the heap size less
the bump pointer. We planted one bug for each in a copy of the RTL tree and ran the full testbench
(``RTL_ROOT=<copy> tb/alloc/run.sh``). Each run stopped at its own assertion.

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Caught by
   * - stop flag not patched when an insert patches the slot's head
     - stop flag assertion, cycle 10,465
   * - copy hits of a walk step past the first entry taken as none
     - walk copy hit assertion, cycle 36,005
   * - free heap words not reduced by an insert
     - free heap words assertion, cycle 10,465

The four-state Icarus run of the
whole design stopped in compilation on errors in the PLL simulation model and the probe lane, so
it did not check this change. Icarus 13 compiles the allocator with the package and the library
(``iverilog -g2012`` of ``rtl/tureen_pkg.sv``, ``rtl/lib`` and ``rtl/alloc``) without error. The
``copies_at`` function takes the copy pointers as a packed array, which Icarus accepts and
evaluates correctly in a small test. Icarus stops with an internal assertion on a member select of
an element of an unpacked array of structures inside a function argument, so each slot's stop
pointer is formed from a plain copy of its entry.


What limits the rest
--------------------

- The staging ring has one cycle of block RAM latency and one of registered decode, so a miss
  cannot take fewer than its segment count plus two cycles.
- A re-check of an entry older than the two newest but inside the heap mirror takes 6 cycles for
  a 24-byte string, one more than a copy, because the header comes out of block RAM. Only the
  first entry of a walk is read from the mirror. A walk that steps past it, and an entry more than
  512 words below the bump pointer, read the heap at about 15 cycles an entry.
- A row whose lane saw an older head than the current one and which inserts after walking the
  newer entries still passes S_END, one cycle more than a plain insert.
- A row decided at a header (an uncorrectable header, or an empty string that matches) commits
  from S_DONE, one cycle after the header check, to keep that check off the commit.
