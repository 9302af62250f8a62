.. ===========================================================================
.. control.rst : SPI port, registers, block sequencer and scrub walks
.. ===========================================================================

=====================================
Chirp-Scaling Engine: Control Plane
=====================================

The control plane holds the SPI register port and the register file in the
50 MHz ctrl domain, the block sequencer in the 90 MHz core domain, and one
scrub walk in each domain that owns SECDED RAM. The domains exchange
32-bit messages through small dual-clock FIFOs. Every piece of control state
is triplicated. Each copy is a module of its own kept through synthesis,
takes its reset from its own synchronizer (rst_copy of rst_domain), and
computes its next state from the vote of the three copies. Outputs are voted
again at their consumer, and the pins take the vote without a register after
it. Every output of a sequencer copy leaves a register of that copy, so no
path runs from one unit through the sequencer's decision into another unit
in one cycle (section 6.7). The register map and the SPI frame are those of *Chirp-Scaling Engine:
Interface*, sections 2 and 3.

1 Units
=======

The modules are listed below. Those marked as copies are instantiated three
times.

==================  ======  =====================================================
Module              Clock   Content
==================  ======  =====================================================
ctl_regfile         ctrl    three lanes of SPI port and register file, voters
ctl_spi             ctrl    SPI frame engine, copy
ctl_regfile_copy    ctrl    registers, counters, interrupts, window, copy
ctl_sequencer       core    three sequencer copies, voters, table word staging
ctl_sequencer_copy  core    slot table, exponent sets, pass and drain control,
                            input and output registers, copy
ctl_scrub           any     three scrub walks, voters, one request per RAM
ctl_scrub_copy      any     scrub timer and address, copy
ctl_msg_fifo        two     32-bit message FIFO of depth 8 with parity and
                            whole-crossing reset, triplicated flags
cdc_fifo            two     gray-pointer FIFO, triplicated pointers and
                            synchronizers
cdc_crossing_reset  one     whole-crossing reset handshake, triplicated
cdc_copy            any     register of one copy with its vote of the peers
==================  ======  =====================================================

2 Triplication
==============

2.1 Voted state
---------------

A copy exports its state vector and receives those of its two peers. The
vote is bitwise two of three, and the next state of the copy is computed from
the vote alone, so a single upset is removed at the next clock edge. A copy
whose reset synchronizer is upset starts from its reset value and is
restored by the other two at the first edge after its reset ends.

2.2 Rings
---------

Words that change rarely circulate in shift registers instead of being voted
every cycle. Each ring moves one entry per cycle, its head is voted from the
three copies and rewritten, and the words are read and changed at the head
only. An upset in a word away from the head is never read and is replaced
when the word next passes the head. The rings are listed below.

=================  ===========================================  =======  ==============
Ring               Words                                        Entries  Turn (cycles)
=================  ===========================================  =======  ==============
Counters           the 15 counters of section 4.2               15       15
Registers          OUTPUT_SHIFT, TAKE_EXPECTED, LINE_PERIOD,    7        7
                   TABLE_ADDRESS, TABLE_DATA_LOW,
                   TABLE_DATA_HIGH, LAST_BLOCK
Records            slot records 0 to 3, core settings           5        5
=================  ===========================================  =======  ==============

2.3 State outside the copies
----------------------------

Some state is single and protected otherwise, as the following table shows.

=============================  ==============================================================
State                          Protection
=============================  ==============================================================
Message words in the FIFOs     one parity bit per word, a word with a parity error is
                               taken, dropped and counted as a sequence error
Message FIFO head word         parity taken when the word is loaded into the head, so
                               an upset of the head register afterwards is not seen.
                               The movers read a head word per copy instead, and their
                               vote masks an upset of one.
Take-table word staging        parity per held part, a word whose staging fails is
                               refused and counted
Take-table word in core_glue   three copies, voted, the flags rewritten from their vote
                               and the word by each load, except the one-cycle register
                               behind table_write
Pin synchronizers              one per copy, voted after the crossing
=============================  ==============================================================

The staging registers hold the parts of a table word only while its four
messages arrive, at most 50 core cycles.

2.4 Message FIFOs and crossings
-------------------------------

