.. ===========================================================================
.. memory_movers.rst : ingest, pass and drain movers of the sdram domain
.. ===========================================================================

======================================
Chirp-Scaling Engine: Memory Movers
======================================

The memory movers sit between the input staging, the SDRAM controller and the
core. The ingest mover pairs input lines into range-walk writes and keeps the
slot rules. The pass mover reads and writes the slot for passes 1 and 2, and
the drain mover reads it for pass 3. All three run in the sdram domain
(125 MHz) and reach the core (90 MHz) through dual-clock buffers whose word
pointers cross in gray code. Their control state is triplicated, the
presence map carries SECDED, and every buffer carries a parity bit per
sample. The ports to the SDRAM controller are registered on both sides, so
the movers may be placed on the far side of the die from it.

The modules are listed below.

=================  ==========================================================
Module             Function
=================  ==========================================================
mem_movers         the three movers, their reset fanouts, the presence map and
                   the message router
mem_ingest         ingest datapath (staging reads, word queue) and its copies
mem_ingest_copy    one copy of the ingest control, kept as its own hierarchy
mem_ingest_next    ingest slot rules, next state from the voted state
mem_pass           pass 1 and 2 walks, presence look-up, both buffers
mem_pass_copy      one copy of the pass control, kept as its own hierarchy
mem_pass_next      pass walks and write completion, next state
mem_drain          pass 3 walks and its buffer
mem_drain_copy     one copy of the drain control, kept as its own hierarchy
mem_drain_next     drain walks, next state
mem_read_buffer    sdram to core buffer, azimuth lines or range line pairs
mem_write_buffer   core to sdram buffer, azimuth lines or range line pairs
mem_presence       presence map of the four slots, SECDED with scrubber
mem_secded_pipe    two-cycle SECDED check of a presence word
=================  ==========================================================

1 Interfaces
============

1.1 Messages
------------

The movers share one message FIFO in each direction between the sdram and core
domains (ctl_msg_fifo). Every word from the core reaches all three movers,
each of which takes its own types. Copy k of each mover registers copy k of
the FIFO's head, whose valid and parity error flags leave the FIFO unvoted
with a word register of their own (head_valid, head_parity_error, head_data),
and the ingest copies decode the type into one bit per type as they register
it. The head's vote drives only the take and the error count, so no vote lies
between the FIFO and the movers' decode. A word with a parity error is taken,
dropped and reported (message_error). Each mover hands its outgoing words to a
holding register of its own. The registers are sent in the order ingest, pass,
drain, and a SLOT_OPEN keeps the way for ingest until its CONT has followed,
so the two words always leave back to back. The word chosen is loaded into a
send register (sending, sending_word), which alone drives the FIFO's input
stage and takes the next word when it is empty or its word is taken. Every
outgoing word thus leaves one cycle later than it would from the holding
register, and the order is unchanged. The words sent are listed below.

===========  ====  ===================================================================
Message      Type  Payload
===========  ====  ===================================================================
SLOT_OPEN    1     take in 15:0, output shift S in 20:16, followed by CONT
CONT         15    block number in 15:0
SLOT_CLOSE   2     lines placed in 25:13, flags in 4:0 (bit 0 partial, 1 link loss,
                   2 CRC drop, 3 overrun, 4 parity error in the input path)
WRITES_DONE  3     pass in 1:0, bit 2 parity error in the write buffer, bit 3
                   uncorrectable presence word
DRAIN_DONE   4     none
RESET_SEEN   5     bit 0 set when it answers the core's RESET_SEEN
===========  ====  ===================================================================

The words taken from the core are listed below.

===========  ====  ===================================================================
Message      Type  Payload and action
===========  ====  ===================================================================
START_PASS   1     pass in 1:0, slot in 27:26. The pass mover starts if idle.
START_DRAIN  2     slot in 27:26. The drain mover starts if idle.
SLOT_FREE    3     slot in 27:26 becomes free for ingest.
RESET_SEEN   4     bit 0 clear: the core was reset, every mover abandons its work,
                   ingest answers. Bit 0 set: the answer to ingest's own RESET_SEEN.
SETTINGS     5     line period 15:0, output shift 20:16, accept (ENABLE and
                   TABLE_VALID) in bit 21, followed by CONT with the expected take
===========  ====  ===================================================================

SETTINGS and its CONT are applied together. Ingest opens no slot between
them, so a slot captures the settings of one snapshot.

1.2 Core read ports
-------------------

The pass read port (rd\_) and the drain read port (dr\_, without
dr_missing) deliver one sample at a time in the core domain. The signals are
listed below.

==================  =====  =====  ====================================================
Signal              Dir    Width  Function
==================  =====  =====  ====================================================
core_pair_mode      in     1      pass 2 is running (range line pairs)
rd_valid            out    1      the sample below is available
rd_line_ready       out    1      rd_valid with the first sample of a line
rd_sol              out    1      first sample of a line
rd_line_index       out    12     pass 1 and 3: column c, pass 2: line r
rd_sample_re/im     out    16     stored format
rd_missing          out    1      pass 1: the sample belongs to a missing ingest line
                                  and reads as zero
rd_parity_error     out    1      parity error on the sample's path
rd_take             in     1      take the sample, legal only with rd_valid
core_drain_abandon  in     1      resets the drain buffer from the core side
==================  =====  =====  ====================================================

A pass 1 or pass 3 line is an azimuth line of N samples (r = 0 to N−1). A
pass 2 line is range line r, and lines 2p and 2p + 1 follow each other.
rd_valid can fall inside a line, so the core's pipeline holds its advance
while it is low. Line 2p + 1 of a pair is always whole when line 2p has been
taken.

1.3 Core write port
-------------------

The write port takes the samples of the line the core finishes, in order, as
listed below.

