.. ===========================================================================
.. transform.rst : streaming transform unit
.. ===========================================================================

=========================================
Chirp-Scaling Engine: Streaming Transform
=========================================

The transform unit (fft_unit) takes one 18-bit complex sample per enabled
core cycle and returns each line of N = 2^LOG2N samples in bin order one
line period and a short pipeline later. It is a radix-2² single-delay-feedback
pipeline (fft_r22sdf) followed by a reorder buffer (line_reorder) that finds
the line peak and normalizes the line on read-out. The same source builds the
four transforms of the engine by parameter. Every operation is that of the
arithmetic part, sections 3.1, 4 and 5, on the same operands, so the output is
bit-exact to the model.

1 Ports and parameters
======================

The unit follows the core datapath stream convention. Its ports are listed
below.

===============  ===  =====  ===================================================
Port             Dir  Width  Function
===============  ===  =====  ===================================================
clk              in   1      core clock
rst              in   1      reset of the line state, active high
enable_rst       in   1      reset of the enable registers, active high
en_ahead         in   3      advance of the next cycle, three unvoted copies (section 3.6)
in_valid         in   1      sample of a line (low for flush samples)
in_sol           in   1      first sample of a line
in_re, in_im     in   18     input sample, two's complement
out_valid        out  1      output sample of a line
out_sol          out  1      first bin of a line
out_re, out_im   out  18     output sample in bin order
out_shift        out  5      normalization shift k, signed, with out_sol
out_peak         out  18     peak of the line before normalization, with out_sol
out_error        out  1      parity or table error of the line (section 2.2)
out_saturation   out  1      a clamp took effect in the line, with out_sol
table_corrected  out  1      a twiddle word was corrected, one enabled cycle
table_error      out  1      a twiddle word had a double error, one enabled cycle
===============  ===  =====  ===================================================

The parameters are given in the following table. The four transforms of the
engine use (LOG2N, INVERSE, TOP_INVERT, NORMALIZE) = (12, 0, 0, 1) for the
azimuth FFT, (12, 0, 1, 1) for the range FFT, (12, 1, 0, 1) for the range
IFFT and (12, 1, 0, 0) for the azimuth IFFT.

===========  ===================  ============================================
Parameter    Default              Function
===========  ===================  ============================================
LOG2N        12                   transform length, even, 6 to 12
INVERSE      0                    1 for the inverse transform
TOP_INVERT   0                    1 to read bin u XOR N/2 at output index u
NORMALIZE    1                    0 to send the line unshifted (out_shift = 0)
TWIDDLE_DIR  "build/fft/twiddle"  folder of the twiddle table files
===========  ===================  ============================================

2 Operation
===========

2.1 Lines and latency
---------------------

An enabled cycle is one in which the advance given on en_ahead in the cycle
before is high. A line is N consecutive enabled samples that start with
in_valid and in_sol.
Lines may follow each other without a gap. The unit keeps its own line
position, which a valid in_sol restarts, so a pass may begin after a flush of
any length. Flush samples (in_valid low) produce out_valid low, and a flush of
LATENCY enabled cycles sends the last line of a pass.

The latency is exported as the localparam LATENCY of each module and is
counted in enabled cycles from in_sol to the out_sol of the same line. The
values are given below.

=======  ===================  ===============  ===================
LOG2N    fft_r22sdf           line_reorder     fft_unit
=======  ===================  ===============  ===================
formula  N + 3 · LOG2N + 3    N + 8            2N + 3 · LOG2N + 11
6        85                   72               157
8        283                  264              547
10       1,057                1,032            2,089
12       4,135                4,104            8,239
=======  ===================  ===============  ===================

rst clears the line state of the unit. Lines in flight are lost, a line being
sent stops with out_valid low, and a new line may start in the first enabled
cycle after rst is released. rst leaves the enable registers running, so
that cycle can be the first one after the release. enable_rst clears them,
and the first enabled cycle then follows the release by at least one cycle.

2.2 Line results
----------------

