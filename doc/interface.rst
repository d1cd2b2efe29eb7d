tureen-proto interface
======================

This note states what is seen at the pins and registers of ``tureen_top``, fully enough to verify
the design from. Frame and word formats are in the specification (Frame formats, Words and memory
formats). Ball numbers are in the pin and bank plan.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Bank
     - Clock
     - Function
   * - clk_osc
     - in
     - LVCMOS33
     - 2
     - osc
     - 25 MHz oscillator, PLL input pin
   * - button_reset_n
     - in
     - LVCMOS33
     - 0 or 1
     - async
     - resets every domain while low. The SDRAM controller closes its rows and goes on refreshing
       (SDRAM controller and DMA channels, Timing of the part)
   * - led[3:0]
     - out
     - LVCMOS33
     - 0 or 1
     - ctrl
     - 0 PLLs locked, 1 job encoding, 2 core clock running, 3 any error flag
   * - rgmii0_rxc
     - in
     - LVCMOS25
     - 7
     - rx0
     - receive clock, PCLK pin
   * - rgmii0_rx_ctl, rgmii0_rxd[3:0]
     - in
     - LVCMOS25
     - 7
     - rx0
     - both edges, IDDRX1F
   * - rgmii0_txc
     - out
     - LVCMOS25
     - 7
     - tx90
     - forwarded clock, ODDRX1F
   * - rgmii0_tx_ctl, rgmii0_txd[3:0]
     - out
     - LVCMOS25
     - 7
     - tx
     - both edges, ODDRX1F
   * - rgmii1_*
     - as port 0
     - LVCMOS25
     - 6
     - rx1, tx
     - port 1
   * - phy_mdc, phy_mdio, phy_reset_n
     - out, inout, out
     - LVCMOS25
     - 6 or 7
     - ctrl
     - clause 22 management of both PHYs and their shared reset (see PHY management)
   * - sdram_clk
     - out
     - LVCMOS33
     - 2 or 3
     - sdram
     - SDRAM clock through ODDRX1F
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba[1:0], sdram_a[12:0], sdram_dqm[3:0]
     - out
     - LVCMOS33
     - 2 or 3
     - sdram
     - I/O-cell registers
   * - sdram_dq[31:0]
     - inout
     - LVCMOS33
     - 2 or 3
     - sdram
     - I/O-cell registers
   * - usb_clkout
     - in
     - LVCMOS33
     - 2 or 3
     - host
     - 60 MHz from the bridge, PCLK pin
   * - usb_data[7:0]
     - inout
     - LVCMOS33
     - 2 or 3
     - host
     - FIFO data
   * - usb_rxf_n, usb_txe_n
     - in
     - LVCMOS33
     - 2 or 3
     - host
     - receive data available, transmit room
   * - usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
     - out
     - LVCMOS33
     - 2 or 3
     - host
     - FIFO strobes, SIWU held high

RGMII follows the RGMII 2.0 timing with the delay on RXC added in the PHY. TXC is forwarded from
the 90-degree clock, so no delay is needed in the PHY on transmit. Between frames (RX_CTL low on
both edges) RXD carries the in-band status, bit 0 link up.

The SDRAM is a 32-bit single data rate part with 4 banks, 8,192 rows and 512 columns (64 MB), CAS
latency 2, burst length 1, run at 100 MHz. The controller refreshes every row once in 64 ms.


Host bridge protocol
--------------------

The bridge is a synchronous 245-style FIFO. Data moves on rising edges of usb_clkout. The design
reads a byte when usb_rxf_n is low by driving usb_oe_n low, then usb_rd_n low, and writes a byte
when usb_txe_n is low by driving usb_wr_n low with the byte on usb_data.

The host sends commands and every command has exactly one response, in order.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes from host
     - Response
   * - write
     - 0x57, address (2 bytes), data (4 bytes)
     - 0x57, status
   * - read
     - 0x52, address (2 bytes)
     - 0x52, status, data (4 bytes)

Addresses are byte addresses of 32-bit registers, big-endian on the wire, and so is data. A first
byte other than 0x57 or 0x52 is answered with 0x3F and status 0x03 and the byte is discarded.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - core stopped: a core register was accessed while the core clock was off, nothing was done, a
       read returns 0
   * - 0x02
     - no register at that address, a read returns 0
   * - 0x03
     - unknown command byte
   * - 0x04
     - refused: the domain behind the register is in reset or flushing, nothing was done

