<!-- -------------------------------------------------------------------------
     sdram_ooc.md : SDRAM controller out-of-context timing record
     ------------------------------------------------------------------------- -->

# SDRAM controller, out-of-context timing

Tools: Yosys 0.69+post (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 with
`--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 166`.
Command: `make -C tb/unit/sdram_smoke ooc` (seeds 1 to 8 side by side). The
unit is sdram_core at LOG2N = 12: the three control copies with their voters,
the write data register and the read capture and re-timing registers. The pin
registers sit in I/O cells, which nextpnr cannot place out of context, so they
were placed in the pin check below instead.

## Result

Every seed met 166 MHz on clk in the last run.

| Seed | 1     | 2     | 3     | 4     | 5     | 6     | 7     | 8     |
|------|-------|-------|-------|-------|-------|-------|-------|-------|
| MHz  | 177.5 | 186.6 | 183.8 | 184.3 | 186.9 | 193.2 | 183.1 | 187.3 |

Lines from the seed 1 report:

    Info:     Total LUT4s:      3183/83640     3%
    Info:         logic LUTs:   2967/83640     3%
    Info:         carry LUTs:    216/83640     0%
    Info:      Total DFFs:      1146/83640     1%
    Info: Max frequency for clock 'clk': 177.53 MHz (PASS at 166.00 MHz)
    Info: Max delay posedge clk_read_a -> posedge clk: 1.62 ns
    Info: Max delay posedge clk_read_b -> posedge clk: 1.66 ns

## Cause and fix

The first complete controller decided a cycle's command in one step from the
voted state: refresh, forced precharge, the ACTIVE of the next row (which had
priority over the column stream), the column with the write port's valid, and
the hand-over of the finished visit into the next-visit record, which also
took the arbiter's grant. Its slowest paths ran twelve LUTs from a copy's
register through its voter, the wait-timer compare, the ACTIVE decision, the
column decision and the hand-over select. About two thirds of every path was
routing between the copies and their voters, so the fix was to take levels
out.

Every decision that does not depend on a client input in the same cycle was
moved one cycle ahead and kept as a state bit: the ACTIVE slot with its
candidate, the arbiter's pick, the REFRESH, LOAD MODE and forced PRECHARGE
ALL, the zero flags of the wait, turnaround and credit counters, the bank free
flags, the walk's last-visit flag and a stream flag for the current visit. The
finished visit is handed over one cycle after its last column, and the bank
table takes the auto precharge from the spent record in that cycle. The
address and bank pins follow the booked row or the streaming column whatever
the command, so no late decision steers them. The column decision is then the
stream flag, two state bits and the write port's valid.

| Run | Change                                              | Seeds (MHz)                                   |
|-----|-----------------------------------------------------|-----------------------------------------------|
| 1   | first complete controller                           | 109.5, 109.6, 103.9, 114.1                    |
| 2   | flag registers, ACTIVE slot booked a cycle ahead    | 136.0, 136.5, 133.9, 135.9                    |
| 3   | arbiter picks a cycle ahead of the hand-over        | 141.2, 139.9, 138.2, 145.1                    |
| 4   | one-hot command word, copies reset asynchronously   | 144.3, 152.5, 145.8, 141.3                    |
| 5   | hand-over one cycle after the last column           | 157.6, 151.5, 153.8, 156.2                    |
| 6   | address off the late decisions, slot candidate kept | 159.5, 161.1, 161.4, 160.0                    |
| 7   | REFRESH, LOAD MODE, PRECHARGE ALL booked            | 165.5, 161.4, 171.9, 157.9                    |
| 8   | stream flag, turnaround flag, reopened row waits tRAS | 161.8, 167.9, 162.4, 160.1                  |
| 9   | credit flags                                        | 158.6, 154.5, 161.8, 160.6, 166.3, 164.5, 159.4, 154.3 |
| 10  | ACTIVE slot used without a second look              | 174.0, 179.5, 176.3, 174.0, 178.2, 173.6, 176.0, 175.5 |
| 11  | unused reset port of sdram_core removed             | 174.6, 176.7, 176.0, 172.6, 173.8, 175.4, 160.3, 186.6 |
| 12  | credit flags formed from the old counts             | 173.3, 165.3, 171.6, 177.2, 177.7, 176.7, 176.5, 169.9 |
| 13  | arbiter pick held one-hot, the take needs no decode | 177.5, 186.6, 183.8, 184.3, 186.9, 193.2, 183.1, 187.3 |

Removing the unused reset port of sdram_core (run 11) changed no logic, but
the placement moved and seed 7 missed (160.3 MHz, through the credit count
into its flag). Run 12 forms the credit flags from the old counts and missed
on seed 2 (165.3 MHz, through the take decode into a walk's tile count). Run
13 holds the pick one-hot and met every seed with 11 MHz to spare.

Runs 1 to 3 used the copies' synchronous reset, which Yosys merged with other
clear conditions into the flip-flops' LSR input, and run 3 ended on LSR. Between runs 7 and 8 a change
of the refresh timer and of the walk's last-visit flag made every seed slower (148 to 158 MHz), so the
seed-to-seed spread of about 10 MHz hides steps of that size. The hand-over
cycle of run 5 costs one cycle per 32-word visit, so the smoke test's
efficiency at N = 256 fell from 95.6 % to about 93 %.

## Pin check

`make -C tb/unit/sdram_smoke pack` places the whole controller with the
engine's SDRAM pins (sdram_pack_top drives the clients from a pseudo-random
source) and checks the I/O cell of every pin:

    pins 86, output registers 84, enable registers 64, clock outputs 2
    routed in context, clock clk: 138.77 MHz
    pack_check: 1 passed, 0 failed

Its slowest path runs from a copy's data enable bit through the vote to the
enable register of sd_dq_b[1] in the bottom bank (7.21 ns, 0.68 ns logic,
6.53 ns routing). Earlier versions of the harness folded the client outputs
into its status pin in one cycle and limited the run to 126 to 134 MHz, so
the harness now registers them first.

With `--strip` the syn_useioff attribute is removed after synthesis and the
check fails as it must (output registers 0, enable registers 0, 84 pins).
Before the explicit BB pad, an inferred tristate left an inverter between the
enable register and the buffer, and nextpnr stopped with "Failed to pack
flipflop ... with 'syn_useioff' set into IOLOGIC". An input register on the
read clock in the same cell as the output registers on clk stopped it with
"IOLOGIC ... has conflicting clocks", which is why the read capture registers
are fabric registers.

## Not checked

Hold time was not examined. The client ports are unconstrained out of context.
The cross-clock paths from clk_read_a and clk_read_b to clk were routed (0.9 to
1.7 ns) but nextpnr does not time them against the phase of PLL A. The pad to
capture delay of channel B reached 3.0 to 5.96 ns in the placed checks,
because the capture registers are not yet constrained beside their pads.

## Controller with the movers, local resets

Command: `make -C tb/unit/mem_smoke bridge SEEDS="1 2 3"` (controller core and
movers far apart, clk and the read clocks at 166 MHz, core_clk at 120 MHz,
`--placer static`). Tree: main at dcbe771 plus the changes of this section.
The first row repeats the tree of dcbe771 unchanged, which gives the
figures recorded for 65404ce. The three seeds of each run are given below.

| Run | Change                                                  | clk (MHz)               | core_clk (MHz)          |
|-----|---------------------------------------------------------|-------------------------|-------------------------|
| 0   | dcbe771                                                 | 141.8, 149.3, 149.9     | 132.2, 135.9, 122.3     |
| 1   | local reset stages, no reset on mover data words        | 147.2, 149.9, 146.8     | 125.2, 129.8, 131.9     |
| 2   | ingest count and CRC step ahead, own queue pointers,    | 160.4, 150.7, 161.5     | 127.2, 128.3, 123.8     |
|     | write buffer fetch on the registered hold               |                         |                         |

clk still misses 166 MHz on every seed, and no path between the movers and
the controller misses 6.02 ns on any seed of run 2. core_clk meets 120 MHz.

### Cause and fix

In the routed engine (*Routed runs with the enable groups, registered ports
and block products*, seed 2 of b92ee6a) the reset register of
controller copy 1 sat in fanout_sdram_controller and reached the 430 state
registers of its copy through a 12 ns route. Each sdram_copy now registers
its reset again (rst_local) and clears its state from that register. Each
mover takes a second rst_fanout stage in two instances, one for its control
copies and one voted for its own logic, so that every reset net starts at
registers placed beside its loads. Both the controller copies and the movers
leave reset one cycle later than before. The ingest word before its queue,
the pass word before the read buffer and the drain word lost their reset.

In run 2 the widest reset nets route in at most 2.74 ns (rst_local, 440
loads) and 4.30 ns (the voted logic reset of ingest, 140 loads), so no reset
path is among the failing ones. The out-of-context placement keeps each
unit compact, so the 12 ns route of the engine does not appear here and the
reset change alone moved clk little (run 1).

The limits of run 1 were logic paths. In ingest the voted queue clear
reached the push and through it the three-input sum of the queue count. The
count with and without the push is now formed ahead and the push selects.
The CRC count was decoded through a 16-bit XOR chain and subtracted in the
same cycle as the event. It is now decoded in two halves over two cycles and
the step is registered, which delays the CRC event by two cycles. In the pass
write buffer the voted reset reached the fetch through the crossing's hold
and on to the enables of 16 block RAMs. The fetch now takes the hold a cycle
late. In the cycle the hold rises the hold clears every register a fetch
would move, so the late fetch only reads the RAM. The controller's write
queue read its address through two votes (the copy's vote of the state, then
the queue's vote of the copies), and each copy now sends its own pointer
registers.

The worst paths of run 2 are listed below.

    seed 1  -0.21 ns  core.control.copy[0] state -> copy[1] scheduler -> copy[1] state, 5 LUTs, 79 % routing
    seed 2  -0.61 ns  movers.pass.copy[2] state -> flush vote -> write buffer take -> pointer carry chain, 7 LUTs
    seed 3  -0.17 ns  movers.ingest.copy[0] link -> copy[2] slot rules -> phase, 6 LUTs

The remaining failing endpoints (4 to 19 per seed) lie in the ingest slot
rules, the pass write buffer's take, the controller scheduler and one block
RAM output into the write buffer's raw register (6.17 ns with no logic, of
which 4.26 ns is the RAM's clock to output).

A run 3 formed the write buffer's queued count ahead of the take as in
ingest. Yosys then named some registers of the pass mover after the
controller's pass_write_word_error net, so the harness constrained them to
the controller's corner (x 88 to 124) and clk fell to 136.7, 143.9 and
138.1 MHz on paths between the corners. The change was taken out again. The
region script matches registers by name prefix, and this run shows that a
register can take the other unit's prefix.

### Tests

On the tree of run 2 `make lint`, `make unit-reset`, the seven runs of
`make unit-sdram` (run three at a time with run_smoke.py) and
`make tb-top` (17 of 17 cases bit-exact) passed, and so did the movers'
smoke test (`make -C tb/unit/mem_smoke smoke`). The synthesized bridge
netlist of the final tree has the same cells and connections as that of
run 2.

A local reset upset was tried once outside the committed tests. The full
smoke run was repeated with rst_local of one controller copy forced high
for three cycles every 20 µs, in turn over the copies (15 times), and it
passed every check. With two copies forced at once it failed as it must
(no column command for 50,000 cycles).

### Not checked

The routed engine was not rerun, so the 12 ns reset route of the engine is
expected to be gone but was not measured. Hold was not examined. The
fault campaigns, the movers' fault runs and the four-state run were not
run, so upsets in the movers' new reset stages and the unknowns of the data
words that lost their reset are not checked beyond the top-level cases.

## Controller with the movers, strobes per copy

Command: `make -C tb/unit/mem_smoke bridge SEEDS="1 2 3"` as in the section
above. Tree: main 84b7273 plus the changes of this section. Row 2 of the
section above is the starting point. The three seeds of each run are given
below. A seed whose static placement did not converge (the overlap of the
block RAMs stayed at 20 % and the penalty rose for over 2,000 iterations)
was stopped and is shown as a dash.

| Run | Change                                                  | clk (MHz)               | core_clk (MHz)          |
|-----|---------------------------------------------------------|-------------------------|-------------------------|
| 2   | 84b7273                                                 | 160.4, 150.7, 161.5     | 127.2, 128.3, 123.8     |
| 3   | strobes per copy, regions by source file (RAMs left     | 159.9, 163.8, -         | 124.0, 129.2, -         |
|     | free by mistake)                                        |                         |                         |
| 4   | regions corrected, message holding registers without    | -, 154.2, 157.8         | -, 132.4, 128.4         |
|     | the vote in their enable, write buffer queue count      |                         |                         |
|     | ahead, a second RAM output register                     |                         |                         |
| 5   | second RAM output register taken out, fetched word      | 156.5, 159.1, 157.6     | 125.7, 124.6, 136.6     |
|     | count (pending) kept as a register                      |                         |                         |

clk misses 166 MHz on every seed of the final tree (run 5), by 6.9 to
9.5 MHz. core_clk meets 120 MHz. On seed 3 of run 5 one path from a
controller copy's answer register to an ingest copy misses 6.02 ns, so the
bridge target fails there.

### Cause and fix

The push strobes (ingest, pass write) and the read credits (drain, pass
read) now leave the movers as three fields, one register per control copy
(push_strobe, credit_pulse), each reset by the copy's own rst_copy. Each
controller copy registers its own field among its port registers, whose vote
drives the queue write and the credit counts. The mover copies count their
own push field. The distinct resets keep Yosys from merging the three
registers, which a keep attribute alone did not prevent in a trial synthesis.

bridge_place.py now assigns a register or RAM to a region by the RTL file
named in its src attribute (sdram_* and tile_addr to the controller, mem_*,
cdc_*, gray_decode and secded_* to the movers) and falls back to the name
prefix where src names only a mapping library (the RAMs) or a file both units
use (rst_fanout). Run 3 used the first src entry only, which left the 40
block RAMs and 58 LUT RAMs of the movers and the controller's queue RAMs
unconstrained. In runs 4 and 5, 145 registers of the movers that Yosys had named
after top-level nets (the message holding registers, the core side of the
write buffer) are placed in the movers' region, which the name rule left free.
After run 5 the harness's own file (mem_bridge_ooc.v) was excluded from the
mover files. A pack-only run of the script on the netlist of run 5 printed
the same assignment (1,751 controller cells, 4,015 mover cells, 145 placed
by source against their name).

In the message router the holding register of each mover now follows the
mover's word while it is empty, so its enable is the registered empty flag
and no longer the vote of the mover's valid (run 2, 14 failing endpoints on
seed 2). In the pass write buffer the queue count and the count of fetched
words not yet taken are formed for both outcomes of the take, which comes
late through the vote of the pass flush.

The block RAM output into the write buffer's raw register still misses by
up to 0.15 ns (1.9 ns of route after 4.26 ns of clock to output). A second
register with no enable after the RAM (run 4) was placed as far away and
did not help, so it was taken out. The output register of the DP16KD would
remove the 4.26 ns, but Yosys maps no output register, and an instantiated
DP16KD is not elaborated by the upset campaigns (read_slang with the RTL
folder only), so it was not tried.

The worst paths of run 5 are listed below.

    seed 1  -0.36 ns  movers.pass.copy[2] state -> flush vote -> take -> write buffer queue registers, 7 LUTs
    seed 2  -0.26 ns  movers.ingest pipe_drained -> copy[0] slot rules -> phase, 6 LUTs
    seed 3  -0.32 ns  movers.pass.copy[1] state -> flush vote -> take -> write buffer queue registers, 7 LUTs
    seed 3  -0.14 ns  core.control.copy[0] link -> movers.ingest answer vote -> copy[1] state, 1 LUT, 4.02 ns route

The remaining failing endpoints (4 to 7 per seed) lie in the ingest slot
rules, the RAM output path above and the controller scheduler.

### Logic

The movers were counted in the bridge netlists by the RTL file of each cell
(LUT equivalents as tools/unit_usage.py counts them: LUT4, two per CCU2C, six
per DPR16X4). Cells that carry no RTL file in src are counted by name
prefix, and 311 LUT equivalents with neither are left out of both columns.

| Mover          | 84b7273 | final tree | FF before | FF after |
|----------------|---------|------------|-----------|----------|
| ingest         | 4,937   | 4,936      | 1,628     | 1,630    |
| pass           | 1,810   | 1,813      | 1,397     | 1,407    |
| drain          | 850     | 852        | 428       | 431      |
| presence map   | 260     | 260        | 266       | 266      |
| message router | 31      | 34         | 176       | 176      |
| movers         | 7,888   | 7,895      | 3,895     | 3,910    |

The whole engine was synthesized too (`make synth units`), on 84b7273 and on
the final tree. tools/unit_usage.py gives the lines below, and the movers
split by RTL file as above follow them.

| Part                                  | 84b7273 | final tree |
|---------------------------------------|---------|------------|
| Transpose tile buffers (movers)       | 7,939   | 7,872      |
| SDRAM controller, tiled addressing    | 4,033   | 4,033      |
| ingest                                | 4,886   | 4,888      |
| pass                                  | 1,831   | 1,861      |
| drain                                 | 950     | 853        |
| presence map                          | 267     | 261        |
| message router                        | 45      | 49         |

No logic was removed. The movers stay at about 7,900 LUT equivalents
against the 2,400 of the requirements' table, and the differences above are
within the scatter of synthesis.

### Tests

On the final tree (run 5) `make lint`, `make unit-reset`, the seven runs of
`make unit-sdram` (run two or three at a time with run_smoke.py), the movers'
smoke test and `make tb-top` (17 of 17 cases bit-exact) passed. The
controller's own test drives the three push and credit fields of each port
with one value.

`make -C tb/unit/mem_smoke upset` passed. With one copy of a strobe
inverted every 1,009 cycles (41 upsets) the smoke run passed every check.
With two copies of the same strobe inverted together it failed as it must,
with wrong samples in pass 1 from 57.7 µs and then the time-out.

The upset campaigns of mem_ingest, mem_pass, mem_drain and sdram_control
(`tools/fault_inject.py --only`, the part of `make fault` that concerns
these units) passed. They now list the push and credit fields among the
voted ports and inverted 1,278, 156, 75 and 1,107 bits, each masked and
removed within three cycles. The planted run of the same four passed, and
it reports the push_strobe and credit_pulse registers inverted in all three
copies as escapes. `make -C tb/fault voting` passed.

### Not checked

clk misses 166 MHz on all three seeds and the bridge target fails on seed 3.
The movers' logic was not reduced. The campaigns of the other units, the
movers' `make -C tb/unit/mem_smoke fault` and `presence` runs, the
four-state run and the routed engine were not run. The queue counts and
pointers behind the strobes stay single (the write buffer's new pending
count among them), so an upset there can still add or drop a word.
tools/timing_paths.py also assigns paths to units by name, and on seed 2 of
run 4 it named a register of the pass mover after a controller net
(core.pass_write_word_error), so one movers-to-controller path it listed
there lies inside the movers.

## Controller with the movers, registered inputs of the copies

Command: `make -C tb/unit/mem_smoke bridge SEEDS="1 2 3"`, one seed at a time.
Tree: main at dae55ae plus the changes of this section. The row before is
run 5 of the section above, which was not repeated on dae55ae.

| Run | Change                                                  | clk (MHz)               | core_clk (MHz)          |
|-----|---------------------------------------------------------|-------------------------|-------------------------|
| 5   | 84b7273 with the strobes per copy                       | 156.5, 159.1, 157.6     | 125.7, 124.6, 136.6     |
| 6   | staging view and pass message registered in each copy, | 151.5, 148.8, 157.1     | 130.8, 129.4, 129.5     |
|     | three local resets in each controller copy              |                         |                         |

clk still misses 166 MHz on every seed. On all three seeds of run 6 the
worst clk path is a pure route from a block RAM of the pass write buffer to
its raw register, with no logic between them:

    Info:   clk-to-q  4.26  4.26 Source movers.pass.write_buffer.storage[8].half_0.block_ram.memory.0.0.DOB0
    Info:    routing  2.46  6.72 Net movers.pass.write_buffer.half_a[32] (8,22) -> (54,21)

The static placer put the RAMs at x 8 to 15 and the raw register at x 52 to
54, inside the movers' region of the harness. The path does not depend on
the changes of this section, and the lower figures of seeds 1 and 2 come
from that route (2.1 to 2.5 ns).

### Cause and fix

Routed run A of the engine (main at 8d174c7, four seeds) failed in four
groups of the sdram domain. The ingest rules compared the staging header
after a route across the die and five to eight LUT levels. A pass copy took
the router's message register into its flush and phase logic over a route
of 2.9 ns. Seed 3 lost 1.69 ns on the single local reset of a controller
copy, a 9.01 ns route to 101 endpoints.

Each ingest copy now registers the staging view (lines_ready and the line,
take and block of three positions, 134 bits) at its input. The decision
settles for three cycles after every release, phase change and message, so
the extra cycle of the view is covered and no decision is taken on a
released line. Each pass copy registers the message valid, kind, slot and
low bits (9 bits) at its input. Each controller copy registers its reset in
three registers of a rst_fanout instance of its own, one each for the
scheduler state, the walk state with the command and client outputs, and
the port registers. Equal registers in one module are merged by synthesis,
so the separate instance is what keeps them apart. The bridge netlist grew
from 10,292 LUT4 and 5,634 FF (run 5) to 10,383 LUT4 and 6,159 FF.

### Tests

On the final tree `make lint`, `make unit-reset`, the eleven runs of
`make unit-sdram` (three at a time with run_smoke.py), the movers' smoke,
repeats and upset runs and `make tb-top` (17 of 17 cases bit-exact, with
the same case summaries as the previous record) passed. sdram_core alone
(`make -C tb/unit/sdram_smoke ooc`, seed 1 only) reached 166.4 MHz on clk,
with the scheduler's wait counter as the worst path.

The upset campaigns of mem_ingest, mem_pass and mem_drain passed with 1,680,
183 and 75 bits inverted, each masked and removed within four, two and one
cycles. The new view and message registers are among them. The campaign of
sdram_control failed: every one of its 40 null upsets escaped, which means
that the instance under test does not follow the bench's controller even
without an upset. The campaign builds its copies with READ_LATENCY 8, while
the bench's controller now passes 11 since the capture moved into the I/O
cells. dae55ae unchanged fails in the same way (1,107 of 1,107 escaped).
With READ_LATENCY 11 set in a scratch copy of the campaign script, not in
the tree, the final tree passed: 1,134 bits inverted, each masked and
removed within two cycles. The controller's upset run now inverts the
bits in the three state registers of each copy, and the run with two copies
hit at once still fails as it must. The movers' smoke test had failed on
dae55ae itself, reading high impedance in pass 1, because its devices took
the controller's SDRAM clock outputs, which are driven low since the
capture moved into the I/O cells. Its devices now take forwarded clocks at
3.333 ns, as in the upset campaign's testbench.

### Not checked

The routed engine was not run, so the ingest and pass groups of run A are
not confirmed closed. The staging is outside the bridge netlist, and
tools/timing_paths.py stopped on every seed of run 6 because the routed
clock net carries an empty ROUTING attribute, so no grouped path report was
taken and the bridge target fails for that reason too. The reset nets of the
pass and drain logic (fanout_pass_logic, fanout_drain_logic), the pass
flush vote into the write buffer's queue, the ingest slot rules and the
scheduler were not changed. The old capture registers in sdram_core were
left in place with the read latency of 11.

## Controller core, queue writes beside the queues

Commands: `make -C tb/unit/sdram_smoke ooc SEEDS="1 2"` (sdram_core alone,
166 MHz), `make -C tb/unit/sdram_smoke ooc-far SEEDS="1 2"` (the same netlist
with the copies and the write queues placed apart, 125 MHz) and
`make -C tb/unit/mem_smoke bridge SEEDS="1 2"`. Trees: main at 12a2e5f
(before) and branch commit 4d221b2 with 962f8f1 (after).

In the routed engine (run 24 of main 29fa577, seed 1) the sdram clock
missed by 3.57 ns, and 202 of its 414 failing endpoints lay inside
sdram.core. They were the write enables of the two write queues (68 LUT RAM
ports each) and the 66 bits of the write data register:

     1   -3.57   11.57      3    90%  sdram.core.control.copy[1].control.state_TRELLIS_FF_Q_318 -> sdram.core.ingest_queue.0.7$DPRAM_COMB1.WRE
       sdram.core.control.copy[1].control:state_TRELLIS_FF_Q_318 1.46> next_LUT4_Z_1_C_LUT4_Z 0.76> write_enable_LUT4_Z 3.67> sdram.core.control.vote:y_LUT4_Z_21 4.48> sdram.core.ingest_queue.0:7$DPRAM_COMB1
     5   -3.27   11.27      4    90%  sdram.core.control.copy[0].control.state_TRELLIS_FF_Q_180 -> sdram.core.write_data_TRELLIS_FF_Q_61.DI
       sdram.core.control.copy[0].control:state_TRELLIS_FF_Q_180 1.59> next_LUT4_Z_79_C_LUT4_Z 0.39> write_select_LUT4_Z 3.13> sdram.core.pass_queue.0:1_DO_LUT4_Z 4.93> 0_DO_LUT4_D_Z_LUT4_Z_47 0.12> sdram.core:write_data_TRELLIS_FF_Q_61

The copies sat at x 59 to 117, y 59 to 93 and the queues at x 31 to 92,
y 8 to 19 (median x 42, y 19), so each path carried two routes across that
distance with the copy's vote, its own logic and the port vote between them.

### Cause and fix

The queue write enable was the voted push register masked by the voted
flush, formed in each copy, voted again in sdram_control and taken into the
write enable of 17 LUT RAMs in the same cycle. Each copy now loads a
register of its own with the next cycle's push, and sdram_core registers
every copy's enable and tail pointer once more beside the queues
(write_copy[k].stage) and votes the three there. The write lands one cycle
later. The copies count the pushed word with a late push flag one cycle
after the tail moves, so the not-empty flag rises in the cycle of the write
and the first column that reads the word comes at least one cycle after
it. The word passes a second register (ingest_late, pass_late) to meet the
write.

The write select was the copy's decode of the voted current port, voted
once and fanned out to 66 multiplexers. Each copy now registers the select
from the next state, and every byte of the write word votes the three
registers in its own sdram_core_select instance, which is kept as its own
hierarchy because synthesis merges equal votes.

The results are given below (MHz).

| Run                    | Seed 1 before | Seed 2 before | Seed 1 after | Seed 2 after |
|------------------------|---------------|---------------|--------------|--------------|
| ooc, clk at 166 MHz    | 162.76        | 155.52        | 176.87       | 169.29       |
| ooc-far, clk at 125 MHz| 125.05        | 125.91        | 146.16       | 143.99       |
| bridge, clk            | 154.70        | 138.41        | 149.43       | 151.61       |
| bridge, core_clk       | 160.77        | 162.39        | 164.04       | 152.04       |
| pack, in context       | 158.10        |               | 169.09       |              |

Out of context the copies and the queues are placed close together, so the
paths of the engine do not appear there. Before the change both seeds of
ooc stop in the scheduler logic of a copy (6.14 ns, 5 LUTs, and 6.43 ns
through the write select decode into the flushed flag). After it the worst
paths are still inside a copy (5.65 and 5.91 ns, scheduler into the walk
state and pop into the queue count).

ooc-far reproduces the engine's write select path. Before the change it
limits both seeds. Seed 1:

    Info:   clk-to-q  0.40  0.40 Source control.copy[2].control.state_TRELLIS_FF_Q_213.Q
    Info:      logic  0.18  2.32 Source control.copy[2].control.write_select_LUT4_Z.F
    Info:    routing  2.82  5.14 Net control.ports[2][21] (85,79) -> (64,44)
    Info:      logic  0.18  5.32 Source pass_queue.0.0_DO_LUT4_Z.F
    Info:    routing  2.38  7.70 Net pass_queue.0.0_DO[0] (64,44) -> (53,21)
    Info:      setup  0.00  8.00 Source write_data_TRELLIS_FF_Q_56.DI

After the change the worst path of both seeds is the queue read address,
from a copy's head register through the port vote and the LUT RAM into the
write data register, 6.84 and 6.95 ns, of which 5.9 and 6.0 ns are routes.

The pack row is `make -C tb/unit/sdram_smoke pack` (seed 1, the whole
controller on the engine's SDRAM pins), whose worst path before and after
runs inside a copy's scheduler (6.32 and 5.91 ns).

The bridge figures are limited by paths outside the change: the pass
mover's flush and its block RAM output (seed 2 before and after), and one
scheduler path inside copy 0 (seed 1 after, 6.69 ns). The bridge target
fails before and after, on clk below 166 MHz and because
tools/timing_paths.py stops on the routed clock net ("ROUTING of net clk
does not parse"), so no grouped report was taken.

In Yosys's count sdram_core alone goes from 3,641 LUT4, 144 CCU2C and 1,750
flip-flops to 3,624 LUT4, 144 CCU2C and 1,927 flip-flops (132 for the second
word registers, 30 for the stages, 15 in the copies). In the engine netlist
(`make synth units`) the SDRAM controller line of tools/unit_usage.py goes
from 4,239 to 4,241 LUT equivalents and from 2,308 to 2,485 flip-flops,
against the 3,600 LUTs of the requirements' table.

Two more seeds of ooc-far were run on both trees. On main at 12a2e5f seed 3
reached 123.17 MHz, so the target fails there as it must, through the same
write select path (8.12 ns), and seed 4 reached 126.95 MHz. On 4d221b2
seeds 3 and 4 reached 145.56 and 142.76 MHz, again limited by the queue
read address (6.87 and 7.01 ns).

A trial tree cut the two queues into four slices of 16 or 18 bits, each
kept as its own hierarchy and voting its own read address, write and
select beside its LUT RAM. On ooc-far it reached 144.86, 144.45, 144.68 and
140.90 MHz on seeds 1 to 4, still limited by the read address (6.90 to
7.10 ns), because the route from the copies to the slice votes grew by as
much as the route from the vote into the LUT RAM shrank. It was not kept.

### Message FIFOs

In run 25 (seed 2) the write side of sdram_to_core missed by 0.43 ns on 18
endpoints. The write accept was formed once, from copy 0's vote of the
pointers and of the input stage, and routed to the next-value logic of all
three pointer copies:

    13   -0.43    8.43      6    83%  sdram_to_core.queue.copy[0].write_pointer.q_TRELLIS_FF_Q_4 -> sdram_to_core.queue.copy[2].write_pointer.q_TRELLIS_FF_Q_11.DI
       sdram_to_core.queue.copy[0].write_pointer:q_TRELLIS_FF_Q_4 1.31> voted_LUT4_Z_5 0.62> sdram_to_core.queue:write_acce.._D_LUT4_Z_D_LUT4_Z_1 0.45> write_accept_LUT4_Z_D_LUT4_Z 1.97> write_accept_LUT4_Z 1.76> sdram_to_core.queue.copy[2]:write_next.._2_C_LUT4_Z_B_LUT4_C 0.73> write_next_LUT4_Z_6 0.12> sdram_to_core.queue.copy[2].write_pointer:q_TRELLIS_FF_Q_11

Its read side missed by 0.18 ns on the core clock through the fetch, which
was formed the same way. cdc_fifo now takes one write and one read enable
per copy and gives one full, empty and valid flag per copy, each formed
from the copy's own votes, and ctl_msg_fifo forms each copy's write and
fetch from its own votes. Copy 0's write and fetch still drive the storage.
These paths were not timed, because no out-of-context harness holds the
message FIFOs apart, and the routed engine was not run.

The sequencer's write side of core_to_ctrl (run 25, seed 1, 17 endpoints
at -0.39 ns on the core clock) was left unchanged. Its ready leaves the
vote of write_copy[0] and reaches all three sequencer lanes through one
route of 4.5 to 4.8 ns. A ready per lane, from the vote of copy k into
lane k, needs a three-bit ready input on ctl_sequencer, which this change
does not make.

### Tests

On the tree of 962f8f1, with the campaign list of 90fd6f2, the following
passed: `make lint`; the eleven runs
of `make unit-sdram` (run two at a time with run_smoke.py, seven failing as
they must); the movers' smoke, repeats, upset and fault runs
(`make -C tb/unit/mem_smoke smoke repeats upset fault`); `make unit-ctl` and
`make -C tb/unit/ctl_smoke bad`, which failed as it must; `make tb-top`
(17 of 17 cases bit-exact); `make synth postvoter tmr units`
(postvoter_check: pass, 191 waived, 343 open, 0 failing registers; sdram_copy
3 instances); and `make mutants-netlist JOBS=2` (rows 11 and 13 caught, row
10 listed as equivalent). The sdram_control upset campaign
(`tools/fault_inject.py --only sdram_control`) inverted 1,149 bits, each
masked and removed within 2 cycles, once its voted ports include
queue_write and write_select. With the old list (`--voted
sdram_control=link`) it stops as it must, because those ports carry one
field per copy. The planted run of the campaign passed. The campaigns of
mem_ingest, mem_pass, mem_drain, ctl_regfile, ctl_sequencer and ctl_scrub,
whose benches hold the controller and the message FIFOs, passed with 1,686,
183, 75, 2,577, 1,749 and 57 bits inverted, each masked and removed.

`make -j 2 fourstate` passed on the same tree in 471 s: both cases
bit-exact with no unknown control pin after reset (0 unknown in 408,670
sdram edges of reset_link_in), so the unreset write_copy stages leave no
unknown on the pins.

On 12a2e5f the postvoter check gives 192 waived and 342 open registers. The
differences lie in register names that synthesis chose in the movers, the
FFT cores and the link staging (movers.ingest.half_a and half_b with 3
registers before, movers.ingest.arrived with 2 after), and none is in the
controller or the message FIFOs. The same six rows match no register on
both trees, among them the open row of sdram_to_core.write_data.

The smoke test's efficiency run changes only in the azimuth pass and ingest
phase, 11,677 cycles on 12a2e5f and 11,683 after (87.7 % and 87.6 %).

### Not checked

The routed engine was not run, so the failing groups of runs 24 and 25
are not confirmed closed. Hold was not examined. The engine upset
campaigns and the other unit campaigns were not run.
The three write_copy stages sit together beside the queues and are not
held apart by the copy regions, so an upset that hits two of them at once
is not masked. The queue read address is now the slowest path of ooc-far.
