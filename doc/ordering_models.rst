Ordering models
===============

The dictionary ordering rules of the specification (Dictionary ordering) are model-checked in two
Murphi models under ``murphi/``. The message model lets the lanes, the allocator and the dictionary
memory exchange messages in any order, so one run covers every timing. The commit pipeline model
steps two lanes, the allocator and the memory one core cycle at a time, with the read latency of the
dictionary memory, the write stage and every table the allocator reads and writes, including the
lookahead slots, the two recent-insert copies and the heap mirror. Both models compare each commit
with a reference dictionary that applies the canonical walk in seq order, and both must show that
the protocol reaches exactly that outcome whatever the timing.

``make model`` (``make -C murphi``) runs both models, ``make -C murphi mutants`` runs the planted
bugs. Rumur generates each verifier into ``build/murphi/`` and it is compiled with
``cc -O2 -mcx16``. Every verifier runs under ``timeout 300``. A missing tool, a timeout, an error
or a cover that is never reached fails the target. ``MODEL_THREADS`` sets the verifier's thread
count. It is 2 when unset, and every figure below was made with 2.


Common ground
-------------

Strings are abstract. Three are enough to make lanes collide on a new string, to have a miss
resolved by a newer entry and to run the heap out.

.. list-table::
   :header-rows: 1

   * - String
     - Message model
     - Pipeline model
     - Relation
   * - 1
     - 8 bytes, 2 words
     - 16 bytes, 3 words (8 bytes, 2 words in the two-bucket run)
     - same length, bucket and tag as string 2, differs in the last segment
   * - 2
     - 8 bytes, 2 words
     - as string 1
     - as string 1
   * - 3
     - empty, 1 word
     - empty, 1 word
     - header word only. In the pipeline model its tag equals that of strings 1 and 2, so only the
       length tells the headers apart

All strings share one bucket by default. The two-bucket runs put string 3 in a bucket of its own.

At most one uncorrectable word is injected per run. It is chosen when an insert starts: none, the
header word or the first data word. A walk meets a bad header on every compare and a bad data word
only when length and tag equal the string's (strings 1 and 2). The staging and mirror runs of the
pipeline model inject instead an uncorrectable last staging word of the inserted string, which ends
the insert with the ECC code after its header and all other data words are written. The heap is
small so that the dictionary seals. In the message model two 8-byte entries fill the 4-word heap,
and in the first pipeline run two 16-byte entries fill 6 words, so any third insert seals the
dictionary. The other four pipeline runs have one heap word more, so that all three strings fit and
the oldest copy is replaced. The code limit is set above what the heap can hold and is never the
cause of the seal. It takes the same path.

