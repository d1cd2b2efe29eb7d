tureen-proto I/O timing
=======================

Every external interface of ``tureen_top`` is clocked at the pins, either by a clock that arrives
with the data (RGMII receive, the USB FIFO bridge) or by a clock that we forward with it (RGMII
transmit, SDRAM). nextpnr-ecp5 does not time the path from a pad to its first register or from the
last register to a pad, and it reports no delay for the global clock network, so these budgets are
the only check of the pin timing. Each table starts from one launching clock edge at 0 ns and ends
with the margin of every check, which is the time available less the time required. A negative
margin is a failure.

Figures carry their source in the last column:

- D, the ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics (generic DDR
  receive and transmit at the pins). These figures must be checked against the data sheet revision
  in use before release.
- T, the cell timing of the Project Trellis timing database for speed grade 8, which nextpnr uses
  for its own cell delays. Where the database gives a range, the low end is used for hold and the high
  end for setup.
- R, routed delays of a nextpnr-ecp5 run on the committed ball locations (see What was run).
- A, an assumption about the board, the far device or a delay we could not find a figure for.

Figures without a mark are derived in this note.


Common figures
--------------

============================================================  =================  ====
Figure                                                        Value              Src
============================================================  =================  ====
Input buffer, pad to I/O logic, LVCMOS25                      0.83 to 0.88 ns    T
Input buffer, pad to I/O logic, LVCMOS33                      0.92 to 0.97 ns    T
Output buffer, I/O logic to pad, LVCMOS25                     1.74 to 1.77 ns    T
Output buffer, I/O logic to pad, LVCMOS33                     1.82 to 2.19 ns    T
Output enable, I/O logic to pad, LVCMOS33                     2.11 to 2.54 ns    T
IDDRX1F setup and hold at its data input                      0.31 ns, 0.20 ns   T
Input register setup and hold at its data input               0.32 ns, 0.26 ns   T
ODDRX1F, clock to output                                      0.74 ns            T
Output register, clock to output                              1.02 ns            T
Tristate register, clock to output enable                     0.76 ns            T
Fabric flip-flop hold at its M input                          0.20 to 0.23 ns    T
Input delay cell (DELAYG), one tap                            25 ps, 0 to 127    A
Primary clock insertion, PCLK pad buffer to the I/O logic     1.28 ns            
Clock skew between two I/O cells on one primary clock net     0.3 ns             A
============================================================  =================  ====

The insertion delay of the primary clock network is not given by any of the sources, so we derive
it from the zero-hold delay. nextpnr-ecp5 writes 59 taps for the SCLK_ZEROHOLD mode of a DELAYG,
which is the delay that Lattice uses to bring the pin hold time of an input register clocked from a
PCLK pin down to zero. With a hold of 0.20 ns at the IDDRX1F, the clock arrives
59 x 0.025 - 0.20 = 1.28 ns after the data of a pin with no delay, counted from the two input
buffers. We use 1.28 ns as the upper end and 0.98 ns (0.3 ns less, A) as the lower end.


RGMII receive
-------------

Each PHY sends RXD and RX_CTL with RXC delayed inside the PHY (RGMII-ID), so the clock edge sits
in the middle of the data at our pins. RGMII version 2.0 guarantees a setup of 1.0 ns and a hold of
1.0 ns at the receiver (TsetupR and TholdR), after a board that keeps RXC within 0.2 ns of its data
(A). RXC enters on a PCLKT pin and clocks the IDDRX1F of every data pin through the primary clock
network, and the data reaches the same IDDRX1F through a DELAYG.

The data sheet gives the pin window of this capture (generic DDR receive at one times the clock,
centred, clock on a PCLK pin) as 0.52 ns of setup and 0.52 ns of hold, with the data delay at its
SCLK_CENTERED value of 39 taps (D). Each tap moved away from 39 shifts 25 ps from one side of the
window to the other. The insertion delay above gives a second estimate from the cell figures alone,
with a setup of 0.025 x taps - 1.28 + 0.31 ns and a hold of 1.28 + 0.20 - 0.025 x taps ns. It holds
no allowance for process and voltage spread, so we take the smaller margin of the two.

=====  ====================  ====================  ===========
Taps   Data sheet margins    Cell figure margins   Worst
       (setup, hold)         (setup, hold)
