.. ===========================================================================
.. sdram.rst : SDRAM controller and tiled addressing
.. ===========================================================================

=========================================
Chirp-Scaling Engine: SDRAM Controller
=========================================

The SDRAM controller runs the two 32-bit SDR SDRAM channels as one 64-bit
memory for the four clients of the sdram domain (125 MHz): the ingest writer,
the drain reader and the pass reader and writer of passes 1 and 2. Both
channels share one command and address bus and run in lockstep. Every client
request is a walk, a whole azimuth line or range line pair of one frame slot,
and the controller splits it into row visits of 32 words. One row visit opens
one row in all four devices, streams 32 column commands with burst length 1
and closes the row by auto precharge on its last column. The row of the next
visit is opened in another bank while the current one streams.

The scheduler and the four walk address generators form the control state.
It is triplicated, and every copy computes its next state from the vote of all
three. Every SDRAM pin has its registers in the I/O cell on the sdram clock,
the read data included, and the read window is placed by the phase of the
forwarded SDRAM clocks.

The client ports are registered on both sides, because the placer puts the
controller beside the SDRAM pins and the movers beside the input link, on the
far side of the die. Every control signal leaves a register of each control
copy and is voted by the receiver into registers of its own, so no path
between the controller and a mover crosses the die with logic at both ends.
Walks are handed over with a request and an accept toggle, write words pass
through a 16-word queue in the controller under credits, and read words and
their valid leave through one more register stage.

The modules are listed below.

=================  ======================================================
Module             Function
=================  ======================================================
sdram_controller   top level, core and pin cells
sdram_core         request vote, write queues, write data, read registers
sdram_core_select  write select vote and multiplexer of one byte
sdram_control      three control copies and the voters of their outputs
sdram_copy         one control copy, kept as its own hierarchy
sdram_sched        command scheduler, bank table, refresh, arbiter
sdram_walk         walk address generator, one per client port
tile_addr          tiled address of one memory word
sdram_phy          pin registers, data pads, fabric pin stages
sdram_io_reg       one I/O-cell register
sdram_pad          bidirectional data pad
sdram_clock_out    forwarded SDRAM clock, placed in engine_top
tmr_vote           bitwise two-of-three majority
=================  ======================================================

1 Memory organization
=====================

1.1 Devices and mode
--------------------

Each channel holds two x16 devices of 512 Mbit with 4 banks, 8,192 rows and
1,024 columns. The four devices together store one 64-bit word per column,
with channel A in bits 31:0 and channel B in bits 63:32 (Arithmetic and
Frames, section 2). The byte masks are tied low on the board, so every write
is a whole word.

The mode register is loaded with 0x030: burst length 1, sequential bursts,
CAS latency 3, programmed burst length for writes. Burst length 1 lets every
cycle carry its own column address. An azimuth walk steps the column by 32
from word to word, so a burst of 2, 8 or a full page would carry words of
other lines. With burst length 1 both walk kinds stream at one word per cycle
inside a row, and the only command-bus cost is the one ACTIVE per visit.

1.2 Tiled addressing
--------------------

A slot of N range samples by N echo lines holds N/2 line pairs p, each pair
being lines 2p and 2p+1, by N range columns c. Memory word (p, c) holds the
samples of lines 2p and 2p+1 at column c. One open row of the four devices
holds a tile of 32 line pairs (64 lines) by 32 columns, 1,024 words. The tile
coordinates are ty = floor(p/32) and tx = floor(c/32). Slot s occupies rows
2,048s to 2,048s + 2,047 of every bank.

The address of word (p, c) in slot s is given below.

=========  ==================================================================
Field      Value
=========  ==================================================================
bank       (tx + ty) mod 4
row        2,048 s + floor((ty · N/32 + tx) / 4)
column     32 (p mod 32) + (c mod 32)
=========  ==================================================================

A slot holds N/64 by N/32 tiles. For N of 128 or more, N/32 is a multiple of
4, so the row is 2,048 s + ty · N/128 + floor(tx/4). The four tiles that share
a row in a slot have the same ty and tx = 4k to 4k + 3, so their banks are
distinct and the mapping is one to one. At N = 64 a slot is one tile row of
two tiles (ty = 0, tx = 0 and 1), which share row 2,048 s in banks 0 and 1.
At N = 4,096 a slot uses rows 0 to 2,047 of its range in every bank, all of
its 64 MiB. Four slots fill the memory.

Walking ty or tx by one moves to the next bank, so both walk kinds visit the
banks in turn. The last tile of an azimuth walk and the first tile of the
next azimuth walk (ty = N/64 − 1 and ty = 0) differ by N/64 mod 4, which is
not zero for N of 256 or more, and the same holds for range walks with N/32.
At N = 64 consecutive azimuth walks hit the same tile and bank.

1.3 Walks
---------

An azimuth walk reads or writes one range column c of every line pair, N/2
words in order of p, in N/64 row visits. A range walk covers one line pair p
over every column, N words in order of c, in N/32 row visits. Every row visit
is 32 words of one tile with a fixed c mod 32 (azimuth) or p mod 32 (range).
Ingest writes range walks. Pass 1 reads and writes azimuth walks, pass 2
reads and writes range walks, and the drain reads azimuth walks.

