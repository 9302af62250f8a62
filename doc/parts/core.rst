.. ===========================================================================
.. core.rst : core-domain pass engines and the output crossing
.. ===========================================================================

=====================================
Chirp-Scaling Engine: Pass Engines
=====================================

Two engines in the core domain (90 MHz) compute the passes of a block.
core_pass12 runs pass 1 and pass 2 over one slot and holds the three line
exponent sets. core_pass3 runs pass 3 and writes the image into the output
crossing, which the output formatter reads on the link_out clock (75 MHz).
Both follow the arithmetic part, section 6, operation for operation, so
their results are bit-exact to the model.

Each engine is a lockstep pipeline with one advance signal. A sample enters
when the read side holds it and the write side has room, and every stage
moves with it. The transforms and phase units are those of *Chirp-Scaling
Engine: Streaming Transform* and *Chirp-Scaling Engine: Phase Units*, joined
by the core datapath stream convention.

1 Ports
=======

1.1 core_pass12
---------------

The ports of core_pass12 are listed below. All are in the core domain.
Widths with n depend on LOG2N.

=========================  ===  =======  ====================================================
Port                       Dir  Width    Function
=========================  ===  =======  ====================================================
clk, rst                   in   1        core clock, reset
start                      in   1        start a pass, taken while busy is low
start_pass                 in   2        1 or 2
start_read_set             in   2        exponent set that pass 2 reads (0 to 2)
start_write_set            in   2        exponent set that the pass writes (0 to 2)
start_read_max             in   8        E1 of the read set, signed (pass 2)
abandon                    in   1        drop the pass and every line in flight
busy                       out  1        a pass is running
done                       out  1        one-cycle pulse, every sample of the pass pushed
done_max                   out  8        largest exponent written by the pass, signed
done_saturations           out  2n + 2   saturation events of the pass (section 2.6)
done_parity_lines          out  n + 1    lines flagged for a parity or table error
done_phase_late            out  1        a rotator took line terms before they were ready
pair_mode                  out  1        the pass is pass 2, for the pair staging
rd_valid ... rd_take       --   --       read-side line stream (section 1.3)
wr_push ... wr_error       --   --       write-side sample stream (section 1.3)
table_address              in   13       take-table word address
table_data                 in   48       take-table word
table_write                in   1        store the word, taken while table_ready is high
table_ready                out  1        the take table accepts a word
drain_exponent_*           --   --       exponent read port of pass 3 (section 3.2)
phase_scrub_request        in   1        scrub the next word of the phase tables
exponent_scrub_request     in   1        scrub the next word of the exponent sets
secded_corrected           out  1        a SECDED word was corrected, one cycle
secded_uncorrectable       out  1        a SECDED word had a double error, one cycle
=========================  ===  =======  ====================================================

The done values hold from the done pulse to the next start. The parameters
are LOG2N (default 12), TWIDDLE_DIR and TABLE_DIR, which name the folders of
the generated twiddle and phase tables.

1.2 core_pass3
--------------

The ports of core_pass3 are listed below. The source ports are in the
link_out domain and match the line source of the output formatter
(*Chirp-Scaling Engine: Link Units*, section 2.1) with READ_LATENCY = 2. All other ports are in the core domain.

=========================  ===  =======  ====================================================
Port                       Dir  Width    Function
=========================  ===  =======  ====================================================
clk, rst                   in   1        core clock, reset
start                      in   1        start the drain of a block, taken while busy is low
start_set                  in   2        exponent set written by pass 2
start_max                  in   8        E2 of that set, signed
start_shift                in   5        output shift S, signed, −8 to 15
start_block, start_take    in   16       block and take number of the output frames
start_flags                in   6        block flags, status word bits 7:2
abandon                    in   1        drop the drain and every line in flight
busy                       out  1        a drain is running
written                    out  1        one-cycle pulse, the last line is in the crossing
sent                       out  1        one-cycle pulse, the last frame of a block is sent
abandoned                  out  1        one-cycle pulse, a crossing reset cut a block
done_saturations           out  2n + 1   output samples clamped by sat16 in the block
done_parity_lines          out  n + 1    lines flagged on the core side
dr_valid ... dr_take       --   --       read-side line stream of the drain
exponent_*                 --   --       exponent read port, to core_pass12
table_corrected            out  1        a twiddle word was corrected
table_error                out  1        a twiddle word had a double error
out_clk, out_rst           in   1        link_out clock and reset
source_*                   --   --       line source of the output formatter
source_cut                 out  1        link_out domain, one-cycle pulse that resets the
                                         formatter to cut the frame on the wire
