.. ===========================================================================
.. pins.rst : pin and bank plan of the engine
.. ===========================================================================

=====================================
Chirp-Scaling Engine: Pins and Banks
=====================================

The engine is placed in the CABGA554 package of the LFE5U-85F. The board's
power tree fixes the bank voltages by side. The top and bottom banks run at
3.3 V and carry the SDRAM. The left and right banks run at 2.5 V and carry the
LVDS links, the oscillator and the control pins. The bank, side, pair and
clock function of every pin are read from the device database, and the
constraints are held in constraints/engine.lpf.

1 Banks
=======

The package bonds eight banks. Their use is given in the following table,
where a used pin is either a port or the complement pad of an LVDS port.

====  ======  =====  ======  =====  ===========  =====  ====  ==========================================
Bank  Side    VCCIO  Bonded  Ports  Complements  Flash  Free  Use
====  ======  =====  ======  =====  ===========  =====  ====  ==========================================
0     top     3.3 V  32      32     0            0      0     SDRAM channel A data
1     top     3.3 V  40      31     0            0      9     SDRAM clocks, command, address, channel B
2     right   2.5 V  32      6      6            0      20    output link
3     right   2.5 V  48      0      0            0      48    none
4     bottom  3.3 V  14      14     0            0      0     SDRAM channel B data
6     left    2.5 V  48      6      6            0      36    input link
7     left    2.5 V  32      8      0            0      24    oscillator, SPI port, reset, status
8     bottom  3.3 V  13      9      0            3      1     SDRAM channel B data, configuration flash
All                  259     106    12           3      138
====  ======  =====  ======  =====  ===========  =====  ====  ==========================================

Of the 138 free pins, 10 are at 3.3 V and 128 at 2.5 V.

2 SDRAM pin budget
==================

Each SDRAM channel is 32 bits wide and holds two x16 SDR devices. The byte
masks are tied low on the board, because every write is a full 64-bit word.
A channel with its own command bus needs the pins in the following table.

