.. ===========================================================================
.. design_review.rst : faults found in the architecture and their cover
.. ===========================================================================

===================================
Chirp-Scaling Engine: Design Review
===================================

The architecture was checked against the requirements before design work
by working concrete cases through it and recomputing its budgets. Each fault
below is given with its failing case, its severity, the fix now in
*Chirp-Scaling Engine: Specification* and the test or run that covers it.
No requirement was eased. A test marked "not yet written" is planned under
that name and does not exist yet.

1 Architecture
==============

The faults found in the architecture are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The azimuth FFT leaves bins in bit-reversed order, so bins 0 and 1,
       which share a memory word, appear 2,048 samples apart. Written back in
       that order, almost every word opens a new row (about 0.54 s for the
       pass 1 write alone), and the line peak is not known before the first
       write.
     - serious
     - Each transform, the azimuth FFT included, ends in a reorder buffer
       of N words that returns bin order and finds the line peak.
     - tb_top_normal, bit-exact through pass 1; full-length run for the
       pass 1 time (both not yet written)
   * - 2
     - Bins N/2 to N−1 of the range FFT are negative frequencies. A φ2
       recursion started at bin 0 treats them as f + fs, a linear phase error
       that moves that half-band by about α²·TBP samples (720 at TBP 500 and
       α = 1.2), so each target splits in two.
     - serious
     - The range FFT reorder buffer reads with its top address bit
       inverted, a half turn in the φ3 first difference removes the
       alternating sign, and azimuth bins get their Doppler frequency
       unwrapped about the centroid.
     - ``make iq``, point targets at near, mid and far swath at 0 Hz and
       200 Hz centroid; phase unit cases with the wrap segment in
       tb/unit/run_units.py
   * - 3
     - With one exponent table per slot, pass 2 writes the exponent of pair
       (0, 1) over e1[0] and e1[1], which all later range lines still need
       to align columns 0 and 1.
     - moderate
     - Three exponent sets. A pass reads one and writes another, and the
       drained block keeps the third.
     - tb_top_strong_target, lines of different exponents (not yet written)
   * - 4
     - Nine 40-bit per-line terms for 4,096 lines need 80 block RAMs before
       check bits and about 108 with SECDED, against 20 budgeted. An 18-bit
       I and Q sample with parity is 37 bits and misses the 36-bit port, so
       the buffers were undercounted.
     - serious
     - Per-segment cubic seeds expanded on chip, with the phase error held
       to 0.01 rad. Block RAM recounted at true widths, 194 of 208, with
       levers for the second seed bank.
     - seed generator error report in ``make iq``; EBR count of the place
       and route summary (``make pnr``) against the budget
   * - 5
     - The digitizer clock stops 1,000 samples into line 2,047. A link_in
       reset alone clears its line count, and the sdram side takes 1,000 new
       and 3,096 stale samples as a complete pair. A core reset during drain
       makes link_out resend its old buffer with a good CRC.
     - serious
     - A crossing is reset as a whole. Each side's reset is synchronized
       into the other, both halves are emptied, and both restart after an
       acknowledgement.
     - tb_top_reset_<domain> for each domain, in mid-traffic and with an
       access in the first cycle after the reset (written, not yet passing
       on the engine); ``make model``; reset cases of the link and control
       smoke tests
   * - 6
     - The clock stops in line 4,090 of block n and returns in line 12 of
       block n+1, so one slot mixes two scenes and block n+1 is lost. A take
       that ends after line 2,000 leaves its slot open for good, and all
       later table loads are refused.
     - serious
     - Ingest closes its slot at the last line, at a new take or block
       number, or by timeout. A partial block is processed with its missing
       lines as zero and keeps its flag.
     - tb_top_clock_loss_boundary, tb_top_take_ends_midblock (not yet
       written)
   * - 7
     - A scrubber on the ctrl clock reads the exponent of line 1,234, pass 1
       writes a new one, and 40 ns later the scrubber writes back the old
       value. Pass 2 then misaligns that column in every range line without
       a flag.
     - serious
     - Each SECDED RAM is scrubbed on the clock of its user. A write-back
       waits while the user addresses the word and is dropped if the user
       wrote the word after the scrub read.
     - ``make fault``, single errors in every SECDED RAM during traffic
       (not yet written)
   * - 8
     - An upset hits word 3,000 of a line waiting in the azimuth IFFT
       reorder buffer. The parity error is found 80 µs into the frame, after
       a clean header, and the CRC covers the bad data, so the line passes
       as good.
     - serious
     - A status word after the samples and ahead of the CRC carries all
       flag of the line and of its block.
     - ``make fault``, parity errors in the reorder buffer checked in the
       status word (not yet written)
   * - 9
     - A ctrl reset during pass 2 returns the registers to their defaults
       on an edge asynchronous to core. The block can capture a mix of old
       and new bits and finish on the defaults without a flag.
     - moderate
     - Each block runs on a copy of its settings held in its domain.
       The copy is now taken per slot (section 2, case 3).
     - tb_top_ctrl_reset_pass<k> for k = 1, 2, 3, that block bit-exact
       (not yet written)
   * - 10
     - With pair staging handed over by whole lines, each pair costs 91.0 µs
       of processing and 131.5 µs of memory in turn, 0.456 s for pass 2, and
       passes 1 and 2 take 0.725 s against 0.7 s at 70 % efficiency.
     - serious
     - Staging tracks a word pointer, so the next pair fills behind the
       reads of the line in use. Passes 1 and 2 then take 0.508 s at 70 %.
     - full-length Verilator run of a 4,096 by 4,096 block with per-pass
       times and memory efficiency (not yet written)
   * - 11
     - PLL A was asked for 125 MHz, the 150 MHz edge clock, 50 MHz and two
       read-capture phases, five outputs from a PLL that has four.
     - moderate
     - The 50 MHz clock comes from PLL B (450 / 9). PLL A sits at the upper
       right corner to reach the output edge clock.
     - place and route of the whole device with all clocks constrained
       (not yet written)
   * - 12
     - Feedback voting between copies 84 columns apart adds about 3.5 ns of
       routing to about 5.4 ns of logic, 8.9 ns against the 8.0 ns cycle of
       125 MHz.
     - moderate
     - Regions are grouped by clock domain, with the three 125 MHz copies in
       small adjacent rectangles beside the top SDRAM banks and a gap
       between them.
     - routed timing on four seeds and the routed-placement separation
       check (not yet written)