out_shift, out_peak, out_saturation and out_error are presented with out_sol
and held until the next out_sol. out_peak is peak() of the line as written
into the reorder buffer, and out_shift is k = norm(peak), which the read-out
applies as shift(x, k). With NORMALIZE = 0 the line is sent unshifted, out_shift
is 0 and out_peak is still reported.

out_error at out_sol holds every parity error found in the pipeline for the
line and every uncorrectable twiddle word that the line used. A parity error
in the reorder buffer is found while the line is read, so out_error can rise
during the line and then holds to its end. A consumer takes the flag of a line
with its last sample. out_saturation is set when half(a − b) or a twiddle
product was clamped in the line (section 3.2), which the section 2.2 bounds of
the specification rule out for stored data.

3 Pipeline
==========

3.1 Stage pairs
---------------

Stage pair s of the k = LOG2N/2 pairs works on blocks of 4Q samples with
Q = N / 4^(s+1). It holds the steps of the arithmetic part, section 5.1, in
stream order: butterfly 1 with a delay of 2Q pairs samples i0, i2 and i1, i3,
the trivial rotation acts on the fourth quarter of its output, butterfly 2
with a delay of Q pairs i0, i1 and i2, i3, and the multiplier applies W^0,
W^(2n·4^s), W^(n·4^s) and W^(3n·4^s) to the four quarters. W^0 is the
coefficient (65,536, 0), which returns the sample unchanged. The last pair has
no multiplier. Each pair adds 3Q cycles of delay and 6 of pipeline (3 for the
last), and the first pair starts 6 cycles after the input register, so the
position-derived controls of a pair never look past a realigning in_sol.

The delay lines at N = 4,096 are listed below. A delay line holds the loop
delay of its butterfly less the butterfly's two registers.

====  =========  ======  ===================  ===============
Pair  Butterfly  Delay   Storage              Parity
====  =========  ======  ===================  ===============
0     1          2,046   4 EBR (2,048 × 9)    shared store
0     2          1,022   2 EBR (1,024 × 18)   shared store
1     1          510     1 EBR (512 × 36)     shared store
1     2          254     1 EBR (512 × 36)     shared store
2     1          126     1 EBR (512 × 36)     register chain
2     2          62      LUT RAM              in the word
3     1          30      LUT RAM              in the word
3     2          14      LUT RAM              in the word
4     1          6       registers            in the word
4     2          2       registers            in the word
5     1, 2       0       none                 none
====  =========  ======  ===================  ===============

The twiddle tables of pairs 0 to 4 hold 512, 128, 32, 8 and 2 words. The first
two are in block RAM, the others in LUTs (section 3.3).

3.2 Butterflies and rotation
----------------------------

A butterfly forms half(a + x) in one adder, the rounding one entering as its
carry. In the first half of a block the adder takes a twice, which passes the
delay output through unchanged, and no output multiplexer is needed. The
difference uses half(a − x) = half(a + x) − x, which holds for every integer
a and x, so a second adder subtracts x from the registered sum. The only
difference that leaves 18 bits is half(131,071 − (−131,072)) = 131,072, which
is clamped to 131,071 as in the model and flagged as a saturation. The sum
never overflows.

The rotated sample is always a butterfly 1 difference, which lies in
[−131,071, 131,071] after the clamp. The sat18 of the trivial rotation
therefore never acts, and the rotation is a swap and a negation. The
butterfly of delay 1 stores the previous input and sends the registered
difference straight to the output, so no loop holds two adders in one cycle.

3.3 Twiddles
------------

Stage pair s takes its coefficients from the quarter-wave table of L = N/4^s
points. It is the table of section 3.1 at L = N taken at every 4^s-th entry,
and computed afresh at L = 4Q its entries are bit-identical. An exponent
e = m·n (m = 0, 2, 1, 3 by quarter) is folded to quadrant h, residue r and an
octant point w = r or Q − r, and one table word gives q[w] and q[Q − w]. Word
0 (sin 0, cos 65,536) is formed by logic, and the table holds w = 1 … Q/2.

