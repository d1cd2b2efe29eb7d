tureen-proto specification
==========================

tureen-proto carries the string-join subsystem of the columnar analytics accelerator on one
LFE5U-85F-8BG554 at the ASIC's own clock rates. Two gigabit ports deliver string columns. The core
turns every string into a dictionary code in row order, stages both code columns in SDRAM, joins
them and sends the row pairs back out on the ports. A host reaches the registers through a USB FIFO
bridge. The codes, the join rows and every model-compared flag and counter are defined by the
bit-exact model (the C++ library under ``model/``), and this document is what that model is written
from.

The RTL is written as the ASIC carries it. Every SRAM goes through a macro wrapper that keeps the
macro's one-cycle read latency and adds SECDED to every word. Leaf clock gates are enables. Only the
root core gate and the divided control clock have FPGA wrappers (see Clocks).


Data path
---------

- Each port's MAC receives RGMII frames into an 8 KB store-and-forward frame FIFO. A frame with a
  bad FCS, a length error or no room is dropped whole and counted, so the core never sees part of a
  frame. MAC control frames (EtherType 0x8808) are consumed by the MAC and never stored.
- The column parser checks the column header and numbers the rows from the header's first row. It
  splits every string into its length and 8-byte segments that start at the string's first byte.
- The dispatcher gives every string a sequence number ``seq = 2 * row + port``, reserves its
  segments in that port's staging ring and loads it into any probe lane with room.
- A lane hashes the string while it loads, reads the bucket head, walks the chain and compares the
  candidate 8 bytes per cycle after SECDED decode. It reports a hit, a miss or a marked miss.
- The allocator commits results strictly in seq order through a 256-entry reorder window and
  inserts strings that are still absent. Codes count up from 0 in commit order.
- Every committed row's code word is written to SDRAM by the write DMA channel, and a build-side
  row whose code has no entry yet in the other engine's current code map writes its row there.
- When both columns of a job have ended, each join engine streams its probe column back from
  SDRAM, looks every code up and sends (probe row, build row) pairs in result frames.


Frame formats
-------------

All multi-byte header fields are big-endian. Frames are given here without preamble and FCS. The
MAC appends the FCS and pads a short frame to 60 bytes.

Column frame
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value or rule
   * - 0-5
     - destination address
     - not checked
   * - 6-11
     - source address
     - not checked
   * - 12-13
     - EtherType
     - 0x88B5, anything else is dropped as a header error
   * - 14
     - frame type
     - 0x01
   * - 15
     - flags
     - bit 0 end of column, bits 7-1 zero
   * - 16-17
     - job
     - job number the frame belongs to
   * - 18
     - column
     - 0 left, 1 right, must equal the port the frame arrives on
   * - 19
     - reserved
     - zero
   * - 20-21
     - frame sequence
     - informational, not checked
   * - 22-25
     - first row
     - row number of the frame's first string
   * - 26-27
     - string count
     - number of strings in the frame
   * - 28-29
     - reserved
     - zero
   * - 30-
     - strings
     - each a 2-byte length followed by that many bytes, with no padding between strings

A header error (EtherType, type, column or a nonzero flag or reserved bit) drops the frame. Bytes
after the last string are padding and ignored. A string never spans frames. An end-of-column frame
carries the last rows of its column and may carry no strings at all, and the column then has
``first row + string count`` rows.

A frame whose strings run past its end is malformed. The strings that fit are kept, the rest of its
rows are absent, and the malformed flag is set. The parser knows the frame length before it reads
the first string, so it never loads a string that does not fit.

Result frame
~~~~~~~~~~~~

Result frames from engine *e* leave on port *e*. The destination is the broadcast address and the
source is 02:00:54:52:00:0\ *e*.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 12-13
     - EtherType
     - 0x88B6
   * - 14
     - frame type
     - 0x02
   * - 15
     - flags
     - bit 0 last result frame of this join
   * - 16-17
     - job
     - job number
   * - 18
     - engine
     - 0 or 1
   * - 19
     - reserved
     - zero
   * - 20-21
     - frame sequence
     - counts from 0 in every join
   * - 22-23
     - pair count
     - 0 to 70
   * - 24-31
     - reserved
     - zero
   * - 32-
     - pairs
     - 8 bytes each: probe row (32 bits), build row (32 bits)

The result header is 18 bytes so that the pairs line up with 8-byte words. Pairs go out in probe
row order, 70 to a frame. A full result frame is 592 bytes plus FCS and takes 616 bytes of wire
time. Every join ends with a frame that has the last flag set, with 0 to 70 pairs, so a join with
no pairs still sends one frame.

Receive checks
~~~~~~~~~~~~~~

The MAC starts a frame at its SFD (0xD5) after any number of 0x55 bytes, none included, and ignores
a frame whose preamble holds any other byte. It checks a frame's length first (64 to 1,518 bytes
with FCS) and its FCS second, so a runt with a bad FCS counts as a length error. RX_ER inside a
frame counts as a bad FCS. A frame that arrives while the rx side refuses transfers is discarded and
not counted. Refusal is sampled from the start-of-frame delimiter to the end of the frame, so a
frame whose preamble starts while the rx side refuses is still taken when refuse is released before
its delimiter. A frame already on the line when the rx domain leaves reset is ignored whole, because
the MAC first waits for the line to go idle. Only a good MAC control frame is consumed, and only
opcode 0x0001 acts on the transmitter.

MAC control frames
~~~~~~~~~~~~~~~~~~

PAUSE frames follow IEEE 802.3 Annex 31B (destination 01:80:C2:00:00:01, EtherType 0x8808, opcode
0x0001, 16-bit quanta of 512 bit times). Our own PAUSE frames use the port's source address above.


Words and memory formats
------------------------

Code word
~~~~~~~~~

Each row of a column has one 32-bit code word in SDRAM.

.. list-table::
   :header-rows: 1

   * - Word
     - Meaning
   * - 0x00000000 to 0x00001FFF
     - dictionary code 0 to 8,191
   * - 0x80000001
     - heap full: the string was absent and the dictionary was sealed
   * - 0x80000002
     - too long: the string has more than 512 bytes and was skipped
   * - 0x80000003
     - ECC: an uncorrectable word decided the row
   * - 0x80000004
     - absent: the row was not delivered (a gap in the row numbers, or a malformed frame)

Error and absent rows never match in a join and never enter a code map.

Hash
~~~~