2 Architecture as changed
=========================

The architecture as changed by the specification was checked again. The six
further cases found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A link dropout of 20 line periods in mid-block meets the 16-period
       timeout and closes the slot. The returning lines open a second slot
       for the same block, and with three slots none is left for the rest of
       the block or the next one.
     - serious
     - The timeout applies only after the slot has been open for N line
       periods, and a fourth slot absorbs an early block change.
     - tb_top_short_loss_no_slot, bit-exact on the engine; ``make model``
   * - 2
     - One reset synchronizer feeds all three copies of a domain. A single
       upset in it resets the three copies at once, which the vote cannot
       mask.
     - serious
     - Each copy has its own synchronizer. Unreplicated logic and crossing
       requests take the majority of the three, which a single upset cannot
       change.
     - tb/unit/reset_upset, every synchronizer bit flipped once
   * - 3
     - One set of copied registers serves up to three blocks in flight. A
       host write of the output shift while block k drains changes S, and
       with it eo, in the middle of that image.
     - moderate
     - Ingest captures the settings into a record per slot when it opens
       the slot, and the passes and the drain use the record of their slot.
     - tb_top_settings_change_in_drain, bit-exact on the engine
   * - 4
     - The single register after each voter turns one upset into lasting
       damage. A flip of the WE# pin register during REFRESH gives LOAD MODE
       REGISTER with whatever the address pins hold, and all later reads
       take the wrong latency.
     - serious
     - Registers after a voter are triplicated and voted at their consumer.
       During REFRESH the address pins hold the mode word, and the mode
       register is reloaded once per 1,024 refreshes.
     - the SDRAM smoke test checks the mode word on the address pins at
       every refresh and the reload; ``make fault`` for the voted
       registers
   * - 5
     - A core reset during pass 2 restarts the sequencer empty while the
       slot table still shows the slot in PASS2. The slot is never freed, or
       the next pass starts on half-written data.
     - serious
     - An sdram or core reset alone abandons all blocks in flight, frees
       all slots on both sides, reports the loss and restarts after both
       sides acknowledge.
     - tb_top_reset_sdram and tb_top_reset_core, which pass on the engine
       (a core reset keeps the take table valid, and the output crossing
       drops the line it was writing); ``make model``
   * - 6
     - With a Doppler centroid of 200 Hz the wrap line W is 2,189, 13 lines
       into segment 34 (lines 2,176 to 2,239). Its cubic spans a jump of one
       PRF in each term, and the phase error far exceeds 0.01 rad for the
       rest of the segment.
     - serious
     - A wrap segment starts at line W and runs to the end of the regular
       segment, with its own seeds.
     - ``make iq`` at 200 Hz centroid (wrap line 2,189) with the seed
       generator's error report; phase unit cases with the wrap segment

