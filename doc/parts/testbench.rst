.. ===========================================================================
.. testbench.rst : top-level testbench, models and scoreboard
.. ===========================================================================

=========================================
Chirp-Scaling Engine: Top-Level Testbench
=========================================

The top-level testbench drives engine_top at its pins. The input link is
driven bit by bit on both edges of a forwarded 200 MHz clock, the output link
is sampled bit by bit, the register port is driven by an SPI host and the
SDRAM pins connect to four x16 device models. The engine runs short blocks
(LOG2N = 6, N = 64 by default). Every output frame is compared word for word
with the frames that the bit-exact model computes from the lines the
testbench actually delivered.

1 Structure
===========

The testbench is made of the parts below.

======================  ===========================  ================================================
Part                    Module or tool               Function
======================  ===========================  ================================================
Testbench               tb_top                       oscillator, board reset, engine, device models,
                                                     cases, log
Input link source       lin_source                   digitizer side of the input link
Output link sink        lout_sink                    downlink side of the output link
SPI host                spi_master                   register transactions and take-table loads
SDRAM devices           sdr_sdram                    two x16 devices per channel
PLL model               EHXPLLL                      clocks of both PLLs
Gray skew models        gray_skew                    part-changed gray words at the crossings
Scoreboard              tb_compare.py                inputs of a case, model runs, comparison
======================  ===========================  ================================================

The SDRAM device models keep their default parameters. Their 8,192 rows
stay, because slot s starts at row 2,048 · s whatever the block size. Their
refresh window starts at the first LOAD MODE REGISTER, because a device
holds no data before it is set up, so the 100 µs power-up wait does not
count against the 64 ms window. The models count every timing or protocol
violation, and a case fails on any.

A case runs in three steps. The scoreboard first writes the inputs of the
case into its folder: the raw blocks (three, or eight in lost_block_reopen),
the take table and the input frames of every line of those blocks. The
simulation then plays the case and writes its log (tb_log.txt), the received output frames (out_frames.txt) and
the sink's list of frames (sink_log.txt). The scoreboard finally reads the
log, runs the model for each block and compares.

The input frames are taken from the model's own frame builder, and the
scoreboard checks that its frames of block 0 equal those of
``csar_model frames input``. Block k carries take 7 and block number
0x100 + k, except in the three cases below.

============================  =====  ======  ============
Case                          Block  Take    Block number
============================  =====  ======  ============
take_change_waiting_line      1      8       0x101
other_take_then_enable_clear  1      8       0x101
new_take_same_block           0      17,935  62,911
new_take_same_block           1      18,520  62,911
new_take_same_block           2      18,520  62,923
============================  =====  ======  ============

The frames file ends with a frame whose line number is N and a frame of
take 8, both with a good CRC.

2 Models
========

2.1 ECP5 primitives
-------------------

The design instantiates the primitives below in simulation. The models of
the cell library that comes with Yosys are read where they lie (cells_sim.v
with NO_INCLUDES defined, cells_ff.vh and cells_io.vh, as library files), and
the others have behavioural models in sim/ecp5.

==========  ===========================  ==================================================
Primitive   Model                        Behaviour
==========  ===========================  ==================================================
EHXPLLL     sim/ecp5                     outputs from the divider settings, phases, LOCK
ODDRX1F     sim/ecp5                     D0 in the high half of SCLK, D1 in the low half
ECLKSYNCB   sim/ecp5                     gated edge clock
CLKDIVF     sim/ecp5                     divide by 2
IDDRX2F     sim/ecp5                     1:4 DDR capture
ODDRX2F     sim/ecp5                     4:1 DDR output
DELAYG      sim/ecp5                     fixed delay
OFS1P3BX    cell library                 output register, clock enable, asynchronous set
IFS1P3BX    cell library                 input register, clock enable, asynchronous set
OFS1P3DX    cell library                 output register, clock enable, asynchronous clear
IFS1P3DX    cell library                 input register, clock enable, asynchronous clear
BB          cell library                 bidirectional pad (Icarus only)
==========  ===========================  ==================================================

The pad model of the cell library compares its enable with z, which
Verilator does not accept. The RTL uses a behavioural tristate outside
synthesis, so the RTL simulation does not need it.

The PLL model counts CLKI_DIV input cycles as one reference period, in which
the VCO runs CLKFB_DIV · CLKOP_DIV periods, because the loop closes through
CLKOP (the only feedback path modelled). An output of divider D with phase
settings CPHASE and FPHASE is offset by (CPHASE − (D − 1) + FPHASE / 8) VCO
periods. The loop cancels the offset of CLKOP, so CLKOP rises on every
reference edge and each other output keeps its offset from CLKOP. Every
output has a duty cycle of exactly one half, odd dividers included.

Each reference period is measured, and the next one is generated from it, so
the outputs follow a drifting oscillator one period behind and edge times
never accumulate rounding. The outputs start on the fourth reference edge,
and LOCK rises LOCK_CYCLES (64) input cycles after the third. A period that differs by
more than 1 % from the one before restarts the count. When the input stops,
the outputs run on at the last period and LOCK falls within one reference
period. RST (with PLLRST_ENA enabled) and STDBY (with STDBY_ENABLE) hold the
outputs low and clear LOCK. Dynamic phase steps are not modelled.

2.2 Input link source
---------------------

The source sends 16-bit words over four data lanes, lane i carrying bits
4i + 3 to 4i most significant first, and raises the frame lane for the four
bit times of the first marker word (*Chirp-Scaling Engine: Arithmetic and
Frames*, section 9.1). Each bit lasts 2.5 ns and lin_clk toggles in the
middle of every bit, so the clock is centred in the data eye. The settings
and tasks of the source are listed below.

==========================  ==================================================================
Setting or task             Function
==========================  ==================================================================
ppm                         frequency offset of the bit clock
drift_ppm_per_ms            change of the offset with simulated time
clock_phase                 shift of the clock edge from the bit centre, ns, without jitter
frame_tag                   tag written to the log for each frame sent
load_words(path)            reads a word stream of the model (word and frame-lane bit a line)
send_frame(i, w, b)         sends frame i, with bit b of word w inverted when w ≥ 0
send_frame_cut(i, w, t)     sends w words of frame i, then stops the clock for t ns
stop_clock(t)               stops the clock between frames for t ns
idle_words(n)               low lanes for n words
idle_bits(n)                low lanes for n bit times
random_offset(seed)         0 to 3 idle bit times, so words start at any bit position
==========================  ==================================================================

A frame with an inverted bit keeps its CRC, so the engine must drop it. The
lanes are low while the clock is stopped, and the clock restarts low.

2.3 Output link sink
--------------------

The sink samples the frame lane and the four data lanes SAMPLE_DELAY after
each edge of lout_clk. The default of 1.667 ns is a quarter of the 150 MHz
clock period, which places the sample in the middle of a bit, because
lout_clk has its edges on the bit boundaries (*Chirp-Scaling Engine:
Interface*, section 4). A rising frame lane starts a frame at that bit, so
the sink takes any bit alignment. It then assembles FRAME_WORDS words
(2N + 10 for output frames) and checks the marker 0x1ACF, 0xFC1D and the
CRC-32/BZIP2 over words 2 to 2N + 7. A new rising frame lane inside a frame
cuts the frame before it.

