.. ===========================================================================
.. phase.rst : phase generator and applier units
.. ===========================================================================

=======================================
Chirp-Scaling Engine: Phase Units
=======================================

The phase units apply the three phase functions of pass 2 in the core domain.
The range-Doppler unit (phase_unit_rd) rotates the aligned range line by φ1
before the range FFT and the range IFFT output by φ3 with the azimuth weight
g(b). The 2-D frequency unit (phase_unit_2d) rotates the range FFT output by
φ2 with the range weight wr[u]. It also holds the take table and the expander
that turns the per-segment seeds into the terms of each line. Every rotator
generates its phase with the along-line recursion of *Chirp-Scaling Engine:
Arithmetic and Frames*, section 7.1, looks it up as in section 3.2 and
multiplies as in section 4, so the output is bit-exact to the model.

The modules are listed below.

=================  ==============================================================
Module             Function
=================  ==============================================================
phase_unit_rd      φ1 and φ3 rotators sharing one phase table
phase_unit_2d      φ2 rotator, its phase table, take table and expander
phase_rotator      along-line recursion, quadrant, weight and complex multiply
phase_sine_table   octant phase table in block RAM, two readers, scrubber
phase_seed_table   take table (seeds, wrap line, range weights), load, scrubber
phase_expander     across-line recursion of the ten per-line terms
phase_secded_pipe  SECDED correction split over one register
phase_table_ram    two-port block RAM
phase_hold_copy    one copy of the triplicated wrap register
=================  ==============================================================

The complex multiply is fft_twiddle_mult, the voted control registers use
fft_tmr, and the check bits use secded_encode and secded_decode, all shared
with the transforms.

1 Ports
=======

1.1 Range-Doppler unit
----------------------

Both streams of phase_unit_rd follow the core datapath stream convention and
share one advance, which arrives one cycle early as en_ahead (section 2.4).
The ports are given below.

=========================  ===  =====  =================================================
Port                       Dir  Width  Function
=========================  ===  =====  =================================================
clk, rst                   in   1      core clock, reset (active high)
enable_rst                 in   1      reset of the enable registers, active high
en_ahead                   in   1      advance of the next cycle
phi1_in_valid, _sol        in   1      φ1 input stream markers
phi1_in_re, phi1_in_im     in   18     φ1 input sample
phi1_out_valid, _sol       out  1      φ1 output stream markers
phi1_out_re, phi1_out_im   out  18     φ1 output sample
phi1_out_saturation        out  1      a sat18 clamp acted on this output sample
phi3_in_*, phi3_out_*      ...  ...    the same for φ3
phi1_phase, _step, _curve  in   48     terms P, D, DD of the next φ1 line
phi3_phase, _step, _curve  in   48     terms P, D, DD of the next φ3 line
phi3_weight                in   17     azimuth weight g of the next φ3 line
phi1_taken, phi3_taken     out  1      the rotator took its terms (en, valid, sol)
scrub_request              in   1      visit the next word of the phase table
corrected, uncorrectable   out  1      a table word had a single or double error
=========================  ===  =====  =================================================

1.2 2-D frequency unit
----------------------

The φ2 stream of phase_unit_2d follows the stream convention. The other
ports are given below. The term outputs connect to the inputs of the same
name of phase_unit_rd, and phi1_taken and phi3_taken come back from it.

=========================  ===  =====  =================================================
Port                       Dir  Width  Function
=========================  ===  =====  =================================================
clk, rst, enable_rst       in   1      as for phase_unit_rd
en_ahead                   in   1      as for phase_unit_rd
in_*, out_*                ...  ...    φ2 stream, as for φ1 above, with out_saturation
load_address               in   13     take table word index (section 3.1)
load_data                  in   48     take table word
load_write                 in   1      write strobe, taken when load_ready is high
load_ready                 out  1      the table accepts a write in this cycle
start                      in   1      pass 2 starts, every rotator goes to line 0
ready                      out  1      the terms of every rotator's next line are ready
late                       out  1      a rotator took a line before its terms were ready
phi1_taken, phi3_taken     in   1      from phase_unit_rd
phi1_*, phi3_*             out  ...    terms of the next φ1 and φ3 lines
scrub_request              in   1      visit the next word of each table of the unit
corrected, uncorrectable   out  1      a single or double error in a table or the state
=========================  ===  =====  =================================================

