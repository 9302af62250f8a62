.. ===========================================================================
.. io_timing.rst : external interface budgets and crossing bounds
.. ===========================================================================

=================================
Chirp-Scaling Engine: I/O Timing
=================================

The SDRAM pins are registered in the I/O cells on the sdram clock, read
data included, and the two SDRAM clocks are forwarded from ODDRX1F cells on
their own outputs of PLL A, whose phase places the read window on the sdram
clock. Both links carry DDR data beside a forwarded clock, through IDDRX2F
and ODDRX2F cells on edge clocks. The SPI port and the status pins have no
clock relation to the engine and are sampled or driven on the ctrl clock.
The reset pin is sampled in its I/O cell on the sdram clock. Inside, the
five domains meet only through the crossings of the specification,
section 7.2.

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
placed, run capture/s1          estimate that nextpnr prints after placement, before routing
routed, runs 13 and 14          routed design of the whole engine, seed 1 of runs 13 and 14
                                of *Routed runs with registered releases, holds and per-copy
                                resets* (commits a5ba26c and 70197b1)
routed, pack check s1, s2       the SDRAM controller alone on the engine's SDRAM pins
                                (SDRAM Controller, section 8), seeds 1 and 2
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
lines, so both are cited under one name. Its SDRAM and reset figures
describe the fabric read capture that the I/O-cell registers replaced, and
they are no longer quoted here. Run capture/s1 is the place and route of
the whole engine with the read data and the reset pin registered in the I/O
cells (sections 3, 4 and 8), with the same flow on seed 1, from the tree of
commit dcbe771 with that change. Its router had not converged when it was
stopped (router2 at iteration 14 with 6,960 overused wires after about 52
minutes, on a shared machine), so only the estimates after placement are quoted
from it. The pack checks place and route the controller of the same tree
alone, with its pins where the engine has them, and were repeated with the
detailed timing report.

The database gives a minimum and a maximum over operating conditions, and
both are used. It has one figure per I/O type, so the drive and slew
settings of the pins are not reflected. The routed reports of nextpnr hold
no I/O buffer delay, no clock skew term and no delay from a pad into its own
I/O cell, so the buffers are taken from the database, the clock skew between
cells is an allowance and the pad-to-register wire inside the cell is not
counted.

2 Clocks and common terms
=========================

The clocks at the external interfaces are listed below (specification,
section 7.1).

=============  =========  ===========  ==========================================
Clock          MHz        Period (ns)  Interface
=============  =========  ===========  ==========================================
sdram          125        8.000        SDRAM command, address and data, rst_n
forward A, B   125        8.000        forwarded SDRAM clocks, 3.333 ns after sdram
link_in edge   200        5.000        input link, data on both edges
link_in        100        10.000       input link fabric
link_out edge  150        6.667        output link, data on both edges
link_out       75         13.333       output link fabric
ctrl           50         20.000       SPI port, status pins
=============  =========  ===========  ==========================================

The terms below recur in several budgets.

======================================================  ================  =====================
Term                                                    Value (ns)        Source
======================================================  ================  =====================
I/O output register (OREG), clock to output             1.018             assumed (database)
I/O enable register (TSREG), clock to output            0.763             assumed (database)
I/O input register (IREG), setup and hold at DI         0.317 and 0.258   assumed (database)
I/O input register (IREG), clock to output              0.364             assumed (database)
ODDRX1F, clock to output                                0.739 to 0.743    assumed (database)
LVCMOS33 output buffer                                  1.819 to 2.193    assumed (database)
LVCMOS33 output buffer, enable to pad                   2.113 to 2.542    assumed (database)
LVCMOS33 input buffer                                   0.921 to 0.970    assumed (database)
LVCMOS25 output buffer                                  1.736 to 1.766    assumed (database)
LVCMOS25 input buffer                                   0.826 to 0.876    assumed (database)
Fabric register, setup and hold at M                    0 and 0.232       assumed (database)
PLL output jitter, peak to peak                         0.20              assumed
Clock skew between cells on the global clocks           0.30              assumed
Forwarded clock phase after the sdram clock             3.333             specification
PLL phase step (one eighth of a 750 MHz VCO period)     0.167             specification
======================================================  ================  =====================