Each frame is appended to out_frames.txt as a word stream, word by word with
the frame-lane bit of the word. Each frame also gets a line in sink_log.txt
with its time, length, header and verdict (good, crc, marker or cut).

2.4 SPI host
------------

The host works in mode 0 with the frame of *Chirp-Scaling Engine:
Interface*, section 2.1. A write sends command 0x02, the 16-bit register
address and 32 data bits. A read sends command 0x03 and the address,
8 turnaround bits, and takes 32 data bits from spi_miso on the rising edges
of bits 32 to 63. spi_mosi changes after a falling edge of spi_sck. The
timing of the host is given below against the limits of the interface.

==================================  ==========  ========
Parameter                           Host        Limit
==================================  ==========  ========
spi_sck frequency                   2.5 MHz     ≤ 2.5 MHz
spi_sck high time, low time         200 ns      ≥ 160 ns
spi_cs_n high between transactions  600 ns      ≥ 400 ns
==================================  ==========  ========

A write takes 23.0 µs and a read 26.2 µs with the gap. write_cut raises
spi_cs_n after a given number of bits, which the port must discard before
bit 55. load_table reads a take-table file (*Chirp-Scaling Engine:
Arithmetic and Frames*, section 8), writes 0 to TABLE_ADDRESS, writes each
word as TABLE_DATA_LOW then TABLE_DATA_HIGH, checks that the file holds
2,601 + N words and writes TABLE_COMMIT. At N = 64 the load is 5,332
transactions, 123 ms of simulated time.

2.5 Gray crossing skew
----------------------

A zero-delay simulation moves every bit of a gray word in the same instant,
so a reader never samples a word that is only partly changed. On the device
the routed skew of the bits decides what the first synchronizer stage
takes, and a word that changes in more than one bit at once can be taken
as any mix of the old and new bits. With TB_GRAY_SKEW defined, which the RTL
builds of tb/top, tb/coverage and tb/fourstate do, tb_top gives each gray
word of the table below a skew model (tb/top/gray_skew.sv).

When its word changes in more than one bit at once, the model forms the old
word with part of the changed bits applied. It takes one that decodes as a
forward step when there is one, and otherwise the old word with its lowest
changed bit applied. After the next reader edge it writes that value into
the reader's first stage, so the reader sees it for one clock period before
the final word. The model does nothing while the reader's synchronizer is
in reset, or when the word has changed again before the reader edge. Each
model prints its count of mixed words and of forward steps at the end of the
run (lines "gray_skew:" of sim.log).

=============================  ===============  =====  ===================================================
Word                           From, to         Bits   Reader's first stage
=============================  ===============  =====  ===================================================
CRC error count                link_in, sdram   16     movers.ingest.sync_crc
committed-line count, copy k   link_in, sdram   3      link.staging.copy[k].sync_committed
released-line count, copy k    sdram, link_in   3      link.staging.copy[k].sync_released
pass read buffer, written      sdram, core      n + 2  movers.pass.read_buffer.sync_written
pass read buffer, fetched      core, sdram      n + 2  movers.pass.read_buffer.sync_fetched
drain read buffer, written     sdram, core      11     movers.drain.read_buffer.sync_written
drain read buffer, fetched     core, sdram      11     movers.drain.read_buffer.sync_fetched
pass write buffer, filled      core, sdram      n + 2  movers.pass.write_buffer.sync_filled
pass write buffer, fetched     sdram, core      n + 2  movers.pass.write_buffer.sync_fetched
output lines written           core, link_out   2      pass3.u_buffer.sync_written
output words requested         link_out, core   n + 2  pass3.u_buffer.sync_requested
output lines sent              link_out, core   2      pass3.u_buffer.sync_sent
message queue pointers         both ways        4      QUEUE.queue.copy[k].write_pointer and read_pointer,
                                                       synchronizer stages
=============================  ===============  =====  ===================================================

Here n is LOG2N, k is 0, 1 or 2, and QUEUE is ctrl_to_core, core_to_ctrl,
core_to_sdram or sdram_to_core. The write pointer of each queue copy is
read by the read side and the read pointer by the write side.

A gray word changes in more than one bit only where one side of its
crossing is reset or held. In the 18 cases on the RTL of 63b4477, the
models mixed the words listed below, every one as a forward step. Only
reset_link_crc_count then failed, because ingest counted the step of the
CRC count as a CRC drop and flagged block 1.

=========================  ==============================================================
Case                       Words mixed (copies 0 to 2 of each queue pointer)
=========================  ==============================================================
reset_sdram                released-line count, drain read buffer written,
                           sdram_to_core write pointer
reset_core                 drain read buffer fetched, ctrl_to_core read pointer,
                           core_to_ctrl write pointer, sdram_to_core read pointer
reset_link_out             output words requested, output lines sent
reset_ctrl, ctrl_reset_*   ctrl_to_core write pointer, core_to_ctrl read pointer
reset_link_crc_count       CRC error count
=========================  ==============================================================

On the RTL of bfa2f4c the 23 cases mix the same words, except the CRC error
count, which a link_in reset no longer clears. reset_clock_stopped and
reset_clock_stopped_low also mix the committed-line count and both pointers
of ctrl_to_core and sdram_to_core. From f57755e, which moved the queue's
gray pointers into cdc_copy modules of their own, to f9873ac, the models of
the queue pointers watched the binary pointer, which does not cross, so
they mixed nothing at the queues in that span.

3 Stimulus
==========

3.1 Clocks and set-up
---------------------

clk_osc runs at 25 MHz with a frequency offset and a drift in ppm per ms of
simulated time. lin_clk runs 30 ppm fast with its edge 0.2 ns after the bit
centre, except in the drift case. rst_n is released after 1 µs. After a
further 20 µs the host reads ID, writes LINE_PERIOD = 5,130, TAKE_EXPECTED
= 7, OUTPUT_SHIFT and INT_ENABLE = 0x7F, loads the take table and sets
CONTROL.ENABLE.

The shortest line period the register takes is used, 41.04 µs, so that the
slot timeout of rule (c) (*Chirp-Scaling Engine: Specification*, section
4.3) comes after 64 line periods, 2.63 ms. Lines are sent with 24 idle words
after each frame, 0.96 µs a line, unless a case says otherwise.

3.2 Take table
--------------

The take table comes from the seed generator at LOG2N = 6 with a Doppler
centroid of zero. With +table=spi the host loads it through the window
registers. The default (+table=backdoor) writes it through a task that the
top level must offer, given in tb_paths.vh as TB_TABLE_BACKDOOR. Without that
task the testbench loads over SPI. The SPI load adds 123 ms of simulated time
to each case.

