tureen-proto bring-up
=====================

The prototype comes up by itself from the 25 MHz oscillator. Both PLLs lock, every domain leaves
reset together, the PHYs are held in reset for 10.1 ms, the SDRAM controller runs its power-up
sequence and the code maps clear. From then on the host works only through the registers of the
interface note (Registers), over the USB FIFO bridge. This note gives the order of the first steps
on a new board. Register names and bits are those of the interface note, and every write and read
below is one host command of the bridge protocol.


Power-on
--------

The design asks nothing of the order of the supply rails. Their order and ramp are set by the
device and PHY data sheets, which the board does not fix here. After configuration the design goes
through these steps with no host action:

1. PLL A locks to the oscillator and gives tx, tx90, core and ctrl, and PLL B gives sdram.
2. While the button is pressed or either PLL is unlocked, every domain is held in reset. Once both
   have locked and the button is released, each domain leaves reset on its own clock.
3. phy_reset_n stays low until the 252,501st ctrl edge after the ctrl reset ends (10.1 ms).
4. The SDRAM controller waits 200 us and initializes the SDRAM.
5. The core clears both code maps of each engine in 8,192 core cycles, while JOB_STATUS bit 20
   reads 1.

A PLL losing lock repeats the whole sequence, PHY reset included. The button repeats it too, except
at step 4 once the SDRAM has been initialized since PLL lock. The SDRAM controller then closes the
open rows and goes on refreshing while the button is held, and after the release it initializes
the SDRAM again without the 200 us wait.


PLL lock and the first access
-----------------------------

led[0] is driven high while both PLLs are locked, and all four LEDs are low while any domain is
held in reset by the button or a PLL. The host bridge answers only with both PLLs locked, because
the ctrl and host domains are in reset otherwise. CLOCK_STATUS bits 0 and 1 therefore read 1
whenever the read is answered, and a board with no answer and led[0] low has a PLL or oscillator
fault.

We check the link to the host first:

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expected
   * - 1
     - read ID (0x000)
     - status 0x00, data 0x54555245
   * - 2
     - read CLOCK_STATUS (0x00C)
     - bits 0-2 set (both PLLs locked, core clock running)
   * - 3
     - read SOFT_RESET (0x008)
     - 0, no reset sequence running

A response with status 0x03 means that the host sent a command byte other than 0x57 or 0x52, and
the bridge then expects the next command.


PHY reset and management
------------------------

The PHYs share phy_reset_n, MDC and MDIO and are told apart by their strapped addresses (1 for
port 0 and 2 for port 1 on the testbench). After the 10.1 ms power-on pulse the host waits the
PHY's own time from reset to its first management frame, from its data sheet, before the first
command. Every management frame is one write of MDIO_COMMAND (0x0C4) followed by reads of
MDIO_STATUS (0x0C8) until bit 0 is 0. A frame takes 31.2 us.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expected
   * - Read PHY 1 register 2 (ID)
     - write 0x04220000 to MDIO_COMMAND (bit 26 read, PHYAD 1 in bits 25-21, REGAD 2 in bits
       20-16), then read MDIO_STATUS
     - bits 1 and 2 clear, bits 31-16 the PHY's ID
   * - Read PHY 2 register 2
     - write 0x04420000 to MDIO_COMMAND, then read MDIO_STATUS
     - as above for port 1's PHY
   * - Write a PHY register, for example register 4 of PHY 2 with 0x01E1
     - write 0x004401E1 to MDIO_COMMAND, then read MDIO_STATUS
     - bits 0 and 1 clear
   * - Check both links
     - read CLOCK_STATUS
     - bits 3 and 4 set (RX clocks present), bits 5 and 6 set (link up in the in-band status)

MDIO_STATUS bit 2 after a read means that no PHY drove the turnaround, so the data read 0xFFFF.
The usual causes are a wrong address, a PHY still in reset, or a missing pull-up on MDIO. Bit 1
means that MDIO_COMMAND was written while a frame ran, and that command was dropped.

Each PHY must add the RGMII receive clock delay itself and must not add one on transmit, because the
design forwards TXC from the 90-degree clock (interface note, Ports). The registers that set these
delays are PHY specific and are written through MDIO_COMMAND as above.

To reset the PHYs again, the host writes 1 and then 0 to PHY_CONTROL (0x0C0). The pin stays low for
at least 10.1 ms whatever the time between the two writes, and longer while the bit is held at 1.
This is done only between jobs, because the PHY reset drops both links (interface note, Requests
that meet).


A first job
-----------

A job takes one column from each port, gives every string a code, joins the two code columns and
sends the row pairs back on both ports. With both links up:

1. Read JOB_STATUS (0x104) until bit 20 reads 0, so the code maps are clear.
2. Optionally write IDLE_TIMEOUT (0x010). The default of 500,000 core cycles is 10 ms.
3. Write the job number to JOB_START (0x100), for example 1. JOB_STATUS then reads the job number
   in bits 15-0 and bit 16 set.
4. Each link partner sends its column as column frames (EtherType 0x88B5, the job number, column 0
   on port 0 and 1 on port 1, strings with 2-byte lengths), and the last frame of each column has
   the end-of-column flag. The formats are in the specification (Frame formats).