=====  ====================  ====================  ===========
0      1.46, -0.50 ns        1.97, -0.48 ns        -0.50 ns
20     0.96, 0.01 ns         1.47, 0.03 ns         0.01 ns
30     0.71, 0.26 ns         1.22, 0.28 ns         0.26 ns
39     0.48, 0.48 ns         1.00, 0.50 ns         0.48 ns
49     0.23, 0.73 ns         0.75, 0.75 ns         0.23 ns
59     -0.02, 0.98 ns        0.50, 1.00 ns         -0.02 ns
=====  ====================  ====================  ===========

Without a delay cell, as the receive path was first written, the hold fails by about 0.5 ns
against a PHY at its minimum. A PHY near its typical 2.0 ns would still work on the bench, which is
why this does not show up in a quick test. We therefore put a DELAYG with a fixed value of 39 taps
on RXD[3:0] and RX_CTL of both ports (``rgmii_io``). It is written as USER_DEFINED with
DEL_VALUE 39 rather than as the named mode, so that a change in the tool's mode table cannot move
it. Both estimates pass every value from 20 to 58 taps, and 39 gives the largest worst-case
margin.

==================================================  =================  ====
Item                                                Value              Src
==================================================  =================  ====
RXC to data at our pins, setup and hold             1.0 ns, 1.0 ns     A
Required at our pins with 39 taps, setup and hold   0.52 ns, 0.52 ns   D
Margin, setup and hold                              0.48 ns, 0.48 ns
==================================================  =================  ====

Setup and hold have the same margin. What fails first is a PHY at its minimum window combined with
more than 0.2 ns of RXC-to-data skew on the board, or a delay line whose taps run more than 12 ps
(about half) away from 25 ps. The duty cycle of RXC (45 to 55 percent) is inside the RGMII window,
because TsetupR and TholdR hold at both edges. Both ports are the same, because every receive pin
of a port shares the DQS group and the bank of its RXC.


RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F on the tx clock, fed only by the output flops of
``mac_transmit``, and TXC leaves through an ODDRX1F on tx90,
which PLL A makes 90 degrees later. PLL A runs its VCO at 500 MHz and the two outputs differ by one
VCO period in their coarse phase setting, so tx90 trails tx by exactly 2.0 ns. The PHY must have
its own transmit delay turned off, because the clock already sits in the middle of the data, and
RGMII version 2.0 then asks the transmitter for 1.2 ns of setup and hold at its pins (TsetupT and
TholdT). Every transmit pin has the same ODDRX1F and output buffer, so the common clock to pin
delay (2.48 to 2.51 ns, T) cancels.

===========================================================  ============  ====
Item                                                         Value         Src
===========================================================  ============  ====
TXC edge after the data change it samples, nominal           2.00 ns
Pin to pin spread of edge-aligned DDR outputs on one clock   0.30 ns       D
Offset between the tx and tx90 clock nets                    0.20 ns       A
Extra offset of the falling edges (duty cycle of the nets)   0.10 ns       A
Setup and hold at our pins, rising edge                      1.50 ns
Setup and hold at our pins, falling edge                     1.40 ns
Required (TsetupT, TholdT)                                   1.20 ns       A
Margin, rising edge                                          0.30 ns
Margin, falling edge                                         0.20 ns
===========================================================  ============  ====

The falling-edge nibble (TXD[7:4] and the TX_ER term) fails first. A PHY whose transmit delay is
left on puts the sampling edge about 4 ns after the data change, on top of the next change, and
every frame is lost. No MDIO transfer is made (see PHY management), so the PHY straps must select
no transmit delay and the receive delay on RXC.


SDRAM
-----

The SDRAM budget is in the SDRAM note (Clock and I/O timing). It rests on a single assumed clock to
pin delay of 4.0 ns for every pin, with 0.5 ns of skew, and on an assumed input register window of
0.5 ns setup and 1.0 ns hold at the pin. We checked it with the Trellis figures. Every command,
address and data pin has its register in the I/O cell and ``sdram_clk`` leaves through an
ODDRX1F, so the launch, the forwarded clock and the capture are all taken from the same sdram
clock at the I/O cells, and the insertion delay of the clock cancels.

========================================  ==================  ====
Item                                      Value               Src
========================================  ==================  ====
Command and data, clock to pin            2.84 to 3.21 ns     T
DQ bus turn-on, clock to pin              2.88 to 3.31 ns     T
sdram_clk, clock to pin                   2.56 to 2.94 ns     T
Falling edge offset of the sdram clock    0.2 ns              A
DQ pin window, setup and hold             1.29 ns, -0.66 ns   T
Skew between I/O cells                    0.3 ns              A
Board, each way, matched                  0.5 ns              A
========================================  ==================  ====