``make spi-table`` runs the normal case with +table=spi, so the whole table
goes through ctl_spi at 2.5 MHz and no back door is used. The case has a
limit of SPI_TABLE_LIMIT_MS (400 ms) in place of the 8 ms of the others and
runs in build/tb/spi_table. It fails unless the log holds the load of all
2,601 + N words and no back-door load, and the blocks are then scored as in
the normal case. It is outside CI because of its length. On main at
dcbe771 with the testbench changes of the full-length run it passed, both
blocks exact, with the load ending at 122.8 ms and the case at 123.8 ms of
simulated time, after 43 minutes of wall clock on a machine with a load of
about 25 on its 15 cores.

3.3 Blocks
----------

Blocks 1 and 2 and block 0 of every case but one hold two point targets from
the raw-data generator with Gaussian noise of 3 LSB rms. Blocks 3 to 7 of
lost_block_reopen repeat the target positions of blocks 0 to 2 with noise
of their own. In strong_target, block 0 holds noise of 2 LSB rms and one
range line (r = N/4) of a chirp at full scale, ±127.

4 Cases
=======

The cases and the outcome the specification requires for each are listed
below. The outcome is what the scoreboard checks. Complete means every
output line of the block, bit-exact, with the status word of the model for
the lines delivered. Abandoned means a correct prefix of the block's output
lines followed by at most one frame without a good CRC. Lost means no output
frame. S is the output shift of the block.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Stimulus
     - Expected outcome
   * - normal
     - Blocks 0 and 1 back to back.
     - Both complete, S = 2, no flag. BLOCKS_DONE = 2, FRAMES_RECEIVED =
       128, CRC_ERRORS = 0.
   * - link_stall_crc
     - Block 0 with random stalls of up to 2 µs at any bit position and
       stalls of 5 line periods after every sixteenth line. Lines 5, 20 and
       40 have a bad CRC. Line 5 is sent again after line 6. After line 10
       come a frame with line number N and a frame of take 8. Block 1
       follows.
     - Block 0 closes when block 1 starts (rule b) and is complete without
       lines 5, 20 and 40, with the partial and CRC flags (status bits 2 and
       4). The repeated line 5 is at or below the last line placed and is
       dropped. Block 1 complete. CRC_ERRORS = 3, DROPPED_FRAMES = 3,
       FRAMES_RECEIVED = 128, LINES_MISSING = 3.
   * - clock_loss_midline
     - lin_clk stops for 2 µs after word 40 of line 30 of block 0. Line 31
       follows 40 µs after the clock returns, then block 1.
     - The monitor sees the loss after 320 ns and releases link_in 20.5 µs
       after the clock returns. Block 0 complete without line 30, with the
       partial and link-loss flags (bits 2 and 3). Block 1 complete.
       LINK_LOSSES = 1, LINES_MISSING = 1.
   * - clock_loss_boundary
     - lin_clk stops for 5 µs after word 20 of line 61 of block 0 and
       returns at line 3 of block 1. Block 2 follows.
     - Block 0 closes at the first frame of block 1 and is complete
       without lines 61 to 63, with bits 2 and 3. Block 1 opens after the
       loss and is complete without lines 0 to 2, with bit 2 only. Block 2
       complete. LINK_LOSSES = 1, LINES_MISSING = 6.
   * - take_ends_midblock
     - Block 0, then lines 0 to 39 of block 1 and nothing more.
     - Block 1 closes by its timeout, 64 line periods after it opened,
       and is complete with lines 40 to 63 read as zero and bit 2. STATUS
       IDLE is set at the end, BLOCKS_DONE = 2, LINES_MISSING = 24.
   * - reset_link_in
     - link_in reset 300 ns into line 20 of block 0, for 1 µs. Line 21
       starts in the first link_in cycle after the reset.
     - Line 20 is dropped. Block 0 keeps its slot and is complete with the
       link-loss flag. Line 21 may be dropped, because the crossing
       restarts only after both sides acknowledge. Block 1 complete.
   * - reset_sdram, reset_core
     - Block 0, then lines 0 to 29 of block 1. When 10 output lines of
       block 0 have arrived, the domain is reset 300 ns into line 30, for
       1 µs. Lines 0 to 3 of block 2 start in the first cycle of the domain
       after the reset, together with an SPI read of STATUS. Lines 4 to 63
       follow 150 µs later, after the SDRAM start-up sequence.
     - Block 0 (in drain) abandoned and block 1 (in ingest) lost, both
       counted (BLOCKS_LOST = 2). Block 2 complete. Any of lines 0 to 3 may
       be dropped while the crossings restart, and the partial flag
       follows the lines placed.
   * - reset_link_out
     - Blocks 0 and 1. When 10 output lines of block 0 have arrived, link_out
       is reset for 1 µs, and STATUS is read in the first link_out cycle
       after the reset.
     - Block 0 abandoned, the frame on the wire cut without its CRC and not
       repeated. Block 1, in ingest or passes, complete. BLOCKS_LOST = 1,
       BLOCKS_DONE = 1.
   * - reset_ctrl
     - Block 0 with S = 3. In its drain a write of OUTPUT_SHIFT = 9 is cut
       by a ctrl reset of 1 µs. OUTPUT_SHIFT is read in the first ctrl cycle
       after the reset. The host then writes the settings again with S = 2,
       sets ENABLE and sends block 1.
     - The write is ignored and the read returns the default 2. Block 0
       complete with S = 3, block 1 complete with S = 2. The counters
       restart, so BLOCKS_DONE = 2.
   * - ctrl_reset_pass1, ctrl_reset_pass2, ctrl_reset_pass3
     - Block 0 with S = 3. A ctrl reset of 1 µs when slot 0 enters PASS1,
       PASS2 or DRAIN, ID read in the first ctrl cycle after it. The host
       sets up again with S = 2 and sends block 1.
     - Block 0 complete with S = 3 from its settings record, block 1
       complete with S = 2. ID = 0x43530601, BLOCKS_DONE = 2.
   * - strong_target
     - Block 0 with one range line at full scale, then block 1.
     - Both complete. The line exponents of block 0 differ widely, which
       exercises the alignment of every pass.
   * - clock_drift
     - clk_osc starts 100 ppm fast and drifts by −150 ppm/ms. lin_clk starts
       100 ppm slow and drifts by +150 ppm/ms. Blocks 0 and 1 with 4 idle
       words between frames.
     - Both complete.
   * - settings_change_in_drain
     - Block 0 with S = 2. When 10 output lines have arrived, OUTPUT_SHIFT =
       6 is written, then block 1 is sent.
     - Block 0 keeps S = 2 to its last line, block 1 opens later and takes
       S = 6. STATUS LATE_SETTINGS is set.
   * - short_loss_no_slot
     - lin_clk stops for 29 line periods (1.19 ms) after word 30 of line 32
       of block 0. Line 33 follows 40 µs after the clock returns, then block
       1.
     - The slot has been open for fewer than 64 line periods, so rule (c)
       does not close it although no frame arrived for 16 line periods.
       Block 0 keeps its slot and is complete without line 32, with bits 2
       and 3. Block 1 complete. LINK_LOSSES = 1, LINES_MISSING = 1.
   * - reset_link_crc_count
     - Lines 5 and 20 of block 0 are each sent first with a bad CRC and
       then good, so block 0 is whole and its slot closes at line 63. 20 µs
       later lin_clk stops for 5 µs, and the link_in reset clears the CRC
       count of 2 (gray 0011) in two bits at once. Block 1 follows 40 µs
       after the clock returns.
     - Block 0 complete with bit 4. The link reset finds no slot open and
       sets no flag, and no CRC drop waits for a slot, so block 1 is
       complete without bit 4 (*Chirp-Scaling Engine: Arithmetic and
       Frames*, section 9.2). CRC_ERRORS = 2, LINK_LOSSES = 1,
       FRAMES_RECEIVED = 128, LINES_MISSING = 0. The case logs an error if
       slot 0 is still in INGEST when the clock stops.
   * - enable_clear_waiting_line
     - Lines 0 to 40 of block 0. CONTROL is written with ENABLE clear 5 µs
       after the last frame ends, and lines 41 to 43 follow 5 µs after the
       write.
     - Line 40 arrived while the engine was enabled, so it is written alone
       in channel A when the slot times out. Lines 41 to 43 are dropped.
       Block 0 closes by rule (c) and is complete with lines 0 to 40 and
       bit 2. LAST_BLOCK = 0x80010100, BLOCKS_DONE = 1, FRAMES_RECEIVED =
       44, DROPPED_FRAMES = 3, LINES_MISSING = 23.
   * - take_change_waiting_line
     - As enable_clear_waiting_line with TAKE_EXPECTED = 8 written in place
       of CONTROL. Block 1 of take 8 follows line 43.
     - Line 40 arrived with the expected take and is written alone. Lines
       41 to 43 of take 7 are dropped. Block 0 closes at the first frame of
       block 1 and is complete with lines 0 to 40 and bit 2. Block 1 is
       complete with take 8 in its headers. LATE_SETTINGS is set,
       LAST_BLOCK = 0x80000101, BLOCKS_DONE = 2, FRAMES_RECEIVED = 108,
       DROPPED_FRAMES = 3, LINES_MISSING = 23.
   * - lost_block_reopen
     - LINE_PERIOD = 21,362. Blocks 0 to 3, then lines 0 to 29 of block 4
       while every slot is owned. Lines 30 to 63 follow 1 µs after slot 0
       shows FREE. Blocks 5 and 6 follow with their frames back to back,
       and block 7 0.6 ms after block 6, when every slot is FREE.
       BLOCKS_LOST is read right after the first frame of block 7.
     - Blocks 0 to 3 complete. Block 4 opens at line 30 and is complete
       with lines 30 to 63 and bit 2. Block 5 closes it and waits. Block
       6 reports block 5 lost and waits, and the first frame of block 7
       reports block 6 lost. Blocks 5 and 6 lost, block 7 complete.
       BLOCKS_LOST = 2 at the first read and at the end, no BLOCK_LOST
       interrupt, LAST_BLOCK = 0x80000107, BLOCKS_DONE = 6,
       FRAMES_RECEIVED = 512, DROPPED_FRAMES = 158, LINES_MISSING = 30.
       The case fails if a slot is FREE before line 30 of block 4, FREE
       or in INGEST after block 6, or owned when block 7 starts.
   * - reset_clock_stopped, reset_clock_stopped_low
     - lin_clk stops inside line 20 of block 0, 20 ns after the beacon has
       turned high (low), for 100 µs. 1.5 µs (3.5 µs) after the stop, when
       the loss has been found, rst_n is held low for 200 ns (350 ns).
       INT_STATUS, LINK_LOSSES and STATUS are read from 2 µs after the end
       of the ctrl reset, while the clock is still stopped. After the
       clock returns and link_in is released the host sets the engine up
       again and sends block 1.
     - The clock is missing when the monitor leaves reset, so link_in is
       held in reset by the monitor without a LINK_LOSS event. INT_STATUS
       = 0, LINK_LOSSES = 0 and LINK_CLOCK clear at those reads. Block 0
       lost, block 1 complete. LINK_LOSSES = 0, INT_STATUS.LINK_LOSS clear,
       BLOCKS_DONE = 1 and FRAMES_RECEIVED = 64 at the end.
   * - new_take_same_block
     - LINE_PERIOD = 21,362 and TAKE_EXPECTED = 17,935. Lines 0 to 47 of
       block 0. TAKE_EXPECTED is written with 18,520 5 µs after the last
       frame ends, and blocks 1 and 2 follow 5 µs after the write. Block 1
       carries the block number of block 0.
     - A block is a (take, block) pair, so the first frame of block 1
       closes block 0 (rule b) and opens the next slot. Block 0 complete
       with lines 0 to 47 and bit 2. Blocks 1 and 2 complete with take
       18,520 in their headers. LATE_SETTINGS is set, LAST_BLOCK =
       0x8000F5CB, BLOCKS_DONE = 3, FRAMES_RECEIVED = 176, DROPPED_FRAMES
       = 0, LINES_MISSING = 16.
   * - enable_between_snapshots
     - Lines 0 to 16 of block 0. CONTROL is written with ENABLE clear 5 µs
       after the last frame ends, line 17 follows 5 µs after the write, and
       CONTROL is written with ENABLE set 5 µs after line 17 ends. No
       frame follows.
     - Line 17 reached the input staging while ENABLE was clear and is
       dropped, whatever the second write does. Line 16 is written alone
       when the slot times out (rule c). Block 0 complete with lines 0 to
       16 and bit 2. LAST_BLOCK = 0x80010100, BLOCKS_DONE = 1,
       FRAMES_RECEIVED = 18, DROPPED_FRAMES = 1, LINES_MISSING = 47.
   * - take_between_snapshots
     - As enable_between_snapshots with lines 0 to 48, and TAKE_EXPECTED
       written with 8 and then with 7 in place of the two CONTROL writes.
       Line 49 comes between them.
     - Line 49 arrived while take 8 was expected and is dropped. Line 48
       is written alone when the slot times out. Block 0 complete with
       lines 0 to 48 and bit 2. LATE_SETTINGS is set, LAST_BLOCK =
       0x80010100, BLOCKS_DONE = 1, FRAMES_RECEIVED = 50, DROPPED_FRAMES =
       1, LINES_MISSING = 15.
   * - other_take_then_enable_clear
     - Lines 0 to 10 of block 0, then lines 0 and 1 of block 1, which
       carries take 8. CONTROL is written with ENABLE clear 5 µs after the
       last frame ends, line 11 of block 0 follows 5 µs after the write, and
       CONTROL is written with ENABLE set 5 µs after line 11 ends. No frame
       follows.
     - The two frames of take 8 say nothing about line 10, so line 11 is
       the fourth held line and position 2 shows it (*Chirp-Scaling
       Engine: Link Units*, section 1.6). It reached the input staging while
       ENABLE was clear and is dropped, so line 10 is written alone. The
       frames of take 8 are dropped. Block 0 closes by rule (c) and is
       complete with lines 0 to 10 and bit 2. IDLE and TABLE_VALID are
       set, LAST_BLOCK = 0x80010100, BLOCKS_DONE = 1, FRAMES_RECEIVED = 14,
       DROPPED_FRAMES = 3, LINES_MISSING = 53.

