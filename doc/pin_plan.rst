tureen-proto pin and bank plan
==============================

The top level ``tureen_top`` has 105 signal pins on the LFE5U-85F in the 554-ball package. The
PHYs sit on the left side at 2.5 V, the SDRAM, the USB FIFO bridge and the oscillator on the right
side at 3.3 V, and the LEDs and the reset button on the top side at 3.3 V. Every ball, bank, DQS
group and special function below comes from the Project Trellis device database for the
LFE5U-85F (``iodb.json``, package ``CABGA554``). The constraints are in ``constraints/tureen.lpf``
and the port list they are checked against is ``constraints/ports.txt``.

We keep each interface inside as few DQS groups as it fits in. A DQS group on this device is a run
of 16 balls on four adjacent PIO rows, so a group is the natural unit for pins that must stay close
together. The DQS function itself is not used, because SDR SDRAM and RGMII have no strobe.


Banks
-----

=====  ======  =====  ====  =====  ==============================================
Bank   Side    Balls  Used  VCCIO  Contents
=====  ======  =====  ====  =====  ==============================================
0      top     32     0     free   none
1      top     40     5     3.3 V  LEDs, reset button
2      right   32     25    3.3 V  oscillator, SDRAM byte lane 0, USB bridge
3      right   48     48    3.3 V  SDRAM clock, command, address, byte lanes 1-3
4      bottom  14     0     free   none
6      left    48     12    2.5 V  RGMII port 1
7      left    32     15    2.5 V  RGMII port 0, PHY management
8      bottom  13     0     n/a    configuration bank, left alone
Total          259    105
=====  ======  =====  ====  =====  ==============================================

The right side has 80 balls for 73 signals, which is the tightest part of the plan. Its balls fall
into five DQS groups of 16 (RDQ17 and RDQ41 in bank 2, RDQ53, RDQ77 and RDQ89 in bank 3). The
layout follows from three counts:

- A byte lane is 9 pins (eight DQ and one DQM). Two lanes never fit one group, so the four lanes
  take four different groups.
- The bridge is 15 pins and needs a PCLK pin for its clock, so it takes one whole group that has
  one (RDQ41), with one ball to spare.
- The oscillator input C25 is in RDQ17, so that group carries byte lane 0 next to it. The 21
  clock, command and address pins then fill the 7 balls left in each of the three bank 3 groups.

Bank 3 is full as a result. Bank 2 keeps seven spare balls: C26, D25, E26, E23, F24, F26 and N22.
Bank 0 and bank 4 are unused and their VCCIO is not constrained by this design.


Clock inputs
------------

=============  ====  ====  ==============  =========  =================================
Port           Ball  Bank  Function        Frequency  Use
=============  ====  ====  ==============  =========  =================================
clk_osc        C25   2     URC_GPLL0T_IN   25 MHz     reference of both PLLs
rgmii0_rxc     N6    7     PCLKT7_0        125 MHz    port 0 receive clock
rgmii1_rxc     H2    6     PCLKT6_0        125 MHz    port 1 receive clock
usb_clkout     N21   2     PCLKT2_0        60 MHz     host FIFO bridge clock
=============  ====  ====  ==============  =========  =================================

The receive clocks and the bridge clock are on true PCLK pins (PCLKT), which reach the primary
clock network over the dedicated path. The GR_PCLK pins reach it through general routing and the
PCLKC pins are the complement halves of differential pairs, so neither is accepted for a clock.
The oscillator uses the true input of the upper right PLL, and the complement ball C26 next to it
is left unused to keep a switching signal away from the single-ended reference.

Each clock input has a FREQUENCY line in the LPF. The PLL outputs (tx, tx90, core_free, ctrl,
sdram) get none. nextpnr-ecp5 derives the constraint of every EHXPLLL output from the FREQUENCY of
its CLKI net and the divider settings while it packs the design, and logs a line such as
``Derived frequency constraint of 125.0 MHz for net pll_clk``. The Constraints page of the nextpnr
documentation does not describe this, so the LPF test packs a stub with a PLL and checks for that
line. A FREQUENCY on a derived net would override the derived value with only a warning, which is
why we never write one.


RGMII and PHY management
------------------------

Each port sits in one DQS group of its own bank. The receive pins take the two PIO rows nearest the
bank 6/7 boundary, where both RXC pins are, and the transmit pins take the two rows beyond them.