The reference dictionary changes only at commit, in seq order. At every commit the model runs the
canonical walk on it for the staged string, inserts, seals or gives the ECC code of a staging fault
as the walk says, and compares the kind of outcome and the code with what the allocator committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - What it catches
   * - outcome and code equal the canonical walk
     - assertion at every commit
     - wrong code, missed hit, missed ECC code, wrong heap-full
   * - one entry per string
     - invariant
     - duplicate insert, so every code is owned by exactly one string
   * - codes count up in commit order
     - invariant (code counter and seal equal the reference's)
     - a code skipped or reused
   * - memory equals the reference when no write is in flight
     - invariant (over the allocated entries in the pipeline model)
     - lost link, wrong next pointer, wrong code, wrong fault position
   * - published heads point at written entries
     - invariant
     - head written before its entry
   * - no read of an unwritten entry, no undefined read data
     - assertions in lanes and allocator
     - reads that overtake writes, read-during-write
   * - the slot head equals the current head at the commit point
     - assertion in the allocator (pipeline model)
     - a head read ahead of the commit and not brought up to date
   * - no copy word or copy header read before it is written
     - assertions in the allocator walk (pipeline model)
     - copy reads that overtake the write stage
   * - no rewrite of a published entry
     - assertion at the RAM write
     - an insert writing over a live entry
   * - the mirror holds every entry in its range when no write is in flight
     - invariant (pipeline model)
     - a mirror word replaced while the range still covers it
   * - a walk reads only the entry's own words from the mirror, and never while a heap word is
       written
     - assertions in the allocator walk (pipeline model)
     - mirror reads below the oldest word held, or of a word replaced by a newer entry
   * - a newer entry never equals a hit's string
     - assertion in the allocator walk
     - the claim of ordering rule 3
   * - unexpected message
     - error in every receiver (message model)
     - protocol states that do not match
   * - every row commits
     - liveness, and no state without a successor
     - deadlock, a row left in the window

Commit order holds by construction, because the allocator only ever takes the window entry at its
commit pointer. Its effect on codes is checked through the reference.

Both models also carry covers that must each be reached in a passing run: a miss turned into a hit
by the newer entries, a hit that ends with the ECC code, a marked miss, a heap-full row and a head
taken from the bypass. The pipeline model adds held-back lane and allocator reads, an insert
started at the commit point and one after a walk, a header taken from a copy, a prefetched copy
word used, a prefetch skipped for a settling copy, a waiting slot patched by an insert, an insert
ending on a staging fault, a copy replaced while valid and an insert that commits in the cycle in
which the previous insert's head write is performed. Covers that a run cannot reach by its sizes
(the seal with the larger heap, for example) are made true in that run. The last cover can only be
reached with two buckets (finding 8), so the one-bucket runs make it true. The mirror run adds a
row that commits on an entry read from the mirror and a hit on mirror data words, and every other
run makes both true, because none of them can walk from a mirror entry (see the runs below).


Message model
-------------

``murphi/messages.m`` has two lanes, the allocator and the dictionary memory. Every channel holds
one message, except the allocator's write queue, which keeps its writes in order. The memory serves
any waiting request at any time, so lane reads, allocator reads and allocator writes interleave
freely.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Carries
   * - read head
     - lane or allocator to memory
     - bucket
   * - read entry
     - lane or allocator to memory
     - entry pointer
   * - head data
     - memory to requester
     - head pointer or end of chain
   * - entry data
     - memory to requester
     - entry, with its written flags
   * - result
     - lane to allocator
     - seq, hit, miss or marked miss, code, start head
   * - write header, write data
     - allocator to memory
     - slot and entry
   * - write head (publish)
     - allocator to memory
     - bucket and slot
   * - write acknowledge
     - memory to allocator
     - bucket, sent when the head write is done

A lane reads the head, walks the chain and reports. The allocator takes results into the window.
At its commit pointer it reads the head, or takes it from the bypass when its own head write for
that bucket has not been acknowledged. It then walks from the current head down to the lane's start
head (to the end of the chain for a marked miss), comparing the newest entry against the
last-insert copy and reading the others. An insert queues header, data and head writes, sets the
bypass and the copy and commits at once. The next insert waits for the acknowledge of the previous
head write, because in this model a read can overtake queued writes.

The run uses 2 rows on each port (4 seqs), 2 lanes (a scalarset), a window of 3 seqs, a 4-word
heap and a code limit of 3.


Commit pipeline model
---------------------

``murphi/commit_pipeline.m`` fires one rule per core cycle. The choices in a cycle are whether the
dispatcher loads the next row of port 0 or port 1 (with any string) into an idle lane, whether each
lane that waits to issue a read has it accepted, and the fault of an insert that starts in this
cycle. Inside a cycle the allocator presents its read, the lane and allocator reads are accepted
and sample the RAM, the write in the write stage is performed, the allocator updates its
registers, the copies take the word in the write stage, the lanes act, the write stage takes the
write pushed in this cycle and the dispatcher loads a lane. Every register decision of the
allocator is taken from the values at the start of the cycle, as in the RTL.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - allocator read presented and accepted
     - t, or t + 1 when a write to the same word is in the write stage at t
   * - lane read accepted
     - the cycle after the lane issues it, or later when held back or not chosen
   * - read data used
     - t + 4
   * - write pushed by the allocator
     - t
   * - write presented to the memory and taken by the copy storage
     - t + 1 (the write stage), seen by every read accepted after t + 1
   * - mirror header read, at the front head
     - t, when the walk starts there, and dropped when the write stage holds a heap word at the same
       mirror index
   * - mirror header checked, mirror data word k read
     - t + 2, and t + 1 + k
   * - mirror written
     - t + 1 after the push, from the write stage, as the heap
   * - head bypass cleared
     - end of the cycle in which its head write is performed

These are the cycles at the ports of the dictionary memory. Its registered request stage delays
reads, writes and injected faults by the same cycle, so a read and a write reach the banks in the
order they had at the ports and a read still meets a write of its word only in the cycle in which
that write is presented. The model therefore keeps the one-word write stage and the same-word
hold-back at the ports, and only the read data moves, to four cycles after acceptance
(``DICT_READ_LATENCY``). In the allocator only the tag pipeline of the read port follows the
latency. The staging ring (two cycles from read to word), the copies and the head write, pushed in
the cycle after the insert commit and performed at the port a cycle later, do not depend on it.

The allocator keeps these tables.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
     - Set
     - Cleared
   * - reorder window
     - result, code and start head per seq
     - lane's last compare, seen by the allocator a cycle later
     - commit
   * - lookahead slots
     - per fetched seq: head known, head read in flight, head, copy the head points at
     - fetch in seq order, head read accepted with a bypass hit or returned, insert of the same
       bucket
     - commit
   * - head bypass
     - one entry for all buckets: bucket and head of the newest insert
     - insert commit
     - head write performed, unless an insert commits in the same cycle
   * - pending head write
     - bucket and head of the insert that committed in the last cycle
     - insert commit
     - the next cycle, which pushes it
   * - recent-insert copies
     - two entries, each valid, slot, header flops and data words as written with any injected
       fault
     - header and data words from the write stage, valid and slot at the insert commit
     - invalid when an insert starts to overwrite the entry
   * - walk registers
     - walk pointer, stop head, next pointer and code of the entry being compared, copy word
       candidate and compare stages
     - commit point
     - commit
   * - bump pointer, code counter, seal
     - next heap word, next code, sealed flag
     - insert commit or seal
     - job start (not modelled)
   * - heap mirror
     - the newest heap words at address modulo ``MIRROR_WORDS``, each as written with any
       injected fault
     - every heap write, from the write stage
     - never. The range ends ``MIRROR_WORDS`` below the end of the highest entry written,
       committed or aborted

Slots are fetched from the window one a cycle in seq order. Their head reads go out in seq order
whenever the walk presents no read. A head read accepted while the bypass holds its bucket takes
the bypass head at once. Read data is used only by a slot whose head is still unknown. An insert
commit sets the head of every fetched slot of its bucket behind the front to the new entry and
names the copy being filled, which is the patch.

In each cycle the allocator is in one of these states.

- S_IDLE: when the front slot's head is known, compare it with the stop head (the lane's start
  head, or the end of the chain for a marked miss). When they are equal, a hit commits with the
  lane's code, a non-empty miss that fits starts its insert (staging word 0 read, the oldest copy
  invalidated) and anything else goes to S_END. Otherwise the walk starts at the head, and when the
  slot names a copy, copy word 0 is read at once unless a header or a word 0 is in the write stage.
  When the slot names no copy and the head lies in the mirror's range, the head's header is read
  from the mirror. A head write pending from the last commit is pushed in this cycle.