=========================  ===  =======  ====================================================

The done values are valid with written and hold until the next start. A
drain may start as soon as written has pulsed, while the last frame of the
previous block is still being sent.

1.3 Line streams
----------------

The read side is the core port of the pass read buffer. A sample is offered
with rd_valid and taken with rd_take in the same cycle, and rd_take depends
combinationally on rd_valid. rd_sol marks sample 0 of a line and
rd_line_index carries the line number with every sample. A sample with
rd_missing reads as zero, and rd_parity_error marks the line. Pass 1 takes N
azimuth lines of N samples, pass 2 N range lines. The engine takes no sample
of a line beyond the N-th line of the pass, so the next pass's samples stay
in the buffer.

The write side pushes one stored sample per cycle with wr_push, wr_sol on
sample 0 of a line and wr_line_index with every sample. wr_space must fall
while room for 3 samples is left, because the advance is decided two cycles
ahead and two more pushes can follow its fall. The pass write buffer lowers
it with 16 words left. A push error (wr_error) is counted as a flagged line.

2 Passes 1 and 2
================

2.1 Sequence
------------

A start in idle latches the pass, both set numbers and E1. Pass 1 then runs
at once. Pass 2 first starts the phase expander, which computes the terms
of line 0, and runs when the expander reports ready, about 56 cycles later
at N = 64. The ready is registered, so the expander's logic does not sit in
front of the advance.
While a pass runs, the reader fills its queue from the read side. When the
N-th line has been taken in full the pass flushes the pipeline with dummy
samples until every sample has been pushed and the last exponent is
written. done then pulses with the results, and the engine is idle again.

The pass state (state, pass, sets, E1, running maximum, push count), the
queue pointers, the counters of taken lines and popped samples and the line
tag pointers are triplicated and voted every cycle.

2.2 Advance
-----------

The advance of the cycle after next is decided in each cycle as

    en = (running and the queue will hold a sample, or flushing) and wr_space

where "the queue will hold a sample" compares the registered count of the
queue with the pops of this cycle and the next. Takes of the read side are
not counted until they are in the count, so a sample spends one cycle more
in the queue than it must, and a gap in the read side can cost a bubble but
never a sample. At the full read rate the queue settles at three samples and
the pass still advances in every cycle. The end of the input and of the
output are kept as registered flags, so no counter compare sits in front of
the advance. The decision is registered beside the control as en_soon, one
cycle ahead of the enable, together with three more copies for each
transform. Every copy forms the decision in logic of its own (core_advance)
from the voted state, queue count, en_soon and enable of the cycle, wr_space
and abandon, so each copy is packed with that logic and the nets to the far
transforms start at registers. The three copies of each transform are passed
on unvoted, and every copy of an enable register in the transform votes the
three itself (*Chirp-Scaling Engine: Streaming Transform*, section 3.6). The
reader, the phase units and the transforms take it there as en_ahead and
register it once more for each group of their own, and the engine registers
it for the advance itself, the routing of the aligned sample and the store.
Every register is three copies, voted where it is used (by each copy of the
transform groups, which take the three unvoted), and the vote of each copy
enables its own group of at most about 300 pins, so no voted enable net
spans a whole transform. All copies hold the same value in every cycle, and
none is reset by the pipeline reset. The registers are listed below with the
input pins that their votes drive in the engine synthesized from 0dfe355 at
LOG2N = 12.