2 Client interface
==================

2.1 Ports
---------

Four client ports share the controller: ingest (write), drain (read), pass
read and pass write. Every port carries the walk and status signals of the
table below, with the port's name as prefix (ingest_request,
pass_read_walk_index and so on). All signals belong to clk. A signal of
width 3·w carries one field of w bits from each of the client's three control
copies (copy k in bits k·w to k·w + w − 1) into the controller, or from each
of the controller's three copies out to the client. Every such signal leaves
a register of its copy and is voted by the receiver. The receiver must take
the vote into a register, with at most a little logic between.

==================  =====  ===========  =================================================
Signal              Dir    Width        Function
==================  =====  ===========  =================================================
request             in     3            request toggle, a new walk when it differs from accept
walk_slot           in     6            frame slot s
walk_range          in     3            1 for a range walk, 0 for an azimuth walk
walk_index          in     3·LOG2N      c of an azimuth walk, p of a range walk
flush               in     3            abandon the port's walks (section 2.5)
accept              out    3            accept toggle, set level with request when taken
idle                out    3            the port's flush is seen and nothing of it is left
done                out    3            one-cycle pulse at the end of each walk
==================  =====  ===========  =================================================

The write ports (ingest, pass_write) add the data signals below.

==================  =====  ===========  =================================================
Signal              Dir    Width        Function
==================  =====  ===========  =================================================
push                in     3            the word on word enters the port's queue
word                in     66           write word, channel B in 63:32, even parity of
                                        channel A in bit 64 and of channel B in bit 65
credit              out    3            one pulse for each word that has left the queue
word_error          out    1            parity error in the word of the last done walk
==================  =====  ===========  =================================================

The read ports (drain, pass_read) add the signals below. Both read ports see
the same data register.

==================  =====  ===========  =================================================
Signal              Dir    Width        Function
==================  =====  ===========  =================================================
credit              in     3            one pulse grants room for one row visit (32 words)
data                out    64           read word, channel B in 63:32
valid               out    3            data holds the port's next word
==================  =====  ===========  =================================================

The controller ports below are common to all clients.

==================  =====  ===========  =================================================
Signal              Dir    Width        Function
==================  =====  ===========  =================================================
clk                 in     1            sdram clock, 125 MHz
clk_read_a          in     1            clock of sdram_core's channel A read register, clk
clk_read_b          in     1            clock of sdram_core's channel B read register, clk
rst_copy            in     3            reset of each control copy, from its own synchronizer
sd_*                                    SDRAM pins, as the top-level port list
==================  =====  ===========  =================================================

The parameters are listed below. The timing parameters are in clk cycles.
Each must be at least 2 and fit its counter: T_RCD and T_RAS at most 8, T_RRD
at most 4, READ_TO_WRITE at most 8, T_WR + T_RP at most 16,
REFRESH_INTERVAL at most 1,024 and POWERUP_CYCLES at most 16,384.

==================  =========  ==================================================
Parameter           Default    Meaning
==================  =========  ==================================================
LOG2N               12         N = 2^LOG2N, even, 6 to 12
READ_LATENCY        11         cycles from a READ decision to read data valid
POWERUP_CYCLES      12,500     power-up wait, 100 µs
REFRESH_INTERVAL    976        cycles between refresh requests, 7.81 µs
T_RCD               3          ACTIVE to READ or WRITE
T_RP                3          PRECHARGE to ACTIVE or REFRESH
T_RAS               6          ACTIVE to PRECHARGE
T_RRD               2          ACTIVE to ACTIVE of another bank
T_WR                2          last write data to PRECHARGE
T_RFC               9          REFRESH to any command
T_MRD               2          LOAD MODE to any command
READ_TO_WRITE       5          READ to WRITE, CL + 2, bus turnaround
PASS_RUN            8          row visits of one pass port before the other gets a turn
==================  =========  ==================================================

2.2 Walk commands
-----------------

A client asks for a walk by setting walk_slot, walk_range and walk_index and
inverting request in the same cycle, and only while request is level with
the voted accept. Each control copy registers the vote of request and the
fields, and the port's walk generator loads them when it is free, the
request differs from its accept and the port is not flushed. In that cycle
accept is set level with the request, so a request is taken exactly once,
however late either side sees the other. The client must hold the fields
until accept comes back level, which is its sign that the walk was taken.
At most one request per port is in flight, and the controller's registered
copy of it waits there while the generator still holds the walk before, so
back-to-back walks lose no time.

The generator is free again once the scheduler has taken the last row visit
of the walk, so the next walk can be loaded while the words of the previous
one still stream. Walks of one port are served in the order requested. The
upper bit of walk_index is ignored for a range walk.

2.3 Write data
--------------

Each write port has a queue of 16 words of 66 bits in the controller, in
LUT RAM. The client pushes a word by raising push with the word, both from
registers, and the controller registers them once more before the queue.
Each control copy registers its own field of push into its port registers
and into a write enable register of its own. The enable and the copy's tail
pointer are registered again beside the queue (write_copy in sdram_core),
one register set per copy, and the queue is written on the vote of those
three, so one wrong push field neither adds nor drops a word. The word
waits in two registers and is written into the queue two cycles after the
controller's push register. The copies count it in the same cycle, one
cycle after the tail has moved, so the arbiter and the column decision
never see a word before it is in the queue. The word itself is single and
carries its parity (section 4). A client may push only while it holds a credit. It
starts with 16 and gets one
back with every credit pulse, which the controller sends from each copy in
the cycle after a word has left the queue. A word on its way in holds its
credit, so the queue, the words and credits in flight and the client's
credits always add up to 16, and the queue never overflows however long the
paths are.