================================  ===============  ====  =====  ========
Signals                           Balls            Bank  Group  Standard
================================  ===============  ====  =====  ========
rgmii0_rxc, rgmii0_rx_ctl         N6, N5           7     LDQ41  LVCMOS25
rgmii0_rxd[3:0]                   M4, M6, L4, K4   7     LDQ41  LVCMOS25
rgmii0_txc, rgmii0_tx_ctl         L5, K6           7     LDQ41  LVCMOS25
rgmii0_txd[3:0]                   J6, H6, F4, F5   7     LDQ41  LVCMOS25
rgmii1_rxc, rgmii1_rx_ctl         H2, H1           6     LDQ53  LVCMOS25
rgmii1_rxd[3:0]                   J1, K2, J3, H3   6     LDQ53  LVCMOS25
rgmii1_txc, rgmii1_tx_ctl         N3, N1           6     LDQ53  LVCMOS25
rgmii1_txd[3:0]                   L1, K1, M1, L2   6     LDQ53  LVCMOS25
phy_mdc, phy_mdio, phy_reset_n    F2, F1, E4       7     LDQ17  LVCMOS25
================================  ===============  ====  =====  ========

Receive data is captured with IDDRX1F and transmit data and TXC are driven with ODDRX1F, so every
pin has its register in the I/O cell and the exact ball within the group does not change the
timing. The VREF balls of both groups (H5, N2) are left free.


SDRAM
-----

==============================================  =================================  ====  =====
Signals                                         Balls                              Bank  Group
==============================================  =================================  ====  =====
sdram_ba[1:0], sdram_a[10], sdram_a[3:0]        M26, L25, L26, M24, N24, N25, N26  3     RDQ53
sdram_clk, cke, cs_n, ras_n, cas_n, we_n        V23, U22, U23, W23, V21, W22       3     RDQ77
sdram_a[12]                                     W21                                3     RDQ77
sdram_a[9:4], sdram_a[11]                       W25, W26, V24, T26, U25, V26, W24  3     RDQ89
sdram_dq[7:0], sdram_dqm[0]                     D26, E24, B24, B26, D24, D23,      2     RDQ17
                                                C24, C23, F25
sdram_dq[15:8], sdram_dqm[1]                    L24, K24, J26, K25, H26, H25,      3     RDQ53
                                                J24, H24, K26
sdram_dq[23:16], sdram_dqm[2]                   T23, R21, T22, R23, N23, P21,      3     RDQ77
                                                P22, P23, U21
sdram_dq[31:24], sdram_dqm[3]                   R26, T25, P26, P25, P24, R24,      3     RDQ89
                                                U24, T24, U26
==============================================  =================================  ====  =====

All SDRAM pins are LVCMOS33. Every byte lane is inside one DQS group, and the clock, command and
address pins are all in bank 3 with the clock in the middle group. The address split follows the
usual SDRAM package order, with A0-A3, A10 and the bank address on one side and A4-A9, A11 and A12
on the other. The controller keeps its output and input registers in the I/O cells and forwards
sdram_clk through an ODDR, so the pin-to-pin skew is set by the I/O cells and the board rather than
by fabric routing. W25 and W24 are the lower right PLL's input pair and are used here as ordinary
I/O, because only the upper right PLL input is needed.


USB FIFO bridge
---------------

=====================================================  =================================  =====
Signals                                                Balls                              Group
=====================================================  =================================  =====
usb_clkout                                             N21                                RDQ41
usb_data[7:0]                                          L22, H23, K21, J21, H21, H22,      RDQ41
                                                       F23, F22
usb_rxf_n, usb_txe_n                                   K22, J23                           RDQ41
usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n               M21, M23, K23, L23                 RDQ41
=====================================================  =================================  =====

The bridge is in bank 2, all LVCMOS33. The one spare ball of the group is N22, the complement of
the clock pin.


LEDs and button
---------------

led[0] to led[3] are on B13, B14, A14 and A15 and button_reset_n is on D16, all in bank 1 at
LVCMOS33. Bank 0 stays empty.


I/O settings
------------

==============================  ========  ========  =====  ========
Pins                            IO_TYPE   SLEWRATE  DRIVE  PULLMODE
==============================  ========  ========  =====  ========
clk_osc, usb_clkout             LVCMOS33  -         -      NONE
RGMII receive                   LVCMOS25  -         -      NONE
RGMII transmit                  LVCMOS25  FAST      -      default
phy_mdc, phy_reset_n            LVCMOS25  SLOW      -      default
phy_mdio                        LVCMOS25  -         -      UP
SDRAM, all pins                 LVCMOS33  FAST      8 mA   default
usb_data and bridge outputs     LVCMOS33  FAST      8 mA   default
usb_rxf_n, usb_txe_n            LVCMOS33  -         -      UP
led[3:0]                        LVCMOS33  SLOW      8 mA   default
button_reset_n                  LVCMOS33  -         -      UP
==============================  ========  ========  =====  ========

The RGMII transmit pins have no DRIVE setting. Trellis can set DRIVE on 3.3 V pins only, and
nextpnr drops it from a 2.5 V pin with a warning, so a DRIVE there would only look like a setting.
The pull-ups on usb_rxf_n and usb_txe_n hold the bridge idle (nothing to read, no room to write)
while the bridge is unpowered. phy_mdio gets the internal pull-up in addition to the board's own.


How nextpnr reads the LPF
-------------------------