The parameters are LOG2N (6 to 12, default 12, phase_unit_2d only) and
TABLE_DIR, the folder of phase_sine.hex (default "build/phase/tables").

2 Operation
===========

2.1 Lines and terms
-------------------

Each rotator takes the three terms of its line (and φ3 the weight) when a
valid in_sol enters with en high. The expander keeps one line counter for each
rotator and computes the terms of that rotator's next line after each take, so
the three rotators may work on different lines, as they do in the pass 2
pipeline. start sets the counters to line 0 and prepares line 0 of every
rotator. The first in_sol of a pass must wait for ready, which rises at most
54 cycles after start.

The takes come from the rotators' in_sol, which the transforms drive from
across the die, so the expander registers them (triplicated) before they
reach its line counters. A take in the cycle of start is dropped, as start
restarts the counters. A job of the expander takes 2 cycles of set-up, then
4 cycles per term on a line that starts a segment and 5 on any other line,
and ends 8 cycles after its last slot, when the azimuth weight of a φ3 job is
in place. The φ3 job has four terms (6 to 9) and the others three. When all
three rotators take a line in the same cycle the last job ends 55 cycles
later on a segment line and 65 cycles later on any other, one cycle of which
is the take register. At LOG2N = 6 every line starts a segment, so the terms
are always ready within the 64 enabled cycles of a line. late is a one-cycle
pulse when a rotator takes a line whose terms are not ready, and it must
never occur. It is judged on the take as it arrives, before the register.

The expander decodes the write enable of each term one stage before the
term registers and keeps it in a triplicated register of ten bits, one per
term and one for the azimuth weight, so the field vote of the operation
pipeline does not drive the 432 term clock enables. The read address of the
state RAM has a triplicated register of its own, loaded with the next term
and slot, so that its vote is placed beside the RAM.

2.2 Latency
-----------

The latency is counted in enabled cycles from a sample at the input to the
same sample at the output, and it is exported as the localparam LATENCY of
phase_rotator. φ1 has a latency of 12, φ2 and φ3 of 14. The stages are
listed below.

======  ====================================================================
Stage   Content
======  ====================================================================
1       phase bits 47:33 of the sample, recursion registers advanced
2       14-bit index e = bits 47:34 + bit 33
3       octant fold, table address
4       block RAM word
5       word held aside while the shared port is lent (section 4.2)
6       syndrome and parity of the word, its 28 data bits
7       corrected data, q[r] and q[4096 − r]
8       cosine and sine of the quadrant (Q1.16)
9, 10   weighted rotators only: w · c, then rsh(·, 17)
+1      products of the complex multiply
+2      sums of 37 bits
+3      rsh(·, 16) and sat18
+4      output register, saturation flag
======  ====================================================================

out_saturation marks each output sample that a clamp changed. The
specification's bounds rule this out for stored data, so it counts faults.

2.3 Range weight
----------------

The take table registers the φ2 stream on entry, and the range weight is
read by the sample index u held in that register (stage 1), which a valid
in_sol restarts at 0. A table row holds wr[2i] and wr[2i + 1], so the row is
read while an even sample sits in stage 1. A read lands four cycles after its
issue, and each weight is taken when its sample leaves stage 6. Rows go to
four buffers in turn, and the next read into the same buffer starts only when
the sample eight places later reaches stage 1, so a row is never replaced
before both its samples have used it, whatever en does. The weight reaches
the rotator 7 enabled cycles after its sample, and the rotator registers it
in stage 8 beside the cosine and sine.

The read request of an even sample is formed as the sample enters stage 1
and held in a triplicated register, so the voted valid of the range FFT
reaches no port decision of the table. The issue of a read, the request
together with en, has a triplicated register of its own, which is loaded
from en_ahead and the next value of the request, so the vote of en, which
drives the clock enables of the weight stream, reaches no port decision
either. The port a command, the load sequencer, the scrub sequencer and the
port b command are each formed for both outcomes of the issue, and the issue
picks one of them in front of the register.