The hash is CRC-32C (Castagnoli, reflected polynomial 0x82F63B78) seeded with the string length.
The CRC register starts at ``0xFFFFFFFF XOR length``, takes the bytes of the zero-padded segments in
order (``8 * ceil(length / 8)`` bytes, least significant bit first within each byte), and the hash is
the final register XOR 0xFFFFFFFF. The empty string hashes to 0. The length seed keeps strings that
differ only in trailing zero bytes apart. Under the case-insensitive collation the CRC takes the
folded bytes (see Collation). Bits 12-0 of the hash select the bucket and bits 31-13 are the tag.
Because the CRC is linear, strings of equal length with a full 32-bit collision can be built, and
the case generator does so.

Segments
~~~~~~~~

Byte *i* of a string sits in segment ``i / 8`` at bits ``8 * (i % 8) + 7`` to ``8 * (i % 8)``.
Bytes past the end of the string are zero. A string of length *n* has ``ceil(n / 8)`` segments, so
the empty string has none and a 512-byte string has 64.

Dictionary
~~~~~~~~~~

The bucket table has 8,192 words of 29 data bits in 8 banks of 1,024 (bank = bucket bits 2-0, row =
bucket bits 12-3).

.. list-table::
   :header-rows: 1

   * - Bucket bits
     - Field
   * - 14-0
     - head pointer, a heap word index
   * - 15
     - valid, 0 for an empty bucket
   * - 28-16
     - zero

The heap has 20,480 words of 64 data bits in 20 banks of 1,024. A heap word index is written as
``4q + r``, where *r* is index bits 1-0 and *q* is index bits 14-2 (below 5,120). The word lies in
heap bank ``4 * (q mod 5) + r`` at row ``q mod 1,024`` (index bits 11-2). Because 5 and 1,024 are
coprime, the Chinese remainder theorem gives every *q* below 5 x 1,024 = 5,120 its own pair of
residues, so the pair (bank, row) names every heap word exactly once. Any 20 consecutive words
still lie in 20 different banks. An entry is a header word followed by its segments.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 9-0
     - length, 0 to 512
   * - 22-10
     - code
   * - 37-23
     - next pointer, 0x7FFF at the end of a chain
   * - 56-38
     - tag (hash bits 31-13)
   * - 63-57
     - zero

An entry of a string of length *n* takes ``1 + ceil(n / 8)`` words. The heap is filled from word 0
by a bump pointer and is never freed within a job.

Code map word
~~~~~~~~~~~~~

A code map word holds the first build row with that code in 21 bits. All ones (2,097,151) means no
entry, so a column has at most 2,097,151 rows (0 to 2,097,150).

SECDED
~~~~~~

Every SRAM word carries an extended Hamming code (6 check bits for 21 data bits, 7 for 29, 8 for
64). The code itself is given in the SECDED note. A corrected single-bit error is counted in
CORRECTED_ERRORS once for every read that takes the word, which covers these reads:

- a lane or allocator read of the bucket table or the heap
- a walk's read of the heap mirror or of a copy of the last two inserts
- the allocator's read of a staging word
- a build or probe read of a code map, which a build row skips when the build row committed in
  the cycle before it has the same code and map, or the one committed two cycles before has them
  and read the word
- the parser taking an RX FIFO word

Reads from different memories in the same cycle are counted separately. The count depends on how
many walks passed the word, so it is not compared with the model. An uncorrectable word is handled
as stated under Uncorrectable words.


Dictionary ordering
-------------------

Lanes and the allocator do not lock buckets. Order comes from four rules.

1. Commits happen in seq order only. A lane therefore never sees an entry inserted by a later row.
2. Every lane result carries the bucket head the lane started from (the head pointer and valid bit
   it read). At commit the allocator reads the current head. If it differs from the lane's head,
   the allocator walks the newer entries, from the current head down to the lane's head, and
   compares each with the staged string. A match turns a miss into a hit with that code. A miss
   with no match is inserted with the next code.
3. A hit whose head has changed is also walked down to its starting head, but only for
   uncorrectable words. A newer entry can never equal the string, because the row that inserted it
   would have found the older copy first.
4. The header and data words of an entry are written before the bucket head that publishes it. The
   allocator's bucket writes still in flight are bypassed into its own next head read, and a lane
   read of a word being written in the same cycle is held back one cycle.

A new entry is linked at the head of its chain, so an entry never changes once it is published.

The outcome of every row is therefore the canonical one, defined on the chain as it stands when
the row commits. Walk the chain from the current head. The first entry whose length, tag and
segments equal the string under the job's collation gives a hit with its code. The data words of
an entry are read in order and the compare stops at the first word that differs, so a fault after
that word has no effect. An uncorrectable word met before that gives
the ECC error code. Reaching the end of the chain inserts the string, or gives the heap-full code
when the dictionary is sealed. A walk reads the data words of an entry only when the header's
length and tag equal the string's. The ordering models check that the lanes and the allocator reach the canonical outcome whatever
the timing.

The allocator keeps copies of the two entries it inserted last, so a re-check against either reads
no heap, which covers repeats such as A B A B. The copies hold the words as written, with any
injected fault, and are read through the same SECDED decode as the heap. A word corrected in a
copy is counted when the walk reads it, because that walk never reads the heap word.

The allocator also keeps a mirror of the newest 512 heap words. Every heap write goes into it at the
word's low nine address bits, with the same injected fault, and the first entry of a walk is read
from the mirror when it is in no copy and starts at or above the mirror's floor. The floor lies 512
words below the end of the highest entry written in the job, and an insert that ends on an
uncorrectable staging word counts as written to its full length, because its header and some data
words have already replaced older words in the mirror. The floor moves up at every insert commit
and every such aborted insert, never down, and returns to 0 at a job start.

Mirror reads never reach the dictionary memory, so they are never held back or refused. A header
read of the mirror word being written in the same cycle is dropped, which happens only for a head
already below the floor, and that walk reads the heap. An uncorrectable mirror word decides
nothing. When the header or a data word of an entry read from the mirror is uncorrectable, the walk
reads that entry again from the heap, and the heap's own SECDED gives the outcome, so a fault in
the mirror alone leaves every code as the model gives it. A corrected mirror word is counted in
CORRECTED_ERRORS when the walk takes it. The commit-pipeline model holds the mirror with the heap's
faults only (Ordering models, What we had to decide).

The ordering models settled these points of the commit pipeline.

- The allocator looks its bypass up when it issues a head read, not when the data returns. Looked
  up at return, the bypass entry of a head write that lands in the same cycle has already retired,
  and the new entry is linked past the previous one.
- Every read of a word that is being written in the same cycle is held back one cycle, the
  allocator's own head read included.