=================================  ============  ==================================  ===========
Register                           Input         Drives                              Loads
=================================  ============  ==================================  ===========
en_soon                            decision      advance, reader, phase units        88
en_soon_azimuth, _range, _inverse  decision      en_ahead of one transform, unvoted  99 a copy
en_popping                         en_soon       the advance decision                12
en_reader                          en_soon       routing to the pass, tag pushes     37
en_store                           en_soon       store input, store, line positions  96
sets_enable                        en_soon and   pass 2 exponent reads               54
                                   next pass
group registers                    en_ahead      one group of a unit each            294 at most
=================================  ============  ==================================  ===========

Nothing in the pipeline moves while en is low. The four-sample queue
decouples the take of the read side, which must follow rd_valid in the same
cycle, from the advance.

The enable registers of each transform, and those of the reader and the
phase units together, are reset by a local copy of rst (rst_fanout) that
is released one cycle later than rst. They cannot differ from registers on
rst itself, because en_soon is low in the first two cycles after the
release, and they stay off the reset net of the engine. An abandon is
registered into the pipeline reset of the reader and store and into one copy
for each transform and each phase unit, so no reset net spans the three
transforms.

2.3 Alignment
-------------

The reader pops one sample per enabled cycle. In pass 2 it reads the
exponent e1 of the sample's position from the read set, and the aligner
forms x = 4 · rsh(a, E1 − e1) with the shift clamped to 0 … 16. In pass 1
every line has e0 = −7 = E0, so the shift is 0 and x = 4a. One shift of
{a, 0} by d gives a >>> d and its half bit, and the sticky bits are taken
with a thermometer mask of d, so no d − 1 is formed. The latencies, in
enabled cycles from the pop, are given below.

=========================  =======  =================================================
Point                      Latency  Content
=========================  =======  =================================================
Exponent look-up           4        address with the pop, exponent with stage 3
Shift register             5        E − e, clamped
Split                      6        a >>> d, half bit and sticky bits
Aligned sample             7        4 · (q + round to even)
=========================  =======  =================================================

2.4 Pipelines
-------------

The two passes share the reader and the store, and each has its own units,
as the following table shows. The aligned sample is registered once more
with the pass it belongs to, so units of the pass that does not run see only
invalid samples and the voted pass bit does not reach the phase recursions.

======  ==========================================================  ===========================
Pass    Units                                                       Latency, pop to push
======  ==========================================================  ===========================
1       reader, azimuth FFT (normalizing), store                    2N + 3n + 21
2       reader, φ1, range FFT (top bit inverted, normalizing), φ2   4N + 6n + 72
        with range weight, range IFFT (normalizing), φ3 with
        azimuth weight, store
======  ==========================================================  ===========================

The output of the running pass is registered with the flags of its samples,
and the store then forms m = sat16(rsh(y, 2)) with ties to even and pushes
it one cycle later. Pass 1 holds up to three lines in flight and pass 2 up to
five, so the line tags (line number and input flags) wait in an eight-entry
queue and the range FFT's shift and flags in a four-entry queue.

The range FFT's valid and sol pass one triplicated register under en_store
before the range line position, and the line's shift and flags are held
beside them, because the transform replaces its own with the next line's
first sample. The range queue is therefore pushed one enabled cycle after
the line's last sample leaves the transform, and its saturation event is
counted one cycle later too.

2.5 Line exponents
------------------

The exponent of a line is formed from the shifts that the transforms report
with their first output sample. The shifts are taken when the line's first
sample reaches the store, the exponent is formed one cycle later and written
one cycle after that.

=====  ===================================  =====================================
Pass   Exponent                             Shifts
=====  ===================================  =====================================
1      e1 = E0 + n − k1, E0 = −7            k1 of the azimuth FFT
2      e2 = E1 + 2n − k2 − k3               k2 of the range FFT, from its queue,
                                            k3 of the range IFFT
=====  ===================================  =====================================

