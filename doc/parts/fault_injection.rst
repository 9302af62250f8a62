.. ===========================================================================
.. fault_injection.rst : upset campaigns on triplicated state and SECDED RAMs
.. ===========================================================================

=====================================
Chirp-Scaling Engine: Upset Injection
=====================================

The upset campaigns flip bits in simulation and check that the engine's
outputs do not change. Every state bit of every copy of the triplicated
control is flipped, one at a time, in a running unit. Single errors are
written into sampled words of the SECDED RAMs, in every bit position, and
double errors beside them. A single upset must leave every output of its
unit unchanged, cycle by cycle, as the output's consumer sees it. A single RAM error must also raise the
unit's corrected-error flag and be repaired, and a double error must raise
the uncorrectable flag no later than the first output that it changes. The
protection being checked is given in Chirp-Scaling Engine: Specification,
section 9 (Upset protection). The engine campaign of section 9 flips the
same copies in engine_top, in the top-level testbench.

1 Running
=========

One runner elaborates the units, writes and builds the harnesses, runs the
campaigns in parallel and prints one line per campaign and a final line
"P passed, F failed". It is started from the repository root, or through
tb/fault/Makefile (targets fault, full, plant and observe).

::

    python3 tools/fault_inject.py [--full] [--plant] [--observe]
                                  [--only PATTERN] [--jobs J] [--list]
                                  [--voted CAMPAIGN=PORT,...]

Its options are given below.

==========  ==================================================================
Option      Function
==========  ==================================================================
--full      every bit at four times instead of one, four to six times the
            sampled RAM words, and the pass 1 and 2 engine campaign
--plant     upsets outside the protection (section 5), which must be
            reported
--observe   every triplicated bit flipped in all three copies at once, to
            measure what the stimulus can see (section 6)
--only      runs the campaigns whose name matches the regular expression,
            may be repeated
--jobs      processors used at once by elaborations, builds and
            simulations together (default: one less than the cores)
--list      lists the campaigns and stops
--voted     replaces the voted ports of a campaign, used by the voting
            target to check that a wrong list stops the campaign
==========  ==================================================================

The Makefile passes JOBS as --jobs. The runner exits with status 1 when an
upset escapes or is not removed, and also when a tool or a testbench is
missing, a list of voted ports does not match the netlist (section 2.2),
Yosys or Verilator fails, a simulation crashes, runs past its time-out or
writes a line the runner cannot parse, a flop cannot be named or deposited
on, or an upset finds no room in the stimulus. Each of these is a failed campaign, never a skipped
one. The build products go to build/fault.

The default set of 19 campaigns is run with the command below. On the
shared 15-core machine with JOBS=4 it took 6 min 24 s from an empty build
folder, most of it in the Verilator builds. An earlier run with every
processor took 2 min 30 s. The full set, with --full, was not run on the
current RTL. The pass 1 and 2 engine alone needs about 4 min to build,
which is why it runs only with --full.

::

    make fault JOBS=4

2 Method
========

2.1 Harness
-----------

A campaign runs a unit inside a testbench that drives it as the engine
would (section 3). The harness places a second instance of the unit beside
the clean one. Every input of the second instance is wired to the same
input of the clean instance by hierarchical name, so both see the same
stimulus, resets and clocks, while only the clean one drives the testbench.
On every rising edge of each clock of the unit the harness compares all
outputs of the two instances, which is where their consumers sample them.
The clean instance is therefore the golden trace of every output, cycle by
cycle.

An upset is applied on a falling edge of the unit's clock. The harness first
copies the whole state of the clean instance into the second one, every
register and every written memory word, and then inverts the chosen bit or
bits with a procedural assignment, as a deposit. The design keeps driving
the register, so the flip lasts until the register is next written. Nothing
is forced. The harness then watches the upset until one of the following
ends it.

* The state of the two instances is equal again. The upset has been
  removed.
* An output differs. The upset has escaped.
* A window of cycles passes (200 to 40,000 by campaign). The upset is
  latent.
* The stimulus ends. The upset runs again at another time, in a later
  simulation.