nextpnr-ecp5 accepts a subset of the Lattice LPF syntax and is lenient where we cannot be:

- LOCATE and IOBUF lines for a name that is not a cell are ignored without a message. A bus name
  such as ``sdram_dq`` is not a cell, so every bit gets its own LOCATE and IOBUF line.
- A statement with an unknown verb is ignored without a message.
- A pin without IO_TYPE is built as LVCMOS33 without a message.
- Mixed VCCIO in one bank is reported only when the configuration is written after routing, not by
  ``--pack-only``.
- A port without LOCATE is an error unless ``--lpf-allow-unconstrained`` is given, and we never give
  it.
- There is no input or output delay constraint. The interface timing rests on the I/O cell
  registers and is checked against the interface budgets, not by nextpnr.


How the plan is checked
-----------------------

``scripts/check_lpf.py`` reads the LPF the way nextpnr does (comments, statements ended by ``;``)
and fails on any statement it cannot parse. It reads the ports from ``constraints/ports.txt``, or
from the top-level source with ``--verilog``, and the balls from the Trellis database. It prints the
bank table above and one ``error:`` line per fault, and exits with 1 on a fault and 2 when it
cannot run. The rules are:

- every ball is a CABGA554 ball and no ball or port is placed twice
- every port bit has a LOCATE and an IO_TYPE, and no LPF line names an unknown port
- every group is on its banks and uses its I/O standard (table below)
- no bank mixes two VCCIO levels
- the receive and bridge clocks are on PCLKT pins, clk_osc is on the true input of a GPLL, and each
  has a FREQUENCY of the value in the clock table
- each RGMII port's receive pins share the DQS group of its RXC, and each SDRAM byte lane is in one
  DQS group
- IOBUF attributes are from the nextpnr list, DRIVE is only on LVCMOS33, and an input has no
  SLEWRATE or DRIVE

=====================  ===========  ========
Group                  Banks        Standard
=====================  ===========  ========
clk_osc                2 or 3       LVCMOS33
rgmii0_*               7            LVCMOS25
rgmii1_*               6            LVCMOS25
phy_*                  6 or 7       LVCMOS25
sdram_*, usb_*         2 or 3       LVCMOS33
led, button_reset_n    0 or 1       LVCMOS33
=====================  ===========  ========

``tests/test_check_lpf.sh`` runs in CI. It checks that the committed LPF passes, and then builds
each case in ``tests/cases/lpf/`` from the committed LPF by dropping the lines the case names and
appending its own. Each case must fail with the message it expects. The cases cover a ball outside
the package, a ball used twice, an RGMII pin in the other bank, a LED on the bottom side, RXC on a
GR_PCLK pin, the bridge clock on a PCLKC pin, the oscillator on the complement PLL input, a 3.3 V
pin in a 2.5 V bank, a port without LOCATE, a port without IO_TYPE, a bus-wide IOBUF, a split
byte lane, DRIVE on a 2.5 V pin, a missing and a wrong FREQUENCY, an unparseable statement and an
unterminated one. The test also checks that the checker fails when the device database or the LPF
is missing.

The same test writes a stub top with every port and a PLL (``check_lpf.py --write-stub``),
synthesizes it with Yosys and runs nextpnr-ecp5 on it with the LPF, without any allow-unconstrained
option. It expects the following:

===============================================  ============================================
Run                                              Expected result
===============================================  ============================================
pack with the committed LPF                      pass, no warnings, 105 pins placed
pack, PLL output                                 ``Derived frequency constraint of 125.0 MHz``
pack with a ball outside the package             error, ``does not exist for package``
place, route and write the configuration         pass, no warnings
same with a 3.3 V pin in bank 7                  error, ``incompatible IO voltages``
===============================================  ============================================

The whole test takes about 20 s and prints ``N passed, M failed`` as its last line.

Pins kept across releases
-------------------------

Release 1.0 fixed the pins. A later change is closed again on the same pins, so
``scripts/check_pins.py`` compares the LOCATE COMP and IOBUF PORT lines of the LPF, each taken whole
with its blanks made single, with ``constraints/pins_release_1.0.txt``. That file holds the 210 pin and
I/O lines of the LPF at release 1.0, written by the same script with ``--write`` from that commit's
LPF; its header names the commit and the script. A moved ball, a changed I/O type, drive, slew or
pull, and a port added or removed each fail the check with the lines that differ. FREQUENCY lines
are timing constraints and are not compared. ``make pack`` (in CI) and ``make seeds`` run it first,
and ``tests/test_check_lpf.sh`` checks that it passes on the committed LPF, fails on a moved RXC
ball and on a changed I/O type, and fails as unable to run when the reference is missing.

The checker does not judge position inside a DQS group, board routing, signal integrity or the I/O
timing of the interfaces. The RGMII and SDRAM timing budgets are kept with the interface
description, and what they assume about the board is marked there.