A shift is norm(peak). The transform reports its shift in 5 bits and an
all-zero line as a shift of 0, so the engine takes the shift as 24 when the
reported peak is zero. The exponent is written into the write set and
compared with the running maximum, which done_max returns. With the ranges
of the arithmetic part the exponent always fits 8 bits.

2.6 Pass results
----------------

A line is flagged when a sample of it came with a read parity error, an
exponent read found a double error, a transform flagged it, or a push error
came while it was stored. done_parity_lines counts flagged lines.

Every step that reports samples counts one event per clamped sample (φ1, φ2,
and φ3 with the store), and every transform line with a clamp counts one.
done_saturations is their sum. Passes 1 and 2 cannot saturate for stored
data (specification, section 2.2), so any count there shows a datapath
fault.

3 Exponent sets
===============

3.1 Storage
-----------

The three sets are core_exponent_sets. Each set is a two-port block RAM of
N/2 words of 22 bits: two exponents (line 2w in bits 7:0, line 2w + 1 in bits
15:8) and 6 SECDED check bits of the code in the transform part, section 6.
A set takes 3 EBR (2,048 × 9 each) at N = 4,096, 9 for the three. Port a
serves the user of the set and port b the scrubber.

3.2 Users
---------

A set has one user at a time on port a, chosen as listed below. The
sequencer gives distinct sets to the pass writer, the pass 2 reader and the
drain reader (*Chirp-Scaling Engine: Interface*, section 5), and the order
below only settles an illegal overlap.

========================  ================================  ====================================
User                      Access                            Timing
========================  ================================  ====================================
Pass writer               read-modify-write of one word     7 cycles a line, not held by en
                          per line
Pass 2 reader             one read per enabled cycle        exponent 4 enabled cycles after
                                                            the address
Drain reader              one read per enabled cycle of     as the pass 2 reader
                          pass 3
========================  ================================  ====================================

A reader registers its address with one advance and the block reads it
with the next, and the port holds its output while the advance is low, so
the look-up stays in lockstep with the pipeline that drives it. The owners
of port a are registered too and change only at a pass start, and the writer
claims its set one cycle before its read. Reads correct single errors on the
fly and flag double errors with the exponent.

The enables of both readers come from registers of their own. The pass 2
reader takes sets_enable, loaded with en_soon and the next pass bit, which
holds exactly the advance of the cycle gated by the pass bit. The drain
reader takes en_exponent of core_pass3, a copy of its advance that is
placed at the sets. Neither enable then passes through a vote that serves
other logic far from the sets.

3.3 Scrub
---------

Each exponent_scrub_request lets the scrubber visit the next word, the same
word of all three sets at once. It reads the word on port b, decodes it two
cycles later and writes a corrected word back when it had a single error.
The write-back waits while port a addresses that word, and it is dropped if
port a wrote the word after the scrub read, so a scrub never restores an old
exponent. Both tests compare the scrub word with registered addresses only.
Each of the three port a addresses (writer, pass 2 reader, drain reader) is
compared on its own and the owner of the port picks the result, so the
address multiplexer of the port does not sit in front of the compare. The
scrub's corrected and uncorrectable events are registered beside the
decoders and reach the event outputs one cycle later.
At one request every 64 cycles the three sets are swept in 1.5 ms at
N = 4,096. The writer's read corrects too, so a written word is always
clean.

4 Pass 3 and the output crossing
================================

4.1 Pipeline
------------

core_pass3 has the reader of section 2.3 with the exponent set of pass 2,
the azimuth IFFT pipeline without its reorder buffer, and an output stage.
The output stage forms o = sat16(shift(x, −S)) with ties to even on every
sample in transform order, two enabled cycles after the transform, and
writes it into the output crossing. Scaling before the reorder is exact,
because the reorder only permutes the samples, and the crossing then holds
32 bits and parity instead of 37 bits. The latency from the pop to the write
is N + 3n + 12 enabled cycles. The shift amounts and the sticky mask of S
are formed once per block and held in voted registers beside the output
stage. The advance is decided two cycles ahead and registered as in section
2.2, with three unvoted copies of en_soon for the transform, a register for
the output stage (104 loads), one for the drain exponent reads (en_exponent,
54 loads) and a pipeline reset copy of the transform's own, as

    en = (running and the queue will hold a sample, or flushing) and room
         and not hold

