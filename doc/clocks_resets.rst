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
the oscillator over the clock network and gives sdram (100 MHz, VCO 600 MHz).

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

The enable is ``core_gate_open``, a ctrl flop in the reset sequencer that takes the OR of
``core_enable`` from the register bus (the host's stop handshake) and ``sequence_gate``, which is
set while a sequence that clears a core side runs. It is a flop so that the gate register takes it
from a flop and has no LUT to share a slice with, which lets the floorplan fix the register beside
its DCCA. The sequence counts core sides as stopped from the OR itself, a cycle ahead of the gate.
``clock_reset`` exports the enable for CLOCK_STATUS bit 2, the core LED and the trace block's stop
input, so all of them follow the gate itself.


Core gate
~~~~~~~~~

The DCCA passes CLKI while CE is high. A change of CE must reach the DCCA while CLKI, as the DCCA
sees it, is low, or the gated clock gets a runt pulse. The enable flop switches on the falling edge
of core_free at its own clock pin. With t_flop and t_gate the routed delays of core_free to the
flop's clock pin and to the DCCA's CLKI, t_en the routed delay from the flop's Q to CE and t_co the
flop's clock-to-output, the enable route is bounded by::

   t_en,max < t_low - t_co,max - (t_flop,max - t_gate,min)

and CE must not move before the falling edge has reached the DCCA::

   t_flop,min + t_co,min + t_en,min > t_gate,max

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - t_low, low phase of core_free
     - 10 ns
     - half the 20 ns period that nextpnr derives for clock_core_free. PLL A divides its VCO by
       10, an even divide, and the duty-cycle error of the output is assumed to be zero
   * - t_co
     - 0.328 to 0.395 ns
     - flip-flop CLK to Q, Trellis timing database, speed grade 8
   * - t_flop, t_gate, t_en
     - per seed
     - the routed design, read after routing
   * - CE setup and hold at the DCCA
     - assumed 0
     - neither nextpnr nor the Trellis database has a figure for them

nextpnr gives every DCCA port except CLKI and CLKO no timing class, so the enable net is no
timing endpoint and appears in no report. core_free drives only the DCCA and this flop, and
nextpnr does not promote it to a global net. It reaches CLKI over a short dedicated route and the
flop's clock pin over fabric routing, so the insertion difference is a few nanoseconds and is known
only after routing. nextpnr places the DCCA on X123/Y46/RDCC0, at the right edge, while packing,
and the floorplan fixes the flop on X123/Y47/SLICEA.FF0, in the tile below (floorplan note, How it
is applied), so that t_en stays short.

``flow/pnr.sh`` runs ``flow/gate_route.py`` after routing. For each of the three connections the
script walks the routed pips back from the sink to the driver, sums their shortest and longest
delays, and writes the sums and the sites of the flop and the DCCA to ``gate_route.json`` in the
seed's folder. nextpnr returns an estimate for a connection whose route is missing, so its own
routed delay serves only as a cross-check, and the script records an error where the walk does not
reach the driver or its longest sum differs from nextpnr's figure. ``scripts/timing_summary.py``
prints the enable route in its crossing table with the bound computed from the seed's own figures.
It fails the seed when the route is at or above the bound, when CE can move before the edge reaches
the DCCA, and when the file is missing or does not parse, a figure or the period of core_free is
missing, or the file holds an error. ``scripts/test_timing_summary.py`` checks a passing route
and each of these failures on synthetic runs.

Seeds 1 and 2 were routed with ``make pnr`` on the netlist of ``make synth``, and both passed the
summary with every clock met:

.. list-table::
   :header-rows: 1

   * - Seed
     - t_flop, ns
     - t_gate, ns
     - t_en, ns
     - Bound, ns
     - Earliest CE change after the edge at the DCCA, ns
   * - 1
     - 2.43 to 2.75
     - 0.15
     - 0.61 to 0.80
     - 7.00
     - 3.22
   * - 2
     - 2.19 to 2.48
     - 0.15
     - 0.56 to 0.71
     - 7.27
     - 2.93

The duty cycle of core_free, the DCCA's CE setup and hold, and any skew inside the DCCA between
CLKI and the gating point must be checked against the data sheet before release. Seeds 3 and 4
were not routed with the check in place.


Resets
------

Every domain has its own reset, asserted asynchronously and released by a ``reset_sync`` on
that domain's clock (a two-flop chain and its copy flops). The reset sequencer in the ctrl domain
orders each soft reset: refuse requests out through synchronizers, acknowledgements back, the
reset held for 16 ctrl cycles, the flush through the ``<side>_clear`` inputs, and then refuse
released. A side whose clock is lost counts as acknowledged. The core sides (0 to 3, 12 and 13)
count as acknowledged only while the gate is closed, which a sequence that clears one of them
never allows, so such a sequence waits for their real acknowledgements and ends only once they
have seen refuse fall. PLL lock and the button reset every domain at once.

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

The rx and tx refuse of each MAC (sides 4 to 7) is registered once more inside ``mac_port``, for
the same reason: in the ninth whole-design run the synchronizer outputs went from the sequencer
(columns 87 to 111) straight into MAC logic 40 to 100 columns away, with 3.8 to 4.5 ns on one net.
Here the acknowledge is taken from the copy. The MAC reports its copy, and for tx also that no
frame is on the wire, as the side's idle input, so the sequencer hears the acknowledge only once
the MAC itself refuses. The copy comes out of reset set. The transmitter is released one tx cycle
after the copy, through a second flop, so that the flow control, which decides from the first
copy, has a PAUSE request up before the transmitter may start a waiting result frame.

The rx clear of each MAC (sides 4 and 5) is copied in ``mac_port`` in the same way, and the copy
drives the write side of the RX FIFO and the drop-event counters. The sequencer registers its
clear acknowledgement from the synchronizer output on the edge on which the copy is set, and the
acknowledgement needs two ctrl edges to cross, so the FIFO's write pointer is back on its
committed pointer before the sequencer acts on it. The copy comes out of reset clear.

The rx domains are also reset by the clock-loss watchdog. Each rx domain toggles a bit every 8
RXC cycles (a period of 16), and the ctrl domain samples the toggle through a synchronizer and counts 63 ctrl cycles
(2.52 us) without a change as a lost clock.

The host domain has a watchdog of the same form on usb_clkout, a toggle every 8 usb_clkout cycles
and 63 ctrl cycles without a change. It counts the clock as back only after 16 changes in a row,
about 2.1 us. From a loss until the clock is back and a host sequence has flushed, the sequencer
sets ``host_hold``. It is one ctrl flop, so the asynchronous reset input of the host domain sees no
glitch. While it is set:

- The host domain reset is asserted. Its release after the return takes three usb_clkout edges, as
  for every domain.
- The bridge's own side (side 9) counts as acknowledged.
- ``host_bridge`` holds the ctrl ends of both register handshakes in reset through one ctrl flop
  (``ctrl_ends_reset_n``), which the flush of side 10 sets as well. The flop is released on a ctrl
  edge, so its release is an ordinary ctrl path.

The ctrl side of the register bus (side 10) is not waived. With the ctrl ends in reset its response
is taken at once and dropped, so it comes to rest by itself. A waiver would let a core access that
is still open answer after the flush, and that response would reach the next command.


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
   * - tx
     - ``reset_n_tx_flow[0]``, ``reset_n_tx_flow[1]``
     - our own PAUSE state and the fill in the flow control of MAC 0 and of MAC 1, from PLL lock
       and the button only, so a tx soft reset leaves them
   * - rx0, rx1
     - ``reset_n_rx[port]``
     - the receive side of that port's MAC
   * - rx0, rx1
     - ``reset_n_rx_power[port]``
     - the rx side pointers of that port's RX FIFO, from PLL lock and the button only, so neither a
       soft reset nor a watchdog reset moves them, and they are zero from the reset on even with
       RXC stopped
   * - rx0, rx1
     - local
     - the synchronizers of side 4 or 5
   * - sdram
     - ``reset_n_sdram``
     - the SDRAM subsystem. The controller takes it through a two-flop synchronizer and keeps
       running, so it can close its rows and refresh while the reset is held
   * - sdram
     - local
     - the synchronizers of side 8
   * - sdram
     - ``reset_n_sdram_power``
     - the SDRAM controller, from PLL lock only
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
flush of every running side for all six domains, that both tx copies move together and that no
tx reset reaches the flow-control copies. With the core clock stopped it checks that a core reset,
an sdram reset and the flush after a returning RX clock open the gate, take every core clear on a
core edge and close the gate again, and that a tx reset leaves the gate closed. The
top-level cases ``reset_tx``, ``reset_rx0``, ``reset_rx1``, ``reset_sdram``, ``reset_core``,
``reset_host`` and ``core_reset_clock_lost`` pass with the copies in place.


Restart hold
~~~~~~~~~~~~

After a core clock stop the core is held until it has seen the writes of the stop (specification,
Held cut-offs). ``cut_events`` sets the ctrl flop ``stop_hold`` from the inverted gate enable, and a
``reset_sync`` on the core clock gives ``core_restart_n``. While it is low the parsers take no frame
and no cut-off event, their idle counts reload, and job control starts no job. The hold never
changes near a core edge:

- The enable leaves the register bus on a ctrl edge, which is also a core edge. The gate register
  takes it on the next falling edge of core_free, so the first core edge suppressed is 20 ns after
  the change. ``stop_hold`` is set on the next ctrl edge, 40 ns after the change, so the hold is
  asserted only while the clock is stopped. Its set reaches the copy flop at least 20 ns before the
  next core edge, which comes that soon only when the gate opens again on the same ctrl edge.
- When the enable returns on a ctrl edge, the first core edge follows 20 ns later. ``stop_hold``
  clears on the next ctrl edge, 40 ns after the change, and the synchronizer releases the hold on
  the third core edge after that, 100 ns after the change. The core has then had four edges, and
  the two-flop pointer synchronizers of the event FIFOs and of the RX FIFO descriptors have caught
  up with every write of the stop.

The cut-off event testbench checks at every stop that the hold falls at least one core period
after the last core edge and rises at least two core edges after the restart.


Crossings
---------

Every crossing is a register-to-register hop into one of the structures below. No path between two
domains has a multicycle or false-path exception. nextpnr relates two clocks only when both lead
back through clock buffers to one net. Each PLL output is a net of its own, so the only related
pair here is clock_core and clock_core_free through the gate's DCCA, and ctrl and core are
unrelated to nextpnr even though they share a VCO. Between unrelated clocks nextpnr times nothing
and reports the worst routed path of each pair, and ``scripts/timing_summary.py`` fails a run where
that path is not shorter than the shorter of the two periods, or half of it between opposite edges.
Each structure below tolerates a change that the capturing side sees one cycle early or late, so
the routed delay only has to stay under that bound. A handshake holds its data until the far side
acknowledges, a Gray pointer changes one bit a step, and a single synchronized bit is a level or a
toggle.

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
   * - rx0, rx1 and core
     - tx
     - RX FIFO fill for XOFF and XON, from the write pointer (rx) and the read pointer (core)
     - Gray-coded pointers, two-flop synchronizers. The write pointer is taken only when two
       samples agree, because it steps back over a dropped frame by many words at once
     - mac_flow_control
   * - rx0, rx1
     - tx
     - received PAUSE quanta
     - handshake_bridge
     - mac_port
   * - rx0, rx1
     - core
     - FCS, length and overflow drop events
     - 32-bit Gray-coded event counts, two-flop synchronizers, replayed one per core cycle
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
     - IDLE_TIMEOUT
     - handshake_bridge
     - register_bus
   * - rx0, rx1
     - ctrl
     - RX FIFO descriptor write pointer, the point of a cut-off event
     - Gray-coded pointer, two-flop synchronizer
     - cut_events
   * - rx0, rx1
     - ctrl
     - in-band link status, for the link-drop event
     - sync_bit
     - cut_events
   * - ctrl
     - core
     - cut-off events with their points (abort, link drop, RX clock loss)
     - gray_fifo, 256 entries per port
     - cut_events
   * - ctrl
     - core
     - restart hold after a core clock stop
     - asserted asynchronously while the core clock is stopped, released through reset_sync
     - cut_events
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
   * - host
     - ctrl
     - usb_clkout activity toggle
     - sync_bit
     - reset_sequencer
   * - ctrl
     - host
     - host clock lost, for the check that RXF# has been high before the first read after a return
     - two-flop synchronizer with power-up values, then an edge detect
     - host_bridge
   * - ctrl
     - core
     - RX clock lost, for the cut-off of a column whose port has lost its clock when its job starts
     - sync_bit
     - reset_sequencer
   * - ctrl
     - every domain
     - domain reset, asserted asynchronously
     - released through reset_sync on the domain clock
     - reset_sequencer
   * - ctrl
     - core_free, falling edge
     - core clock enable (``core_gate_open``), bounded at half the core period
       (10 ns) because the falling edge follows the ctrl edge by that much
     - one flop on the falling edge into the DCCA enable
     - core_clock_gate
   * - core_free, falling edge
     - DCCA clock enable, in the low phase of core_free
     - core clock enable, from the flop to CE, bounded at the low phase less the flop's
       clock-to-output and the insertion difference (Core gate)
     - one flop beside the DCCA, its route read from the routed design
     - core_clock_gate
   * - core, PLLs
     - ctrl
     - PLL lock, link, job and error status for CLOCK_STATUS and the LEDs
     - sync_bit
     - clock_reset
   * - ctrl
     - core
     - sdram reset event for the job controller, sent once the sdram sides refuse
     - pulse_sync
     - reset_sequencer

nextpnr reports the routed delay of the worst path of each clock pair in the cross-domain sections
of the place-and-route log and in ``report.json``. The gate enable route is not among them, because
it ends on the DCCA's clock enable, and the summary judges it from ``gate_route.json`` (Core gate).
The run records under ``runs/`` keep the worst figures of every seed.


Hold
----

nextpnr-ecp5 0.11.1 checks hold in the timing analysis that follows routing, with no option needed.
At every register input it compares the shortest arrival (the least clock-to-output and the least
routed and logic delay) with the cell's hold time, for paths whose launching clock is the same clock
or a related one (Crossings), which in this design means within one clock. It prints ``N Hold/min
time violations`` and up to ten of the paths, each as an error, only where the hold slack is zero or
negative, and then exits with status 1. We read this from its timing analysis and log sources and
saw it in two small runs (What was run below).

What nextpnr does not give:

- A hold figure for a path that passes. The log has no hold slack or histogram, and
  ``report.json`` holds only Fmax, the worst setup path of each clock and clock pair, and the
  utilization.
- Hold between unrelated clocks, on asynchronous resets, and on the paths between pads and their
  first or last register.
- Skew on the global clock network. nextpnr has no delay for it (I/O timing note), so the skew term
  of its check is zero on every clock of this design, all of which are global.

``--detailed-timing-report`` adds the shortest and longest arrival at every register input to
``report.json``. It carries no hold time, no skew and no launching clock per input, so it is not a
slack, but it is the one hold figure nextpnr writes. ``flow/pnr.sh`` passes it, and
``scripts/timing_summary.py`` prints the shortest arrival per clock (column ``min arr ns``), with
the input that has it, over the inputs captured by a clock whose net the report names as launched on
the same clock. The report names one launching clock per net, so a net fed from two clocks can bring
in an arrival counted from the other clock's edge, which only makes the figure smaller. The figure
is printed, not judged. A run fails on any hold violation in the log, on a count with no path that
parses, and on a report without the detailed timing. ``scripts/test_timing_summary.py`` checks each
of these on synthetic runs and is part of ``make unit-tests``.

The checks that stand in for the missing figure:

- Pin paths. The I/O timing note budgets the hold of every interface from the cell figures, the
  input delays and the board assumptions (RGMII receive and transmit, SDRAM, USB FIFO bridge).
- Fabric paths on one global clock. The shortest path is a flip-flop into another flip-flop. Its
  arrival is at least the flip-flop clock-to-output, 0.33 to 0.40 ns, plus the routed connection,
  against a hold of 0.20 to 0.23 ns at the M and DI inputs, 0.11 ns at CE and 0 at LSR (Trellis
  timing database, speed grade 8). Block RAM inputs hold up to 0.32 ns (WEB). The out-of-context
  SDRAM controller gave a shortest arrival of 0.64 ns at a flip-flop M input, which leaves 0.41 ns
  over the flip-flop hold and 0.11 ns once the 0.3 ns skew assumed for the primary clock network in
  the I/O timing note is taken off. The skew must be checked against the data sheet before release.
- Crossings. Every crossing ends in a synchronizer, a Gray pointer or a handshake (Crossings), so a
  hold miss at its first flop only moves the capture by a cycle, which the structure tolerates.

What was run:

- ``flow/ooc.sh sdram_controller`` at 133 MHz, routed at 178.8 MHz. The log has no hold line and
  ``report.json`` no hold figure. The same netlist with ``--detailed-timing-report`` gave 833
  register inputs and a shortest arrival of 0.64 ns, at a flip-flop M input.
- A 256-flop shift register placed with ``--no-promote-globals``, so that its clock ran on fabric
  routing with 0.5 ns of skew. This probe had no LPF and so was run with
  ``--lpf-allow-unconstrained``, which the flow never uses. nextpnr printed one violation (clk-skew
  -0.52, clk-to-q 0.33, routing 0.37, hold -0.23, slack -0.05 ns) and exited with status 1 although
  Fmax passed, and ``scripts/timing_summary.py`` failed the run with -0.05 in its hold column. On a
  clock routed in the fabric the detailed arrival includes the launching flop's clock delay (2.14 ns
  here).

What was not run: place and route of the whole design with ``--detailed-timing-report``, so the
shortest arrival of the real design, and of its block RAM inputs in particular, is not known yet.
The next ``make seeds`` prints it for every clock.