Every case also expects SEQUENCE_ERRORS = 0, because no case sends a
message that its receiver does not expect, and the reports that a reset
drops are not counted (*Chirp-Scaling Engine: Interface*, section 5.4).

At the end of each case the host reads ID, CONTROL, STATUS, LAST_BLOCK,
OUTPUT_SHIFT, the 15 counters 0x0040 to 0x004E and INT_STATUS, and logs
every value. The case log states every outcome and register value above, so
the scoreboard needs no table of its own. The bit-exact model has no
counters, so the expected register values are those of the specification
as the case states them.

On main at f20aec6 with these testbench changes, SEQUENCE_ERRORS read 0 in
all 17 cases and every case passed (``make -j 3 tb-top``, 305 s). A ctrl
reset clears the counters, so in the four ctrl reset cases the value covers
only the time after the reset. With the expected value of the reset_sdram
log changed to 1, the scoreboard failed that case with "register 004E is
00000000, expected 00000001".

5 Scoreboard
============

tb_compare.py reads the case log, whose lines are listed below.

==============================================  ==============================================
Line                                            Meaning
==============================================  ==============================================
sent TAKE BLOCK LINE TAG                        a frame sent, TAG good, maybe, lost, dropped,
                                                corrupt or cut
expect block K OUTCOME shift S link_lost L      expected outcome of block K of take T, which
crc_dropped C take T number B                   carries block number B
expect reg ADDRESS VALUE MASK                   expected register value under a mask
reg ADDRESS VALUE                               register read at the end
sdram errors COUNT                              violations counted by the four devices
error TEXT                                      a wait of the testbench ran out, a register
                                                read during the case differed, or a
                                                condition that the case relies on did not
                                                hold
