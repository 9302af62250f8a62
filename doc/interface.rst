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
Arithmetic and Frames*, called the arithmetic part below.

1 Ports
=======

The top level (engine_top) has the ports below. The site of each port is
given in *Chirp-Scaling Engine: Pins and Banks*.

=====================  =====  =====  ========  ===========  ==========================================
Port                   Dir    Width  I/O type  Side         Function
=====================  =====  =====  ========  ===========  ==========================================
clk_osc                in     1      LVCMOS25  left         25 MHz board oscillator (assumed figure)
rst_n                  in     1      LVCMOS25  left         board reset, active low, at least 24 ns
spi_sck                in     1      LVCMOS25  left         SPI clock, mode 0
spi_cs_n               in     1      LVCMOS25  left         SPI chip select, active low
spi_mosi               in     1      LVCMOS25  left         SPI data in
spi_miso               out    1      LVCMOS25  left         SPI data out
irq                    out    1      LVCMOS25  left         interrupt, active high
fault                  out    1      LVCMOS25  left         uncorrectable error seen, active high
lin_clk                in     1      LVDS      left         digitizer clock, 200 MHz, both edges
lin_frame              in     1      LVDS      left         input frame lane
lin_data               in     4      LVDS      left         input data lanes
lout_clk               out    1      LVDS      right        output clock, 150 MHz, both edges
lout_frame             out    1      LVDS      right        output frame lane
lout_data              out    4      LVDS      right        output data lanes
sd_clk_a               out    1      LVCMOS33  top          SDRAM clock, channel A
sd_clk_b               out    1      LVCMOS33  top          SDRAM clock, channel B
sd_cke                 out    1      LVCMOS33  top          SDRAM clock enable, shared
sd_cs_n                out    1      LVCMOS33  top          SDRAM chip select, shared
sd_ras_n               out    1      LVCMOS33  top          SDRAM row strobe, shared
sd_cas_n               out    1      LVCMOS33  top          SDRAM column strobe, shared
sd_we_n                out    1      LVCMOS33  top          SDRAM write enable, shared
sd_ba                  out    2      LVCMOS33  top          SDRAM bank address, shared
sd_a                   out    13     LVCMOS33  top          SDRAM address, shared
sd_dq_a                inout  32     LVCMOS33  top          SDRAM data, channel A
sd_dq_b                inout  32     LVCMOS33  bottom, top  SDRAM data, channel B
=====================  =====  =====  ========  ===========  ==========================================

The LVDS ports are single ports placed on the A pad of a true-LVDS pair, and
the B pad carries the complement. The SDRAM byte masks are tied low on the
board.

rst_n is sampled on the 125 MHz sdram clock, so the oscillator must run
while it is low. A low level of at least 24 ns resets every domain two to
three sdram cycles after the falling edge, and a low pulse of one sdram
cycle or less is ignored. A loss of PLL lock resets the engine without
rst_n (*Chirp-Scaling Engine: Specification*, section 8.1).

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

A write takes effect at the rising edge of bit 55. If spi_cs_n rises
earlier, the write is discarded. Bits after the last data bit are ignored.
A read takes its value in one ctrl cycle, within four ctrl cycles of the
rising edge of bit 23, so the turnaround byte hides the fetch. An unknown
command is ignored until spi_cs_n rises. A write to an unknown or read-only
address is ignored, and a read of an unknown or write-only address returns
zero.

2.2 Timing
----------

The port is sampled in the 50 MHz ctrl domain, which sets the limits below.

======================================  =========
Parameter                               Limit
======================================  =========
spi_sck frequency                       ≤ 2.5 MHz
spi_sck high time, low time             ≥ 160 ns
spi_cs_n high between transactions      ≥ 400 ns
spi_miso change after spi_sck falls     ≤ 100 ns
======================================  =========

3 Registers
===========

3.1 Register map
----------------

The registers are listed below. Addresses count 32-bit registers. Reset
values apply after rst_n and after a ctrl reset.

=======  ==================  ======  ==========  ==========================================
Address  Name                Access  Reset       Content
=======  ==================  ======  ==========  ==========================================
0x0000   ID                  R       0x43530C01  identification, section 3.2
0x0001   CONTROL             R/W     0           ENABLE, CLEAR
0x0002   STATUS              R       —           engine and slot states
0x0003   LAST_BLOCK          R       0           outcome of the last block that ended
0x0010   OUTPUT_SHIFT        R/W     2           output shift S
0x0011   TAKE_EXPECTED       R/W     0           take number that ingest accepts
0x0012   LINE_PERIOD         R/W     21,362      line period in sdram cycles
0x0013   CLOCK_LOSS_TIMEOUT  R/W     16          digitizer clock timeout in ctrl cycles
0x0020   TABLE_ADDRESS       R/W     0           take-table word index
0x0021   TABLE_DATA_LOW      R/W     0           bits 31:0 of a table word
0x0022   TABLE_DATA_HIGH     R/W     0           bits 47:32 of a table word, stores it
0x0023   TABLE_COMMIT        W       —           validates the table
0x0040   counters            R       0           14 counters up to 0x004D, section 3.6
0x0060   INT_ENABLE          R/W     0           interrupt enables
0x0061   INT_STATUS          R/W1C   0           interrupt events
=======  ==================  ======  ==========  ==========================================