The arbiter grants a write visit only to a port whose queue is not empty,
and a WRITE goes out in every cycle of the visit in which the queue holds a
word. A pass write client therefore starts pushing the words of a visit only
when it holds all 32, so the queue refills faster than the visit takes
words and a row is never held open waiting. The words of a walk are taken in
walk order. A queue that runs dry inside a visit is legal, but it holds the
row open and stops every other port until the next word or a forced refresh
interrupts the visit (section 3.4).

The word leaving the queue goes into the write data register with its
parity bits, and the parity is checked there. An error is sent as a pulse on
word_error in the same cycle as the done of a walk whose last word it is, or
earlier, so a client that reports a walk at its done has seen every error of
it.

2.4 Read data and credits
-------------------------

A read port grants room with credit pulses, one pulse for 32 words. Each
control copy registers its own field of the pulse, votes the three
registered fields, keeps a count of up to 15 visits per read
port, starts a read visit only while the count is not zero and takes one from
it at the start. After reset and after a flush the count is zero, so the
client sends the credits of its free room first. The client must hold at
most 15 unused credits, counting those on their way. Since a credit is room
that the client has set aside, the paths of the credit and of the words only
delay its use and never overrun it. A read port takes every word in the cycle
its voted valid is high. The words of a walk arrive in walk order, each with
valid, and never faster than one a cycle. valid and done leave each copy's
registers and data leaves one more register, so the three reach the client in
the same cycle.

2.5 Done, idle and flush
------------------------

done pulses once per walk. On a write port it comes two cycles after the last
WRITE command of the walk has left the scheduler, so any walk requested after
the client has seen it, on any port, sees the data. On a read port done comes
with the valid of the last word of the walk.

flush is a level. While the controller sees it the port's generator drops its
walk and loads none, accept follows request, so a request not yet taken is
cancelled, the port is not granted new visits, a read port's credit count is
cleared and a write port's queue is emptied and takes no push. A visit
already granted runs to its end: a flushed write visit writes whatever is in
the write data register, and a flushed read visit still raises valid. done
may or may not pulse for the flushed walk.

idle is raised only while the controller sees the port's flush and the port
has no walk, no visit and no read word in flight, and it leaves the same
copy register stage as done, valid and the write credits. A client holds
flush until it has seen idle low and then high during the same flush, with
accept level with request. An idle that is high when the flush starts may
be the answer to an earlier flush that ended less than a round trip before,
so it is not taken. The order of events after a client raises flush in cycle
t is listed below for the shortest case, with the port idle and nothing on
its way back.

=======  ===================================================================
Cycle    Event
=======  ===================================================================
t        client: flush register set, no more requests, pushes or credits
t + 1    controller: flush seen, accept set level with request, queue
         cleared, credit count cleared. A read credit the client gave in
         cycle t (its last) arrives in t + 2 and is cleared too.
t + 1    controller: idle with the flush seen, registered for t + 2
t + 2    client: last credit, done, valid and word_error of the port arrive,
         all before or with the idle they precede
t + 3    client: idle registered in its copies, seen high after it was seen
         low in t or t + 1
t + 4    client: flush dropped, so the controller keeps the flush for t + 1
         to t + 4 at least
=======  ===================================================================

Every read word, done, credit and word_error of the port leaves the
controller before or with the idle that answers the flush, and all take the
same path to the client, so none arrives after the client has left its
flush. A client whose logic is in reset holds its registers at zero, with
request level with the controller's reset accept, so no transfer is made
with it.

2.6 Ordering and latency
------------------------

Commands leave in the order the scheduler decides them, so a READ decided
after a WRITE to the same word returns the new data. The controller does not
order walks of different ports by itself. A reader must wait for the writer's
done before it requests a walk over the same words.

The latencies are given below in clk cycles, counted from the client's
register or the controller's decision to the event at the client's port. With the memory idle, the first word of a read walk
reaches the client's port about 18 cycles after it inverted request. A visit waits
in addition for the visit of another port under way (34 cycles) and for a
refresh in progress (about 20 cycles).

======================================================  ==========================
Event                                                   Cycles
======================================================  ==========================
request inverted to the walk loaded in the generator    2
walk loaded to the ACTIVE of its first visit            4
ACTIVE to the first READ or WRITE                       3 (T_RCD)
READ decision to read data valid at the client's port   READ_LATENCY + 1
word pushed to the queue, ready for a WRITE             3
WRITE of a word to its credit at the client's port      1
last WRITE of a walk to its done at the client's port   2
request inverted to accept at the client's port         2
last column of a visit to the first of the next         2, same port or not
======================================================  ==========================

3 Scheduling
============

3.1 Row visits
--------------