The commands reach the SDRAM at 3.71 ns at the latest and change again at 13.34 ns at the earliest,
and sdram_clk rises there between 7.86 and 8.64 ns. Read data is valid at our pins from 24.54 ns
(tAC after the edge that follows the READ) until at least 31.06 ns (tOH after the next one), and is
captured at 30 ns.

====================================  =================  =================
Check                                 SDRAM note         Trellis figures
====================================  =================  =================
Command setup against tIS 1.5 ns      3.0 ns             2.35 ns
Command hold against tIH 0.8 ns       3.7 ns             3.60 ns
First write data after a read, setup  not given          2.25 ns
Read data setup                       4.1 ns             3.88 ns
Read data hold                        1.7 ns             1.42 ns
====================================  =================  =================

The address, bank and data registers hold their last command's value while no command is issued,
and are cleared by the sdram reset, so no SDRAM control pin is unknown after a reset. Every check
passes with either set of figures. The read hold fails first, and it depends on the
shortest clock to pin delay of ``sdram_clk``, which the SDRAM note does not state. It would be used
up if sdram_clk came out 1.4 ns earlier than the Trellis minimum, or if the capture moved to a
later cycle.


USB FIFO bridge
---------------

The bridge drives CLKOUT at 60 MHz (16.67 ns) and samples its inputs on the rising edge. We take
the figures of an FT232H-class part in synchronous 245 mode, all assumed: its outputs (RXF#, TXE#
and read data) change 1.0 to 7.15 ns after CLKOUT, and its inputs (OE#, RD#, WR# and write data)
need 8.0 ns of setup and no hold. usb_clkout enters on the PCLKT pin N21 and clocks every bridge
pin through a flop in its I/O cell (``host_bridge``):

- RXF#, TXE# and the eight data inputs pass a DELAYG of 80 taps into the input register.
- RD#, WR#, OE# and the eight data outputs leave from the output register, with an asynchronous
  preset or clear on the host reset and no logic after the flop.
- The data bus enable is the only fabric path to a bridge pin. It passes one LUT to the tristate
  input and is switched on one cycle before the first WR#, so it has a whole cycle more than the
  data.

A pack of ``host_bridge`` on its committed balls shows every data pin in IREG_OREG mode, every
input with ``DELAY.DEL_VALUE`` 80, and RD#, WR#, OE#, RXF# and TXE# in their I/O cells.

Because RXF#, TXE# and the data reach the state machine a cycle after the edge at which the bridge
acted on them, the bridge paces its strobes. The command byte is read alone, the rest of a command
at one byte a cycle with no more RD# edges open than bytes still wanted, and each response byte is
offered for one WR# edge and offered again when TXE# was high at it, which gives one byte every two
cycles. A command and its answer take a few cycles longer than before, which is small beside the
register handshake into the ctrl domain.

Times are taken from the CLKOUT edge at the bridge. Each board trace is 0.3 ns (A), and the I/O
flops see the edge 0.3 + 0.92 to 0.97 + 0.98 to 1.28 = 2.20 to 2.55 ns later.

====================================================  =================  ====
Item                                                  Value              Src
====================================================  =================  ====
Input delay, 80 taps of 25 ps                         2.00 ns            A
Output pins at the bridge (register and buffer)       5.34 to 6.06 ns
Input pins at the input registers                     4.22 to 10.42 ns
====================================================  =================  ====

The outputs reach the bridge at 2.20 + 1.02 + 1.82 + 0.3 = 5.34 ns at the earliest and 2.55 +
1.02 + 2.19 + 0.3 = 6.06 ns at the latest. The inputs change at our pins between 1.3 and 7.45 ns
and reach the input registers through the buffer and the delay between 1.3 + 0.92 + 2.00 = 4.22 ns
and 7.45 + 0.97 + 2.00 = 10.42 ns.

==========================================  =================  =================
Check                                       Fabric flops       I/O cell flops
==========================================  =================  =================
OE# setup at the bridge                     1.66 ns            2.61 ns
RD# setup at the bridge                     1.35 ns            2.61 ns
WR# setup at the bridge                     1.14 ns            2.61 ns
Write data setup at the bridge              2.05 ns            2.61 ns
Bus turn-on setup at the bridge             0.29 ns            16.96 ns
Hold at the bridge                          more than 4 ns     5.34 ns
Input setup at our flops                    6.09 ns            8.13 ns
Input hold at our flops                     0.08 ns            1.41 ns
==========================================  =================  =================

The output setup margin is against 16.67 - 8.0 = 8.67 ns. The bus turn-on still uses the routed
delay of the earlier layout (2.99 ns from the flop to the pad, R, then 2.54 ns of output enable,
T), now against a whole cycle more. The input setup margin is 16.67 + 2.20 - 0.32 - 10.42 = 8.13 ns,
and the input hold margin is 4.22 - 2.55 - 0.26 = 1.41 ns.

The input hold fails first. It depends on the tap delay, which we assume and have not measured.
A tap of half its nominal value (1.0 ns in all) leaves 0.41 ns of hold, and a tap of twice its
value leaves 6.13 ns of setup, so the budget holds over that range. Every figure that moves with
the layout is now inside an I/O cell, except the bus enable, which has a whole cycle.


Oscillator
----------

The 25 MHz oscillator drives the true input of the upper right PLL (C25) and both PLLs take it
from there. It has no data path, so its budget is the PLL input range and the frequency error.

=========================================  ======================  ===========================  ====
Item                                       Limit                   Design                       Src
=========================================  ======================  ===========================  ====
PLL input frequency                        8 to 400 MHz            25 MHz
Phase detector frequency                   3.125 to 400 MHz        25 MHz (input divider 1)
VCO frequency                              400 to 800 MHz          500 MHz (A), 600 MHz (B)
Oscillator tolerance                       within 100 ppm          50 ppm                       A
=========================================  ======================  ===========================  ====

The PLL limits are those that the Trellis PLL calculator (``ecppll``) applies. The tolerance limit
comes from the transmit clock, which PLL A multiplies from the oscillator and which IEEE 802.3
holds to 100 ppm at 125 MHz, so the margin is 50 ppm. The input jitter that the PLLs tolerate was
not found and is not checked.


PHY management
--------------

``mdio_master`` runs on the 25 MHz ctrl clock and drives MDC, the MDIO output and its release from
fabric flip-flops. MDC is the ctrl clock divided by 12, so it runs at 2.083 MHz with 240 ns high and
240 ns low. Clause 22 of IEEE 802.3 limits MDC to a period of at least 400 ns with at least 160 ns
high and low, asks for 10 ns of MDIO setup and hold at the PHY around the rising edge of MDC, and
lets the PHY drive read data 0 to 300 ns after that edge. A divider of 10 would give exactly
400 ns and would break the limit as soon as the oscillator runs fast, which is why we use 12. The
figures below take the ctrl edge that changes MDC as 0 ns. The flip-flop to pad routes of these
three pins were not measured, so they are assumed from the routed bridge paths (1.58 to 2.99 ns, R).

==========================================================  =================  ====
Item                                                        Value              Src
==========================================================  =================  ====
Flip-flop to pad route, phy_mdc and phy_mdio                1.0 to 5.0 ns      A
Output buffer, LVCMOS25                                     1.74 to 1.77 ns    T
Input buffer, LVCMOS25                                      0.83 to 0.88 ns    T
Pad to flip-flop route, phy_mdio                            0.5 to 5.0 ns      A
Board trace, each way                                       0 to 1.0 ns        A
Skew of MDC and MDIO between our pins and the PHY           0.5 ns             A
Fabric flip-flop setup, hold                                0.5 ns, 0.23 ns    A, T
Clock skew between two ctrl flip-flops                      0.3 ns             A
Pull-up on the board, capacitance of the MDIO net           1.5 kOhm, 30 pF    A
==========================================================  =================  ====

Writes and the header of every frame are launched by the master. MDIO changes on the same ctrl edge
that lowers MDC, so at the flip-flops it leads the rising edge by 240 ns and follows it by 240 ns.
The two routes and buffers differ by at most 4.03 ns and the board adds 0.5 ns.

===========================  ==========  ========  ========
Check at the PHY             Available   Required  Margin
===========================  ==========  ========  ========
MDIO setup before MDC rise   235.47 ns   10 ns     225.47 ns
MDIO hold after MDC rise     235.47 ns   10 ns     225.47 ns
MDC high and low time        240 ns      160 ns    80 ns
MDC period                   480 ns      400 ns    80 ns
===========================  ==========  ========  ========

On a read the PHY drives MDIO after each rising edge of MDC. MDIO passes through one flip-flop
(``mdio_sampled``) on every ctrl edge, and the bit is taken from it on the edge that raises MDC
again. The level used is therefore the one at the ctrl edge 440 ns after the edge that raised MDC
for this bit, one ctrl cycle before the rising edge of clause 22. MDC reaches the PHY 2.74 to
7.77 ns after its ctrl edge. The data is at our flip-flop from 4.07 ns at the earliest (a PHY with
no output delay, fastest routes) to 314.65 ns at the latest (300 ns PHY, slowest routes and both
board traces).

=================================================  ==========  ========  ========
Check at ``mdio_sampled``                          Available   Required  Margin
=================================================  ==========  ========  ========
Setup, latest data against the edge at 440 ns      125.35 ns   0.8 ns    124.55 ns
Hold, next change at 484.07 ns against 440 ns      44.07 ns    0.53 ns   43.54 ns
=================================================  ==========  ========  ========

Between these two windows ``mdio_sampled`` can sample a changing level and go metastable, but no
such sample is used, because only the sample at 440 ns enters the frame. The setup margin is what
fails first, and it would be used up by a PHY with more than 424 ns of output delay.

The released line matters for TA. The master releases MDIO on the falling edge of MDC before the
first TA bit, and the second TA bit, which tells an answer from no answer, is taken 680 ns later.
With the assumed pull-up and net capacitance the line crosses the LVCMOS25 input high threshold
(1.7 V, 68 percent of 2.5 V) after 1.14 RC, or 51 ns. With the release path to the pad
(6.77 ns), the path back to the flip-flop (5.88 ns) and its setup and skew (0.8 ns), the margin is
615.55 ns, and the check would fail above about 390 pF on the net, which a two-PHY board does not
reach. The PHYs drive read data both ways, so the pull-up sets no other bit.

phy_reset_n is a ctrl flip-flop with no timing relation to the PHYs, so only its pulse width is
budgeted. The pin goes low with every ctrl reset and every PHY_CONTROL pulse, and a counter holds it
low until 252,501 ctrl edges have passed. We take 10 ms as the PHYs' minimum reset pulse (assumed,
the usual figure for a gigabit PHY). The shortest pulse comes with the oscillator at its 50 ppm
fast limit, where a ctrl cycle lasts 39.998 ns.