3.2 Identification, control and status
--------------------------------------

ID holds 0x4353 in bits 31:16, LOG2N of the build in bits 15:8 (12 in
production) and the interface revision 1 in bits 7:0. The fields of CONTROL
are given below.

====  ======  ================================================================
Bit   Name    Function
====  ======  ================================================================
0     ENABLE  Ingest may open slots. When cleared, blocks in flight complete,
              and later frames are dropped and counted.
1     CLEAR   Writing 1 clears the counters, INT_STATUS, LATE_SETTINGS and
              FAULT. It reads as 0.
====  ======  ================================================================

The fields of STATUS are given below. Other bits read as zero.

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

LAST_BLOCK is written when a block's last output frame has been sent or when
the block is reported lost. Its fields are given below.

=====  ======  ==============================================================
Bits   Name    Meaning
=====  ======  ==============================================================
15:0   BLOCK   block number
21:16  FLAGS   block flags, bits 7:2 of the output status word in that order
30     LOST    1 if the block was lost or abandoned, 0 if it was sent
31     VALID   a block has ended since the last reset
=====  ======  ==============================================================

3.3 Block settings
------------------

The block settings are listed below. Ingest captures OUTPUT_SHIFT,
TAKE_EXPECTED and LINE_PERIOD into a slot's settings record when it opens
the slot, and the block uses that record to its last output line.
CLOCK_LOSS_TIMEOUT acts at once.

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

A write outside the range is refused and counted in REFUSED_WRITES. A
setting written while a slot is owned is accepted into the register and sets
LATE_SETTINGS. Blocks already open keep their records, and the next slot
opened captures the new value.

3.4 Take-table window
---------------------

The take table has 2,601 + N words of 48 bits in the order and format of the
arithmetic part, section 8 (6,697 words at N = 4,096). It is loaded through
the window registers as follows.

1. Wait until STATUS.IDLE is set. Clearing ENABLE first lets the engine
   finish its blocks and open no new slot.
2. Write 0 to TABLE_ADDRESS. This clears TABLE_VALID.
3. For each word in order, write bits 31:0 to TABLE_DATA_LOW and then bits
   47:32 to TABLE_DATA_HIGH. The write of TABLE_DATA_HIGH stores the word at
   TABLE_ADDRESS and increments TABLE_ADDRESS.
4. Write 1 to TABLE_COMMIT. TABLE_VALID is set if TABLE_ADDRESS equals
   2,601 + N and every store since step 2 was accepted. Otherwise the commit
   is refused and counted.

Words narrower than 48 bits (the wrap word and the range weights) are
written with their unused bits zero. Any write of the window while a slot is
owned is refused, counted in REFUSED_WRITES and raises INT_STATUS.REFUSED.
Ingest opens slots only while ENABLE and TABLE_VALID are both set. A load of
the whole table takes about 0.3 s at 2.5 MHz.

3.5 Interrupts and the fault pin
--------------------------------

INT_STATUS bits are set by the events below and cleared by writing 1. irq is
high while any bit of INT_STATUS is set together with its bit in INT_ENABLE.

===  =============  =========================================================
Bit  Name           Event
===  =============  =========================================================
0    BLOCK_DONE     the last output frame of a block has been sent
1    BLOCK_LOST     a block was lost or abandoned
2    BLOCK_FLAGGED  a block was sent with at least one block flag set
3    LINK_LOSS      the digitizer clock was lost
4    REFUSED        a register write was refused
5    UNCORRECTABLE  an uncorrectable error was seen
6    IDLE           the engine became idle
===  =============  =========================================================

The fault pin follows STATUS.FAULT. FAULT is set when any SECDED RAM finds an
uncorrectable word on a read or a scrub, and it is cleared only by
CONTROL.CLEAR. If the error is still there, the next sweep of the scrubber
sets FAULT again within 3 ms. A double error persists in the take table until
the table is reloaded, in an exponent set until the set is rewritten, and in
a constant table until the device is reconfigured.

3.6 Counters
------------

The counters are 32 bits wide, saturate at 2^32 − 1 and are cleared by
CONTROL.CLEAR and by a ctrl reset. They are listed below.

=======  ====================  ==============================================================
Address  Name                  Counts
=======  ====================  ==============================================================
0x0040   FRAMES_RECEIVED       input frames with a good CRC
0x0041   CRC_ERRORS            input frames with a bad CRC
0x0042   DROPPED_FRAMES        good frames not placed (bad line number, other take, engine
                               disabled or table invalid, no free slot, closed slot, line
                               at or below the last placed)
