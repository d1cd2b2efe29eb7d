tureen-proto units
==================

The core is split into units that meet at the interfaces below. Types and sizes come from
``rtl/tureen_pkg.sv``. Every stream is a valid/ready handshake: a beat moves on a rising edge where
both are high, valid never waits for ready, and the payload holds while valid is high and ready low.
Names are in whole words and active-low signals end in ``_n``.

Bridges between clock domains take two extra inputs per side, both synchronous to that side's
clock: ``<side>_refuse`` (accept no transfer while high) and ``<side>_clear`` (zero this side's
pointers and its copy of the far pointer). The clock and reset controller drives them through
synchronizers and takes each side's acknowledgement from the round trip.


Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Folder
     - Clock
     - Count
   * - tureen_top
     - rtl/top
     - all
     - 1
   * - clock_reset, job_control, core_registers, cut_events
     - rtl/top
     - ctrl, core
     - 1
   * - host_bridge, register_bus
     - rtl/host
     - host, ctrl
     - 1
   * - mdio_master
     - rtl/mdio
     - ctrl
     - 1
   * - mac_port (rgmii_io, mac_receive, mac_transmit, rx_frame_fifo, tx_frame_buffer)
     - rtl/mac
     - rx, tx, tx90, core
     - 2
   * - column_parser
     - rtl/parser
     - core
     - 2
   * - dispatcher
     - rtl/parser
     - core
     - 1
   * - probe_lane
     - rtl/lane
     - core
     - 4
   * - dict_memory
     - rtl/dict
     - core
     - 1
   * - insert_allocator (with the staging rings)
     - rtl/alloc
     - core
     - 1
   * - join_engine
     - rtl/join
     - core
     - 2
   * - sdram_controller, dma_write, dma_read
     - rtl/sdram
     - sdram, core
     - 1
   * - ecc_ram, secded, crossings, clock wrappers
     - rtl/lib
     - any
     - many


MAC to parser
-------------

The MAC stores whole good frames, FCS removed. The core side of port *p* presents one descriptor
per frame, then the frame's words. A word carries 8 frame bytes, byte 0 of the frame in bits 7-0.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction (from MAC)
     - Meaning
   * - frame_valid, frame_ready
     - 1
     - out, in
     - descriptor handshake, pops the descriptor
   * - frame_length
     - 11
     - out
     - bytes in the frame, 60 to 1,514
   * - frame_job
     - 16
     - out
     - frame bytes 16-17 (the column header's job), so the parser can hold a frame unread
   * - word_valid, word_ready
     - 1
     - out, in
     - word handshake, ``ceil(frame_length / 8)`` words follow each descriptor
   * - word_data
     - 64
     - out
     - frame bytes
   * - word_uncorrectable
     - 1
     - out
     - the word was uncorrectable in the RX FIFO
   * - fifo_empty, pause_active
     - 1
     - out
     - core-domain copies for the idle timer
   * - frames_waiting
     - 8
     - out
     - complete frames whose descriptors have not been popped, 0 to 128
   * - descriptor_read
     - 8
     - out
     - descriptors popped, mod 256. A cut-off's frames ahead are its point less this count
   * - descriptor_write_gray, rx_link_up
     - 8, 1
     - out
     - rx-domain descriptor write pointer and in-band link status, for cut_events
   * - link_up
     - 1
     - out
     - in-band link status, core domain
   * - drop_fcs, drop_length, drop_overflow, pause_sent
     - 1
     - out
     - one-cycle pulses in the core domain


Parser to dispatcher
--------------------

Each parser sends one item per row, in row order, including absent rows. A string item is followed
by ``max(1, ceil(length / 8))`` beats, the empty string taking one beat with zero data.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - item_valid, item_ready
     - 1
     - beat handshake
   * - item_kind
     - 2
     - 0 string, 1 too long, 2 absent, 3 ECC (the last three have one beat and no data)
   * - item_row
     - 21
     - row number
   * - item_length
     - 10
     - string length, valid on every beat
   * - item_data
     - 64
     - segment
   * - item_first, item_last
     - 1
     - first and last beat of the item
   * - item_poisoned
     - 1
     - with the last beat of a string, an uncorrectable RX FIFO word was met after its first beat
   * - end_valid
     - 1
     - one-cycle pulse, the column has ended or been cut off
   * - end_rows
     - 22
     - number of rows in the column (0 to 2,097,151)

The parser raises end_valid only after its last item has been accepted.


Cut-off events to the parser
----------------------------

cut_events takes each port's aborts, link drops and RX clock losses on the ctrl clock and hands
them to that port's parser through a Gray-pointer FIFO of 256 entries (specification, Held
cut-offs).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - event_valid, event_ready
     - 1
     - event handshake, one event a cycle
   * - event_point
     - 8
     - the RX FIFO's descriptor write pointer when the event came
   * - event_cause
     - 2
     - 0 abort, 1 link down, 2 RX clock lost
   * - core_restart_n
     - 1
     - low while the core clock is stopped and for at least two core cycles after its restart.
       The parsers take no frame or event and job_control starts no job while it is low