- An insert writes its header and data words one a cycle as its staging words arrive and commits
  with its last data write. Its head write follows in the next cycle, and the next insert commits
  two cycles later at the earliest.
- The allocator may read a row's head before the row reaches the commit point. Every insert sets
  the head of each waiting row of its bucket to the new entry, a head read accepted while the
  bypass holds its bucket takes the bypass, and read data is used only by a row whose head is still
  unknown.
- The bypass holds one entry for all buckets. That is enough because an insert commits at the
  earliest in the cycle in which the previous insert's head write is performed, and a head read of
  that bucket in that cycle is held back.
- A copy is invalidated when an insert starts to overwrite it and becomes valid at that insert's
  commit. An insert that ends on an uncorrectable staging word leaves its copy invalid and its heap
  words unpublished, and the next insert writes over them.
- A re-check against a copy takes the hit code from the entry's header.
- A marked miss whose fault is stored in the word always ends with the ECC code, because the
  faulty word is still in the chain at commit. The re-walk changes the outcome only for read-path
  errors that are not stored.

The two models, their sizes and what they leave out are described in the ordering models note.

Full dictionary
~~~~~~~~~~~~~~~

The dictionary is sealed when a string must be inserted and either its entry does not fit in the
heap (``bump + 1 + ceil(length / 8) > 20480``) or 8,192 codes have been allocated. That string gets
the heap-full code, and from then on every string that the canonical walk does not find gets the
heap-full code, even a shorter one that would fit. Hits keep their codes and the core keeps
running. The seal holds until the next job clears the dictionary, and it sets the heap-full flag.

Uncorrectable words
~~~~~~~~~~~~~~~~~~~

- Bucket or heap word: the canonical rule above. A lane that reads an uncorrectable word stops and
  reports a marked miss, and the allocator walks the chain from the current head to the end at
  commit.
- Staging word, found when the allocator copies a string into the heap: the row gets the ECC code
  and nothing is inserted. A staging word read during a re-validation compare also gives the ECC
  code. Whether a row that ends as a hit reads its staged words depends on timing, so the model
  defines a staging fault only for rows whose string is absent at commit, and the testbench injects
  staging faults only there.
- Code map word read while building: the word is left as it is. Read while probing: the probe row
  gives no pair. Either sets the map ECC flag.
- RX FIFO word: no outcome depends on the bad word's bytes. A word holding any of the 30 header bytes
  drops the frame as a header error. A later word gives the ECC code to the first row whose length
  or bytes it holds, and the rest of the frame's rows are absent, as after a malformed frame's
  last whole string. Either sets the ECC flag. A length field read from a bad word is never
  trusted, so the parser checks each string in this order: a length field that runs past the end
  of the frame makes the frame malformed, a length field in a bad word gives the ECC code, a
  string that runs past the end makes the frame malformed, and a string with a byte in a bad word
  gives the ECC code. The frame checks come first, so a bad word in a frame dropped for its job or
  its rows, or in the padding after the last string, is never read and sets nothing. The parser meets the word in frame order, so the outcome does not depend on
  timing.

  The parser sends a string's first segment once it has checked the three words from the one that
  holds the first byte of the length field. A bad word at least three words past that one is read
  after the first segment has gone, so the whole string is loaded into a lane and written to its
  staging ring, and its last segment is marked poisoned. The lane reports the ECC kind whatever its
  walk found, and the allocator commits the ECC code, inserts nothing and gives the string's
  segments back. A later row of the same string therefore finds the dictionary as if the poisoned
  row had been absent. Because the poisoned string took its segments, the model counts them when it
  places the port's later strings in the staging ring. A string rejected at its first segment, or a
  too-long string, takes none.

Every other uncorrectable word sets the ECC flag.

Limits
~~~~~~

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Past the limit
   * - String length
     - 512 bytes
     - too-long code, the string is skipped
   * - Rows per column
     - 2,097,151
     - a frame that would pass row 2,097,150 is dropped and flagged
   * - Reorder window
     - 256 seqs
     - the dispatcher waits, and the port further ahead goes under pause
   * - Lane string buffer
     - 64 segments
     - every legal string fits
   * - Staging ring
     - 512 segments per port
     - the dispatcher waits
   * - Dictionary
     - 8,192 codes, 20,480 heap words
     - sealed as above


Collation
---------

Every job compares strings under one collation, which its JOB_START write selects with bit 16
(Interface, Registers).

.. list-table::
   :header-rows: 1

   * - Collation
     - Bit 16
     - Bytes that compare equal
   * - binary
     - 0
     - identical bytes only
   * - ASCII case-insensitive (``nocase`` in case files)
     - 1
     - 0x41 to 0x5A equal 0x61 to 0x7A. Every other byte, 0x80 to 0xFF included, equals only
       itself

Binary collation is the behaviour of the subsystem without this bit, so a job started with bit 16
clear gives exactly the codes, rows, flags and counters it gave before.

- The collation travels with the JOB_START write and waits with the pending start. A start that is
  ignored because another is pending is dropped with its collation, and the pending start keeps its
  own.
- A core reset clears the pending start and its collation together.
- The job latches its collation when it starts, and every compare of the job reads the latched
  value, so a collation never changes under a running job.
- Every job clears the dictionary, so one dictionary never holds entries of two collations.

Folding
~~~~~~~

Folding sets bit 5 of every byte from 0x41 to 0x5A and leaves every other byte as it is. It never
changes the length, so the CRC seed, the segment count and the staging reservation of a string are
the same under both collations.

Strings stay raw in the lane string buffers, the staging rings and the heap. Only the CRC input is
folded, as the lane loads the string, so every spelling of a string has one hash, one bucket and
one tag.

Compare
~~~~~~~

Each byte compare gives two results from one XOR of the two bytes:

- exact, when all eight bits match,
- folded-equal, when the seven bits other than bit 5 match and either bit 5 matches too or the
  byte is a letter (0x41 to 0x5A or 0x61 to 0x7A).

A segment is equal when its eight bytes are, exact under binary and folded-equal under nocase.
Every equality on string bytes follows the job's collation:

- the lane's chain compare,
- the allocator's re-check walk over heap and mirror words, which is the same-string check
  against the entries that other lanes inserted,
- its compare against the copies of the last two inserts.

Two strings that fold to the same bytes therefore get one code. The canonical walk leaves an entry
at its first data word that differs under the job's collation. Under nocase a word that differs
only in the case of letters does not end the entry, so an uncorrectable word after it still gives
the row the ECC code.

