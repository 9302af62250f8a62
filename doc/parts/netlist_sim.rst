.. ===========================================================================
.. netlist_sim.rst : netlist simulation and primitive models
.. ===========================================================================

=========================================
Chirp-Scaling Engine: Netlist Simulation
=========================================

The netlist smoke tests simulate what synthesis makes of a unit. The unit is
synthesized alone with synth_ecp5 -nowidelut, written with write_verilog
-noattr and simulated in Icarus on the same stimulus as its RTL. Every
output line of the netlist must equal the RTL output line, bit for bit. The
netlist instantiates ECP5 primitives, which are simulated with the models of
the cell library that comes with Yosys where it has them, and with models of
this project where it has none.

1 Primitives
============

The primitives below were found in the netlists of the transform unit
(fft_unit at LOG2N = 6, 8, 10 and 12), the SDRAM controller (LOG2N = 6) and
the whole engine (engine_top at LOG2N = 6). Each is listed with the model
that simulates it.

================  ==========================  ==============================================
Primitive         Model                       Note
================  ==========================  ==============================================
TRELLIS_FF        cell library                every flip-flop
LUT4              cell library                every look-up table
CCU2C             cell library                carry chains
TRELLIS_DPR16X4   cell library                distributed RAM, 16 words of 4 bits
TRELLIS_IO        cell library                SDRAM data pads (BB)
DP16KD            sim/ecp5/DP16KD.v           block RAM, black box in the cell library
MULT18X18D        sim/ecp5/MULT18X18D.v       multiplier, black box in the cell library
ODDRX1F           sim/ecp5                    forwarded SDRAM clocks
EHXPLLL           sim/ecp5                    engine only
ODDRX2F, IDDRX2F  sim/ecp5                    engine only, link pins
ECLKSYNCB         sim/ecp5                    engine only
CLKDIVF, DELAYG   sim/ecp5                    engine only
================  ==========================  ==============================================

The models of the cell library are read where Yosys installs them. Its
cells_sim.v includes common_sim.vh and ccu2c_sim.vh and then declares DP16KD
as an empty black box, which Icarus cannot replace with a model. The two
included files (common_sim.vh brings in cells_ff.vh and cells_io.vh) are
therefore compiled directly, and the runner stops with an error if
cells_sim.v ever declares anything besides that black box.

The block counts of the transform unit grow with the transform length, as
the table below shows. Synthesis uses DP16KD for the reorder buffer, the
long delay lines, the parity store and the twiddle tables, and writes the
36-bit ones as DP16KD with DATA_WIDTH 36 rather than as PDPW16KD.

=======  ==========  ======  ===========================  ===============
LOG2N    MULT18X18D  DP16KD  DP16KD widths                TRELLIS_DPR16X4
=======  ==========  ======  ===========================  ===============
6        8           0       none                         70
8        12          3       36                           70
10       16          8       18, 36                       70
12       20          22      4, 9, 18, 36                 70
=======  ==========  ======  ===========================  ===============

Every DP16KD of the transform unit uses the NORMAL write mode and the
asynchronous reset. The engine netlist at LOG2N = 6 holds 36 DP16KD (20 at
width 9, 9 at width 18 and 7 at width 36), every one with the asynchronous
reset and the narrower ones in the READBEFOREWRITE write mode, and 48
MULT18X18D. No netlist uses the output register of DP16KD or any register
of MULT18X18D. ALU54B and PDPW16KD appear in none, and have no model.

2 MULT18X18D model
==================

The model is an 18 by 18 multiplier with optional input, pipeline and output
registers. synth_ecp5 uses it as a plain combinational multiplier. It ties
SIGNEDA and SIGNEDB to the signedness of the operands and SOURCEA, SOURCEB
and the C inputs low, leaves every register option at NONE and leaves CLK,
CE and RST unconnected.

The product is formed from A and B after the input registers. Each operand is
extended to 36 bits by its own sign control, so any mix of signed and
unsigned operands gives the exact product on P35:0. SIGNEDP is SIGNEDA or
SIGNEDB after the pipeline register. An unknown operand bit makes the whole
product unknown.

The registers are placed as listed below.

