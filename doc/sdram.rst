SDRAM controller and DMA channels
=================================

The code columns are staged in a 32-bit SDR SDRAM of 4 banks, 8,192 rows and 512 columns, run at
100 MHz with CAS latency 2 and burst length 1. ``sdram_subsystem`` holds the controller
(``sdram_controller``), the write DMA channel (``dma_write``) and one read DMA channel per join
engine (``dma_read``). The controller and the SDRAM side of every channel run on the sdram clock,
and the channels cross to the core clock through Gray-coded FIFOs and a handshake.

A word address *A* of 24 bits maps onto the part as column ``A[8:0]``, bank ``A[10:9]`` and row
``A[23:11]``. A column region of 2^21 words therefore covers 1,024 rows, and the four regions start
in bank 0 at rows 0, 1,024, 2,048 and 3,072.


Operation
---------

The controller serves four clients. Clients 0 and 1 are the two write queues and clients 2 and 3
are the read channels of engines 0 and 1. A client is served in batches of up to 32 words, and a
batch never mixes clients. The arbiter picks the next batch round robin, first among the urgent
clients and then among all clients with work.

- A write queue is urgent when it holds 32 words or its oldest word has waited 2,047 cycles.
- A read channel is urgent when its return buffer has room for 32 words or for all the words it
  still has to read.

Every bank keeps its row open until a request needs another row in that bank or a refresh is due.
The request at the head of the controller issues ACT, PRE, READ or WRITE as its row state and the
bank timers allow, one command per cycle. Two more requests of the same batch wait behind it, so
a batch of row hits runs at one word per cycle.

The write channel keeps one queue per region parity (address bit 21). Commits alternate between
the two columns of a job, and both columns sit in the same bank at rows 1,024 apart, so a single
queue would change rows on every word. With two queues each column is written in batches.

``dma_write_idle`` is high when both queues are empty as seen from the core side. A word leaves its
queue only when the controller takes it as its next request, and a request is always completed
before the controller starts another batch, so every word of an idle channel has been written
before any later read is issued.

A read channel takes a request (address, count) through a four-phase handshake, generates the
addresses and returns the words in order through a 64-word buffer. A read is issued only when the
buffer has a free slot reserved for its word, so a response is never refused.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Clock
     - Meaning
   * - dma_write_valid, dma_write_ready, dma_write_address, dma_write_data
     - 1, 1, 24, 32
     - core
     - code word to SDRAM
   * - dma_write_idle
     - 1
     - core
     - every accepted word has been taken by the controller
   * - read_request_valid, read_request_ready, read_request_address, read_request_count
     - 2, 2, 2 x 24, 2 x 22
     - core
     - one request per engine
   * - read_data_valid, read_data_ready, read_data
     - 2, 2, 2 x 32
     - core
     - words in address order
   * - core_refuse, core_clear, sdram_refuse, sdram_clear
     - 1 each
     - own side
     - bridge control from the reset sequence
   * - sdram_ready
     - 1
     - sdram
     - initialisation has finished
   * - sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
       sdram_dqm, sdram_dq
     - 1, 1, 1, 1, 1, 1, 2, 13, 4, 32
     - sdram
     - SDRAM pins

The DMA addresses are 24 bits wide because four regions of 2^21 words need 23 bits.


Timing of the part
------------------

The figures are those of a common -7 speed grade SDR SDRAM. Each is rounded up to whole cycles of
10 ns.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Minimum
     - Cycles
   * - tRCD, ACT to READ or WRITE
     - 15 ns
     - 2
   * - tRP, PRE to ACT
     - 15 ns
     - 2
   * - tRAS, ACT to PRE
     - 42 ns (at most 100 us)
     - 5
   * - tRC, ACT to ACT in one bank
     - 60 ns
     - 6
   * - tRRD, ACT to ACT in two banks
     - 14 ns
     - 2
   * - tWR, last write data to PRE
     - 14 ns
     - 2
   * - tRFC, REF to any command
     - 66 ns
     - 7
   * - tMRD, MRS to any command
     - 2 cycles
     - 2
   * - tAC at CL2, clock to read data
     - 5.4 ns (maximum)
     -
   * - tOH, read data hold after clock
     - 2.7 ns
     -
   * - tIS and tIH, input setup and hold
     - 1.5 ns and 0.8 ns
     -