==================  =====  =====  ====================================================
Signal              Dir    Width  Function
==================  =====  =====  ====================================================
wr_push             in     1      one sample
wr_sol              in     1      first sample of a line, checked
wr_sample_re/im     in     16     stored format
wr_space            out    1      the next 16 samples can be pushed
wr_error            out    1      a push without room or with a wrong wr_sol
==================  =====  =====  ====================================================

wr_space looks 16 samples ahead in push order and is registered, so a core
that pushes only while it is high never overruns. It is not a whole line.

1.4 Controller ports
--------------------

The movers meet the controller's four client ports as *Chirp-Scaling Engine:
SDRAM Controller*, section 2, describes them. Each control copy of a mover
drives its own field of every signal toward the controller straight from its
registers, so the controller votes the three copies. The controller's answers
are voted once per mover, beside it, and each copy takes the vote into
registers of its state, or into the state that it counts with. The registers
of one copy for the controller are listed below.

=====================  =========  =============================================
Register               Mover      Function
=====================  =========  =============================================
request                all        request toggle of each walk port
walk index and slot    all        walk under request, sent with the toggle
flush                  all        the mover's flush, set with its FLUSH phase
accept, idle, done     all        the controller's answers, voted
idle seen low          all        idle was low during the present flush
credit, word error     ingest,    the controller's credit pulse and parity
                       pass       error, voted (pass takes the error through
                                  its parity event register)
credits used           ingest,    words pushed and not yet credited back, 0 to 16
                       pass
full                   ingest,    credits used would reach 16 with one more push
                       pass
=====================  =========  =============================================

A mover asks for a walk by inverting its request with the walk's fields, and
steps to its next walk in the cycle it sees accept back level with the
request. Ingest requests the walk of a pair on entering STREAM and stays
there until the walk is taken, so the pair it sends does not change under the
request. The pass and drain movers keep one request out per port from the
start of the pass until its last walk, and send the walk counter as the
index, which steps only with the accept. The write words (ingest queue, pass
write buffer) are pushed from a register with a parity bit per half while
full is clear. Each copy registers the push strobe in a register of its own
(push_strobe), sends it as its field of push and counts it, so full looks
one push ahead and at most 16 words are ever out. The read credits of the
pass and drain movers leave the same way, one credit_pulse register per
copy, loaded from the read buffer's decision of that cycle. Read words and
their valid come from
registers of the controller and are taken into the movers' first register,
as before, and the pass mover's copies count the voted valid as arrivals.
Every other answer of the controller is taken into the copies' registers
after its vote, with no other logic than the OR that joins ingest's word
error to the parity events of its own queue.

A mover in FLUSH pushes nothing and requests nothing. It leaves FLUSH when
each of its ports has shown idle low and then high during the flush and its
accept is level with its request, and it clears its credits used while in
FLUSH. The controller's idle leaves after every read word, done and credit of
the port, so nothing of the flushed work reaches a mover that has left
FLUSH.

Each mover takes its resets from two stages of rst_fanout. The first
(fanout_ingest, fanout_pass, fanout_drain) is fed by the three synchronizers
of the sdram domain (rst_sync). The second stage is a set of leaves inside
the mover, each resetting one group of registers (about 20 to 60) and
placed beside it.
Each control copy cuts its state into parts (mem_split_register) and resets
every part from a leaf register of its own, fed only by its copy's register
of the first stage, so an upset in a leaf resets part of one copy, which the
next vote repairs. The ingest copies have 21 leaves each, the pass and drain
copies 3, and the per-copy port registers (push strobes, credit pulses and
held holds, and the message registers of the ingest and drain copies) one
fanout per copy. The mover's own queues, pipelines and
buffers take voted leaves, one per group, as listed below.

=========  =========================================================
Mover      Voted leaves
=========  =========================================================
ingest     CRC count synchronizer, CRC count, read tags, word queue
pass       read pipeline, read buffer (sdram side), write buffer
           (filled-pointer synchronizer, pointers, word queue)
drain      read buffer (sdram side) with the word register
=========  =========================================================

The write buffer's crossing copies and hold copies take the three unvoted
registers of one further leaf, one register for each copy index. The movers leave reset one cycle after the
other units of the domain, in the same cycle as the control copies of the
SDRAM controller. The message router's holding and send registers, the pass
mover's message copies and the presence map take one stage each
(fanout_messages, fanout_pass_messages, fanout_presence) from rst_sync and
leave reset a cycle earlier. The core
sides of the pass and drain buffers take one stage each on the core clock
(fanout_core_pass, fanout_core_drain) from the core domain's synchronizers
(core_rst_sync). No voted reset net therefore spans the movers.
Data words that are only used with their valid bit (the ingest word before
its queue, the pass word before the read buffer, the drain word, the message
words held and sent, the received message words) have no reset, nor have the
pass mover's presence address and the CRC count, last count and step of
ingest, which are reloaded every cycle from reset registers and are not used
while the primed count is low.
Pass 2 words need line 2p + 1, so a whole-line hand-over would serialize the
memory and the core.

2 Ingest
========

2.1 Pairs and writes
--------------------

Ingest reads whole lines from the input staging (four lines, handed over
after their CRC, of which the oldest three are shown) and writes range walks of N words. Word c of pair p holds
sample c of line 2p in channel A and of line 2p + 1 in channel B. The staging
is read at one word per cycle into a queue of 16 words with a parity bit per
half, and the queue pushes one word per cycle into the controller's write
queue while it holds a credit (section 1.4). Because the
staging holds both lines of the pair, the queue refills faster than the
controller takes words, and a row visit never waits for data.

The head line of the staging decides the pair as follows.

- An odd line 2p + 1 is written alone in channel B, with channel A zero,
  because line 2p would have been paired with it.
- An even line 2p is paired with the next valid frame of its block if that
  frame is line 2p + 1.
- A frame that cannot be placed (another take, a repeated line) says nothing
  about line 2p + 1, so the frame behind it is looked at. The frame between
  is then dropped and counted.
- A later line of the block, a frame of another block or three lines shown
  by the staging show that line 2p + 1 is missing, and line 2p is written
  alone in channel A.
