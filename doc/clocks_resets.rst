tureen-proto clock and reset plan
=================================

The clocks and their sources are given in the specification (Clocks), and what a reset of each
domain does in the specification (Resets). This note places them on the device and lists every
crossing between domains.


Clock tree
----------

The 25 MHz oscillator enters on ball C25, the dedicated input of the upper-right PLL (PLL A). PLL
A runs one VCO at 500 MHz and divides it by 4 for tx and tx90 (125 MHz, tx90 one VCO period of
2 ns, 90 degrees, later), by 10 for core_free (50 MHz) and by 20 for ctrl (25 MHz). Because ctrl and core_free come
from one VCO with the same phase setting, every ctrl edge lines up with a core edge. PLL B takes
the oscillator over the clock network and gives sdram (100 MHz, VCO 400 MHz).

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffer
     - Constraint seen by nextpnr
   * - clock_tx, clock_tx90
     - PLL A, global
     - 125 MHz, derived from the PLL
   * - clock_core_free
     - PLL A, drives only the DCCA and the gate register
     - 50 MHz, derived
   * - clock_core
     - DCCA, global
     - 50 MHz, derived through the DCCA
   * - clock_ctrl
     - PLL A, global
     - 25 MHz, derived
   * - clock_sdram
     - PLL B, global
     - 100 MHz, derived
   * - rgmii0_rxc, rgmii1_rxc
     - PCLK pins, global
     - 125 MHz, FREQUENCY in the LPF
   * - usb_clkout
     - PCLK pin, global
     - 60 MHz, FREQUENCY in the LPF

The core gate register samples the enable on the falling edge of core_free and drives the DCCA
clock enable, so the enable only changes while core_free is low and the gated clock has no runt
pulse. The gate closes only after the register bus has no open core handshake.


Resets
------

Every domain has its own reset, asserted asynchronously and released by a ``reset_sync`` on
that domain's clock (a two-flop chain and its copy flops). The reset sequencer in the ctrl domain
orders each soft reset: refuse requests out through synchronizers, acknowledgements back, the
reset held for 16 ctrl cycles, the flush through the ``<side>_clear`` inputs, and then refuse
released. A side whose clock is stopped
or lost counts as acknowledged. PLL lock and the button reset every domain at once.

The refuse synchronizer of the sdram side (side 8) is registered once more in each consumer group,
in ``dma_write`` and in each ``dma_read``, before it reaches the controller's clients. Without these
flops the synchronizer output was routed from the sequencer into the controller's command choice,
which left the sdram clock at 96.1 MHz in the second whole-design run. The sequencer registers its
acknowledge (``refuse_held``) from the same synchronizer output on the same edge, and tureen_top
ties the idle input of side 8 high, so the acknowledge leaves the sdram domain on the edge at which
every copy is set. The order of the sequence is unchanged:

- a client can start one last transfer in the cycle after the synchronizer output rises, and none
  after that;
- the acknowledge needs two ctrl edges to cross, at least 40 ns or four sdram cycles, before the
  sequencer acts on it;
- the copies are released a cycle after the synchronizer output falls, so they stay set through
  the flush.

The copies come out of reset set, like the synchronizer, and carry the keep attribute so that
Yosys does not merge them.

The rx domains are also reset by the clock-loss watchdog. Each rx domain toggles a bit every 16
RXC cycles, and the ctrl domain samples the toggle through a synchronizer and counts 63 ctrl cycles
(2.52 us) without a change as a lost clock.


Reset distribution
~~~~~~~~~~~~~~~~~~

Every ``reset_sync`` ends in one or more copy flops after its two-flop chain (parameter
``COPIES``). A copy is set asynchronously with the chain and loads the inverted chain output, so
every copy of a domain asserts at once and releases on the third clock edge after the request
ends. The copies are active high and drive the set/reset input of their consumer flops directly.
The ECP5 flop mapping in Yosys has no inverter on that input, so an active-low reset reaches its
flops through a LUT, and in the eighth run that LUT was the real driver of each group. The placer
put the copy beside the chain in the sequencer (column 113) and the inverter 90 columns away, and
the two nets took 7.4 ns of routing on the transmit clock. With active-high copies each consumer's
``!reset_n`` folds back onto the copy itself (the synthesized netlist has no LUT between a copy
and any set/reset pin), and the copy is free to move to its group. The chain-to-copy net is an
ordinary flop-to-flop path. The copies carry the keep attribute so that Yosys does not merge them.