==========  ==================================  ============================
Register    Holds                               Parameters
==========  ==================================  ============================
input A     A (or SRIA with SOURCEA), SIGNEDA   REG_INPUTA_CLK, _CE, _RST
input B     B (or SRIB with SOURCEB), SIGNEDB   REG_INPUTB_CLK, _CE, _RST
input C     C                                   REG_INPUTC_CLK, _CE, _RST
pipeline    product, SIGNEDP                    REG_PIPELINE_CLK, _CE, _RST
output      product                             REG_OUTPUT_CLK, _CE, _RST
==========  ==================================  ============================

A register whose clock parameter is NONE is bypassed. Otherwise it loads on
the rising edge of the selected CLK0 to CLK3 while the selected CE0 to CE3 is
high, and the selected RST0 to RST3 clears it. RESETMODE SYNC clears at the
clock edge and ASYNC as soon as the reset rises. The reset takes priority
over the enable. Every register starts at zero. An unconnected CE reads as
high and an unconnected RST, SIGNED or SOURCE input as low. ROA, ROB and ROC
give the operands after the input registers, and SROA and SROB the shift
outputs. With CAS_MATCH_REG TRUE, SROA passes through one more register on
the input A clock.

Options that no netlist of this design sets stop the simulation with an
error. These are MULT_BYPASS ENABLED, a SOURCEB_MODE other than B_SHIFT, a
HIGHSPEED_CLK other than NONE and any clock, enable or reset name outside
the lists above. The CLKn_DIV and GSR parameters are accepted and have no
effect.

3 DP16KD model
==============

The model holds 1,024 units of 18 bits. INITVAL_00 to INITVAL_3F give the
initial contents, 16 units per 320-bit row with one unit every 20 bits, so
unit u starts at bit 20 · (u mod 16) of row u / 16. Address bits 13:4 select
the unit in every mode, and the low bits select a field within it as given
below. Narrow words use the eight data bits of each 9-bit half and never the
ninth bit (bit 8 or 17).

=====  ======  =============  ================================================
Width  Words   Address bits   Field within unit
=====  ======  =============  ================================================
1      16,384  13:0           bit p + (p ≥ 8), p = AD3:0
2      8,192   13:1           bits from p + (p ≥ 8), p = 2 · AD3:1
4      4,096   13:2           bits from p + (p ≥ 8), p = 4 · AD3:2
9      2,048   13:3           bits 8:0 or 17:9 by AD3
18     1,024   13:4           all, AD1:0 are the byte enables of a write
36     512     13:5           units 2w and 2w + 1 of word w, AD3:0 are the
                              byte enables
=====  ======  =============  ================================================

Data enters on DI and leaves on DO starting at bit 0. In the 36-bit mode,
which both ports must then use, port A writes {DIB, DIA} and port B reads
{DOB, DOA}, as synthesis connects it. A write byte enable covers 9 bits, so
an 18-bit word has two and a 36-bit word four.

A port acts on the rising edge of its clock, or the falling edge with
CLKAMUX or CLKBMUX set to INV, while CE is high and CS2:0 equals CSDECODE.
The CE, OCE, WE and RST inputs are inverted in the same way by their own
MUX parameters.
It writes when WE is high and then gives the read data that WRITEMODE
selects. NORMAL keeps the output, WRITETHROUGH shows the new word and
READBEFOREWRITE the old one. Without a write it reads. RST clears the output
latch, at the clock edge even with CE low when RESETMODE is SYNC, and at
once when it is ASYNC. It never changes the array. With REGMODE OUTREG the
output register loads the latch on the next edge while OCE is high and is
cleared by RST in the same way. An unconnected CE or OCE reads as high, and
an unconnected WE, RST or CS as low.

The two ports can meet on one unit in the same time step. A read of bits
that the other port writes in that step returns unknown bits, and bits that
both ports write become unknown, because the array gives no defined result
there. Different bits of one unit written by the two ports both land.
Synthesis treats such a collision as undefined and adds its own bypass
where the RTL defines it, so an unknown value in a netlist simulation shows
that a netlist depends on the undefined case. Collisions between edges of
unrelated clocks at different times are not detected. An unknown enable,
write enable, reset or address makes the read data unknown, and a write at
a known address with an unknown enable writes unknown bits.

The model stops with an error on a width outside 1, 2, 4, 9, 18 and 36, on
a 36-bit mode on one port only, and on unknown WRITEMODE, REGMODE and
RESETMODE values. ASYNC_RESET_RELEASE, GSR, INIT_DATA and WID are accepted
and have no effect.

4 Checks of the models
======================

