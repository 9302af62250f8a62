.. ===========================================================================
.. interface.rst : ports, registers and frames of the engine
.. ===========================================================================

===============================
Chirp-Scaling Engine: Interface
===============================

The engine is seen through its pins, an SPI register port, the input and
output link frames and the take table that the spacecraft computer loads for
each data take. The behaviour behind them is given in *Chirp-Scaling Engine:
Specification*, and the frame and table formats in *Chirp-Scaling Engine:
Arithmetic and Frames*, called the arithmetic part below. Every figure in
this document was read from the RTL of commit 34dffe1, except those corrected
or added since, which were read from the RTL of later commits, the latest
being 63b4477.

1 Ports
=======

1.1 Port list
-------------

The top level (engine_top) has the ports below. The pin of each port bit is
given in *Chirp-Scaling Engine: Pins and Banks*, section 3, and the clock
domains in the specification, section 7.

==========  =====  =====  ========  ==========  ===========  ========  ====================================
Port        Dir    Width  I/O type  Bank        Side         Domain    Function
==========  =====  =====  ========  ==========  ===========  ========  ====================================
clk_osc     in     1      LVCMOS25  7           left         \-        25 MHz board oscillator (assumed
                                                                       figure)
rst_n       in     1      LVCMOS25  7           left         sdram     board reset, active low
spi_sck     in     1      LVCMOS25  7           left         ctrl      SPI clock, mode 0
spi_cs_n    in     1      LVCMOS25  7           left         ctrl      SPI chip select, active low
spi_mosi    in     1      LVCMOS25  7           left         ctrl      SPI data in
spi_miso    out    1      LVCMOS25  7           left         ctrl      SPI data out
irq         out    1      LVCMOS25  7           left         ctrl      interrupt, active high
fault       out    1      LVCMOS25  7           left         ctrl      uncorrectable error seen, active high
lin_clk     in     1      LVDS      6           left         link_in   digitizer clock, 200 MHz, both edges
lin_frame   in     1      LVDS      6           left         link_in   input frame lane
lin_data    in     4      LVDS      6           left         link_in   input data lanes
lout_clk    out    1      LVDS      2           right        link_out  output clock, 150 MHz, both edges
lout_frame  out    1      LVDS      2           right        link_out  output frame lane
lout_data   out    4      LVDS      2           right        link_out  output data lanes
sd_clk_a    out    1      LVCMOS33  1           top          forward   SDRAM clock, channel A
sd_clk_b    out    1      LVCMOS33  1           top          forward   SDRAM clock, channel B
sd_cke      out    1      LVCMOS33  1           top          sdram     SDRAM clock enable, shared
sd_cs_n     out    1      LVCMOS33  1           top          sdram     SDRAM chip select, shared
sd_ras_n    out    1      LVCMOS33  1           top          sdram     SDRAM row strobe, shared
sd_cas_n    out    1      LVCMOS33  1           top          sdram     SDRAM column strobe, shared
sd_we_n     out    1      LVCMOS33  1           top          sdram     SDRAM write enable, shared
sd_ba       out    2      LVCMOS33  1           top          sdram     SDRAM bank address, shared
sd_a        out    13     LVCMOS33  1           top          sdram     SDRAM address, shared
sd_dq_a     inout  32     LVCMOS33  0           top          sdram     SDRAM data, channel A
sd_dq_b     inout  32     LVCMOS33  8, 4, 1     bottom, top  sdram     SDRAM data, channel B (bits 8:0 in
                                                                       bank 8, 23:10 in bank 4, 9 and
                                                                       31:24 in bank 1)
==========  =====  =====  ========  ==========  ===========  ========  ====================================

The LVDS ports are single ports placed on the A pad of a true-LVDS pair, and
the B pad carries the complement. The SDRAM byte masks are tied low on the
board. The forward domain is the pair of 125 MHz PLL outputs that drive only
the two SDRAM clock pins.