end                                             the case finished
==============================================  ==============================================

A take field missing from an expect block line reads as take 7, and a
missing number as 0x100 + K. The lines of block k are those of its take and
block number sent with the tag good. The lines tagged
maybe are each present or absent, and the scoreboard tries every subset, at
most 64. For each candidate it writes the mask and runs ``csar_model block``
with the take table, the output shift, the link-loss and CRC-drop flags,
the take and the block number, which gives the output frames of the
block.

The received frames are taken in order. A complete block takes the next N
frames, which must equal the frames of one candidate word for word (header,
samples, status word and CRC), and every frame must carry the model's
output exponent. An abandoned block takes the good frames of its block
number, each equal to the model's frame of the same line in order from line
0, then at most one frame without a good CRC, and fewer than N frames in
all. A lost block must have no frame at all. Frames left over fail the case.
The expected registers are then compared.

A case fails when a file is missing, a line does not parse, the log holds
an error line or lacks its end, the devices report a violation (or the log
holds no count of them) or the model fails. The scoreboard prints
one line per case and the line "N passed, M failed".

6 Running
=========

The entry point is tb/top/Makefile. Its targets are listed below. SIM
selects verilator (--binary --timing, the default) or icarus (iverilog
-g2012), DUT selects rtl (the default) or stub, and LOG2N, SEED and TABLE
(backdoor or spi) are passed on.

================  =================================================================
Target            Function
================  =================================================================
all               builds, runs every case and scores them together
CASE              builds, prepares, runs and scores one case
check             scores the cases already run
stub              all with the harness stub
selftest          the model self-checks under both simulators
scoreboard        the scoreboard self-test
spi-table         the normal case with the take table loaded over SPI (section 3.2)
powerup           the power-up levels under Icarus and their planted copy (section
                  11.4), with SIM=icarus
================  =================================================================

Case folders are build/tb/CASE for the RTL under Verilator, with stub/ and
icarus/ inserted for the stub and for Icarus. The RTL build needs
sim/sdram/sdr_sdram.v, and it generates the twiddle tables into build/tb/
tables and passes the folder as TABLE_DIR. The stub build includes the
device models when the file is there.

7 Names in the top level
========================

The testbench reaches into engine_top through the names in tb_paths.vh,
listed below.

=================================  ==============================================
Name                               Use
=================================  ==============================================
reset_DOMAIN.syncK.chain           synchronizer chains of the domain (K = 0, 1,
                                   2), forced high by a case
reset_DOMAIN.rst                   voted reset of the domain, to find its release
slot_state[s]                      state of slot s, coded as STATUS.SLOT
                                   (optional)
load_table(path)                   take-table load without the SPI port
                                   (optional)
TB_GRAY_CROSSINGS                  skew model of every gray word of section 2.5
                                   (with TB_GRAY_SKEW)
beacon                             bit 3 of the free-running link_in counter,
                                   which the clock monitor watches
link_reset_request                 link_in reset request of the clock monitor
=================================  ==============================================

The netlist bench (TB_NETLIST) and the stub have neither beacon nor
link_reset_request. A case that needs them fails on the netlist, and on the
stub it logs the checks that it cannot make.

DOMAIN is link_in, sdram, core, link_out or ctrl, each an instance of
rst_domain. Forcing the three chains high is what an asynchronous request
does to them, so every copy and every crossing sees the reset as it sees the
board reset, and the release is synchronous on the domain clock. The request
net itself is not forced, because Icarus merges a port with the net it is
connected to and the force would reach every domain on that net.

8 Self-checks
=============

8.1 Models
----------

Each model has a self-check that runs under Icarus and Verilator. Each check
also runs once with a planted fault (+plant) and must then fail. The checks
are listed below.

===========  =========================================================================
Check        Content
===========  =========================================================================
pll_check    clock_gen with clk_osc 100 ppm fast: lock after 66 input cycles (PLL A)
             and 78 (PLL B), every rising edge of all six checked outputs within
             1.5 ps of its grid over 4,000 input cycles, high times of half a
             period, forward clocks 2.5 VCO periods (3.333 ns) late. A PLL with
             phases of +3/8, +1 and −1/4 VCO period. Free running and LOCK low
             without input, relock, reset
cells_check  I/O registers of the cell library (capture, enable, set, clear), pad,
             ODDRX1F data and forwarded clock
link_check   lin_source into two sinks, one sampling on the centred clock edges and
             one on a clock moved to the bit boundaries. 20 frames with stalls of
             odd bit counts, a corrupted CRC, a clock stop inside a frame, a random
             bit offset and a drifting frequency: 18 good frames equal to those
             sent, 2 rejected
spi_check    spi_master against a port model of the frame: write, read, a write cut
             at bit 55 discarded, a take-table load of 2,665 words equal to the
             file, clock period of 400 ns
===========  =========================================================================

8.2 Scoreboard
--------------