Because the state is copied before every upset, one simulation carries
hundreds of upsets in sequence, and each starts from the state of a clean
run at that cycle. A second instance that has not converged, or has escaped,
is simply overwritten by the next copy.

2.2 Voted ports
---------------

The SDRAM controller and the memory movers pass every walk, flush and
answer signal to the other side as three fields, one from each control
copy, and the receiver votes them (Chirp-Scaling Engine: SDRAM Controller,
section 2.1). An upset of one copy's field is masked only at that vote,
which lies outside the unit under test. The harness therefore votes these
ports bitwise, field k being bits k·W to k·W + W − 1 of a port of 3·W bits,
for the clean and the injected instance alike, and compares the vote. Every
other output is compared as it is.

The voted ports are listed per campaign in the runner and checked against
the netlist. Each bit of every output of 3·W bits is traced back through
the logic to the registers and inputs that feed it. A listed port must have
field k fed only by registers of copy k or by constants, and an output that
meets this rule without being listed must be listed. Either mismatch stops
the campaign as unable to run. The voted ports are given below, with the
registers of copy 0 that drive its fields one to one.

=============  ==========================================  ===================
Campaign       Voted ports                                 Field registers
=============  ==========================================  ===================
mem_ingest     request, walk_slot, walk_range,             link, 9 bits
               walk_index, flush
mem_pass       the same five for read and for write        state, 18 bits
mem_drain      request, walk_slot, walk_range,             state, 10 bits
               walk_index, flush
sdram_control  link (accept, idle, done, valid and         16 bits
               credits of the four ports)
=============  ==========================================  ===================

walk_range is a constant in ingest and drain, so its fields are fed by no
register. The voting target of tb/fault/Makefile runs two wrong lists, with
flush left out of mem_drain and with the already voted port out added to
sdram_control, and fails unless both campaigns stop with the matching
message.

The vote alone would let a field stay wrong for good. Three checks keep the
rule that an upset must be removed and not only masked.

* An upset in copy k may change field k only. A difference in the field of
  another copy ends the upset as SPREAD.
* An upset is removed only when the state and all three fields equal the
  clean ones, so the removal time includes the field registers.
* A field that still differs after the window ends the upset as STUCK,
  never as HELD.

2.3 Enumeration
---------------

The state bits come from the RTL, not from a list. Yosys reads the unit with
read_slang, which flattens its hierarchy under the parameters of the
campaign, runs proc and memory_collect and writes the netlist as RTLIL.
SYNTHESIS is left undefined, so the netlist holds the registers that the
simulation runs (the fabric product registers of the transforms, not
MULT18X18D). The
runner reads every flop cell and names the register on its Q output, and
reads every memory cell with its depth and width. Slang names the flops of an
unpacked array by element, and these are taken as arrays. A triplicated
target is any register whose path lies in a copy: lane[k] in the control
plane, copy[k] in the memory movers and the SDRAM control, and u_copy_a,
u_copy_b and u_copy_c (or u_wrap_a to u_wrap_c) in every fft_tmr and
phase_hold_copy.

Three kinds of flop are left out, because they hold nothing that an upset
could outlive: locals of functions and tasks called in clocked blocks, which
are written before they are read, loop indices of clocked blocks, and flops
whose input is a constant. They are listed in the campaign's summary file.
A flop that has no register name, or a latch, fails the campaign.

2.4 Checks of the harness
-------------------------

Every simulation set also carries 40 null upsets, which copy the state and
flip nothing, and one probe per register and memory of the unit, which flips
one bit and checks on the next rising edge that the flip took. A null upset
must converge at once with no output difference, and a probe must take.
Either failing fails the campaign, because the copy between the instances
would then miss state. The probes were added after a copy into an output
port, a net assigned from its register, was silently undone by the
continuous assignment and showed as a false double-error escape.

2.5 Results
-----------

The outcome of each upset is one of the codes below. Only the first three
count as passes.

=============  ===============================================================
Code           Meaning
=============  ===============================================================
PASS           outputs unchanged and the state equal again (a SECDED single
               error also raised the corrected flag, a double error raised
               the uncorrectable flag)