- S_HEADER: the header comes from the copy whose slot equals the walk pointer, from the mirror
  read at the commit point, or else from a heap read of the whole entry. A mirror header is
  registered in the first S_HEADER cycle, while data word 0 is read from the mirror, and checked in
  the second. A bad header commits the ECC code. A header with the string's length and tag goes to
  S_DATA for a copy or the mirror, and for a heap entry the data compare follows when the read
  returns. Otherwise the walk takes the next pointer, or goes to S_END at the stop head or the end
  of the chain.
- S_DATA: copy or mirror words are read one a cycle and each is compared two cycles later. After a
  prefetch word 0 is compared in the first S_DATA cycle, and word 1 was read in S_HEADER from the
  copy the slot named or from the mirror. A bad word commits the ECC code, a different word sends
  the walk to the next entry and an equal last word commits a hit with the code in the header.
- S_END: a hit commits with its code, a string that does not fit seals the dictionary and gets the
  heap-full code. Otherwise the header is pushed and the oldest copy invalidated, and an empty
  string commits at once.
- S_INSERT: a commit-point insert pushes its header in the first cycle. Each staging word arrives
  two cycles after its read and its data write is pushed. The row commits with its last data write,
  or with the ECC code on an uncorrectable staging word.

At the insert commit the bypass, the copy valid bit and slot, the patch, the code counter and the
bump pointer are set, and the head write goes out in the next cycle. The model has exactly these
stalls and bypasses:

- Every read, from a lane or the allocator, is held back one cycle when the same word is in the
  write stage.
- A head read accepted while the bypass holds its bucket takes the bypass head.
- An insert commit patches the head of every waiting slot of its bucket.
- A re-check against one of the two newest entries takes header and data from the copies.
- The prefetch of copy word 0 is skipped while a header or a word 0 is in the write stage, and the
  word is read again in S_DATA.
- A lane read can wait any number of cycles to be accepted, which stands for bank arbitration
  among lanes. Allocator reads are held back but never refused by the arbitration.
- A walk's first entry is read from the mirror when the slot names no copy and the head is no
  lower than ``MIRROR_WORDS`` below the end of the highest entry written. The mirror header read is
  dropped, and the entry read from the heap, when the write stage holds a heap word at the same
  mirror index. Later entries of the walk are read from the heap, as in the RTL.

Five runs are made, all with 2 rows on each port, 2 lanes and a read latency of 4.

.. list-table::
   :header-rows: 1

   * - Run
     - Strings 1 and 2
     - Heap
     - Mirror
     - Buckets
     - Window
     - Fault
   * - ``commit_pipeline``
     - 16 bytes
     - 6 words
     - 6 words
     - 1
     - 3 seqs
     - header or first data word
   * - ``commit_pipeline_staging``
     - 16 bytes
     - 7 words
     - 7 words
     - 1
     - 4 seqs
     - last staging word
   * - ``commit_pipeline_two_buckets``
     - 8 bytes
     - 5 words
     - 5 words
     - 2
     - 3 seqs
     - none
   * - ``commit_pipeline_mirror``
     - 8 bytes
     - 5 words
     - 5 words
     - 2
     - 4 seqs
     - last staging word
   * - ``commit_pipeline_mirror_alias``
     - 8 bytes
     - 5 words
     - 3 words
     - 2
     - 4 seqs
     - last staging word

The staging run needs a window of 4 seqs. A stale copy is reached only by a row whose lane read the
bucket before the first of three inserts was published, and with a window of 3 that row is
dispatched too late. The two-bucket run uses 8-byte strings so that word 0 is also the last word,
which is the only case in which the settling check decides anything, and it lets inserts of two
buckets share the one bypass entry.

A walk reads the mirror only when it starts at an entry that has left both copies. In one bucket
the head is always the newest entry, which is in a copy, so the first three runs never read the
mirror. With two buckets the walk can start at the oldest entry once two later inserts, or one
insert and one that ends on a staging fault, have taken both copies, and the row's lane must have
read the bucket before that entry was published. With a window of 3 that row is dispatched too
late, so the mirror runs have a window of 4. In ``commit_pipeline_mirror`` the mirror is as large
as the heap, holds every entry and is read by walks, header and data words. In
``commit_pipeline_mirror_alias`` it has 3 words, so newer words replace older ones at the same
index. There the two newest entries always take 3 words or more, so no entry in the range has left
both copies, no walk reads the mirror and the run checks the range through the invariant.

"Every row commits" is checked as "a commit is reachable from every state". With a finite number
of rows the two are the same, and the liveness pass then needs only as many sweeps as the longest
wait for a commit. Stated on the last commit, it did not finish within 300 s on the first run of
the model.


Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - message model, one bucket
     - 767,204
     - 32 s
     - no error, all covers reached
   * - message model, two buckets
     - 489,432
     - 18 s
     - no error, all covers reached
   * - ``commit_pipeline``
     - 2,152,904
     - 236 s
     - no error, all covers reached
   * - ``commit_pipeline_staging``
     - 1,884,917
     - 200 s
     - no error, all covers reached
   * - ``commit_pipeline_two_buckets``
     - 475,519
     - 49 s
     - no error, all covers reached
   * - ``commit_pipeline_mirror``
     - 1,266,494
     - 129 s
     - no error, all covers reached
   * - ``commit_pipeline_mirror_alias``
     - 1,266,514
     - 120 s
     - no error, all covers reached