Lost host clock
~~~~~~~~~~~~~~~

The ctrl domain watches usb_clkout. A bit in the host domain toggles every 8 usb_clkout cycles and
is synchronized into ctrl, and 63 ctrl cycles (2.52 us) without a change count as a lost host
clock. A gap of 2.4 us or less between two usb_clkout edges is never a loss and only slows the
bridge, so the command in flight completes normally. A gap of 2.5 us or more is always a loss, and
the loss takes effect 2.5 to 2.8 us after the last edge. When the gap was only just long enough,
the loss can take effect up to 0.24 us (15 usb_clkout cycles) after the clock has returned. Once
usb_clkout runs again, it counts as back when the toggle has changed 16 times with no gap of 63
ctrl cycles, which takes 121 to 128 usb_clkout cycles (about 2.1 us).

When the clock is lost:

- HOST_STATUS bit 0 is set.
- The host domain reset is asserted at once. RD#, WR# and OE# go high and usb_data is released
  without a usb_clkout edge.
- The bridge drops what the register handshakes hold on the ctrl side, a request not yet taken
  and a response not yet sent.
- The host reset sequence runs (SOFT_RESET bit 5). A host sequence that is already running and has
  not finished its flush serves instead, and it ends although the bridge never acknowledges.

The host domain stays in reset until the clock is back and a host sequence has flushed since the
loss, which is about 2.3 us after the return when nothing else holds the sequencer. SOFT_RESET bit
5 reads 0 by the time the bridge answers again.

A command cut by the loss is lost and gets no response. Whether it was carried out depends on
where it was cut:

- A command cut while its bytes are read has done nothing, unless the clock returns before the loss
  takes effect, and then it may have been carried out.
- A command cut after its last byte was read and before its last response byte was written has
  been carried out, as its response would have shown, when usb_clkout rose at least twice more
  after the edge that read that byte and before it stopped. With fewer edges it has done nothing,
  unless the clock returns before the loss takes effect, and then either can happen. A read that
  was carried out has had its side effect (TRACE_DATA_HIGH advances TRACE_READ_ADDRESS).

Bytes of the command that were not read stay in the FIFO, and response bytes already written stay
in the host's receive direction. After the clock returns, the bridge reads no byte until usb_rxf_n
has been high on a usb_clkout edge, counting from the fourth edge after the return, or after the
loss when the loss takes effect later. Bytes left behind by a cut command are therefore never taken
for a new command. The host recovers as follows:

1. Purge both directions of the USB FIFO, no sooner than 0.4 us (24 usb_clkout cycles) after the
   clock returns, and send nothing for two usb_clkout cycles after the purge.
2. Read HOST_STATUS, which reads 1, and write 1 to it.
3. Resend every command that got no response. Where a write may have been done and writing it
   twice has an effect (JOB_START, ABORT, SOFT_RESET, TRACE_CONTROL, MDIO_COMMAND), first read back
   the register or the status that shows it.

A purge made earlier, or a command sent before the purge, can leave usb_rxf_n low on every edge
that counts. The bridge then reads nothing, the host's commands time out, and a second purge
recovers.

Registers
---------