HELD           outputs unchanged, and after the window only the upset copy
               still differs, because its register loads only while its
               enable is high and the enable stayed low
DRIFT          SECDED single error corrected, flagged and repaired, and only
               the scrub walk differs afterwards (section 4.2)
ESCAPE         an output changed, after the vote for a voted port
SPREAD         the field of a copy other than the upset one changed
STUCK          a field of a voted port still differed after the window
UNFLAGGED      a double error changed an output before the uncorrectable
               flag rose
NOFLAG         a RAM error went without its flag
LATENT         the state differed beyond the copy after the window
NODEPOSIT      the bit could not be deposited on
OVERWRITTEN    the clean instance rewrote the word before reading it, so the
               error tested nothing, and it runs again at another time (the
               campaign fails after six attempts)
=============  ===============================================================

3 Triplicated state
===================

Each campaign, its unit, its testbench and its results on the current RTL
are listed below. Bits counts the state bits of the copies, which are the
targets. The default run flips every bit once, at one time spread evenly
over the stimulus, and the full run flips every bit at four times. Removal
is the longest time in the default run, in cycles, from an upset to equal
state and equal fields.

===============  ==================  ===========  =====  =======  ========  =======
Campaign         Unit                Testbench    Bits   Default  Full      Removal
===============  ==================  ===========  =====  =======  ========  =======
ctl_regfile      ctl_regfile         control      2,577  2,577    10,308    15
ctl_sequencer    ctl_sequencer       control      1,635  1,635    6,540     5
ctl_scrub        ctl_scrub           control      54     54       216       1
mem_ingest       mem_ingest          memory       1,275  1,275    5,100     3
mem_pass         mem_pass            memory       150    150      600       1
mem_drain        mem_drain           memory       72     72       288       1
sdram_control    sdram_control       memory       1,107  1,107    4,428     2
fft_tmr          fft_unit, N = 64    transform    126    126      504       5
seed_tmr         phase_seed_table    seed table   144    144      576       1
sine_tmr         phase_sine_table    sine table   45     45       180       1
exponent_tmr     core_exponent_sets  exponents    102    102      408       1
expander_tmr     phase_expander      expander     210    210      840       1
core_pass3_tmr   core_pass3          core         600    600      2,400     2,899
core_pass12_tmr  core_pass12         core         999    (1)      3,996     5
===============  ==================  ===========  =====  =======  ========  =======

(1) runs with --full only.

Every upset of the default run passed, none as HELD. The full column gives
the upsets of a full run, which was not repeated on the current RTL. The
core_pass12_tmr row is from the last full run, on an earlier RTL, in which
552 of its 3,996 upsets ended as HELD. They hit the copies of a transform's
valid pipeline while the transform waited for its pass, and were removed at
its next enabled cycle. Removal in core_pass3_tmr waits in the same way for
the transform's next enabled cycle. The ring registers of the register file
(15 entries) also take longer to reach equal state than the copies voted
every cycle.

Before the ports between the SDRAM controller and the movers were voted in
the harness (section 2.2), the four memory campaigns compared the three
fields of each port as they were, and upsets of a copy's field registers
were counted as escapes although the receiver's vote masks them. The
figures are given below.

=============  ==========================  ==========================
Campaign       Raw fields compared         Fields voted
=============  ==========================  ==========================
mem_ingest     1,248 removed, 27 escaped   1,275 removed within 3
mem_pass       96 removed, 54 escaped      150 removed within 1
mem_drain      42 removed, 30 escaped      72 removed within 1
sdram_control  1,053 removed, 54 escaped   1,107 removed within 2
=============  ==========================  ==========================

The testbenches are in tb/fault, except the core one, which is the core
smoke testbench of Chirp-Scaling Engine: Pass Engines fed with a random
block and take table that the runner writes. They are described below.

===========  =====================================================================
Testbench    Stimulus
===========  =====================================================================
control      register file, sequencer and scrub walk joined by their message
             FIFOs, the SPI host model, the sdram side and the pass engines
             modelled: registers written and read, refused values, a cut
             write, a take-table window, three blocks through every slot state,
             an unexpected message, an sdram reset and a core reset alone in
             mid-block, and a ctrl reset alone. The table commit is sent as a
             message, because a whole table over SPI takes 1.5 million cycles.