An uncorrectable RX FIFO word that the first beat of a string can see gives an ECC item. A bad word
further into the string is read after the first beat has been accepted, so the string's beats all go
out and its last beat is poisoned. Either way the frame's later rows are absent items.


Dispatcher to lanes and allocator
---------------------------------

The dispatcher takes items in seq order between the ports (the lower next seq first), and only when
``seq < commit_seq + 256``. A string item needs a free lane and room in its port's staging ring. Its
beats go to the lane and to the ring in the same cycles. Too-long, absent and ECC items skip the
lanes and go straight to the allocator as results, always with length 0.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - load_valid[lane], load_ready[lane]
     - 4
     - beat handshake per lane
   * - load_info
     - string_info_t
     - seq, length, staging address, valid on every beat
   * - load_data, load_first, load_last, load_poisoned
     - 64, 1, 1, 1
     - segment beats, shared by all lanes. load_poisoned counts only with load_last
   * - staging_write_enable[port], staging_write_address, staging_write_data
     - 2, 9, 64
     - segment into a staging ring (not for the empty string)
   * - staging_free[port]
     - 10 each
     - free segments in each ring, from the allocator
   * - direct_valid, direct_ready, direct_result
     - lane_result_t
     - too-long, absent and ECC rows
   * - port_end_valid[port], port_end_rows[port]
     - 1, 22 each
     - column end, passed on after every item of that port
   * - commit_seq
     - 22
     - next seq to commit, from the allocator


Lanes and dictionary memory
---------------------------

Lane results use ``lane_result_t``. A lane reports its start head with every hit and miss. The
dictionary memory has five read ports (lanes 0-3, allocator 4) and one write port that belongs to
the allocator.

A poisoned string is walked like any other, and its result has the ECC kind whatever the walk
found. Its length and staging address are kept, so the allocator commits the ECC code, inserts
nothing and gives the string's segments back to the staging ring.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - request_valid[r], request_ready[r], request[r]
     - dict_request_t
     - read request. Ready is low while the word is being written, or while a requester ahead in
       the rotating order reads the same table with equal low address bits (bits 1-0 of a heap
       index, bits 2-0 of a bucket). This covers every bank conflict and some false ones, and a
       request waits at most four cycles
   * - response_valid[r], response[r]
     - dict_response_t
     - exactly DICT_READ_LATENCY (4) cycles after acceptance, in order per port
   * - write_valid, write_heap, write_address, write_data
     - 1, 1, 15, 64
     - allocator write, always taken, a same-cycle read of that word is held back. Reads and
       writes reach the banks through the same register stage, so their order is the order at
       the ports
   * - clear_start, clear_busy
     - 1, 1
     - clears the bucket table (all zero words) in 1,024 cycles
   * - inject_*
     - 
     - fault injection from the registers, applied to the next write of the word

Every lane and the allocator take the job's collation from ``job_collation``. A lane folds only
the bytes that go into its CRC, so the string buffer keeps the string as it arrived. Each data word
compare gives the exact result and the result under the job's collation from one XOR. The walk
follows the second, and a hit carries the first with it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - collation
     - 1
     - in, 1 for the case-insensitive collation. It changes only at job_begin, so it holds for
       every string of the job
   * - result.exact
     - 1
     - read with a hit only, every data word of the entry equals the string byte for byte. A hit
       on the empty string is exact


