.. ===========================================================================
.. murphi.rst : protocol models of slot hand-off and SDRAM scheduling
.. ===========================================================================

=========================================
Chirp-Scaling Engine: Protocol Models
=========================================

Two protocols of the engine are model-checked in Murphi before their RTL is
relied on. The slot model follows the messages that pass frame slots between
ingest, the block sequencer, the pass engine, the drain and the SDRAM write
completion, with every clock domain reset alone. The scheduler model follows
the SDRAM command scheduler cycle by cycle, with its bank table, timers,
arbiter and refresh. The scheduler model uses the smallest sizes at which
requests collide, and the slot model is cut to two slots (section 1.6). Both
are checked with rumur (Debian package rumur, version
2025.02.02), whose generated C is compiled with -O2 -mcx16.

The models run outside CI. The targets of murphi/Makefile are listed below.

=====================  =========================================================
Target                 Content
=====================  =========================================================
make model             both models, fails on any error, deadlock, cover not
                       reached, time-out (900 s) or a missing rumur
make slots             the slot model alone, SLOTS_FAULT selects a variant
make sched             the scheduler model alone, SCHED_FAULT selects a variant
make faults            every broken variant, fails unless each one is caught
=====================  =========================================================

Each model holds a constant FAULT. Zero is the design, and every other value
breaks one rule, so that the checker can be seen to fail. The Makefile writes
the chosen value into a copy of the model under build/murphi. THREADS sets
the threads of a design run (0, the default, takes every hardware thread),
and the broken variants run on one thread. The results of the design runs
are given below, measured with THREADS=3 on a machine shared with other
jobs, on the tree of main at dcbe771 with the reconciled slot model.

==============  ==========  ==============  ============
Model           States      Rules fired     Time
==============  ==========  ==============  ============
slots.m         1,644,530   13,868,773      45 s
sdram_sched.m   399,788     5,430,392       31 s
==============  ==========  ==============  ============

1 Slot hand-off model
=====================

1.1 Agents and channels
-----------------------

The model follows the message set of *Chirp-Scaling Engine: Control Plane*,
section 5, between ingest and the sdram-side walks on one side and the block
sequencer, the pass engine and the drain on the other, with every clock
domain reset alone. The pass engine and the drain share the core domain with
the sequencer, so the sequencer starts them and reads their done flags as
registers, the way the RTL does within one clock. The agents are listed
below.

==================  ==========  ========================================================
Agent               Domain      State
==================  ==========  ========================================================
ingest              sdram       free slots, open slot, lines placed, settings capture,
                                permission from the last SETTINGS, restart state
walks               sdram       pass walk (slot, pass) and drain reader (slot)
write completion    sdram       ingest and pass write queues, served ingest first
block sequencer     core        slot table with records, exponent sets, block order,
                                TABLE_VALID, ENABLE, restart state
pass engine         core        slot, pass, read and write sets, line count
drain               core        slot, set, settings copy, line count, sinking
output stage        link_out    one line in the reorder buffer
register file       ctrl        block setting register, load state
==================  ==========  ========================================================

Messages between domains travel on the channels below. A message that the
receiving state does not expect is an error of the model.

================  ==============  =====  =====================================================
Channel           Crossing        Depth  Messages
================  ==============  =====  =====================================================
to_core           sdram to core   2      SLOT_OPEN (with the settings copy), SLOT_CLOSE,
                                         WRITES_DONE, DRAIN_DONE, RESET_SEEN
to_sdram          core to sdram   2      START_PASS, START_DRAIN, SLOT_FREE, RESET_SEEN,
                                         SETTINGS (the permission to open slots)
pass_wr           core to sdram   2      pass line writes, then the pass end marker
ingest_wr         within sdram    2      ingest line writes, then the close marker
out_q             core to         1      one output line with its block's settings
                  link_out
================  ==============  =====  =====================================================

A depth of 2 lets both sides announce a restart at once. With a depth of 1,
each side's answer would wait for the other's announcement to leave, which
the RTL queues of 8 words never do.

1.2 Environment
---------------

The environment acts through the events below, in any order and at any time,
until it falls quiet for the deadlock check (section 1.3).

=============================  ===============================================================
Event                          Abstraction
=============================  ===============================================================
frame of the open block        a whole frame with a good CRC and line number l, placed once
frame of a new block           another take or block number, closes the open slot and opens
                               the next, or waits when no slot is free or SETTINGS withholds
                               the permission
timeout                        any time a slot is open, the counts of line periods are not
                               modelled
block setting written          the register takes any value
table load                     TABLE_BEGIN while every slot is FREE in the sequencer's
                               table, any number of words, then TABLE_COMMIT
link_in reset                  the input crossing is reset, ingest keeps its slot
sdram, core, link_out, ctrl    the domain's state is cleared and its crossings are held
reset                          until the far side has emptied its half
=============================  ===============================================================