Registers at 0x000 to 0x0FF are in the ctrl domain and always answer. Registers at 0x100 and above
are in the core domain and are reached through the control-to-core handshake bridge. The column MC
marks model-compared values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54555245
     - constant
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 core clock stop request
   * - 0x008
     - SOFT_RESET
     - RW
     - 0
     - writing 1 to a bit runs that domain's reset sequence, the bit reads 1 until it ends. Bit 0
       core, 1 sdram, 2 rx0, 3 rx1, 4 tx, 5 host. The ctrl domain has no bit, because it is reset
       only together with every other domain, by the button or a PLL lock loss
   * - 0x00C
     - CLOCK_STATUS
     - RO
     - 
     - bit 0 PLL A locked, 1 PLL B locked, 2 core clock running (the core gate is open, which
       includes a reset sequence that runs the core clock during a stop), 3 rx0 clock present, 4
       rx1 clock present, 5 port 0 link up, 6 port 1 link up
   * - 0x010
     - IDLE_TIMEOUT
     - RW
     - 500,000
     - bits 31-0 idle timeout in core cycles
   * - 0x014
     - ABORT
     - WO
     - 
     - bit 0 cut off port 0's open column, bit 1 port 1's. Answered done at once, also while the
       core clock is stopped
   * - 0x018
     - HOST_STATUS
     - RW1C
     - 0
     - bit 0 host clock lost, set when the watchdog counts usb_clkout as lost (Lost host clock),
       sticky, cleared by writing 1. A clock that has not run since the reset is not a loss
   * - 0x040
     - TRACE_CONTROL
     - RW
     - 0
     - every write is a command. Bit 31 arm (1 arms and restarts the capture, 0 stops it), bits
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
     - bits 3-0 match value and bits 19-16 match mask for payload bits 35-32
   * - 0x050
     - TRACE_STATUS
     - RO
     - 0
     - bit 0 armed, 1 triggered, 2 done, 3 wrapped, 4 command pending, 5 read refused (sticky), 6
       readable, bits 26-16 write pointer
   * - 0x054
     - TRACE_LOST
     - RO
     - 0
     - bits 15-0 records lost to the class priority since the arm, saturating
   * - 0x058
     - TRACE_READ_ADDRESS
     - RW
     - 0
     - bits 10-0 buffer word to read next, a write also clears read refused
   * - 0x05C
     - TRACE_DATA_LOW
     - RO
     - 0
     - bits 31-0 of the buffer word at TRACE_READ_ADDRESS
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
   * - 0x100
     - JOB_START
     - WO
     - 
     - bits 15-0 job number, bit 16 collation (0 binary, 1 ASCII case-insensitive, see the
       specification, Collation). A second start while one is pending is ignored with its
       collation and sets bit 31 of ERROR_FLAGS
   * - 0x104
     - JOB_STATUS
     - RO
     - 0
     - bits 15-0 job encoding or last encoded, 16 encode active, 17 start pending, 18 engine 0
       joining, 19 engine 1 joining, 20 a map clearing, bits 31-24 jobs completed (both joins
       sent), mod 256. After a core reset every map is cleared (8,192 core cycles) and bit 20
       reads 1, so a host waits for bit 20 to clear before its first JOB_START
   * - 0x108
     - ERROR_FLAGS
     - RW1C
     - 0
     - sticky, listed below
   * - 0x10C
     - CORRECTED_ERRORS
     - RO
     - 0
     - corrected single-bit errors, one per read of a corrected word from every SRAM but the trace buffer (whose own are in TRACE_ECC) and from the allocator's copies of its last two inserts, saturating (not MC)
   * - 0x110, 0x114
     - ROWS_COMMITTED_0, _1
     - RO
     - 0
     - rows committed per port, all jobs (MC)
   * - 0x118
     - CODES_ALLOCATED
     - RO
     - 0
     - codes in the current dictionary (MC)
   * - 0x11C
     - HEAP_WORDS_USED
     - RO
     - 0
     - bump pointer of the current dictionary (MC)
   * - 0x120, 0x124
     - PAIRS_0, _1
     - RO
     - 0
     - pairs sent per engine, all jobs (MC). A result frame's pairs are counted in the cycle in
       which the frame is complete in its transmit buffer
   * - 0x128, 0x12C
     - FRAMES_TAKEN_0, _1
     - RO
     - 0
     - column frames taken by the parser per port (MC)
   * - 0x130, 0x134
     - FRAMES_DROPPED_0, _1
     - RO
     - 0
     - column frames dropped for FCS, length, header, backwards, row limit, late or old job (MC)
   * - 0x138, 0x13C
     - PAUSE_SENT_0, _1
     - RO
     - 0
     - our PAUSE frames with nonzero quanta (not MC)
   * - 0x140
     - INJECT_SELECT
     - RW
     - 0
     - bits 2-0 memory (0 none, 1 bucket, 2 heap, 3 staging 0, 4 staging 1, 5 map of engine 0, 6
       map of engine 1), bits 30-16 word address, bit 31 armed (cleared when the fault is applied)
   * - 0x144, 0x148, 0x14C
     - INJECT_MASK_0, _1, _2
     - RW
     - 0
     - 72-bit XOR mask applied to the stored codeword (bits 31-0, 63-32, 71-64)

A read of a write-only register (ABORT, JOB_START) returns 0 with status done.

Like the other ctrl registers, the trace block at 0x040 to 0x07F answers with status done even
while the core clock is stopped or the core is in reset. Addresses in the block that are not listed
read 0 and ignore writes. The record layout, the event classes and the capture and read rules are given in the trace
capture note (Records, Capture, Reading the buffer).