2.4 Advance
-----------

Each unit takes the advance one cycle early as en_ahead and registers it in
one triplicated register (fft_tmr) for each group below. The vote of a copy
is the clock enable of its group alone, and en in this part means that
registered advance. Every copy holds the same value in every cycle, so the
units behave exactly as with one shared enable, and the copies are reset by
enable_rst, not by rst. The groups and the input pins that their votes drive
in the synthesized engine at LOG2N = 12 are given below. phase_unit_rd has
nine such registers and phase_unit_2d six. In phase_unit_2d the phase table
and the take table have one register each, so that no vote drives both
tables across the unit.

=========  ==========================================================================  ==========
Group      Contents                                                                    Loads
=========  ==========================================================================  ==========
Recursion  along-line recursion, quadrant, cosine and sine, stream markers, line take  246 to 250
Sample     sample delay up to the coefficient stage                                    256 to 288
Weight     weight, its products, two more sample stages (φ2 and φ3)                    180 to 212
Multiply   complex multiply and output register                                        282 to 294
Table      phase table port a and scrubber, weight stream of phase_unit_2d             183 to 212
Reader b   phase table reader of φ3 (phase_unit_rd)                                    158
=========  ==========================================================================  ==========

3 Take table
============

3.1 Load
--------

The take table is written one word at a time in the order of *Arithmetic
and Frames*, section 8. The address map is given below. Writes to other
addresses are ignored.

==================  =============================================================
Address             Word
==================  =============================================================
0 to 2,599          seed word i (bits 47:0)
2,600               wrap line W in bits 11:0, enable in bit 15
2,601 to 2,600 + N  range weight wr[u] in bits 16:0, u = address − 2,601
==================  =============================================================

A seed or weight write is a read-modify-write of the rows that hold the word.
load_ready is low for 9 cycles after a write that touches one row and for 17
after one that touches two, plus one cycle for each cycle in which the weight
stream holds the port. The wrap word is written at once. Loads are made only
while the engine is idle, and the expander must not run during a load.

3.2 Organization
----------------

The table is one block RAM of 2,048 rows of 106 bits, 98 data bits and 8
SECDED check bits, in 12 blocks of 2,048 × 9. The fields of a row are given
below.

===========  ===============================================================
Bits         Content
===========  ===============================================================
63:0         64 bits of the seed stream, in which word i fills bits 48i to
             48i + 47
80:64        wr[2 × row]
97:81        wr[2 × row + 1]
105:98       check bits
===========  ===============================================================

Term t of segment s has its words C0 to C3 at index 40s + 4t to 40s + 4t + 3,
so with m = 10s + t they fill exactly rows 3m, 3m + 1 and 3m + 2. The seeds
use rows 0 to 1,949, and a row read returns its corrected 98 data bits five
cycles after the request. Port a serves the weight stream and the loads, and
port b serves the expander, which has priority, and the scrubber. Both ports
take their commands from registers, so every access follows its decision by
one cycle on either port and the ordering rules of section 5.1 hold. The
port b command (enable, write, row and tag) and its read tags are
triplicated and voted at the port. The port a tag and its read tags are
triplicated too, because the weight read request that sets the tag is
itself a vote.

The wrap register is triplicated and voted with feedback every cycle. It is
not reset, so a core reset alone leaves the wrap line with the seeds it
belongs to.

4 Phase table
=============

4.1 Octant words
----------------

The phase table holds the quarter-wave table of 16,384 points
(*Arithmetic and Frames*, section 3.1) as 2,048 octant words. Word j holds
q[j] − 24j in 13 signed bits (−2,805 to 593) and 65,536 − q[4,096 − j] in 15
bits (0 to 19,177). With 7 check bits a word is 35 bits and the table fills
four 2,048 × 9 blocks. The reader folds the residue r of the index to
j = r, or j = 4,096 − r for r above 2,048, swaps the two entries for the upper
octant and forms q[2,048] = 46,341 by logic. The generator
tools/gen_phase_table.py writes phase_sine.hex into TABLE_DIR at build time
and checks that every word returns the table.