1.3 Properties
--------------

The properties below are checked on every reachable state or on every step
that they concern.

==================================================  =============================================
Property                                            Check
==================================================  =============================================
a slot has exactly one owner                        invariant over ingest, SLOT_FREE in flight,
                                                    the pass engine and the drain
the sequencer's table agrees with the holders       invariant while both sides run
no pass reads a slot before every write of the      at every read, no write of an earlier pass
previous pass completed                             is queued for the slot
the sdram side is told only about slots it does     at every START_PASS, START_DRAIN and
not hold                                            SLOT_FREE
no exponent set is overwritten while a reader       at every set write, no drain or waiting
needs it                                            block holds the set
pass 2 never waits for an exponent set              invariant
a block's settings do not change from open to       the settings used for every output line
its last output                                     equal those captured at open
blocks leave in order                               pass 1 and drain start only on the oldest
                                                    block, a slot is released only as the
                                                    oldest block
no output of a block after it was abandoned         an output line marked at the abandonment
                                                    must not leave
no block opened while the table was not valid is    at every pass 1 start
processed
no table load runs while a pass or the drain runs   invariant, and at every table word
no deadlock                                         after the environment falls quiet, every
                                                    state reaches idle with every slot free at
                                                    ingest and both sides running, checked as
                                                    stuck states
==================================================  =============================================

Eight covers must be reached as well, among them every slot holding a block,
an output line still in the reorder buffer while its slot is open again, a
link_out reset during the drain and a slot opened during a table load.

1.4 Decisions
-------------

The writer of the model had to decide the rules below. The RTL follows them.

1. Every slot is free at both sides after a restart. Ingest opens a free slot
   on its own and tells the sequencer with SLOT_OPEN, so a frame opens a slot
   without a round trip. The sequencer returns a slot with SLOT_FREE when it
   takes DRAIN_DONE, or at the close of a rejected block.
2. Ingest closes a slot by queueing a close marker behind its last line
   write. The write completion turns the marker into SLOT_CLOSE once every
   write before it has completed, so the slot is READY only with its data in
   SDRAM. A pass ends the same way with WRITES_DONE, and the sequencer starts
   the next pass or the drain only after both the engine's done and this
   write fence.
3. DRAIN_DONE follows the drain's last read, and the sequencer frees the slot
   then. The output line still waits in the reorder buffer, so every line
   carries the block's output shift, take and block number with it. The
   output stage never reads them from the slot record or the register file.
4. Pass 1 takes a free exponent set X, pass 2 reads X and takes a free set Y,
   X is freed at the end of pass 2, and Y with the drain's last read. A
   block waiting for the drain counts in the pass stage, so the next pass 1
   waits for the drain to start, and pass 2 always finds a free set.
5. A table load needs every slot FREE in the sequencer's table. TABLE_BEGIN
   clears TABLE_VALID, and the next SETTINGS withdraws the permission to open
   slots. A slot whose SLOT_OPEN arrives while TABLE_VALID is clear is not
   processed. It is freed at its close and reported lost.
6. A side that leaves its own reset sends RESET_SEEN with the flag clear and
   waits for the answer. A side that sees the far side's reset abandons
   every block and answers the far side's RESET_SEEN. Ingest opens no slot
   before a SETTINGS after a restart.
7. A reset of sdram or core abandons every block. The core's abandonment also
   resets the core to link_out crossing, so that a line of an abandoned block
   waiting in the reorder buffer is dropped.
8. A drain cut by a link_out reset keeps reading its slot and drops the
   lines, so that the sdram side still sends DRAIN_DONE and the slot returns.

1.5 Findings
------------

The runs found the points below.

=====================================================  =================================================
Finding                                                Consequence
=====================================================  =================================================
A slot released at DRAIN_DONE can be opened again      Rule 3. An output stage that reads S from the
while its last line waits in the reorder buffer.       slot record or from the register emits the
                                                       last lines with another block's settings.
The last pass 2 writes can still be queued when pass   Rule 2 covers the drain as well as pass 2.
2 reports done, and the drain would read the slot
before them.
An sdram reset reaches link_out only through core.     Rule 7.
A first version let pass 1 start while a block         Rule 4. The RTL counts WAIT in the pass stage,
waited for the drain. The drain could then start on    and the model now does too.
the younger block.
A SLOT_OPEN sent before TABLE_BEGIN is taken by the    The sequencer's check of every slot FREE does
sequencer after it. If the whole load and its commit   not see a SLOT_OPEN in flight. A load takes
came first, the block would be processed on the new    about 0.3 s and a SLOT_OPEN is taken within
table although it opened under the old one.            microseconds, so the model guards the commit
                                                       with this timing and the RTL relies on it.