- An even line that waits for its partner when the slot times out is
  written alone before the slot closes.

A pair that has been written is closed. Its missing half is not written
later, because that would need a second write of the whole word, so a late
partner is dropped and counted. Pairs with neither line present are not
written.

2.2 Slot rules
--------------

A valid frame has a good CRC, a line number below N, the expected take and
arrives while the settings accept frames. A frame is judged under the
settings in force when it reached the staging, so a snapshot refuses only
the frames that arrive after it. Ingest keeps a record of the accept and
the expected take for each of the four staging positions. The record of a
position follows the settings in force until a line is seen held there,
about two cycles after the line reaches the staging, and then moves with
the line towards the head. A line that reaches the staging in the two
cycles before a snapshot is therefore judged under the new settings. The
accept and the expected take of a snapshot come into force together, with
its continuation word. The head frame is handled as listed
below, in this order.

=================================================  ======================================
Head frame                                         Action
=================================================  ======================================
not valid, or before the restart handshake         dropped and counted
of the open block, at or below the last line       dropped and counted
of the open block                                  placed as in section 2.1
of a block closed by ingest whose slot is not      dropped and counted
free, or of the block closed last
of another block while a slot is open              the slot closes, the frame is looked
                                                   at again
of another block, a slot free                      the lowest free slot opens
of another block, no slot free                     dropped and counted, the block waits
=================================================  ======================================

A slot closes when all N lines are placed, when a valid frame of another
take or block arrives, or when it has been open for N line periods and no
valid frame has arrived for 16. The line period is captured from the
settings when the slot opens. The timers count ticks of one period, which is
not aligned to the open or to the last frame, so a slot times out after N + 1
ticks since its open and 17 ticks since its last valid frame. Both are at
least the periods that the rule asks for.

When no slot is free, the block's frames are dropped and counted and its
(take, block) is kept. If a slot frees in time, the block opens with the
overrun flag, which the sequencer counts as partial. If another block opens
a slot or is refused first, or no valid frame arrives for 17 ticks, the
waiting block is reported lost (block_lost) and forgotten. Blocks closed by
ingest are kept by take and block while their slots are not free, and so
are the last closed and the waiting block. A change of the expected take
leaves them, so a new take may reuse the block number of the block that it
closed.

Before a slot closes, every presence word of the slot is written and every
ingest walk has reported done, so the slot is in the SDRAM when SLOT_CLOSE
is sent.

2.3 Presence map
----------------

The presence map holds one bit per line for each slot, 4 · N bits, in block
RAM with SECDED. Each word holds the bits of 8 pairs (16 lines) and 6 check
bits, 4 · N/16 words of 22 bits. SECDED was chosen over triplication because
the map is N bits per slot, 16,384 bits at N = 4,096, which three copies in
registers would spend 49,152 flip-flops on, and because it outlives a line.

Ingest writes the words of a slot once each, in order, and never reads them.
It keeps the bits of the word it is filling in its control state and writes
that word when a pair falls in a later word, writing empty words for the
pairs skipped. At close it writes the rest of the slot. Its writes are
registered once before the RAM. The pass mover reads the map on the second
port, four cycles from address to corrected bits, because the RAM output
takes a second register and the check takes two cycles (mem_secded_pipe). A
scrubber reads one word every 64 cycles on the ingest port when ingest is not
writing, checks it in the same way and writes it back corrected. The write-back
is dropped when ingest wrote the word after the scrub read, so an old value
is never restored. The scrub address is a plain counter, because an upset in
it only changes the word scrubbed next.

2.4 Resets
----------

After its own reset the sdram side sends RESET_SEEN with bit 0 clear and
opens no slot until the core answers with bit 0 set. Until then every frame
is dropped. When the core sends RESET_SEEN with bit 0 clear, ingest flushes its
controller port, forgets every slot it held (all four become free), keeps
the abandoned block as the block closed last, so its remaining frames are
dropped, and answers with bit 0 set. The sequencer counts the abandoned
blocks.

A link_in reset keeps the lines committed to the staging, so a pair being
read completes, and the open slot is flagged (link loss). Only a reset of
the sdram side empties the staging, and then ingest is in reset itself. A
pair being read when staging_held rises is completed with zeros and left
absent in the presence map, and its staging lines are not released. Lines of the block that
return later are placed by their line numbers. A link reset while no slot is
open concerns no block and sets no flag. A CRC drop while no slot is open is
kept for the next slot opened.

2.5 Line release
----------------

Ingest releases a staging line by asserting line_release for one cycle. The
staging takes the line in that cycle unless its own hold is set. The
releases are listed below with the cycle in which line_release is asserted.

=====================================  ===========================================
Release                                Cycle of line_release
=====================================  ===========================================
head frame dropped in idle             the cycle in which the action is executed
head frame dropped, block waiting      the cycle in which the action is executed
first line of a written pair           the PLACE cycle, unless the pair was
                                       aborted or staging_held is set
frame between the pair's lines         the RELEASE3 cycle, unless staging_held
                                       is set
second line of the pair                the RELEASE2 cycle, unless staging_held
                                       is set
=====================================  ===========================================

Each control copy holds line_release in a register of its own (release_line),
and the three registers are voted at the port, so the port is one voter
from a register. The register is loaded a cycle ahead. The idle drops come
from the action and execute flags going into the copy's look register. The
pair's releases come from the voted phase that leads into PLACE, RELEASE3
or RELEASE2 (DRAIN with the pipe empty, PLACE with a partner, RELEASE3),
the abort flag, the copy's registered hold and a RESET_SEEN from the core
that would turn the phase to FLUSH. The staging_held input itself stands
for the hold of the next cycle. line_release is thus asserted in exactly
the cycles of the table, and the staging's view moves at the same edge as
it would if the release were formed from the state in the cycle itself.

3 Pass movers
=============

3.1 Walks and write completion
------------------------------