The scheduler holds two visit records, the current visit, which streams its
columns, and the next visit, chosen by the arbiter. Each record keeps the
bank, row, walk kind, fixed column bits, column count and flags of one visit.
A row is opened in a slot booked one cycle ahead. The cycle of the booked
slot carries the ACTIVE and no column command, so the column decision never
waits on the bank table. The next visit's row is opened as soon as its bank is
free and tRRD has passed, normally early in the current visit.

A column command goes out in every cycle in which the current visit's row is
open past tRCD, no slot is booked and, for a write, the port's valid is high
and the turnaround has passed. The 32nd column carries auto precharge (A10).
The spent record is handed over to the next visit one cycle later, and the
bank table sees the precharge in that cycle, one cycle late, with one cycle
less to wait. A visit therefore takes 34 command cycles in steady state: 32
columns, one ACTIVE slot and one hand-over cycle.

The bank table keeps, per bank, an open flag, a free flag and a wait count.
After a READ with auto precharge the bank may be opened again T_RP + 1 cycles
later, after a WRITE with auto precharge T_WR + T_RP cycles later. tRAS and
tRC are met by construction, because a visit has 32 columns after its
ACTIVE.

READ to WRITE needs CL + 2 = 5 cycles, because without byte masks the read
word must have left the bus before the controller drives it. WRITE to READ
needs no gap.

3.2 Arbitration
---------------

The arbiter picks the port of the next visit one cycle before the next-visit
record is free, and the pick is loaded the cycle after. A port is eligible
when its walk generator holds a visit, it is not flushed, and a write port has
valid high or a read port has credit. The ingest port wins over all others,
the drain port over the pass ports. The pass read and pass write ports share
the rest. The port of the last pass grant keeps it while it stays eligible,
for at most PASS_RUN consecutive visits when the other is waiting, so the
read-to-write turnaround is paid at most once per 2 · PASS_RUN visits.

3.3 Timing parameters
---------------------

The defaults assume a 133 MHz speed grade of 512 Mbit SDR SDRAM, with the
figures below taken as the assumed device data. Every value is rounded up to
whole 8 ns cycles.

=========  ===========  ===========
Figure     Device       Cycles
=========  ===========  ===========
tRCD       20 ns        3
tRP        20 ns        3
tRAS       44 ns        6
tRC        66 ns        by construction (35 or more)
tRRD       15 ns        2
tWR        15 ns        2
tRFC       66 ns        9
tMRD       2 tCK        2
tREFI      7.81 µs      976
=========  ===========  ===========

3.4 Refresh and mode reload
---------------------------

A refresh request falls due every REFRESH_INTERVAL cycles, 976 cycles or
7.81 µs, so 8,192 requests take 63.96 ms. Pending requests are counted.
While one is pending no row is opened, the rows in use finish their visits
and the REFRESH is booked once every bank is idle. When a second request falls
due before the first was served, which happens only if a write port stalls
inside a visit, every open row is closed at once with PRECHARGE ALL (after
tRAS and tWR), the requests are served and the interrupted visit opens its
row again. The reopened row waits tRAS before its first column, because its
auto precharge may come with it. So every REFRESH follows the one before it
within 2 · REFRESH_INTERVAL + 20 cycles, 15.8 µs, well inside the eight
postponed refreshes that the devices allow.

Every 1,024th refresh is followed by a LOAD MODE with the same mode word,
before any other command. The address pins carry the row of a booked ACTIVE
or the column of the streaming visit, and the mode word otherwise, so during
every REFRESH and LOAD MODE they hold 0x030 with bank 0. A single upset of a
command pin register that turns a REFRESH into a LOAD MODE loads the correct
mode, and the reload repairs an upset of the devices' mode register within
8 ms.

3.5 Power-up
------------

After reset the controller drives NOP with CKE high for POWERUP_CYCLES
(100 µs), then PRECHARGE ALL, two REFRESH commands each followed by tRFC, and
LOAD MODE. The refresh timer starts after that. Walk commands are accepted
during power-up, and their visits wait for it to end. The same sequence runs
after every sdram reset, which abandons the memory contents.

4 Upset protection
==================

The control state of one copy is the 182 + 3 · READ_LATENCY bits of the
scheduler, 2 · LOG2N bits per walk generator and 4 · LOG2N + 58 bits of port
registers, 402 bits at LOG2N = 12 and READ_LATENCY 6. The port registers
hold the requests, walk fields and flushes of the clients, each
copy's own field of their push strobes and read credits, the four accept
toggles and the pointers, counts, not-empty flags and late push flags of
the two write queues. Every copy votes the three client copies'
requests, walk fields and flushes itself, so each port register takes its
next value from a LUT of its own copy. A vote shared by the three copies
was packed beside one of them and left the other two as loose flip-flops,
which the placer put far from their copies. sdram_sched and sdram_walk are combinational. Each takes its voted state as
state_q and returns state_d, so the same modules serve any number of copies.
sdram_copy votes the three copies' registers with tmr_vote, computes the next
state and registers it, so a single upset is removed in one cycle. It carries
the keep_hierarchy attribute, and the synthesized netlist holds three
instances. Each copy has its own reset input (rst_copy), so the two others
outvote and restore a copy that is reset alone. The copy registers its reset
once more in eighteen leaf registers, three in each of six rst_fanout
instances. The leaves and the groups that they clear are listed below.

