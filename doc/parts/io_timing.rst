.. ===========================================================================
.. io_timing.rst : external interface budgets and crossing bounds
.. ===========================================================================

=================================
Chirp-Scaling Engine: I/O Timing
=================================

The SDRAM pins are registered in the I/O cells on the sdram clock, with
the SDRAM clocks forwarded from DDR cells on the same clock and the read
data captured on two phases of the same PLL. Both links carry DDR data
beside a forwarded clock, through IDDRX2F and ODDRX2F cells on edge clocks.
The SPI port, the reset and the status pins have no clock relation to the
engine and are sampled or driven on the ctrl clock. Inside, the five domains
meet only through the crossings of the specification, section 7.2.

Each interface has a budget below that starts from its period or bit time,
takes off every term on the path and ends with the margin. Each pair of
clocks has a bound on its routed delay, which ``tools/cdc_check.py`` checks
against the log of a routed run.

1 Figures and their sources
===========================

Each term of a budget names its source, as listed below.

==============================  ============================================================
Source                          Meaning
==============================  ============================================================
specification                   a period, phase step or rule that the specification fixes
routed, run 8e5ac95/s1          taken from the routed design of that run
assumed (database)              device figure of the Trellis timing database that nextpnr
                                is built from, speed grade 8, not measured by the project
assumed (technical note)        pin-level example figure of the *ECP5 and ECP5-5G High-Speed
                                I/O Interface* technical note, section 5.13
assumed (SDRAM class)           the 133 MHz grade of 512 Mbit SDR SDRAM that the SDRAM
                                Controller part, section 3.3, takes as its device
assumed (board)                 board flight time or skew, until the board is known
assumed                         an allowance for a term that no tool reports
not measured                    no figure exists, and the term is named but not counted
==============================  ============================================================

Run 8e5ac95/s1 is the place and route of commit 8e5ac95 with the static
placer and router2 on seed 1 (*First routed run of the whole engine*, run 1).
It was repeated with the detailed timing report, which gives the routed
delay of every net. The repeat printed the same cross-domain and frequency
lines, so both are cited under one name. Two changes came after the run.
sd_dq_b[9] moved from pad AD3 to B21, and the SDRAM pin registers lost their
reset. The channel B figures below are given with and without that bit.

The database gives a minimum and a maximum over operating conditions, and
both are used. It has one figure per I/O type, so the drive and slew
settings of the pins are not reflected. The routed reports of nextpnr hold
no I/O buffer delay and no clock skew term, so the buffers are taken from
the database, and the clock skew between cells is an allowance.

2 Clocks and common terms
=========================

The clocks at the external interfaces are listed below (specification,
section 7.1).

=============  =========  ===========  ==========================================
Clock          MHz        Period (ns)  Interface
=============  =========  ===========  ==========================================
sdram          125        8.000        SDRAM command, address and data
capture A, B   125        8.000        SDRAM read capture, in 60° steps
link_in edge   200        5.000        input link, data on both edges
link_in        100        10.000       input link fabric
link_out edge  150        6.667        output link, data on both edges
link_out       75         13.333       output link fabric
ctrl           50         20.000       SPI port, reset, status pins
=============  =========  ===========  ==========================================

The terms below recur in several budgets.

======================================================  ================  =====================
Term                                                    Value (ns)        Source
======================================================  ================  =====================
I/O output register (OREG), clock to output             1.018             assumed (database)
I/O enable register (TSREG), clock to output            0.763             assumed (database)
ODDRX1F, clock to output                                0.739 to 0.743    assumed (database)
LVCMOS33 output buffer                                  1.819 to 2.193    assumed (database)
LVCMOS33 output buffer, enable to pad                   2.113 to 2.542    assumed (database)
LVCMOS33 input buffer                                   0.921 to 0.970    assumed (database)
LVCMOS25 output buffer                                  1.736 to 1.766    assumed (database)
LVCMOS25 input buffer                                   0.826 to 0.876    assumed (database)
Fabric register, setup and hold at M                    0 and 0.232       assumed (database)
PLL output jitter, peak to peak                         0.20              assumed
Duty-cycle error of the sdram clock, total spread       0.20              assumed
Clock skew between cells on one global clock            0.30              assumed
Capture phase step (one VCO period of 750 MHz)          1.333             specification
======================================================  ================  =====================