==================================  ============  ========  ========
Check of phy_reset_n                Available     Required  Margin
==================================  ============  ========  ========
Low time, oscillator 50 ppm fast    10.0995 ms    10 ms     99.5 us
==================================  ============  ========  ========

A count of exactly 250,000 would give 9.9995 ms at that limit, which is why we count 1% more. The
time from the rising edge to the first frame belongs to the PHY fitted and is timed by the host.

The management checks that were run are listed below (working tree on top of commit 9fcd438).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/mdio/run.sh`` (two PHY models on one bus, one answering after 300 ns and one at once)
     - 97 passed, 0 failed
   * - The same on a copy with MDC low for 3 ctrl cycles (120 ns) instead of 6
     - 78 passed, 19 failed, the PHY models report ``MDC low for 120.0 ns`` and the bench reports
       every edge off the 480 ns period
   * - The same on a copy that keeps driving MDIO through both TA bits of a read
     - 71 passed, 26 failed, the PHY models report ``MDIO high in the second TA bit of a read``
   * - ``tb/top/run_case.sh mdio_management``
     - 48 passed, 0 failed, both PHY models report no error
   * - The same on a copy with HALF_PERIOD 4 (MDC period 320 ns)
     - 42 passed, 6 failed, the PHY models report ``MDC period 320.0 ns`` and port 0's PHY (300 ns
       output delay) is read wrongly, as the read budget predicts for a sample 280 ns after MDC
       rises