4.2 Shared table
----------------

phase_unit_rd gives φ1 port a and φ3 port b of one table. The scrubber then
has no port of its own and takes port b only in cycles where en is low, when
no reader moves. The last word that φ3 read is kept aside, and its next
enabled stage takes that copy instead of the port output until φ3 reads
again, so a lent port never changes the stream. A write-back in such a cycle
cannot meet a read of port a, because port a is idle while en is low.
phase_unit_2d gives port b of its table to the scrubber alone, and a
write-back waits while port a reads the same word. The match of port a's
next address with the scrub address is registered a cycle ahead in a
triplicated register, because the scrub address holds from the decision
until the write-back is done.

5 Upset protection
==================

The protection of each kind of state is given below.

==========================================  ===================================================
State                                       Protection
==========================================  ===================================================
Take table, phase tables                    SECDED, corrected on read, scrubbed through port b
Expander state v, Δ1, Δ2, Δ3 (40 words)     SECDED in LUT RAM, every word rewritten each line
Wrap register                               triplicated, voted with feedback
Expander line counters and job sequencer    triplicated, voted with feedback
Expander operation fields, state write      triplicated, voted at every stage
Seed table port b command and read tags     triplicated, voted at the port
Seed table port a tag and read tags         triplicated, voted at every stage
Seed table weight read request              triplicated, voted at the port a decision
Rotator sample markers (valid, sol)         triplicated, voted at every stage
Scrubber and load sequencers, addresses     triplicated, voted with feedback
Next-line terms, recursions, pipeline       none, one line at most
Expander arithmetic registers, load data    none (section 5.3)
==========================================  ===================================================

5.1 Scrubbing
-------------

A scrub_request pulse lets the scrubber of each table visit its next word.
The pulse comes from the scrub walk across the die, so each unit registers it
in a triplicated register (fft_tmr) before its scrubbers, one cycle later.
One request is held while a visit waits for its port. A visit reads the word,
and if it holds a single error it writes the corrected word back. The
write-back waits while port a addresses the word, and it is dropped if port a
wrote the word after the scrub read, so a scrub never restores an old value.
Each table has 2,048 words, so one request every 64 cycles sweeps a table in
1.46 ms at 90 MHz. The shared phase table is visited only while en is low,
which pass 2 provides whenever memory holds the pipeline back and between
passes.

corrected and uncorrectable pulse for every word read with a single or a
double error, by a reader or by the scrubber. A word with a single error that
a stream reads pulses on each read until the scrubber repairs it.

5.2 Expander state
------------------

The 40 state words are kept with SECDED (48 data and 7 check bits) in LUT RAM
rather than triplicated. Triplication would need three times the 2,200 bits
and a voter on every bit, while the expander already reads every word of a
rotator once per line. On a segment line the job writes all four words, and
on any other line it reads v, Δ1, Δ2 and Δ3, writes the three sums and writes
Δ3 back, so every word is corrected and rewritten once per line. A pass starts
with a load of every term, so errors from idle time do not reach it.

5.3 Unprotected state
---------------------

The per-line term outputs of the expander, the along-line recursions and the
pipeline registers are unprotected, and an upset in them corrupts at most one
line. The arithmetic registers of the expander hold a value for a few cycles
of each job, about 60 of every N cycles, and an upset there is written into
the state with valid check bits. It then corrupts the terms up to the next
segment start, at most N/64 lines. The data registers of a load are live only
during a load.

6 Resources and timing
======================

6.1 Block RAM and multipliers
-----------------------------

The block RAM and multipliers of the units are derived below. The total
meets the budget of 20 blocks and 24 multipliers for the two units.