3 SDRAM command, address and write data
=======================================

The command, address and DQ registers sit in the I/O cells and change on
the sdram clock edge. The forwarded clocks come from ODDRX1F cells on the
same clock, with D0 low and D1 high, so the SDRAM clock rises half a period
after the command. The budget below is taken at the device pins, with time
counted from the sdram clock edge that launches a command. The shared
command and address pins drive four devices and a DQ pin one, and the
budget is the same for both because the board figures are assumed alike.

=================================================  ================  ===========================
Term                                               Value (ns)        Source
=================================================  ================  ===========================
Period                                             8.000             specification
Forwarded clock rises after half a period          4.000             specification
Duty-cycle error at that edge                      ±0.100            assumed
ODDRX1F and output buffer, clock                   2.558 to 2.936    assumed (database)
OREG and output buffer, command or data            2.837 to 3.211    assumed (database)
Board flight, clock and each command or DQ net     1.000             assumed (board)
Board skew of a net against its clock              ±0.100            assumed (board)
Device clock edge                                  7.458 to 8.036    sum of the above
Command valid at the device                        4.311 to 11.737   sum of the above
Device input setup, tIS                            1.500             assumed (SDRAM class)
Device input hold, tIH                             0.800             assumed (SDRAM class)
PLL jitter                                         0.200             assumed
Clock skew, ODDRX1F against the pin registers      0.300             assumed
Setup margin                                       1.147
Hold margin                                        2.401
=================================================  ================  ===========================

The setup margin is 7.458 − 4.311 − 1.5 − 0.2 − 0.3 ns and the hold margin
11.737 − 8.036 − 0.8 − 0.2 − 0.3 ns. sd_clk_b sits on the top side while
most of its data pins sit on the bottom, so for channel B the clock skew
allowance also stands for the difference between the top and bottom I/O clock
trees, which is not measured.

The path from the fabric into the pin registers is timed by nextpnr in the
sdram domain. In run 8e5ac95/s1 the latest write data arrived at the pin
register of sd_dq_b[22] (bottom side) 6.878 ns after the clock, against
8.000 − 0.113 ns of period less the register's setup, a margin of 1.01 ns.
The sdram clock as a whole routed at 71.9 MHz in that run, on a path from a
reset synchronizer to the reset of the channel B pin registers, which the
pin registers no longer have.

The bus turns from reading to writing in READ_TO_WRITE = 5 cycles. The last
read word leaves the bus at most tHZ = 5.4 ns (assumed, SDRAM class) after
the device edge three cycles after its READ, 37.44 ns after the READ leaves
the pin register, or 38.54 ns at the engine's pins. The engine drives the
bus again 40 + 0.763 + 2.113 = 42.88 ns after the same edge at the earliest,
so 4.34 ns separate the two drivers.

4 SDRAM read data
=================

4.1 Read window
---------------

Each channel is captured on its own phase of PLL A by fabric registers and
re-timed on the sdram clock (SDRAM Controller, section 5.2). The window of
one word is 5.300 ns at the devices. It is narrowed by every spread on the
path and by the phase step, because the capture edge can only be placed on
the 60° grid. What is left is the largest spread of the pad-to-capture
routing that a channel can carry, as the following table shows.

====================================================  ==============  ===========================
Term                                                  Value (ns)      Source
====================================================  ==============  ===========================
Window at the devices, tCK − tAC + tOH                5.300           assumed (SDRAM class)
Forwarded clock, spread of ODDRX1F and buffer         0.378           assumed (database)
Duty-cycle error of the sdram clock                   0.200           assumed
Board, DQ flight against the clock, spread            0.200           assumed (board)
Input buffer, spread                                  0.049           assumed (database)
Capture register setup and hold                       0.232           assumed (database)
PLL jitter                                            0.200           assumed
Clock skew, capture registers against pin registers   0.300           assumed
Capture phase step                                    1.333           specification
Left for the pad-to-capture routing spread            2.408
====================================================  ==============  ===========================