rst_n is sampled on the 125 MHz sdram clock, so the oscillator must run
while it is low. A low level of at least 24 ns asserts the reset of every
domain at the fourth sdram edge after the falling edge (24 to 32 ns after
it), and a low pulse of one sdram cycle or less is ignored. A pulse between
the two may or may not reset the engine. A loss of PLL lock resets the
domains of that PLL without rst_n (specification, section 8.1).

1.2 Levels in reset
-------------------

No port accepts a transfer while the logic behind it is in reset. The level
of each output while its domain is in reset is given below.

=============================  ===================================================
Ports                          Level while the domain is in reset
=============================  ===================================================
spi_miso, irq, fault           low from the assertion of the ctrl reset
lout_frame, lout_data          low from the second link_out cycle of the reset
lout_clk                       150 MHz, except 16 sdram cycles (128 ns) in the
                               output start-up, which follows every board reset
                               and every loss of PLL A lock
sd_cke                         low, three sdram cycles after the reset asserts
sd_cs_n, sd_ras_n, sd_cas_n,   high (deselect), three sdram cycles after the
sd_we_n                        reset asserts
sd_ba, sd_a                    low, three sdram cycles after the reset asserts
sd_dq_a, sd_dq_b               released, three sdram cycles after the reset
                               asserts
sd_clk_a, sd_clk_b             125 MHz whenever PLL A runs, in reset too
lout_clk, sd_clk_a, sd_clk_b   may stop or run at any rate while PLL A is out
                               of lock
=============================  ===================================================

The same levels hold from the end of configuration until the first clock
edge, because the output and pin registers are initialized to them. The
inputs are treated as follows while their domain is in reset. The SPI port
counts no bit while ctrl is in reset, and it ignores a transaction that is
under way when the reset ends (section 5.1). The input aligner takes no word while
link_in is in reset, so a frame on the link then is neither received nor
counted. The SDRAM read data is not sampled by a controller in reset. After
an sdram reset the controller runs the SDRAM power-up sequence again
(*Chirp-Scaling Engine: SDRAM Controller*, section 3.5).

2 SPI register port
===================

2.1 Transactions
----------------

The port works in SPI mode 0, most significant bit first. Each transaction
addresses one 32-bit register and is framed by spi_cs_n low. Its bits are
listed below, counted from the first rising edge of spi_sck.

=======  ======  ===========================  =================
Bits     Kind    spi_mosi                     spi_miso
=======  ======  ===========================  =================
0–7      both    command, 0x02 write,         low
                 0x03 read
8–23     both    register address
24–55    write   data
24–31    read    turnaround, ignored          low
32–63    read    ignored                      data
=======  ======  ===========================  =================

A write is handed to the register file at the rising edge of bit 55. If
spi_cs_n rises earlier, the write is discarded. The write takes effect
within 7 ctrl cycles of the hand-over, or within a few tens of ctrl cycles
for a block setting while the previous settings snapshot is still being
sent to the core (section 5.2). A read takes its value in one ctrl cycle,
within 20 ctrl cycles (0.4 µs) of the rising edge of bit 23, so the
turnaround byte hides the fetch. Bits after the last data bit are ignored.
An unknown command is ignored until spi_cs_n rises. Only addresses 0x0000 to
0x007F are decoded. A write to an unknown or read-only address is ignored,
and a read of an unknown or write-only address returns zero.

2.2 Timing
----------

The port is sampled in the 50 MHz ctrl domain, which sets the limits below.

======================================  =========
Parameter                               Limit
======================================  =========
spi_sck frequency                       ≤ 2.5 MHz
spi_sck high time, low time             ≥ 160 ns
spi_cs_n high between transactions      ≥ 400 ns
spi_cs_n fall to first spi_sck rise     ≥ 160 ns
last spi_sck fall to spi_cs_n rise      ≥ 160 ns
spi_miso change after spi_sck falls     ≤ 100 ns
======================================  =========