Stored spelling
~~~~~~~~~~~~~~~

The heap keeps the bytes of the row whose insert commits the entry. This is the first row with the
string in seq order, except after an insert that ended on an uncorrectable staging word. That row
gets the ECC code and its heap words stay unpublished, and the next row with any spelling of the
string inserts its own bytes. When the two ports carry two spellings of a new string in one row,
port 0's spelling is inserted, because it commits first.

Folded hit
~~~~~~~~~~

A row that commits as a hit on an entry whose stored bytes differ from its own is a folded hit. It
needs the exact result of every data word of the entry, so a lane that decides a hit passes the
exact result of its compare with it, and a hit that the allocator's own walk decides takes it from
that walk. The allocator raises trace class 6 at the row's commit, so folded hits come in seq order
(Trace capture note, Records). Under binary collation a hit is always exact and no row is a folded
hit.


Jobs and columns
----------------

A job is started by the host with its 16-bit job number and its collation (register JOB_START). Jobs
are counted from 0 after a core reset, and that count selects the code map of each engine and the
SDRAM regions (job index mod 2). A start is held until the previous job has finished encoding and
the selected maps are clear. At its start a job latches its collation, clears the bucket table and
resets the bump pointer and code counter, then takes one column from each port.

Frames and jobs
~~~~~~~~~~~~~~~

Every column frame names its job. The parser compares it with the job that is encoding, using
16-bit serial number arithmetic (a job *j* is newer than *k* when ``(j - k) mod 65536`` is 1 to
32,767).

- Same job, column open: the frame is taken.
- Same job, column ended: the frame is dropped and the late-frame flag is set.
- Newer job: if the column is open it is cut off (superseded flag). The frame stays in the RX FIFO
  until its own job starts.
- Older job: the frame is dropped and the old-job flag is set.
- No job encoding: the frame waits in the RX FIFO.

Rows
~~~~

The parser expects the next row *E*, which starts at 0.

- ``first row = E``: the frame is taken.
- ``first row > E``: rows *E* to ``first row - 1`` are absent and the row-gap flag is set.
- ``first row < E``: rows go backwards, the frame is dropped and the backwards flag is set.
- ``first row + string count > 2,097,151``: the frame is dropped and the row-limit flag is set.

Column end and cut-off
~~~~~~~~~~~~~~~~~~~~~~

A column ends at its end-of-column frame. It is cut off at its last complete frame by:

- a lost RX clock (2.5 us without an edge, seen by the ctrl-domain watchdog),
- link-down in the RGMII in-band status,
- the idle timeout,
- a host abort (register ABORT),
- a frame of a newer job.

Every cut-off sets its own flag. A cut-off takes effect after the core has drained every complete
frame that arrived in the RX FIFO before it, and frames of the same job that arrive after it are
late. After the end or cut-off at row count *N*, the allocator skips that port's seqs from
``2 * N + port`` on, so a short column, a dropped last frame or a dead link never holds the job. An
empty column (an end-of-column frame with first row 0 and no strings, or a cut-off before any
frame) has no rows. The model takes every cut-off point as an input.

A column opens at the first of these events:

- its port's first frame of its job, which must have a good header and a job newer than the
  previous column's,
- its job's start.

A column can therefore open before its job starts, because the start can be held for the maps. The
first column after a PLL-lock, button or core reset has no previous column and opens in the same
way. A host abort, a link drop or a lost RX clock that arrives after the column has opened is kept,
even when the link or the clock is back before the job starts. It cuts the column once the job has
started, after the frames that arrived before it. A column whose port has lost its RX clock, or
whose link is down, when its job starts is cut off as soon as the frames already waiting have been
taken, so a column that has not opened by then has no rows. Apart from that, a cut-off that arrives
before the column opens has no effect on it, so a PHY coming out of reset, or a link or clock drop
that is over before the first job has a frame or starts, does not cut that job. When several
cut-offs arrive after the column has opened, the first one counts.

A late frame of the old job or a frame with a header error does not open a column, and while no job
encodes it waits in the RX FIFO ahead of any frames behind it. A cut-off that arrives behind such a
frame is therefore decided after the job starts, when the parser has checked the frames ahead of
it. It cuts the column only if one of them opened it.

The idle timer of a port runs only while its column is open, its job has started, the core clock
runs, the port's RX FIFO is empty and none of our PAUSE is in force. It restarts after every frame
and after every release of those conditions. It expires after IDLE_TIMEOUT core cycles (10 ms by default).

Held cut-offs
~~~~~~~~~~~~~

A host abort, a link drop or a lost RX clock has a point in its port's frame stream, after the
complete frames that had arrived in the RX FIFO before it. The parser holds the cut-off there until
it has checked every frame ahead of it, and takes no frame behind it before then. The cut-off then
cuts the column that is open at its point, if no earlier cut-off has cut that column. Every
cut-off is held, however many are waiting, so a column whose first frame is ahead of a cut-off is
cut there even when the cut-offs of earlier columns are still waiting for their jobs.

Cut-offs with no frame arriving between them share a point, and only the first of them counts.
The exception is a job start between them. If no frame ahead of the point opens the column, the
first of them that arrived after the start cuts the column with its own flag.

The point is fixed on the ctrl clock, which keeps running while the core clock is stopped:

- The ctrl domain sees an abort at the ABORT write, a link drop at the falling edge of the port's
  in-band link status, and a lost RX clock when the watchdog reports it (CLOCK_STATUS bits 3 and 4
  fall).
- Each event is stamped with the RX FIFO's descriptor write pointer as the ctrl domain sees it. The
  link status can fall a few RX cycles before the commit of the frame ahead of it reaches that
  pointer, so its edge is taken two ctrl cycles after its synchronizer shows it.
- Events of one port in the same ctrl cycle share a point, and one entry carries the first cause
  in the order clock loss, link drop, abort.
- The stamped events reach the core through a FIFO per port. The parser takes one a core cycle,
  and counts the frames ahead of it as the point less the RX FIFO's descriptor read pointer. A
  difference larger than the frames waiting means that the parser has already passed the point,
  because it took a frame that arrived just after the event while the event was crossing or
  because a flush emptied the RX FIFO. The cut-off is then held where the parser stands.

The parser takes no frame while its event FIFO holds an event, so events go ahead of the frames
that arrived after them. While the core clock is stopped the ports keep receiving and the events
wait in the FIFO with their points. No job can start during a stop, so an event whose point equals
that of the last event written in the same stop is not written, because it would count once
anyway. After the restart the core is held until it sees the writes of the stop (Clocks), and no
job starts while either port's event FIFO holds an event, so the events of a stop are taken before
the first frame and before the first job start after it. An event that arrives while a core reset
refuses the FIFO's ctrl side is dropped, because the reset abandons the column.