An armed fault is applied to the next write of that word, with the mask held at that moment. A
map fault goes into the map that the next write of that code belongs to, which is the map of the
encoding job when the job has not written the code yet, and otherwise that of a later job. Rows
committed, codes, heap words, pairs and frames are compared after every case.

Drop and PAUSE events of the ports are counted on their own clocks in 32 bits and replayed in
the core domain, one per core cycle, so events that arrive while the core clock is stopped are
all counted after the restart, and their flags are set. The counters and the replay wrap modulo
2^32, so a flag is missed only if exactly a multiple of 2^32 events of one kind arrive in one stop.

ERROR_FLAGS bits, per port where two bits are given (port 0 first). Every flag is model-compared
except bits 30 and 31.

.. list-table::
   :header-rows: 1

   * - Bits
     - Flag
   * - 1-0
     - frame dropped, bad FCS
   * - 3-2
     - frame dropped, length error (below 64 or above 1,518 bytes with FCS)
   * - 5-4
     - frame dropped, header error
   * - 7-6
     - frame dropped, rows going backwards
   * - 9-8
     - row gap, rows marked absent
   * - 11-10
     - frame dropped, row limit
   * - 13-12
     - malformed frame
   * - 15-14
     - frame dropped, late frame or old job
   * - 17-16
     - cut off, newer job
   * - 19-18
     - cut off, lost RX clock
   * - 21-20
     - cut off, link down
   * - 23-22
     - cut off, idle timeout
   * - 25-24
     - cut off, host abort
   * - 26
     - dictionary sealed (heap full)
   * - 27
     - uncorrectable word in the dictionary, a staging ring or an RX FIFO, as the specification
       states under Uncorrectable words
   * - 28
     - too-long string
   * - 29
     - uncorrectable code map word
   * - 30
     - RX FIFO overflow drop on either port (not MC)
   * - 31
     - ignored job start, or a job abandoned by an sdram reset (not MC)


PHY management
--------------

Both PHYs share phy_mdc, phy_mdio and phy_reset_n. They are told apart by their PHY address, which
the board straps to 1 for port 0's PHY and 2 for port 1's (an assumption of the testbench, since
the design takes any address). The management master sits in the ctrl domain, so it keeps working
while the core clock is stopped or the core is in reset.

A write of MDIO_COMMAND starts one IEEE 802.3 clause 22 frame, made of 32 preamble ones, ST (01),
OP (10 read, 01 write), PHYAD, REGAD, TA and 16 data bits, followed by one more MDC cycle with MDIO
released. MDC is the ctrl clock divided by 12 (2.083 MHz, 240 ns high and 240 ns low) and stays
low between frames. MDIO changes only on the falling edge of MDC. On a read, the master releases
MDIO from the first TA bit, and each bit is taken from the level that MDIO had one ctrl cycle
before the rising edge of MDC. A frame takes 65 MDC cycles (31.2 us), and MDIO_STATUS bit 0 reads
1 from the write of MDIO_COMMAND until the frame has ended.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0C0
     - PHY_CONTROL
     - RW
     - 0
     - bit 0 PHY reset: while it is 1, phy_reset_n is low, and every pulse lasts at least 10.1 ms
   * - 0x0C4
     - MDIO_COMMAND
     - RW
     - 0
     - a write starts a frame unless one is running. Bits 15-0 data to write, bits 20-16 REGAD,
       bits 25-21 PHYAD, bit 26 read (1) or write (0). A read returns the last command that
       started a frame
   * - 0x0C8
     - MDIO_STATUS
     - RO
     - 0
     - bit 0 busy, bit 1 command dropped (a write of MDIO_COMMAND while busy, cleared by the next
       command that starts a frame), bit 2 no answer (cleared when a frame starts, set at the end
       of a read whose second TA bit was 1, so no PHY drove it, and always 0 after a write), bits
       31-16 data of the last read

phy_reset_n is driven from a flip-flop. It goes low at once when the ctrl domain is reset, which
happens only with every domain (button or PLL lock), and one ctrl cycle after PHY_CONTROL bit 0 is
written as 1. A counter on the ctrl clock then holds it low for 252,500 ctrl cycles (10.1 ms). The
pin goes high on the 252,501st ctrl edge after the ctrl reset ends or after the edge that lowered
it, or one ctrl cycle after PHY_CONTROL bit 0 is cleared, whichever is later. A PLL lock glitch of
a few nanoseconds, or PHY_CONTROL set and cleared by two writes in a row, therefore still gives the
PHYs the full pulse. The PHYs are assumed to need 10 ms, the usual minimum reset pulse of a
gigabit PHY, because the board does not fix the PHY part. The margin over it is derived in the I/O
timing note (PHY management). A PHY that needs a longer pulse is held through PHY_CONTROL for as
long as its data sheet asks, and the wait from the rising edge to the first frame is timed by the
host from the same data sheet.