The figures come from one run of ``make model`` (2 threads) on the working tree of this change over
commit 940fd46, with other jobs on the machine (a load average of about 11 on 15 cores). Times are
wall-clock and include the liveness pass, which runs on one thread. The whole target took 15 min
29 s, and each verifier stayed under its 300 s limit.

The mirror leaves the state counts of the first three pipeline runs as they were, except six more
states in the staging run, where an aborted insert leaves the mirror and the highest entry written
apart from the heap. Without the mirror the three runs had the same counts at a read latency of 4
(the latency costs about half as many states again as at 3, which gave 1,478,872, 1,266,717 and
321,973). The largest run, ``commit_pipeline``, took 199 to 207 s before the mirror on two threads,
of which the liveness pass on one thread took about 120 s, and 236 s in this run. The search itself
went from 84 s to 97 s, the rest is the busier machine. The margin to the limit is now about 60 s,
and a heavily loaded machine can push ``commit_pipeline`` past 300 s, which fails the target. We
did not cut the model.


What we had to decide
---------------------

- An injected uncorrectable word is present from the write that creates it. A fault that appears
  after some lane has read the word gives an outcome that depends on timing, and no model can match
  it. This is how INJECT_* already acts (Interface, Requests that meet).
- The copies hold the entry's words as written, injected fault included, and their compare goes
  through the same SECDED decode as a heap read. A copy of the decoded fields hides the fault from
  the re-check (planted bug 1).
- The head bypass is looked up when the head read is accepted, and a hit makes the slot's head
  known at once. A look-up when the data returns fails (finding 1, planted bug 6).
- Every read is held back behind a same-word write, the allocator's own head read included. The
  specification names only lane reads. Without the hold-back a head read can meet its head write,
  and the read data and its SECDED status are undefined (planted bugs 7 and 8).
- The head a row commits against is the head its slot holds at the commit point. It was read ahead
  of the commit, taken from the bypass or patched by the last insert of its bucket. The
  specification says that the allocator reads the current head at commit. The model follows the
  RTL and asserts that the slot head equals the reference head at the commit point.
- The bypass is one entry for all buckets. An insert commits at the earliest two cycles after the
  one before it, in the cycle in which that insert's head write is performed, so an entry is never
  overwritten while it is still needed. A head read of the same bucket in that cycle is held back.
  In that cycle the new entry must win over the clear by the performed head write. The two-bucket
  run reaches the case and catches the reverse order (finding 8, planted bug 15).
- A copy is invalidated when an insert starts and becomes valid with its slot at the commit. In
  between, its storage takes words of the new entry. This matters only when the insert ends on a
  staging fault (finding 6, planted bug 10).
- A staging fault ends the insert with the ECC code. The heap words already written stay
  unpublished, and the next insert writes over them. The specification does not say what happens
  to these words.
- Every header carries its code, and a re-check takes the hit code from the header, as the RTL
  does. With codes taken from the walk pointer a stale copy header goes unnoticed.
- The seal is taken by the insert that does not fit, and that row gets the heap-full code. A later
  shorter string that would fit also gets heap-full. The reference uses the same rule.
- A lane's result becomes visible to the allocator one cycle after the lane's last compare, and
  the slot is fetched in that cycle.
- The walk takes one copy header a cycle and one copy word a cycle with two cycles to the compare,
  as the RTL does. A heap entry is read in one access and compared when the data returns, which is
  the fastest walk the RTL can have. A heap walk reads only entries older than the two copies,
  whose writes are long done.

- The oldest word the mirror holds lies ``MIRROR_WORDS`` below the end of the highest entry
  written, committed or ended by a staging fault, and it never moves down. An aborted insert has
  already written its header and some data words into the mirror, where they replace the words of
  older entries at the same index. Moving the floor only at an insert commit is planted bug 17,
  and the unit bench shows that fault at the design's sizes (finding 9). The RTL keeps the
  model's rule.
- The mirror holds only the faults of the heap words it copies, so a bad mirror word is always a
  bad heap word and the model commits the ECC code from the mirror at once. The RTL reads an entry
  again from the heap when a mirror word is uncorrectable, which reaches the same code one heap
  read later. Faults of the mirror alone are left out of the model, and the allocator bench and
  the top-level mirror cases cover them.
- The mirror's header read at the commit point is dropped when the write stage holds a heap word at
  the same mirror index, as in the RTL. No run reaches it with a head in the range (finding 10).


What the models leave out
-------------------------

- Sizes: 2 of the 4 lanes, 3 or 4 of the 256 window entries, 4 seqs, 1 or 2 buckets, a heap of 4
  to 7 words, at most 4 of the 8 lookahead slots, so the reuse of a slot is not modelled. A message
  model with 3 rows (6 seqs, window 4) was stopped after about four minutes with 9 GB of states
  and no end in sight, so it is not part of the target.
- The code-count limit (3 in the models, 8,192 in the design) is never reached, because the heap
  fills first. It takes the same seal path as the heap limit.
- Heap faults and staging faults are in separate pipeline runs. In one run at a read latency of 3
  they gave 1.70 million states and 178 s on two threads, too close to the 300 s limit, and the
  staging fault needs the larger heap and window besides.