3 Registers
===========

3.1 Register map
----------------

The registers are listed below. Addresses count 32-bit registers. Bits not
named in sections 3.2 to 3.6 read as zero and are ignored on a write. The
reset values apply after rst_n and after a ctrl reset.

=======  ==================  ======  ==========  ==========================================
Address  Name                Access  Reset       Content
=======  ==================  ======  ==========  ==========================================
0x0000   ID                  R       0x43530C01  identification, section 3.2
0x0001   CONTROL             R/W     0x00000000  ENABLE, CLEAR
0x0002   STATUS              R       0x00000000  engine and slot states, LINK_CLOCK live
0x0003   LAST_BLOCK          R       0x00000000  outcome of the last block that ended
0x0010   OUTPUT_SHIFT        R/W     0x00000002  output shift S
0x0011   TAKE_EXPECTED       R/W     0x00000000  take number that ingest accepts
0x0012   LINE_PERIOD         R/W     0x00005372  line period in sdram cycles (21,362)
0x0013   CLOCK_LOSS_TIMEOUT  R/W     0x00000010  digitizer clock timeout in ctrl cycles
0x0020   TABLE_ADDRESS       R/W     0x00000000  take-table word index
0x0021   TABLE_DATA_LOW      R/W     0x00000000  bits 31:0 of a table word
0x0022   TABLE_DATA_HIGH     R/W     0x00000000  bits 47:32 of a table word, stores it
0x0023   TABLE_COMMIT        W       \-          validates the table, reads as 0
0x0040   counters            R       0x00000000  15 counters up to 0x004E, section 3.6
0x0060   INT_ENABLE          R/W     0x00000000  interrupt enables
0x0061   INT_STATUS          R/W1C   0x00000000  interrupt events
=======  ==================  ======  ==========  ==========================================

3.2 Identification, control and status
--------------------------------------

ID holds 0x4353 in bits 31:16, LOG2N of the build in bits 15:8 (12 in
production) and the interface revision 1 in bits 7:0. The fields of CONTROL
are given below.

====  ======  ======  ============================================================
Bit   Name    Access  Function
====  ======  ======  ============================================================
0     ENABLE  R/W     Ingest may open slots. When cleared, blocks in flight
                      complete, and later frames are dropped and counted.
1     CLEAR   W       Writing 1 clears the counters, INT_STATUS, LATE_SETTINGS
                      and FAULT. It reads as 0.
====  ======  ======  ============================================================

Every write of CONTROL sends ENABLE to the core with the block settings, so
ENABLE acts through the settings snapshot of section 3.3. A block that is in
ingest when ENABLE is cleared takes no frame after the snapshot has reached
ingest. Frames already held in the input staging at that moment are judged
under the settings before the snapshot, so a waiting even line is still
written. The slot closes by rule (c) of the specification, section 4.3, and
the block is processed with its remaining lines missing.

The fields of STATUS are given below.

=======  =============  =========================================================
Bits     Name           Meaning
=======  =============  =========================================================
0        IDLE           all slots are FREE
1        TABLE_VALID    a complete take table has been committed
2        LINK_CLOCK     the digitizer clock is present
3        LATE_SETTINGS  a block setting was written while a slot was owned
                        (sticky)
4        FAULT          an uncorrectable error has been seen (sticky), as on
                        the fault pin
19:8     SLOT           state of slot s in bits 3s+10 … 3s+8, with 0 FREE,
                        1 INGEST, 2 READY, 3 PASS1, 4 PASS2, 5 DRAIN
=======  =============  =========================================================

IDLE, TABLE_VALID and SLOT are a mirror of the sequencer's state, which the
core sends to ctrl after each change and after a reset of either side. They
lag the core by the crossing, and a block that waits for the drain after
pass 2 shows as PASS2. Until the first report after a ctrl or core reset the
mirror is unknown, and IDLE, TABLE_VALID and SLOT read as zero. LINK_CLOCK
is read live from the clock monitor and is set within 20 ctrl cycles of the
end of a ctrl reset while the digitizer clock runs.