On START_PASS the pass mover issues the read walks and the write walks of the
pass, azimuth walks c = 0 to N−1 for pass 1 and range walks p = 0 to N/2 − 1
for pass 2. Both lists are requested as fast as the controller takes them. The
controller serves a read visit only when the read buffer has credited room
for it. The words of a write visit are pushed to the controller's queue only
when all 32 are in the write buffer or its queue, so a row is never held open
waiting for the core. The writes of a walk always follow its
reads, because the core can only write a line that it has read.

WRITES_DONE is sent when the controller has reported done for every write
walk of the pass. Done follows the last WRITE command of a walk, and any read
decided later sees the data, so the next pass can start on that message.

3.2 Word-pointer buffers
------------------------

Both buffers hold N words of two samples. The read buffer is one RAM of
N × 68 bits (two samples of 32 bits with a parity bit and a missing flag). The
write buffer is two RAMs of N × 33 bits, one per half, so that each line of a
pair writes its own half. Pass 1 and pass 2 use the same buffers. Word
pointers count words continuously over the passes and cross in gray code,
each changing by at most one per cycle. A gray pointer crosses through a
copy of its own without reset, which is held while its side holds and
cleared only once the other side is seen holding, so a reset of one side
never shows the other side a clear of several bits. The write buffer's
fetched pointer forms its gray word from the next pointer and keeps its
latency. The read buffer's written pointer and the core-side pointers
(words done, words filled) reach the other side one cycle after their
registers. The core side derives two pointers
from its cursor, as listed below.

=========  ==========================  ========================  ========================
Mode       Sample s of the line        Word needed               Words done
=========  ==========================  ========================  ========================
azimuth    line a, half s mod 2        base + ⌊s/2⌋              base + ⌊s/2⌋
pair       line 2k + h, half h         base + s                  base + s if h = 1,
                                                                 else base
=========  ==========================  ========================  ========================

base advances by N/2 at the end of an azimuth line and by N at the end of
line 2k + 1 of a pair. The sdram side writes (read buffer) or fetches (write
buffer) words in order. The rules are given below.

===============  ===============================================================
Side             Rule
===============  ===============================================================
read, sdram      a visit of 32 words is credited when they fit behind the
                 core's done words plus N, and at most 15 visits are credited
                 and not yet received
read, core       a sample is fetched when its word is below the words written
write, core      a sample is pushed when its word is below the sdram side's
                 fetched words plus N
write, sdram     a word is fetched when it is below the core's done words
===============  ===============================================================

In pass 2 the next pair therefore fills behind the core's reads of line
2k + 1, word by word, and the core's line 2k + 2 trails the fill. Neither
side waits for a whole line. Each side registers the decoded far pointer
once and judges room or data on registered flags, so a pointer is seen three
to five cycles late, which only holds a word back.

Each crossing is reset as a whole (cdc_crossing_reset). When either side is
reset, both halves empty and restart after both acknowledgements. A pass
mover that sees its buffers held abandons its pass and flushes both
controller ports until both answer the flush (section 1.4). The drain buffer is reset the same way
when the core abandons a drain (core_drain_abandon, registered in three
copies and voted before it reaches the reset).

The hold of each side is a vote of the crossing's registers and reaches
every pointer of that side, so each buffer registers it in three copies
(hold_copy) and clears its pointers and gates its RAM ports from their
vote. Each side thus empties a cycle after its hold rises and restarts a
cycle after it falls. The hold itself follows the handshake by a cycle
(*Chirp-Scaling Engine: Control Plane*, section 2.4). Each control copy of
the pass and drain movers registers the buffers' holds once more beside its
rules (hold_seen, set by the reset), because the votes sit beside the
buffers and the copies are placed apart. A pass or a drain therefore enters
FLUSH one cycle after the buffers are first held, and leaves FLUSH no
earlier than one cycle after the hold has fallen. This is the same as a hold
that rose a cycle later, which the handshake allows anyway.
A word stored or a credit given in the extra cycles is cleared with the
pointers, and the credit reaches the controller ahead of the flush, which
clears it there.

The write buffer is read by eighteen RAMs (nine slices of four bits per
half). Each RAM takes its read address from a register of its own
(mem_address_copy), so no single register drives the address pins of all
of them. A copy loads the fetch pointer's successor (fetched_after, a
register beside the pointer) through its clock enable on each fetch and
clears through its set/reset with the pointers, so the long routes to the
copies start at registers or at the fetch and hold logic and end at the
flip-flops without logic between them. An upset copy misreads at most one
word, because the next fetch reloads it.

3.3 Missing lines in pass 1
---------------------------

In pass 1 each word read is word p of an azimuth walk. The pass mover
registers the presence address of pair p as the word arrives, reads the map
on its second port and holds the word five cycles beside it. A sample of a missing line
is replaced by zero and marked missing before it enters the read buffer, so a
pair that ingest never wrote reads as zero. The core sees rd_missing. The
word is registered as read, with its missing flags, in the register before
the buffer's RAM, and the zero is put in between that register and the RAM.
The flag thus drives the zeroing beside the RAM, where zeroing the register
itself put the flag on the reset pins of all 64 bits over the route to the
RAM. All ingested lines have the exponent −7, so no exponent is needed.

4 Drain
=======

On START_DRAIN the drain mover issues the azimuth walks c = 0 to N−1 of the
slot on the drain port, which the arbiter serves before the passes. Its buffer
is a read buffer of 512 words in azimuth mode. DRAIN_DONE is sent when the
controller has reported done for every walk, which comes with the last word
read.

5 Buffer sizes
==============

The buffers and their sizes are listed below at N = 4,096.

==========================  ============  =======  ======  ======================================
Buffer                      Clocks        Depth    Width   Worst case
==========================  ============  =======  ======  ======================================
Pass read buffer            sdram, core   N        68      a pass 2 word carries two lines
Pass write buffer (2 RAMs)  core, sdram   N        33      a pass 2 word carries two lines
Drain buffer                sdram, core   512      68      one ingest pair write without service
Ingest word queue           sdram         16       66      staging read latency
Write word queue (pass)     sdram         8        65      block RAM read latency
Controller write queue      sdram         16       66      credit round trip of 5 cycles
Presence map                sdram         N/4      22      4 slots of N bits
==========================  ============  =======  ======  ======================================