0x0043   LINES_MISSING         lines absent from a block when its slot closed
0x0044   BLOCKS_DONE           blocks whose last output frame has been sent
0x0045   BLOCKS_LOST           blocks that found no slot or were abandoned by a reset
0x0046   LINK_LOSSES           losses of the digitizer clock
0x0047   SATURATIONS_PASS1     samples saturated in pass 1
0x0048   SATURATIONS_PASS2     samples saturated in pass 2
0x0049   SATURATIONS_PASS3     output samples saturated in pass 3
0x004A   SECDED_CORRECTED      words corrected on a read or a scrub, all RAMs
0x004B   SECDED_UNCORRECTABLE  uncorrectable words found on a read or a scrub, all RAMs
0x004C   PARITY_ERRORS         lines flagged for a parity error
0x004D   REFUSED_WRITES        refused window writes, commits and out-of-range settings
=======  ====================  ==============================================================

A sample counts once however many of its components or steps saturate.
Passes 1 and 2 cannot saturate for any input (specification, section 2.2),
so a nonzero SATURATIONS_PASS1 or SATURATIONS_PASS2 shows a datapath fault.

4 Link frames
=============

Both links carry 16-bit words over four data lanes, lane i carrying bits
4i+3 … 4i most significant bit first, with the frame lane high for the four
bit times of the first marker word. The input frame is given in the
arithmetic part, section 9.1, and the output frame in section 9.2.

The input link runs at 400 Mb/s per lane. Words between frames are ignored,
and a frame can follow the previous one directly. A frame is dropped and
counted when its CRC is bad, its line number is N or more, or bits 15:12 of
the line number are not zero.

The output link runs at 300 Mb/s per lane. lout_clk has its edges on the
bit boundaries and keeps running through a link_out reset. Between frames
the data lanes and the frame lane are low for at least 4 word times. A block
is sent as N frames in the order c = 0 … N−1, one block at a time, in block
order. A frame is never interrupted for data. A frame cut
short by a link_out reset ends without its CRC and is not repeated.

The output status word (arithmetic part, section 9.2) carries the flags of
the line in bits 1:0, the flags of its block in bits 7:2 and the number of
saturated samples of the line in bits 31:16. The block flags are the same in
every frame of a block and in LAST_BLOCK.FLAGS.

5 Where requests meet
=====================

The outcome wherever two requests can meet on one address or resource is
given below. Where the order is free, both outcomes are correct and a test
must accept either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Scrub write-back and a user access to the same word of a SECDED RAM
     - The write-back waits while the user port addresses the word. It is
       dropped if the user port wrote the word after the scrub read. User
       accesses to other words go ahead on their own port.
   * - Ingest opening a slot and the drain freeing one
     - A slot freed in a cycle can be opened from the next cycle. Ingest
       takes the lowest-numbered FREE slot. Ingest and drain never hold the
       same slot.
   * - A pass taking an exponent set and the drain releasing one
     - A set released in a cycle can be taken from the next cycle. A pass
       takes the lowest-numbered free set, and a set being read is never
       written.
   * - A take-table write or commit while a slot is owned
     - Refused, counted in REFUSED_WRITES and raising INT_STATUS.REFUSED.
       The stored table and TABLE_VALID are unchanged.
   * - A take-table word and the seed table still storing the one before
     - The word waits in the ctrl to core crossing until the seed table has
       stored the one before, so words are stored in order and none is
       lost. A window write made while an earlier table message is still
       waiting to enter the crossing is refused as above, and the load's
       commit is then refused.
   * - A block-setting write and the opening of a slot
     - The settings cross to the sdram domain as one snapshot. The slot
       captures either every old value or every new one, never a mix, and
       the order is free. A write while a slot is owned sets LATE_SETTINGS.
   * - Refresh and any stream
     - A due refresh waits only for the row visit in progress, then goes
       ahead of all streams. Refresh is not deferred further.
   * - Streams at the SDRAM arbiter
     - One row visit at a time, ingest first, pass 3 second, passes 1 and 2
       last.
   * - A pass and the writes of the pass before it
     - A pass starts only after every write of the pass before it has
       completed in SDRAM.
   * - Two SPI writes to one register
     - Transactions are serial and take effect in order, so the last one
       holds.
   * - An SPI write to INT_STATUS and a new event on the same bit
     - The event wins and the bit stays set.
   * - CONTROL.CLEAR and a counter increment in the same cycle
     - The counter reads 1 afterwards, so the event is kept.
   * - A counter read and an increment
     - The 32-bit value is taken in one ctrl cycle. It includes the
       increment or not, and the order is free. The value is never torn.
   * - Two frames of one line number
     - The first is placed. The second is at or below the last line placed
       and is dropped and counted.
   * - A reset of one domain and a transfer at a port behind it
     - The port accepts nothing until the reset and the crossing
       acknowledgements are over (specification, section 8).
   * - An sdram reset and the end of a pass, a drain or the last output
       frame of a block whose slot is owned
     - The abandon wins. The block is reported lost once, in BLOCK_END and
       LAST_BLOCK. Its pass, drain or output report is dropped and is not
       counted in SEQUENCE_ERRORS.