LAST_BLOCK is written when the core reports the end of a block, that is
when its last output frame has been sent or when the block is reported
lost. Its fields are given below.

=====  ======  ==============================================================
Bits   Name    Meaning
=====  ======  ==============================================================
15:0   BLOCK   block number
21:16  FLAGS   block flags, bits 7:2 of the output status word in that order
30     LOST    1 if the block was lost or abandoned, 0 if it was sent
31     VALID   a block has ended since the last ctrl reset
=====  ======  ==============================================================

A block is reported in LAST_BLOCK when it is sent, when it is abandoned by
an sdram reset, when its drain is cut by a link_out reset and when it was
opened while TABLE_VALID was clear. A block that found no slot, and the
blocks lost to a core reset, are counted in BLOCKS_LOST only, because their
block numbers are not held where the report is made.

3.3 Block settings
------------------

The block settings are listed below. The register file sends OUTPUT_SHIFT,
TAKE_EXPECTED, LINE_PERIOD and ENABLE to the core as one snapshot after a
write of any of them or of CONTROL, and the core passes the snapshot, with
TABLE_VALID, to ingest. Ingest copies OUTPUT_SHIFT and LINE_PERIOD into the
slot's settings record when it opens a slot, and the block uses them to its
last output line. TAKE_EXPECTED is not held per slot. Ingest compares each
frame with the value in force when the frame was held in the input staging,
which for a frame held before a snapshot reaches ingest is the value before
that snapshot (section 5.3).
CLOCK_LOSS_TIMEOUT acts at once and is not part of the snapshot.

==================  =====  ===============  ===================================================
Register            Bits   Range            Meaning
==================  =====  ===============  ===================================================
OUTPUT_SHIFT        4:0    −8 … 15          S of the arithmetic part, section 6.4, two's
                                            complement. S ≥ 2 cannot saturate.
TAKE_EXPECTED       15:0   0 … 65,535       frames of other takes are dropped and counted
LINE_PERIOD         15:0   5,130 … 65,535   line period for the ingest timeout, in sdram
                                            cycles
CLOCK_LOSS_TIMEOUT  7:0    8 … 255          ctrl cycles without link clock activity that
                                            count as a loss
==================  =====  ===============  ===================================================

Only the bits listed are stored, and a read returns them with the other bits
zero, so OUTPUT_SHIFT = −1 reads back as 0x1F. A write whose stored bits lie
outside the range is refused and counted in REFUSED_WRITES, and it raises
INT_STATUS.REFUSED. A setting written while a slot is owned, as the STATUS
mirror shows it, is accepted and sets LATE_SETTINGS. Blocks already open
keep their records, and the next slot opened captures the new value. While
the mirror is unknown after a reset every setting write sets LATE_SETTINGS.

3.4 Take-table window
---------------------

The take table has 2,601 + N words of 48 bits in the order and format of the
arithmetic part, section 8 (6,697 words at N = 4,096). It is loaded through
the window registers as follows.

1. Clear ENABLE and wait until STATUS.IDLE is set, so that no slot can open
   during the load.
2. Write 0 to TABLE_ADDRESS. Every accepted write of TABLE_ADDRESS clears
   TABLE_VALID, and only a load that starts at 0 can be committed.
3. For each word in order, write bits 31:0 to TABLE_DATA_LOW and then bits
   47:32 to TABLE_DATA_HIGH. The write of TABLE_DATA_HIGH stores the word at
   TABLE_ADDRESS, and TABLE_ADDRESS increments when the word enters the ctrl
   to core crossing, a few ctrl cycles later.