memory       SDRAM controller with four device models, input staging, message
             FIFOs and the movers: restart handshake, a block with a CRC
             failure, missing lines, a foreign take and a repeated line, a
             second block during pass 1, passes 1, 2 and 3 with a core model
             that stalls at random, and a block closed by the timeout
transform    40 lines of N = 64 (12 lines of N = 1,024 for the twiddle tables)
             with strong lines, random stalls of en and a flush
seed table   table load, then the weight stream, seed reads and scrub
             requests for 600,000 cycles, and a late load
sine table   both readers with random indices and en low half the time,
             which is when the scrubber runs, for 600,000 cycles
exponents    all three sets written, then pass and drain reads with stalls and
             scrub requests, then set 2 rewritten during the reads
expander     the seed table loaded with small seeds and a wrap segment, then
             two blocks of N = 256 with the three groups taking their lines at
             random gaps
presence     every word written once, then random reads under the map's own
             scrubber, then the map rewritten
core         a random block through passes 1, 2 and 3
===========  =====================================================================

4 SECDED RAMs
=============

4.1 Errors and requirements
---------------------------

Each campaign samples words of the RAM: the first, the last and random ones.
It writes a single error into every bit position of each, check bits
included, and double errors into bits 0 and 1, 2 and 3 and so on, and into
four random pairs. A single error passes when no output changed, the corrected
flag rose, the uncorrectable flag stayed low and the word was repaired, by
the scrubber or by a write-back, so that the state is equal again. A double
error passes when the uncorrectable flag rose no later than the first output
it changed. A word that the unit rewrites before reading it tested nothing,
so that upset runs again at another time.

The RAMs, their flags and the results are listed below.

=================  ====================  ===========  =====  ======  ======  =========
Campaign           RAM                   Word bits    Words  Single  Double  Full runs
=================  ====================  ===========  =====  ======  ======  =========
twiddle_secded     twiddle table of the  36 (29)      2      72      44      1,856
                   N = 1,024 transform
seed_secded        seed and weight       106 (98)     2      212     114     7,824
                   table
sine_secded        phase table           35 (28)      2      70      42      2,688
exponent_secded    three exponent sets   22 (16)      3      66      45      2,664
expander_secded    expander state        55 (48)      3      165     93      4,128
presence_secded    presence map          22 (16)      3      66      45      2,368
=================  ====================  ===========  =====  ======  ======  =========

Word bits gives the stored width and, in parentheses, the data width. Words
is the number of sampled words per RAM in the default run (the full run
samples four to six times as many). Every upset passed. The flags are the
unit's own: table_corrected and table_error for the transform, corrected
and uncorrectable elsewhere, and in addition pass_error and drain_error for
the exponent sets and read_uncorrectable for the presence map, which flag a
double error where its data leaves the unit.

The twiddle tables of stages with fewer than 256 quarter-wave points are
logic tables without check bits, which configuration scrubbing covers, so
the campaign runs the transform at N = 1,024, where stage 0 holds a 128-word
SECDED table. The expander's state words are reloaded from the seed table at
the start of every segment of N/64 lines, so at N = 64 they are never read
and the campaign runs at N = 256.

4.2 Scrub walk after a repair
-----------------------------

A scrubber that finds a single error spends a few cycles on the write-back,
so from then on it walks a few words behind the scrubber of the clean
instance, for good. The two instances then never reach equal state, although
their memories are equal. For the seed table, the sine table and the
presence map the campaign names the scrubber's registers (its control, its
word and read registers). Once everything else is equal, the outputs are
compared for 4,000 more cycles and the upset ends as DRIFT. This happened to
58 of the 326 default upsets of the seed table, 28 of the 112 of the sine
table and all 66 single errors of the presence map.

5 Planted escapes
=================

The option --plant checks that the harness reports what it should. It flips
24 sampled bits in all three copies at once, which the vote cannot mask, and
in six units also every bit of registers outside the copies: the take-table
word staging of the sequencer (stage_address, stage_high, stage_middle,
stage_parity), the read tags and word queue pointers of ingest, the read
pipeline and write visit registers of the pass movers, the abandon register
of the drain, the registers of one transform stage, and the load registers of
the seed table. Campaigns with voted ports add three kinds of upset.