A read of a PHY that is held in reset, or of an address with no PHY, returns 0xFFFF with bit 2 set,
because MDIO is then held high only by its pull-up.

The host follows every write of MDIO_COMMAND by reads of MDIO_STATUS until bit 0 is 0, and then
checks bits 1 and 2. Where a management frame meets a PHY reset or another command, the outcome is
given under Requests that meet.


Requests that meet
------------------

The tables below give the outcome wherever two requests can reach one address or resource. Where
the order is free, both outcomes are given and a testbench must accept either. Host accesses pass
the USB bridge and the register bus one at a time, so two host accesses never meet each other, and
a host request meets only what the design does by itself. The last column names the top-level case
that checks the outcome, or says that none does. Some outcomes are checked only by a unit
testbench, which is named in parentheses.

Dictionary
~~~~~~~~~~

Every string has the sequence number ``seq = 2 * row + port`` (specification, Data path), and the
allocator commits in seq order whatever order the lanes finish in.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
     - Case
   * - Both ports carry the same new string in the same row
     - port 0's string commits first and is inserted with the next code. Port 1's string is
       checked again at its commit, finds the new entry and gets the same code. CODES_ALLOCATED
       grows by one. The outcome is the same when port 1's frame arrives first
     - ``both_ports_new`` (port 1 first: only ``ord2_copy_fault``, which also holds a heap
       fault in the entry)
   * - The same new string on both ports in nearby rows (port 1 at row r, port 0 at row r + 1 or
       later, or the other way round)
     - the string with the lower seq is inserted, every later one gets its code, whichever lane
       finishes first
     - ``clustered``, ``ord3_hit_rewalk``, ``ord4_early_insert``, ``ord5_head_first``
   * - Two new strings of one bucket in one row, or in rows whose probes overlap
     - both are inserted in seq order with consecutive codes, and the later entry is linked at the
       head of the chain above the earlier one
     - ``ord1_head_bypass``, ``ord4_early_insert``, ``ord5_head_first``, ``collision_bucket``
   * - Two spellings of one new string on the two ports of one row, under the case-insensitive
       collation
     - port 0's spelling commits first, is inserted with the next code and stays in the heap.
       Port 1's row finds the entry at its commit, gets the same code and is a folded hit
       (trace class 6). The outcome is the same when port 1's frame arrives first
     - ``nocase_same_row`` (fails on the RTL, whose compares are still binary)
   * - Two spellings of one new string in nearby seqs, under the case-insensitive collation
     - the spelling with the lower seq is inserted, and every later spelling gets its code as a
       folded hit, whichever lane finishes first
     - ``nocase_lanes_meet`` (fails on the RTL, whose compares are still binary)
   * - Allocator write and lane read of one word in the same cycle
     - the write happens, the read is held back one cycle and sees the new word
     - ``ord6_hold_back``
   * - Two lanes read one bank in the same cycle
     - the order between them is free, and each response keeps the fixed latency from its
       acceptance. Nothing of it is seen at the ports
     - every case, not observable

Register writes during a job
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every writable register can be written while a job encodes or joins.