4. Write 1 to TABLE_COMMIT. TABLE_VALID is set if TABLE_ADDRESS equals
   2,601 + N and every window write since step 2 was accepted. Otherwise the
   commit is refused and counted. A write of 0 to TABLE_COMMIT has no
   effect.
5. Set ENABLE.

TABLE_ADDRESS holds 13 bits, TABLE_DATA_LOW 32 and TABLE_DATA_HIGH 16.
TABLE_ADDRESS counts modulo 2^13, so a store at 0x1FFF is followed by 0. Words
narrower than 48 bits (the wrap word and the range weights) are written with
their unused bits zero. A word stored at an address of 2,601 + N or more is
discarded by the core. Ingest opens slots only while ENABLE and TABLE_VALID
are both set. A load of the whole table takes about 0.3 s at 2.5 MHz.

A window write is accepted only while the STATUS mirror shows every slot
FREE, the core side of the crossing is out of reset and no earlier table
or settings message is still waiting to enter the crossing. Any other window write is
refused, counted in REFUSED_WRITES and raises INT_STATUS.REFUSED, and the
load is spoiled, so its commit is refused. The stored table and TABLE_VALID
are unchanged by a refused write. The core checks again that every slot is
FREE when it stores a word, and a word or commit that it refuses is counted
in the same way.

3.5 Interrupts and the fault pin
--------------------------------

INT_STATUS bits are set by the events below and cleared by writing 1.
INT_ENABLE has the same bit order. irq is high while any bit of INT_STATUS is
set together with its bit in INT_ENABLE, and it follows a change of either
register one ctrl cycle later.

===  =============  =================================================================
Bit  Name           Event
===  =============  =================================================================
0    BLOCK_DONE     the last output frame of a block has been sent
1    BLOCK_LOST     a block was reported lost (LAST_BLOCK.LOST), or a core reset
                    abandoned the blocks that the STATUS mirror held
2    BLOCK_FLAGGED  a block was sent with at least one block flag set
3    LINK_LOSS      the digitizer clock was lost after it had been present
4    REFUSED        a register write, a take-table store or a commit was refused
5    UNCORRECTABLE  an uncorrectable error was counted in SECDED_UNCORRECTABLE
6    IDLE           the STATUS mirror turned from a slot owned to all slots FREE
7    SEQUENCE       the core reported an unexpected message, or a message from
                    the core was unknown or failed its parity
===  =============  =================================================================

A loss of the digitizer clock is found within 80 + 20·L + 60 ns of its last
edge, where L is CLOCK_LOSS_TIMEOUT, and sets LINK_LOSS in the next ctrl
cycle. A block that found no slot raises no interrupt, and neither does a
message error found on the sdram side, which is counted in SEQUENCE_ERRORS
only. A
digitizer clock that is missing when the clock monitor leaves reset holds
link_in in reset without a LINK_LOSS event.

The fault pin follows STATUS.FAULT. FAULT is set when SECDED_UNCORRECTABLE
takes a count, from any SECDED RAM on a read or a scrub, and it is cleared
only by CONTROL.CLEAR and by a ctrl reset. If the error is still there, the
next sweep of the scrubber sets FAULT again within 3 ms. A double error
persists in the take table until the table is reloaded, in an exponent set
until the set is rewritten, and in a constant table until the device is
reconfigured.

3.6 Counters
------------

The counters are 32 bits wide, saturate at 2^32 − 1 and are cleared by
CONTROL.CLEAR and by a ctrl reset. An event in another domain reaches its
counter through a handshake crossing and the counter ring, a few tens of
ctrl cycles after it occurs. Events pending in a domain when that domain or
ctrl is reset are lost. The counters are listed below.

=======  ====================  ==============================================================
Address  Name                  Counts
=======  ====================  ==============================================================
0x0040   FRAMES_RECEIVED       input frames without a CRC error, whether placed in the input
                               staging or dropped at the link (bad line number, cut short by
                               the next marker, input staging full or held)