=====================================================  =================================================

1.6 Sizes and what the model leaves out
---------------------------------------

The model runs two slots, three exponent sets and two lines per block. A
setting is a symmetric two-valued datum, and only one block at a time carries
a defined copy of it, which the others leave undefined, because the protocol
never branches on its value. Slots, sets and setting values are scalarsets.
Idle fields are undefined. Three slots with two lines ran past five minutes
on three threads (more than 8.4 million states without an end), so the model
was cut to two slots. Three slots with one line ended in 53 s with 1,930,202
states and no error, but one line per block cannot hold a slot open, so three
covers were unreachable there. Two slots leave out the collisions of a third
and fourth block, such as four blocks in flight and a pass 1 waiting behind
a block in ingest and one in the drain.

The model leaves out the following.

* Line data, line exponents and the flags and counters of a block (partial,
  link loss, lost). Lines missing from a partial block are not zero-filled.
* The (take, block) comparison of frames. A frame is of the open block, of a
  new block, or of a closed block, and the last kind is dropped without effect.
* The pairing of lines in staging. A line is placed as a whole.
* The counts of the timeout (N line periods and 16 idle periods).
* The choice of the lowest free slot and the lowest free set. Any free one is
  taken.
* The path of the settings values through SETTINGS. Ingest captures the
  register when it opens a slot. SETTINGS carries the permission only.
* The registered abandon and its two cycles to core_glue, the take-table
  words and their back-pressure, and the refusals of the register file.
* The two-flop delay of a crossing reset. Transfers stop on both sides at
  once, and each side empties its half at its own later step.
* SECDED, scrubbing and triplication.

2 SDRAM scheduler model
=======================

2.1 Scheduler
-------------

The scheduler holds a current visit, which streams its columns, and a next
visit chosen by the arbiter. A row visit opens one row, streams its words at
one column a clock and closes the row with auto precharge on its last column.
The next visit's row is opened while the current one streams, which takes one
command slot, so a visit costs one clock more than its words. The arbiter
serves ingest, then the drain, then the passes. Ingest only writes, the drain
only reads, and a pass visit reads or writes.

The bank table keeps per bank an open flag and the clocks left before the
next ACTIVE, and per bank and globally the clocks left before a column
command, an ACTIVE of another bank, a WRITE after a READ and any command after
a REFRESH or LOAD MODE. A separate device check keeps the clocks elapsed since
every command, as the devices see them, and judges each command against its
bank state.

While a refresh is due no row is opened. The rows in use finish their visits,
and the REFRESH goes out once every bank is idle. Every second refresh is
followed by a LOAD MODE.

2.2 Timing figures
------------------

The figures below are assumed for a 512 Mbit x16 SDR SDRAM at 125 MHz and
CAS latency 3, rounded up to whole 8 ns clocks.

=====================  ============================  ======
Figure                 Assumed device value          Clocks
=====================  ============================  ======
tRCD                   15 ns                         2
tRP                    15 ns                         2
tRAS                   42 ns                         6
tRC                    60 ns                         8
tRRD                   12 ns                         2
tWR                    2 clocks                      2
tRFC                   60 to 70 ns, 66 ns taken      9
tMRD                   2 clocks                      2
READ to WRITE          CL + 2                        5
refresh                8,192 in 64 ms                976
=====================  ============================  ======

The timers are kept at these values. The sizes are scaled down as listed
below.

=========================  ==============  ============  ============================================
Item                       Engine          Model         Reason
=========================  ==============  ============  ============================================
words per row visit        32              4             the visit shorter than tRC and tRAS makes
                                                         both timers bind
mode reload                every 1,024     every 2       the reload follows every second refresh
refresh arrival            every 976       at most once  one visit lasts far less than 976 clocks
                           clocks          per visit
ingest and drain rate      about one       at most one   a heavier load on the passes
                           visit in seven  visit in
                                           three each
bank of a visit            tile order      any bank      covers every tile order and client mix
=========================  ==============  ============  ============================================

2.3 Properties and bounds
-------------------------

Every command is checked against its bank state and the timers of section
2.2, every column command against the row its client opened, and the words of
each client against their order. The bounds below are checked in the model,
and each is tight, because the model fails with the bound one lower. W is the
number of words of a row visit.

======================================  =============  ==============================================  ===============
Bound                                   Model (W = 4)  Derivation                                      W = 32
======================================  =============  ==============================================  ===============
visit, becoming current to last column  21 clocks      tWR + tRP + tRFC + tMRD + tRCD + W               49 clocks
request of a refresh to REFRESH         15 clocks      (W − 1) + READ to WRITE + (W − 1) + tWR + tRP    71 clocks
visits of other clients while ingest    0              priority
waits
visits of other clients while the       1              one ingest visit
drain waits
visits of other clients while a pass    2              one ingest and one drain visit at their rates
waits
======================================  =============  ==============================================  ===============