A word holds the sine s and the complement 65,536 − c of point w in 29 bits.
Below 30° (w < (Q + 2)/3) the sine needs 15 bits and the complement 14. From
30° to 45° the sine less 32,768 needs 14 and the complement 15. The spare bit
is the fifteenth bit of whichever field needs it. With 7 SECDED check bits a
word is 36 bits, so the table of pair 0 fills one 512 × 36 block and that of
pair 1 a quarter of one.

Tables of 128 words or more are in block RAM. A word is corrected on read, and
a corrected word is written back through the second port, so the transform's
own reads scrub every word once per line. The check is split over one
register. The syndrome and the parity of the word are registered with the
word, and the bit select, the correction and the flags follow from those
registers in the next cycle, so the split adds no cycle to the table. The
corrected word, its address and the repair flag are registered once more, and
the write-back takes place one cycle after the check, so the decoder does not
drive the block's pins. The write-back is skipped in a cycle when the read
port samples the same word.
A double error is flagged on table_error and on the lines that used the
word. Smaller tables are LUT ROM, which the device's configuration
scrubbing covers, and they keep no check bits. The coefficient is finished by one adder as (magnitude XOR invert) +
constant, which gives ±s and ±(65,536 − complement).

The tables are generated at build time by tools/gen_twiddle.py into
TWIDDLE_DIR, one file per table size (twiddle_q0004.hex to twiddle_q1024.hex),
one 36-bit word a line in hexadecimal. The generator checks that every word
fits its fields and decodes back to the table of section 3.1.

3.4 Complex multiply
--------------------