The routed pad-to-capture delays of run 8e5ac95/s1 and the margins that
follow are given below.

================================  ===============  =======  ==========  ===========================
Bits                              Routed (ns)      Spread   Margin      Source
================================  ===============  =======  ==========  ===========================
Channel A, all 32                 0.987 to 3.000   2.013    0.395       routed, run 8e5ac95/s1
Channel B, all 32                 0.756 to 5.537   4.781    −2.373      routed, run 8e5ac95/s1
Channel B, without sd_dq_b[9]     0.756 to 5.443   4.687    −2.279      routed, run 8e5ac95/s1
Channel B, top byte only          0.756 to 1.271   0.515    1.893       routed, run 8e5ac95/s1
Channel B, bottom 24 bits only    3.378 to 5.537   2.159    0.249       routed, run 8e5ac95/s1
================================  ===============  =======  ==========  ===========================

Channel A fits its window. Channel B does not, whatever its phase, because
its top byte reaches the capture registers 0.8 to 1.3 ns after the pads and
its bottom bits 3.4 to 5.5 ns after them. Its capture registers must be
placed beside their pads, which the engine's flow does not yet do. The move
of sd_dq_b[9] to the top side changes the worst bit but not the result.

4.2 Capture edge and read latency
---------------------------------

The position of the window follows from the assumed flight times. The
command reaches the pins two cycles after the READ decision (SDRAM
Controller, section 5.2), so with 1.000 ns of flight each way the window at
the capture registers of channel A lies between 49.756 and 51.484 ns after
the decision, once the jitter and clock skew allowances are taken from both
ends. The capture edges of CLKOS2 at the built phase (CLKOS2_CPHASE 7, 120°
after the sdram clock) fall at 42.667, 50.667 and 58.667 ns. The edge at
50.667 ns lies in the window with 0.911 ns of setup margin and 0.817 ns of
hold margin, and the word is re-timed at 56.000 ns, 5.333 ns later. That is
READ_LATENCY 7. The engine is built with READ_LATENCY 6, whose re-timing
edge at 48.000 ns takes the capture of 42.667 ns, 7.1 ns before the window,
so the engine would return the word of the column before on a board with
these delays. The SDRAM smoke test passes at READ_LATENCY 6 because it
models no I/O buffer and no board flight, apart from 1 ns on the channel B
clock.

From commit e07bbd2 every SDRAM output passes two fabric stages before its
pad register, so every time above moves two cycles (16 ns) later and the
figures become READ_LATENCY 9 needed against 8 built. The finding is
unchanged. The DQ enable's first stage is shared by a group of nearby pads
(SDRAM Controller, section 5.1), which keeps the count of stages, so the
bus turnaround of section 3 and these figures hold for it too.

The capture-to-re-timing paths routed in 1.376 ns (channel A) and 1.355 ns
(channel B) after the capture clock, including the register's clock to
output, within the 2 ns that the SDRAM Controller part, section 5.2, allows.
nextpnr does not relate the capture clocks to the sdram clock, so these
paths are checked only by the crossing bounds of section 9.

5 Input link
============

The digitizer forwards lin_clk at 200 MHz with its edges in the middle of
the data eye (an assumed figure of the specification, section 6.1). Each
lane passes a DELAYG in mode ECLK_CENTERED and an IDDRX2F on the left edge
clock, so the pin-level window of the device applies. The frame lane has
the same path as the data lanes. The budget of one bit is given below.

====================================================  ==============  ===========================
Term                                                  Value (ns)      Source
====================================================  ==============  ===========================
Bit time at 400 Mb/s                                  2.500           specification
Clock edge to data transition, each side              1.250           specification
Digitizer clock-to-data skew at its pins              ±0.200          assumed
Board skew of each lane against lin_clk               ±0.100          assumed (board)
Digitizer clock jitter                                ±0.100          assumed
Receive setup at the pins                             0.320           assumed (technical note)
Receive hold at the pins                              0.320           assumed (technical note)
Setup margin                                          0.530
Hold margin                                           0.530
====================================================  ==============  ===========================