After a READ the data pins are left alone for four cycles before a WRITE drives them, so the read
word is off the bus first.

Initialisation after power-up waits 200 us (parameter ``INIT_CYCLES``, 20,000 cycles) with the
command pins inhibited, then issues PALL, two REF and MRS with 0x020 (CL2, sequential, BL1). The
four-state testbench shortens the wait to 50 cycles. The unit testbench keeps the full wait.

A refresh falls due every 780 cycles (7.80 us), so the 8,192 rows are refreshed in 63.9 ms. A due
refresh waits for the current batch, closes every open row with PALL and issues REF.

Only PLL lock resets the controller (``reset_n_sdram_power``, a ``reset_sync`` on the sdram clock
in ``clock_reset``). The sdram domain reset of the button and of an sdram soft reset reaches it
through a two-flop synchronizer, and the sdram clock runs throughout. While that reset is asserted
the controller:

- takes no client request and drops the requests it holds;
- lets the command already issued run out its tRAS, tWR and tRP, so no command is cut;
- closes every open row with PALL, within about 100 ns of the reset's assertion;
- issues REF whenever one falls due, for as long as the reset is held, with CKE high.

After the release it waits 10 cycles and runs PALL, two REF and MRS without the 200 us wait. It is
ready about 340 ns after the release. This needs the first initialisation since PLL lock to have
completed, which a flag on ``reset_n_sdram_power`` records. A reset before that point restarts the
full 200 us wait, with no row open.

A PLL lock loss resets the controller at once, with CKE low and the command pins inhibited,
because its clock can no longer be trusted. PLL B can stop the SDRAM clock itself. A second flag
records that a full 200 us wait has ended since configuration, which sets it to 0 and no reset
clears. When lock returns with that flag set, the controller issues PALL once CKE has been high for
two cycles, and then runs the full 200 us initialisation. The first initialisation after
configuration issues no command inside its wait. The flag is set at the end of the wait and not
from ``ready``, because a flop state that no reset has reached yet must not set it.

A row is therefore never open for long:

- A batch lasts well under 100 cycles, and a refresh closes every row within 7.8 us plus one batch.
- A button press or soft reset closes every row within about 100 ns, whatever its length, and the
  refresh keeps its interval through it.
- A PLL lock loss leaves a row open, with no refresh, until lock returns and PALL goes out within
  about 100 ns. A loss longer than about 100 us therefore exceeds tRAS, and one longer than the
  refresh limit may lose the SDRAM contents. The contents are not needed after such a loss,
  because it resets every domain.


Clock and I/O timing
--------------------

Every command, address and write data pin is driven from a register in its I/O cell, and every DQ
pin is sampled by a register in its I/O cell (``syn_useioff``). Each DQ pad has its own tristate
register, instantiated through a ``BB`` pad so that the register drives the tristate input with no
inverter between. A command is first registered in the fabric and then in the I/O cell, which
gives the route to the pads a whole cycle.

``sdram_clk`` leaves through an ``ODDRX1F`` with D0 = 0 and D1 = 1. It is the sdram clock
inverted, so the SDRAM samples commands and write data half a cycle after the I/O registers
launch them, in the middle of their window. Read data is captured three cycles after the READ
leaves its I/O register.

The budget below rests on assumed figures, marked A, that must be replaced by the part's data
sheet and the board's trace lengths before release.

- A1: clock to pin of an I/O output register, and of the ``ODDRX1F`` clock output, 4.0 ns, with
  0.5 ns of skew between pins.
- A2: board trace, 0.5 ns each way, matched between clock and data.
- A3: setup 0.5 ns and hold 1.0 ns of the DQ input register against the internal clock.

Command and write data at the SDRAM, launched at 0 ns:

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - data valid at the SDRAM from
     - 4.0 + 0.5 + 0.5 skew = 5.0 ns
   * - SDRAM clock edge
     - 5.0 + 4.0 + 0.5 = 9.5 ns
   * - next data change at the SDRAM
     - 10.0 + 4.0 + 0.5 - 0.5 skew = 14.0 ns
   * - setup margin against tIS 1.5 ns
     - 9.5 - 5.0 - 1.5 = 3.0 ns
   * - hold margin against tIH 0.8 ns
     - 14.0 - 9.5 - 0.8 = 3.7 ns

