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
- A re-check of an entry older than the two newest reads the heap and takes 13 cycles. Lanes run
  ahead of the allocator by up to the window, so repeats further apart than two inserts meet
  this path. More copies cost about 72 LUT RAM cells each and widen the copy compare.
- A row whose lane saw an older head than the current one and which inserts after walking the
  newer entries still passes S_END, one cycle more than a plain insert.
- A row decided at a header (an uncorrectable header, or an empty string that matches) commits
  from S_DONE, one cycle after the header check, to keep that check off the commit.