The scoreboard self-test builds case folders whose output frames come from
the model itself and checks that the good ones pass and the bad ones fail.
It covers two exact blocks, a partial block with its flags, an abandoned
block with a cut frame, and the harness loop. It rejects a flipped sample
bit, a missing and an extra frame, an exponent off by one with its CRC
redone, frames of a lost block, a block expected of take 8 whose frames
carry take 7, a block expected with number 0x200 whose frames carry 0x100, a
log without its end, an unparsable log line, a register
that differs, a SEQUENCE_ERRORS value of 0 expected as 1, a SEQUENCE_ERRORS
that was never read, a missing output file, SDRAM device errors and a lost
loop frame.

8.3 Harness self-test
---------------------

tb/top/stub/engine_top.sv stands in for the engine only to test the
testbench and is not part of the design. It has the ports of engine_top and
uses clock_gen (both PLL models), rst_domain for each domain and lout_phy
with the ODDRX2F models for the output link. It receives input frames with a
sink of its own on the input clock and sends each frame with a good CRC back
as an output frame of the same line, with the samples widened to 16 bits and
the exponent and status zero. It drops frames that end while link_in, sdram
or core is in reset and cuts the frame on the wire at a link_out reset. Its
register port answers ID and STATUS, and slot 0 steps through INGEST, PASS1,
PASS2 and DRAIN with the first N frames. With --stub the scoreboard expects
every frame tagged good to come back in order, allows frames tagged maybe,
lost or dropped to be missing, and allows one missing frame for each cut
frame after a link_out reset.

9 Full-length run
=================

tb/full runs three consecutive blocks of 4,096 by 4,096 through engine_top
at LOG2N = 12 in Verilator, with the device models, link models and SPI
host of the top-level testbench. The input comes at the sustained rate, so
the ingest of the third block overlaps the passes of the second and the
drain of the first, as in the schedule of *Chirp-Scaling Engine:
Specification*, section 5.3. Every output frame taken at the output pins is
compared word for word with the frame of the bit-exact model. The run
reports the steps of each block, the block period, the SDRAM efficiency by
load and the fill of the input staging. ``make full`` runs it outside CI.

9.1 Stimulus
------------

Every block holds near, mid and far point targets at the range and azimuth
fractions (0.125, 0.44), (0.5, 0.5) and (0.875, 0.56) of the block, with a
Doppler centroid of 200 Hz, so the wrap segment of the take table is used.
Block k (0, 1, 2) has Gaussian noise of 3 LSB rms with seed 2 + k and the
block number 0x100 + k, so no two blocks have the same samples.
full_report.py writes the take table and the raw blocks, and the model
writes the input frames (take 7) and the expected output frames with S = 2
into frames\ *k*.txt and expected\ *k*.txt. The three blocks are made side
by side in three processes.

clk_osc runs at exactly 25 MHz and lin_clk at exactly 200 MHz. The link
models are set up so that neither adds time steps between clock edges. The
source is built with LAUNCH_ON_EDGE = 1, so each bit is launched by a
nonblocking assignment in the time step of a lin_clk edge and taken by the
next edge, instead of changing half a bit ahead of a centred edge. The sink
is built with SAMPLE_DELAY = 0, so it takes the lanes in the time step of
each lout_clk edge, after the DDR cells have updated them, instead of
1.667 ns later. The DDR cell models have no delays, so every bit is still
taken once and in order, and the three LOG2N 8 blocks gave the same output
frames in both setups. The top-level testbench keeps the centred clock and
the delayed sample.

After the board reset the host reads ID, writes TAKE_EXPECTED = 7 and
OUTPUT_SHIFT = 2, loads the take table through the backdoor of section 3.2
and sets CONTROL.ENABLE. LINE_PERIOD keeps its default of 21,362 sdram cycles.

Each frame is sent at the highest rate of the link, 41.04 µs, and a new
line starts every 170.9 µs (0.7 s / 4,096). The starts lie on an exact grid
from the first frame, rounded to whole idle words of 10 ns, so the rate does
not drift. The input then carries 24.0 Msample/s on average and the three
blocks take 2.1 s. Below LOG2N = 12 the line period is scaled by
N / 4,096, so the block period is scaled by (N / 4,096)². The source holds
one block at a time and reads the next file after the last frame of a
block.

Each SDRAM model has a sparse store of 2 · N² places and holds N²/2 words
of each of three slots, so it is at most three quarters full.

9.2 Monitors
------------

The state of all four slots is taken from slot_state in engine_top, which
follows the sequencer a few ctrl cycles late. Block k is the k-th slot to
enter INGEST, because blocks are ingested in order.

The SDRAM commands are counted at the pins on sd_clk_a for each load, the
set of steps in progress in any slot at that cycle. The loads are listed
below.

=====  ================================================
Bit    Set while a slot is in
=====  ================================================
0      INGEST or READY (ingest)
1      PASS1 or PASS2 (passes)
2      DRAIN (drain)
=====  ================================================

A cycle is occupied while a bank is open or a refresh runs (9 cycles), and
a row closes by PRECHARGE or by the auto precharge of a column command. A
WRITE belongs to the ingest when the slot of its open row (row bits 12:11)
is in INGEST or READY, so pass write-backs to the other slots do not enter
the pair-write figures.

The input staging fill is sampled on every link_in clock as the lines
committed and not yet released, as the writer sees them through its
synchronizer, plus the line being filled. The greatest fill, its time, the
share of cycles at each fill and the number of overflows are logged. The
figures of the report are defined below.

================  ================================================================
Figure            Definition
================  ================================================================
Ingest            first input frame of the block to READY
Pass 1            PASS1 to PASS2
Pass 2            PASS2 to DRAIN
Pass 3            DRAIN to FREE, which follows the last pass 3 read
Drain             start of the first output frame to the end of the last
Wait for pass 1   READY to PASS1
Block period      PASS1 of one block to PASS1 of the next
Use               READ and WRITE commands over all cycles of a load
Efficiency        READ and WRITE commands over occupied cycles
Occupied time     occupied cycles of the whole run at 125 MHz, per block
Pair write        first to last ingest WRITE of a run without a gap over 64 cycles
Staging margin    four lines less the greatest fill
================  ================================================================

9.3 Checks
----------

``full_report.py check`` passes a run only when all of the following hold.

- The log ends without an error line, and every line of the log and of the
  sink's list parses.
- Exactly 3 · N output frames arrive, and frame N · k + i equals frame i of
  block k of the model word for word.
- The devices count no violation, the sink sees no bad frame and the input
  staging never overflows.
- The pins carry 9 · N²/2 READ and 9 · N²/2 WRITE commands, and the ingest
  writes 3 · N/2 pairs of N words each.
- Every block reaches the end of every step.
- ID, STATUS = 0x7, LAST_BLOCK = 0x80000102, OUTPUT_SHIFT = 2,
  FRAMES_RECEIVED = 3 · N and BLOCKS_DONE = 3 are read at the end, and every
  other counter is zero.
- The efficiency of the whole run and of the load with ingest, passes and
  drain together is at least 70 %. The occupied time per block, passes 1
  and 2 of each block together and the drain of each block fit in 0.7 s.
- No block period exceeds the input's 0.7 s by more than 0.1 %, which
  covers the line grid and the lag of the slot states. A longer period
  means that pass 1 waited for the block before it.