Read data, with the READ sampled by the SDRAM at 9.5 ns and captured at the internal edge at
30 ns:

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - data valid at the FPGA pin from
     - 19.5 + 5.4 + 0.5 = 25.4 ns
   * - data held at the FPGA pin until
     - 29.5 + 2.7 + 0.5 = 32.7 ns
   * - setup margin against A3
     - 30.0 - 25.4 - 0.5 = 4.1 ns
   * - hold margin against A3
     - 32.7 - 30.0 - 1.0 = 1.7 ns

In simulation the forwarded clock is delayed by the 4 ns of A1 (the ``ifndef SYNTHESIS`` delay in
``sdram_subsystem``). Without it a zero-delay testbench would put the read data window around the
falling edge at 25 ns, half a cycle before the capture edge.


Bandwidth
---------

The specification (Budgets, SDRAM) asks for 37 MB/s of writes and up to 113 MB/s of reads at the
same time, 9.3 and 28.3 million words a second against 100 million command slots.

- A batch that must change rows costs at most PRE, tRP, ACT and tRCD with tRAS, about 9 cycles,
  and the arbiter adds one. Full batches of 32 words therefore run at 32 / 42 = 76% or better.
- A refresh takes PALL, tRP, REF and tRFC, about 10 cycles in 780 (1.3%).
- Write batches are short while the columns trickle in, but a write queue becomes urgent only at
  32 words or after 2,047 cycles, so short write batches go out only while no client is urgent.

The unit testbench writes both columns of a job at 40 MB/s, alternating words, while both read
channels stream their probe columns from the same banks at other rows, which is the worst case
for row changes.


Resets and bridges
------------------

Every bridge side has a refuse and a clear input.

.. list-table::
   :header-rows: 1

   * - Input
     - Effect
   * - core_refuse
     - no write is accepted, no read request is accepted, no read word is offered
   * - core_clear
     - the core-side pointers of the write queues and the return buffers go to zero
   * - sdram_refuse
     - no client offers a request to the controller, a read request waits in the handshake
   * - sdram_clear
     - the SDRAM-side pointers go to zero, the read channels drop their remaining words and
       their reservations, and a request waiting in the handshake is taken and dropped

A read that the controller has already issued returns within seven cycles, so it lands before the
refuse phase of the reset sequence ends. An sdram reset closes the rows, refreshes while it is held
and initialises again without the 200 us wait, as described under Timing of the part.


Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/sdram/run.sh``
     - 38 passed, 0 failed, no protocol or timing violation in the model, including tRAS max
       (100 us) and a REF at least every 9 us after initialisation
   * - Soft reset with rows open, button reset right after an ACT
     - rows closed inside the reset, ready 338 ns after the release in both
   * - Button held 400 us with rows open
     - rows closed 58 ns after the reset is asserted, a REF every 7.8 us through the press, ready
       338 ns after the release
   * - PLL lock lost for 12 us with a row open
     - PALL 47 ns after the reset is released, then the full initialisation
   * - Bandwidth, 100 us window
     - reads 277.8 MB/s on two channels while writes run at 40.0 MB/s with no write stall
   * - Refresh
     - at least one REF per 7.8125 us since the mode register load, longest gap under 9 us
   * - ``sdram_controller`` out of context at 133 MHz
     - 138.1 MHz, 571 LUTs, 507 flip-flops, no block RAM
   * - ``dma_write`` out of context at 133 MHz
     - 137.7 MHz core side, 203.6 MHz sdram side, 1,358 LUTs (112 RAM cells), 134 flip-flops
   * - ``dma_read`` out of context at 133 MHz
     - 265.3 MHz core side, 153.9 MHz sdram side, 620 LUTs (32 RAM cells), 167 flip-flops

The LUT counts are nextpnr's logic cells, which include the LUTs used as FIFO memory. With two
read channels the subsystem takes about 3,200 LUTs of its 3,900.

The out-of-context runs remove ``syn_useioff``, because there are no I/O cells to pack into. A
separate placement of ``sdram_subsystem`` on its pins from the LPF, with its core side fed from a
shift register, put the registers of all 52 registered pins and the clock ``ODDRX1F`` into I/O
cells (the DQM pins are tied low). It reached 116 MHz on the sdram clock. That meets 100 MHz but
not the 133 MHz margin, and its critical path runs from the controller's batch state through a
client pop into the read channel's room count.