The PHY reset counter and the clearing of MDIO_STATUS bit 2 when a frame starts were checked on the
working tree on top of commit 0d89cbf. The unit testbench counts 50 cycles instead of 252,500 for
its main master, and a second master with the default count is reset twice and timed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/mdio/run.sh``
     - 111 passed, 0 failed, the default pulse lasts 10,100.02 us after a reset and 10,100.03 us
       from a 10 ns reset glitch
   * - The same on a copy of the previous ``mdio_master`` (pin released one cycle after the reset
       or PHY_CONTROL, bit 2 kept until the next read ends) with an unused RESET_CYCLES parameter
     - 101 passed, 10 failed (the unused parameter fails the lint step), pulses of 20 to 80 ns, and
       MDIO_STATUS 0xFFFF0004 at the end of a write that follows a read with no answer
   * - The same on a copy whose counter is one bit narrower
     - 106 passed, 5 failed, the default pulse lasts 4,857.14 us
   * - ``tb/top/run_case.sh mdio_management``
     - 48 passed, 0 failed, 21,628.8 us simulated in 81 s
   * - The same with the case as it was before (a 5 us ``phy_reset`` and no wait after bring-up)
     - 37 passed, 11 failed, every read that expects an answer finds the PHYs in reset, and the pin
       is still low 100 ns after PHY_CONTROL is cleared
   * - ``make lint``
     - 0 findings
   * - Yosys ``synth_ecp5`` of ``mdio_master`` alone, before and after
     - 100 and 128 LUT4, 7 and 16 CCU2C, 112 and 130 flip-flops