- The longest pair write is shorter than one input line (41.1 µs).

Below LOG2N = 12 the time limits are scaled by (N / 4,096)² and the pair
write limit by the input line time. A run stopped by LIMIT_MS of simulated
time (4,000 ms) or WALL_LIMIT_S of run time (24 hours), or one that is still
running, is scored up to its last output frame, and the report states how
far it got. ``make -C tb/full selftest`` runs three LOG2N 8 blocks, which
must pass, and copies of the run with 14 planted faults, each of which must
fail: a flipped sample bit, a missing frame, the first lines of two blocks
exchanged, a log without its end, an unparsable log line, SDRAM violations,
a wrong register, a changed pair-write size, a changed read count, a
staging overflow, missing staging figures, a missing PASS2 entry, a
missing sink list and a missing model file.

9.4 Checkpoints
---------------

Verilator 5.046 does not build --savable together with --timing, and the
testbench needs --timing for its clocks, PLL, link and device models. The
simulation loop of sim_main.cpp therefore saves the whole process image.
A checkpoint holds every private writable mapping without its zero pages,
the program break, and the descriptor, path and offset of every open file.
It is written to checkpoint.img.new and renamed to checkpoint.img, so a
run killed while writing keeps the one before. The program starts itself
again with address randomization off, so the binary, its libraries, its
heap and its stack lie at the same addresses in every run.

A resume maps the saved regions back, opens the files again at their
offsets and cuts them there, and returns into the loop, so the log goes on
as if the run had not stopped. It refuses an image unless the content hash
of the binary, the hash of the frames files and the take table, and the
addresses of every read-only mapping equal those saved. The plusargs of the
first start stay in force, because they are part of the image. Run time
(wall_seconds) counts only the time that the simulation ran.

A checkpoint is written every CHECKPOINT_S of wall clock (300 s) and on
SIGTERM or SIGINT, after which the run stops with status 4. Only a build
with one thread can be saved, because the image cannot hold the worker
threads of a threaded model. The image is tied to Linux on x86-64 and to
the libraries installed when the binary was built.

9.5 Simulation rate
-------------------

The rate is set by the time steps of the clocks and models, not by the
block size, so it is nearly the same at every LOG2N. At every time step
Verilator evaluates all triggers of the model in each pass of its act loop,
whatever changes in that step.

A perf profile of 15 s of a LOG2N 12 run during the ingest of block 0, on
the build of a3aee66, gave the shares below. That run took 2,120 time steps
per µs of simulated time, counted over 20 µs at 5 ms, with 4.4 passes of
the act loop and 1.4 NBA passes per step, counted with probes on the
model's functions. The profile of the build after the first three changes
below is given beside it.

======================================  ======  ======
Function                                Before  After
======================================  ======  ======
eval_triggers_vec__act                  22.7 %  26.2 %
eval_act                                20.9 %  0.8 %
eval_nba                                12.1 %  18.7 %
VlTriggerScheduler::resume              3.3 %   3.5 %
timing_resume                           2.4 %   1.6 %
VlTriggerScheduler::moveToResumeQueue   2.0 %   2.0 %
======================================  ======  ======

The changes are listed below with the cause that each removes.

==========================  ================================================================
Change                      Cause
==========================  ================================================================
--no-sched-zero-delay       Verilator 5.046 schedules the Inactive region of #0 once a model
                            holds a #0 or a delay computed at run time, and then runs all
                            active-region logic in its act loop (eval_act). The zero delay
                            of DELAYG with ECLK_CENTERED was a #0, so DELAYG now assigns
                            without a delay control when its delay is zero.
Link time steps             The source changed its lanes 1.25 ns ahead of every lin_clk edge
                            and the sink sampled 1.667 ns after every lout_clk edge, about
                            700 of the 2,120 steps per µs. Section 9.1 gives the new setup.
SDRAM event lists           Each signal of an event list is a trigger. The command pins of
                            each device are now watched as one vector. With the changes
                            above the model has 179 triggers instead of 210.
Profile-guided build        The simulator is built once with branch counting, run for
                            TRAIN_MS (2 ms) of the ingest of block 0, and built again with
                            the counts. Functions that the short run never reaches are
                            compiled as without counts.
==========================  ================================================================

The build promises Verilator with --no-sched-zero-delay that no delay of
the run is zero. The PLL model and the source never wait for a delay that
rounds below 0.5 ps, and every other delay of tb_full and its models comes
from a parameter or plusarg above zero.

The rates below were measured with the build of a3aee66 and the final build
running side by side, one thread each, on the shared machine of 15 cores.
The load is the one-minute load average at the start and end of each pair.
The LOG2N 12 figure covers 1.024 to 7.168 ms, all in the ingest of block 0,
the step that the profile-guided build was trained on (its first 2 ms), so
it flatters that build. The LOG2N 8 run covers all steps of three blocks,
and its passes and drain were not trained on.

=============================  ==========  ======  =====  ====
Run                            Load        Before  After  Gain
=============================  ==========  ======  =====  ====
LOG2N 12, ingest of block 0    7.5, 8.7    128.0   341.3  2.67
LOG2N 8, three blocks          11.5, 14.0  110.9   240.3  2.17
LOG2N 10, first 89.6 ms        11.9, 9.2   116.3   264.4  2.27
=============================  ==========  ======  =====  ====

The rates are in µs of simulated time per second. The LOG2N 8 run took
113 s before and 52 s after, with the same output frames. The build of
a3aee66 ran its last minute without the other run beside it, which favours
it. The first 89.6 ms of the LOG2N 10 run hold the ingest of all three
blocks, the passes of blocks 0 and 1 and the drain of block 0. The build of
a3aee66 was stopped there, and the final build went on to pass all three
blocks (3,072 lines bit-exact) in 740 s, 248.6 µs/s over the whole run.
Of the intervals in its report, pass 2 of blocks 0 and 1 ran slowest, at
193 and 202 µs/s. Without the
profile-guided build the LOG2N 12 ingest ran at 219.4 µs/s beside 116.1
µs/s for a3aee66 (load 15 to 16), a gain of 1.89.

Threads do not help, because they meet at every clock edge. Builds of the
one-block testbench of main at dcbe771 with 1, 2, 4 and 6 threads were run
at LOG2N 12 on the same ingest of back-to-back frames, one after the other,
on a machine with a load of 20 to 30 on its 15 cores. The rates are given
below. The 6-thread run had not reached 1.024 ms after 300 s and was
stopped. On an idle machine the threaded builds may lose less.

=======  ===========
Threads  Rate (µs/s)
=======  ===========
1        99.8
2        45.7
4        5.4
6        under 3.4
=======  ===========

Compiling with -O3 instead of -O2 gave no gain. Stopping lin_clk after the
last frame made the passes about a quarter faster, but the clock monitor
then took it as a link loss and dropped the last line, so the clock keeps
running as the digitizer's does. The three blocks, about 2.95 s of
simulated time, are expected to take three to four hours at 200 to
270 µs/s. No three-block run of the final build had been made when this was
written.