======  ==================================================================
Leaves  Registers cleared
======  ==================================================================
9       scheduler state, in nine groups of 22 or 23 bits
4       walk state, one generator each
1       command word, write select and queue write enables
1       client outputs (done, idle, read valid and last, credit)
2       write queue pointers, counts and flags, late pushes, push strobes,
        read credits, accept toggles and flushes
1       request toggles
======  ==================================================================

Each leaf thus drives about 25 resets and is placed beside them, where a
single register per third of the copy drove over a hundred across the copy.
The leaves sit in separate
instances because synthesis merges equal registers of one module even when
they carry keep. Reset is asserted at once and released one cycle after
rst_copy, and the power-up count of section 3.5 starts a cycle later. The
walk slot, range and index of the port registers take no reset. They follow
the clients' outputs in every cycle and are used only behind a request
toggle.

Each copy also registers its command word (CKE, command, bank, address, data
enable), its queue write enables, its write select and the outputs to the
clients (idle, done, read valid and write credits, with its own accept
toggles). sdram_control votes the command and the queue read address, and
the voted command passes two fabric stages into the pin registers. The
client outputs are voted by the clients. The queue write enables and tail
pointers of the three copies are registered in write_copy beside the queues
and voted there. Each byte of the write data select (sdram_core_select,
kept as its own hierarchy) votes the three write select registers itself,
so that no single voter drives the 66 selects. The write_copy registers are
triplicated but not held in the copy regions, so they are placed together
beside the queues. The stages, the pin registers, the write queues and
write data register (which carry parity), the two registers of the write
words, and the read input, stage and data registers are single. An upset there corrupts one command or word, or loads a
wrong mode word (see the specification, section 9).

The push strobes and read credits arrive as three fields, one from each
control copy of the client, and each copy of the controller registers its
own field beside its other port registers. The next cycle's vote of the port
registers masks a wrong field, so one upset of a strobe register at either
end adds or drops no word. The write words are single registers that carry a
parity bit per half. An upset in a word, in its queue entry or in the write
data register is found by the parity check of section 2.3 and reported with
the walk's done on word_error, and the client reports it with the walk
(ingest in SLOT_CLOSE, the pass mover in WRITES_DONE). The word is still
written, so the error marks the block rather than the line that holds it.
word_error and its checked flag are single, and an upset there reports an
error that did not happen.

5 Pins and I/O cells
====================

5.1 Pin registers
-----------------

The command, address, CKE and DQ output registers, one DQ enable register
per pin and one DQ input register per pin sit in the I/O cells (SIOLOGIC on
the top and bottom banks), all on clk. They are plain registers with the
syn_useioff attribute, which nextpnr-ecp5 0.11 packs into the cell: an
output register that drives only its pad becomes OREG, an enable register
that drives only the pad's T input TSREG, and an input register fed only by
its pad IREG. A register with the attribute that cannot be packed stops
nextpnr with "Failed to pack flipflop ... with 'syn_useioff' set into
IOLOGIC", so the attribute is also a check. The primitives IFS1P3DX and
OFS1P3DX are mapped by Yosys to the same register with the attribute and
give the same cells. The ODDRX1F of the forwarded clocks is packed as the
cell's DDR mode (IDDRX1_ODDRX1). The DDR cells used as single-rate registers
were not tried, because the plain registers fill every pin. An I/O cell has
one clock for its input, output and enable registers, and all three run on
clk here. Each sdram_io_reg is kept as its own hierarchy, because synthesis
would otherwise merge the 64 equal enable registers into one, which cannot
sit in 64 cells. The DQ pad is an explicit BB
buffer driven by the enable register's output as T, since an inferred
tristate puts an inverter between the register and the buffer and the enable
then stays in the fabric.

Every output passes OUTPUT_STAGES = 2 fabric stages before its pin
register, so a pin is reached three cycles after the controller's command
register. The command, address and write data bits each have their own
chain of two registers. The DQ enable is one voted bit for 64 pins on three
sides of the die, and a first stage per pin would be placed beside its pad,
which leaves the whole route from the vote to a far pad in one cycle. Its
first stage is therefore shared by a group of nearby pads, and only the
second stage is per pin. The shared register drives a short net to its group
and can be placed between the controller and the pads. The stage count and
the latency are the same as for the other pins. The groups follow the pin
plan, as the following table shows, and must be revised when a DQ pin moves.

=====  ====================  ====  ====================
Group  Pins                  Size  Side
=====  ====================  ====  ====================
0      sd_dq_a[7:0]          8     top
1      sd_dq_a[15:8]         8     top
2      sd_dq_a[23:16]        8     top
3      sd_dq_a[31:24]        8     top
4      sd_dq_b[8:0]          9     bottom, left corner
5      sd_dq_b[23:10]        14    bottom, right corner
6      sd_dq_b[9], [31:24]   9     top, right corner
=====  ====================  ====  ====================

The shared stages are instances of sdram_io_reg with PAD = 0, kept as
hierarchy like the pin registers, so synthesis does not merge the seven
equal registers.