Two directed testbenches in tb/netlist/selftest check the models against
values worked out by hand and from the rules above. A third check
synthesizes a probe with block RAMs of every width and both multiplier kinds
and compares its netlist with its RTL.

=============  ===============================================================
Check          Content
=============  ===============================================================
mult_check     products in all four sign modes over corner values (0, 1,
               −1, −131,072, 131,071, −131,071 and two alternating patterns)
               and 500 random pairs each, −131,072 squared, the largest
               unsigned product, unknown operands, SOURCEA and SOURCEB,
               the pass-through outputs, 400 cycles of the three register
               stages with random CE and RST against a stage model in
               both reset modes, the latency of three edges, clock
               selection, unconnected CE and RST, and the cascade match
               register
ram_check      initial contents at units 0, 17 and 1,023, byte enables,
               the three write modes, CE, synchronous and asynchronous
               reset, the output register and OCE, x1, x2, x4, x9 and x36
               words against the 18-bit layout, CSDECODE, collisions, an
               unknown address and an inverted clock
layout_probe   16,384 × 1, 8,192 × 2, 4,096 × 4, 2,048 × 9, 1,024 × 18 and
               512 × 36 memories with random initial contents, read back
               in full and then under 20,000 cycles of random writes and
               reads, and a signed and an unsigned product, netlist
               against RTL
=============  ===============================================================

The layout probe ties the model to the conventions of synthesis. Its
netlist only passes if the model reads the initial contents, the narrow
fields and the byte enables in the places where synthesis puts them.

5 Netlist smoke tests
=====================

5.1 Cases
---------

Each case synthesizes its unit with the parameters given, simulates the RTL
and the netlist with the same bench and stimulus, and compares their output
records. The cases are listed below.

=====================  ================  =====  ==========================================
Case                   Unit              LOG2N  Content
=====================  ================  =====  ==========================================
fft_n64_forward        fft_unit          6      forward, normalized, random stalls, 7 lines
fft_n64_inverse_top    fft_unit          6      inverse, top bit inverted, 7 lines
fft_n64_reset          fft_unit          6      inverse, 3 bursts, reset in mid-line
fft_n256_forward_top   fft_unit          8      forward, top bit inverted, 14 lines,
                                                3 DP16KD
sdram_n64              sdram_controller  6      smoke bench run "full" with four device
                                                models
fft_n1024_forward      fft_unit          10     with --long, 8 DP16KD
fft_n4096_inverse      fft_unit          12     with --long, without stalls, 22 DP16KD
=====================  ================  =====  ==========================================

The transform cases use the transform smoke bench (tb/unit/fft_smoke). The
lines are full-scale random, small random, zero, a unit impulse, a tone and
alternating extremes, as in the unit smoke test, followed by flush samples.
The bench records every output sample with its line shift, peak and flags,
the latency of every line and the cycle count. The netlist record must
equal the RTL record line for line. The RTL record must also hold every
line sent, less those in flight at a reset, so that two empty records
cannot pass.

The SDRAM case runs the controller smoke bench (tb/unit/sdram_smoke) at its
own settings. Its scoreboard must pass on both the RTL and the netlist, and
every output of the controller, the pads included, is recorded at each
rising edge of the controller clock once the reset is released and
compared. Before the release the two differ by design. The forwarded clock
of the RTL is the inverted controller clock, while the netlist has the
ODDRX1F register in its path, and the netlist flip-flops start at zero
where the RTL registers start unknown. The bench flips control state by
hierarchical name in its upset runs, which a netlist no longer has, so no
upset run is made here.

A netlist has no parameters, while the benches set them on the unit. The
runner therefore renames the synthesized module and writes a wrapper with
the name and parameters of the unit, which stops the simulation if a
parameter differs from the synthesized value.

5.2 Comparison
--------------

Every character of a record must be equal, so an unknown or floating bit in
the RTL record must be unknown or floating in the netlist record as well.

6 Running
=========

One runner synthesizes, simulates and compares every case in parallel under
build/netlist and prints one line per case and a final line "P passed, F
failed". It is started from the repository root.

::

    python3 tb/netlist/run.py [--long] [--case NAME] [--plant] [--jobs J]

Its options are given below.

=========  ====================================================================
Option     Function
=========  ====================================================================
--long     adds the cases at LOG2N = 10 and 12
--case     runs the named case only (may be repeated)
--plant    inverts one LUT4 in every netlist, outside the triplicated
           copies whose vote would mask it, and puts one fault in each of
           the two models, after which every case must fail