* Every field register of copy 0 in section 2.2, held at the inverse of
  the clean value for the whole window, as a register that is never
  written again. Each must end as STUCK.
* Bit 0 of one copy 0 field and bit 1 of the same port's copy 1 field,
  both held, which the vote masks. It must end as SPREAD.
* The single registers between the movers and the controller (section 8).

A campaign of the planted run passes when it reports at least one planted
upset and every held field ends as required, and fails when it cannot run.
The command is given below. It runs the voting target of section 2.2 first.

::

    make -C tb/fault plant JOBS=4

All 13 campaigns passed, and the voting target stopped both wrong lists.
The figures are listed below. Single counts the bits of the single
interface registers, and every one of them escaped.

===============  =======  ========  ================  ======
Campaign         Planted  Reported  Held and spread   Single
                                    fields found      bits
===============  =======  ========  ================  ======
ctl_regfile      24       9         \-                \-
ctl_sequencer    74       61        \-                \-
ctl_scrub        18       18        \-                \-
mem_ingest       114      88        9 + 1 of 10       67
mem_pass         121      103       18 + 1 of 19      68
mem_drain        37       25        10 + 1 of 11      1
sdram_control    41       24        16 + 1 of 17      \-
fft_tmr          884      574       \-                \-
seed_tmr         170      6         \-                \-
sine_tmr         15       1         \-                \-
exponent_tmr     24       4         \-                \-
expander_tmr     24       11        \-                \-
core_pass3_tmr   24       3         \-                \-
===============  =======  ========  ================  ======

With the STUCK check removed from the harness, the 10 held field registers
of mem_drain ended as HELD, which the default run counts as a pass. Two
lines of the planted run read as follows.

::

    STUCK copy[0].control.credit_out[0] held wrong (drives link[0]) at cycle 197685, link of copy 0 still differs after 401 cycles
    SPREAD walk_slot[0] of copy 0 and walk_slot[1] of copy 1 held wrong at cycle 328386, walk_slot of copy 1, walk_slot of copy 0 differ from cycle 328386

The planted upsets that left the outputs unchanged are listed in the
campaign's plant.txt. They are upsets that the stimulus could not see at the
time, and section 6 measures how common that is.

6 What the stimulus sees
========================

A masked upset shows nothing, so a campaign is only as strong as its
stimulus. The option --observe flips every triplicated bit in all three
copies at the same cycle, which the vote cannot mask, and counts the bits
whose flip changed an output. The results below were measured before the
controller ports were registered, and --observe was not run again since,
so the bit counts of the control and memory campaigns are those of the
earlier RTL.

===============  =======  ===========
Campaign         Bits     Observable
===============  =======  ===========
ctl_regfile      859      186
ctl_sequencer    350      283
ctl_scrub        18       18
mem_ingest       366      91
mem_pass         33       22
mem_drain        18       10
sdram_control    271      135
fft_tmr          23       16
seed_tmr         48       16
sine_tmr         15       0
exponent_tmr     34       7
expander_tmr     70       44
core_pass3_tmr   179      52
===============  =======  ===========

A bit that is not observable at its one sampled time is one whose value does
not matter then: a counter bit that no read follows, a slot record of a free
slot, a scrubber address, whose effect shows only when a RAM holds an error,
or the register file's 480 counter bits, most of which are never read back
after the flip. The vote is checked structurally all the same, because every
copy of every bit must return to the clean value, and the HELD and removal
figures show that it does. Observability sets how much of the output path
the campaign exercises behind the vote, and it is low for the register file
(22 %), the ingest slot table (25 %), the exponent writer (21 %) and the
sine scrubber (0 %).

7 Not covered
=============

The following is not covered by the campaigns.

* State outside the copies. Datapath registers, staging buffers with
  parity, crossing pointers and the take-table word staging are not
  triplicated by design, and section 5 shows that an upset there reaches
  the outputs.