3 Changes during implementation
===============================

Four changes made during implementation were checked in the same way. The
input staging grew to four lines and keeps its committed lines through a
link_in reset. The take table's valid flag survives a core reset, and the
output crossing steps back over a half-written line after abandon and cuts
the frame on the wire at a core reset. Every unit of the sdram and core
domains takes its reset through its own rst_fanout. The SDRAM pin registers
lost their reset, and sd_dq_b[9] moved from AD3 to B21. Three later changes
follow them from case 8 on. Every SDRAM output passes two fabric stages before
its pad register, with READ_LATENCY raised from 6 to 8. Each sequencer copy
registers its pass and drain starts and the abandon before their vote. The
word aligner registers its marker search, taken from the next history. Two
changes follow from case 13 on. core_glue holds back the take-table load
while it holds a word, and the message FIFOs and crossing handshakes are
triplicated. The cases worked are listed below, with those that passed
marked "none found".

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Line 10 of a block is followed by repeats of lines 8 and 7 (good
       CRC, expected take, own block) and then by line 11. The staging holds
       10, 8 and 7 and takes 11 into its fourth line, which the port does
       not show. Ingest reads three lines shown as proof that line 11 is
       missing, writes line 10 alone and later drops line 11 as a repeat,
       against the ingest rules of the specification, section 4.3. A copy of
       the mover smoke test at N = 64 with the two repeats added closed the
       block with 60 lines placed instead of 61, counted five dropped frames
       instead of four, and pass 1 read line 11 as missing. The line period
       does not matter, because the decision is taken when the second repeat
       is committed.
     - moderate
     - The staging shows the fourth line in position 2 when the third says
       nothing about the head's partner (another take, or the head's block
       at or below its line number), and shows two lines while three are
       held and the third says nothing. An even head line is then decided
       only by a valid later line, by four lines held or by the close of its
       slot, and the ingest rules are unchanged. The limit that follows is
       two frames that cannot be placed between the lines of a pair at the
       nominal line period and one with frames back to back.
     - mover smoke test with two repeats between lines 10 and 11 (target
       repeats of ``make unit-link``). On commit dcbe771, before the fix,
       it closed block 7 with 60 lines and counted five dropped frames.
   * - 2
     - Five lines have been committed and three released, and ingest writes
       the pair 2p (slot 3) and 2p + 1 (slot 0). A single upset sets
       own_hold, the sdram side's hold of the staging, for one cycle. Ingest
       abandons the pair, and the read-side counts restart from zero while
       the link_in side's committed count stays at five, because it has no
       link_in reset and sees no request. The read side then shows slots 0,
       1, 2, 3 and 0 again as five new lines. Line 2p + 1 comes first and is
       written alone, and line 2p, reached after it, is dropped as a repeat.
       The block loses line 2p, is flagged partial, and DROPPED_FRAMES grows
       by four.
     - moderate
     - own_hold, the read-side counts, write_gray and the write side's slot
       state are triplicated and voted, each count crosses with one
       synchronizer per copy, and the staging takes its resets through
       local stages of three copies. The framers' state, the link counters
       and the clock monitor are triplicated the same way.
     - link smoke test, target upsets of ``make unit-link``: one random bit
       of one copy flipped every 97 or 41 ns over every triplicated register
       of the input link must leave the run passing, and own_hold or the
       committed count flipped in two copies must fail it. No ``make fault``
       campaign covers the link.
   * - 3
     - none found. A link_in reset 300 ns into a frame, with two committed
       lines waiting and a pair being written, keeps write_gray and the slot
       headers, because neither has a link_in reset and write_held blocks any
       commit. The read side finishes the pair, and the link_in side decides
       on free lines again only after its hold of about eight link_in
       cycles, when the released count (two synchronizer stages) is current.
       An sdram reset or the board reset keeps the read side's request up
       until the link_in side has seen it and cleared write_gray, also when
       link_in is held by a clock loss at that time. At N = 4,096 with frames
       back to back and one frame that cannot be placed, line 2p + 3 needs a
       free line 41.1 µs after the hand-over. The pair write can wait behind
       two pass visits already booked (about 73 cycles, where section 5.4 of
       the specification counts one), and with five refreshes it takes about
       36.2 µs, 4.9 µs inside.
     - none found
     - \-
     - tb_top reset_link_in, clock_loss_boundary, clock_drift and
       link_stall_crc; link smoke test (four lines held, a fifth dropped, the
       held line read after the link_in reset)
   * - 4
     - none found. A core reset in pass 2 with TABLE_VALID set leaves
       table_kept alone, and each copy reloads the flag from the vote of the
       three table_kept registers in the first cycle after the reset, while
       both message crossings are still held. The next block needs no load.
       A core reset between TABLE_BEGIN and TABLE_COMMIT leaves the flag
       clear, and the commit is refused. An upset in one table_kept register
       or in one of the table's reset synchronizers is outvoted and rewritten
       in the next cycle. An sdram reset in the middle of a drain line pulses
       abandon, the pipeline reset clears out_valid a cycle later, and in
       that cycle drop returns the write pointer to the start of the line.
       A line whose last sample is written in the abandon cycle stays whole,
       and the next drain's writes still trail the reads of the line being
       sent. A core reset cuts the frame in every position from its first
       read to its CRC, because the link_out side's hold outlasts the three
       words between the marker and the first read, and no frame starts
       during the hold.
     - none found
     - \-
     - tb_top reset_core, reset_sdram and reset_ctrl; control smoke test
       (table kept through the core reset); ``make fault`` ctl_sequencer
       campaign (not run on this change)
   * - 5
     - The reset_sdram and reset_core cases take the end of a reset from the
       vote of the domain's synchronizers (reset_sdram.rst, reset_core.rst).
       Every unit of the two domains now leaves reset one cycle later,
       through its rst_fanout, so the access meant for the first cycle after
       the reset is made in the last cycle of the units' reset. It reaches
       the domain only through crossings that are still held, so the outcome
       does not change, but the cases no longer test what the requirements
       ask.
     - minor
     - The testbench takes the release of the sdram and core domains from
       the vote of one of their fanouts (fanout_sdram_link.rst,
       fanout_core_glue.rst).
     - tb_top reset_sdram and reset_core
   * - 6
     - none found. An sdram or core reset alone in mid-traffic reaches every
       unit of its domain through a rst_fanout fed by the same three
       synchronizers, so all units leave reset on the same edge and none
       sees a partner of its own domain running while it is held. Apart from
       table_kept, whose own synchronizers carry the board reset alone, no
       unit of the two domains takes a synchronizer directly. A single upset
       in one fanout register, or in one synchronizer, resets one copy for a
       cycle, which the fanout's vote and the copies' votes mask. The nets from the synchronizers to the fanouts still cross the
       die, with 6 loads in sdram and 11 in core, and core_pass12 alone
       spreads over most of the die (run 8e5ac95/s1), so its own reset net
       does too. No routed run includes the change, so whether the reset
       nets meet their clocks is not shown.
     - none found
     - \-
     - tb_top reset_sdram and reset_core; tb/unit/reset_upset (synchronizers
       only). No test flips a fanout register yet, and the upset runner of
       ``make fault`` skips flops with a constant input, which they are.
   * - 7
     - none found. A probe with the sdram_io_reg data and enable registers
       on B21 (PT112A, bank 1, 3.3 V) and the ODDRX1F clock on C21 (PT112B)
       was placed and routed by nextpnr-ecp5 and packed by ecppack. The same
       probe on AD3 stopped ecppack on IOLOGICA.DELAY.DEL_VALUE. The packed
       I/O logic holds the INIT values as OUTREG RESET and TSREG SET. The top
       side now carries 63 of its 72 pins. With the capture registers where
       run 8e5ac95/s1 placed them, bit 9 sits beside the top byte, whose
       capture paths routed in 0.8 to 1.3 ns, and the other 31 bits span
       0.756 to 5.443 ns, a spread of 4.687 ns against 2.408 ns. Channel B
       fails with bit 9 on either side, and capture registers beside their
       pads remove the spread whatever side it is on. An sdram reset that
       asserts during a command reaches the pins at the next edge with each
       pin at its command or its reset value. The command pins reset high,
       so the mix can give NOP, READ, ACTIVE or BURST TERMINATE, never LOAD
       MODE REGISTER, and the start-up sequence then precharges every
       bank.
     - none found
     - \-
     - ``make pincheck`` (io register site case); SDRAM smoke test;
       tb_top reset_sdram; ``make cdc`` for the read capture (fails on
       channel B)
   * - 8
     - The two stages of each SDRAM output are single registers between the
       vote of sdram_control and the pad register, where the specification,
       section 9, allows only the pin register. An upset of either ras_reg
       stage during a WRITE, or of either cas_reg stage during a forced
       PRECHARGE ALL, gives LOAD MODE with the column on the address pins
       (column 0x1E5 loads the reserved codes 5 for the burst length and 6
       for the CAS latency) while rows are
       open. Every read then takes the wrong latency until the next reload,
       up to 1,024 · 976 cycles (8.0 ms), and the SDRAM words carry no check
       bits, so the samples are wrong without a flag. An address stage upset
       at the ACTIVE of a write visit sends its 32 words into another row.
       The pin registers had the same cases, and the specification names
       only the PRECHARGE one. The stages triple the exposed flops of the 84
       output and 64 enable pins, from 148 to 444.
     - moderate
     - Each control copy feeds its own two stages per pin from its registered
       command word, and the vote sits at the D input of the pad register, so
       the pad register stays the only single flop after the copies. The write
       data stages stay single, as datapath. The specification, section 9,
       and the SDRAM Controller part, section 4, then name the WRITE case.
     - SDRAM smoke test upsets run (control copies only); a run that flips
       the stage and pin registers (not yet written)
   * - 9
     - none found. The write word and the command word are both registered at
       the edge after the decision and both pass two stages, so the word and
       its enable are at the pins with their WRITE, four cycles after the word
       was taken. READ to WRITE stays 5 cycles apart at the pins, with the same
       4.34 ns between the drivers. REFRESH and LOAD MODE take 0x030 and bank 0
       from the same command word, the reload follows every 1,024th REFRESH,
       and every command moves alike, so the refresh spacing is unchanged. The
       two stages add 16 ns, exactly two periods, so the capture phases keep
       their place and READ_LATENCY 8 = 6 + 2 holds, and the read pipeline of
       3 · READ_LATENCY bits keeps idle low while a read word is in flight. At
       an sdram reset the stages hold no reset, so the two commands already in
       them leave whole with their own data and enable, each with its timing
       met by the scheduler, and the reset word (CKE low, deselect, bus
       released) reaches the pins at the third edge. The copies reset
       asynchronously, so stage 0 can take a mix of one command and the reset
       word, which the pin register took before. The command pins reset high,
       so a mix only drops active lines, and a LOAD MODE in flight can keep its
       command with address bits cleared (0x000, 0x010 or 0x020), which case 7
       did not name. The power-up sequence loads the mode again before any
       access. The enables drive only with a WRITE, and the engine does not
       drive during the 100 µs power-up wait, so no bus contention follows.
       The SDRAM Controller part, section 2.6, still gives 2 cycles from a
       word taken to its WRITE and 13 or 14 cycles to the first read word (now
       4, and 15 or 16), section 4 still has the vote going straight into the
       pin registers, and the comment of sdram_io_reg.v still says that the
       pads take the reset word one clock later.
     - none found
     - \-
     - SDRAM smoke test (full, efficiency, reload, upsets at READ_LATENCY 8);
       mover smoke test; tb_top normal and reset_sdram
   * - 10
     - The sdram side's RESET_SEEN (payload 0) is at the head of the queue
       when the abandon scan ends in cycle t. This always holds when that
       message started the abandon (run_reset in LINK_RUN), and it holds when
       the crossing's hold ends before the scan of up to four owned slots
       does. The copies answer in t + 1 and run again in t + 2, but abandon is
       now registered in each copy and reaches core_glue, core_pass12 and
       core_pass3 only in t + 2, one cycle after it did. core_glue therefore
       still holds in t + 2 any pass_done, drain_done or output_end raised
       during the scan, which it cleared in t + 1 before. In phase 1 or 2 the
       sequencer takes the pass or drain report with every slot free, counts a
       block error (SEQUENCE_ERRORS and INT_STATUS.SEQUENCE), and in phase 3
       it sends a BLOCK_END for a block whose report the abandon otherwise
       drops. The core test of unit-ctl reproduced it: 36 blocks abandoned
       in pass 1 with a pass report raised during the scan, all 36 reports
       still held when the copies ran again, and 4 sequence errors sent.
     - minor
     - peer_answer and peer_bad wait while abandon_flag is set, so that the
       copies run again no earlier than t + 3, after core_glue has taken the
       registered abandon.
     - unit-ctl core test (ctl_core_tb): the 36 abandons with RESET_SEEN at
       the head when the scan ends, no report held and no sequence error.
       The phase 3 variant (BLOCK_END of an output report) is not driven.
   * - 11
     - none found. Starts are decided only in LINK_RUN, and the abandon scan
       takes at least five cycles after run_reset, so a start seen in s + 1 is
       followed by abandon in s + 8 at the earliest, the same spacing as
       before. After abandon every slot is free, and no start follows until a
       new block closes. The takes stay unregistered: pass_done_take in phase
       1, drain_done_take in phase 2 and output_end_take in phase 3, while a
       start decided in phase 4 is seen in phase 5, so no take and start meet
       in one cycle in core_glue. The drain parameters are registered with
       drain_start from the same head record. A core reset between decision
       and registered start clears start_held with the copy, and the engines
       are reset from the same synchronizers. The START message already in the
       crossing is emptied with it, as the engine's start was before. An sdram
       reset in that cycle lets the engine start a cycle later and be
       abandoned as before. core_pass3 takes a start only while idle and not
       held by the output crossing, and a start that it does not take is freed
       by core_glue (start_seen without busy) in either cycle. An upset of one
       copy's start_held is outvoted by vote_starts and reloaded in the next
       cycle.
     - none found
     - \-
     - unit-ctl (starts, parameters and abandon count); tb_top all 17 cases,
       reset_sdram, reset_core, reset_link_out and settings_change_in_drain
       among them. No test flips start_held.
   * - 12
     - none found. The hit register loads the search of the next history, so
       in every cycle it equals the search of the current history that the
       old code formed. Reset clears both histories and hit, and the search
       of a cleared history is zero, because it needs 1111 in frame bits 4
       to 7. A marker can first be found three edges after the reset ends, so
       histories and hit leaving a link_in reset up to two edges apart still
       agree. marker_error and locked take hit, frame_seen and the candidate
       words exactly as before. A co-simulation of the old and new aligner in
       Icarus over 200,000 cycles on two seeds, with markers at all four
       offsets, damaged markers and asynchronous resets in mid-cycle (12,172
       frame starts and 113,179 marker errors), showed no output difference.
       A copy with the hit register gated by a frame bit differed in 87,794
       cycles. The co-simulation is not in the repository. The IDDRX2F
       outputs now feed the compare directly, so the 0.857 to 2.304 ns of
       *Chirp-Scaling Engine: I/O Timing*, section 5, no longer covers that
       path until a routed run includes the change.
     - none found
     - \-
     - unit-link (link input at all four bit offsets with its fault cases,
       link output marker errors); tb_top reset_link_in, clock_loss_midline,
       clock_loss_boundary, clock_drift and link_stall_crc

   * - 13
     - Take-table word lost in core_glue. core_glue holds one word while the
       seed table stores the one before, which takes up to 16 cycles, and a
       word arriving then overwrites the one held. The SPI load spaces words
       far apart, but the ctrl to core crossing takes a message every second
       ctrl cycle, a word every 14.4 core cycles. The core test sent the
       2,665 words of a LOG2N 6 table back to back into a seed table model
       busy 16 cycles per word. 407 words were dropped, and 2,258 were
       stored. No flag was raised, and the commit was accepted.
     - serious
     - core_glue raises table_ready while it holds no word, and the
       sequencer takes the low word of a TABLE_WORD only then, so the words
       wait in the crossing. table_ready lags table_write by a cycle, and
       the next low word comes at least four takes later.
     - unit-ctl core test, every word stored in order and the commit
       accepted
   * - 14
     - Upset of a message FIFO pointer, flag or crossing handshake. A flip
       of the write pointer repeats or skips a message with good parity, a
       flip of the head's valid shows a taken word again, and a flip of a
       crossing request empties both halves of the crossing while the far
       side runs.
     - serious
     - The pointers, their synchronizers, the FIFO flags and the request,
       acknowledge and peer-reset registers are triplicated in cdc_copy
       modules, and each copy reloads from its own vote of the three. Copy k of a
       side synchronizes copy k of the other side's pointer. The head word
       itself keeps its parity, taken when it is loaded, so an upset of the
       head register later passes unseen.
     - unit-ctl upset test, 3,000 single flips masked, and each of the six
       register groups failing with two copies flipped (bad target). The
       extra vote on hold and on the flags has not been timed in a routed
       run.