.. list-table::
   :header-rows: 1

   * - Register
     - Outcome
     - Case
   * - CONTROL bit 0 set
     - the core clock stops once no core register access is open, and the job resumes where it
       stood when the bit is cleared. Core register accesses meanwhile get status 0x01. The ports
       keep receiving and send PAUSE before their RX FIFOs overflow
     - ``core_stop``, ``core_stop_ignored``, ``trace_line_rate_stop``
   * - SOFT_RESET
     - the sequences run one at a time in bit order (core first). A bit written while its domain
       is waiting is merged into that wait, and a bit written while its own sequence runs starts
       one more sequence after it. What each reset does to a job is in the specification (Resets)
     - ``reset_core``, ``reset_sdram``, ``reset_rx0``, ``reset_rx1``, ``reset_rx0_mid_frame``,
       ``reset_rx1_mid_frame``, ``reset_tx``, ``reset_host``
   * - IDLE_TIMEOUT
     - a running idle count keeps its value, and the new timeout is loaded at the next restart of
       that port's timer
     - ``idle_timeout_mid_job``
   * - ABORT, port with an open column
     - the column is cut off after the complete frames that were in the RX FIFO when the write
       was taken, also while the core clock is stopped. Two writes with no frame arriving between
       them give one cut-off. When a frame of a newer job arrives between them, the second cuts
       off the column that this frame opens, once its job starts
     - ``abort_idle``
   * - ABORT, port without an open column
     - held behind the frames waiting, with every abort, link drop and clock loss already held
       (specification, Held cut-offs). It cuts the column that is open at its point once that
       column's job has started. That is the port's next column if it has opened ahead of its job
       (a frame of a newer job waits in the parser), or the column that a
       frame ahead of the abort in the RX FIFO opens. Otherwise the abort is dropped once the
       frames ahead of it have been checked
     - ``abort_no_column`` (column ended, no job, after a core reset, each dropped),
       ``cut_before_begin`` (a
       frame of a newer job waits), ``three_cuts_held``, and the parser unit testbench (three and
       129 cut-offs held at once)
   * - JOB_START
     - queued, one start deep, with its collation. A start written while another is pending is
       ignored with its collation and sets bit 31 of ERROR_FLAGS, and the pending start keeps its
       own collation. The running job keeps the collation it started with
     - ``back_to_back``, ``job_numbers``, ``ignored_start`` (the ignored start). With the
       collation: ``nocase_back_to_back`` and the job control unit testbench
   * - ERROR_FLAGS
     - each bit written as 1 is cleared, and a flag raised in the same core cycle stays set
     - ``clear_flags_mid_job`` (a flag raised in the cycle of the write: job control unit
       testbench)
   * - INJECT_SELECT
     - replaces an armed fault that has not been applied yet. The new fault applies to the next
       write of its word after the write has reached the core, in whichever job makes it
     - ``inject_mid_job``
   * - INJECT_MASK_0 to _2
     - the mask is read when the fault is applied, so a mask written while a fault is armed
       changes that fault
     - ``inject_mid_job``
   * - TRACE_CONTROL
     - a command, taken by the core about one round trip of the settings crossing later. The
       core acts on the last command written, and a command written while another is pending may
       act briefly before it
     - ``trace_triggers``, ``trace_line_rate_stop``
   * - TRACE_MATCH_VALUE, _MASK, _HIGH
     - kept in the ctrl domain. A running capture keeps the match it was armed with, and the
       values take effect at the next arm
     - none
   * - TRACE_READ_ADDRESS
     - takes effect at once, and clears read refused
     - ``trace_line_rate_stop``
   * - PHY_CONTROL, MDIO_COMMAND
     - see PHY management below
     -
   * - Any read-only register
     - the write is answered with status done and changes nothing
     - none

Register writes and a job start in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job starts when its pending start is taken, in the core cycle in which JOB_STATUS bit 17 falls
and bit 16 rises. The host cannot aim a write at that cycle, so the outcomes below are those of a
write that lands in it.

.. list-table::
   :header-rows: 1

   * - Write
     - Outcome
     - Case
   * - JOB_START
     - becomes the new pending start with its collation and is not ignored, because the old one
       leaves the queue in the same cycle. The starting job takes the collation of its own write
     - none, job control unit testbench
   * - ERROR_FLAGS
     - a flag raised in that cycle stays set
     - none
   * - INJECT_SELECT for a map
     - the fault goes into the starting job's map if that job has not yet written the code
     - none
   * - ABORT
     - taken as an abort without an open column (above), because the new column opens in the
       same cycle, so it is dropped unless the column had opened ahead of its job
     - none
   * - CONTROL bit 0
     - order free. The start happens in the last core cycle before the stop or in the first after
       the restart
     - none
   * - SOFT_RESET bit 0 (core)
     - the job is abandoned whether or not it has started, and a pending start is lost with it and
       with its collation. The host writes JOB_START again after the reset, with bit 16 for the
       collation it wants
     - ``reset_core``, and ``nocase_reset_pending`` with a start pending