5. ROWS_COMMITTED_0 and _1 (0x110, 0x114) count the rows as they are given codes, and
   CODES_ALLOCATED (0x118) counts the distinct strings.
6. Once both columns have ended, bit 16 clears and bits 18 and 19 show both engines joining. Each
   engine sends result frames on its own port (EtherType 0x88B6, source 02:00:54:52:00:0e for
   engine e), up to 70 (probe row, build row) pairs a frame, and the last frame of each join has
   flag bit 0 set. A join with no pairs still sends that last frame.
7. Bits 31-24 of JOB_STATUS count the job as completed once both joins have sent their last frame.
   PAIRS_0 and _1 (0x120, 0x124) give the pairs sent.

On transmit a partner may also see our PAUSE frames (EtherType 0x8808), sent when an RX FIFO fills.
PAUSE_SENT_0 and _1 count them. The next JOB_START can be written while a job encodes. It waits as
the pending start (JOB_STATUS bit 17) until the job has finished encoding and its maps are clear. A
start written while another is pending is ignored and sets ERROR_FLAGS bit 31.


Trace readout
-------------

The trace capture records core events into a 2,048-word buffer. The record layout and the event
classes are in the trace capture note (Records).

1. Write TRACE_MATCH_VALUE, TRACE_MATCH_MASK and TRACE_MATCH_HIGH (0x044 to 0x04C) if a trigger
   needs a match.
2. Write TRACE_CONTROL (0x040) with bit 31 set, the record classes in bits 30-24, the trigger
   classes in bits 22-16 and the post-trigger count in bits 10-0. Read TRACE_STATUS (0x050) until
   bit 4 (command pending) is clear and bit 0 (armed) is set.
3. Run the job.
4. Stop the core clock with CONTROL (0x004) bit 0 set and read CLOCK_STATUS until bit 2 is clear,
   or stop the capture with TRACE_CONTROL bit 31 clear and wait for TRACE_STATUS bit 4 to clear.
   TRACE_STATUS bit 6 (readable) must then read 1.
5. Write the first word to read to TRACE_READ_ADDRESS (0x058). Without wrap (TRACE_STATUS bit 3
   clear) the records are words 0 up to the write pointer (bits 26-16), and with wrap all 2,048
   words hold records, the oldest at the write pointer.
6. For every record, read TRACE_DATA_LOW (0x05C), then TRACE_DATA_HIGH (0x060), which moves to the
   next word, and TRACE_ECC (0x064) where the ECC status is wanted.
7. Read TRACE_STATUS once more. Bit 5 set means that a read was refused and returned 0, so the block
   is read again after writing TRACE_READ_ADDRESS, which clears the bit.
8. Clear CONTROL bit 0 to restart the core clock.

While the core clock is stopped the ports go on receiving and send PAUSE before their RX FIFOs
overflow. A partner that ignores PAUSE loses whole frames, which FRAMES_DROPPED does not count and
ERROR_FLAGS bit 30 flags.


Error flags
-----------

ERROR_FLAGS (0x108) holds sticky flags, and led[3] is high while any of them is set. A flag is
cleared by writing 1 to its bit, and a flag raised again in the same cycle stays set. Where two bits
are given, the lower one is port 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning on the bench
     - What to look at
   * - 1-0, 3-2
     - a frame was dropped for a bad FCS or a length outside 64 to 1,518 bytes
     - the partner, the RGMII timing and the PHY's receive delay
   * - 5-4
     - a column frame had a bad header (EtherType, type, column or a reserved bit)
     - the partner's frame format and column number
   * - 7-6, 9-8
     - rows went backwards (frame dropped), or rows were skipped and marked absent
     - the partner's first-row fields
   * - 11-10, 13-12
     - a frame passed the row limit, or its strings ran past its end
     - the partner's frames
   * - 15-14
     - a frame of an ended column or an older job was dropped
     - the job numbers the partner sends
   * - 17-16
     - a column was cut off by a frame of a newer job
     - the end-of-column flag of the partner's last frame
   * - 19-18, 21-20
     - a column was cut off by a lost RX clock or a link drop
     - the PHY, its link and CLOCK_STATUS bits 3 to 6
   * - 23-22, 25-24
     - a column was cut off by the idle timeout or by an ABORT write
     - gaps in the partner's stream against IDLE_TIMEOUT
   * - 26
     - the dictionary is sealed, the heap is full
     - the strings of the job, which took more than the heap
   * - 27, 29
     - an uncorrectable ECC word in the dictionary, a staging ring, an RX FIFO or a code map
     - CORRECTED_ERRORS, and whether a fault was armed through INJECT_SELECT
   * - 28
     - a string of more than 512 bytes was skipped
     - the partner's strings
   * - 30
     - an RX FIFO dropped a whole frame for lack of room
     - whether the partner honors PAUSE, and core clock stops
   * - 31
     - a job start was ignored, or a job was abandoned by an sdram reset
     - the host's JOB_START sequence and SOFT_RESET writes

The host responses have their own status (interface note, Host bridge protocol). 0x01 means that a
core register was accessed with the core clock stopped, 0x02 that no register is at the address,
and 0x04 that a reset sequence refused the access, which is repeated once SOFT_RESET reads 0.
MDIO_STATUS bits 1 and 2 and TRACE_STATUS bit 5 are described above.