.. list-table::
   :header-rows: 1

   * - Domain
     - Copy
     - Drives
   * - tx
     - ``reset_n_tx[0]``, ``reset_n_tx[1]``
     - the transmit side of MAC 0 and of MAC 1
   * - tx
     - local
     - the refuse and clear synchronizers of sides 6 and 7
   * - rx0, rx1
     - ``reset_n_rx[port]``
     - the receive side of that port's MAC
   * - rx0, rx1
     - local
     - the synchronizers of side 4 or 5
   * - sdram
     - ``reset_n_sdram``
     - the SDRAM subsystem
   * - sdram
     - local
     - the synchronizers of side 8
   * - core, ctrl, host
     - one copy
     - the whole domain

The copy's edge does not change the sequence:

- the assertion is still asynchronous, so the 16 ctrl cycles of hold (640 ns) are measured from
  the same point, and the extra edge (8 ns at 125 MHz, 10 ns at 100 MHz) falls after the hold;
- the side synchronizers of a domain release on the same edge as its consumer groups, so a
  side keeps refusing until every group of its domain is out of reset;
- where a reset has a flush (core, sdram, host), the sequencer waits for the clear
  acknowledgement of every side in it, the domain's own among them, so the flush still starts
  only after the whole domain is out of reset;
- refuse is released only after the flush, as before.

The reset sequencer testbench checks the 16-cycle hold, the refuse before each reset and the
flush of every running side for all six domains, and that both tx copies move together. The
top-level cases ``reset_tx``, ``reset_rx0``, ``reset_rx1``, ``reset_sdram``, ``reset_core``,
``reset_host`` and ``core_reset_clock_lost`` pass with the copies in place.


Crossings
---------

Every crossing is a register-to-register hop into one of the structures below. No path between two
domains has a multicycle or false-path exception. nextpnr times each crossing at the tighter of the
two periods, which bounds its routed delay.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
     - Structure
     - Where
   * - rx0, rx1
     - core
     - committed frame pointer of the RX FIFO
     - Gray-coded pointer, two-flop synchronizer
     - rx_frame_fifo
   * - rx0, rx1
     - core
     - frame descriptors (length, job)
     - Gray-pointer descriptor FIFO, whose core-side clear takes the synchronized write pointer
     - rx_frame_fifo
   * - core
     - rx0, rx1
     - RX FIFO read pointer (free space)
     - Gray-coded pointer
     - rx_frame_fifo
   * - rx0, rx1
     - tx
     - RX FIFO fill for XOFF and XON
     - Gray-coded pointers, synchronizers
     - mac_flow_control
   * - rx0, rx1
     - tx
     - received PAUSE quanta
     - handshake_bridge
     - mac_port
   * - rx0, rx1
     - core
     - FCS, length and overflow drop events
     - Gray-coded event counts
     - event_crossing
   * - rx0, rx1
     - core
     - in-band link status
     - sync_bit
     - mac_port
   * - tx
     - core
     - PAUSE-sent events, our PAUSE in force
     - event_crossing, sync_bit
     - mac_port
   * - core
     - tx
     - result frame commit pointer
     - Gray-coded pointer
     - tx_frame_buffer
   * - tx
     - core
     - result frame free pointer
     - Gray-coded pointer
     - tx_frame_buffer
   * - core
     - sdram
     - code words to write
     - gray_fifo
     - dma_write
   * - core
     - sdram
     - column read requests
     - handshake_bridge
     - dma_read
   * - sdram
     - core
     - column read data
     - gray_fifo
     - dma_read
   * - host
     - ctrl
     - register requests and responses
     - handshake_bridge, both ways
     - host_bridge
   * - ctrl
     - core
     - core register requests and responses
     - handshake_bridge, both ways
     - register_bus
   * - ctrl
     - core
     - IDLE_TIMEOUT and ABORT
     - handshake_bridge
     - register_bus
   * - ctrl
     - core
     - trace settings and status
     - handshake_bridge, both ways
     - trace_capture
   * - core
     - ctrl
     - trace records (block RAM written on core, read on ctrl)
     - reads refused while a capture can write
     - trace_capture
   * - ctrl
     - every domain
     - refuse and clear requests, and their acknowledgements back
     - sync_bit each way, then one flop per consumer group for the sdram refuse
     - reset_sequencer, dma_write, dma_read
   * - rx0, rx1
     - ctrl
     - RXC activity toggle
     - sync_bit
     - reset_sequencer
   * - core, PLLs
     - ctrl
     - PLL lock, link, job and error status for CLOCK_STATUS and the LEDs
     - sync_bit
     - clock_reset
   * - sdram
     - core
     - sdram reset event for the job controller
     - pulse_sync
     - reset_sequencer

The routed delay of each crossing is reported by nextpnr in the cross-clock sections of the
place-and-route log, kept with each run record under ``runs/``.