with room as in section 4.3. The output exponent eo = E2 − 2 + n + S is
formed once per block. Clamped samples and flagged lines are registered
beside the output stage and counted one cycle later, so the carry chains of
done_saturations and done_parity_lines do not hang off the output enable.
written pulses two cycles after the last record is written, so both counts
are complete when it is seen.

4.2 Address maps
----------------

The crossing is one line of N words in block RAM (cdc_ram, 33 bits, 8 EBR at
N = 4,096), written on the core clock and read on the link_out clock. Line L
is written and read with the address maps below, p being the transform
position and u the bin, so the next line is written into the words just
read.

======  ============  ===========
Line    Write         Read
======  ============  ===========
even    p             bitrev(u)
odd     bitrev(p)     u
======  ============  ===========

4.3 Depth and hand-over
-----------------------

A frame is never interrupted for data, and bin N − 1, the last bin of the
frame, sits at position N − 1, the last one the transform delivers. A frame
can therefore start only when its whole line is in the crossing, so one line
is the least depth. One line is also enough, because sample p of line L + 1
goes into the word that read request p of line L has freed.

The crossing counts samples written (core) and read requests (link_out) in
pointers of n + 2 bits, which cross in gray code through two-flop
synchronizers. Each gray word is formed from the next value of its pointer
and crosses through a copy of its own without reset. That copy is held
while its side holds and cleared once the other side is seen holding, so a
reset of one side never shows the other side a clear of several bits. An advance is allowed when the writes so far, this cycle's
write and one for the next cycle's advance, less the read requests seen one
cycle earlier, stay below N. The estimate is exact again once the writer
stalls, so the last sample of a line always goes in and the reader can
start it. Only the line part of the write pointer crosses, as a 2-bit gray
count, and the link_out side offers line L when that count has passed L. The
record of a line (line number, block, take, eo and the core part of the
status word) is written with its last sample into one of two entries and is
published by the same count. The count of sent
frames (source_done) returns in a 2-bit gray count, so sent pulses when the
last frame of a block has gone.

4.4 Pacing
----------

The output link sets the pace. A frame of 2N + 10 words and the gap of 4 take
8,206 link_out cycles, 109.41 µs, for N samples, while the core needs 45.5 µs
for them at 90 MHz. Pass 3 therefore advances in about 42 % of the core
cycles and waits for room in the rest. A block drains in 4,096 · 109.41 µs =
0.448 s plus the fill of its first line (about 0.1 ms). This is the drain
time of the schedule in the specification, section 5.3, and leaves 0.25 s of
the 0.7 s block period. In the smoke test at N = 64 the 64 frames left in
11,114 core cycles, against 10,906 for the frames alone at the link rate.

The next line is published about 7 core cycles and 3 link_out cycles after
the read request for the last sample of the current line, about 120 ns.
The formatter spends at least 12 link_out cycles (160 ns) from that request
to the start of the next frame, on the status word, the CRC and the gap, so
the link does not wait at a line boundary while the read side keeps up. A
gap in the read side is absorbed by the line held in the crossing
(specification, section 5.4).

4.5 Status word
---------------

The status word of a line is assembled from the parts below.

=======  ===============================================================  =========
Bits     Content                                                          Side
=======  ===============================================================  =========
0        parity error of the drain read, double error of an exponent,     core and
         parity or table error in the IFFT, parity error in the           link_out
         crossing
1        a clamp in the IFFT or by sat16 in the line                      core
7:2      block flags of start_flags                                       core
31:16    samples of the line clamped by sat16                             core
=======  ===============================================================  =========

The IFFT hands over a line's flags in the first enabled cycle after its last
sample, which is before that sample reaches the write, so the record is
complete when it is published. The crossing checks parity on every read and
ORs a parity error into bit 0 before the formatter takes the status word.