Each multiplier uses four MULT18X18D for the products of section 4, with the
sample on port A and the coefficient on port B, both signed. Each product is
held in the output register of its block (REG_OUTPUT_CLK = CLK0, CE0 driven by
the multiplier's enable, no reset), and no fabric register is placed for it.
The blocks sit in fixed rows, so a fabric product register would take the
route into the block, the multiply and the route back in one cycle. With the
register in the block, the path into it ends at the input pins with the
multiply in the setup time, and the path out of it starts at the output
register. The sums of 37 bits are registered, and rsh(·, 16) is one increment
of bits 36:16 by bit 15 before sat18. The multiplier adds 3 cycles.

The blocks are instantiated when the SYNTHESIS macro is defined, as Yosys
defines it. Otherwise a behavioural register takes the same product on the
same enable, so the testbenches that read no primitive models run the same
cycles. The multiplier self-check of *Chirp-Scaling Engine: Netlist
Simulation* compares the block model in this configuration with that
register, and the netlist smoke tests compare the synthesized unit with its
RTL.

3.5 Control
-----------

The line position of the input register and its line-valid bit are held in a
triplicated counter, voted every cycle, that a valid in_sol restarts at 0.
Each stage pair, and the parity store with the line flags, take the position
one cycle later through a triplicated copy of their own. Every control of
a stage pair (half-block selects, rotation, twiddle exponent, delay-line
addresses) is a registered function of the voted position, so an upset in
it lasts one cycle. A delay line writes at the address that it read
3 or 4 cycles earlier. The input lag of 6 cycles keeps both addresses of every
sample of a new line after the restart of the position.

3.6 Advance
-----------

The advance reaches the unit one cycle early as en_ahead, and every group of
the pipeline registers it in a triplicated register of its own (fft_tmr)
whose vote is the clock enable of that group alone. All copies hold the same
value in every cycle, so the unit behaves exactly as with one shared enable.
A single voted enable of a whole unit would drive about 5,700 clock-enable
and RAM pins over a large part of the die, which the core clock cannot carry.
The copies are reset by enable_rst and not by rst, so they keep following
the advance while the line state is cleared.

en_ahead carries the three copies of the advance register of the pass,
unvoted, and every flip-flop copy of a group register votes the three itself
(fft_tmr_reg with INPUTS = 3). Each copy thus has a next-value LUT of its
own, which the packer places in the slice of its flip-flop. With one vote
shared by every group, the packer kept one copy beside that LUT and left the
others as loose flip-flops fed through the slice bypass. In the full-device
run 21 (7e0b6ac) on seed 2, fifteen such copies sat about 155 tiles from
that LUT, and their route of 15.1 ns held the core clock to 58.7 MHz.

The groups and their loads at LOG2N = 12 are listed below, counted as the
input pins that each vote drives in the synthesized engine. Stage pair 5
has no twiddle and no multiplier.

====================  =====================================================  ==========
Group                 Contents                                               Loads
====================  =====================================================  ==========
Input                 input delay registers                                  224 to 252
Position              line position, line flags of every point, table flags  137
Parity store          shared store of delay-line parity                      65
Stage pair, first     butterfly 1 and the block position of the pair         126 to 137
Stage pair, line      delay line of butterfly 1                              55 to 223
Stage pair, last      rotation and butterfly 2 with its delay line           115 to 237
Stage pair, twiddle   exponent, twiddle table, flag delays                   100 to 211
Stage pair, multiply  complex multiply, butterfly flag delays                264 to 268
Reorder write         write side, position, line phase, buffer               156
Reorder peak          line peak, shift, normalization                        181
Reorder read          read pipeline, line results                            176
====================  =====================================================  ==========

A unit has 33 such registers, since butterfly 1 of the last pair has no
delay line, so each copy of en_ahead drives 99 vote LUTs, one beside every
flip-flop copy, and no group vote drives more than 268 loads. The transform
of core_pass3, without its reorder buffer, has 30.

4 Reorder buffer
================

The buffer is one line of N words of 37 bits (I, Q and parity) in 10 EBR at
N = 4,096. The line written with address map A_m is read with A_(m+1) while
the next line is written into the words just read, one cycle behind the read
so that no cycle reads and writes one word. The maps follow from the read
order: bin j = u (or u XOR N/2) of output index u sits at transform position
bitrev(j). They are listed below, with p the write position.

=====  ===================  ============================
m      Natural order        Top address bit inverted
=====  ===================  ============================
0      p                    p
1      bitrev(p)            bitrev(p) XOR 1
2      p                    p XOR (N/2 + 1)
3      bitrev(p)            bitrev(p) XOR N/2
=====  ===================  ============================

The peak is found while the line is written. The magnitude of a component x
is compared as the key {x XOR sign, sign}, whose order is that of the
magnitude, and the one increment that completes it is done once per line. The shift of a line is ready 5 cycles after its first read, and
the read-out applies shift(x, k) with rsh rounding for k = −1 and −2.

5 Upset protection
==================

The state of the unit and its protection are listed below.

================================================  =========================================
State                                             Protection
================================================  =========================================
Line positions, line phase, line-valid bits,      triplicated, voted every cycle
position copies, reorder output valid
Delay lines of 256 samples and more               parity per sample in the shared store
Delay line of 128 samples                         parity per sample in a register chain
Shorter delay lines, reorder buffer               parity per sample in the stored word
Twiddle tables of 128 words and more              SECDED, corrected on read, written back
Smaller twiddle tables                            LUT ROM, configuration scrubbing
Pipeline registers, derived controls, flag bits   none, one sample or one line
================================================  =========================================

The parity bits of the four long delay lines share one block. Each stream
gathers eight bits per frame of eight cycles, all streams are written
together at phase 7, and stream i reads its word back at phase i and shifts it
out against the data. This saves 3 blocks against a fifth 9-bit lane on the
2,048-sample line and separate parity blocks.

A parity error is seen when a sample leaves its delay line. The sample it
feeds is on the butterfly output one cycle later, and that sample belongs to
the line of the error. Each butterfly output and stage output therefore
collects the flags of the line it holds, and at the next line start it hands
them to the following point, which is still inside the same line. The last
point hands them to the reorder buffer with the first sample of the next line
period.

6 SECDED code
=============

secded_encode and secded_decode implement one extended Hamming code for any
data width K. The word is {overall parity, H check bits, data} with H the
least integer for which 2^H ≥ K + H + 1. Data bit i sits at Hamming position
P(i), the (i+1)-th integer from 3 upward that is not a power of two, and
check bit j is the XOR of the data bits whose P(i) has bit j set. The decoder
corrects one flipped bit of the word, flags any two, and flags an odd count
whose syndrome points past P(K − 1). It is combinational. The word widths for
some data widths are listed below.

==========  ===========  ==========
Data bits   Check bits   Word bits
==========  ===========  ==========
16          6            22
29          7            36
34          7            41
48          7            55
==========  ===========  ==========

7 Resources and timing
======================

The unit at LOG2N = 12 was synthesized alone with synth_ecp5 -nowidelut and
placed and routed out of context on the LFE5U-85F, grade 8, with the clock at
120 MHz. The placed use is given below.

=============  =======  =====================
Resource       Used     Budget per transform
=============  =======  =====================
LUT4           5,924    about 6,000
Flip-flops     5,491
EBR            22       12 pipeline, 10 reorder
MULT18X18D     20       20
LUT RAM        70       (16 × 4 each)
=============  =======  =====================

The use splits over the blocks as follows, in LUT4 before packing (a carry
cell counts 2, a 16 × 4 LUT RAM 4). Packing adds about 10 %.

=====================================  =====  ===  ======
Block                                  LUT4   EBR  MULT18
=====================================  =====  ===  ======
Butterflies (12)                       1,824  0    0
Delay lines (10), parity, LUT RAM      705    9    0
Parity store                           50     1    0
Rotations and stage controls (6)       458    0    0
Twiddle tables (5), SECDED (2)         932    2    0
Complex multipliers (5)                825    0    20
Position, line flags, voters           152    0    0
Reorder buffer, peak, normalization    436    10   0
=====================================  =====  ===  ======

The unit met 120 MHz on every seed run, as the following table shows. The
first column is the unit as first placed (commit ea88451), the second the
tree of commit a830915, just before the enable groups of section 3.6, and
the third the unit with them (commit 2873854),
which places 5,946 flip-flops and 6,623 logic cells against 5,695 and 6,608.
In the third run the slowest path on every seed is the rounding and
saturation of a twiddle product, and no enable lies on it. The fourth column
is the unit with the product registers in the multiplier blocks (section
3.4, commit 92cf551), which places 5,226 flip-flops and 6,625 logic cells. Its slowest path
on every seed is still the rounding and saturation, from a sum register to
the clamp of y_re or y_im (7.35 to 7.78 ns), and no path through a
multiplier block is the slowest. Seed 3 is lower because one route of that
path takes 1.8 ns.

=====  ============  ================  ===================  ====================
Seed   First (MHz)   One enable (MHz)  Enable groups (MHz)  Block products (MHz)
=====  ============  ================  ===================  ====================
1      138.0         131.8             139.6                136.1
2      155.8         141.2             136.2                135.2
3      158.1         135.6             135.8                128.5
=====  ============  ================  ===================  ====================

8 Verification
==============

The smoke testbench streams lines through fft_unit in Icarus and compares
every output sample, shift, peak and flag with an independent Python
transcription of the arithmetic part, sections 1, 3.1, 4 and 5. The lines are
random at up to 65,535 per component, full-scale random, an impulse, a tone, a
zero line, a small line and an alternating full-scale line, with random stalls
of the advance, which the testbench gives one cycle ahead on en_ahead. It runs
N = 64, 256 and 1,024 forward and inverse, with and without the top bit
inverted and with and without normalization, a new pass after a flush that is
not a whole number of lines, a reset of the line state in mid-line with a line
in the first cycle after it, and the latency of every line. Upsets are
injected into a delay line in registers, in LUT RAM, in block RAM with its
parity in a register chain and in the shared store, into the reorder buffer,
and into the twiddle table as one flipped bit in every word (outputs exact,
every word scrubbed) and as a double error (flagged). The N = 4,096 cases run
on request. The comparison with the C++ model, the formal checks and the
netlist simulation are not done here.