- Faults in bucket words, so the SECDED status of a bypassed head, faults that arise after the
  write, transient read-path errors, staging faults in re-checks and in any staging word but the
  last, two faults in one run and corrected single-bit errors.
- End of column, cut-offs, skipped seqs, absent rows, too-long strings and the clear at job start.
- Bank conflicts other than two accesses to one word. Lane arbitration is only the nondeterministic
  acceptance delay. The allocator's read is never refused by the arbitration, only held back.
  Because lane results arrive at any cycle, a slot's first head request already falls in any cycle.
- The commit output never stalls, so S_DONE is not modelled.
- Read latencies other than the design's 4. Earlier versions of the pipeline model ran at 2 and 3.
- The mirror's depth: 3 words or as many as the heap, against 512 in the design. Heap faults in the
  mirror runs, so a fault read from the mirror is covered only by the allocator bench.
- An entry read is one access for lanes and for allocator heap reads. The RTL streams the data
  words one per cycle, so its walks are longer than the model's.
- Hashing, the segment compare and the collation. Strings are identifiers with a fixed length and
  tag.


Collation
---------

The case-insensitive collation (Specification, Collation) leaves both models as they are. They
treat strings as values and never look at their bytes. A string is an identifier, and two rows
carry the same string exactly when the reference dictionary gives them one entry. A collation
only changes which byte strings count as one value. The models would have to change only if two
compares of the RTL could see different equalities for one pair of strings, because then a lane
could find a hit that the allocator's re-check misses, or the reverse, and no identifier could
stand for both. That cannot happen, for these reasons.

- Every compare of a job reads the one collation that the job latched at its start: the lane's
  chain compare, the allocator's re-check walk over heap and mirror words, and its compare against
  the copies. A JOB_START written during the job reaches only the pending start, and an ignored
  one changes nothing.
- Every job clears the dictionary, so no compare meets an entry written under another collation.
- Equality under nocase is equality of the folded bytes, so it is an equivalence relation like
  byte equality, and each class of spellings can be one identifier of the models.
- The hash takes the folded bytes, so strings equal under the collation always share a bucket and
  a tag, which the models assume of one identifier. Strings 1 and 2 of the models, one bucket and
  one tag with different bytes, stand as well for two strings that differ after folding.
- Folding keeps the length, so entry sizes, staging reservations and the seal are those of the
  identifier's length.

Two things the collation adds are not ordering. Which spelling the heap keeps is data of the
entry, fixed by the row whose insert commits it. In the staging run that is already the next
insert after an aborted one. The folded hit is a function of a committed row and the entry it
hit, raised at the commit, so it follows the commit order that the models check. Both are covered
by the bit-exact model's unit tests and the ``nocase_*`` cases. Neither model changed, and
``make model`` and ``make model-bugs`` in the release 1.1 run passed as before: seven runs, the
longest 2,152,904 states in 221 s, and all 19 planted bugs caught.


Findings
--------

Findings 1 to 4 came from the first version of the pipeline model, which queued every write of an
insert at once and committed before the writes went out.

Finding 1, head bypass looked up at return. The first version of the pipeline model compared the
head read data with the head bypass table when the data returned, and retired a table entry when
its head write was performed. At latency 2, with 8-byte strings at the time, the model found a
trace of 13 cycles. Row 0 carries string 2 on port 0 and the empty string on port 1, and both lanes
miss on the empty bucket. Row 0 port 0 commits and inserts slot 0. Row 0 port 1 issues its head
read in the cycle the write port issues the data write of slot 0. The read is performed one cycle
before the head write and returns in the cycle the head write is performed, which is the cycle its
table entry is retired. The allocator sees the empty bucket, inserts the empty string as slot 1
with an end-of-chain next pointer, and slot 0 drops out of the chain. At latency 3 the same loss
appears with one more cycle between read and return. We changed the design to take the bypass entry
when the head read issues (directed test ORD-1).

Finding 2, marked misses always end with the ECC code. The first run of the message model had
covers for a marked miss that commits as a hit and one that inserts, and neither was reached. A
fault is present from its write and an entry never changes, so the word that stopped the lane is
still in the chain at commit. Any newer copy of the string would have had to pass it on its own
insert. The re-walk of a marked miss therefore changes the outcome only for read-path errors that
are not stored, which the models leave out. The covers were replaced by one for a marked miss
ending with the ECC code.

Finding 3, queue stall never reached. With 8-byte strings in the pipeline model the write queue
had always drained before the next insert, so the cover for the queue stall failed. The strings
were made 24 bytes long at latency 2 and 32 bytes at latency 3, where the stall is reached.

Finding 4, modelling slips. The first pipeline version queued a single data write whatever the
entry length, which the unchanged state count gave away when the strings were lengthened. When the
data words became one write each, a loop queued a data write for the empty string too, and the
model caught it as a rewrite of a published entry. Only the model changed.

Finding 5, the fetch-cycle patch. The first run of the present pipeline model never reached the
cover for a head taken from the bypass. The model patched the slot fetched in the commit cycle,
which the RTL does not, because its patch covers only the slots in use at the start of the cycle.
That slot's head read then never met the bypass. Only the model changed.

Finding 6, the copy drop matters only for an aborted insert. Between the start of an insert and
its commit no reader can reach the copy being overwritten, and at the commit the copy takes its new
slot, so leaving it valid is harmless for an insert that completes. An insert that ends on a
staging fault leaves the copy with its old slot over the aborted entry's words. The first staging
run (window of 3) still passed with the drop removed, for two reasons. No row could reach that
copy, and the model took a re-check's hit code from the walk pointer instead of the header. The
staging run now uses a window of 4 and takes codes from the headers, and it catches the planted bug
(number 10).