3 SDRAM command, address and write data
=======================================

The command, address, DQ and DQ enable registers sit in the I/O cells and
change on the sdram clock edge. The forwarded clocks come from ODDRX1F cells
clocked by PLL A's CLKOS2 (sd_clk_a) and CLKOS3 (sd_clk_b), with D0 high
and D1 low, so each SDRAM clock rises with its PLL output, 3.333 ns after
the sdram clock (CPHASE 7 and FPHASE 4 against CLKOP's CPHASE 5). Only
rising edges are used, so the duty cycle of the sdram clock drops out. The
budget below is taken at the device pins, with time counted from the sdram
clock edge that launches a command. The shared command and address pins
drive four devices and a DQ pin one, and the budget is the same for both
because the board figures are assumed alike.

=================================================  ================  ===========================
Term                                               Value (ns)        Source
=================================================  ================  ===========================
Period                                             8.000             specification
Forwarded clock phase                              3.333             specification
ODDRX1F and output buffer, clock                   2.558 to 2.936    assumed (database)
Board flight of the clock                          1.000             assumed (board)
Device clock edge                                  6.891 to 7.269    sum of the above
OREG and output buffer, command or data            2.837 to 3.211    assumed (database)
Board flight of each command or DQ net             0.900 to 1.100    assumed (board)
Command valid at the device                        4.311 to 11.737   sum of the above
TSREG and enable to pad, first word of a write     2.876 to 3.305    assumed (database)
First write word valid at the device               4.405 to 11.737   sum of the above
Device input setup, tIS and tDS                    1.500             assumed (SDRAM class)
Device input hold, tIH and tDH                     0.800             assumed (SDRAM class)
PLL jitter                                         0.200             assumed
Clock skew, ODDRX1F against the pin registers      0.300             assumed
Setup margin, command and data                     0.580
Setup margin, first word of a write                0.486
Hold margin                                        3.168
=================================================  ================  ===========================

The setup margin is 6.891 − 4.311 − 1.5 − 0.2 − 0.3 ns, or 6.891 − 4.405 ns
less the same terms for the first word, whose pad is switched on by the
enable register in the same cycle. The hold margin is
11.737 − 7.269 − 0.8 − 0.2 − 0.3 ns. sd_clk_b sits on the top side while
most of its data pins sit on the bottom, so for channel B the clock skew
allowance also stands for the difference between the top and bottom I/O clock
trees, which is not measured. Each channel has its own PLL output, so its
phase can be moved in steps of 0.167 ns once the board is known. One step
later moves 0.167 ns from the read setup margin of section 4 to the setup
margin here.

The paths from the fabric into the pin registers are timed by nextpnr in
the sdram domain against 8.000 ns less the setup of the cell (0.113 ns for
OREG, 0.155 ns for TSREG). Every output passes OUTPUT_STAGES = 2 fabric
registers between the controller's command register and its pin register,
so a far pad is reached in three cycles. The routed figures are given in
section 4.3.

The bus turns from reading to writing in READ_TO_WRITE = 5 cycles. The last
read word leaves the bus at most tHZ = 5.4 ns (assumed, SDRAM class) after
the device edge three cycles after its READ, 7.269 + 24 + 5.4 = 36.669 ns
after the READ leaves the pin register, or 37.769 ns at the engine's pins.
The engine drives the bus again 40 + 0.763 + 2.113 = 42.876 ns after the same
edge at the earliest, so 5.107 ns separate the two drivers at the engine's
pins and 7.107 ns at the devices.

4 SDRAM read data
=================

4.1 Read window
---------------

Each DQ pin has its input register (IREG) in its I/O cell on the sdram clock,
beside the output and enable registers, so no capture clock and no crossing
is left on the read path. The window is placed by the phase of the
forwarded clock. The devices drive the word of a READ registered at device
edge n from edge n + CL − 1, valid tAC after that edge, and hold it until
tOH after edge n + CL. The budget below is taken at the input register, with
time counted from the sdram edge that launches the READ.

====================================================  ================  ===========================
Term                                                  Value (ns)        Source
====================================================  ================  ===========================
Device clock edge of the READ (section 3)             6.891 to 7.269    assumed (database, board)
Edge n + CL − 1, two periods after the READ edge      16.000            specification
Edge n + CL, three periods after the READ edge        24.000            specification
Device output valid after edge n + CL − 1, tAC        5.400             assumed (SDRAM class)
Device output hold after edge n + CL, tOH             2.700             assumed (SDRAM class)
Board flight of each DQ net                           0.900 to 1.100    assumed (board)
LVCMOS33 input buffer                                 0.921 to 0.970    assumed (database)
Word valid at the input register                      30.739 to 35.412
Sampling edge, four periods after the READ            32.000            specification
IREG setup and hold                                   0.317, 0.258      assumed (database)
PLL jitter                                            0.200             assumed
Clock skew, ODDRX1F against the pin registers         0.300             assumed
Setup margin                                          0.444
Hold margin                                           2.654
====================================================  ================  ===========================

The word is valid from 7.269 + 16 + 5.4 + 1.1 + 0.970 ns to
6.891 + 24 + 2.7 + 0.9 + 0.921 ns, a window of 4.673 ns. The setup margin is
32 − 30.739 − 0.317 − 0.2 − 0.3 ns and the hold margin
35.412 − 32 − 0.258 − 0.2 − 0.3 ns. The phase was chosen to give the read
setup and the command setup of section 3 about the same margin, because
they move in opposite directions with the phase and their sum is fixed at
1.024 ns by the assumed figures. A fixed input delay (DELAYG) on the
DQ pins would move the window later and take from the read setup margin,
which is the short side, so none is used. The routing inside the device no
longer enters the read window. The pad-to-register wire of the I/O cell is
fixed and the same for every pin.

4.2 Read latency
----------------

The READ decision reaches the pin registers after the controller's command
register and the two fabric stages, four cycles after the decision (SDRAM
Controller, section 5.1). The input registers take the word four cycles
after that (section 4.1). The word then passes the INPUT_STAGES = 1 fabric
stage and the former capture register and enters sdram_core's read data
register three cycles after the input registers. That is
READ_LATENCY = 4 + 4 + 3 = 11, which engine_top sets. The cycle count holds
while the word is valid at the input register across the sampling edge at
32 ns, that is for any board whose delays keep the window of section 4.1
around that edge. The smoke test fails at READ_LATENCY 10 and 12 (SDRAM
Controller, section 8).

4.3 Routed paths of the pin registers
-------------------------------------

The read word leaves the input registers on the sdram clock, and the paths
from the fabric into the output and enable registers end there too, so
nextpnr times all of them in the sdram domain against 8 ns less the setup
of the receiving register. The routed figures are given below as the latest
arrival after the launching clock edge, clock to output included, for the
controller alone, the worst of the two seeds.

==========================================  ===========  ===========================
Path                                        Arrival      Source
==========================================  ===========  ===========================
last stage to command and address OREG      2.130        routed, pack check s1, s2
last stage to DQ OREG, channel A            1.982        routed, pack check s1, s2
last stage to DQ OREG, channel B            4.091        routed, pack check s1, s2
last stage to DQ TSREG, channel A           1.230        routed, pack check s1, s2
last stage to DQ TSREG, channel B           1.853        routed, pack check s1, s2
IREG to read stage, channel A               1.368        routed, pack check s1, s2
IREG to read stage, channel B               1.917        routed, pack check s1, s2
read stage to sdram_core, channel A         1.004        routed, pack check s1, s2
read stage to sdram_core, channel B         2.980        routed, pack check s1, s2
==========================================  ===========  ===========================

The worst path, 4.091 ns, leaves 3.796 ns of the 7.887 ns that the OREG
setup allows. The controller alone meets 125 MHz at 167.3 and 174.1 MHz on
the two seeds. In the whole engine the controller sits farther from the
bottom pins. None of the 36 failing sdram endpoints of run 13 seed 1
(commit a5ba26c) is a pin register, so these paths met the 8 ns period
there, but their arrival times were not extracted from that run.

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

rst_n is sampled by the input register of its I/O cell on the sdram clock
(specification, section 8.1), so the pad is no longer routed into the
fabric. The pin register feeds 22 filters (rst_board), one per reset
synchronizer copy, and each filter drives the asynchronous preset of its
synchronizer through the OR with the domain's own sources. The route from
the pad into the sdram synchronizers, which missed its 8 ns bound on every
seed of the fabric design, is thereby cut into two sdram paths that nextpnr
times against the 8 ns period. The filters of the other domains reach their
synchronizers through crossings from sdram, bounded by one sdram period as
every asynchronous assertion into another domain (section 9).

A falling rst_n is sampled at the next sdram edge. Each filter takes the
sample into a register of its own at the edge after, and it asserts at the
edge after the second low sample has reached that register. That is the
fourth sdram edge after the fall, 24 to 32 ns after it, so every domain is
in reset within four sdram cycles and 8 ns of routing. A rising rst_n
releases the filters two edges after its first high sample, and each domain
then leaves reset two to three of its own cycles later through its
three-stage synchronizers. The three copies of a domain may leave one cycle
apart, which their vote repairs.

After placement the filters of run capture/s1 sit beside the synchronizers
that they drive, from column 2 for ctrl to column 106 for link_out, with
the pad at column 0. The paths from the pin register to the filters and
from the sdram filters to the sdram synchronizers are sdram paths, which
nextpnr times against the period. The other domains are reached through the
pairs from sdram, whose estimates after the placement of run capture/s1 are
given below. Each estimate is the longest path of its pair, the board reset
copies among others. The routed delays of the same pairs in runs 13 and 14
are given in section 9.

=============  ==================  ==============  ==========  ===========================
Domain         Pair                Estimate (ns)   Bound (ns)  Source
=============  ==================  ==============  ==========  ===========================
sdram          inside sdram        not reported    8.00        timed as the sdram clock
core, table    sdram to core       2.35            8.00        placed, run capture/s1
ctrl           sdram to ctrl       2.10            8.00        placed, run capture/s1
link_in        sdram to link_in    2.23            8.00        placed, run capture/s1
link_out       sdram to link_out   1.85            8.00        placed, run capture/s1
=============  ==================  ==============  ==========  ===========================

rst_n must be held low for at least three sdram cycles (24 ns). A low pulse
of one cycle or less is sampled at most once and is ignored, and a pulse
between one and three cycles may or may not reset the engine. The Interface,
section 1.1, gives the same minimum at the pin. An upset of the pin register
is a one-sample pulse and is ignored the same way.
clk_osc feeds both PLLs, and its jitter is part of the PLL jitter allowance
of section 2. The status pins irq and fault are treated in section 7.2.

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
  clock-loss reset, ECLKSYNCB stop, CLKDIVF reset, the board reset copies of
  section 8) is bounded the same way, so every flop that it reaches sees it
  within one cycle of the others.