4.6 Resets
----------

The crossing is reset as a whole (cdc_crossing_reset on both sides). A core
reset, a link_out reset or abandon drops the drain and every line in flight.
A crossing reset that cuts a block raises abandoned. The sides restart with
empty pointers.

Every register of core_pass3 takes rst through a local stage of its own
(rst_fanout), so the engine's reset net ends beside the unit. The whole
unit therefore leaves reset one cycle after the other units of the core,
and its enable registers one cycle after that. The unit takes the three
reset copies of its fanout, and each triplicated control group has a stage
per copy of its own (core_staged_tmr), so no voted reset has to reach a
wide group such as u_control. The single registers and the output buffer
take the vote of u_unit_reset.

A frame that the formatter is sending when the crossing is reset has lost
the rest of its line. In the first cycle of the hold the link_out side
raises source_cut for one cycle, which the top level ORs into the reset of
the formatter. The frame lane drops, the frame ends without its CRC as after
a link_out reset, and the formatter waits its gap before the next frame.

abandon leaves the crossing running, so lines already whole in it are still
sent. A cycle after abandon, when the pipeline reset has stopped the writes,
the write pointer returns to the start of the half-written line, and the
next drain writes over it. The published count does not move, so the step
back never crosses.

5 Resets of core_pass12
=======================

rst and abandon return the engine to idle and reset the line state of every
unit, so no line of the dropped pass reaches a later one. A port behind a
reset takes nothing: rd_take and wr_push are low from the first cycle of rst
until a pass is started. abandon acts in the cycle it is high, and start is
taken from the next cycle. The exponent sets and the take table keep their
contents through both.

6 Upset protection
==================

The state of the engines and its protection are listed below.

================================================  =========================================
State                                             Protection
================================================  =========================================
Pass and drain state, set numbers, E, S, block    triplicated, voted every cycle
settings, running maximum, counters, queue and
tag pointers, line positions that push or pop
tags or publish lines, exponent writer and
scrubber, owners of the set ports, crossing
pointers and cut flag, advance copies,
pipeline resets, pass pulses, pass bit of the
store, shift controls of S, valid bits of the
pass 3 output stage
Exponent sets                                     SECDED, corrected on read, scrubbed
Output crossing                                   parity per sample, line flagged
Queues, line tags, records, reader address        none, one line at most
registers of the sets, gray copies of the
pointers, occupancy, pipeline registers, result
counts
================================================  =========================================

The gray copies of the crossing pointers and the occupancy are reloaded
every cycle from voted state, so an upset in one of them lasts one cycle,
or until the end of a crossing reset, while the other side ignores it. At
worst it lets one sample be written into a word that is still to be read,
which corrupts that sample of one line.

7 Resources and timing
======================

Each engine was synthesized alone at LOG2N = 12 with synth_ecp5 -nowidelut
and placed and routed out of context on the LFE5U-85F, speed grade 8, with
the core clock at 120 MHz and out_clk at 100 MHz. The placed use is given
below, with LUT4 as the TRELLIS_COMB count of nextpnr (a LUT4 or half a carry
cell each).

=============  =======  ======  ===  ======
Engine         LUT4     FF      EBR  MULT18
=============  =======  ======  ===  ======
core_pass12    27,554   24,602  95   76
core_pass3     8,330    6,382   20   20
=============  =======  ======  ===  ======

The parts synthesized alone are listed below in LUT4 before packing (a carry
cell counts 2, a 16 × 4 LUT RAM 4), against the lines of the device budget in
the specification, section 10.

=========================================  =======  ===  ======  ================
Part                                       LUT4     EBR  MULT18  Budget line
=========================================  =======  ===  ======  ================
core_pass12, whole                         25,304   95   76
fft_unit (3 in core_pass12)                5,382    22   20      transforms
phase_unit_rd                              1,689    4    10      phase units
phase_unit_2d                              3,594    16   6       phase units
core_exponent_sets                         811      9    0       exponent sets
core_reader (one in each engine)           555      0    0       aligners
core_pass3, whole                          7,576    20   20      transforms
core_output_buffer                         363      8    0       transforms
=========================================  =======  ===  ======  ================