Finding 7, the slot's copy record. We probed leaving a slot's copy record in place when its copy is
dropped. All three pipeline runs pass with it. In one bucket every insert patches the waiting
slots, so no record can name the copy being dropped. In two buckets a stale record only starts a
prefetch that the header check, which compares the walk pointer with the copy slots, then drops.
The RTL clears the record anyway and checks it with a simulation assertion. The probe is not a
target of the makefile.

Finding 8, the write-queue stall at latency 4. The first pipeline version was tried at latency 4
with 32-byte strings (5-word entries) and never reached its cover of an insert waiting for the
write queue, and with 40-byte strings it ran past 300 s. In that version an insert queued all its
writes at once, header, data words and head, and the next insert read its head only at the commit
point. The stall was therefore reached only when an entry's writes took longer to drain, one a
cycle, than the next row took to read its head and re-check the new entry from the copy. That time
grows by a cycle with each cycle of read latency. Latency 2 needed 4-word entries and latency 3
needed 5, so latency 4 needs 6, the size that ran past the limit. The cover measured entry length
against read latency and said nothing about ordering.

The present model and the RTL have no write queue. The allocator pushes at most one write a cycle
into the one-word write stage, an insert's data writes follow its staging reads, and the insert
commits with its last data write. The head write goes out in the next cycle, which is always spent
in S_IDLE, so no write ever waits. The model asserts that two writes are never pushed in one cycle,
and the RTL checks in simulation that a pending head write is pushed only in S_IDLE. We did not
bring the stall cover back. Its place is taken by a cover of the write port's tightest point, an
insert that commits in the cycle in which the previous insert's head write is performed. This is
also the case that makes one bypass entry enough for all buckets. It is reached only in the
two-bucket run, where an empty string in a bucket of its own goes from the commit point straight to
its insert. In one bucket the row after an insert always has the new entry as its head and walks it
first, which costs one cycle more. A probe of the one-bucket run with the cover required failed on
it alone after 2,152,904 states, so the one-bucket runs make it true. The cover led to planted bug
15. If the clear by the performed head write won over the set by the commit in that cycle, the new
entry would leave the bypass a cycle before its own head write is presented, and a head read
accepted in that cycle would get the old head. The two-bucket run catches it, so the RTL's order, in
which the set wins, is needed and not only harmless.

Finding 9, an aborted insert and the mirror's oldest word. With the range taken from the bump
pointer, as the RTL takes ``mirror_floor``, the alias run fails its invariant after 25 cycles. Rows
(E, A) and (B, A) with E in a bucket of its own. E and A are inserted as slots 0 and 1, at heap
words 0 and 1 to 2. Row 1 port 0 starts to insert B at word 3 and ends on a staging fault after its
header is written. Word 3 has mirror index 0, so E's header is replaced by B's while the bump
pointer, still 3, keeps E in the range. A walk of E would then take B's header and follow its next
pointer into the other bucket. The same fault in the RTL: the allocator bench inserts x at heap
word 4, then 127 entries of four words, then aborts an insert whose header falls on word 516, which
has the mirror index of x's header. The repeat of x, whose lane read the bucket before x was
published, walks from the mirror, takes the aborted header and inserts x again (code 129 where the
canonical walk gives 1). The RTL now raises the mirror's floor on an aborted insert too, and
never lowers it, and the bench job passes.

Finding 10, the dropped mirror read. A probe of both mirror runs with a cover on the dropped read
never reached it. In S_IDLE the write stage holds a heap word only in the cycle after an insert
commits, and that word is the last word of the new entry. A head with the same mirror index is
either the new entry, which is in a copy, or lies ``MIRROR_WORDS`` below it and so under the floor.
The drop stays in the model because the RTL has it.


Planted bugs
------------

Each planted bug is a constant in the model that ``make -C murphi mutants`` turns on in a copy. The
target passes only when every copy fails with an error trace. The check that fails and the trace
length can vary from run to run when the verifier runs on several threads, because it reports the
first error any of them meets. The table gives the run of ``make -C murphi mutants`` (2 threads,
read latency 4) on the working tree over commit 03bec45 for bugs 1 to 15, and on the working tree
over commit 940fd46, after the mirror was added, for bugs 16 and 17. In that second run all 19
copies failed with an error trace again, each within 44 s of checking (bug 10), and the whole
target took 9 min 1 s on a loaded machine. Bugs 1 to 15 kept their checks, with other step and
state counts.