The worst visit follows a write visit to its own bank, and a refresh and a
mode load fall between them. The worst refresh request arrives as a read
visit starts and a write visit waits opened behind it. An ingest visit
therefore ends within three visit bounds of its request, 147 clocks or
1.2 µs at W = 32, and every refresh follows its request within 0.57 µs, far
inside the eight postponed refreshes that the devices allow. Bounded waits
and bounded visits leave no deadlock.

2.4 Decisions and findings
--------------------------

The points below were decided or found while the model was written.

1. The last column of a visit carries auto precharge. An explicit PRECHARGE
   would take a second command slot per visit, because the columns fill
   every other slot.
2. The next row is opened in a stolen slot as soon as its bank is free and
   tRRD has passed. Waiting for the end of the stream would cost tRCD instead
   of one clock.
3. The passes have no bound of their own. They are served only because ingest
   and the drain are limited by their rates. An ingest or drain client that
   requests without pause would hold the passes off indefinitely.
4. A refresh request that may arrive at any clock can hold a waiting visit
   for ever when the requests follow each other within tRFC. The refresh
   interval rules this out, and the model arms a new request only after a
   visit has ended.

2.5 What the model leaves out
-----------------------------

The model leaves out write data that is late inside a visit and the forced
PRECHARGE ALL that such a stall requires before a refresh, the read data
path after the command, power-up, a reset, flushes of client ports, and
upsets of the command state.

3 Counterexamples and testbench cases
=====================================

Each broken variant and its counterexample, found on one thread as the
shortest trace, is listed below with the test that covers the rule in the
RTL. The variants s1 to s8 are the FAULT values of slots.m, and d1 to d4
those of sdram_sched.m. ``make -C murphi faults``
caught all twelve on the tree of main at dcbe771 with these changes.

=====  ==============================  ==========================================  ==============================
FAULT  Broken rule                     Counterexample                              Test
=====  ==============================  ==========================================  ==============================
s1     the sequencer starts the next   one block through pass 1, START_PASS of     unit-ctl smoke test: pass 2
       step on the engine's done       pass 2 meets the walk of pass 1 whose       waits for WRITES_DONE, the
       alone                           writes are still queued (25 steps)          drain for the pass 2 engine
s2     core restarts before the        core reset, the core's crossing half is     unit-ctl restarts; tb_top
       sdram side acknowledges         up while the sdram side still runs, which   reset_core
                                       takes a message in its restart (7 steps)
s3     the drain's set is freed when   block k drains set Y, pass 1 of block       tb_top strong_target (blocks
       the drain starts                k+1 takes Y and writes it (45 steps)        of unequal exponents), the
                                                                                   closest case
s4     the output stage applies the    block opened with one setting, register     tb_top settings_change_in_drain
       live register                   written while its line waits, line leaves
                                       with the new value (41 steps)
s5     core abandons without           sdram reset while a line waits in the       tb_top reset_sdram, no whole
       resetting the output crossing   reorder buffer, the line leaves after the   frame of the block after the
                                       abandonment (42 steps)                      reset
s6     a slot opened while the table   SLOT_OPEN in flight when TABLE_BEGIN is     unit-ctl core test, slot
       is not valid is processed       taken, the block is closed and starts       opened after TABLE_BEGIN freed
                                       pass 1 (19 steps)                           and lost, no START_PASS
s7     a drain cut by a link_out       link_out reset during the drain, no         tb_top reset_link_out
       reset stops reading             DRAIN_DONE, the slot never returns
                                       (deadlock, 41 steps)
s8     the output stage reads the      DRAIN_DONE frees the slot and its record,   no case reopens the slot of a
       sequencer's slot record         and the waiting line finds no settings      waiting line,
                                       (43 steps)                                  settings_change_in_drain is
                                                                                   the closest
d1     the next row is opened without  one pass read visit streams, the next       unit-sdram, the device model
       the tRRD and tRFC checks        visit's ACTIVE follows one clock after its  of sim/sdram stops at a tRRD
                                       own (3 steps)                               or tRFC violation
d2     refresh waits until no visit    refresh requested as a visit starts,        unit-sdram, longest refresh
       is pending                      passes keep requesting, the REFRESH is      gap checked under load
                                       later than 15 clocks (18 steps)
d3     no READ to WRITE turnaround     read visit then write visit of the passes,  unit-sdram, the device model
                                       WRITE one clock after the last READ         stops on a WRITE while read
                                       (10 steps)                                  data is still due
d4     the passes win the arbiter      ingest and a pass request in one clock,     none, the arbiter order is not
                                       the pass is chosen (3 steps)                checked in a testbench
=====  ==============================  ==========================================  ==============================