We size the hold from the RX FIFO:

- The RX FIFO has 128 frame descriptors, and its 1,024 words hold no more than 128 frames of the
  60-byte minimum, so at most 128 frames wait behind the parser.
- Each held point after the first has at least one frame between it and the point before. That
  frame is still in the RX FIFO, because the parser takes no frame behind the first point.
- The first point may have no waiting frame ahead of it, while it waits for the frame that the
  parser holds or for its job's start.

At most 128 + 1 = 129 points are therefore held at once. The parser keeps the first in registers
and the others in a queue of 128 entries, so no cut-off is ever dropped and there is no overflow
to flag or model. A simulation assertion checks that the queue is never written while full. The
bound is reached when a frame of a newer job waits in the parser for its start and 128 frames of
later jobs fill the descriptors behind it, each followed by a cut-off.

The event FIFO of each port has 256 entries, sized as follows:

- With the core clock running, the ctrl side writes at most one event a ctrl cycle (two core
  cycles) and the parser takes one every core cycle, so only events still in the FIFO's pointer
  synchronizer wait. At most two of them, written on the last two ctrl edges before the gate
  closes, are left when the clock stops.
- During a stop the parser takes no frame, so the descriptor write pointer moves at most 128
  frames past the read pointer and the events of the stop have at most 129 points. Points only
  move forward, so the merge writes at most one entry per point.
- After the restart at most two more events are written before the hold ends.

At most 2 + 129 + 2 = 133 entries therefore wait at once. A simulation assertion checks that the
FIFO is never written while full.

Join
~~~~

Port 0 carries the left column and port 1 the right. Engine 0 builds its map from the right column
and probes with the left, engine 1 the reverse. While a job encodes, every committed build row
whose code has no entry in the engine's current map writes its row there, so the map holds the
first build row of each code. When both columns have ended and every row has committed and
reached SDRAM, each engine reads its probe column back in row order. Every probe row whose code has
a map entry gives exactly one pair (probe row, build row). Error and absent rows give none.

Each engine has two code maps, so job *n* joins from one while job *n + 1* encodes into the other.
A map is cleared to all ones when its join ends. A job does not start encoding before both of its
maps are clear. A join takes at most a third of its job's encode time, because a result frame takes
616 bytes of wire time for 70 pairs against 1,538 for 57 strings.

SDRAM layout
~~~~~~~~~~~~

The SDRAM has four regions of 8 MB. Region ``2 * (job index mod 2) + port`` holds that column, row
*r* at byte offset ``4 * r``. Each column is written once and read once.


Flow control
------------

- An RX FIFO holds 1,024 words of 8 bytes. When its fill reaches 640 words (5 KB) the port's
  transmitter sends a PAUSE with quanta 0xFFFF between frames, and while the fill stays at or above
  256 words it sends another between frames 16 ms after the start of the previous one. When the fill
  then drops below 256 words (2 KB) after an XOFF, it sends a PAUSE with quanta 0. The refresh keeps
  the partner quiet well inside the 33.5 ms of one full quanta.
- A received PAUSE holds result frames only, from the end of the frame being sent. Our own PAUSE
  frames always go out between frames, ahead of any result frame.
- Flow control takes no decision (XOFF, XON or refresh) while the port's tx side refuses. The tx
  side refuses from every reset that touches it until its flush has released it, and the FIFO's
  read pointer gets its first value from the startup flush, so no PAUSE is ever decided on a fill
  taken before it. A decision held this way is taken in the first cycle after the release.
- The FIFO's pointers move only forward, except that the write pointer steps back over a frame
  that is dropped. A PLL-lock or button reset sets the rx side's pointers to zero without an rx
  clock edge, and every clear moves a pointer onto the committed pointer of the rx side. A fill is
  therefore never taken from one side that a clear has reached and one that it has not yet
  reached, and a port whose partner sends no frame never sends a PAUSE.
- Our own PAUSE state (XOFF in force, a request not yet sent, the refresh timer) is kept through a
  tx reset and cleared only by a PLL-lock or button reset, so an XOFF sent before a tx reset is
  still followed by its XON. A tx reset waits for the end of the frame being sent, and a PAUSE
  request pending then is sent after the reset. A PAUSE received from the partner is forgotten
  (Resets).
- The transmitter starts a result frame only when the whole frame is in its buffer, so a core
  clock stop or a slow engine never underruns a frame. Each port has two result frame buffers.

The fill that XOFF and XON are tested on is the FIFO's write pointer less its read pointer. It
counts the words of the frame being received as they are written, so XOFF is seen at the word that
takes the fill to 640, wherever that word falls in its frame (Budgets, Pause headroom). The words of
a dropped frame count until the next frame starts and the write pointer steps back over them.

The MAC packs the stored bytes into words a cycle behind the line, and the RX FIFO registers each
codeword after its SECDED encoder, so a word is written into the block RAM on the second rx edge
after the MAC issues it. The last word of a frame is issued two rx edges after RX_DV falls, and the
frame commits on the fourth, the edge on which that word is written. The core therefore never
fetches a word before it is stored, and because the write and the commit share an edge, a receive
clock that stops can never leave a committed frame with a word missing. The pause headroom is
counted from this commit.

PAUSE onset under a lead
~~~~~~~~~~~~~~~~~~~~~~~~

Rows commit in row order. When port 0 has sent *L* rows more than port 1, the rows of port 0 that
the core cannot commit yet wait in the reorder window and in port 0's RX FIFO. At the first XOFF

    *L* = *F* + *W* − *B*

where

- *F* is the rows of port 0 received and not yet dispatched, nearly all of them in its RX FIFO.
  640 words are 190 rows of 24-byte strings (3.37 words a row), the frame being received included.
- *W* is the rows of port 0 dispatched beyond the commit point. The window allows 128.
- *B* is the rows of port 1 received beyond the commit point. These are the rows of its whole
  frames that the core has not committed yet and the part of the frame it is still receiving,
  which the store-and-forward FIFO holds back.

With *W* = 128 and *B* = 0 a lead of 318 rows reaches XOFF, and with strings of 20 bytes, 233 to
the 640 words, no lead above 361 rows can miss it. Below that the onset depends on the core's
backlog. The dispatcher takes the lower row first, so while port 1's rows keep the lanes busy,
port 0's rows stay in its FIFO and *W* stays short of 128, and the rows of port 1 that the core has
not reached add to *B*. Both move by tens of rows within a frame.