* Reset synchronizers and the reset vote in the unit campaigns, which take
  their resets as inputs. The engine campaign flips them (section 9).
* The top level in the unit campaigns. The engine campaign runs engine_top
  with its voters, links and crossings, in the normal case only.
* Link framer counters and the clock monitor. The specification lists them
  as triplicated, but the RTL of the link units holds no copies or voters,
  so there is nothing to enumerate (section 8).
* SDRAM pin registers and SDRAM contents, which the specification leaves
  unprotected.
* The controller side of the write queue, the read data register and the
  received push strobes. They lie in sdram_core, outside the sdram_control
  unit of its campaign.
* The consumer's own vote of a voted port in the unit campaigns. The
  harness votes the fields as the specification says the receiver does.
  The engine campaign runs the receiver's own RTL.
* Upsets in the same bit at several cycles, and multiple upsets in
  different copies, which the protection does not claim to mask.
* The pass 1 and 2 engine runs with --full only. Its phase units and exponent
  sets are covered in the default run by their own campaigns.
* Only one sampled time per bit in the default run, and two to three sampled
  words per RAM.

8 Findings
==========

No upset in the protected state escaped in the default run on the current
RTL. The following was found on the way.

* The specification (section 9) lists the link framer counters and the
  clock monitor as triplicated. The link units in the RTL (lin_deframe,
  lin_link, lin_monitor, lout_format) contain no copies and no voters.
* The twiddle tables are SECDED only where they are block RAM, from 256
  quarter-wave points up. The smaller ones are logic tables without check
  bits.
* The push strobes and write words of ingest and the pass movers and the
  read credit pulse of the pass and drain read buffers are single registers
  between the control copies and the controller. In the planted run every
  bit of them reached the unit's port unmasked: 67 bits in ingest
  (write_push, write_word), 68 in the pass movers (write_push, write_word,
  read_buffer.credit) and 1 in the drain (read_buffer.credit). A flipped
  push strobe or credit pulse adds or drops a whole word or a visit's room,
  with good parity, so no parity check sees it. A flip of the write word
  breaks its parity, which the controller checks outside the campaign. The
  harness shows the escape at the port only,
  because the injected instance drives nothing, so the effect on the block
  was not simulated.
* With two injected instances in one build, the core smoke testbench stalled
  in pass 3 under Verilator, while each instance alone and the testbench
  alone ran to the end. The two core campaigns are therefore built
  separately. The cause was not found.

9 Engine campaign
=================

9.1 Method
----------

The engine campaign flips the copies of engine_top itself, inside the
top-level testbench of *Chirp-Scaling Engine: Top-Level Testbench*. It
plays the normal case at LOG2N = 6 under Verilator, two blocks back to back
followed by the register reads, and scores every run with the same
scoreboard against the bit-exact model. The receivers' own voters are in
the simulation, so no port is voted by the harness.

A wrapper module (fault_engine_tb) instantiates tb_top unchanged beside the
flip logic, so tb_top carries no hook. Checkpoints are taken by forking the
simulator process. The clean run forks at each flip time, and the child
takes the upset and plays the rest of the case. The child first copies what
the clean run has written to its log, frame and sink files and then appends
to its own copies. A file that is being read at the fork (the take table
during its load) is opened again at the same offset, because parent and
child would otherwise share the offset. At most J − 1 children run at once,
and the clean run waits for a free one.

A child passes when all of the following hold.

* The scoreboard passes the case, every output frame bit-exact.
* All 19 registers read at the end of the case equal those of the clean run.
* The fault and irq pins change at the same times as in the clean run.
* Every flipped bit returns to agreement with the same bit of both peer
  copies.

Removal is polled every 1 ns for 5 µs after the flip, then every 50 ns up to
200 µs, and checked once more when the case ends. A bit that agrees only at
the end is reported as returned after more than 200 µs, and one that never
agrees again ends its batch as STUCK. Two checks guard the harness. The
peers of every flipped bit must agree before the flip, or the names do not
denote copies, and every flipped bit must read back inverted, or the deposit
did not take. Either one fails the batch.

9.2 Targets
-----------