A pass 2 word carries sample c of two lines, so the read buffer holds the
two lines of a pair, N words. Pass 1 uses the same RAM as a FIFO of two
azimuth lines (N/2 words each). The longest gap in the pass ports' service
is an ingest pair write of 128 visits, 128 · 34 = 4,352 cycles (34.8 µs),
plus one drain visit in progress. The core takes at most 45 Mword/s in pass
1 (one sample per 90 MHz cycle), so it needs 34.8 µs · 45 Mword/s = 1,567
words in hand to cover the gap, below the N = 4,096 words of the buffer. The
write buffer is sized the same way. The credit limit of 15 visits
(480 words) covers the controller's read latency of about 20 cycles many
times.

The drain buffer holds 512 words, 16 visits. The output link takes 2,048
words per frame of 109.41 µs, and core_pass3 reads a line at 45 Mword/s, in
45.5 µs. The drain port's longest gap is one ingest pair write (34.8 µs)
plus one pass visit in progress (34 cycles). The next line then needs at most
35.1 + 45.5 = 80.6 µs, within the 109.41 µs of the frame being sent, so the
link does not idle, and 512 words let the memory stream whole visits.

The ingest queue covers the three cycles of the staging read and one
register, with room registered a cycle ahead. The write word queue of the
pass mover covers the three cycles of the block RAM read and its two
registers. Both refill at one word per cycle. Each controller write queue
holds 16 words. A word leaving it is counted back by the mover 3 cycles
later, the mover can push again a cycle after that, and the word is in the
queue 3 cycles later, so the loop takes 7 cycles against the 15 words that
full leaves to the mover. The queue streams one word a cycle, and a visit
granted on the first word finds its next words in time.

6 Memory time
=============

The controller's part of the specification measures 92.1 % for a pass that
reads and writes range walks and 92.2 % for azimuth walks with ingest beside.
At 92 % the two channels carry 125 M · 0.921 = 115.1 Mword/s. The volumes of
one block and their memory time at that rate are given below.

============  ============  ==========================  ===============
Stream        Words         Rate                        Memory time
============  ============  ==========================  ===============
Ingest        8,388,608     11.98 Mword/s, paced        0.073 s
Pass 1        16,777,216    read and write              0.146 s
Pass 2        16,777,216    read and write              0.146 s
Drain         8,388,608     18.72 Mword/s, paced        0.073 s
Total         50,331,648                                0.437 s
============  ============  ==========================  ===============

The passes get what ingest and the drain leave, 115.1 − 11.98 − 18.72 =
84.4 Mword/s while the previous block drains and 103.1 Mword/s after it. The
core moves at most 90 Mword/s in a pass (45 read and 45 written), so a pass
is memory-bound only beside the drain. In steady state the drain of block
k − 1 starts when its passes end and lasts 0.448 s, so it overlaps the passes
of block k by x = P + 0.448 − 0.7, where P is their time. With
84.4 · x + 90 · (P − x) = 33.55 Mword this gives P = 0.381 s and x = 0.129 s.
Pass 1 then takes 0.194 s (0.129 s beside the drain) and pass 2 0.186 s, held
to the core's rate. The drain takes 0.448 s, paced by the output link. The
comparison with the plan is given below.

==============  ==================  ==================  ==================
Step            Plan at 70 %        Specification 70 %  Measured 92 %
==============  ==================  ==================  ==================
Passes 1 and 2  about 0.54 s        0.508 s             0.381 s
Drain           about 0.63 s        0.448 s             0.448 s
==============  ==================  ==================  ==================

At 70 % the same arithmetic gives 56.8 and 75.5 Mword/s and P = 0.508 s, the
figure of the specification's schedule. The plan's 0.63 s for the drain is the
drain at the memory rate left by the passes, while the drain is paced by the
output link at 0.448 s whenever the memory gives it 18.72 Mword/s, which it
does at both efficiencies because the drain is served before the passes.

An ingest pair write adds about 20 cycles to the controller's 4,352 for the
decision, the presence word and the release of the staging lines, so the
staging's margin for back-to-back frames is kept.

7 Upset protection
==================

The control state of each mover is triplicated. Every copy votes the three
copies' registers with tmr_vote, computes its next state in its next-state module (mem_ingest_next and the like)
and registers it, so a single upset is removed in one cycle. The copies carry
the keep_hierarchy attribute and each has its own reset input (rst_copy). The
outputs of the copies are voted at their consumers. The pass and drain
copies send their own registers to the mover (slot, pass, arrival count and
the flush and full bits, which are registered decodes of the phase and of
the write count), so the push and the read gate follow one vote with no
decode. The state of one copy is given below at N = 4,096.

=========  ======================================================================  ======
Mover      State                                                                   Bits
=========  ======================================================================  ======
ingest     phase, settings, records of the four staging positions, open slot       566
           and its timers, closed, last and waiting blocks with their takes,
           free mask, pair in progress, presence word being filled, word being
           sent, controller port registers (section 1.4)
pass       phase, pass, slot, walks issued, walks done, arrival count, flags,       74
           controller port registers
drain      phase, slot, walks issued, walks done, controller port registers         36
=========  ======================================================================  ======

Ingest takes its decision in two registered steps ahead of its use: the
comparisons of the staging head with the slot table, then the action and
whether it will be taken. These flags, with the checks of the presence
pointer, the placed count and the lines held, the kept takes against the
head's record and the slot's take against the records of the third and the
fourth line (64 bits), are registered in each copy and used by that copy
unvoted. An upset there changes one copy's next state only, which the vote
removes in the next cycle. The decision waits three cycles after any
change, so its flags always belong to the present head and state. Position
2 of the view can turn from the third line to the fourth when a line
arrives, which starts no settle, so the verdicts of both records are
registered, and the view of the step-one comparisons picks one of them
into a register of its own.