4 Registered controller ports
=============================

The ports between the SDRAM controller and the memory movers were registered
on both sides, because the controller is placed beside the SDRAM pins and
the movers beside the input link, and the single-cycle paths between them
missed the 8 ns of the sdram clock by up to 4.2 ns in the routed engine.
Walks are handed over with request and accept toggles, write words pass a
16-word queue in the controller under credits, read valid and data gain one
register, idle answers a flush only, and each mover takes its resets from a
fanout of its own. The cases worked are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Double take. With walk_valid and walk_ready each a register away from
       the other side, the drain raises valid for column 5, the controller
       takes it in cycle t and drops ready, but the drain still shows valid
       in t + 1 and t + 2 while ready is on its way. When the generator frees
       in t + 2 on a one-visit walk (N = 64), column 5 is loaded again, read
       twice and counted as column 6.
     - serious
     - A walk is a change of the request toggle. The controller loads it
       only while request differs from accept and sets accept level with it
       in the same cycle, and the mover inverts request again only after it
       sees accept level. However late either side sees the other, one
       change is one walk.
     - unit-sdram full and upsets (every read word and 3·N/2 + 1 done pulses
       per port checked); mem_smoke (every sample of every pass); tb_top all
       17 cases
   * - 2
     - Lost walk. Ingest requests pair 20 while the generator still holds
       pair 19, so the request waits in the controller's registers. Ingest,
       counting the walk as sent, moves through PLACE and IDLE and loads pair
       21 into the field that the controller samples. Pair 20 is never
       written and pair 21 twice. The pass and drain movers, stepping their
       walk counter on the request, send index c + 1 with the toggle of
       walk c.
     - serious
     - Ingest stays in STREAM until accept comes back level, and pass and
       drain step their walk counter, which is the index sent, only when
       they see the request taken. The fields and the toggle leave the same
       copy registers in the same cycle, and the controller registers them
       together.
     - mem_smoke (pair placement checked through pass 2 and the drain);
       unit-sdram full (walks of every port back to back)
   * - 3
     - Stale idle after a flush. The pass mover flushes at a core reset in
       cycle t. The controller's idle, formed before it saw the flush, is
       high in t because the read port is between walks, while a request
       issued in t − 1 and the last words of a read visit are still on their
       way. The mover leaves FLUSH in t + 1, the walk is loaded after it, and
       read words of the abandoned pass land in the read buffer of the next.
       An idle still high from a flush that ended two cycles earlier does
       the same.
     - serious
     - idle is formed only while the controller sees the port's flush, and
       leaves the copy register stage of done, valid and the credits, so it
       follows every one of them. A mover takes idle only after seeing it low
       during the same flush, with accept level with its request, which the
       flush makes so. The order of events is in *Chirp-Scaling Engine: SDRAM
       Controller*, section 2.5.
     - unit-sdram full (flush of a write walk inside a visit and of a read
       walk, then traffic checked word by word); tb_top reset_core,
       reset_sdram, take_ends_midblock and clock loss cases. No case starts
       a flush less than a round trip after the last one.
   * - 4
     - Write queue overrun. With a full flag registered in the controller and
       again in ingest, ingest pushes on a flag two cycles old: the queue
       holds 15 words, ingest pushes in t and t + 1, and the flag that stops
       it arrives in t + 2, so 17 words meet 16 places and the oldest one
       unread is overwritten.
     - serious
     - Credits per word. Ingest starts with 16, spends one on each push and
       gets one back after each word leaves the queue, so queue, words on
       their way and credits always add up to 16 (the words on their way
       hold their credits, so no margin is taken off the 16). The count
       takes the registered push, so its full flag looks one push ahead. At
       a flush the controller empties the queue and drops pushes while it
       sees the flush, the mover resets its count, and the last credit of
       the queue reaches the mover before the idle that ends the flush.
     - unit-sdram full (ingest stall of three refresh intervals inside a
       visit, pass write flushed after 40 of 64 words); mem_smoke
   * - 5
     - Read credit lost or doubled at a flush. The drain's read buffer gives
       a credit in the first cycle of a flush, which now reaches the
       controller's count one cycle later than before. If the flush were
       gone by then, the controller would keep a credit that the buffer has
       forgotten and read 32 words into room that is not set aside.
     - moderate
     - The credit arrives in t + 2 and the controller sees the flush from
       t + 1 to at least t + 4, because the mover waits for the answering
       idle, so the credit is cleared with the count. Worked from the RTL,
       section 2.5 of the controller's document.
     - unit-sdram full (drain flushed after 20 words, credits sent again,
       then reads checked)
   * - 6
     - Parity error of a slot's last word missing from SLOT_CLOSE. The
       controller checks the word a cycle after it leaves the queue. Had the
       error travelled after the walk's done, ingest would reach FENCE with
       no walk out and build the close word from flags without it. The same
       race was present before, a cycle wide, between the popped word's
       check in ingest and the done pulse.
     - minor
     - done leaves each controller copy a cycle later, beside word_error,
       and ingest registers both in the same cycle, so the error is in its
       flags when the done lets it close.
     - unit-sdram corrupt (word_error raised, run fails as it must). No test
       injects a parity error in the ingest path and checks SLOT_CLOSE (not
       yet written).
   * - 7
     - Upset of a port register. One copy's request toggle flips, which
       alone would start a walk, or one copy's accept flips, which alone
       would let the mover send its next walk over the one waiting.
     - serious
     - Every request, flush, field, accept, idle, done, valid and credit
       leaves all three copies of its side and is voted by the receiver.
       The controller and the movers take the vote into registers of each
       copy, which the copies vote again, and the read valid into the
       mover's first datapath register, as before.
       The push strobes and read credit pulses are held in one register per
       mover copy, and each controller copy takes its own field. The data
       words carry parity. The queue counts and pointers behind the strobes
       are single, so an upset there can still add or drop one word.
     - unit-sdram upsets (one bit of one copy every 23 cycles, port
       registers included); make fault, the mem_ingest, mem_pass, mem_drain
       and sdram_control campaigns with the per-copy ports voted as the
       receiver votes them (all upsets removed within 4 cycles); mem_smoke
       upset (one strobe copy flipped 41 times passes, two copies fail).
   * - 8
     - Efficiency. A walk now takes 2 cycles from request to the generator
       and 3 back, so a one-visit walk (azimuth at N = 64) frees its
       generator before the mover's next request arrives.
     - none found
     - \-
     - The next visit is picked only when the next-visit record frees, at
       least 32 cycles after the walk loaded, and the request arrives within
       5. unit-sdram full and efficiency give the same figures as before the
       change (*Chirp-Scaling Engine: SDRAM Controller*, section 6).