The technical note gives its figure for the family's highest rate, 400 MHz
on the edge clock, and asks for the data sheet's current value. The
database holds the IDDRX2F cell alone (setup 0.284 ns and hold 0.098 ns
against the edge clock at the cell), without the DELAYG delay and the edge
clock insertion, so it cannot replace the pin-level figure. The skew
between lanes inside the device is not measured.

The IDDRX2F outputs reach the aligner registers 0.857 to 2.304 ns after the
link_in clock (routed, run 8e5ac95/s1; from commit 44564e5 the marker
compare sits on this path and the figure is not yet measured again), a
margin of 7.696 ns on the 10 ns period, or 7.343 ns if the 0.353 ns clock to output of the IDDRX2F in the
database is not already counted in the routed figure. The link_in clock as
a whole routed at 91.1 MHz in that run, on a counter path, not on the
receive path.

6 Output link
=============

The output lanes and lout_clk leave through ODDRX2F cells on the right edge
clock, and the clock edges fall on the bit boundaries. The downlink
formatter delays the clock or the data by half a bit and samples there (an
assumed figure of the specification, section 6.2). The budget of one bit at
the receiver is given below.

====================================================  ==============  ===========================
Term                                                  Value (ns)      Source
====================================================  ==============  ===========================
Bit time at 300 Mb/s                                  3.333           specification
Half bit, the receiver's sampling offset              1.667           specification
Clock-to-data skew at the engine's pins               ±0.160          assumed (technical note)
Board skew of each lane against lout_clk              ±0.100          assumed (board)
Error of the receiver's half-bit delay                ±0.200          assumed
Receiver setup                                        0.300           assumed
Receiver hold                                         0.300           assumed
PLL jitter of the 150 MHz output                      ±0.100          assumed
Setup margin                                          0.807
Hold margin                                           0.807
====================================================  ==============  ===========================

Clock and data pass the same cells (ODDRX2F 0.973 to 0.977 ns and LVDS
output 0.957 to 0.959 ns in the database), so the cells add 0.006 ns of
spread. The skew of the right edge clock between pads PR11 and PR38 is not
measured. The fabric registers of the transmitter reach the ODDRX2F inputs
1.082 to 2.202 ns after the link_out clock (routed, run 8e5ac95/s1), a
margin of 11.039 ns against 13.333 ns less the 0.092 ns setup of the cell.
The word boundary of the 4:1 transmitters is fixed by resetting CLKDIVF
while the edge clock is stopped (Link Units, section 2.2).

7 SPI port
==========

7.1 Inputs
----------

spi_sck, spi_cs_n and spi_mosi are asynchronous to the engine. Each copy of
the port samples them through two flops of its own on the 20 ns ctrl clock
(Control Plane, section 3.1), and takes spi_mosi from the same sample as the
spi_sck edge that it detects. spi_mosi must therefore hold around the rising
edge of spi_sck for one ctrl cycle plus the routing skew between the two
pins, as the following table shows for the hold side. The setup side is
alike with its own 160 ns.

====================================================  ==============  ===========================
Term                                                  Value (ns)      Source
====================================================  ==============  ===========================
spi_sck low and high time, at least                   160.0           specification
spi_mosi held after the rising edge, at least         160.0           specification
Host output skew, spi_mosi against spi_sck            10.0            assumed
Board skew                                            1.0             assumed (board)
Input buffers                                         0.826 to 0.876  assumed (database)
Routing to the first flops, spi_sck                   1.837 to 2.461  routed, run 8e5ac95/s1
Routing to the first flops, spi_mosi                  1.925 to 2.135  routed, run 8e5ac95/s1
Routing to the first flops, spi_cs_n                  2.142 to 2.325  routed, run 8e5ac95/s1
Skew of spi_sck against spi_mosi at the flops         0.586           routed, run 8e5ac95/s1
Sampling uncertainty, one ctrl cycle                  20.0            specification
Hold margin                                           128.4
====================================================  ==============  ===========================