--jobs     number of cases run at once (default: the number of cores)
=========  ====================================================================

The runner exits with status 1 when a case fails, and also when a tool, a
library file or a bench is missing, synthesis or a simulation fails or runs
past its time-out, a bench gives no verdict or a record is short. Such a
case is counted as failed, never as skipped.

The times measured on a shared 15-core machine under a load of 13 to 40
are given below, in seconds. The default set took 828 s from an empty build
folder, set by the SDRAM case, whose bench runs 42,450 clock cycles
including the 100 µs power-up wait. The netlist simulation of the transform
takes 30 to 65 times as long as its RTL simulation. The row of the layout
probe comes from a separate run of that case alone.

=====================  =========  =======  ===========  =====
Case                   Synthesis  RTL run  Netlist run  Total
=====================  =========  =======  ===========  =====
mult_check             none       none     none         1
ram_check              none       none     none         1
layout_probe           9          3        119          132
fft_n64_forward        19         1        29           58
fft_n64_inverse_top    20         1        29           62
fft_n64_reset          20         1        70           102
fft_n256_forward_top   32         4        215          269
sdram_n64              10         84       731          827
fft_n1024_forward      52         9        584          685
fft_n4096_inverse      103        42       2,331        2,521
=====================  =========  =======  ===========  =====

7 Whole-engine smoke test
=========================

The whole engine is synthesized at LOG2N = 6 with the flow's own script
(flow/synth.tcl, synth_ecp5 -nowidelut), and the netlist is simulated in
the top-level testbench on the normal case. Its output frames must equal
the model's, word for word, as the RTL's do. The take table is forced into
the netlist by default (the back-door load), or written through the
engine's own SPI port as the RTL loads it (section 7.4).

7.1 Netlist and wrapper
-----------------------

The JSON netlist of the script is written as Verilog with the top renamed
engine_top_netlist, and tb/netlist/engine.py writes a wrapper named
engine_top that provides the names the testbench reaches (section 7 of
*Chirp-Scaling Engine: Top-Level Testbench*). They are built as listed
below.

=================================  ==================================================
Name                               In the wrapper
=================================  ==================================================
reset_DOMAIN.rst                   vote of the three synchronizer copies of the
                                   netlist (reset_DOMAIN.rst_copy)
reset_DOMAIN.syncK.chain           a register of the wrapper. A force of it stops the
                                   simulation, because the netlist cell cannot be
                                   reset through it, so cases with a domain reset
                                   cannot run on the netlist
fanout_UNIT.rst                    the voted output of the kept rst_fanout instance
slot_state[s]                      taken from the status messages, as in the RTL
load_table(path)                   back-door load: each message forced into the
                                   head registers of the three sequencer copies
                                   and the data register of the ctrl to core
                                   crossing, no closer than two ctrl cycles
                                   apart. SPI load: a task that stops the
                                   simulation if it is called
=================================  ==================================================

The multiplexer that the RTL puts in front of the ctrl to core crossing for
the take-table load is not synthesized. Each sequencer copy registers the
head of the crossing (valid, data and parity error) before it decodes it,
and the table staging of the sequencer reads the data bits of the crossing
directly. Each message is therefore forced into the head registers of all
three copies, with the same value in each so that the vote is unchanged,
and its data into the data register of the crossing. The forces are held
until the voted take has been seen. A message whose bits differ from a
constant data bit stops the simulation, and so does a register-file
message that meets the load.

The runner finds these flip-flops by the rule below, and a netlist that
breaks any step stops the run before the compile with the error given.

====  ================================================  ==============================================
Step  Rule                                              Error
====  ================================================  ==============================================
1     exactly three instances named                     three sequencer copies expected in the
      sequencer.lane[0] to [2].sequencer                netlist, found lanes ...
2     every copy reads ctrl_in_valid, ctrl_in_data and  the sequencer copies read ... from different
      ctrl_in_parity_error from the same bits           bits
3     every data bit of the crossing is a flip-flop     ctrl_in_data bit ... is not driven by a
      output or a constant                              flip-flop
4     in the copy, every read of a head input is a      ... is read outside the cells of sequencer
      pin of a cell                                     copy k
5     every read of a data or parity-error bit is the   ... of sequencer copy k is not registered by a
      data input of a flip-flop                         flip-flop