0x0041   CRC_ERRORS            input frames with a bad CRC
0x0042   DROPPED_FRAMES        frames without a CRC error that were not placed: at the link
                               (bad line number, cut short, input staging full or held in
                               its crossing reset) and at ingest (other take, engine
                               disabled or table invalid, no free slot, closed slot, line at
                               or below the last placed)
0x0043   LINES_MISSING         lines absent from a block when its slot closed
0x0044   BLOCKS_DONE           blocks whose last output frame has been sent
0x0045   BLOCKS_LOST           blocks that found no slot, that were abandoned by an sdram,
                               core or link_out reset, or that opened while the table was
                               invalid
0x0046   LINK_LOSSES           losses of the digitizer clock
0x0047   SATURATIONS_PASS1     samples saturated in pass 1
0x0048   SATURATIONS_PASS2     samples saturated in pass 2
0x0049   SATURATIONS_PASS3     output samples saturated in pass 3
0x004A   SECDED_CORRECTED      words corrected on a read or a scrub, all RAMs
0x004B   SECDED_UNCORRECTABLE  uncorrectable words found on a read or a scrub, all RAMs
0x004C   PARITY_ERRORS         lines flagged for a parity error
0x004D   REFUSED_WRITES        refused settings, window writes, stores and commits
0x004E   SEQUENCE_ERRORS       messages between ctrl, core and sdram that their receiver
                               did not expect or that failed their parity
=======  ====================  ==============================================================

A sample counts once however many of its components or steps saturate.
Passes 1 and 2 cannot saturate for any input (specification, section 2.2),
so a nonzero SATURATIONS_PASS1 or SATURATIONS_PASS2 shows a datapath fault.
The link also counts marker errors, which no register reports.

4 Link frames
=============

Both links carry 16-bit words over four data lanes, lane i carrying bits
4i+3 … 4i most significant bit first, with the frame lane high for the four
bit times of the first marker word. The input frame is given in the
arithmetic part, section 9.1, and the output frame in section 9.2.

The input link runs at 400 Mb/s per lane. Words between frames are ignored,
and a frame can follow the previous one directly. A frame is dropped and
counted when its CRC is bad, its line number is N or more, or bits 15:12 of
the line number are not zero. A marker whose first word (0x1ACF) takes the
place of word N+6 or of an earlier word cuts the frame short, and the frame
is dropped and counted. A marker that starts at word N+7 leaves a whole
frame, which is checked with 0x1ACF as the low half of its CRC and fails
unless that is the correct half.

The output link runs at 300 Mb/s per lane. lout_clk has its edges on the
bit boundaries and runs as given in section 1.2. Between frames the data
lanes and the frame lane are low for at least 4 word times. A block is sent
as N frames in the order c = 0 … N−1, one block at a time, in block order. A
frame is never interrupted for data. A frame cut short by a link_out reset,
or by a reset of the output crossing from the core side, ends without its
CRC and is not repeated.

The output status word (arithmetic part, section 9.2) carries the flags of
the line in bits 1:0, the flags of its block in bits 7:2 and the number of
saturated samples of the line in bits 31:16. The block flags are the same in
every frame of a block and in LAST_BLOCK.FLAGS. Status bit 4 is set in the
block whose slot is open when ingest counts the CRC drop, or in the next
block opened if no slot is open. A drop that ingest counts in the few sdram
cycles in which it reports the close of a slot or opens a slot, or after an
sdram reset before it may open slots again, flags no block.

5 Where requests meet
=====================

The outcome wherever two requests can meet on one address or resource is
given below. Where the order is free, both outcomes are correct and a test
must accept either.

5.1 Register port
-----------------