Host accesses and soft resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every soft reset refuses its sides before the reset and releases them after the flush
(specification, Resets). An access is never half taken: it is served, or it is refused with status
0x04 and nothing done, and a refused access can be repeated once SOFT_RESET reads 0. The one
exception is a command cut by a lost host clock, which gets no response (Host bridge protocol, Lost
host clock).

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Outcome for a host read or write
     - Case
   * - core
     - registers below 0x100 answer with status done throughout, the trace and MDIO registers
       included. A core register access already open when the sequence starts completes first,
       because the sequence waits for it. Later core register accesses get status 0x04 and read 0
       until refuse is released, and 0x01 instead while CONTROL bit 0 is set. After the release
       every core register reads its reset value, and JOB_STATUS bit 20 reads 1 while the maps
       clear
     - ``reset_core``, ``core_reset_clock_lost`` (first access after the reset: done or refused)
   * - sdram
     - every register answers with status done. ERROR_FLAGS bit 31 is set if a job was abandoned
     - ``reset_sdram``
   * - core or sdram, with the core clock stopped (CONTROL bit 0 set)
     - the sequence runs the core clock from its start and stops it again at its end, so
       CLOCK_STATUS bit 2 reads 1 while the sequence runs and 0 again from one ctrl cycle after
       the SOFT_RESET bit reads 0. Core register accesses answer 0x01 throughout, and a trace
       read meanwhile follows the rules for a running core clock (Trace readout and capture). The
       flush after a returning RX clock runs the core clock in the same way
     - ``core_reset_while_stopped``, ``sdram_reset_while_stopped``, reset sequencer unit
       testbench
   * - rx0, rx1
     - every register answers with status done
     - ``reset_rx0``, ``reset_rx1``
   * - tx
     - every register answers with status done
     - ``reset_tx``
   * - host
     - the response to the SOFT_RESET write is sent before the reset. A command whose first byte
       has been read when the bridge refuses is read to its end and answered, with status 0x04 and
       nothing done if the register bus refuses by then, so the outcome is done or refused. Bytes
       of later commands stay in the USB FIFO, because the bridge drives no RD# while it refuses,
       and are read and answered after refuse is released. The sequence waits for the last byte of
       a command that has begun, unless the host clock is lost
     - ``reset_host``
   * - host, with usb_clkout stopped while a command's bytes are read, while its access runs, or
       while its response is written
     - the sequence ends, whether the host wrote SOFT_RESET bit 5 or the loss started it. The cut
       command gets no response, and the outcome is as given under Lost host clock. Every later
       reset sequence runs without waiting for the clock. After the return and a purge 0.4 us or
       more after it, the first command is answered in step and with status done, HOST_STATUS reads
       1, and SOFT_RESET bit 5 reads 0
     - none (host and reset sequencer unit testbenches)
   * - host clock lost while another domain's reset sequence runs
     - that sequence ends first, and the host sequence follows it
     - none (reset sequencer unit testbench)
   * - host clock lost while the register bus waits for a core register
     - the access completes in the core and its response is dropped, so a write is done and gets no
       response
     - none (host unit testbench)

Trace readout and capture
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
     - Case
   * - TRACE_DATA_LOW read while a capture may write the buffer (armed, or a command pending, with
       the core clock running)
     - the buffer is not read, the access returns 0 with status done, TRACE_DATA_HIGH and
       TRACE_ECC read 0, and read refused is set until the next write of TRACE_READ_ADDRESS
     - ``trace_line_rate_stop``
   * - TRACE_DATA_LOW read with the core clock stopped, armed or not
     - served, because nothing can write the buffer. The stop counts one ctrl cycle after the gate
       closes, and a restart ends it at once
     - ``trace_line_rate_stop``, every trace case
   * - TRACE_DATA_LOW read with the core clock running, disarmed and no command pending
     - served
     - none
   * - TRACE_CONTROL written while the core clock is stopped for a readout
     - pending until the restart, and the buffer stays readable until then
     - none (trace unit testbench)
   * - Core reset during a capture
     - the capture stops and its arm is not replayed, and the buffer keeps its contents.
       TRACE_DATA_LOW reads are refused with the core clock running until TRACE_STATUS bit 4
       (command pending) has cleared after the reset
     - none (trace unit testbench)
   * - TRACE_CONTROL written during a core reset sequence
     - dropped, or near the end of the sequence taken. The order is free, and TRACE_STATUS bit 0
       shows which once bit 4 has cleared
     - none (trace unit testbench)
   * - ctrl reset during a capture
     - the capture stops and the buffer is kept
     - none (trace unit testbench)