The forwarded clocks sd_clk_a and sd_clk_b leave ODDRX1F cells with D0 high
and D1 low, clocked by PLL A's CLKOS2 and CLKOS3, which run 3.333 ns after
clk (specification, section 7.1). engine_top instantiates them, because the
controller has no port for the two PLL outputs. sdram_phy keeps its
sd_clk_a and sd_clk_b outputs for the controller's port list and drives
them low, and engine_top leaves them open.

In simulation sdram_pad and sdram_clock_out use behavioural code, and
sdram_clock_out passes its clock straight through. Synthesis (where the
SYNTHESIS macro is defined) uses BB and ODDRX1F.

5.2 Read path and latency
-------------------------

The DQ input registers take the read word on clk, four cycles after the
READ left the pin registers. The forwarded clock phase puts the device edge
of the READ about 7.1 ns after clk, and the devices drive the word tAC after
the device edge CL − 1 = 2 cycles later, so the word is valid at the input
registers across the fourth clk edge after the READ (*Chirp-Scaling Engine:
I/O Timing*, section 4). The word then passes INPUT_STAGES = 1 fabric stage in
sdram_phy, for both channels so that the halves stay aligned, because
channel B's bottom pins sit across the die from the controller. sdram_core
takes it into the register that was the capture register (capture_a and
capture_b), now on clk through clk_read_a and clk_read_b, and then into its
read data register (read_data).