5 I/O-cell capture and registered views
=======================================

The SDRAM data pins were given input, output and enable registers in their
I/O cells on the sdram clock, with the read window placed by the phase of
the forwarded SDRAM clocks (*Chirp-Scaling Engine: I/O Timing*, section 4).
The board reset is registered in its I/O cell and filtered per synchronizer
copy. The ingest copies register the staging view at their input, the pass
copies register the message fields they act on, and pass 3 takes its reset
through a local stage. The cases worked are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Read latency. The capture moved from two PLL phases into the I/O
       cells, and one fabric stage was added for channel B's distance. A
       controller that still counted 8 cycles would take the word before
       or after the one read.
     - serious
     - READ_LATENCY is 11 (4 cycles from the decision to the pins, 4 to
       the input registers, 3 to the read data register of sdram_core) in
       engine_top, the controller default, the upset campaign and the
       netlist test.
     - unit-sdram early_read and late_read (latency 10 and 12 must fail);
       tb_top all 17 cases; the SDRAM netlist case
   * - 2
     - Short board reset. A low pulse of rst_n shorter than one sdram cycle
       is sampled by some filters and missed by others, so some copies
       reset and others do not.
     - minor
     - Each filter needs two low samples in a row, so a pulse of one cycle
       or less resets no copy, and 24 ns always resets all of them.
       doc/interface.rst gives the 24 ns minimum.
     - unit-reset (pulse filtering and 16 upsets); a one-sample filter
       variant fails it
   * - 3
     - Stale staging view. The ingest copies see the staging view a cycle
       later than before, so just after a release a copy could still see
       the released line at the head and write it twice.
     - serious
     - Every copy already waits 3 cycles after a release, a phase change or
       a message before it decides again, which covers the extra cycle.
     - mem_smoke smoke and repeats (every sample of every pass);
       tb_top all 17 cases. No assertion checks the wait alone.
   * - 4
     - Late pass message. The pass copies act on START_PASS and RESET_SEEN
       one cycle after the ingest and drain copies.
     - none found
     - \-
     - START_PASS is for the pass mover only, and each mover flushes on its
       own after RESET_SEEN, so no decision depends on the order of the
       three. tb_top all 17 cases, the reset cases included.
   * - 5
     - Held table word. An upset in one core_glue word copy stayed until
       the next table load, so a second upset in another copy of the same
       bit later would have written a wrong table word.
     - serious
     - The word copies hold only while their own write waits for the seed
       table and reload from the staged word in every other cycle.
     - ctl_core (table burst with glue upsets); the engine upset subset of
       make test, which saw four word bits never return before the fix