The targets come from the RTL by name, not from a list. Yosys reads
engine_top with read_slang at LOG2N = 6 with TB_HOOKS defined and SYNTHESIS
undefined, the I/O and
clock primitives as black boxes, and writes the flattened netlist after
proc and memory_collect. The runner reads every flop as in section 2.3, and
also keeps the flops with an asynchronous reset and a constant input, which
hold the reset value until the next clock (the stages of rst_fanout). A
register belongs to a copy when its path matches the TMR_COPIES pattern of
the Makefile, or one of the names that the pattern misses: sync0 to sync2 of
rst_domain, stage[0] to stage[2] of rst_fanout and u_wrap_a to u_wrap_c of
phase_hold_copy. Every group must hold exactly one register of each copy,
all of one width, or the run stops as unable to run.

The bits found on main at dcbe771 plus the campaign are listed below, per
instance of engine_top.

====================  =========  ======  ===================================
Instance              Registers  Bits    Copies
====================  =========  ======  ===================================
registers             24         2,577   lane[0] to lane[2]
sequencer             42         1,635   lane[0] to lane[2]
scrub                 3          54      lane[0] to lane[2]
movers                15         1,497   copy[0] to copy[2]
sdram                 21         1,107   copy[0] to copy[2] of sdram_control
pass12                390        1,269   u_copy_a to u_copy_c, u_wrap_a to
                                         u_wrap_c
pass3                 123        600     u_copy_a to u_copy_c
reset synchronizers   18         54      sync0 to sync2, six domains
reset fanouts         75         75      stage[0] to stage[2], 25 fanouts
Total                 711        8,868   2,956 per copy
====================  =========  ======  ===================================

The pattern alone finds 8,700 bits. The other 168 bits are the reset
synchronizers and fanouts and the 39 bits of u_wrap_a to u_wrap_c. The link
units (lin_deframe, lin_link, lin_monitor, lout_format) and the single
registers of sdram_core hold no copies on this tree, so they give no
targets. Copies added to them later are found by the same names.

9.3 Flip times
--------------

The flip times are a committed list in tests/cases, drawn by the runner
from the slot states of a clean run (option --draw with seed 1). Every
stretch of constant slot states longer than 1 µs gets two times, the set-up
over SPI and the final register reads included, and the other times are
spread by length over the stretches in which a block is in flight. The 96
times of the list hit the slot states below.

=========================  =====
Slots 0 and 1              Times
=========================  =====
FREE, FREE                 4
INGEST, FREE               10
PASS1, INGEST              15
PASS2, INGEST              2
PASS2, READY               14
DRAIN, PASS1               18
DRAIN, PASS2               5
FREE, PASS2                8
FREE, DRAIN                20
=========================  =====

Slots 2 and 3 stay FREE in the normal case. Slot 0 is READY for 80 ns only,
so no time falls in it, while slot 1 is READY at 14 times.

9.4 Batches
-----------

The bits of each copy are shuffled with seed 1 and dealt into 32 batches,
one for each third of the times, so batch j of copy k is flipped at time
3j + k of the list. A batch flips all its bits in one copy at once, which
is a harder condition than one bit at a time because the vote still has two
good copies for every bit. A batch that fails is split in two halves at the
same time, again and again, down to the single bits that fail.

Flipping bits of two copies at once is not a single upset. It is used only
to show that the testbench sees an upset that the vote cannot mask. Three
batches are flipped again in their own copy and in the next one, and at
least one of them must fail. In addition 48 bits, drawn with their times,
are flipped in copies 0 and 1 at once, one bit to a run, which estimates how
many bits an upset could reach the outputs from.

9.5 SECDED RAMs
---------------

The SECDED RAMs are found in the netlist as the memories of eight words or
more that are read into the syndrome logic (secded_decode, mem_secded_pipe
and phase_secded_pipe) directly or through up to two registers. Eight are
found at LOG2N = 6. The twiddle tables are logic tables at this size
(section 8), and fft_parity_store carries parity, not SECDED.