READ_LATENCY is the length of the scheduler's read valid pipeline. It
counts the cycles from the READ decision to read_data, which takes the word
at the edge at which the valid reaches the last stage. The valid and the word then pass one more register each (the
copies' read valid register and read_word) to the client. The registers of
the read path are listed below with the clk edge, counted from the decision,
at which each takes the READ or its word.

=============================================  =====
Register                                       Edge
=============================================  =====
command register of each control copy          1
fabric stages, OUTPUT_STAGES = 2               2, 3
pin register (OREG)                            4
DQ input register (IREG)                       8
fabric stage, INPUT_STAGES = 1                 9
former capture register, capture_a, capture_b  10
read data register, read_data                  11
=============================================  =====

READ_LATENCY is thus 2 + OUTPUT_STAGES + 4 + INPUT_STAGES + 2 = 11. engine_top
sets 11, and the controller's default is 9 + OUTPUT_STAGES for the one input
stage. The count holds for any board whose delays keep the read window
around the sampling edge, which the budget of the I/O Timing part checks
with the assumed figures. A board that moves the window by a cycle needs
both the forwarded clock phase and READ_LATENCY changed.

6 Efficiency
============

A row visit takes 34 cycles for 32 words, 94.1 %. A refresh costs about 20
cycles every 976 (the visit ends, the banks recover, tRFC, the next ACTIVE
and tRCD), 2 %. Each read-to-write turnaround costs 4 cycles. So the expected
figure is about 92 % for a single walk kind and slightly less for a pass that
reads and writes, against the specification's requirement of 70 % and its
target of 85 %.

The smoke test measures the efficiency as data cycles over all cycles from
the first to the last column command of a phase, with refresh running, at
N = 256. The results are given below, with the client ports registered and
as they were before. The registered ports cost no cycle here, because a
port's next request arrives long before its next visit is picked, and the
write queues refill faster than a visit takes words.

=====================================  ==========  ===========  ============
Phase (N = 256, refresh every 976)     Words       Registered   Before
=====================================  ==========  ===========  ============
range write (ingest)                   32,768      92.6 %       92.6 %
azimuth read (drain)                   8,192       92.7 %       92.7 %
range read (pass read)                 8,192       92.7 %       92.7 %
azimuth pass read and write, ingest    10,240      87.7 %       87.7 %
range pass read and write              8,192       86.6 %       86.6 %
=====================================  ==========  ===========  ============

The two pass rows were given as 92.2 % and 92.1 % in an earlier version of this
table. The efficiency run of the unregistered controller gives 87.7 % and
86.6 %, as above, so the earlier figures do not describe that design either.
The cause of the difference was not examined.

The queue write of commit 4d221b2 lands one cycle later (section 2.3). The
azimuth pass and ingest phase then takes 11,683 cycles instead of 11,677
(87.6 %), and the other phases take the same number of cycles as on main at
12a2e5f.

At N = 64 an azimuth walk is one visit, and consecutive azimuth walks hit the
same bank, so an azimuth read there reaches only 82 %. This does not occur at
N of 256 or more.

7 Resources and timing
======================

sdram_core (the controller without its pin cells) was synthesized alone with
synth_ecp5 -nowidelut at LOG2N = 12 and placed and routed out of context with
the sdram clock constrained to 166 MHz. The resources of the unregistered
ports are listed below. No block RAM or multiplier is used, against the
specification's 3,600 LUTs and 8 block RAMs.

==========================  =========  =========
Part                        LUT4       FF
==========================  =========  =========
one control copy            955 + 72   318
three copies                3,081      954
write data, read capture    102        192
sdram_core                  3,183      1,146
pin registers (I/O cells)   0          148
==========================  =========  =========

The LUT4 count includes 216 carry LUTs. The placed and routed maximum
frequency of clk over eight seeds is given below.

=======  ==========
Seed     Fmax (MHz)
=======  ==========
1        177.5
2        186.6
3        183.8
4        184.3
5        186.9
6        193.2
7        183.1
8        187.3
=======  ==========

Every seed meets 166 MHz. The capture-to-re-timing paths of the read clocks
of that design, which had fabric capture registers, routed in 1.6 to 1.7 ns.

The registered client ports were synthesized the same way. The cell counts
of Yosys before and after are given below (LUT4 without the carry cells,
each CCU2C holding two LUTs, each TRELLIS_DPR16X4 a 16 × 4 LUT RAM).

==========================  ==============  ==============
Cells                       Before          Registered
==========================  ==============  ==============
one control copy, LUT4      949             1,106
one control copy, CCU2C     36              48
one control copy, FF        318             434
sdram_core, LUT4            2,949           3,519
sdram_core, CCU2C           108             144
sdram_core, FF              1,146           1,696
sdram_core, DPR16X4         0               34
==========================  ==============  ==============

The controller thus holds about 3,800 LUTs and 34 LUT RAM blocks, over the
specification's 3,600 LUTs. The 8 seeds of the timing run above were not
repeated for the registered ports. pack_check on the engine's SDRAM pins
routed the whole controller at 182.1 MHz (seed 1).

The ports themselves were timed with the movers attached
(``make -C tb/unit/mem_smoke bridge``, section 8 of *Chirp-Scaling Engine:
Memory Movers*). The controller's registers and RAMs were confined to the
top right corner (x 88 to 124, y 2 to 40) and the movers' to the left
(x 2 to 62, y 16 to 93), as the engine places them, and clk was constrained
to 166 MHz. Registers that take the name of a port of the harness, such as
the pushed words, were left free. The results, on the tree of commit
65404ce, are given below, each path with its logic between the two
registers.

=======  ==========  ===========================  ===========================
Seed     clk (MHz)   worst controller to movers   worst movers to controller
=======  ==========  ===========================  ===========================
1        141.8       5.06 ns, 1 LUT               4.18 ns
2        149.3       5.16 ns, 1 LUT               4.29 ns
3        149.9       5.94 ns, 1 LUT               4.30 ns
=======  ==========  ===========================  ===========================

With the push strobes and read credits triplicated and the harness's
regions assigned by source file instead of name (main at 84b7273 plus those
changes), clk reached 156.5, 159.1 and 157.6 MHz on seeds 1 to 3. On seed 3
one path from the answer register of controller copy 0 through an ingest
vote into a copy register misses 6.02 ns by 0.14 ns, with 4.02 ns of its
6.17 ns in the route between the two corners. The other seeds have no
failing path between the units.

On the tree of 65404ce no path between the two misses 6.02 ns on any seed.
Each crosses from a
register of a controller copy through the mover's vote into a register of a
mover copy, or back, and about 90 % of it is routing. The paths that keep
clk below 166 MHz lie inside the ingest and pass movers (section 8 of their
document). The whole controller, placed with the engine's SDRAM
pins (pack_check, section 8), packs 84 output registers, 64 enable registers
and 2 ODDRX1F into the I/O cells. With one data enable register per group of
nearby pads (section 5.1) it meets 125 MHz at 182.1 MHz (seed 1, commit
65404ce), against 138.8 MHz with the enable fanned out from the vote to
every pin.

The local reset leaves of section 4 and the vote of the client requests in
each copy were timed out of context with the unit's own target, sdram_core
alone with clk at 166 MHz (``make -C tb/unit/sdram_smoke ooc``), on seeds 1
to 6, on the tree of commit 7253342 and on that of commit 0385a58. The
results are listed below.

=======  ============  ============
Seed     Before (MHz)  After (MHz)
=======  ============  ============
1        166.4         162.8
2        181.6         155.5
3        165.7         171.5
4        166.4         171.0
5        178.0         177.2
6        170.1         177.8
=======  ============  ============

Five seeds meet 166 MHz before and four after. The worst paths of seeds 1
and 2 after, and of seed 1 before, run from a register of one copy through
the vote and four or five LUTs of the scheduler or the port logic of a
copy, with 4 to 5 ns of their 6 to 6.4 ns in routes. No reset path is
among them. Two test trees that are not kept, one with the leaves alone and
one with the votes in the copies alone, reached 170.3, 168.3 and 174.7 MHz
on seeds 1 to 3 and 170.6 and 175.0 MHz on seeds 1 and 2, so the spread
between seeds is larger than either change. The change adds 45 flip-flops
(the leaves) and 86 LUT4 to sdram_core, which synthesizes to 3,641 LUT4,
144 CCU2C and 1,750 flip-flops. The paths that
the change is made for cross the die between the copy regions of the
engine and do not arise out of context, so the full-device run decides
it.

The queue write stage and the write select registers of section 4 were
timed the same way on seeds 1 and 2, on main at 12a2e5f and on commit
4d221b2, and also with the copies and the write queues placed where the
routed engine puts them (``make -C tb/unit/sdram_smoke ooc-far``, clk at
125 MHz). The results are listed below in MHz.

=====================  ==============  ==============
Run                    Before          After
=====================  ==============  ==============
ooc, 166 MHz           162.8, 155.5    176.9, 169.3
ooc-far, 125 MHz       125.1, 125.9    146.2, 144.0
=====================  ==============  ==============

Placed apart, the controller was limited by the write select path of the
engine (8.00 ns) and is now limited by the queue read address, from a
copy's head register through the vote and the LUT RAM into the write data
register (6.84 and 6.95 ns). The record is in *SDRAM controller,
out-of-context timing*, section "Controller core, queue writes beside the
queues". sdram_core now synthesizes to 3,624 LUT4, 144 CCU2C and 1,927
flip-flops, against 3,641, 144 and 1,750 before.

8 Verification
==============

The smoke test (tb/unit/sdram_smoke, make smoke) runs the controller with
four instances of the device model sim/sdram/sdr_sdram.v in Icarus, with the
model's default timing. The instances sit in sdram_smoke_devices.vh, and the
violations that the models count fail the run. The model places the device
behind its paths to the pin registers: the clock arrives 3.747 ns and the
command, address, DQM and write data 4.024 ns after they leave the engine's
cells, and read data reach the input registers 1.945 ns after the device
drives them (the nominal database and board figures of the I/O Timing part,
sections 3 and 4). It checks tIS, tIH, tDS and tDH at the device. The test
runs the forwarded clocks 3.333 ns after clk, as PLL A does, and channel B's
devices see their clock 1 ns later still. The test drives
the four ports from walk lists, as three equal copies of each client field,
and votes the controller's copies as the movers do. It requests walks with
the request toggle, pushes write words with their parity under the queue
credits and checks every read word against an expected copy of the memory
and that word_error stays low. A bus monitor at the
devices records every written word at its bank, row and column, and the test
then checks each word of the slots against the mapping of section 1.2,
written apart from the RTL. The monitor also checks the mode word and bank 0
during every REFRESH and LOAD MODE, that a LOAD MODE follows every 1,024th
refresh, and the longest gap between refreshes.

The configurations below are run.

===========  ===================================================================
Run          Content
===========  ===================================================================
full         N = 64. Ingest of three slots, one with a write stall of three
             refresh intervals inside a visit. Drain. Pass 1 in place beside
             ingest, pass 2 in place beside drain. Read-back in both
             directions. Flush of a write walk and a read walk in flight,
             then traffic again.
efficiency   N = 256. One slot of range writes and part-slot walks of each
             kind, for the figures of section 6.
reload       N = 64, refresh every 12 cycles, so that the mode is reloaded
             and the forced precharge runs thousands of times.
upsets       the full run with one state bit of one control copy inverted
             every 23 cycles, in turn over the copies and the bits. Every
             check must still pass.
early_read   N = 64, READ_LATENCY 10, must fail
late_read    N = 64, READ_LATENCY 12, must fail
late_clock   N = 64, channel B's forwarded clock 2 ns late, must fail
early_clock  N = 64, channel A's forwarded clock 2 ns early, must fail
===========  ===================================================================

make smoke runs the eleven runs side by side in about five minutes on the
development machine, make pack takes about two minutes and make ooc about
five. make ooc-far places the three copies and the write queues in the
regions of the routed engine (ooc_far.py) and fails below 125 MHz or when
a region holds no cell. Seven runs must fail. A READ_LATENCY one cycle off returns the
neighbouring column's word, a forwarded clock 2 ns late puts the sampling
edge outside the read window, where the model drives unknown bits, and a
forwarded clock 2 ns early breaks tIS at the devices. With +corrupt=700 one bit of the 701st ingest word is
flipped with the parity of the good word, so word_error is raised and the
word at pair 10, column 60 is reported on both read ports.
With +double each upset bit is inverted in two copies at once, which the vote
cannot mask (more than 1,000 model violations). With T_RFC = 5 the models
report "tRFC violated by AUTO REFRESH". A run also fails when no column
command has been issued for 50,000 cycles or after 100 errors. pack_check.py
places the whole controller on the engine's SDRAM pins and checks that every
pin's registers sit in its I/O cell, the input register of every DQ pin
included. With --strip it removes the I/O register
attribute and must fail.

The device model has its own self-test (tb/unit/sdram_model, make
unit-sdram-model), which drives one device directly from a testbench clock
that stands for the forwarded clock at its pin register. It writes and reads
words in every burst mode, checks the byte masks and the level of DQ around
tAC, tOH and tHZ, and breaks each timing and bus rule once, where the model
must count exactly the errors expected. The round trip of clock and read data
(3.747 + 5.4 + 1.945 ns) is longer than a clock period, so the word of device
edge n + CL is on the port from 3.092 ns after edge n + CL to 0.392 ns after
edge n + CL + 1. The self-test takes it 3.333 ns ahead of edge n + CL + 1, as
the engine's input registers do, and counts a case only after the device
edge that takes its last command. It runs under Icarus (Verilog-2012 and
2005) and Verilator, and two runs must fail: with FATAL set the run must stop
at its first violation, and a model without its tRCD check must fail a case.

The model copies its pins once just after time 0, because a pin that keeps
its level from time 0 may raise no event and would otherwise stay unknown at
the device. A WRITE that is reported for read data still due on DQ, or for DQ
not yet released, is not checked for tDS as well, because the read word
returns to the write data input through the read and command paths and
would be counted a second time. The same echo makes the model pessimistic
for a WRITE one edge after the last read word. A device stores that word,
because it releases DQ 2.6 ns before the write edge, but the model stores
unknown bits and reports no violation. The self-test counts no error there
and does not read the word back.