The fft_unit figure is that of the transform part, section 7.

The transforms stay within 6,000 LUT4 each and the two phase units use 5,283
of their 6,400. The exponent sets and the two readers use 1,921 against the
1,000 of their line, because each reader keeps its queue pointers, counters
and line position triplicated, which the budget counts under triplicated
control. The output crossing holds 33-bit words in 8 EBR where the budget
counts a 37-bit reorder buffer in 10.

The routed clock of each engine on seeds 1 and 2 is given below, for
12a2e5f and for 0dfe355, which brought the advance of section 2.2 and the
changes of sections 3.2, 3.3 and 4.1. core_pass12 was placed with the
static placer and core_pass3 with the heap placer.

=========================  ==========  ==========  =========  =========
RTL                        pass12 s1   pass12 s2   pass3 s1   pass3 s2
=========================  ==========  ==========  =========  =========
12a2e5f                    120.7 MHz   118.5 MHz   129.8 MHz  134.0 MHz
0dfe355                    128.9 MHz   123.4 MHz   129.7 MHz  136.3 MHz
=========================  ==========  ==========  =========  =========

Every seed meets the 90 MHz core clock out of context, and on 0dfe355
every seed meets 120 MHz. On 12a2e5f the advance was the worst path of
core_pass3 seed 1. On 0dfe355 the worst paths of both engines lie in the
saturation clamps of the transform and phase multipliers. No path of the
advance or the pass 3 results is among the 30 worst of any seed, and the
scrub state of the exponent sets is the second worst of core_pass12 seed 1
(7.64 ns). The spread between seeds of one netlist is about 15 MHz, so
two seeds show where the slowest paths lie rather than a settled gain. The
whole engine was not placed and routed with 0dfe355.

The paths between the two clocks of core_pass3 are the gray pointers into
their synchronizers, at most 0.98 ns after routing. The records of the
crossing are read on out_clk only after the pointer that publishes them has
crossed. The run record is kept in runs/core_ooc.md.

8 Verification
==============

The smoke test (tb/unit/core_smoke) runs a block of N = 64 through core_pass12
and core_pass3 in Icarus. The memory is a behavioural array behind the read
and write streams, with random stalls on both, and pass 3 drives the output
formatter on a separate 75 MHz clock. The block has noise, a strong target,
an all-zero range column and two missing lines whose memory holds random
data. The take table has random phase seeds, azimuth weights between 0.3 and
1 and random range weights, and is loaded through the table port. Every
result is compared with the bit-exact model (csar_model block with --dump),
as listed below.

=======================  ==============================================================
Result                   Compared with
=======================  ==============================================================
Slot after pass 1, 2     slot1.bin, slot2.bin, every sample
Exponents of pass 1, 2   exponents1.txt, exponents2.txt, read back through the drain
                         exponent port
E maxima                 largest model exponent
Output frames            the model's frames, every word including the status word
Flags                    no parity line, no late phase term, saturation only where the
                         model saturates
=======================  ==============================================================

The cases are given below.

==========  ======  ===========  ===============================================
Case        S       Stalls (%)   Content
==========  ======  ===========  ===============================================
plain       2       20, 30       the block as above
clip        −3      5, 60        pass 3 clips, so the counts in the status words
                                 are compared
single      2       40, 10       one flipped bit in every eighth word of the set
                                 that pass 2 reads: results exact, corrections
                                 seen, every word repaired by the scrubber
double      2       20, 30       two flipped bits in one word: every pass 2 line
                                 flagged, the word left for the reload
==========  ======  ===========  ===============================================

``make -C tb/unit/core_smoke smoke`` runs the cases and ``fault`` runs the
plain case on a block with one flipped bit and passes only if the test
fails. Not covered here are abandon, a reset of either side during a drain,
a read parity error, the rules of the scrub race under a collision, and the
netlist.