The lead has two sources. The clock offsets give the faster port up to 930 rows a second (Budgets,
Clock offset). The string lengths of the two columns give the rest, because a port with shorter
strings sends more rows in the same line time. In the full-length drifting case port 0 was 185 rows
ahead at its first XOFF after 15.8 ms, and the clocks had given it only 14.5 of them.
``tb/top/release/case_lead.py`` computes the lead that a case gives at line rate.

Traced onsets:

.. list-table::
   :header-rows: 1

   * - XOFF and fill
     - Run
     - First XOFF
     - Fill
     - *F*
     - *W*
     - *B*
     - *L*
   * - 640 words, committed pointer
     - ``--lead`` 55 us
     - 608.1 us
     - 647 words
     - 192
     - 95
     - 32
     - 255
   * - 448 words, committed pointer
     - drifting, 1,050,000 rows a port
     - 15,756.7 us
     - 582 words
     - 179
     - 107
     - 102
     - 185
   * - 640 words, write pointer
     - drifting, 1,050,000 rows a port
     - 15,761.3 us
     - 640 words
     - 196
     - 51
     - 63
     - 185
   * - 640 words, write pointer
     - ``--lead`` 54 us
     - 484.9 us
     - 640 words
     - 195
     - 92
     - 41
     - 247

The drifting run sends its first PAUSE within 5 us with either fill. Over the 60 us before it the
core dispatched about 7.4 million rows a second while port 0's shorter strings raised the lead from
177 to 185 rows, so port 0's backlog grew by about 90 rows in one frame. With ``--lead`` holds
(Release checks, Full-length runs) and the write pointer's fill, PAUSE first went out in the hold
whose largest lead was 255 rows and not in the one at 246, against 201 and 196 with the committed
pointer at 448 words.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - osc
     - 25 MHz
     - board oscillator on a PLL input pin in bank 2
     - both PLLs
   * - tx, tx90
     - 125 MHz, 0 and 90 degrees
     - PLL A
     - MAC transmit paths, tx90 forwards TXC through an ODDR
   * - core_free
     - 50 MHz
     - PLL A
     - the DCCA input and the gate register only
   * - core
     - 50 MHz
     - core_free through a DCCA
     - all core units, the core side of every bridge
   * - ctrl
     - 25 MHz, aligned to core
     - PLL A
     - register bus, clock and reset control, watchdogs
   * - sdram
     - 100 MHz
     - PLL B
     - SDRAM controller, the SDRAM side of both DMA channels
   * - rx0, rx1
     - 125 MHz, 100 ppm
     - PHY RXC on a PCLK pin
     - MAC receive paths
   * - host
     - 60 MHz
     - bridge CLKOUT on a PCLK pin
     - host FIFO bridge

The host's core-clock stop is the ASIC's root clock gate. It maps onto the DCCA clock enable,
driven by a register on the falling edge of core_free, so the gated clock never glitches. The
ASIC's divide-by-two control clock is PLL A's 25 MHz output, phase-aligned with core, so the control
RTL keeps its own clock. While the gate is off, the control side answers every core-register access
at once with the core-stopped status and sends no request to the core. The gate closes only after
any open register handshake has completed.

A reset sequence that clears a core side (a core or sdram reset, and the flush after a returning
RX clock) opens the gate for itself, from the refuse step until the sequence ends, because the
core-side clears act on the gated clock. The whole core runs meanwhile. CONTROL bit 0 is not
changed, so core-register accesses are still answered with the core-stopped status, and the gate
closes again at the end of the sequence if the bit is still set. CLOCK_STATUS bit 2 and the trace
block follow the gate itself, so they see the core clock running for the length of such a
sequence.

After a stop the core is held for a few of its cycles (the restart hold). A ctrl flop follows the
gate enable a ctrl cycle late and reaches the core through a reset synchronizer, so the hold is
asserted only while the core clock is stopped and is released on the third core edge after the
flop clears, at least two core edges after the restart. While it is held, the parsers take no
frame and no cut-off event, their idle counts reload, and no job starts. By its release the core's
pointer synchronizers have caught up with the writes of the stop. The timing is given in the clock
and reset plan (Resets, Restart hold).

Every crossing is a register-to-register hop into a two-flop synchronizer, a Gray-coded FIFO pointer
or a handshake. There is no multicycle or false path.


Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop
synchronizer. The sources are PLL lock, the button, a per-domain soft reset (register SOFT_RESET)
and, for rx0, rx1 and host, the clock-loss watchdogs.

Every bridge has a refuse flag on each side. A side that refuses accepts no transfer. A soft reset
runs as a sequence in the ctrl domain, so that no flag changes asynchronously in a running domain:

1. The refuse request goes through a synchronizer to each side of every bridge that the domain
   touches. Each side sets its flag on its own clock and acknowledges. An RX clock or usb_clkout
   that its watchdog reports lost counts as acknowledged at every step. A stopped core clock
   counts as acknowledged only in a sequence that clears no core side (rx, tx and host), because
   every other sequence runs the core clock itself (Clocks).
2. The domain's reset is asserted, held for 16 ctrl cycles and released.
3. A flush handshake clears the crossing pointers while both sides refuse. A side whose clock is
   lost finishes the flush alone, and the far side treats that crossing as empty.
4. Refuse is released after both sides have acknowledged the flush. The sequence ends once every
   core side with a running clock has seen the release.

The RX frame FIFO and the result frame buffers are the exceptions. An rx reset refuses only its own
rx side and clears no pointer. It discards only the frame being written and keeps the
committed-frame pointer, so the core drains every complete frame. The flush of a core reset moves
the core side's data and descriptor pointers onto the rx side's committed pointers as the core
sees them, and the rx side's clear moves its write pointer back onto its committed pointer, which
drops the frame being written. With the rx clock lost the rx side's pointers are frozen, so every
frame committed before the loss is discarded and none is read twice. The flush that follows the
clock's return clears both sides in the same way. No clear sets an RX FIFO pointer to zero. Only a
PLL-lock or button reset does, asynchronously, so the rx side starts at zero even when its clock
is stopped.