The requests that meet at a register are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two SPI writes to one register
     - Transactions are serial and take effect in order, so the last one
       holds.
   * - An SPI write to INT_STATUS and a new event on the same bit in one
       cycle
     - The event wins and the bit stays set.
   * - CONTROL.CLEAR and a new event on an INT_STATUS bit or on FAULT in one
       cycle
     - The event wins and the bit stays set. The fault pin stays high.
   * - CONTROL.CLEAR and counter events
     - CLEAR starts a sweep of 15 ctrl cycles that clears each counter as it
       passes the head of the ring and adds the events waiting for it. An
       event from the cycle of the write on is always counted. An event that
       reached its counter before its turn in the sweep is cleared. The
       order of the two is free for events within the crossing delay of
       section 3.6 before the write. The sweep ends before the next
       transaction can read a counter.
   * - A counter read and an increment
     - The 32-bit value is taken in one ctrl cycle. It includes the
       increment or not, and the order is free. The value is never torn.
   * - A read of STATUS or LAST_BLOCK and an update from the core
     - The value is taken whole in one ctrl cycle, before or after the
       update, and the order is free.
   * - Two block outcomes arriving close together
     - They are written to LAST_BLOCK in the order that the core reports
       them, so the later one holds. Each is counted and raises its
       interrupt.
   * - A read of TABLE_ADDRESS after a write of TABLE_DATA_HIGH
     - The read returns the incremented address unless the ctrl to core
       crossing is still full, in which case the order is free.
   * - An SPI transaction and a ctrl reset
     - The port arms at the first rising ctrl clock edge after the reset
       at which it samples spi_cs_n high. A transaction whose spi_cs_n fell
       before the first rising edge after the reset (during the reset or in
       the first ctrl cycle after it) is ignored until spi_cs_n rises, even
       if all its bits come after the reset. It writes and reads nothing,
       and spi_miso stays low as for a deselected port. The next
       transaction is served. A transaction whose spi_cs_n falls after that
       edge is served. The order is free for a fall inside the sampling
       window of that edge.
   * - An SPI access before the first STATUS report after a ctrl or core
       reset
     - STATUS reads IDLE, TABLE_VALID and SLOT as zero, window writes are
       refused, and setting writes are accepted and set LATE_SETTINGS.

5.2 Settings and take table
---------------------------

The requests that meet on the settings and the take table are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A block-setting write while the previous snapshot is being sent to
       the core
     - The write waits until the snapshot has left, then takes effect. The
       core receives each snapshot whole.
   * - A block-setting write and the opening of a slot
     - The settings reach ingest as one snapshot, and ingest opens no slot
       between its two words. The slot captures either every old value or
       every new one, never a mix, and the order is free. A write while a
       slot is owned sets LATE_SETTINGS.
   * - A take-table write or commit while a slot is owned
     - Refused, counted in REFUSED_WRITES and raising INT_STATUS.REFUSED.
       The stored table and TABLE_VALID are unchanged, and the load's
       commit is refused.
   * - A take-table load and a frame that opens a slot
     - With ENABLE cleared first, no frame that reaches the input staging
       after the snapshot has reached ingest opens a slot. A frame held
       there before can still open one. Otherwise the order is free.
       If the slot opens before the load's TABLE_ADDRESS write reaches the
       core, the core refuses that write and every store while the slot is
       owned, each counted as above, and the table and TABLE_VALID keep
       their old state until a store is accepted after the slot is freed,
       which clears TABLE_VALID. If it opens after, while the cleared
       TABLE_VALID has not yet reached ingest, the stores are refused while
       the slot is owned, and the slot is freed when it closes, its block
       reported lost in LAST_BLOCK and BLOCKS_LOST. In both cases the
       commit is refused.
   * - A take-table word and the seed table still storing the one before
     - The word waits in the ctrl to core crossing until the seed table has
       stored the one before, so words are stored in order and none is
       lost. A window write made while an earlier table or settings message
       is still waiting to enter the crossing is refused as above.
   * - A TABLE_ADDRESS write and the increment after a store
     - TABLE_ADDRESS is written only when no table message is under way,
       so the two never meet.
   * - ENABLE cleared while a block is in ingest
     - The block takes no further frame, closes by rule (c) and is
       processed with its remaining lines missing. Blocks past ingest
       complete.
   * - A TAKE_EXPECTED change while a block is in ingest
     - Later frames of the old take are dropped and counted. The slot
       closes at the first frame of the new take, which opens the next
       slot, or by rule (c). The block keeps its own take number in its
       output headers.