- A pin path through the fabric is bounded by its budget. The SPI inputs
  take one ctrl cycle (section 7.1). The spi_miso, irq and fault outputs take 8.2 ns,
  the 10 ns beyond three ctrl cycles that the Control Plane, section 3.1,
  allows for spi_miso, less the 1.766 ns buffer. The input side of spi_sck
  is counted in section 7.2 against the limit of the interface.
- A path from a pad into a register of its own I/O cell, or from such a
  register to its pad, is no crossing. Its timing is the budget of its
  interface (sections 3, 4 and 8). nextpnr 0.11 does not report these
  paths, and ``tools/cdc_check.py`` accepts a pair that has no line in the
  table only when the critical path that the log gives for it is one net
  between a pad and an I/O-cell register.

In the table below, async stands for the pins and the unclocked cell
inputs, which nextpnr reports as <async>. The log reports only the longest
path of each pair, so a pair that holds several crossings takes the
smallest of their bounds. The PLL lock outputs are unclocked too, but
nextpnr reports no path from them. The pairs and their bounds are listed
below with the routed delay of each pair in runs 13 and 14 (*Routed runs
with registered releases, holds and per-copy resets*, seed 1, commits
a5ba26c and 70197b1), as ``tools/cdc_check.py`` reads them from the logs of
those runs. The crossings that each pair carries are those of the
specification, section 7.2.