A tx or core reset refuses both sides of the result frame buffers but never clears their pointers,
so every complete result frame is still sent. A PLL-lock or button reset resets every domain at
once and clears everything.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - Job
     - Frames in flight
     - Registers
   * - core
     - every job in progress is abandoned, no result frames follow for it, the job count restarts
     - complete frames in the RX FIFOs are discarded, result frames already complete in a TX
       buffer are still sent
     - core registers, flags and counters return to their reset values
   * - sdram
     - the job encoding runs to the end of its columns and keeps its counts, but neither it nor the
       joins in progress send results, their maps are cleared before the next job on them starts,
       and bit 31 of ERROR_FLAGS is set
     - unaffected
     - unaffected
   * - rx0 or rx1
     - the column continues, a watchdog reset also cuts it off
     - the frame being written is discarded, complete frames are kept
     - unaffected
   * - tx
     - unaffected
     - the reset waits for the end of the frame being sent, complete result frames are kept. A PAUSE
       received from the partner is forgotten, as a reset MAC Control leaves no pause in force
       (IEEE 802.3 Annex 31B), so result frames can leave within the partner's quanta
     - unaffected
   * - host
     - unaffected
     - unaffected
     - a command already begun is read to its end and answered, done or refused, and the reset
       waits for it. A host that stops sending in the middle of a command holds the sequence until
       it sends the rest. A command cut by a lost usb_clkout gets no response

A lost usb_clkout is handled like a lost RX clock. The register handshakes need more, because
their ctrl side can finish a handshake only with host edges. The watchdog and its figures are given
in the interface (Host bridge protocol, Lost host clock).

- The loss sets HOST_STATUS bit 0 and runs the host sequence, unless a host sequence is already
  running and has not finished its flush. The host domain reset is asserted at the loss.
- The bridge side counts as acknowledged at every step. The bridge drops the ctrl ends of both
  register handshakes while the host clock is lost, so the register bus finishes any access it has
  open, drops its response and acknowledges on its own.
- The host domain is held in reset, and the ctrl ends stay dropped, until the clock is back and a
  host sequence has flushed since the loss. A response of the cut command can therefore never
  reach a later command.
- After the return the bridge reads no byte until usb_rxf_n has been high, because the cut
  command may have left bytes in the FIFO. The host purges the FIFO and resends.

The host sequence therefore ends with usb_clkout stopped in any phase of a command, and the
sequences queued behind it run. A host reset without a loss is unchanged. After a PLL-lock or
button reset the host domain stays in reset until usb_clkout is first counted as running, and the
startup flush of the other domains does not wait for it.

The ctrl domain is never reset alone. It runs the reset sequencer and the register bus, so it
cannot sequence its own reset, and SOFT_RESET has no bit for it. It is reset only together with
every other domain, by the button or a PLL lock loss, which clears everything as stated above and
holds phy_reset_n low for at least 10.1 ms (Interface, PHY management).

An access in the first cycle after a reset ends is refused until refuse is released, and then
proceeds normally.

The ctrl domain has no soft reset and is never reset alone. The register bus that takes a
SOFT_RESET write and the reset sequencer and watchdogs that carry every soft reset out all run on
ctrl, so a ctrl soft reset would cut short the access and the sequence that requested it. ctrl is
reset only by PLL lock and the button, which reset every domain together.


Error flags and counters
------------------------

The flags and counters are in the register map (Interface, Registers). The model defines every flag
and counter marked as model-compared there for a given set of delivered frames, cut-off points and
injected faults. The corrected-error count, PAUSE counts and FIFO-overflow drops depend on timing
and are not compared.


Budgets
-------

Line rate
~~~~~~~~~

A 1,518-byte frame carries the 30-byte Ethernet and column header and 57 strings of 26 bytes
(24 bytes and a 2-byte length), 1,512 bytes and the FCS. With preamble and gap it takes 1,538 bytes
of wire time, 12.30 us at 1 Gb/s. One port delivers 57 / 12.30 us = 4.63 million strings a second,
and both 9.27 million. Because a string never spans frames, about half a string's room is unused per
frame on average, which gives 9.19 million, 2% above the required nine million.

Lanes
~~~~~

Four lanes at 50 MHz share 9.27 million strings a second, 2.32 million each, which leaves 21.6 core
cycles per string. A 24-byte string is three segments. Loading and hashing take three cycles and
overlap the previous string's walk, and so does the head read of the next string. The dictionary
answers a read four cycles after it accepts it. A hit then takes about 15 cycles:

- one cycle to start the walk and one to replay the head,
- five cycles for the header read, from the request to the decision,
- three data reads issued back to back, answered four cycles later, and their compares, seven
  cycles,
- one cycle before the next walk starts.

We design for 16 cycles a string on average. The lane testbench reaches 15.4 cycles a string per
lane (2,400 strings, seed 1), which leaves 6.2 cycles of the 21.6.

Allocator
~~~~~~~~~

9.27 million commits a second is 5.4 cycles each. When every new string appears on both ports
within the window, a quarter new gives 2.32 million inserts and 2.32 million re-checks a second. We
design a miss for 7 cycles on average and a hit for one, which loads the allocator to
(4.64 * 7 + 4.64) / 50 = 74%. This needs the next miss's head read and walk to overlap the current
insert's writes, and a re-check of a recent entry must read no dictionary word. The copies of the
last two inserts and the heap mirror serve it. The allocator testbench measures 5.09, 5.12 and 5.12
cycles a miss and one a hit on a quarter new (seeds 1 to 3), so the allocator is loaded to at most
(4.64 * 5.12 + 4.64) / 50 = 57%.

Repeats that are a few rows apart (A B A B C D C D on both ports) can turn nearly every string into
a miss, because the lanes run ahead of the allocator. Every string must then clear the allocator in
5.4 cycles. An insert that starts at the commit point and commits with its last data write takes 5
cycles for a 24-byte string, and a re-check against one of the two copies takes about as long, so
the clustered pattern fits (4.99 to 5.00 cycles a miss measured).

A new string that the other port repeats 8 to 32 rows later is probed before the first copy
commits, so the repeat is re-checked at its commit, and by then later inserts have pushed the entry
out of both copies. With a quarter of the strings new, a quarter of the commits are inserts, a
quarter are such re-checks and half are hits. A re-check of R cycles fits the 5.4 cycles a string
only while 0.25 * 5 + 0.25 * R + 0.5 * 1 <= 5.4, which is R <= 14.6, and the design point of 7
cycles a miss needs R <= 9. A re-check that reads the heap waits for the read latency twice, for
the header and for the data words, and takes about 15 cycles, so the allocator keeps a mirror of
the newest 512 heap words in block RAM. Every heap write also goes to the mirror, with the same
injected fault, at the low nine bits of its address. A walk whose first entry is not in a copy and
starts at or above the bump pointer less 512, and above every word of an aborted insert less 512,
reads that entry from the mirror. A re-check of a
24-byte string then takes 6 cycles, and the pattern costs 0.25 * 5 + 0.25 * 6 + 0.5 = 3.25 cycles a
string, 60% of the allocator (5.45 to 5.52 cycles a miss measured). The lanes run at most the 256
seqs of the window ahead of the commit, which holds 64 inserts and 256 heap words at a quarter new
with 24-byte strings, half the mirror. Further steps of a walk and entries below the mirror read the
heap.