5.3 Ingest, slots and memory
----------------------------

The requests that meet on slots, exponent sets and the SDRAM are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Ingest opening a slot and the drain freeing one
     - A slot freed in a cycle can be opened from the next cycle. Ingest
       takes the lowest-numbered FREE slot. Ingest and drain never hold the
       same slot.
   * - A pass taking an exponent set and the drain releasing one
     - A set released in a cycle can be taken from the next cycle. A pass
       takes the lowest-numbered free set, and a set being read is never
       written.
   * - Two frames of one line number
     - The first is placed. The second is at or below the last line placed
       and is dropped and counted.
   * - A frame of a new block while no slot is FREE
     - The frame is dropped and counted. The block is flagged partial if a
       slot opens for it later. A block that never gets a slot is counted in
       BLOCKS_LOST.
   * - Scrub write-back and a user access to the same word of a SECDED RAM
     - The write-back waits while the user port addresses the word. It is
       dropped if the user port wrote the word after the scrub read. User
       accesses to other words go ahead on their own port.
   * - Refresh and any stream
     - A due refresh waits only for the row visit in progress, then goes
       ahead of all streams. Refresh is not deferred further.
   * - Streams at the SDRAM arbiter
     - One row visit at a time, ingest first, pass 3 second, passes 1 and 2
       last.
   * - A pass and the writes of the pass before it
     - A pass starts only after every write of the pass before it has
       completed in SDRAM.

5.4 Resets
----------

The requests that meet a reset of one domain are listed below. The whole
outcome of each reset is given in the specification, section 8.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A reset of one domain and a transfer at a port behind it
     - The port accepts nothing until the reset and the crossing
       acknowledgements are over (specification, section 8).
   * - Input frames during a link_in reset
     - Not received and not counted. The line in progress is dropped, and
       the aligner starts again at the first frame marker after the reset.
       A frame that begins in the first link_in cycle after the reset may
       be lost while the input staging restarts.
   * - Input frames during an sdram reset
     - Lines already committed to the input staging are discarded with its
       sdram side. A good frame that ends while the staging is held for the
       restart is dropped and counted in DROPPED_FRAMES (and in
       FRAMES_RECEIVED), as when the staging is full. After the restart,
       frames are dropped and counted until ingest has received its
       settings. Later
       frames of the block that was in ingest open a new slot and are
       processed as a partial block with the same block number, after the
       block has been reported lost.
   * - Input frames during a core reset
     - Ingest abandons its slot when the core side restarts. Later frames
       of that block are dropped and counted, and the next block opens a
       slot.
   * - An sdram reset and the end of a pass, a drain or the last output
       frame of a block whose slot is owned
     - The abandon wins. The block is reported lost once, in LAST_BLOCK and
       BLOCKS_LOST. Its pass, drain or output report is dropped and is not
       counted in SEQUENCE_ERRORS.
   * - A core reset and the blocks in flight
     - The register file counts the slots that its STATUS mirror held in
       BLOCKS_LOST and raises INT_STATUS.BLOCK_LOST. LAST_BLOCK is not
       changed. A table load in progress is broken, and its commit is
       refused.
   * - A block that ends while ctrl is in reset
     - Its report is dropped, so it is not counted and LAST_BLOCK is not
       written. The block itself is sent.
   * - A link_out reset and the frame on the link
     - The frame is cut without its CRC and is not repeated. The block in
       drain is reported lost, and the block after it is sent whole.