Each ingest copy registers the staging view (lines_ready, lines_held,
third_skipped and the line, take and block of the three positions) at its
input, and the comparisons
are formed from that register. The staging's own header view is already
registered, so the copies see a line two cycles after its release has
taken effect in the staging. The settle of three cycles that follows a
release, a phase change or a message outlasts that delay, so no decision
is taken on a released line. The hold (staging_held) is registered in
each copy beside the view, with the value 1 at reset, and masks the view in
the cycle it arrives. It is held in three registers, for the phase rules,
the look step and the read, and the head block in a second register for
the comparisons with the kept blocks, so that each register can be placed
beside its own loads. The line records take the release from a register
of their own beside release_line. The release register of section 2.5 is a state
register of its copy like the others. An upset in it changes one of the
three votes at the port and is removed at the next edge.

The pass mover loads the message word's kind, slot and low bits and its
valid flag into one register per copy (message_copy), in the cycle the
ingest and drain copies load theirs, because the copies are placed apart.
Each pass copy registers its own word again at its input. The pass mover
thus acts on a message one cycle later than ingest and drain. This changes no order, because START_PASS
concerns the pass mover alone and each mover flushes its own walks on a
RESET_SEEN without waiting for the others.

The presence map carries SECDED and a scrubber (section 2.3). Every buffer
carries parity: one bit per sample in the read and write buffers and in the
drain buffer, one bit per half in the ingest queue and the write word queue.
A parity error in the read buffers reaches the core with the sample. A parity
error in the ingest path or the write buffer is reported in SLOT_CLOSE or
WRITES_DONE and as an event. The controller checks the parity of every
written word and returns the error with the walk's done (word_error), and
ingest registers both in the same cycle, so SLOT_CLOSE carries an error of
the slot's last word. The write words are thus protected by their parity
alone, and an upset in a word is flagged with the block in SLOT_CLOSE or
WRITES_DONE, not with the line that holds it.

The push strobes and read credits toward the controller are triplicated:
each control copy drives its field from its own register, reset by its own
rst_copy, and each controller copy registers its field and votes it with the
other copies' port registers (*Chirp-Scaling Engine: SDRAM Controller*,
section 4). One upset of a strobe register thus adds or drops no word. The
crossing pointers, the word queues and the counts behind the strobes (the
ingest queue count, the write buffer's queue and the read buffer's credited
pointer) are single, as in every crossing of the engine, and an upset there
can still add or drop a word. The registered holds of the buffers are
triplicated on both sides (section 3.2), and so are the mover's accept and
flush as each read buffer registers them for its credit decision
(control_copy) and the drain's abandon request (abandon_copy). Ingest's 15 request fields are registered in
each
copy beside the state bits they repeat.

8 Resources and timing
======================

mem_movers was synthesized alone with synth_ecp5 -nowidelut at N = 4,096 and
placed and routed out of context with the sdram clock constrained to 166 MHz
and the core clock to 120 MHz (``make -C tb/unit/mem_smoke ooc``). The
resources are listed below, LUT4 counting logic, carry and RAM LUTs.

=============================  =======  =====  ===  ==============
Part                           LUT4     FF     EBR  LUT RAM (16x4)
=============================  =======  =====  ===  ==============
ingest control, one copy       1,457    439    0    0
pass control, one copy         203      58     0    0
drain control, one copy        113      31     0    0
three copies of each           5,319    1,584  0    0
buffers, queues, presence map  2,548    2,092  40   58
and router
mem_movers                     7,867    3,676  40   58
=============================  =======  =====  ===  ==============

The block RAMs are 16 for the pass read buffer, 18 for the pass write buffer
(four-bit slices, see below), 2 for the drain buffer and 4 for the presence
map, whose two ports Yosys maps onto four blocks. The specification's budget
gives the pass staging 38 blocks and 2,400 LUTs and the presence map 2 blocks
in the controller's line, 40 blocks in all, which the movers use exactly. The
presence map takes 2 more than its line and the buffers 2 fewer. The LUTs
exceed the 2,400, mostly for the triplicated ingest control: three copies of
387 state bits, each with a voter per bit and the comparisons of the slot
rules.

The routed maximum frequencies of the last version over eight seeds are
given below.

=======  ==============  ==============
Seed     clk (MHz)       core_clk (MHz)
=======  ==============  ==============
1        162.2           132.2
2        140.6           133.6
3        167.4           126.0
4        170.0           126.2
5        164.5           123.8
6        167.8           129.9
7        166.1           127.9
8        162.5           135.3
=======  ==============  ==============

core_clk meets 120 MHz on every seed. clk meets 166 MHz on seeds 3, 4, 6
and 7 and misses it on the other four, by 1.5 to 25 MHz. The failing paths
run from one ingest copy's registers through the vote into the next state
of the phase, the message word or the pending settings flag of another copy,
five to seven LUTs with routes of 1.1 to 1.8 ns between the copies, which the
out-of-context placer spreads over the die. The crossing paths between the
two clocks routed in about 1.1 ns. The inputs from the SDRAM controller and
the staging arrive from ports here, so the paths through the controller's
voted outputs are timed only in the engine.

With the registered controller ports, mem_movers was synthesized again at
N = 4,096. The cell counts of Yosys before and after are given below (LUT4
without the carry cells, each CCU2C holding two LUTs).

==========  =========  ===========
Cells       Before     Registered
==========  =========  ===========
LUT4        6,499      6,809
CCU2C       510        548
FF          3,676      3,914
DP16KD      40         40
DPR16X4     58         58
==========  =========  ===========