======================  ===============================  =====  ======
Item                    Arrangement                      EBR    MULT18
======================  ===============================  =====  ======
Take table              2,048 × 106 in 12 of 2,048 × 9   12     0
Phase table, φ2         2,048 × 35 in 4 of 2,048 × 9     4      0
Phase table, φ1 and φ3  2,048 × 35 in 4 of 2,048 × 9     4      0
Complex multiplies (3)  4 products each                  0      12
Weights of φ2 and φ3    2 products each                  0      4
Total                                                    20     16
======================  ===============================  =====  ======

Every multiplier holds its product in the output register of its block,
clocked by the core clock with the enable of its stage, as in *Chirp-Scaling
Engine: Streaming Transform*, section 3.4. A weight product takes the weight,
extended by a zero bit, on port A and the cosine or sine on port B, both
signed.

6.2 Synthesis and placement
---------------------------

The two units were synthesized together and alone with synth_ecp5
-nowidelut at LOG2N = 12 and placed out of context with nextpnr-ecp5 at
120 MHz, a third above the core clock. The run record is runs/phase_ooc.md.
The results are given below.

=====================  ======  =====  =====  =======  =====  ======
Build                  LUT4    CCU2C  FF     LUT RAM  EBR    MULT18
=====================  ======  =====  =====  =======  =====  ======
phase_unit_rd          989     350    2,331  0        4      10
phase_unit_2d          2,817   310    3,822  51       16     6
Both                   3,736   660    6,153  51       20     16
=====================  ======  =====  =====  =======  =====  ======

Placed together, the units use 5,636 TRELLIS_COMB cells of nextpnr (LUT4
and carry halves), within the 6,400 LUTs of the specification. LUT RAM is
counted in TRELLIS_DPR16X4 cells. The maximum frequency on four placement
seeds was 133.3, 139.3, 143.7 and 142.9 MHz against the 120 MHz target. The
slowest paths are the rounding and saturation of the complex multiply and
the feedback vote of the expander's control. Hold time, the unit ports and
the placement of the triplicated copies were not checked out of context. These
runs predate the enable registers of section 2.4, which add 42 flip-flops
and 14 voters to the two units, and the move of the products into the
multiplier blocks, which removes 576 flip-flops, and they were not repeated.

7 Verification
==============

The smoke test tb/unit/phase_smoke/run_smoke.py builds both units with
Icarus, loads a random take table through the load port, starts a pass and
streams lines of random samples through φ1, φ2 and φ3 at the same time,
under one advance with random stalls and random scrub requests, given to
the units one cycle ahead. An independent
Python transcription of the arithmetic part (phase_model.py) computes every
output sample and its saturation flag, and every sample and out_sol must
match. The cases are listed below.

==========  =====  =====  ======  ===============  ==============================
Case        LOG2N  Lines  Stalls  Stream offsets   Upsets
==========  =====  =====  ======  ===============  ==============================
n6_aligned  6      6      none    0, 64, 128       none
n6_stalls   6      6      30 %    0, 37, 101       single, and one copy of each vote
n8_stalls   8      8      25 %    0, 100, 317      single, and one copy of each vote
n8_steady   8      8      none    0, 256, 512      none
n6_double   6      3      20 %    0, 64, 128       double, flag checked only
==========  =====  =====  ======  ===============  ==============================

With offsets of whole lines the three rotators take their terms in the same
cycle, which is the longest wait of the expander. At LOG2N = 8 the table
enables a wrap line that is not a multiple of 4, so a regular load, updates,
the wrap segment and the next regular load all run. At LOG2N = 6 the azimuth
weight term of the first lines is set to rounding ties and to both clamps of
g. The weighted rotations meet rounding ties often, because a coefficient of
±65,536 times an odd weight ends in a half.

Single upsets are placed in words that the scrubbers visit next, in words
that the streams read and in one copy of every voted register group. The
outputs must not change, corrections must be reported, and the scrubbed words
must be restored. The double-error case must raise uncorrectable. The option
--fault loads one wrong seed word, and the test must then fail. With
--model and the path of csar_model, every output is also compared with the
expand and phase commands of the C++ model. The test is run as
``python3 tb/unit/phase_smoke/run_smoke.py`` and writes into build/phase/smoke.
It is a smoke test of the units, and the unit testbench against the model is
a separate one.