================  ================  ==========  ==========  ==========  ==========================================
From              To                Bound (ns)  Run 13      Run 14      Crossings
================  ================  ==========  ==========  ==========  ==========================================
link_in           sdram             8.00        2.89        3.77        input staging, committed count, headers,
                                                                        CRC count
sdram             link_in           8.00        2.22        2.38        released count, staging reset, board
                                                                        reset
sdram             core              8.00        2.32        2.41        read buffers, messages, pointers back,
                                                                        board reset of core and table
core              sdram             8.00        2.81        2.68        write buffer, messages, pointers back
core              link_out          11.11       1.95        2.79        output lines and records
link_out          core              11.11       1.71        2.14        requested and sent counts
ctrl              sdram             8.00        0.94        1.02        request of the sdram counter link
sdram             ctrl              8.00        1.90        2.13        sdram counter events, board reset
ctrl              core              11.11       2.17        2.60        messages, counter link requests
core              ctrl              11.11       2.53        2.64        messages, core counter events
link_in           ctrl              10.00       1.71        1.61        link counter events, clock beacon
ctrl              link_in           10.00       3.97        4.53        clock-loss reset, ECLKSYNCB stop, CLKDIVF
                                                                        reset, counter link request
sdram             link_out          8.00        2.56        2.21        output start-up, board reset
sdram             async             8.00        1.74        1.37        ECLKSYNCB stop of the output edge clock
async             ctrl              20.00       2.69        2.55        SPI inputs
ctrl              async             8.20        4.82        4.53        spi_miso, irq, fault
================  ================  ==========  ==========  ==========  ==========================================