The eight-seed run of the movers alone was not repeated. The movers were
placed and routed with the controller core instead, far apart
(``make -C tb/unit/mem_smoke bridge``, three seeds, *Chirp-Scaling Engine:
SDRAM Controller*, section 7). No path between the movers and the
controller misses 166 MHz there. clk reached 141.8, 149.3 and 149.9 MHz and
core_clk 132.2, 135.9 and 122.3 MHz. The slowest paths of clk lie inside
the movers. In ingest a copy's FLUSH bit runs through the vote of the queue
clear into the push and on into the queue count and the registers that
follow it (7.05 ns, eight LUTs). In the pass mover the voted reset of its
fanout reaches the datapath's registers (about 6.6 ns). Both meet 8 ns.

With the second reset stage of section 1.4 and the changes recorded in
*SDRAM controller, out-of-context timing* (section Controller with the
movers, local resets, main at dcbe771 plus those changes), clk reached 160.4, 150.7 and 161.5 MHz on the same three seeds
and core_clk 127.2, 128.3 and 123.8 MHz. No reset path fails there. The
slowest paths run through the ingest slot rules, the pass write buffer's
take and the controller's scheduler.

With the strobes of section 7 triplicated, the message holding registers
loaded without the vote in their enable, the write buffer's counts formed
ahead of the take and the regions of the run assigned by source file
(*SDRAM controller, out-of-context timing*, section Controller with the
movers, strobes per copy, main at 84b7273 plus those changes), clk reached
156.5, 159.1 and 157.6 MHz and core_clk 125.7, 124.6 and 136.6 MHz on the
same seeds. The worst paths run from a pass copy through the vote of the
flush and the take into the write buffer's queue registers (7 LUTs, up to
0.36 ns short of 6.02 ns), through the ingest slot rules, and from the
write buffer's block RAMs into its raw register (no logic, 0.15 ns short).
The movers' logic in the bridge netlist is unchanged at about 7,900 LUT
equivalents (ingest 4,936, pass 1,813, drain 852, presence map 260, router
34).

With the line release registered in each ingest copy (section 2.5), the
logic from a copy register to the line_release port of mem_ingest is one
LUT (the voter), against five before (the look register through the action
decode, the release select and the voter). The release register itself is
loaded through six LUTs. The out-of-context run of the movers
(``make -C tb/unit/mem_smoke ooc``, seeds 1 to 3) is compared below with the
same run before the change.

=======  ===============  ===============  ===============  ===============
Seed     clk before       clk after        core_clk before  core_clk after
=======  ===============  ===============  ===============  ===============
1        145.5            159.2            130.1            128.4
2        152.6            149.4            124.2            130.0
3        127.2            149.0            119.2            128.4
=======  ===============  ===============  ===============  ===============

clk still misses 166 MHz on all three seeds. The worst paths after the
change run inside one ingest copy from the phase and greeting bits into the
message word (six LUTs, 6.28 ns), from the pass mover's voted reset into its
read buffer's block RAM and from a pass copy into the write buffer's fetch
count. The release paths into the staging are not in this run, because the
staging is outside it.

The write buffer keeps each half in four-bit slices a whole buffer deep,
because a 4,096-word RAM of nine-bit width is two block RAMs deep with a
multiplexer after their outputs, and the block RAM output arrives about
4.3 ns after the clock. The slices cost two block RAMs more than the
nine-bit form.

mem_movers was placed and routed alone again on seeds 1 to 3 (``make -C
tb/unit/mem_smoke ooc SEEDS="1 2 3"``), before and after five changes: the
registered holds of the buffers (section 3.2), the pass and drain outputs
taken from the copies' own registers (section 7), a message register per
pass copy, the triplicated accept, flush and abandon registers of the read
buffers (section 7), and the write buffer's look-ahead sample and fetched
limit kept in registers. The last leaves wr_space as it was in every cycle.
The figures are given below.

=======  ==========  ==========  ===============  ===============
Seed     clk before  clk after   core_clk before  core_clk after
=======  ==========  ==========  ===============  ===============
1        145.5       166.3       130.1            146.8
2        152.6       157.3       124.2            143.8
3        127.2       170.3       119.2            153.4
=======  ==========  ==========  ===============  ===============

Before the changes the slowest clk paths ran from the phase of a pass copy
through the decode of FLUSH and the vote into the write buffer's take and
queue counts (6.6 to 6.9 ns, about 5 ns of route), and on seed 3 from the
vote of a crossing's registers through the hold into the write enable of
the read buffer's RAM (7.9 ns, 6.6 ns of route). The slowest core_clk path
ran from the crossing's vote through the core-side hold into the fetch and
the cursor's clock enables (8.4 ns, 6.9 ns of route), and wr_space took four
carry chains after its registers (7.7 ns). The resources rose by 26 LUT4, 5
CCU2C and 63 flip-flops.

After the changes core_clk meets 120 MHz on every seed with 19 % or more to
spare. Its slowest path runs from the write buffer's core-side crossing vote
through the store into the RAM write enables (6.8 ns). clk meets 166 MHz on
seeds 1 and 3 and misses it on seed 2 by 8.7 MHz. On each of the three seeds
the slowest clk path lies inside the ingest copies, from one copy's register
through the vote and the slot rules into another copy's phase or look-ahead
register (six to seven LUTs, 5.9 to 6.4 ns). nextpnr lists only the worst
path of each clock, so the paths of the pass and drain movers and of the
buffers are known to be no slower than those figures, and on seed 2 they
were not read separately.

The pass mover's zeroing of missing samples was then moved behind its store
register (section 3.3). mem_movers was placed and routed alone (``make -C
tb/unit/mem_smoke ooc``) on the tree of commit 7253342 and on that of commit
8f8ac9d. The figures are given below. On seed 2 before and seed 4 after the
static placer had not converged after 17 and 49 minutes and was stopped, so
those seeds give no figure.

=======  ==========  ==========  ===============  ===============
Seed     clk before  clk after   core_clk before  core_clk after
=======  ==========  ==========  ===============  ===============
1        162.7       160.5       155.2            163.4
3        165.3       167.8       175.1            159.8
4        162.3       \-          157.5            \-
=======  ==========  ==========  ===============  ===============