.. list-table::
   :header-rows: 1

   * - No.
     - Model, constant, run
     - Check that fails
     - Steps
     - States
     - Test
   * - 1
     - both, BUG_COPY_DROPS_FAULT
     - outcome differs from the canonical walk
     - 18 and 17
     - 4,951 and 57,621
     - ORD-2
   * - 2
     - both, BUG_HEAD_FIRST
     - published heads point at written entries
     - 12 and 19
     - 543 and 1,965
     - ORD-5
   * - 3
     - message, BUG_NO_HEAD_BYPASS
     - outcome differs from the canonical walk
     - 22
     - 60,411
     - ORD-1
   * - 4
     - message, BUG_HIT_NO_WALK
     - outcome differs from the canonical walk
     - 28
     - 238,712
     - ORD-3
   * - 5
     - message, BUG_EARLY_INSERT
     - allocator read an entry that is not written
     - 26
     - 225,733
     - ORD-4
   * - 6
     - pipeline, BUG_BYPASS_AT_RETURN
     - slot head differs from the current head
     - 21
     - 150,704
     - ORD-1
   * - 7
     - pipeline, BUG_LANE_NO_HOLD_BACK
     - lane head read returned undefined data
     - 21
     - 178,888
     - ORD-6
   * - 8
     - pipeline, BUG_NO_HOLD_BACK
     - lane head read returned undefined data
     - 21
     - 206,313
     - ORD-6
   * - 9
     - pipeline, BUG_START_FROM_LANE_HEAD
     - slot head differs from the current head
     - 16
     - 29,644
     - none
   * - 10
     - pipeline staging run, BUG_COPY_KEPT
     - copy word read before it is written
     - 41
     - 145,906
     - none
   * - 11
     - pipeline, BUG_COPY_ANY_LENGTH
     - copy word read before it is written
     - 19
     - 81,318
     - none
   * - 12
     - pipeline two-bucket run, BUG_NO_SETTLE
     - copy word read before it is written
     - 19
     - 5,044
     - none
   * - 13
     - pipeline, BUG_NO_PATCH
     - slot head differs from the current head
     - 16
     - 29,175
     - none
   * - 14
     - pipeline, BUG_RESPONSE_OVER_PATCH
     - slot head differs from the current head
     - 22
     - 252,178
     - none
   * - 15
     - pipeline two-bucket run, BUG_BYPASS_CLEAR_WINS
     - slot head differs from the current head
     - 24
     - 288,353
     - none

   * - 16
     - pipeline alias run, BUG_MIRROR_NO_FLOOR
     - mirror header is not the entry's header
     - 28
     - 515,919
     - none
   * - 17
     - pipeline alias run, BUG_MIRROR_FLOOR_AT_BUMP
     - mirror holds every entry in its range
     - 25
     - 404,274
     - allocator bench, mirror re-check after an aborted insert

For bugs 1 and 2 the message model comes first.

The traces of the pipeline model, in words. A and B are strings 1 and 2, E is string 3. They were
read from the runs at latency 3, except five. The traces of bugs 10 and 11 come from a first run of
the target at latency 4, before bug 15 was added, that of bug 15 from a one-thread run of its copy,
which met the same rows as the run in the table, and those of bugs 16 and 17 from the run of this
change. In the table's run the traces of bugs 1, 2,
11 and 14 start from the same rows as below, bug 10 from rows (E, B) and (A, A), and bugs 6, 9, 12
and 13 from other rows. We did not retell those.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Trace
   * - 1
     - Row 0 is (E, E) and both lanes miss on the empty bucket. Row 0 port 0 inserts E as slot 0
       with a bad header. Row 0 port 1 takes the head from its patched slot, reads slot 0's header
       from the copy, which shows no fault, and commits a hit with code 0. The canonical walk meets
       the bad header and gives the ECC code.
   * - 2
     - Row 0 is (A, A). The head write of slot 0 takes the cycle of its last data write, and the
       bucket points at slot 0 while that word is still unwritten.
   * - 6
     - Row 0 is (A, A) and both lanes miss on the empty bucket. Row 0 port 0 inserts A as slot 0.
       The head read of row 0 port 1 is accepted after the commit and before the head write, and its
       data returns after the head write has cleared the bypass. The slot holds the empty bucket at
       the commit point, where the current head is slot 0, and A would be inserted a second time.
   * - 7, 8
     - A lane head read is accepted in the cycle in which the head write of the same bucket is in
       the write stage, and its read data is undefined.
   * - 9
     - Row 0 is (E, E). The second row decides on its lane's empty head instead of the slot head,
       which the insert of slot 0 had patched, and would insert E again.
   * - 10
     - Rows 0 and 1 are (B, E) and (A, B). B and E are inserted as slots 0 and 1, filling both
       copies. Row 1 port 0 starts to insert A, which writes A's header (code 2) and first data word
       into the copy that holds B and ends on the staging fault. Row 1 port 1 walks E and then slot
       0, takes the header from the copy left valid, matches B's last data word, which A never
       overwrote, and commits a hit with code 2 instead of 0. At latency 3 the run met rows (E, A)
       and (B, B), where the re-walk read a data word never written into the copy.
   * - 11
     - Rows 0 and 1 are (E, A) and (A, A). E is inserted as slot 0. Row 0 port 1 walks slot 0,
       takes E's header from the copy, matches on the tag alone and compares copy words that E
       never wrote. At latency 3 the run met rows (A, A) and (E, A) with a bad first data word in
       A, where E's walk matched A's header on the tag and committed a hit with code 0 instead of
       inserting E.
   * - 12
     - Row 0 is (A, A) with 8-byte strings. The commit of slot 0 comes with its only data word, and
       in the next cycle the second row prefetches word 0 from the copy while that word is still in
       the write stage.
   * - 13
     - Row 0 is (A, A). The insert of slot 0 does not patch the second row's slot, whose head read
       had returned the empty bucket, and at its commit point the slot head differs from the current
       head.
   * - 14
     - Rows 0 and 1 are (E, A) and (A, A). The head reads of row 0 port 1 and row 1 port 0 go out
       before E commits as slot 0 with a bad header, and the insert patches both slots. Row 0 port 1
       commits the ECC code. The data of row 1 port 0's head read then returns the empty bucket and
       overrides the patch, so at its commit point the slot head differs from the current head, and
       A would be linked past E.
   * - 15
     - Rows 0 and 1 are (A, E) and (E, A), with E in a bucket of its own. A is inserted as slot 0.
       Row 0 port 1 goes from the commit point straight to its insert and commits E as slot 1 in
       the cycle in which A's head write is performed, and the clear removes E from the bypass.
       Row 1 port 0 was fetched in that cycle, so it is not patched. Its head read is accepted in
       the next cycle, while E's head write is being pushed, and returns the empty bucket. At its
       commit point the slot head differs from the current head, and E would be inserted again.
   * - 16
     - Rows 0 and 1 are (E, A) and (B, E), with E in a bucket of its own. E, A and B are inserted as
       slots 0 to 2 at heap words 0, 1 to 2 and 3 to 4, so E has left both copies and lies below
       the mirror's range. Row 1 port 1, whose lane read E's bucket before E was published, walks
       from E and reads mirror index 0, which holds B's header.
   * - 17
     - Rows 0 and 1 are (E, A) and (B, A), with E in a bucket of its own. B's insert at word 3 ends
       on a staging fault after its header replaced E's header at mirror index 0, while the bump
       pointer keeps E in the range (finding 9).