Allocator outputs
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - commit_valid, commit_ready, commit
     - commit_t
     - one per row in seq order, to the write DMA and the building engine
   * - commit_seq
     - 22
     - next seq to commit
   * - job_begin
     - 1
     - in, clears the dictionary and resets the seq, bump pointer and code counter
   * - job_encoded
     - 1
     - out, pulse when both ports have ended and every row has committed
   * - codes_allocated, heap_words_used
     - 14, 15
     - counters of the current dictionary
   * - sealed, uncorrectable
     - 1
     - flag pulses
   * - collation
     - 1
     - in, as for the lanes. The allocator's re-check walk over copies, mirror and heap compares
       under it
   * - folded_valid, folded_port, folded_row, folded_code
     - 1, 1, 21, 13
     - out, pulse on the commit handshake of a folded hit (trace class 6), with the port, row and
       code of that commit

A hit that the allocator commits at once takes ``exact`` from the lane result. A hit that its own
walk decides takes it from that walk, and a lane hit whose newer entries were walked keeps the
lane's.


Job control
-----------

``core_registers`` passes every JOB_START write to ``job_control``, which holds one pending start.
The collation (Specification, Collation) travels with the pending start and is latched with the job
number when the job begins.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - start_valid, start_job, start_collation
     - 1, 16, 1
     - in, a JOB_START write with bits 15-0 and bit 16 (1 for ASCII case-insensitive)
   * - start_ignored
     - 1
     - out, pulse for a start written while another is pending. The write is dropped with its
       collation
   * - job_begin, job_number, job_collation
     - 1, 16, 1
     - out, the job that begins. job_collation changes only with job_begin and is cleared by a core
       reset, so it holds from the job's begin until after its encode has ended

``job_collation`` reaches ``tureen_top`` and goes no further yet, so the compares of the lanes and
the allocator are binary whatever the job's collation. The folded-hit inputs of the trace unit
(Trace capture note, Ports) are tied low in ``tureen_top``, because no unit raises folded hits yet.


Join engines and SDRAM
----------------------

The write DMA takes ``commit`` beats and writes word ``row`` of region ``2 * (job index mod 2) +
port``. Each engine's read DMA channel returns its probe column in row order. The engine writes a
result frame into a free transmit buffer of its port by word address, then commits it with its byte
length.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - dma_write_valid, dma_write_ready, dma_write_address, dma_write_data
     - 1, 1, 24, 32
     - code word to SDRAM (word address within the 64 MB part is region * 2^21 + row)
   * - dma_write_idle
     - 1
     - every accepted word has reached the SDRAM
   * - read_request_valid, read_request_ready, read_request_address, read_request_count
     - 1, 1, 24, 22
     - stream a column back
   * - read_data_valid, read_data_ready, read_data
     - 1, 1, 32
     - code words in order
   * - tx_buffer_free
     - 1
     - from the MAC, a result buffer is free and the buffer does not refuse. A write or commit made
       while it is low is dropped, so the engine holds its frame until it is high again
   * - tx_write_enable, tx_write_address, tx_write_data
     - 1, 7, 64
     - result frame word, byte 0 in bits 7-0
   * - tx_commit, tx_commit_length
     - 1, 10
     - the frame is complete, bytes without FCS
   * - build_map
     - 1
     - map that commits build into (job index mod 2)
   * - join_start, join_job, join_map, join_rows
     - 1, 16, 1, 22
     - start a join of the given job from the given map over that many probe rows
   * - join_abort
     - 1
     - drop the join and clear its map (sdram reset)
   * - join_busy, join_done, map_clear_busy
     - 1, 1, 2
     - engine state. A join starts only when the engine is idle and its map is not clearing, and a
       job starts only when both engines' maps for it are clear
   * - pairs_sent
     - 7
     - pairs of the frame committed in this cycle, otherwise 0
   * - map_corrected, map_uncorrectable
     - 2, 1
     - counter and flag pulses. map_corrected has bit 1 for the probe pipeline and bit 0 for the
       build pipeline, which can both take a corrected word in one cycle

The engine never stalls the commit stream. A 70-pair frame is held until the next pair arrives or
the stream ends, so that the last flag is set on the right frame.

The pairs of a frame are counted on its commit. A join_abort discards the frame being assembled
and none of its pairs reach PAIRS. A commit in the cycle of the abort is taken by the buffer and
counted. join_done follows the last commit by one cycle, so PAIRS is final when the job counts as
complete.

The SDRAM controller maps a 24-bit word address *A* onto the part as column ``A[8:0]``, bank
``A[10:9]`` and row ``A[23:11]``. Region *k* starts at word ``k * 2^21``.