The pointers of every message FIFO and of the cdc_fifo under it, the flags
of the FIFO (write_ready, write_held, the ready, valid and word of an input
stage, and the head's valid, held and parity error) and the request, acknowledge and peer-reset registers of both sides of
each whole-crossing reset are held in three cdc_copy modules. Each copy votes
its register with those of its peers and forms its next value from its own
vote, so a single upset is removed at the next edge of its clock, and the
vote of copy 0 goes to the users. The synchronizers are triplicated as well.
Copy k of one side synchronizes the gray pointer of copy k of the other side,
and the synchronized pointers are voted after the second stage, so no logic
sits in front of a pointer synchronizer. The gray pointers are cdc_copy
modules of their own without reset. Each loads the gray code of the binary
successor that its copy forms, is held while its side holds and is cleared
once the other side's request or acknowledge is seen, so a reset of one side
never shows the other side a clear of several bits. The binary pointers,
which address the storage, take no reset either. The hold, which the reset
raises at once, clears them at the next edge, so a reset asserted just before
an edge can move a gray pointer only to its step and not to a clear. The
three synchronizers of a
crossing-reset side sample the voted request and acknowledge of the other
side. A vote cannot glitch there, because its three copies load the same
value at one edge.

Each queue takes the three reset copies of both of its sides, and copy k of
every flag, pointer and crossing-reset register takes reset k, so that no
reset net has to reach the copy regions of all three. On the sdram and core
sides the three resets pass through a local stage per copy inside the queue
(rst_fanout), which releases them in the cycle of the other units of the
domain. The ctrl sides take the synchronizer copies directly, as the register
file does. The head data register is the one single register of a queue, and
it takes the vote of the three. The head also keeps a word register per copy,
reset by that copy's reset, which is loaded with the word and cleared while
the head is empty. Only the core to sdram queue uses them (section 5.1). A
single upset of a stage resets one copy for a cycle, which its peers restore.

cdc_crossing_reset is also used by the movers' buffers, the input staging and
the output buffer, which gain the same protection. The hold is a register
in each copy of the handshake, loaded a cycle after the requests and
acknowledges that form it and set at once by the reset, so the units behind
a crossing start at the vote of three registers and not at the votes of the
handshake. Each side therefore empties a cycle after a peer request is seen
and restarts a cycle after the handshake ends. The vote adds a LUT level to
hold and to the flags seen by the sequencer and the register file. The
sequencer therefore registers the held and peer-reset flags of its queues in
each copy (section 6.7), so their routes from the FIFOs end at a register.
The synchronizer stages inside each cdc_copy are a register of their own and
carry the async_reg attribute, as in cdc_sync.

The take-table word that core_glue holds for the seed table lives up to 16
cycles, and an upset of it or of table_ready would lose, repeat or corrupt a
word. Its flags (table_ready, the registered table_write and the write to
the seed table) are therefore held in three cdc_copy modules, and the vote
of copy 0 drives the seed table and the sequencer. The word itself is held
in three registers that load only when their own copy of the flags starts
a write, and it is voted at the seed table. An upset word copy is outvoted
until the next load rewrites all three, which keeps the word free of
feedback multiplexers. The register behind table_write lives for one cycle
and has one copy.

3 SPI port
==========

3.1 Sampling
------------

Each copy synchronizes spi_sck, spi_cs_n and spi_mosi through two flops of its
own and detects the edges of spi_sck against the voted previous level. A copy
that sees an edge one cycle early repeats the same step one cycle later from
the voted state, so the copies agree within one cycle. spi_miso is the vote
of the three copies' output flops. The timing that results is given below
for the 20 ns ctrl cycle.

=================================================  ============  =====================
Quantity                                           Design        Interface limit
=================================================  ============  =====================
spi_sck high or low time needed                    60 ns         ≥ 160 ns
spi_miso change after spi_sck falls                ≤ 70 ns       ≤ 100 ns
spi_sck frequency                                  ≤ 6.25 MHz    ≤ 2.5 MHz
=================================================  ============  =====================

The miso delay is two synchronizer stages, one output flop, the vote and the
pad, three ctrl cycles and about 10 ns. A clock of 10 MHz leaves 50 ns between
the falling edge and the sampling edge, less than the miso delay, so the port
cannot run at 10 MHz.

3.2 Transactions
----------------

The port counts no bit while ctrl is in reset. Its armed flag leaves reset
clear and its chip-select synchronizer leaves reset low, so the flag is set
only when the copies sample spi_cs_n high after the reset. A transaction
whose spi_cs_n fell before the first ctrl edge after the reset is therefore
ignored until spi_cs_n rises. It writes nothing, requests no read and
leaves spi_miso low (*Chirp-Scaling Engine: Interface*, section 5.1).

A write is handed to the register file after the rising edge of bit 55 and
takes effect within 7 ctrl cycles, while its register passes the head of
its ring. A read is requested after bit 23 and takes its value in one cycle
within 20 ctrl cycles, 0.4 µs, against the 3.2 µs of the turnaround byte at
2.5 MHz. Only address bits 6 to 0 are kept, with a flag for any higher
address, so an address of 0x0080 or above is unknown.

4 Register file
===============

4.1 Ports
---------

The ports of ctl_regfile are listed below. The message ports connect to
ctl_msg_fifo instances.

===================  ===  =====  =============================================================
Port                 Dir  Width  Function
===================  ===  =====  =============================================================
clk                  in   1      ctrl clock
rst_copy             in   3      reset of each copy
spi_*                i/o  4      SPI pins, spi_miso voted
irq, fault           out  1      voted, no register after the vote
count_select         out  4      counter that reaches the head of the ring in the next cycle
count_delta          in   8      registered events of the counter selected one cycle earlier
link_loss_event      in   1      one-cycle pulse per loss of the digitizer clock
link_clock_present   in   1      STATUS.LINK_CLOCK
clock_loss_timeout   out  8      CLOCK_LOSS_TIMEOUT, voted
core_*               i/o  bus    messages to the core (valid, data, ready, held, peer reset)
status_*             i/o  bus    messages from the core (valid, data, parity error, take,
                                 peer reset)
===================  ===  =====  =============================================================

4.2 Counters
------------

The counters of the interface, section 3.6, occupy ring entries 0 to 13 in
address order. Entry 14 holds SEQUENCE_ERRORS at 0x004E, which counts messages
that their receiver did not expect. A counter is voted as it passes the head,
cleared if a CLEAR sweep is running, increased by count_delta and by its own
pending events, and saturated at 2^32 − 1. Events from another domain arrive
through count_delta. count_select names the counter one cycle before it
reaches the head. The source takes the events of that counter that it has not
yet handed over in that cycle and presents them on count_delta from a register
in the next, when the counter is at the head, so the round trip holds a
register at each end. The register file and top_counters leave reset on the
same edge and count_delta is zero in the first cycle, so no event is added to
the wrong counter. In its own domain each source registers its events before
its saturating sums and takes a handed-over share off the sums one cycle after
the share leaves, so neither the event sources nor the compare that sizes the
share are in series with the adders. The link_in source finds the CRC and
dropped-frame events as changes of the link's gray counts against a copy of
their last words. That copy, like the counts, is cleared only by the board
reset, so no change is found when a link_in reset ends. Events of the register file itself
(blocks done and lost, link losses, refusals, sequence errors) wait in pending
sums of 4 bits. Messages arrive at most every second cycle, so a sum holds at
most 12 between two visits. A REFUSED or ERROR message from the core waits
until its counter passes the head and adds its count there. CLEAR starts a
sweep of 15 cycles that clears each counter as it passes. An event in the same
cycle as the clear is kept.

4.3 Window and refusals
-----------------------

A window write is accepted while the engine is idle as seen in the STATUS
mirror, the core side is out of reset and no earlier table message is still
going out. Otherwise it is refused, counted in REFUSED_WRITES, raises
INT_STATUS.REFUSED and spoils the load, so a later commit is refused. A
commit is sent to the core only if the load is clean and TABLE_ADDRESS equals
2,601 + N. The core applies the same rules again (section 6.6), and its
refusals come back as REFUSED messages.

4.4 Interrupts
--------------

INT_STATUS bit 7 (SEQUENCE) is set with every count of SEQUENCE_ERRORS.
INT_STATUS.IDLE is set when the STATUS mirror turns to all slots FREE after
having shown a slot owned. FAULT is set when the SECDED_UNCORRECTABLE counter
takes a nonzero count_delta.

5 Messages
==========

5.1 Message FIFO
----------------

ctl_msg_fifo carries a 32-bit word and its parity through cdc_fifo, eight
words deep, with gray pointers and the whole-crossing reset of that FIFO,
triplicated as section 2.4 describes. Each copy of the pointers forms its own
full or empty flag and its own write or fetch from its own votes, and copy 0's
write and fetch drive the storage, so no accept decision is shared by the
three copies. The read side shows its head word with a valid flag, and
read_take removes it. The queue also shows each copy's head flags unvoted with
that copy's word (head_valid, head_parity_error, head_data). Copy k of each
mover reads copy k, and the take and the parity error count use the vote. The
write side's ready and both held flags leave the vote of their three
registers. Ready falls for the cycle after every write, so a writer sends one
word every second cycle at most. The sequencer's writes leave a register and
it sees the queue's ready through a register of its own, so it sends one word
every fourth cycle at most on each queue (section 6.7). Each direction and
domain pair has its own FIFO: ctrl to core, core to ctrl, core to sdram and
sdram to core.

The writers of the core to sdram and sdram to core queues (the sequencer
and the movers) sit far from the FIFO, so these two queues take the word
into an input stage beside the FIFO (INPUT_STAGE). The stage's ready,
valid and word are triplicated like the other flags, and the FIFO's
storage is written from the vote of copy 0, so the stage adds no single
register after the sequencer's vote. Its ready is low while a word
waits in the stage or the crossing is held, and write_held is the FIFO's
own flag, so ready and held still move in the same cycle. Neither the
writer's valid nor the ready passes through logic at the far end, and the
FIFO's pointers see only the stage. The stage hands its word to the FIFO
in the cycle after the write if the FIFO is ready, so the word reaches the
read side one write-clock cycle later than without a stage. Ready rises in
the cycle after that, so the writer still sends one word every second
cycle. A word waiting in the stage is dropped when the crossing becomes
held, as the words inside the FIFO are. The parity bit is formed from the
voted word after the stage.

5.2 Between ctrl and core
-------------------------

A message is {type[31:28], slot[27:26], payload[25:0]}, and the slot field is
zero between ctrl and core. Multi-word messages use type 15 (CONT) for the
words that follow, and these follow directly. The words from ctrl to the core
are listed below.

=====  ============  ==============================  =====================================
Type   Name          Payload                         Words that follow
=====  ============  ==============================  =====================================
1      TABLE_BEGIN   TABLE_ADDRESS in [12:0]         none
2      TABLE_WORD    word address in [12:0]          bits 47:32, 31:16, 15:0 of the word,
                                                     each in [15:0]
3      TABLE_COMMIT  TABLE_ADDRESS in [12:0]         none
4      SETTINGS      TAKE_EXPECTED in [15:0],        OUTPUT_SHIFT in [4:0], LINE_PERIOD
                     ENABLE in [16]                  in [15:0]
=====  ============  ==============================  =====================================

The register file sends SETTINGS after its reset, after a write of CONTROL or
of a block setting, and after a reset of the core side. The words from the
core to ctrl are listed below.

=====  ============  ================================================================
Type   Name          Payload
=====  ============  ================================================================
1      STATUS        slot states in [11:0] (slot s in [3s+2:3s]), TABLE_VALID in [12]
2      BLOCK_END     block in [15:0], block flags in [21:16], lost in [22]
3      REFUSED       refusals in [1:0]
4      ERROR         unexpected messages in [1:0]
=====  ============  ================================================================

5.3 Between sdram and core
--------------------------

The sequencer follows the message list of the sdram and core crossing with
the payloads given below. The list adds the fields that keep one settings
snapshot per slot.

================  =========  ======================================================
Message           Direction  Payload
================  =========  ======================================================
SLOT_OPEN (1)     to core    take in [15:0], the OUTPUT_SHIFT of the snapshot that
                             opened the slot in [20:16], then CONT with the block
                             in [15:0] as the next word
SLOT_CLOSE (2)    to core    flags in [3:0], lines placed in [25:13]
WRITES_DONE (3)   to core    pass in [1:0]
DRAIN_DONE (4)    to core    none
RESET_SEEN (5)    to core    [0] clear after a reset of the sdram side, set as the
                             answer to the core's own
START_PASS (1)    to sdram   pass in [1:0]
START_DRAIN (2)   to sdram   none
SLOT_FREE (3)     to sdram   none
RESET_SEEN (4)    to sdram   [0] as above
SETTINGS (5)      to sdram   LINE_PERIOD in [15:0], OUTPUT_SHIFT in [20:16], ENABLE
                             and TABLE_VALID in [21], then CONT with TAKE_EXPECTED
                             in [15:0] as the next word
================  =========  ======================================================

The settings reach the sdram side as one snapshot, because the sequencer
sends neither SETTINGS word while new settings are arriving from ctrl. Ingest
captures the snapshot when it opens a slot and returns its OUTPUT_SHIFT in
SLOT_OPEN, so the slot record holds the values of one snapshot.

5.4 Restart of the sdram crossing
---------------------------------

A side that leaves its own reset sends RESET_SEEN with bit 0 clear as soon as
the crossing is up, and waits for RESET_SEEN with bit 0 set. A side that
receives RESET_SEEN with bit 0 clear abandons every block in flight and
answers with bit 0 set. The sequencer answers, or counts an unexpected
message, no earlier than the second cycle after its abandon scan ends, so
core_glue and the engines have dropped every report of the abandoned blocks
before the sequencer runs again (section 6.7). The sequencer also abandons when its crossing is held
by a reset of the far side. After a restart it sends SETTINGS. Ingest opens
no slot before it has received SETTINGS after a restart. Any other message
during the restart is a sequence error.

6 Block sequencer
=================

6.1 Slot table
--------------

The sequencer holds the state of each of the four slots (section 4.2 of
*Chirp-Scaling Engine: Specification*) and, in the record ring, one record
per slot. The record fields are listed below.

=============  ====  ============================================================
Field          Bits  Content
=============  ====  ============================================================
block          16    block number, from the CONT after SLOT_OPEN
take           16    take number of the block
shift          5     output shift S of the snapshot
flags          6     partial, link loss, CRC drop (SLOT_CLOSE), parity, saturation,
                     uncorrectable (passes 1 and 2), output status word bits 7:2
set            2     exponent set that holds the block's exponents after pass 2
reject         1     the slot opened while the take table was not valid
order          2     opening order modulo 4
maximum        8     E of the set the block's last pass wrote
=============  ====  ============================================================

A block that has finished pass 2 and waits for the drain is held in an
internal state that STATUS reports as PASS2. Overrun in SLOT_CLOSE counts as
partial.

6.2 Order of passes and drains
------------------------------

One block at a time occupies PASS1, PASS2 and the wait for the drain, and one
block at a time drains. Pass 1 starts on the READY block whose order equals
the count of passes started, so blocks pass in the order their slots opened,
and only when no block is in the pass stage. The waiting block drains when
no drain is running. Pass 1 takes the lowest free exponent set X, pass 2
reads X and takes the lowest free set Y, X is freed when pass 2 reports done,
and Y is freed when the drain reports done. A pass stage holds two sets and a
drain one, so a set is always free when a pass starts. Pass 2 starts after
both the engine's pass_done and WRITES_DONE of pass 1, and the wait for the
drain begins after both arrive for pass 2. The slot is freed and SLOT_FREE
sent at DRAIN_DONE.

6.3 Decision schedule
---------------------

Each kind of action has one phase of a six-cycle schedule: sdram messages,
pass reports, drain reports, block outcomes and scheduling, and one phase is
left free. Six and the five record entries are coprime, so an action that
needs its record meets it at the head within 30 cycles (0.33 µs). The
actions of the scheduling phase
exclude one another by slot state, so no priority chain is needed. Reports to
ctrl (errors, refusals, STATUS) and the SETTINGS words go before the block
lane's messages. A block lane message to ctrl is told only while no report
is owed, so the word for the ctrl queue is chosen by that alone, and the
queue's ready reaches the write enable but not the 32 word registers.

6.4 Engine ports
----------------

The ports toward the pass engines are listed below. Parameters are valid in
the cycle of their start pulse, and the engine takes them then. The copies
select them from the slot state at the head of the record ring, not from the
start grants, so outside a start they carry no meaning. A report is a level
held until its take.

==================  ===  =====  ================================================================
Port                Dir  Width  Function
==================  ===  =====  ================================================================
pass_start          out  1      start of pass 1 or 2
pass_number         out  2      1 or 2
pass_read_set       out  2      exponent set pass 2 reads
pass_write_set      out  2      exponent set the pass writes
pass_read_max       out  8      E of the read set, −7 for pass 1
pass_done           in   1      the engine has finished the pass, held until pass_done_take
pass_write_max      in   8      E of the written set
pass_parity         in   1      a line of the pass had a parity error
pass_saturated      in   1      a sample of the pass saturated
pass_uncorrectable  in   1      a SECDED table gave an uncorrectable word
drain_start         out  1      start of pass 3
drain_set, _max     out  2, 8   exponent set and its E
drain_shift         out  5      S of the block
drain_take, _block  out  16     take and block of the output headers
drain_flags         out  6      block flags of the status word
drain_done          in   1      the last exponent read of the drain, held until drain_done_take
output_end          in   1      the block's last frame was sent, or the block was lost at the
                                output, held until output_end_take
output_end_*        in   23     lost, block and flags of that block
abandon             out  1      pulse: drop the pass and the drain, report nothing for them
close_taken         out  1      pulse: a SLOT_CLOSE without parity error was taken, for
                                LINES_MISSING
close_lines         out  13     lines placed, from that SLOT_CLOSE
table_write         out  1      take-table word, with table_address and table_data
table_ready         in   1      core_glue holds no table word, the next low word may be taken
==================  ===  =====  ================================================================

6.5 Errors and resets
---------------------

A message that the state does not expect (a slot in the wrong state, a pass
or drain report without its pass, a CONT out of place, an unknown type, a
parity error) is taken, counted and reported to ctrl as ERROR, and raises
INT_STATUS.SEQUENCE. The outcome of each reset is given below.

========  =================================================================================
Reset     Sequencer
========  =================================================================================
sdram     The crossing is held. Each owned slot is reported lost in BLOCK_END as its
          record passes, every slot and set is freed, abandon is pulsed, and the
          restart of section 5.4 follows.
core      All sequencer state returns to reset except TABLE_VALID, and STATUS is
          sent again. The register file counts the slots its STATUS mirror held as
          lost and raises INT_STATUS.BLOCK_LOST. LAST_BLOCK is not changed, because
          the block numbers are gone. A load in progress is broken, and its commit
          is refused.
link_out  The output side drops the rest of the draining block and reports it with
          output_end lost. The sequencer frees the slot at DRAIN_DONE and the set at
          drain_done as usual.
ctrl      Blocks continue on their records. The sequencer sends STATUS again, and the
          register file sends its default settings, which only later slots capture.
========  =================================================================================

The take table's RAM outlives a reset of the core domain alone, so its valid
flag does too. Each copy keeps the flag in a register of its own
(table_kept), reset only by rst_table_copy, three synchronizers of the board
reset on the core clock. The register takes every change of TABLE_VALID and
is voted with its peers, and the flag in the state vector is reloaded from
that vote in the first cycle after a core reset. It holds through the reset
because the register-file crossing is held then and brings no table message.

6.6 Take-table loads
--------------------

A TABLE_BEGIN, TABLE_WORD or TABLE_COMMIT is accepted only while every slot
is FREE, and is refused otherwise. A commit also needs a load that began at
address 0 with no word refused since, and the address 2,601 + N. A word
accepted or TABLE_BEGIN clears TABLE_VALID, and the SETTINGS that follows
withdraws the permission to open slots. The low word of a TABLE_WORD is
taken only while core_glue shows table_ready. core_glue clears it from the
cycle after table_write until the seed table has taken the word, which takes
up to 16 cycles. A burst of table messages therefore waits in the ctrl to
core crossing, whose ready holds the register file, and no word is dropped.
table_ready is registered and lags table_write by one cycle, which no low
word can use, because the next one follows at least four takes later. A slot that SLOT_OPEN brings while TABLE_VALID is clear (ingest opened
it before the withdrawal arrived) is not processed. It is freed and reported
lost when ingest closes it. It is always the only block, because a load
begins only when every slot is FREE.

6.7 Latency of sends and takes
------------------------------

The message heads and the units that the sequencer serves sit far from its
three copies, so each copy registers what it sends and takes. The heads of
the sdram to core and ctrl to core FIFOs are registered in each copy as
well, because their routes to the copies are long and cross the die from
one FIFO to three copy regions. The resulting latencies are listed below in core cycles, counted from the cycle
in which the copies decide (cycle 0).

================================================================  =====
Event                                                             Cycle
================================================================  =====
sdram message shown to the copies (FIFO head of cycle −1)         0
ctrl message shown to the copies (FIFO head of cycle −1)          0
take at either FIFO head (read_take)                              1
next sdram message shown to the copies, earliest                  4
next ctrl message shown to the copies, earliest                   4
message written into the sdram or ctrl queue                      1
next write into the same queue, earliest decision                 4
take of pass_done, drain_done or output_end at core_glue          1
table_capture and table_write at the staging registers            1
staging check settled for the low word of a table word            3
pass_start, drain_start and abandon at the engines                1
close_taken at core_glue                                          1
table_ready low at the sequencer after table_write                2
held, ready or peer reset of a queue seen by the copies           1
abandon at core_glue, counted from the end of the abandon scan    2
reports of the abandoned blocks cleared in core_glue              3
first decision in LINK_RUN after the scan, earliest               3
================================================================  =====

A taken word stays at its FIFO head until the end of the cycle in which the
take arrives, so the copies mask it while their own take is on its way. The
sdram and ctrl head registers load an empty head in cycle 1, which covers
the second cycle of the registered head. The valid of each head register is
loaded with the voted take of the cycle before and with the copy's own take
decision, so the decisions read it straight from a flip-flop of their copy
and no vote across the copies lies in front of them. A report of core_glue
is masked alike in the cycle of its take. A write on its way counts as a
full queue. The queue's ready falls in cycle 2, the cycle after the write,
and the copies see it in cycle 3, so their registered ready is masked by the
write of cycle 1 for cycles 1 and 2 and the next decision waits until
cycle 4. The write of cycle 1 is accepted
unless the crossing has become held, and a write into a held crossing is
dropped as before.

The takes and write enables are part of the voted state, so every copy masks
the FIFO heads with the same vote. The message words, the table strobes, the
close pulse and the head and ready registers are reloaded every cycle and
are not fed back. An upset in one of them lasts one cycle in one copy, the
vote at the consumer masks it, and the next state that it disturbs in that
copy is restored by the vote at the next edge.

The held and peer-reset flags of the sdram, ctrl to core and core to ctrl
queues and the ready flags of the core to sdram and core to ctrl queues are
registered in each copy like the sdram head, so they rise and fall at the
copies one cycle after the queue shows them. The valid of a queue's head
falls in the cycle its held rises and stays low while it is held, so the
copies never take from a held queue in the cycle that they have not yet
seen. Ready and held are seen in the same cycle, so a write decided in the
cycle that held rises lands in the held queue and is dropped, which a write
decided one cycle earlier could already do. The cycle after held falls
behaves as a hold one cycle longer, in which a report for the register file
is dropped as in any held cycle. The handshake of a crossing reset has no
fixed latency, so both cases are orders that the unregistered flags can also
produce.

The registers add latency only, and the message set and its order are
unchanged. A crossing that becomes held in cycle −1 or 0 lets the copies act
on a word that the crossing reset then discards. That is the order in which
the word arrives one cycle before the reset, which the slot model covers.

7 Scrub walks
=============

A scrub walk raises scrub_request for each of its RAMs once every 64 cycles
and holds scrub_address for the 64 cycles that follow, so the RAM has a whole
period to read, correct and write back under its own race rule. Each copy
registers its tick as its timer wraps, and the request crosses the die from
those registers through the vote alone. One address walks 0 to 4,095 for every
RAM of a domain, and a RAM smaller than the walk takes no request beyond its
end. The sweep times are listed below.

=======================================  =======  ==========  ==========
RAMs                                     Clock    Walk        Sweep
=======================================  =======  ==========  ==========
seed table, range weight, exponent sets  90 MHz   4,096 · 64  2.91 ms
presence map, if kept in SECDED RAM      125 MHz  4,096 · 64  2.10 ms
=======================================  =======  ==========  ==========

With an assumed rate of 10^−6 upsets per bit and day, a RAM of 4,096 words
of 22 bits takes an upset every 11 days, once in 3 · 10^8 sweeps. A word of
22 bits takes 2.2 · 10^−5 upsets a day, so the chance that a second upset
reaches the same word in the 2.91 ms before the sweep repairs the first is
7 · 10^−13.

8 Resources and timing
======================

Each unit was synthesized alone with synth_ecp5 -nowidelut. The cells are
listed below.

=====================  =====  =====  =====  ==============
Unit                   LUT4   CCU2C  FF     Other
=====================  =====  =====  =====  ==============
ctl_sequencer_copy     681    9      465
ctl_sequencer          2,270  27     1,655  voters 187 LUT4
ctl_spi                181    4      66
ctl_regfile_copy       692    33     784
ctl_regfile            2,668  111    2,550  voters 49 LUT4
ctl_scrub, five RAMs   81     33     54
Total                  5,019  171    4,259
ctl_msg_fifo, each     275    0      221    9 TRELLIS_DPR16X4
=====================  =====  =====  =====  ==============

The sequencer and FIFO rows come from the tree of main at dcbe771 with the
take-table back-pressure, the abandon wait and the triplicated FIFOs
(``make -C tb/unit/ctl_smoke synth``), and the other rows from earlier trees.
Counting a CCU2C as two LUTs, the triplicated sequencer, registers and scrub
walks take 5,361 LUTs against the 5,400 of the requirements. After placement
nextpnr counted 2,322 and 2,952 TRELLIS_COMB for the sequencer and the
register file before these changes, 5,421 with the scrub walks, because it
adds route-through LUTs. The four message FIFOs add 1,100 LUT4 and 36
distributed RAM cells, against 240 LUT4 before their pointers, flags and
handshakes were triplicated, so the control plane with its FIFOs takes 6,461
LUTs. No placement of the changed units has been run. Of the 465
flops of a sequencer copy, 114 hold its registered inputs and outputs
(section 6.7).

Each unit was placed and routed alone with nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static, at a third above its
clock. The results are listed below (sequencer on the tree of commit
68500ca, register file on that of commit 681eaf8).

===============  ========  ==========  ==========  ==========
Unit             Target    Seed 1      Seed 2      Seed 3
===============  ========  ==========  ==========  ==========
ctl_sequencer    120 MHz   125.7 MHz   124.8 MHz   121.0 MHz
ctl_regfile      66 MHz    85.0 MHz    99.8 MHz    89.3 MHz
===============  ========  ==========  ==========  ==========

The longest sequencer paths run from a copy's registered sdram head or its
state through the vote of a peer to a state bit, 1.84 ns of logic and about
6.1 ns of routing. Out of context the copies are not confined to their
regions, and the routes from the message FIFOs and to the other units, which
the registers of section 6.7 cut, are not part of the run.

9 Verification
==============

The smoke test (tb/unit/ctl_smoke) runs the register file, the sequencer, a
scrub walk and four message FIFOs at LOG2N = 6 in Icarus, with the SPI host
model of the testbench, the sdram side and the engines modelled in the test.
It covers register writes and reads, refused out-of-range writes, a cut
write, interrupts and irq, counting from an outside source, table words and
a refused early commit, a commit, settings snapshots, five settings pairs
into the core to sdram queue while its reader stalls (four fill it, the
fifth waits, and all ten words must arrive in order), one block through
INGEST, PASS1, PASS2 and DRAIN with its messages and engine parameters, a
table load and a late setting while the slot is owned, a single upset in one
copy of the sequencer state, the record ring, the register state and the
counter ring, an unexpected message, an sdram reset and a core reset, each
with a block in flight, and the restarts that follow, CLEAR, a ctrl reset,
and three transactions cut by the end of a ctrl reset, each followed by an
ordinary access (*Chirp-Scaling Engine: Unit Model Testbenches*, section
6.1). Throughout the run a monitor counts every sequencer write offered to
a queue whose ready is low and every take of an empty head, outside a held
crossing, and the test fails on any. With +bad the same upset is put into
two copies, and the test fails. tools/tmr_check.py confirms three live
copies of every copy module in the three netlists and fails on a netlist
with one copy removed.

The table commit in the smoke test follows two real words, after which the
address entry of each copy is set to 2,601 + N instead of storing the rest.
The full load over SPI, a link_out reset and an SPI transaction that is
under way when a ctrl reset ends are not covered by this test.

The core test (ctl_core_tb) runs the sequencer with core_glue and four
message FIFOs, with the register file and the sdram side modelled. It sends
the whole take table at LOG2N = 6 (2,665 words) through the ctrl to core
crossing as fast as the crossing takes it, into a seed table model whose
ready falls for 16 cycles after each word, and checks every word and the
commit. It then abandons 36 blocks in pass 1, each with RESET_SEEN at the
head of the sdram queue when the scan ends and a pass report raised in
core_glue during the scan, the arrival moved by one sdram cycle per block. No
report may be left in core_glue when the copies return to LINK_RUN, and no
sequence error may be sent. The same is done for 30 blocks in pass 3. Each
runs both passes and starts its drain, and the modelled pass 3 engine writes
and sends its last line early in the abandon scan, so core_glue
holds drain_done and output_end while the scan reports the block. Exactly one
BLOCK_END, marked lost, may reach the register file for each block. Last,
TABLE_BEGIN clears TABLE_VALID before a SLOT_OPEN arrives, and that block
must be freed with SLOT_FREE at its close and reported lost without a
START_PASS.

During the table burst one bit of one copy of the word that core_glue holds
is flipped every 37 core cycles, and every word must still be stored in
order. With +bad the same bit is flipped in two copies, and the burst check
fails.

The upset test (ctl_fifo_upset_tb) passes a count through one message FIFO
between the core and sdram clocks, with both sides stalling at random, and
flips 3,000 single bits of one copy each in the pointers, the synchronizers,
both crossing-reset sides and the flags. Every word must arrive once and in
order, held must never rise, and the copies must agree at the end. With
+bad=g two copies of one bit of group g are flipped, and the test fails for
each of the six groups (``make -C tb/unit/ctl_smoke bad``).

The results on the tree of main at dcbe771 with these changes are listed
below.

==========================================  ==================================  ==================
Case                                        Before the fix                      After
==========================================  ==================================  ==================
table burst, words stored                   2,258 of 2,665, 407 dropped         2,665, in order
abandon trials, reports seen in LINK_RUN    36 of 36                            0
abandon trials, sequence errors             4                                   0
single upsets in the message FIFO           not run                             3,000, all masked
two copies upset, per group                 \-                                  6 of 6 fail
==========================================  ==================================  ==================

The cases added on the tree of main at 9283e7d with these changes are listed
below. The planted fault keeps the output entries of core_glue through the
abandon. The last row is the ctl_sequencer campaign of the upset injection
(tools/fault_inject.py), which now includes the registered held flags.

=============================================  ============================================
Case                                           Result
=============================================  ============================================
table burst with 1,277 single upsets in glue   2,665 of 2,665 stored, in order
same, two copies upset (+bad)                  2,651 stored, 2,618 wrong, test fails
pass 3 abandon trials                          30, 0 reports in LINK_RUN, 0 errors
pass 3 abandon, BLOCK_END                      30, all lost
pass 3 abandon, planted fault                  30 reports in LINK_RUN, 60 BLOCK_END, fails
single upsets in the sequencer copies          1,647 bits, all masked within 5 cycles
=============================================  ============================================