The hold margin is 160 − 10 − 1 − 0.586 − 20 ns, where the buffer spread of
0.050 ns is carried in the skew.

7.2 spi_miso
------------

spi_miso changes after a falling edge of spi_sck, once the edge has passed
the synchronizer, the edge detection and the output flop of each copy, the
vote and the pad. Its delay is built up below and compared with the limit of
the Interface, section 2.2, and with the host's next rising edge.

====================================================  ==============  ===========================
Term                                                  Value (ns)      Source
====================================================  ==============  ===========================
spi_sck input buffer, at most                         0.876           assumed (database)
spi_sck routing to the first flop, at most            2.461           routed, run 8e5ac95/s1
Synchronizer, edge detection and output flop          60.0            specification
Output flop through the vote to the pad               4.402           routed, run 8e5ac95/s1
LVCMOS25 output buffer                                1.766           assumed (database)
spi_miso change after spi_sck falls, at the pins      69.505
Limit of the interface                                100.0           specification
Margin to the limit                                   30.495
Board flight, both ways                               2.0             assumed (board)
Host input setup                                      10.0            assumed
Host samples at the next rising edge, at least        160.0           specification
Margin at the host                                    78.495
====================================================  ==============  ===========================

irq and fault leave through the same kind of path, a flop of each copy and
the vote. They reach their pads 3.481 ns and 4.134 ns after the ctrl clock
(routed, run 8e5ac95/s1), and the output buffer adds 1.766 ns. The host reads them as levels
with no timing relation to its own clock.

8 Reset and status pins
=======================

rst_n asserts every domain reset at once through the input buffer and an OR
gate per domain, without a clock. Each domain has three synchronizers of
three stages (rst_sync), so a release reaches the domain two to three
cycles after rst_n rises, and the three copies of a domain may leave reset
one cycle apart, which their vote repairs. The routed delays from rst_n to
the synchronizers of each domain are given below, each with its bound of
one destination period (section 9).

=============  ==============  ==============  ==========  ===========================
Domain         Routed (ns)     Bound (ns)      Margin      Source
=============  ==============  ==============  ==========  ===========================
sdram          6.86            8.00            1.14        routed, run 8e5ac95/s1
core           3.86            11.11           7.25        routed, run 8e5ac95/s1
ctrl           3.42            20.00           16.58       routed, run 8e5ac95/s1
link_in        3.00            10.00           7.00        routed, run 8e5ac95/s1
link_out       7.08            13.33           6.25        routed, run 8e5ac95/s1
=============  ==============  ==============  ==========  ===========================

The Interface gives no minimum width for rst_n. Any pulse that the input
buffer passes resets the engine, because no filter follows the pin, so the
board must drive rst_n free of glitches. The shortest pulse that the
registers accept is not measured. clk_osc feeds both PLLs, and its jitter is
part of the PLL jitter allowance of section 2. The status pins irq and fault
are treated in section 7.2.

9 Crossing bounds
=================

Each pair of clocks that the routed log reports has a bound in
``flow/crossings.tsv``. The bounds follow the rules below.

- A gray-coded pointer or count, a handshake through a synchronizer, a
  toggle, or data held stable until a synchronized request has been seen,
  is bounded by one period of the faster clock of the pair. A gray code then
  never shows two changed bits in one sample, and held data settles before
  the request that announces it.
- An asynchronous assertion into another domain (a crossing reset, the
  clock-loss reset, ECLKSYNCB stop, CLKDIVF reset) is bounded the same way,
  so every flop that it reaches sees it within one cycle of the others.
- The board reset into the synchronizers of a domain is bounded by one
  period of that domain.
- The transfer from a capture register to the re-timing register is
  bounded by 2 ns (SDRAM Controller, section 5.2).
- A pin path is bounded by its budget. The SDRAM read pads take the
  2.408 ns of section 4.1, rounded down to 2.40 ns. The SPI inputs take one
  ctrl cycle (section 7.1). The spi_miso, irq and fault outputs take 8.2 ns,
  the 10 ns beyond three ctrl cycles that the Control Plane, section 3.1,
  allows for spi_miso, less the 1.766 ns buffer. The input side of spi_sck
  is counted in section 7.2 against the limit of the interface.