What was not checked here: the routed delays of the three pins, the PHYs fitted and their reset
timing (the 10 ms minimum is assumed), and the board's pull-up and net capacitance.


What was run
------------

The runs up to the routed bridge wrote into ``build/io``, the later ones into ``build``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``BUILD=build/io tb/mac/run.sh`` with the delay cells
     - 24 passed, 0 failed
   * - The same on a copy with 100 taps instead of 39 (2.5 ns, past the 2 ns that the testbench
       leaves before the sampling edge)
     - 6 passed, 18 failed, exit status 1
   * - ``verilator --lint-only -Wall`` of ``rgmii_io`` with the I/O cell models, and ``iverilog
       -g2012`` of the same
     - clean, both
   * - DELAYG model alone, 39 taps, edges checked 40 ps before and 10 ps after 0.975 ns
       (Verilator and Icarus), then with 37 taps and with a named mode
     - 3 passed on both simulators, then 1 failed, then a fatal error naming the mode
   * - Port 0 MAC on its committed balls with a PLL (Yosys ``synth_ecp5``, nextpnr-ecp5 with the
       LPF lines of those balls, seed 1)
     - 5 DELAYG packed into the IOLOGIC of their IDDRX1F, all five with ``DELAY.DEL_VALUE
       0100111`` (39) in the configuration, rx at 136.8 MHz and tx at 149.3 MHz against 125 MHz
   * - The same with an inverter between a pin and its DELAYG
     - pack fails, the DELAYG must connect directly to a top-level port
   * - ``flow/synth.sh tureen_top`` and ``flow/pnr.sh ... pack`` with the committed LPF
     - 10 DELAYG, 10 IDDRX1F, 13 ODDRX1F, pack without warnings, 75 of 224 IOLOGIC
   * - ``host_bridge`` on its committed balls with a stub responder, place and route with
       ``--detailed-timing-report``
     - routed delays in the USB table
   * - ``tb/host/run.sh`` with the bridge pins in I/O cell flops and 80-tap input delays
     - 52 passed, 0 failed
   * - ``host_bridge`` and a register stub on the committed bridge balls, Yosys ``synth_ecp5`` and
       ``nextpnr-ecp5 --pack-only`` with the LPF lines of those balls
     - 13 IOLOGIC, data pins in IREG_OREG mode, ``DELAY.DEL_VALUE`` 80 on every input
   * - The same with the fabric copies of the strobes active low like the pins
     - pack fails, Yosys merges each copy into its pin flop, which then also drives the fabric
   * - Reading ``rgmii_io``, ``sdram_controller`` and ``sdram_subsystem`` for pins outside the
       I/O cells
     - none, every RGMII pin is an IDDRX1F or ODDRX1F and every SDRAM pin has its flop in the I/O
       cell or is sdram_clk through an ODDRX1F, so their budgets are unchanged

What was not checked:

- Place and route of the whole design with the delay cells. Only the pack and a routed run of the
  port 0 MAC were done here.
- The tap delay over process, voltage and temperature, and whether nextpnr's 39 taps equal the
  delay at which the data sheet's centred figures were taken.
- Board skew, trace lengths and signal integrity, because there is no board layout.
- The SDRAM and PHY figures against the parts actually fitted.
- The shortest routed delays of the full design. ``flow/pnr.sh`` now asks nextpnr for them
  (``--detailed-timing-report``, clock and reset plan, Hold), but no whole-design run has been made
  with it yet.
- A routed run of the bridge after its move into the I/O cells. The bus turn-on figure is from the
  earlier layout.
