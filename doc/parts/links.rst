.. ===========================================================================
.. links.rst : input and output link units
.. ===========================================================================

==================================
Chirp-Scaling Engine: Link Units
==================================

The input link receives one echo line per frame from the digitizer and hands
whole, checked lines to the sdram domain. The output link sends one image line
per frame to the downlink formatter. Both links carry 16-bit words over four
LVDS data lanes and a frame lane, with a forwarded clock, in the frame formats
of Arithmetic and Frames, section 9. Lane i carries word bits 4i+3 down to 4i,
most significant bit first, so one word takes four bit times.

The input link runs in the link_in domain (100 MHz, derived from the
digitizer's clock) and the output link in the link_out domain (75 MHz). The
units are listed below.

==================  ==========  ==================================================
Module              Domain      Function
==================  ==========  ==================================================
lin_phy             link_in     edge clock, divider, input delays, 1:4 capture
lin_link            link_in     alignment, deframer, staging write side, counters
lin_align           link_in     bit offset search and word output
lin_deframe         link_in     header, CRC and line result
lin_staging         both        four-line staging RAM and its crossing
lin_monitor         ctrl        digitizer clock loss and return
lin_triple          any         triplicated register with its vote
lin_copy            any         one copy of a triplicated register
lout_clocks         link_out    edge clock gate and divider
lout_format         link_out    output frame, CRC and status word
lout_phy            link_out    4:1 transmitters and forwarded clock
crc32_bzip2         any         CRC-32/BZIP2, one 16-bit word per cycle
cdc_*, gray_*       any         clock-crossing primitives (section 3)
==================  ==========  ==================================================

1 Input link
============

1.1 Receiver
------------

lin_clk is a 200 MHz clock forwarded with the data, and each lane carries
400 Mb/s. The clock enters on PCLKT6_1, passes ECLKSYNCB to the left edge
clock and is divided by CLKDIVF (DIV "2.0") to the 100 MHz link_clk. Each of
the five data pins passes a DELAYG and an IDDRX2F, which delivers four bits per
link_clk cycle with Q0 the earliest.

The digitizer must place its clock edges in the middle of the data eye (a
quarter of the clock period after each data transition). The DELAYG cells use
mode ECLK_CENTERED, which delays the data by the insertion delay of the edge
clock tree, so the capture edges stay centred. The link needs no run-time delay
training, so DELAYF is not used. The setup and hold window at the pins is an
assumed figure.

The divider phase, and so the position of a word within the four captured bits,
is not known after start-up or after a restart. The fabric finds it from the
frame lane (section 1.2). ALIGNWD is tied low, because it moves the boundary by
two bit times only.

1.2 Word alignment
------------------

lin_align keeps the last four captures of every lane, 16 bit times. Every
cycle it tests the four bit offsets 0 to 3 in parallel. Offset o is taken when
the frame lane shows 0000 at bit times o to o+3 and 1111 at o+4 to o+7, and the
data lanes show 0x1ACF in the word at o+4 and 0xFC1D in the word at o+8. A hit
loads the offset, raises frame_start with word 1 (0xFC1D) on the output and
sets locked. From then on the word at the held offset is output every cycle.

A frame-lane pulse at the held offset that is not followed by a hit one cycle
later is a loss of marker sync. It clears locked and counts one marker error.
The offset is kept, and the next marker is searched for at every offset, so
the link realigns on the first good marker after any slip. Words between
frames are output but ignored by the deframer.

1.3 Deframer
------------

lin_deframe counts words from the start pulse. Words 2, 3 and 4 load the take,
block and line number. Word 5 (flags) is not checked, because it is reserved.
Words 6 to N+5 are passed on as samples with their index, and words N+6 and
N+7 hold the received CRC. The CRC is computed over words 2 to N+5 by
crc32_bzip2, one word per cycle, and compared at word N+7. The start pulse
and the word are registered at the deframer's input, the start in three
copies beside the state because it reaches every state bit, so the
deframer's outputs follow the aligner by one link_clk cycle more than its
state alone would.

The checksum takes its word from a register of its own, beside the state's
word register, and its clear and enable from a triplicated stage
(crc_stage) loaded a cycle ahead from the aligner's start pulse and the next
position. The CRC is final from word N+6 on, so each half of the received
CRC is compared with it one cycle before the line result, the high half from
the checksum's word at word N+6 and the low half from the aligner's word in
the same cycle. The two results are held in a triplicated register
(crc_match), and the line result reads only their vote. No received CRC
half is kept in the state. Word N+7 is marked by a state bit (closing) set
one cycle ahead, so the line result sees no position compare either.

The line result is given in one cycle at the end of the frame, as listed below.
A frame with a new marker inside it is cut short, and the new frame starts at
once. The aligner's start pulse comes with the marker's second word, so a
marker whose first word (0x1ACF) takes the place of word N+6 or of an earlier
word cuts the frame short. A marker that starts at word N+7 leaves a whole
frame, whose CRC is checked with 0x1ACF as its low half and fails unless that
is the correct half.

============  ==========================================================
Result        Condition
============  ==========================================================
line_good     CRC correct, line word bits 15:LOG2N zero
crc_error     CRC wrong
header_error  CRC correct, line number at or above N or bits 15:12 set
aborted       the first word of a new marker took the place of word N+6 or
              of an earlier word
============  ==========================================================

1.4 Counters
------------

lin_link counts the events below in the link_in domain. The counters are
16 bits, wrap, and are output in gray code, so another domain can sample them
through cdc_sync. Each counter is held in three copies of its binary value.
Its gray word is formed from the vote and registered again in three copies
of its own (publish), and the output is their vote. A count steps by one, so
the registered gray word changes in one bit per event. The far consumers
(the ctrl counters and the ingest mover) load the publish copies only, so
they do not pull the count registers away from their adders.

The counters, their events and their publish copies are cleared only by
the board reset, through the port count_rst, and a link_in reset leaves
them. The ingest mover reads the CRC count on the sdram clock while link_in
is in reset, and a clear of several bits at once could be sampled half
done and read as a step of one. The board reset resets every reader of the
counts with them. The events are registered in three copies before the
counts, so an event that the asynchronous assertion of the link_in reset
cuts short steps its count by one or not at all.

===================  ============================================================
Counter              Event
===================  ============================================================
crc_errors_gray      frame dropped for its CRC
dropped_frames_gray  frame dropped for any cause (CRC, header, cut short, no slot, held)
marker_errors_gray   frame-lane pulse without a marker (loss of marker sync)
===================  ============================================================

1.5 Staging
-----------

lin_staging holds four lines. Each line slot is its own N by 18-bit RAM
(four DP16KD at N = 4,096, sixteen in all), written on link_clk and read on
sdram_clk. A sample is stored as its 16-bit input word with even parity over
each byte in bits 17:16.

A line is written into the next free slot from its first sample. Whether a
slot is free is decided at sample 0, from a choice registered a cycle behind
the line counts, which the six words before sample 0 allow. The line is
committed when its result is line_good, and only then does the write side
advance its line pointer. A line that is dropped, cut short or aborted by a
reset is never committed, and its slot is written again by the next frame.
A good line that found no free slot at sample 0, or that ends while the
write side is held in a crossing reset, is dropped and counted (overflow).

The write request is registered in front of the RAMs. The four slot write
enables and the sample index are held in a triplicated register
(write_stage) and voted beside the RAMs, and the stored word with its byte
parity is held in a single register beside them. A sample is therefore
written one link_clk cycle after the deframer gives it. line_end follows the
last sample by two words (the two CRC words), so the last write of a line
lands one cycle before the edge that takes its commit. A link_in reset
clears the held enables with the rest of the write side, and a write lost
in this way belongs to the line that the reset drops. The header of a slot is written at
sample 0 and left alone until the slot is released. It holds the line
number, block and take with an even parity bit over the three, which
follows the header into the read side.

The write side's word pointer is its line count followed by the sample index.
Only the line count crosses, as a 3-bit gray code taken at the commit, so the
read side can only ever see whole good lines. The read side returns its count
of released lines the same way, through a copy of its own without reset
(released_crossing). That copy is held from an sdram reset until the write
side is seen holding and only then cleared, so the write side never samples
a clear of several bits. Both counts run modulo 8, and at most four
lines are held. The slot of a line is its count modulo 4. The read side
copies the header registers of all four slots into its own registers in
every sdram cycle, without an enable. A copy is used only once the
committed count shows its line, and the header registers have then been
stable for at least N cycles. A copy taken while the write side loads a
free slot may be wrong, but it is replaced in the next cycle and is never
shown.

The committed count is held only in its gray register, which has no reset in
link_in, and the slot headers have none either. A link_in reset therefore
leaves the committed lines and their count as the read side sees them. A
commit that meets the asynchronous assertion of the reset settles to the old
or the new count, which differ in one bit, and the read side agrees with
either. The count is cleared when the write side sees the reset request of
the read side, which every sdram reset and the board reset raise. Each copy
forms its next count from its own vote of the three copies, so the copies
share no logic and each can be placed beside its register.

Each side of the staging takes its reset through a local stage
(rst_fanout) of its own, so the reset nets that gate the header and RAM
write enables start beside the staging and not at the domain's
synchronizers. The stage delays the end of the staging's reset by one cycle
of its clock. On the sdram side each copy of the crossing reset, the counts
and the view registers takes its own stage output, and the vote of the three
clears only the header ports and the sample output registers. The header
copies and the registered RAM outputs take no reset, because they are
loaded in every cycle and read only behind the counts.

The reader has time to spare. A line commits 41.0 µs after its frame starts
(N + 8 words at 100 MHz), and a frame arrives every 170.9 µs. Line k can be
paired with line k+1 from the commit of k+1, and its slot is needed again at
sample 0 of line k+4. The reader therefore has 3 × 170.9 − 41.0 = 471.7 µs to
read a pair and release its lines. One pair is 4,096 memory words, 32.8 µs at
125 MHz. The fourth line covers frames back to back, including one frame
between a pair that ingest cannot place (specification, section 5.4).

1.6 Sdram-side port
-------------------

The ingest writer sees the staging through the ports below, all in the sdram
domain. Position 0 is the oldest held line and position 1 the next. Position
2 is the third held line, unless that line says nothing about the partner of
the head line, in which case it is the fourth. A line says nothing about the
head when its take differs from the head's, or when it has the head's take
and block and a line number at or below the head's. Ingest drops such a
line unread as another take or a repeat, and an even head must not be
decided on it while its partner waits in the fourth held line. The lines
shown follow from the number held, as listed below.

=============  ============================  ===========  ======================
Lines held     Third held line               lines_ready  Position 2
=============  ============================  ===========  ======================
0, 1 or 2      \-                            as held      \-
3              says something                3            third line
3              says nothing                  2            \-
4              says something                3            third line
4              says nothing                  3            fourth line
=============  ============================  ===========  ======================

An even head with two lines that say nothing behind it is therefore decided
only when a fourth line arrives, by a valid later line, or by the close of
its slot. Vectors hold position p in bits [W·p + W − 1 : W·p] for a field
of W bits.

==================  =====  ===  ==============================================
Port                Width  Dir  Meaning
==================  =====  ===  ==============================================
lines_ready         2      out  number of lines shown, 0 to 3
ready_line          36     out  line number of each position
ready_take          48     out  take number of each position
ready_block         48     out  block number of each position
lines_held          3      out  number of lines held, 0 to 4
third_skipped       1      out  position 2 shows the fourth held line
read_index          LOG2N  in   sample index, read every cycle
read_data           96     out  stored sample of each position at read_index
read_parity_error   3      out  parity error of each position's sample or header
line_release        1      in   release position 0
staging_held        1      out  sdram side in crossing reset, lines_ready is zero
link_reset_event    1      out  one-cycle pulse, the link_in side was reset
==================  =====  ===  ==============================================

The rules of the port follow.

- lines_ready and the header ports are registers, so ingest sees no
  multiplexer from the read pointer. They are formed from the counts that
  follow a release, so they change at the edge of the release. A line
  joins them at the fourth sdram edge after the synchronized committed
  count shows it, where an unregistered view took one.
- read_data and read_parity_error show the samples at the read_index given
  three cycles earlier, for the positions as they were in that cycle. A
  position at or above lines_ready reads undefined data. A parity error of
  a position's header, in any register from the link_in side to the port,
  sets read_parity_error of that position for every sample read.
- read_data comes straight from the last sample register. read_parity_error
  is the byte parity check of that register, done after it, ORed with the
  registered header result, so a path from read_parity_error starts with
  up to three LUT levels inside the staging.
- read_data is the stored sample format of Arithmetic and Frames, section 6.1:
  bits 15:0 hold 128 · I8 and bits 31:16 hold 128 · Q8.
- The header ports are chosen from the four slot headers by slot numbers
  held in registers (view_select). Each header field (take, block, line
  with parity) has its own triplicated select, so one vote drives a third
  of the multiplexer bits. A select holds the slots of the head and the
  three lines after it and steps them itself from its own vote. A taken
  release moves each slot on by one, and own_hold returns them to slots 0
  to 3, as the read control does with the head. Position 2 without a
  release is the fourth slot when the select's skip bit is set and the third
  otherwise. The skip bit is registered from the next state (four lines
  counted and the third saying nothing), so only line_release, own_hold and
  the take and skip bits reach a select from the read control.
- The multiplexers and the line comparisons read separate copies of the
  slot headers (slot_copy and compare_copy), both loaded in every cycle.
- A release is taken only while lines_ready is not zero and the side is out
  of its hold. That condition is registered from the next state, in the
  read control copies and in each view select copy, so the release
  multiplexers of a field take it from the vote of that field's own copies.
- line_release drops position 0 at the next clock edge. Positions 1 and 2
  move down at once, and position 2 is chosen again for the new head. A
  release with lines_ready at zero is ignored. A released line must not be
  read again.
- Every register that line_release steers has its next value formed twice
  in lin_staging, with and without a release, from registered state only.
  line_release selects between the two in one LUT level of a hierarchy of
  its own (lin_staging_choice), so a path from line_release ends one LUT
  level inside the staging.
- A line can be read any number of times, in any order and by word index or as
  a stream (read_index counting up every cycle), until it is released.
- While staging_held is high every line is gone. A pair being written to SDRAM
  when staging_held rises must be abandoned and its lines treated as missing.
  staging_held rises only for a reset of the sdram side or the board reset.
- link_reset_event marks the block in ingest for link loss. The lines shown
  stay valid through a link_in reset.

1.7 Crossing reset
------------------

The staging has cdc_crossing_reset on each side. A reset of either domain
raises that side's request, which is synchronized into the other side. The
other side acknowledges, the request falls when the acknowledge is seen, and
each side's hold ends only when both requests and both acknowledges have
fallen. The outcome depends on the side that was reset, as listed below.

========  =====================================================================
Reset     Outcome
========  =====================================================================
sdram     The write side clears its count, drops the line in progress and
          writes nothing during the hold. A good line that ends during the
          hold is counted in dropped_frames_gray. The read side clears its
          counts and shows staging_held until its hold ends. Both restart
          from empty.
link_in   The write side drops the line in progress and writes nothing during
          the hold, and counts a good line that ends during the hold as
          dropped. The read side shows one link_reset_event, keeps its counts
          and the committed lines, and goes on reading and releasing them.
          Ingest resumes at the next frame marker.
========  =====================================================================

The write side decides on free slots again only after its hold, when the
synchronized count of released lines is current.

1.8 Clock monitor
-----------------

lin_monitor runs on ctrl. Bit 3 of a free-running, never-reset counter on
link_clk (beacon) toggles every 8 link_clk cycles, and the monitor counts ctrl
cycles between its synchronized edges. The loss time L is taken from the
CLOCK_LOSS_TIMEOUT register (8 to 255, reset value 16) through the port
loss_cycles. The register file and the monitor share the ctrl clock, so the
voted register drives the port directly, and a new value acts at once. The
return time is a parameter, as listed below.

=============  =======  ======================================================
Parameter      Default  Meaning
=============  =======  ======================================================
RETURN_CYCLES  1,024    ctrl cycles of steady edges that mean return
=============  =======  ======================================================

At 100 MHz a beacon edge comes every 80 ns, four ctrl cycles. A loss is found
within 80 + 20·L + 60 ns of the last clock edge, 460 ns at L = 16, and any
clock below 25 MHz counts as lost at that value. The register file refuses
a value below 8, which keeps L above the four ctrl cycles between the beacon
edges of a running clock. On loss the monitor raises link_reset_request,
which the top level ORs with the board reset and synchronizes into link_in
with rst_domain. The assertion is asynchronous, so it takes effect
without the lost clock.

The clock has returned when edges have come without a gap for 20.5 µs. The
monitor then stops the edge clock (eclk_stop to ECLKSYNCB STOP) for
16 ctrl cycles, resets CLKDIVF in the middle of that time, restarts the edge
clock and, 16 cycles later, releases link_reset_request. The link_in domain is
running again 21.2 µs after the clock returns, well inside one line period.

After a ctrl reset the monitor first watches the beacon. A running clock is
left alone, so a ctrl reset alone never resets link_in. A missing clock leads
to the loss state without a loss event, which also holds link_in in reset at
power-up until the digitizer clock is there. The beacon synchronizers and
the register of the last beacon level take no reset, so they hold the
beacon's level through a ctrl reset, and a clock that stopped with the
beacon high gives no edge when the reset ends. The outputs clock_present,
loss_event and return_event are for the register file.

1.9 Top-level connection
------------------------

The input link is assembled at the top level from three modules. The
connections that leave them are listed below.

=====================  ===========  ==========================================
Signal                 From         To
=====================  ===========  ==========================================
link_clk               lin_phy      lin_link, link_in reset synchronizer
frame_bits, lane_bits  lin_phy      lin_link
beacon                 lin_link     lin_monitor
eclk_stop              lin_monitor  lin_phy (ECLKSYNCB STOP)
divider_reset          lin_monitor  lin_phy (CLKDIVF and IDDRX2F RST)
link_reset_request     lin_monitor  link_in reset, ORed with the board reset
clock_loss_timeout     ctl_regfile  lin_monitor (loss_cycles)
link_rst               top          lin_link, after rst_domain on link_clk
count_rst              top          lin_link, board reset alone on link_clk
sdram_rst              top          lin_link (staging read side)
=====================  ===========  ==========================================

The link_in-side outputs of lin_link are locked and offset (alignment state),
link_held (staging write side in crossing reset), line_committed (one-cycle
pulse per good line) and the three gray-coded counters of section 1.4.

1.10 Upset protection
---------------------

The control state of the input link is triplicated. Every copy is a lin_copy
instance named copy[k], loaded from the vote of the three, so an upset is
outvoted at once and removed at the next edge of the copy's clock. Each copy
takes that value through a LUT of its own (the synchronous term of its
reset), so the packer pairs the flip-flops of every copy with logic. With
one next-value LUT shared by the three, two copies were left as loose
flip-flops, which the placer put 40 to 70 tiles from their logic (Routed
runs of the ninth timing round). Each copy takes its reset from a local rst_fanout stage, and every count that crosses
a domain has one synchronizer per copy, voted after the synchronizer. The
protection of each part is listed below.

=====================  =====================================================  ===========
Unit                   State                                                  Protection
=====================  =====================================================  ===========
lin_align              search hits, frame start, locked, offset, frame seen,  triplicated
                       marker error
lin_align              lane histories, word                                   frame CRC
lin_deframe            frame start at the input, active, position, take,      triplicated
                       block, line, header error, sample index and word,
                       results, CRC clear and enable, CRC half matches
lin_deframe            word at the input, checksum word                       frame CRC
crc32_bzip2            CRC state                                              frame CRC
lin_link               registered events, three event counters, their         triplicated
                       published gray words
lin_staging, link_in   committed count (write_gray, no reset), slot choice,   triplicated
                       slot free, slot held, committed, overflow, held
                       write request (slot enables, sample index)
lin_staging, sdram     own_hold, copied, released and held counts, released   triplicated
                       count in gray code and its crossing copy,
                       comparisons, comparisons at the head, shown count,
                       position 2 choice, header view slots, take and skip
                       (one select per field), read map of two stages
lin_staging            slot headers, read-side copies (two sets), header      parity
                       view
lin_staging            held write word, line RAMs, read pipeline, last        byte parity
                       sample register
lin_monitor            beacon, gap, return count, state, restart step,        triplicated
                       outputs
=====================  =====================================================  ===========

An upset of the aligner's history or word, or of the CRC state, fails the
frame's CRC, so the frame is dropped and counted as for a bit error on the
wire. A header parity error flags every sample read from that position, and
ingest then flags the block. An upset of a read-side header copy is also
removed at the next sdram edge, because the copies are taken in every
cycle. The comparison copies carry no parity bit, so an upset there can
change one line comparison for one cycle.

The last sample register of each position holds the 16 stored bits with
their two byte parity bits as read from the RAM. The parity is checked
after that register, so an upset of the register, like an error in the RAM,
gives read_parity_error for that sample and ingest flags the line. The
register is not triplicated, because the requirements allow a streaming
buffer to flag a line on a parity error, and the single register keeps the
data path to ingest free of a voter. The header result beside it is a
single register. An upset there flags the samples of one cycle, or hides
a header error for one sample only when the header is also bad. The held
write word in front of the RAMs carries the parity formed from the voted
sample, so an upset there also gives read_parity_error for its sample. The
request, acknowledge and seen registers of the two cdc_crossing_reset
halves remain single.

2 Output link
=============

2.1 Formatter
-------------

lout_format builds the frame of Arithmetic and Frames, section 9.2, one word
per link_out cycle, from a line source (the pass 3 reorder buffer). Every
frame is followed by at least GAP idle words (default 4) with the frame lane
low. A frame is 2N + 10 words, so a line takes 8,206 cycles or 109.4 µs at
75 MHz, and a block of 4,096 lines takes 0.448 s. The source port is listed
below. All signals are in the link_out domain.

===================  =====  ===  ===============================================
Port                 Width  Dir  Meaning
===================  =====  ===  ===============================================
source_ready         1      in   a line is ready, header ports valid
source_block         16     in   block number
source_line          16     in   line number c
source_exponent      16     in   output exponent eo, signed
source_take          16     in   take number
source_read          1      out  read request for source_index
source_index         LOG2N  out  sample index
source_data          32     in   sample, READ_LATENCY cycles after the request
source_status_valid  1      in   the line's status word is final
source_status        32     in   status word of Arithmetic and Frames, 9.2
source_done          1      out  one-cycle pulse, the line has been sent
===================  =====  ===  ===============================================

The rules of the port follow.

- A frame starts when source_ready is high and the gap has passed. The header
  ports, the line's samples and source_status must then hold until
  source_done.
- Sample i is requested once, two words before it is sent, with
  READ_LATENCY (default 2, at most 5) fixed by parameter.
- The status word is taken in the cycle of word 2N + 6, which is
  READ_LATENCY + 2 cycles after the request for the last sample. If
  source_status_valid is low then, the status is sent with bit 0 (path
  parity error) set and status_late pulses, so a line is never passed as
  clean on a late status.
- After source_done the source may present the next line at once.
- While the link_out domain is in reset no request is made and the lanes are
  idle.

2.2 Transmitter
---------------

lout_clocks takes the 150 MHz edge clock of PLL A, passes it through
ECLKSYNCB and divides it by CLKDIVF (DIV "2.0") to the 75 MHz link_out clock.
Its eclk_stop and divider_reset inputs are driven by the output start-up of
engine_top (top_lout_start), which stops the edge clock for 16 sdram cycles
and resets CLKDIVF in the middle of that time after every board reset and
every loss of PLL A lock. lout_phy takes eclk and sclk as ports. It registers
the word and frame bit in the fabric and drives one ODDRX2F per lane, D0
(bit 4i+3) first. The frame lane sends its bit four times.

lout_clk is a 150 MHz clock made by an ODDRX2F with the constant pattern
1, 0, 1, 0, so its edges fall on the bit boundaries. The receiver must delay
the clock or the data by half a bit (1.67 ns) to sample in the middle of the
eye. The clock keeps running while the link_out logic is in reset, except
while the output start-up stops the edge clock.

3 Clock-crossing primitives
===========================

The primitives below are generic and are reused by other units.

==================  ===========================================================
Module              Function
==================  ===========================================================
cdc_sync            STAGES-flop synchronizer (default 2) for levels or gray code
cdc_crossing_reset  one side of a whole-crossing reset (section 1.7), triplicated
cdc_copy            register of one copy with its vote of the peers, with or
                    without reset
cdc_ram             dual-clock simple dual-port RAM, block or distributed,
                    one cycle read latency
cdc_fifo            dual-clock FIFO with gray-coded word pointers, whole-crossing
                    reset, read_valid one cycle after an accepted read_enable,
                    triplicated pointers
gray_encode         binary to gray code
gray_decode         gray code to binary
==================  ===========================================================

Every flop that samples another domain carries the attribute async_reg. The
paths into these flops are asynchronous. The routed delay of each, reported
by nextpnr as a cross-domain path, is given in section 4.

4 Timing
========

The fabric of each link was placed and routed out of context on the
LFE5U-85F, speed grade 8, with the static placer and each clock a third above
nominal. The IDDRX2F, ODDRX2F, DELAYG, ECLKSYNCB and CLKDIVF cells cannot be
packed out of context, because they must connect directly to a package pin, so
lin_phy, lout_phy and lout_clocks were not timed. The results are listed below
for four seeds. The LUT4 and FF counts are from synthesis at N = 4,096.

============  =========  ========  ===========================  ====  ===  ===
Unit          Clock      Target    Routed Fmax, seeds 1 to 4    LUT4  FF   EBR
============  =========  ========  ===========================  ====  ===  ===
lin_link      link_clk   133 MHz   157.5, 150.2, 154.3, 146.0   954   852  16
lin_link      sdram_clk  166 MHz   178.1, 178.6, 178.7, 178.0
lout_format   clk        100 MHz   141.8, 145.0, 141.1, 147.3   344   145  0
lin_monitor   clk        66 MHz    264.6, 245.9, 252.4, 256.1   58    42   0
============  =========  ========  ===========================  ====  ===  ===

These figures were taken before the registered header view, the local reset
stages and the triplication of section 1.10, and were not repeated on them.
With those changes (tree of commit a22c46b), synthesis of lin_link at
N = 4,096 gives 1,637 LUT4, 61 CCU2C, 1,554 FF and 16 EBR, and of lin_monitor
100 LUT4 and 123 FF. About 260 of the added LUT4 are voters, and most of the
rest hold registers that had a clock enable before, because a copy is
reloaded from the vote in every cycle. That tree routed sdram_clk at
151.2 MHz on seed 1, through the vote of the read counts, the release and
the head slot into the header view.

The header view of section 1.6 was then rebuilt so that the release and the
line comparisons no longer reach the multiplexer selects, and the last
sample register was given its parity (tree of commit a22c46b with these
changes). The results for seeds 1 to 4 are listed below. lout_format and
lin_monitor were not run on this tree.

============  =========  ========  ==========================  ====  ====  ===
Unit          Clock      Target    Routed Fmax, seeds 1 to 4   LUT4  FF    EBR
============  =========  ========  ==========================  ====  ====  ===
lin_link      link_clk   133 MHz   147.4, 150.0, 150.0, 144.0  1813  1575  16
lin_link      sdram_clk  166 MHz   174.3, 168.4, 169.6, 173.1
============  =========  ========  ==========================  ====  ====  ===

The worst sdram_clk path of seed 2 has 0.08 ns of slack. It runs from a
read-side header copy through a line comparison into the registered
comparison at the head.

The registered write request of section 1.5 and the release multiplexer of
section 1.6 were then added. lin_link was run on seeds 1 to 3 on the tree of
commit a3aee66 and on the changed tree. Because line_release is a port here,
its paths are not timed in that run, so the same netlist was also placed
with line_release driven by the vote of three registers on sdram_clk (a
test wrapper that is not kept). The results are listed below.

===============  =========  ========  ======================  ======================
Netlist          Clock      Target    Before, seeds 1 to 3    After, seeds 1 to 3
===============  =========  ========  ======================  ======================
lin_link         link_clk   133 MHz   148.2, 146.8, 146.4     152.1, 153.1, 154.0
lin_link         sdram_clk  166 MHz   168.6, 174.6, 169.7     169.5, 173.1, 176.7
release wrapper  link_clk   133 MHz   142.2, 137.7, 147.7     156.5, 162.2, 150.5
release wrapper  sdram_clk  166 MHz   168.5, 160.9, 170.8     178.1, 169.4, 178.3
===============  =========  ========  ======================  ======================

Before the change, the worst link_clk path of the wrapper on all three seeds
and of lin_link on seed 2 ran from the write side's reset stage or crossing
hold through the slot decision into the RAM write enables, with seven LUT
levels. The worst sdram_clk path of the wrapper ran from own_hold through
the release decision into the registered view, with five LUT levels. In the synthesized
wrapper, four LUT levels lay between the release registers and the read
control, the header view slots and the released count, and after the change
two (the vote and the release multiplexer). In the engine netlist of make
synth, line_release reaches every staging register through the release
multiplexer alone. After the change, the worst
link_clk paths lie inside lin_deframe (five or six LUT levels) or run from
the crossing hold through the commit into the committed count (seven or
eight LUT levels, 6.5 to 6.6 ns). The worst
sdram_clk paths run from the header view slots through the slot multiplexers
into the header view (five or six LUT levels), or from the EBR output into
the first read register (5.6 ns, one LUT level). nextpnr reports 2,310
TRELLIS_COMB and 1,693 TRELLIS_FF cells for lin_link after the change,
against 2,021 and 1,603 before. Seed 4 was not run, and lout_format and
lin_monitor were not run on either tree.

With the three-line staging that came before, the same flow gave 162.1 to
169.3 MHz for link_clk and 172.4 to 178.7 MHz for sdram_clk (868 LUT4,
746 FF, 12 EBR). The longest link_clk path now lies in lin_align on all four
seeds, with 1.84 ns of logic and 4.5 to 5.0 ns of routing, against 1.65 to
1.78 ns and 4.2 to 4.5 ns before. The sixteen RAMs spread the fabric over a
longer stretch of the EBR row.

The registered take condition of section 1.6, the crossing reset per copy
and the unreset header copies were then timed. lin_link was run alone
(its targets and placement scripts of the link smoke test, seeds 1 to 3) on
the tree of commit 7253342 and on the changed tree, and the results are
listed below.

=========  ========  ======================  ======================
Clock      Target    Before, seeds 1 to 3    After, seeds 1 to 3
=========  ========  ======================  ======================
link_clk   133 MHz   168.2, 166.2, 170.5     163.5, 164.8, 154.7
sdram_clk  166 MHz   165.8, 156.4, 146.5     175.6, 164.4, 163.5
=========  ========  ======================  ======================

Before the change, and on a first version of it, the worst sdram_clk paths
ran from a read control copy through the counts, the slot selects and the
release multiplexer into a copy of a view select, which took its value
through the M input of its slice. Synthesis had merged the next-value LUTs
of the three fields' view selects, because they register the same value,
so one LUT drove a copy of each field and two of the three were loose.
Each field's select is therefore kept as a hierarchy of its own
(lin_staging_select). With that, the first version's 153.4, 156.4 and
157.7 MHz rose to the figures above. The worst paths of seeds 2 and 3 are
still the slot selects into a view select copy, now through its own LUT
(eight LUT levels, 6.1 ns), and the take condition is not on them. The
link_clk logic was not changed. Its worst path on seed 3 after the change
runs inside lin_deframe's control copies (6.5 ns, 4.4 ns of it routing).

The input link was also placed in context on the engine's pin constraints,
with lin_phy, lin_link and lin_monitor behind a test wrapper (seed 1), with
the three-line staging, and this run was not repeated. The DELAYG, IDDRX2F,
ECLKSYNCB and CLKDIVF cells pack on bank 6 and its edge clock ECLK0, and
link_clk routes at 150.2 MHz against 133 MHz, the paths out of the IDDRX2F
cells included. The clock that stands in for ctrl and sdram routes at
171.2 MHz against 166 MHz. The output transmitter was not placed in context,
because its edge clock comes from the PLL of the top level.

The longest link_clk path is the marker search of lin_align into the offset
select. The cross-domain paths of lin_link are single nets into synchronizer
flops or header copy registers, at most 1.33 ns after routing on the four
seeds. Hold time is not reported by this flow. The static placer of the
installed nextpnr stalled on four of five seeds with part of the DP16KD cells
stacked on one site, so the sixteen staging RAMs are placed on one EBR row by a
pre-place script.

In the routed engine of runs 24 and 25 (trees 29fa577 and 24fc4a4), the
staging failed sdram_clk on every seed of run 25, by up to 3.16 ns (seed 4,
31 endpoints). Its listed worst paths on seeds 1, 2 and 4, and the staging
paths listed for run 24, each had one route of 3.2 to 7.5 ns inside the
staging. A view select vote reached the position multiplexers of its field
over 5.0 to 7.5 ns. A read-side header copy reached the line comparisons in
front of the read control, or a position multiplexer, over 3.2 to 4.5 ns,
because one set of copies fed both groups. On link_clk the deframer's word
reached the CRC comparison over 4.4 ns (run 24 seed 2, -1.38 ns), and the
start vote reached the CRC state through its clear. The header view of
section 1.6 and the checksum of section 1.3 were then rebuilt so that these
nets start at a register beside their loads. The staging's inputs and outputs follow the same cycles as
before. A comparison of the old and new lin_staging and lin_deframe in one
simulation, with random frames, releases, skips, CRC errors and resets of
each side, gave identical outputs in every cycle on four seeds each, and it
failed on four planted changes. That comparison is not kept.

lin_link was then placed alone with the targets and placement scripts of
the link smoke test on the trees of commits 12a2e5f and c2e4d5e, seeds 1
to 3. The results are listed below.

=============  =========  ========  ======================  ======================
Item           Clock      Target    Before, seeds 1 to 3    After, seeds 1 to 3
=============  =========  ========  ======================  ======================
lin_link       sdram_clk  166 MHz   175.6, 164.4, 163.5     175.1, 178.4, 175.0
lin_link       link_clk   133 MHz   163.5, 164.8, 154.7     159.9, 157.7, 155.0
TRELLIS_COMB   \-         \-        3,084                   2,923
TRELLIS_FF     \-         \-        1,802                   1,952
=============  =========  ========  ======================  ======================

Before the change, the worst sdram_clk path of every seed ran from a read
control copy through the slot selects and the release multiplexer into a
view select copy (seven or eight LUT levels). After it, the worst paths are
the EBR output into the first read register (seeds 1 and 2, 5.6 and 5.7 ns,
4.4 ns of it the RAM's clock-to-output) and a view select copy through its
vote and multiplexer into the header view (seed 3, 5.7 ns). The worst
link_clk paths lie inside the deframer's state, 6.3 to 6.5 ns. The
placement out of context is compact, so it cannot show the long routes of
the engine.

The engine was then placed and routed with make pnr SEEDS=4 COPY_RULES=
(the release flow of run 25, seed 4) on the tree of commit c2e4d5e. The
results are listed below.

============================  ==============  ==============
Item                          Run 25, seed 4  c2e4d5e
============================  ==============  ==============
sdram_clk (125 MHz)           89.6 MHz        88.2 MHz
link_in (100 MHz)             110.1 MHz       103.4 MHz
core (90 MHz)                 85.2 MHz        69.5 MHz
Staging, failing endpoints    31, -3.16 ns    7, -1.38 ns
Deframer, failing endpoints   0               0
============================  ==============  ==============

The staging's remaining failures run from a comparison copy through the
comparison tree into the read control, with hops of 1.82, 2.37 and 1.77 ns.
The comparison copies are fed through the M input of their slices, and the
copy driver report places them up to 55 tiles from their driver. The sdram
clock is missed by other units (the SDRAM controller core by 3.18 ns, the
pass mover by 3.13 ns) and the core clock by the phase unit. A version with
the comparison copies taken through a LUT of their own and the comparison
registered in its hierarchy (commit 63b651d) gave the same outputs in the
comparison simulation, but routed link_clk out of context at only 134.0,
149.0 and 133.8 MHz, and its engine seed 4 still had 642 overused wires at
router2 iteration 104 when it was stopped. It was reverted. Seeds 1 to 3
of the engine were not run on the changed tree.

5 Verification
==============

The smoke tests run in Icarus with the behavioural models of the ECP5
primitives in the simulation library. A loopback model joins the transmitter
pins to the receiver pins, moves the clock half a bit into the eye and delays
the lanes by a whole number of bits. The tests are listed below.

=================  ============================================================
Testbench          Content
=================  ============================================================
link_input_tb      input frames sent by lout_phy, received by lin_phy and
                   lin_link at bit offsets 0 to 7, read out on the sdram side
                   and compared sample by sample. A bad CRC, two bad line
                   numbers and a cut frame are dropped and counted. With the
                   reader stopped, four lines are held and a fifth is dropped
                   for want of a slot. The clock stops inside a frame while a
                   line is held, the loss and return times are checked with
                   a loss time of 16 ctrl cycles (offsets 0 to 3) or 40
                   (offsets 4 to 7), and the held line is read after the
                   link_in reset. A link_in reset in mid-line with the clock
                   running keeps the held line and drops the line cut, and
                   a frame sent at once after the hold is received. A
                   link_in reset half a cycle before the edge that takes a
                   commit drops that line, and one just after the edge
                   keeps it. An sdram reset alone drops a held line and
                   the line in progress, and a release in the first cycle
                   after the hold is ignored. The following lines are
                   received. A good frame that ends inside the hold of a
                   second sdram reset must step the dropped count by one
                   without a commit (*Chirp-Scaling Engine: Unit Model
                   Testbenches*, section 6.2). In every link_clk cycle the
                   testbench checks that no RAM write is pending for a slot
                   at its commit and that no write lands in a slot holding
                   a committed line. Each copy of the committed count and
                   of the released count's crossing copy may change in only
                   one bit at a time, except for a clear while the other
                   side holds, and that side must then hold for three more
                   of its cycles. Each released count copy must equal the
                   gray code of the read control's line count outside the
                   read side's hold.
link_input_tb      target upsets: the same test at offsets 3 and 5 with one
                   random bit of one random copy flipped every 97 and 41 ns,
                   over every triplicated register, synchronizer and reset
                   stage of section 1.10. It must pass. Six chosen bits
                   (committed count, own_hold, CRC count, frame active, word
                   offset, link_in reset request) flipped in two copies must
                   fail it.
mem_smoke_tb       target repeats: the mover smoke test with lines 8 and 7
                   sent again between lines 10 and 11 of block 7, which puts
                   line 11 in the fourth staging line. Block 7 must close
                   with 61 lines placed and four frames dropped.
link_output_tb     three output frames from lout_format through the loop into
                   lin_phy and lin_align, compared word by word with frames
                   built by the testbench, one with a late status word.
cdc_fifo_tb        distributed and block FIFOs at 100 and 77 MHz with random
                   traffic, a reset of each side with traffic stopped, and
                   twelve resets of one side alone in traffic, asserted at
                   phases from the clock edge to 0.01 ns before the next.
                   Words queued at a reset may be lost, and the next word
                   read must then be the first of the new epoch. Every gray
                   pointer copy may change in only one bit at a time, except
                   for a clear while the other side holds, and out of its
                   side's hold must equal the gray code of its copy's voted
                   binary pointer.
=================  ============================================================

Each testbench has a planted fault (a bit flipped on the wire, a wrong
expected word) and the make target fault checks that it fails. It also moves
one copy of the committed count and one gray pointer copy of cdc_fifo by two
bits while the other side runs, which the gray checks must report. The target
also flips one bit of the last sample register of position 0 during a read,
and one bit of the held write word at sample 20 of line 1, and the reader
must see each of those samples with read_parity_error set. It raises the
write enable of the committing slot at its commit edge for one cycle, and
the write order check must report it. The targets
upsets and repeats of the link smoke test run the upset and repeat cases,
and make unit-link runs all of them. The tests do not cover a digitizer
clock at the wrong frequency, jitter or skew between lanes, a link_out reset
inside a frame, a good frame that ends while the staging is held, a
CLOCK_LOSS_TIMEOUT write over SPI at the top level, or a netlist
simulation.