The message model traces:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Trace
   * - 3
     - Row 0 carries string 1 and string 2, both miss. Row 0 port 0 inserts slot 0 with a bad header
       word. Row 0 port 1 reads the head before the head write of slot 0 is done, gets the empty
       bucket, which equals its own start head, and inserts slot 1 linked to the end of the chain.
       The canonical walk meets slot 0 first and gives the ECC code, and slot 0 is lost from the
       chain.
   * - 4
     - Row 0 carries string 2 and the empty string, row 1 carries string 1 and string 2. Slot 0
       (string 2) is inserted and published. The lane of row 1 port 1 reads that head and hits code
       0. Row 0 port 1 then inserts the empty string as slot 1 with a bad header. At the commit of
       row 1 port 1 the head has moved to slot 1, but the allocator commits the hit without walking
       it. The canonical walk meets the bad header first and gives the ECC code.
   * - 5
     - Row 0 carries string 2 and the empty string, row 1 the empty string and string 1. Slot 0 and
       slot 1 are inserted back to back without waiting for the acknowledge, so the writes of slot 0
       are still queued. Row 1 port 1 walks slot 1 through the copy and reads slot 0 from the heap
       before its header is written.

No run of the models with every planted bug off, at latency 3 or 4, found a counterexample against
the design as the models state it. The counterexample of the mirror's floor rule became an
allocator bench job (finding 9) rather than a top-level case, because
it needs 512 heap words, an aborted insert and a lane that read the bucket before the entry was
published, in one job. Bugs 9 to 14 have no directed test yet. The closest is
ORD-1, whose rows put the same new string, or two strings of one bucket, on both ports of one row.


Directed tests
--------------

These cases are for the top-level testbench. A and B are 24-byte strings with one length, bucket
and tag that differ only in their last segment, built with a full 32-bit hash collision. E is the
empty string, and A and B are built to fall in E's bucket. The expected codes and flags come from
the bit-exact model. Every case should run at two port skews (port 1 level with port 0 and one row
ahead), as the cases for uncorrectable words already do.

.. list-table::
   :header-rows: 1

   * - Test
     - Rows (port 0, port 1)
     - Injection and timing
     - Expected
   * - ORD-1
     - 0: (A, B), 1: (A, B)
     - both ports' first frames arrive together, so row 0 port 1 commits right after the insert of
       A. Repeat with colliding pairs of 8, 16, 32, 64 and 512 bytes, so that the head write of the
       first insert lands at every offset from the second commit's head read. Then, with 8-byte A
       and B, hold both ports until the job's clears are over and port 1 a further 40 to 220 ns,
       so that row 0 port 1 reaches the allocator in the cycle in which A commits and its head
       read takes the bypass. The testbench counts head writes performed while such a read is in
       flight and fails the case when the count is zero
     - codes 0, 1, 0, 1 and no flag
   * - ORD-2
     - 0: (A, A), then a second run with 0: (A, B)
     - uncorrectable error in the header word of A's entry (heap word 0), then again in its first
       data word (heap word 1)
     - port 0 code 0, port 1 the ECC code and the ECC flag, in all four runs
   * - ORD-3
     - 0: (A, E), 1: (B, A)
     - uncorrectable error in the header word of E's entry (heap word 4). Port 1 one row ahead, so
       that the lane of row 1 port 1 reads the head after A is published and before E is
     - row 0 codes 0 and 1, row 1 the ECC code on both ports
   * - ORD-4
     - 0: (A, E), 1: (E, B), with A and B 512 bytes long
     - none. B's re-check walks E through the copy and then reads A while A's data words may still
       be queued
     - codes 0, 1, 1, 2 and no flag
   * - ORD-5
     - 0: (A, B), 1: (B, A), 2: (A, B), 3: (B, A), with A and B 512 bytes long
     - none. Lanes probe the bucket while the 64 data words of A are being written
     - codes 0, 1, 1, 0, 0, 1, 1, 0 and no flag
   * - ORD-6
     - 0 to 7: new 8-byte strings S0 to S15 in one bucket, S(2r) on port 0 and S(2r+1) on port 1,
       then rows 8 to 15 repeating them in the same order
     - none. Short entries make head writes meet the next head read and lane head reads
     - codes 0 to 15 twice and no ECC flag