In the table below, async stands for the pins and the unclocked cell
inputs, which nextpnr reports as <async>. The log reports only the longest
path of each pair, so a pair that holds
several crossings takes the smallest of their bounds. A pad bound applies
to the longest path, although the read budget limits the spread. The bound
is therefore sufficient but not necessary, and it fails channel A, whose
spread fits (section 4.1). The pairs and their bounds are listed below with
the routed figures of run 8e5ac95/s1.

================  ================  ==========  ==========  =========================================
From              To                Bound (ns)  Routed      Crossings
================  ================  ==========  ==========  =========================================
link_in           sdram             8.00        2.24        input staging, line counts, slot headers
sdram             link_in           8.00        1.12        input staging, released count, reset
sdram             core              8.00        1.37        pass 1 and 3 read FIFO, pass 2 read
                                                            pairs, pass start
core              sdram             8.00        1.37        pass 1 write FIFO, pass 2 write pairs,
                                                            pass done
core              link_out          11.11       1.11        output lines, line header
link_out          core              11.11       1.30        read pointer, frame sent, drain done
ctrl              sdram             8.00        1.02        block settings snapshot
sdram             ctrl              8.00        1.79        counter events, outcomes, status
ctrl              core              11.11       1.02        take-table words and commit
core              ctrl              11.11       1.59        counter events, outcomes, status
link_in           ctrl              10.00       1.58        frame events, clock beacon, counters
ctrl              link_in           10.00       3.55        clock-loss reset, CLKDIVF and IDDRX2F
                                                            reset
sdram             link_out          8.00        2.25        link_out reset during the output start
sdram             async             8.00        1.10        ECLKSYNCB stop of the output edge clock
capture A         sdram             2.00        1.38        read re-timing, channel A
capture B         sdram             2.00        1.36        read re-timing, channel B
async             capture A         2.40        3.00        SDRAM read data, channel A
async             capture B         2.40        5.54        SDRAM read data, channel B
async             sdram             8.00        6.86        board reset
async             core              11.11       3.86        board reset
async             ctrl              20.00       3.42        board reset, SPI inputs
async             link_in           10.00       3.00        board reset
async             link_out          13.33       7.08        board reset
ctrl              async             8.20        4.40        spi_miso, irq, fault
================  ================  ==========  ==========  =========================================

Two pairs carry crossings that the specification, section 7.2, does not
list. The output start-up (Link Units, section 2.2) runs on the sdram clock,
stops the right edge clock, resets its CLKDIVF and holds the link_out reset
meanwhile. link_out itself sends no event to ctrl, so the pair link_out to
ctrl does not exist. Its frame and drain events reach ctrl through core.

10 Checks
=========

``make cdc`` runs ``tools/cdc_check.py`` on the log of a routed run. The
check reads only the report that follows the router's last "Routing
complete." line and fails in the cases below.

- The log has no routed report, or its report has no cross-domain line.
- A "Max delay" line cannot be parsed, names a pair twice or involves a
  falling edge, for which no bound is derived.
- A pair of the log is not in the table, or a pair of the table has no line.
- A routed delay exceeds the bound of its pair.
- The table cannot be read.

On run 8e5ac95/s1 the check fails. Its 24 pairs match the table exactly,
and 22 are within their bounds. The two SDRAM read pads are not, at
3.00 ns for channel A and 5.54 ns for channel B against 2.40 ns. The test
of the tool (tools/tests/test_cdc_check.py) runs it on an excerpt of that
log, which must fail on exactly these two pairs, and on copies of the
excerpt doctored for each case of failure above, with a passing copy as the
reference.

The check does not see the following. nextpnr reports no hold figures, no
clock skew and no insertion delay of the global and edge clocks, and it
does not time the pin side of the IDDRX2F and ODDRX2F cells. A pair's line
names only its longest path, so a shorter crossing of the same pair is
checked against the tightest bound of the pair, never against its own
budget. Every assumed figure of sections 3 to 8 stands until the board, the
digitizer, the downlink formatter and the device data sheet replace it.