9.6 Running
-----------

The targets of tb/full/Makefile are listed below. LOG2N selects a shorter
block, BLOCKS the number of blocks (3), RUN_DIR the run folder
(BUILD/run-LOG2N), and LIMIT_MS, WALL_LIMIT_S and CHECKPOINT_S the limits.
PGO = 0 builds without the training run of section 9.5, and TRAIN_MS sets
its length.

==========  ====================================================================
Target      Function
==========  ====================================================================
run         builds the model and the simulator, writes the inputs, runs and
            reports
build       the simulator, in BUILD/sim-LOG2N, after the inputs that its
            training run reads
prepare     the inputs, in RUN_DIR
sim         a new run from time zero, which removes the checkpoint
resume      goes on from RUN_DIR/checkpoint.img with the same binary, then
            reports
report      scores the run folder, also while the run goes on
selftest    three LOG2N 8 blocks, then the planted faults of section 9.3
==========  ====================================================================

resume has no rule that could rebuild the binary, so a binary under a
checkpoint is never replaced by it. The report is written to
RUN_DIR/report.txt.

10 Line coverage
================

The top-level cases are run once more in a Verilator build with line
coverage (--coverage-line), and their counts are merged and compared with
the release target of 90 % of the RTL's lines. Each case is also scored, so
the coverage comes from a testbench that passes.

10.1 What is counted
--------------------

Verilator places a line point on every statement of a procedural block,
one for each branch of an if or case statement. A line counts as run when
any point on it has a count above zero in any instance. Continuous
assignments and instance connections carry no points, so the files that
hold nothing else (tmr_vote.v, rst_domain.v and the other structural files)
are listed in the report and not counted.

Every file of rtl/ is counted, including modules that engine_top does not
build at LOG2N = 6. A second Verilator build, the inventory, elaborates
every module at its default parameters, with engine_top at LOG2N = 12 and
every module that nothing instantiates as a top of its own
(tb/coverage/coverage_inventory.v ends it at time zero). Its line points are
added to those of the cases, and its counts are ignored. A line that only
the inventory has was not built by any case, for example a generate branch
for the block RAM delay lines of the 4,096-point transform. Such a line
counts as missed and is shown as not built.

No line is excluded. Lines of constant functions, which the simulator
evaluates during elaboration only, are therefore counted as missed as
well.

10.2 Running
------------

``make -j 5 coverage`` builds the model and both Verilator builds, runs
every case of tb/top/Makefile with its coverage file, merges the files with
verilator_coverage and runs tools/coverage_report.py. The report is
written to build/coverage/report.txt, the scores to scores.txt, and the
annotated sources to annotated/. The report lists every file with its
lines, lines run, lines not built and coverage, then every line not run.

The target fails when the total is below TARGET (90 by default), when a
case fails its scoreboard, when a case leaves no coverage file (a crash, or
CASE_TIMEOUT of 1,800 s of wall clock), or when the report finds an
unparsable trace line, a file with procedural code but no line point, or
coverage data of a file that is no longer in rtl/.

11 Four-state run
=================

Verilator gives every unknown bit a value, so a register that is read
before it is written looks defined there. The four-state run plays top-level
cases under Icarus, where such a register stays unknown, and counts unknown
or floating bits on the output pins of engine_top. The case must also stay
bit-exact against the model.

11.1 Monitor
------------

tb/fourstate/fourstate_top.sv instantiates tb_top and watches the pin
groups below. A group is checked at both edges of its clock and at every
change of a pin, from the first fall of its reset to zero after it has been
high, and not while the reset is high again.

==========  ====================================================  =================================
Group       Pins                                                  Clock and reset
==========  ====================================================  =================================
sdram       sd_clk_a, sd_clk_b, sd_cke, sd_cs_n, sd_ras_n,        clk_sdram,
            sd_cas_n, sd_we_n, sd_ba, sd_a                        fanout_sdram_controller.rst
link_out    lout_clk, lout_frame, lout_data                       eclk_out, reset_link_out.rst
ctrl        spi_miso, irq, fault                                  clk_ctrl, reset_ctrl.rst
==========  ====================================================  =================================

The SDRAM data pins sd_dq_a and sd_dq_b float whenever the engine does not
write, so they are not watched. Their written data is covered by the
bit-exact output. A group passes with no unknown and at least 1,000 clock
edges, so a domain held in reset cannot pass. The verdict and the count of
every group are written to fourstate.txt, and the first ten unknowns of a
group are printed with their time.

11.2 Start values
-----------------

Flip-flops and block RAM output latches are zero after configuration, while
Icarus starts every register without a reset as unknown. A register that is
checked before its first load therefore makes an unknown that the hardware
never has. On the SECDED flag paths such an unknown is added to the
SECDED_CORRECTED or SECDED_UNCORRECTABLE counter once and stays there. The
RTL gives those registers a zero start in an initial block (twiddle_rom,
phase_sine_table, phase_table_ram, core_exponent_sets and
core_exponent_ram). The recursion registers of phase_rotator (phase, step,
curve, phase_1 and index_2) have no start value in the RTL, so the
testbench clears them at time zero in each of the three rotators. A RAM
word that configuration leaves undefined, or SDRAM contents that were
never written, must not be given a start value, because the hardware
would read an unknown there as well.

The testbench prints the first unknown of each counter flag input after
its domain's reset (pass12.corrected_seen and uncorrectable_seen, the
pass 3 table flags and the presence flags) as a line "fourstate: first
unknown". These lines are for tracing only and do not enter the verdict.

11.3 Running
------------

``make fourstate`` runs the normal and reset_link_in cases side by side
(CASES selects others) and passes only when both have a PASS verdict and
the scoreboard line "1 passed, 0 failed". A run that crashes or passes
CASE_TIMEOUT (7,200 s) writes no verdict and fails.
``make -C tb/fourstate plant`` runs the normal case for 0.2 ms with one
pin of each group forced unknown or floating for 100 ns, and passes only
when the verdict is FAIL and every group has counted its unknown.

11.4 Power-up levels
--------------------

spi_miso, irq and fault must be low from the end of configuration until the
first clock edge (*Chirp-Scaling Engine: Interface*, section 1.2). Every
case of tb_top with the RTL watches the three pins from 1 ps after time
zero until the ctrl reset (reset_ctrl.rst) first asserts. A pin at 1,
unknown or floating at the start or at any change in that time is logged as
an error with its time, up to four levels, and fails the case. Under
Verilator every register starts at zero and the ctrl reset asserts at time
zero, so there the check cannot fail. Under Icarus a register without a
start value is unknown, and the ctrl reset asserts at the first ctrl clock
edge, about 0.77 µs after time zero.

``make powerup``, a stage of CI, builds tb_top under Icarus in
build/powerup and runs the case powerup, which loads no frames and ends
1 µs after the ctrl reset asserts. A second run with +plant forces irq high
from 100 to 110 ns. The stage passes only when the plain run ends with the
line "powerup levels low" and no error, and the planted run logs irq at 1.
A run that crashes or passes 600 s writes no end line and fails.