Every pair is within its bound in both runs, and the smallest margin is
3.38 ns, on the status outputs of run 13. The capture clocks of the earlier
design, their four pairs and the board reset pairs from async into sdram,
core, link_in and link_out are gone. The board reset reaches core, link_in,
link_out and ctrl from the sdram filters and is carried by the pairs from
sdram, under the one-period bound of an asynchronous assertion. link_out
sends no event to ctrl, so the pair link_out to ctrl does not exist. Its
frame and drain events reach ctrl through core.

10 Checks
=========

``make cdc`` runs ``tools/cdc_check.py`` on the log of a routed run. The
check reads only the report that follows the router's last "Routing
complete." line and fails in the cases below.

- The log has no routed report, or its report has no cross-domain line.
- A "Max delay" line cannot be parsed, names a pair twice or involves a
  falling edge, for which no bound is derived.
- A pair of the log is not in the table, unless its critical path is one
  net between a pad and an I/O-cell register (section 9), or a pair of the
  table has no line.
- A routed delay exceeds the bound of its pair.
- The table cannot be read.

``make cdc`` passes on seed 1 of runs 13 and 14. Each log holds the 16
pairs of the table and no other, and the tool prints 18 passed lines, the
table, the routed report and the 16 pairs. It was not run on the seeds of
those runs that did not route. The test of the tool
(tools/tests/test_cdc_check.py) runs it on an excerpt of run 8e5ac95/s1,
which must fail on exactly the four pairs of its capture clocks and its four
pairs of the board reset into sdram, core, link_in and link_out, on a copy
without these eight pairs, which must pass, and on copies of that one
doctored for each case of failure above. One copy adds a pair whose path
runs from a pad into its I/O-cell register alone and must pass, and another
routes the same pair through a LUT and must fail.

The check does not see the following. nextpnr reports no hold figures, no
clock skew and no insertion delay of the global and edge clocks, and it
does not time the pin side of the IDDRX2F and ODDRX2F cells, nor of the
SDRAM and rst_n I/O-cell registers, which sections 3, 4 and 8 budget. A pair's line
names only its longest path, so a shorter crossing of the same pair is
checked against the tightest bound of the pair, never against its own
budget. Every assumed figure of sections 3 to 8 stands until the board, the
digitizer, the downlink formatter and the device data sheet replace it.