Heap
~~~~

A 24-byte string takes four heap words, so the heap holds 5,120 such entries and fills after about
20,000 strings at a quarter new.

Window and staging
~~~~~~~~~~~~~~~~~~

256 seqs is 128 rows per port, two full frames of skew between the ports. A 24-byte string takes
three segments, so two frames of 57 strings take 342 of the 512 segments of a staging ring.

Pause headroom
~~~~~~~~~~~~~~

XOFF is set so that the worst case of the Flow control section still loses no frame when the core
reads nothing. The fill stands one word below XOFF, and the next word written takes it over. From
that word the partner can still send for the following line time:

.. list-table::
   :header-rows: 1

   * - Term
     - Bytes of line time
   * - write pointer register, synchronizers, sample agreement, the XOFF flag and the PAUSE
       request in the tx domain
     - 16
   * - our result frame that started just ahead of the PAUSE (592 bytes, FCS, preamble and gap)
     - 616
   * - our PAUSE frame
     - 84
   * - PHY and cable round trip, 2 us (assumed)
     - 250
   * - partner's reaction, 1,024 bit times
     - 128
   * - a maximum frame that the partner starts at the end of its reaction
     - 1,538
   * - total
     - 2,632

Frames are stored in whole words, which wastes up to 7 bytes a frame, but every frame also spends
24 bytes of line time on preamble, FCS and gap that are not stored. The frame that crosses XOFF
still has its FCS and gap to come. The 2,632 bytes of line time therefore store at most 329 words,
whatever the frame lengths and wherever the crossing word falls. The FIFO must hold XOFF words and
these 329, so XOFF must be at most 1,024 − 329 = 695 words. We set 640 words (5 KB), which leaves
a margin of 55 words (440 bytes, 3.5 us of line time) for a longer round trip or a slower partner.

The MAC testbench runs this case (``pause_headroom``). The frame that crosses XOFF is 1,070 bytes
long and crosses it with its first word, so that it ends just before the partner's deadline and the
last maximum frame follows it with no frame between. The partner keeps the line full until 2 us
and 1,024 bit times after our PAUSE has ended and starts that last frame 4 bytes before then. The
fill peaks at 963 of 1,024 words with no frame dropped. The bench still passes with XOFF at 701
words and drops a frame at 702, 7 words above the derived limit, because the run stores 323 of the
329 words. The crossing frame leaves its FCS and gap unstored, the last frame its preamble, FCS and
gap, and the XOFF path takes less than its 16 bytes. The bench also requires our PAUSE to follow the
result frame at the minimum gap. With a fill taken from the committed pointer it came 3.7 us later,
and the test fails.

Raising XOFF from 448 to 640 words moved the onset under a held lead up by about 55 rows (Flow
control, PAUSE onset under a lead), and the 384 words between XON and XOFF again take about 114
rows of lead to cross. The 1,050,000-row drifting run sends one PAUSE at 640 words against four at
448, and the first comes within 5 us with either, because the core's backlog carried the fill past
both thresholds (Release checks, Drifting run). Back-to-back jobs no longer send the short PAUSE
that they sent at 448 words.

XON stays at 256 words. Under a lead the core takes port 0's words at port 1's line rate, and 2 KB
still covers the 950 bytes of result frame, PAUSE frame and round trip before the partner's frames
arrive again.

Clock offset
~~~~~~~~~~~~

Commits go in row order, so when the partners are 100 ppm apart either way, the faster port gains
up to 2 * 100 ppm * 4.63 million = 930 rows a second. The clocks alone take about a quarter of a
second to build the lead of Flow control, PAUSE onset under a lead, and the string lengths of the
two columns move the lead by tens to hundreds of rows before then. Once the lead and the core's
backlog fill the window and the FIFO up to XOFF, the faster port pauses for up to 200 ppm of its
time. A column whose strings are shorter on average keeps gaining in the same way, and its port
pauses for the difference, so both ports then commit at the row rate of the port with the longer
strings. Tests with drifting clocks expect these PAUSE frames and count them.

SDRAM
~~~~~

Code words are written at 9.27 million * 4 = 37 MB/s. A join reads its probe column at up to three
times the encode rate while the next job encodes, 113 MB/s, so SDRAM carries 150 MB/s of the 280
MB/s that a 32-bit SDR SDRAM at 100 MHz gives at 70%.

Device
~~~~~~

The requirements estimate 49,500 LUTs and 140 block RAMs. The second code map per engine is what
keeps both ports at line rate from job to job, which is the external figure, so we keep it and
carry 164 block RAMs of 208. The design uses no multipliers, ten global clocks of 16 and 105 of 259
pins.

The two maps keep line rate only for jobs that are long enough. Job *n + 2* starts only once the
maps of job *n* are clear, 8,192 core cycles (164 us) after job *n*'s join ends, and that join runs
while job *n + 1* encodes and takes at most a third of job *n*'s encode time. Jobs of equal length
therefore keep line rate when each encodes for at least 1.5 x 164 = 246 us, which is 20 full frames
or 1,140 rows a port of 24-byte strings. Shorter jobs hold the start of the job after next, and the
ports send PAUSE once the wait fills an RX FIFO to XOFF.

.. list-table::
   :header-rows: 1

   * - Memory
     - Words x bits (data + SECDED)
     - Block RAMs
   * - RX frame FIFO, one per port
     - 1,024 x 72
     - 4 each
   * - Staging ring, one per port
     - 512 x 72
     - 2 each
   * - Bucket table, 8 banks
     - 8,192 x 36
     - 16
   * - String heap, 20 banks
     - 20,480 x 72
     - 80
   * - Code map, two per engine
     - 8,192 x 27
     - 12 each
   * - Trace buffer
     - 2,048 x 72
     - 8

Timing
~~~~~~

Every unit is timed alone at 67 MHz, which leaves a third of the 50 MHz period for the full
device. The long paths we expect are the bank crossbar, the allocator's bypass compare and the
SECDED decode ahead of the 8-byte compare.