6     ctrl_in_valid feeds one LUT4 that is low while    as step 5
      the valid bit is low, and that LUT4 feeds the
      data input of one flip-flop and nothing else
7     the copy has a register of each head input, and   sequencer copy k has no register of ...,
      exactly one of the valid bit                      registers ctrl_in_valid more than once
====  ================================================  ==============================================

The LUT4 of step 6 masks the valid bit while a take is pending, so its
flip-flop holds the registered valid bit, which is forced high for a
message. On the netlist of the RTL of commit 34dffe1 the rule finds 23
flip-flops in each copy (the valid bit, the parity error and data bits
31:28 and 16:0, the copy leaving bits 27:17 unread) and 32 in the
crossing, so each message forces 101 bits. Until commit 6ca747e the copies
read the head of the crossing without a register of their own, and the
load forced the crossing alone. The voted valid flag of the crossing is a
LUT output, and a runner before commit 5848076 stops on that netlist with
"ctrl_in_valid bit ... is not driven by a flip-flop".

The rule was seen to stop on four bad inputs made from that netlist: a
copy name rule that matches lanes 0 and 1 only (step 1), a crossing data
bit that no flip-flop drives (step 3), a data bit of a copy also read by an
assign (step 4) and the valid register of a copy written as a LUT4
(step 6).

The messages are placed no closer than two ctrl clock cycles apart, the
pace at which the RTL load writes the crossing. The seed table needs
several core cycles for each word (a read-modify-write, twice for a word
that spans two rows), and neither the sequencer nor the core glue waits
for it. The core glue holds one word, and a word that arrives while the
one before is still pending is lost without a flag. A load forced at one
message every three core cycles lost most seed words in this way. The
seed table then held zeros, the phase terms and the azimuth weight came
out zero, and every output sample was zero while the headers, exponents
and CRCs stayed correct.

7.2 Simulator
-------------

Verilator is the default, because Icarus needs 15 minutes to compile the
netlist and runs it about 20 times slower than the RTL, several hours for
the normal case. Three changes make the netlist build in Verilator, where a
comparison with z is taken as a tristate that it cannot build:

- The models of DP16KD and MULT18X18D give an unconnected pin its default
  by comparing it with z. The runner writes copies without that test,
  which is exact only where the pin is connected, and it stops unless every
  DP16KD connects its enables, resets and chip selects, every MULT18X18D
  connects SIGNEDA, SIGNEDB, SOURCEA and SOURCEB, and no multiplier sets
  a register clock, whose pins are left open.
- TRELLIS_IO of the cell library compares its enable with z. A pad model
  that reads T alone is compiled ahead of the cell library, and the runner
  checks that Verilator reports the library's TRELLIS_IO, and nothing else,
  as a duplicate that it ignores. Every other cell model is read from the
  library where it lies.
- The C++ functions are split at 2,000 statements, because the default
  level spent more than 50 minutes on the largest file without the split.
  The evaluation code is compiled at -O2 and the constructors at -O0.
  With everything at -O0 the netlist built in about 7 minutes and ran the
  normal case with the back-door load in about 14 (commit 9fb4d50). With
  the evaluation code at -O2 it built in 395 s with three jobs (commit
  0568e70) and runs about seven times faster (section 7.4).

``--simulator icarus`` runs the same test in Icarus with the unchanged
models.

7.3 Running
-----------

``make netlist-engine`` runs the test into build/netlist-engine, and
``python3 tb/netlist/engine.py --plant`` runs it on a netlist with bits 0
and 17 of the A operand of the first multiplier of the azimuth transform
swapped. Every sample passes that multiplier, and the frames keep their
form and a good CRC, so only the scoreboard can see the fault. The planted
run passes only when the case runs to its end and the scoreboard reports
differing frames. A netlist synthesized from the same RTL, script, table
generators and LOG2N is reused, so the planted run does not synthesize
again. The runner prints one line with the cell counts and the times, and
"1 passed, 0 failed" or "0 passed, 1 failed". A missing tool, a failed
synthesis or compile, a missing net, a simulation past --timeout (12 hours
by default) or a case log without its end fails it.