PHY management
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
     - Case
   * - MDIO_COMMAND written while a frame runs, up to and including its last ctrl cycle
     - the write is dropped, MDIO_COMMAND keeps the running command, MDIO_STATUS bit 1 is set, and
       the running frame is not changed
     - none (MDIO unit testbench)
   * - PHY_CONTROL bit 0 set while a frame runs
     - phy_reset_n goes low one ctrl cycle after the write and the frame runs to its end. A PHY
       taken into reset lets go of MDIO and ignores the rest of the frame, and the master takes
       every later bit from the pull-up. A read whose second TA bit is taken after the pin falls
       therefore returns 0xFFFF with MDIO_STATUS bit 2 set. When the pin falls later in a read,
       the data bits taken before it are the PHY's and the rest read 1, with bit 2 clear
     - ``phy_reset_mid_frame`` (in the preamble), ``phy_reset_mid_read_data`` (after six data
       bits)
   * - PHY_CONTROL bit 0 cleared less than 10.1 ms after it was set
     - phy_reset_n stays low until the 252,501st ctrl edge after the edge that lowered it
     - none (MDIO unit testbench)
   * - MDIO_COMMAND written while phy_reset_n is low
     - the frame runs, and a read returns 0xFFFF with bit 2 set
     - ``phy_reset_mid_frame``
   * - PHY_CONTROL bit 0 set while a job runs
     - nothing else in the design sees the PHY reset, so the ports carry on. Result frames sent
       while phy_reset_n is low are lost with no flag and no count. The PHY reset drops both links,
       which cuts off open columns as any link drop does. The host therefore sets the bit only
       between jobs, once JOB_STATUS shows no job active and every started job completed, and after
       the time that the last two result frames of each port take to leave the transmit buffers,
       since no register shows them
     - none, the testbench's link partners do not follow phy_reset_n
   * - Core clock stop or core reset during a frame
     - no effect, the master runs on the ctrl clock
     - ``mdio_management`` (core clock stopped)
   * - ctrl reset (button or PLL lock) during a frame
     - MDC goes low, MDIO is released and phy_reset_n goes low at once for at least 10.1 ms, so
       the part of a write already sent is lost together with the PHY's own state
     - none (MDIO unit testbench)

DMA and the SDRAM reset
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
     - Case
   * - Code words written by an encoding job during an sdram reset
     - commits stop while the write channel refuses, the words queued and not yet in the SDRAM
       are discarded by the flush, and the encode resumes after the release. The job is abandoned
       as the specification gives (Resets)
     - ``reset_sdram``
   * - A join's column read during an sdram reset
     - the join is aborted, a read request still in the crossing is dropped by the flush, and no
       result frame of that job is sent after the reset. Frames already complete in the transmit
       buffer are sent and counted in PAIRS. The frame being assembled is discarded, and its pairs
       are not counted
     - ``sdram_reset_join``, job control and join engine unit testbenches
   * - A DMA request in the first cycle after the sdram reset ends
     - held until refuse is released. The controller closes every row with PALL and runs two REF
       and MRS without the 200 us power-up wait, and is ready within about 0.4 us of the reset
       release. Requests wait in their queues until then
     - ``reset_sdram_first_cycle``

Other meetings
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
     - Case
   * - Core stop during a register handshake
     - the handshake completes first, then the gate closes, and later core accesses get the
       core-stopped status
     - ``core_stop``
   * - Host abort and end-of-column frame of the same port
     - whichever the parser reaches first decides, the other is ignored, and the model takes the
       cut-off point as an input
     - ``abort_idle``
   * - Host abort, link drop or clock loss while the core clock is stopped
     - the cut-off keeps its point in the frame stream, and frames that arrive later in the stop
       are behind it. After the restart the events of the stop are taken before any frame and
       before any job start. Several of one port at one point count once, the first of them
       (specification, Held cut-offs)
     - the cut-off event and parser unit testbenches
   * - Core clock stop while a port's idle timer runs
     - the timer restarts after the stop, so the idle cut-off comes no sooner than IDLE_TIMEOUT
       core cycles after the core clock runs again
     - the parser unit testbench
   * - Host abort, link drop or clock loss in the core cycle in which the port's column would be
       cut off by its idle timeout
     - the new cut-off is held as usual and the column is cut one cycle later, with the flag of
       the new cut-off and not the idle-timeout flag
     - none
   * - Three or more aborts, link drops or clock losses of one port waiting behind frames in its
       RX FIFO
     - each is decided in the order it arrived, once the frames ahead of it have been checked. One
       that arrived after the column had opened cuts it, and the first such one counts, so a cut
       behind two that come to nothing still cuts its column (specification, Column end and
       cut-off)
     - ``three_cuts_held``