=============================================  ====
Signal                                         Pins
=============================================  ====
Data (DQ)                                      32
Address (A12 to A0)                            13
Bank address (BA1, BA0)                        2
Command (CKE, CS#, RAS#, CAS#, WE#)            5
Clock                                          1
Total                                          53
=============================================  ====

Two independent channels would need 106 pins. The 3.3 V banks bond 99 pins
and the configuration flash keeps 3 of them, which leaves 96. Even with CKE
and CS# tied on the board the two channels would need 102 pins. The channels
therefore share one command and address bus of 20 pins and run in lockstep as
one 64-bit memory. Each channel keeps its own clock, so the SDRAM takes
20 + 2 + 64 = 86 pins and 10 pins at 3.3 V stay free.

The top banks bond 72 pins and the bottom banks 27, of which 24 are usable.
The shared bus, both clocks and channel A take 54 top pins. Channel B takes
23 bottom pins and 9 top pins, and its clock sits on the top next to its top
byte lane. Every byte lane lies on adjacent pads of one bank, except lane 1
of channel B (sd_dq_b[15:8]). Its bit 9 sits on the top beside the channel B
clock, bit 8 in bank 8 and bits 15 to 10 in bank 4. The bottom pad AD3 lies
in a tile whose I/O logic the bitstream database cannot configure (ecppack
stops on its delay word), so it cannot take the I/O registers of a data pin
and stays free.

3 Pin assignment
================

Every port of engine_top is listed below with its side, banks and I/O type.
The pins of each port bit follow in sections 3.1 to 3.4.

==========  =====  =====  ===========  ==========  ========  =======
Port        Dir    Width  Side         Bank        I/O type  Section
==========  =====  =====  ===========  ==========  ========  =======
clk_osc     in     1      left         7           LVCMOS25  3.1
rst_n       in     1      left         7           LVCMOS25  3.1
spi_sck     in     1      left         7           LVCMOS25  3.1
spi_cs_n    in     1      left         7           LVCMOS25  3.1
spi_mosi    in     1      left         7           LVCMOS25  3.1
spi_miso    out    1      left         7           LVCMOS25  3.1
irq         out    1      left         7           LVCMOS25  3.1
fault       out    1      left         7           LVCMOS25  3.1
lin_clk     in     1      left         6           LVDS      3.1
lin_frame   in     1      left         6           LVDS      3.1
lin_data    in     4      left         6           LVDS      3.1
lout_clk    out    1      right        2           LVDS      3.2
lout_frame  out    1      right        2           LVDS      3.2
lout_data   out    4      right        2           LVDS      3.2
sd_clk_a    out    1      top          1           LVCMOS33  3.3
sd_clk_b    out    1      top          1           LVCMOS33  3.3
sd_cke      out    1      top          1           LVCMOS33  3.3
sd_cs_n     out    1      top          1           LVCMOS33  3.3
sd_ras_n    out    1      top          1           LVCMOS33  3.3
sd_cas_n    out    1      top          1           LVCMOS33  3.3
sd_we_n     out    1      top          1           LVCMOS33  3.3
sd_ba       out    2      top          1           LVCMOS33  3.3
sd_a        out    13     top          1           LVCMOS33  3.3
sd_dq_a     inout  32     top          0           LVCMOS33  3.3
sd_dq_b     inout  32     bottom, top  8, 4, 1     LVCMOS33  3.3, 3.4
==========  =====  =====  ===========  ==========  ========  =======

Buses are listed from their lowest bit, so the first pin of a row carries the
lowest bit of its range. Pads are named by side, row or column and PIO letter
(PL44A is PIO A of row 44 on the left).

3.1 Left side
-------------

Bank 7 holds the oscillator and the control pins, as the following table
shows.

========  ===  =====  ============
Port      Pin  Pad    Pin function
========  ===  =====  ============
clk_osc   K4   PL44A  PCLKT7_1
rst_n     N5   PL44D  PCLKC7_0
spi_sck   K5   PL41A  GR_PCLK7_1
spi_cs_n  J4   PL41B
spi_mosi  M6   PL41C  GR_PCLK7_0
spi_miso  M4   PL41D
irq       J6   PL38A
fault     K6   PL38B
========  ===  =====  ============

rst_n is sampled by the input register of its own I/O cell on the sdram
clock (specification, section 8.1). Its pad therefore needs I/O logic, and
it must feed no other cell, because nextpnr packs an input register only
for a pad that drives nothing else.

Bank 6 holds the input link. Every LVDS port is placed on the A pad of a true
LVDS pair, and the B pad of the pair carries its complement, as listed below.

===========  ========  =====  ==========  =====  ============
Port         True pin  Pad    Complement  Pad    Pin function
===========  ========  =====  ==========  =====  ============
lin_clk      H3        PL47A  J3          PL47B  PCLKT6_1
lin_frame    K2        PL50A  J1          PL50B  GR_PCLK6_0
lin_data[0]  L2        PL53A  M1          PL53B
lin_data[1]  N1        PL56A  N2          PL56B
lin_data[2]  P4        PL71A  P5          PL71B
lin_data[3]  R4        PL74A  T5          PL74B
===========  ========  =====  ==========  =====  ============

3.2 Right side
--------------

Bank 2 holds the output link on true LVDS pairs, as listed below. Bank 3 is
unused.

============  ========  =====  ==========  =====
Port          True pin  Pad    Complement  Pad
============  ========  =====  ==========  =====
lout_data[0]  C25       PR11A  C26         PR11B
lout_data[1]  D23       PR14A  D24         PR14B
lout_clk      D25       PR17A  E26         PR17B
lout_frame    F25       PR20A  F26         PR20B
lout_data[2]  F22       PR35A  F23         PR35B
lout_data[3]  J21       PR38A  K21         PR38B
============  ========  =====  ==========  =====

3.3 Top side
------------

Bank 1 holds the SDRAM clocks, the shared command and address bus, the
top byte lane of channel B and sd_dq_b[9], as the following table shows.

==============  ===================================  ==================
Ports           Pins                                 Pads
==============  ===================================  ==================
sd_clk_a        E13                                  PT69A
sd_cke          E14                                  PT69B
sd_cs_n         D13                                  PT71A
sd_ras_n        D14                                  PT71B
sd_cas_n        C13                                  PT74A
sd_we_n         C14                                  PT74B
sd_ba[1:0]      B13 B14                              PT76A, PT76B
sd_a[3:0]       A14 A15 D16 E16                      PT78A to PT80B
sd_a[7:4]       B16 C16 A16 A17                      PT83A to PT85B
sd_a[12:8]      B17 C17 D17 E17 C18                  PT96A to PT101A
free            D18 E19 D19 C19 B19 A18 A19 A21 A22  PT101B to PT110B
sd_dq_b[9]      B21                                  PT112A
sd_clk_b        C21                                  PT112B
sd_dq_b[31:24]  D21 E21 C22 D22 A23 B23 A24 A25      PT114A to PT121B
==============  ===================================  ==================

Bank 0 holds the data of channel A, one byte lane per row below.

==============  =================================  ===============
Ports           Pins                               Pads
==============  =================================  ===============
sd_dq_a[7:0]    A2 A3 B4 A4 D5 C5 E6 D6            PT4A to PT11B
sd_dq_a[15:8]   C6 B6 A5 A6 A8 A9 B8 C8            PT13A to PT20B
sd_dq_a[23:16]  E8 D8 D9 C9 E10 D10 C10 B10        PT49A to PT56B
sd_dq_a[31:24]  A10 A11 C11 B11 E11 D11 A12 A13    PT58A to PT65B
==============  =================================  ===============

3.4 Bottom side
---------------

Banks 8 and 4 hold the bottom 24 bits of channel B, and bank 8 also connects
the configuration flash, as listed below.

================  ===============================  ================  ====
Ports             Pins                             Pads              Bank
================  ===============================  ================  ====
sd_dq_b[7:0]      AA1 AB1 AC1 AD1 AE1 AF2 AB2 AC2  PB4A to PB13B     8
flash MISO        AD2                              PB11A             8
flash MOSI        AE2                              PB11B             8
flash CSSPIN      AA2                              PB15A             8
sd_dq_b[8]        AB3                              PB15B             8
free              AD3                              PB18A             8
sd_dq_b[15:10]    AA22 AA23 AB24 AA24 AB25 AA25    PB107A to PB112B  4
sd_dq_b[23:16]    AE25 AD25 AF25 AE26 AD26 AC26    PB114A to PB121B  4
                  AB26 AA26
================  ===============================  ================  ====

3.5 Pins with a second function
--------------------------------

The ports below sit on pads that the device database gives a second
function. Each is used as a plain I/O pin, and the second function is not
used.

==============================  =========================  ===================================
Ports                           Pins                       Second function
==============================  =========================  ===================================
sd_clk_a, sd_cke                E13, E14                   PCLKT1_1, PCLKC1_1
sd_cs_n, sd_ras_n               D13, D14                   PCLKT1_0, PCLKC1_0
sd_cas_n, sd_we_n               C13, C14                   GR_PCLK1_0, GR_PCLK1_1
sd_dq_a[1:0]                    A2, A3                     ULC_GPLL1T_IN, ULC_GPLL1C_IN
sd_dq_a[27:26]                  C11, B11                   GR_PCLK0_1, GR_PCLK0_0
sd_dq_a[31:28]                  E11, D11, A12, A13         PCLKT0_1, PCLKC0_1, PCLKT0_0,
                                                           PCLKC0_0
sd_dq_b[31:30]                  A24, A25                   URC_GPLL1T_IN, URC_GPLL1C_IN
sd_dq_b[5:0]                    AA1, AB1, AC1, AD1, AE1,   configuration data D7 to D2
                                AF2
sd_dq_b[7:6]                    AB2, AC2                   SN/CSN, CS1N
sd_dq_b[8]                      AB3                        DOUT/CSON
lout_data[0]                    C25 (complement C26)       URC_GPLL0T_IN (URC_GPLL0C_IN)
spi_sck, spi_mosi               K5, M6                     GR_PCLK7_1, GR_PCLK7_0
rst_n                           N5                         PCLKC7_0
lin_frame                       K2                         GR_PCLK6_0
==============================  =========================  ===================================

The PLL input pins are free of the PLLs, because both PLLs take clk_osc
through the primary clock network. The configuration data pins of bank 8
are unused in the master SPI mode of section 6, which takes only MISO, MOSI,
CSSPIN and the dedicated clock ball.

4 I/O settings
==============

The standard, drive, slew rate, pull and termination of every group of ports
are given in the following table.

=========================================================  ========  =====  ====  ====  ===========
Ports                                                      Standard  Drive  Slew  Pull  Termination
=========================================================  ========  =====  ====  ====  ===========
clk_osc                                                    LVCMOS25               none
rst_n, spi_cs_n                                            LVCMOS25               up
spi_sck, spi_mosi                                          LVCMOS25               down
spi_miso, irq, fault                                       LVCMOS25         slow
lin_clk, lin_frame, lin_data                               LVDS                         100 Ω
lout_clk, lout_frame, lout_data                            LVDS
sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a  LVCMOS33  16 mA  fast
sd_clk_a, sd_clk_b                                         LVCMOS33  12 mA  fast
sd_dq_a, sd_dq_b                                           LVCMOS33  8 mA   fast
=========================================================  ========  =====  ====  ====  ===========

The shared command and address pins drive four devices, each clock two and
each data pin one, and the drive strength follows these loads. The pulls hold
the control inputs at their idle levels while the spacecraft computer is
unpowered. The LVDS inputs are terminated on chip by 100 Ω across each pair,
so the board must not add a second termination. The 2.5 V outputs keep the
default drive, because nextpnr sets the drive strength on 3.3 V pins only.

5 Clock inputs
==============

The forwarded clock lin_clk is placed on PCLKT6_1 (H3). Only the PCLKT pins
of the left side reach ECLKSYNCB through dedicated routing. nextpnr routes
the edge clock from H3, H2, K4 and N6 and refuses it from the GR_PCLK pins,
the PLL input pins and plain pins. The 200 MHz FREQUENCY constraint on
lin_clk gives the 100 MHz link_in clock through CLKDIVF.

The board oscillator clk_osc is placed on PCLKT7_1 (K4) and reaches both PLLs
through the primary clock network. PLL A must sit at the upper right corner,
next to bank 2, to drive the edge clock of the output link, and nextpnr picks
that corner for it without a placement constraint. nextpnr derives the
constraints of every PLL output and every divided clock from the 25 MHz
FREQUENCY constraint on clk_osc. The PCLKT pins N6 and H2 on the left side
stay free.

6 Configuration pins
====================

The image is loaded by the master SPI port from one flash at 3.3 V, one bit
wide. The flash connects to CSSPIN (AA2), MOSI (AE2) and MISO (AD2) in bank 8
and to the dedicated clock ball. These three pins carry no port, and
SYSCONFIG MASTER_SPI_PORT=ENABLE keeps them with the flash after
configuration, so that the image can be reloaded after a configuration upset.
Nine other bank 8 pins carry sd_dq_b[8:0]. They can be driven during
configuration, which causes no contention because an SDRAM drives its data
pins only after a read command.

7 Checks
========

tools/pincheck.py checks the constraints against the port list of
engine_top, which it reads through Yosys, and against the device database.
It prints one line per check and a final count, and exits with an error if
any check fails. A missing database, a Yosys failure, a missing constraint
file or a statement that it cannot parse is a failure. The checks are listed
below.

==================  ==========================================================
Check               Fails when
==================  ==========================================================
lpf syntax          a statement, IOBUF attribute or SYSCONFIG key is unknown,
                    or a statement lacks its semicolon
port names          a constraint names something that is not a port bit
port classes        a port has no place in this plan
pin assigned        a port bit has no LOCATE, or two different ones
io type assigned    a port bit has no IO_TYPE, or two different ones
package pins        a pin is not a user pin of the package
pin used once       two port bits share a pin
configuration pins  a port uses CSSPIN, MOSI or MISO
bank and side       a port lies on a side that its class does not allow
io standard         an LVDS port is single-ended or the reverse, an LVDS port
                    is bidirectional, or DRIVE is set on a 2.5 V port
bank voltage        an IO_TYPE, a BANK line or CONFIG_IOVOLTAGE contradicts
                    3.3 V on the top and bottom or 2.5 V on the left and right
lvds pair           an LVDS port is not on the A pad of a true LVDS pair
lvds output         an LVDS output lies where no true LVDS driver exists
lvds complement     another port uses the complement pad of an LVDS port
io register site    an SDRAM or link port lies where the database cannot
                    configure the I/O logic of its pad
clock pins          lin_clk or clk_osc is not on a PCLKT pin of the left side
frequency           clk_osc is not constrained to 25 MHz or lin_clk to 200 MHz
==================  ==========================================================

The true LVDS pairs are found from the PIO settings of the I/O tiles in the
database. Only the A pads of the left and right sides have a true LVDS
driver, and the top and bottom tiles have no LVDS receiver.

nextpnr does not catch several of these faults. It ignores BANK lines, so a
bank takes its VCCIO from the I/O types alone. It places an LVDS output on a
top pad or on a C pad, accepts a port on the complement pad of an LVDS pair
or on a flash pin, and stops with an internal error when two ports share a
pin.

tests/cases/pins holds one constraint file per fault, each a copy of the
engine constraints with one change, and names the checks that must fail.
tools/tests_pins/run_cases.py requires each of them to fail on exactly these
checks and the engine constraints to pass. It also runs the check without
the database, without the constraint file, without Yosys, on a top level that
does not parse and on a top level with a port outside this plan.

The constraints were first placed and routed by nextpnr on two test tops
with the ports of engine_top, one of them with both PLLs, the edge clocks and
the DDR cells of both links. The whole engine was then placed and routed
with them in runs 13 and 14 (*Routed runs with registered releases, holds
and per-copy resets*, commits a5ba26c and 70197b1), where every port was
placed on its pin with its standard and ecppack packed the result. The pin
check passes all 20 checks on the constraints and the top level of commit
34dffe1, and every pin, pad, bank and pin function in sections 1 to 3 was
compared with the device database of the installed Trellis tree on that
commit.