The runs on the netlist of the RTL of commit 34dffe1 are given below. They
were made one after the other on a shared 15-core machine under a load of
8 to 20, with four compile jobs. The normal run started from an empty build
folder. The planted run reused its netlist, and its fault sat on the first
multiplier of the azimuth transform's stage 0
(g_stage[0].u_stage.g_twiddle.u_mult.g_product[0]). Commit d02f940
differs from 5848076 only in the search of the plant, which now finds a
multiplier written with parameters as the registered multipliers are, and
in one error text.

=======  ======================  =======  =========  =======  ===========  ==========  ===============================
Run      Command                 Commit   Synthesis  Compile  Netlist run  Wall clock  Result
=======  ======================  =======  =========  =======  ===========  ==========  ===============================
normal   make netlist-engine     5848076  198 s      378 s    207 s        787 s       128 frames exact, 1 passed
planted  engine.py --plant       d02f940  reused     341 s    187 s        531 s       8,349 words differ in block 0,
                                                                                       caught
=======  ======================  =======  =========  =======  ===========  ==========  ===============================

7.4 Take-table load over SPI
----------------------------

``make netlist-engine NETLIST_TABLE=spi`` (``--table spi`` of the runner)
runs the normal case with +table=spi. The host model then writes the take
table to the engine's SPI pins at 2.5 MHz, and the netlist's own SPI port,
register file, ctrl to core crossing, sequencer copies and core glue carry
it to the seed table. No net of the netlist is forced. The run is built in
its own folder (clean-verilator-spi) and has the case limit of the RTL
spi-table run, 400 ms, in place of the 8 ms of the other cases. The
settings below apply to the two loads.

============================  ======================  =============================
Setting                       Back-door load          SPI load
============================  ======================  =============================
NETLIST_TABLE, --table        backdoor (default)      spi
plusargs                      +table=backdoor         +table=spi +limit_ms=400
build folder                  clean-verilator         clean-verilator-spi
case log must hold            "table backdoor"        "table loaded 2665" and no
                                                      "table backdoor"
============================  ======================  =============================

The case log is checked in addition to the scoreboard, so a run that loads
the table in the other way, or stops before the commit, fails even if its
frames match. The table holds 2,601 + N words (2,665 at LOG2N = 6), and each
is written to TABLE_DATA_LOW and TABLE_DATA_HIGH, 56 SPI clocks and a
chip-select gap, 23 µs each. The load therefore takes 122.6 ms of simulated
time after the 139 µs of reset, ID read and settings, and the whole case
ends at about 123.8 ms, against 1.6 ms with the back-door load.

The netlist rate during the load was measured on the netlist of commit
34dffe1, built by the runner of commit fd8a148 and rebuilt from the same
C++ at two other levels of the evaluation code. The case was run with a
shorter +limit_ms and ends with the time-out of the testbench. The runs of
one level were made at once, on a 15-core machine under a load of 10 to
26. The results are given below. The case logs of the three levels are
equal, apart from the path of the table file.

==========  =========  ==========  ================
Evaluation  +limit_ms  Wall clock  Rate from 0.7 ms
==========  =========  ==========  ================
-O0         0.7        460.5 s     none
-O0         1.7        1,160.6 s   1.43 µs/s
-O0         2.7        1,796.5 s   1.50 µs/s
-O1         0.7        84.7 s      none
-O1         1.7        206.7 s     8.19 µs/s
-O2         0.7        68.8 s      none
-O2         1.7        168.3 s     10.05 µs/s
==========  =========  ==========  ================

The remaining 123.1 ms of the case then take about 82,200 s at -O0 and
12,300 s at -O2. The full SPI run therefore needs about 23 hours at -O0
and 3.4 hours at -O2, plus the compile and, for a new netlist, 4 minutes
of synthesis. At -O2 that is about 5 times the 43 minutes of the RTL
spi-table run.

8 Findings in the cell library
==============================

The installed cell library was read against the netlists. What it lacks or
gets wrong is listed below.

- DP16KD is declared in cells_sim.v as a black box with parameters only, and
  MULT18X18D appears only as a black box in cells_bb.v. Neither can be
  simulated from the library. Sections 2 and 3 give the models written
  instead.
- Because the DP16KD black box sits in cells_sim.v itself, the file cannot
  be compiled beside a DP16KD model, so its included files are read instead.
- DPR16X4C initializes 15 of its 16 words from INITVAL (its loop runs to
  i < 15), so word 15 starts unknown. No netlist of this design uses it.
- TRELLIS_IO compares its enable with z, which Verilator does not accept, so
  netlists that contain pads can only be simulated in Icarus.