Every bit position of every RAM takes one single error, each in a different
word, with up to eight words of each RAM changed in one run. Several single
errors in different words are still correctable one by one. A run of single
errors passes as in section 9.1, except that SECDED_CORRECTED may differ.
Two double errors per RAM are written, one to a run, at random words and
bit pairs. A double error passes when STATUS.FAULT and SECDED_UNCORRECTABLE
are set when the case ends (*Chirp-Scaling Engine: Interface*, sections
3.2 and 3.6). A double error that leaves the outputs unchanged and raises no flag
was not read before the case ended, and it is listed as unread, which tests
nothing.

9.6 Running
-----------

The full campaign is run by the command below, which make fault also runs.
The runner exits with status 1 when a batch fails, when no batch of two
copies changes the outputs, when a double error changes an output unflagged,
and when it cannot run (a missing tool, a failing elaboration or build, a
group without its three copies, a clean run that fails its own case, or a
child that ends without its report).

::

    make fault-engine

The full campaign exits with status 1 on the current RTL, because of the 52
bits of section 9.7 that never return, so make fault fails until they do.

CI runs a drawn subset with make fault-engine-short: four copy batches, one
batch in two copies, one run of single errors and two double errors. From
an empty build folder it took 5 min 55 s with J = 4 on the loaded machine,
most of it in the Verilator build and the clean run, and it passed with 371
bits flipped and masked. The products go to build/fault/engine and
build/fault/engine-short.

9.7 Results
-----------

The full campaign was run once on main at dcbe771 plus the campaign, on the
shared 15-core machine with J = 5 and a load average of 20 to 30. The 177
runs took 55 min. The scoring was then repeated on the stored runs with
--rescore after the removal check was changed to count a bit that agrees
only at the end of the case as late rather than stuck (2 min). Its figures
are given below.

==================================  =========================================
Item                                Result
==================================  =========================================
Bits in copies                      8,868 in 711 registers (2,956 per copy)
Bits flipped, 96 batches            8,868
Masked (outputs, registers, pins)   8,868
Returned to the peers               8,813, of which 182 after more than 20 ns
                                    and 3 after more than 200 µs
Never returned within the case      52
Batches in two copies               3 of 3 changed the outputs
Observable, sampled                 9 of 48 bits
SECDED single errors                319 in 14 runs, all bit-exact
                                    (SECDED_CORRECTED summed to 1,431)
SECDED double errors                16, of which 10 flagged and 6 unread
==================================  =========================================

The 52 bits that never returned are all in the control copies of the three
transforms of pass 1 and 2 (u_position, g_point[k].u_valid and u_phase of
u_azimuth, u_range and u_inverse, in u_core and u_reorder). They were
flipped after 890 µs, in the last lines of pass 2 of the last block or
later, and these registers load only while their transform is enabled, which it is not again
before the case ends. The outputs stayed bit-exact. The same registers
flipped while their transform runs returned within 151.8 µs, and those of
pass 3 within 180.8 µs. This is the enable-gated removal of section 3 and
misses the one cycle of the specification.

Among the registers that are voted every cycle, the longest times were 57 ns
for the counters of the register file (its ring), 45 ns for the sequencer
state, 35 ns for the SDRAM command state and the mover states, and 33 ns
for a stage of a reset fanout. Removal is measured per batch, so a bit's
time includes the effect of the other bits of its copy that were flipped
with it, such as a reset fanout stage that resets its whole copy for a
cycle. These times are therefore upper bounds for a single upset, and the
clock of each register is not taken into account, so a register on the
125 MHz clock that takes two cycles is not singled out.

The observable bits were a read-valid field of the SDRAM control, state
bits of the SDRAM control, enable copies of pass 1, 2 and 3, two reset
synchronizer stages and the irq copy of the register file. Nine of 48 is
19 % (a 95 % interval of about 10 % to 32 %), so about 560 of the 2,956
bits per copy reach the outputs of this case when the vote is defeated.
The rest are not seen by this stimulus at their drawn time.

Six double errors were not read before the case ended: three in the phase
tables of 2,048 words, one in the seed table and two in the expander state.
The scrubber visits one word every 64 cycles, so a sweep of a 2,048-word
table takes 1.46 ms, longer than the rest of the case. No double error
changed an output without the flags.