The store path is not among the worst paths of either tree, because the
buffer's RAM is placed close to the pass mover out of context. The worst
clk paths after the change run from the drain read buffer's crossing vote
into a drain copy's flush (6.2 ns) and from an ingest copy's look register
through the slot rules (6.0 ns), with about 4.5 ns of routing. The change
is made for the engine, where the RAM and the store register sit far from
the presence look-up.

The write buffer's address copies (section 3.2) and the per-copy message
registers (section 1.1) were timed with ``make ooc-write_buffer`` (the
write buffer alone) and ``make ooc-movers`` (the movers with the core to
sdram queue, flow/movers_ooc.v) at 166 and 120 MHz on seeds 1 to 3. The
figures are listed below in MHz for the sdram clock, and the runs are
recorded in *Memory movers and write buffer, out-of-context timing*.

================  ====================  ====================
Unit              Before                After
================  ====================  ====================
write buffer      171.9, 159.7, 152.6   175.1, 174.1, 181.7
movers and queue  155.9, 152.8, 157.5   144.9, 157.4, 163.2
================  ====================  ====================

The write buffer now meets 166 MHz on every seed. Every path from the
queue's head into the movers has 1.3 ns or more to spare after the change,
against 0.6 ns before, with one to three LUTs after the head register
instead of four. The movers still miss 166 MHz on the ingest copies' slot
rules (look registers through the action into the release and lost
registers, 6.1 to 6.9 ns), which neither change touches.

9 Verification
==============

The smoke test (tb/unit/mem_smoke, ``make -C tb/unit/mem_smoke smoke``) runs
the movers in Icarus at N = 64 with the SDRAM controller, four device models
(sim/sdram/sdr_sdram.v, power-up wait shortened to 1 µs with the controller's
POWERUP_CYCLES of 200), the input staging (lin_staging, written as the
deframer writes it) and the two message FIFOs (ctl_msg_fifo). The testbench
plays the sequencer and the core. The sdram clock runs at 125 MHz with the
read phases of the controller's own test, the core clock at 90 MHz and the
link clock at 100 MHz. The core model takes and pushes samples with
pseudo-random stalls and returns each line changed by a key, so every pass
writes new data in place. The sequence is listed below.

=====  ===========================================================================
Step   Content
=====  ===========================================================================
1      restart handshake in both directions, then SETTINGS and CONT
2      block 7 in slot 0: line 9 fails its CRC, lines 20 and 21 never come, a
       frame of another take follows line 12 and line 30 is sent twice
3      block 8 in slot 1, complete. Its first frame closes block 7. Pass 1 of
       block 7 runs beside its ingest.
4      pass 2 (pair staging) and drain of block 7, then SLOT_FREE of slot 0
5      block 9 in slot 0 with lines 0 to 5 and 8, beside pass 1 of block 8. Line
       8 waits for its partner until the timeout places it alone and closes the
       slot.
6      pass 1 of block 9
=====  ===========================================================================

Every message is checked, SLOT_OPEN by its CONT directly after it. Every
sample the core takes in every pass is checked against the expected slot
contents for its value, line index, start of line, missing flag and parity
flag, so data, order and the zero substitution of missing lines are all
covered. The expected contents follow each write-back, so pass 2 checks the
placement of pass 1's words and the drain checks pass 2's. The test also
checks the two dropped frames, no lost block, no parity, presence or message
error event, no push error and no violation in the device models. It prints
``mem_smoke: 1 passed, 0 failed`` and takes about four minutes.

A second test (``make -C tb/unit/mem_smoke presence``) writes every word of
the presence map at N = 64, reads them back, inverts one data bit and one
check bit in the RAM and checks that both read corrected, that the scrubber
repairs both in one sweep and none on a clean map, and that a double error is
flagged on a read and by the scrubber.

``make -C tb/unit/mem_smoke fault`` runs the tests with a wrong expectation
and passes only if they fail. With +fault=1 the presence test expects one
word with a bit changed and fails on its read. With +fault=1 the smoke test expects one
sample of line 3 with one bit changed and fails with 3 errors (the pass 1
reads of blocks 7, 8 and 9). With +fault=2 line 40 of block 7 is expected
missing, and the test fails with 64 errors.

``make -C tb/unit/mem_smoke upset`` runs the smoke test twice with upsets
of the strobes toward the controller, the buffer holds and the pass message
registers. Every 1,009 sdram cycles one of the 24 registers (the
push_strobe of each copy of ingest and pass, the credit_pulse of each copy
of pass and drain, the sdram-side hold_copy of the pass read buffer, the
pass write buffer and the drain buffer, and the valid flag of each
message_copy of the pass mover) is inverted between two clock edges, in
turn over the registers and the copies, which gives 41 upsets in a run. The core-side
hold copies are not inverted by this test. With +upset=1 one copy is inverted at a time and every check must still
pass. With +upset=2 two copies of the same strobe are inverted together,
which the vote cannot mask, and the run must fail. The upset campaigns of
mem_ingest, mem_pass and mem_drain (``make fault``) list the push and
credit fields among the voted ports, so they invert every bit of the strobe
registers as well.

``make -C tb/unit/mem_smoke -f release.mk release`` runs the smoke test
with a second top level (ingest_release_check.v) that compares the voted
line_release in every cycle with the release that the voted phase, the
action and execute flags and the registered hold of copy 0 call for in the
same cycle. It runs the plain sequence and the one with two repeats
between lines 10 and 11, and one with an upset of one copy's release
register every 613 cycles. All three must pass. With +shift=1 the rule is
taken a cycle late, and with +upset=2 two copies are inverted together.
Both must fail.

The cases below were not run: resets of each domain in mid-traffic, a block
that finds no free slot (overrun and lost block), parity error injection into
the buffers, upsets of the triplicated state other than the strobes, N other
than 64 and the full-length N = 4,096 runs.
