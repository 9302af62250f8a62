<!-- -------------------------------------------------------------------------
     mem_ooc.md : memory movers out-of-context timing record
     ------------------------------------------------------------------------- -->

# Memory movers, out-of-context timing

Tools: Yosys 0.69+post (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 with
`--85k --package CABGA554 --speed 8 --out-of-context --placer static`, the
sdram clock `clk` at 166 MHz and the core clock `core_clk` at 120 MHz
(ooc_clocks.py). Command: `make -C tb/unit/mem_smoke ooc` (seeds 1 to 4 side
by side). The unit is mem_movers at LOG2N = 12: ingest, pass and drain movers
with their three control copies each, the presence map and both sides of the
read, write and drain buffers. Between full runs the ingest mover was placed
alone with one seed to find its paths quickly.

## Result

core_clk meets 120 MHz on every seed. clk meets 166 MHz on four of eight
seeds of the last version (seeds 5 to 8 were run with `SEEDS="5 6 7 8"`), so
the target is not met on every seed.

| Seed            | 1     | 2     | 3     | 4     | 5     | 6     | 7     | 8     |
|-----------------|-------|-------|-------|-------|-------|-------|-------|-------|
| clk (MHz)       | 162.2 | 140.6 | 167.4 | 170.0 | 164.5 | 167.8 | 166.1 | 162.5 |
| core_clk (MHz)  | 132.2 | 133.6 | 126.0 | 126.2 | 123.8 | 129.9 | 127.9 | 135.3 |

Lines from the seed 3 report:

    Info:     Total LUT4s:      7867/83640     9%
    Info:         logic LUTs:   6499/83640     7%
    Info:         carry LUTs:   1020/83640     1%
    Info:           RAM LUTs:    232/10455     2%
    Info:      Total DFFs:      3676/83640     4%
    Info: 	              DP16KD:      40/    208    19%
    Info: Max frequency for clock 'core_clk': 126.01 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock      'clk': 167.39 MHz (PASS at 166.00 MHz)

The worst path of seed 2 runs from a register of ingest copy 1 through the
vote and five LUTs of copy 0 into its phase, with two routes of 1.7 and
1.8 ns between the copies. Seed 1 fails on a path of the same kind into the
message word.

## Cause and fix

The first complete movers reached 83 to 86 MHz on clk and 103 to 113 MHz on
core_clk. Three kinds of path were slow.

The block RAM outputs of the presence map and of the buffers fed their
decoders, half selects and parity trees in the same cycle, and a block RAM
output arrives about 4.3 ns after the clock. Each now takes a second
register before any logic, the SECDED checks of the presence map are split
over two cycles, and the write buffer's halves sit in four-bit slices so that
no cascade multiplexer follows the RAM. The gray pointers were decoded and
subtracted in the cycle that used them. The decoded pointers are now
registered, the cursors keep their word index in a register, and whether a
word or room will be there is decided a cycle ahead for each step the cursor
can take.

The ingest control decided a frame in one cycle: vote, comparisons of the
staging head with the open, closed, last and waiting blocks, the priority of
the slot rules and the load of about 400 state bits, twelve LUT levels with
long routes between the copies. The comparisons, the action and whether it
will be taken are now registered in each copy one and two cycles ahead (52
flags), the copy uses its own registers unvoted, and a settle count of three
cycles keeps the flags current. The phase became one-hot, the timers count
down with the last count flagged, closed blocks are kept by number, incoming
messages are registered and decoded one-hot, the word to send is made in the
state when a sending phase is entered, and the open and close of a slot load
their fields in phases of their own. Each mover hands its messages to a
holding register, so one mover's state no longer reaches another's.

The ingest mover alone (one seed) went as follows.

| Step | Change                                                      | MHz   |
|------|-------------------------------------------------------------|-------|
| 1    | first complete ingest                                       | 87.1  |
| 2    | head comparisons registered a cycle ahead                   | 106.9 |
| 3    | CRC count decoded and its event registered                  | 125.8 |
| 4    | action registered a second cycle ahead                      | 138.9 |
| 5    | one-hot phase, timers flagged a cycle ahead                 | 127.2 |
| 6    | copies reset asynchronously, closed blocks by number        | 132.8 |
| 7    | settle as a shift register, room and read count flagged     | 137.8 |
| 8    | message and staging hold registered, presence pointer and   | 139.7 |
|      | placed count checked a cycle late, take change a cycle late |       |
| 9    | action gated by the settle only, open period follows        | 143.7 |
| 10   | slot record cleared at close instead of at open             | 149.1 |
| 11   | greeting and answer outside the action's gate               | 154.7 |
| 12   | message kinds one-hot, open loaded in its own phase         | 161.4 |

Step 5 was slower than step 4 on its one seed. The seed-to-seed spread of
several MHz hides single changes of that size, as the full runs below show.

The full unit went as follows (clk, four seeds unless noted).

| Run | Change                                                       | clk (MHz)              |
|-----|--------------------------------------------------------------|------------------------|
| 1   | first complete movers                                        | 83.1, 86.1 (2 seeds)   |
| 2   | RAM outputs and pointers registered (core_clk met from here) | 104.2 (1 seed)         |
| 3   | ingest steps 2 to 12                                         | 125.9 to 135.7 (3)     |
| 4   | presence writes registered, write fetch decided ahead,       | 132.2 to 150.8         |
|     | message holding registers                                    |                        |
| 5   | mover data gated at entry, burst and credit room registered  | 137.2 to 146.9 (3)     |
| 6   | write valid without flush, scrub hit registered              | 136.7 to 159.0 (3)     |
| 7   | buffer hold and RAM store registered                         | 155.2 to 162.1         |
| 8   | presence checks over two cycles, flush of two cycles,        | 150.7 to 156.4         |
|     | message word in the state, close in two phases               |                        |
| 9   | presence address registered, settle from the phase           | 152.1 to 164.2         |
| 10  | execute flag a cycle ahead, drained flag registered          | 164.2 to 167.6 (3)     |
| 11  | staging comparisons apart, write buffer in slices            | 149.8 to 171.9         |
| 12  | presence read check over two cycles                          | 160.3 to 169.1         |
| 13  | block number made a cycle after the take left                | 160.0 to 167.6         |
| 14  | close word from the full flag                                | 140.6 to 170.0         |

Runs 12, 13 and 14 each met 166 MHz on two seeds, different ones each time. The remaining paths are
inter-copy routes of the ingest control, which the out-of-context placer
spreads over the die. The engine's flow confines each copy to its own
rectangle, which should shorten them, but that was not run here.

## Registered buffer holds and ingest release

`make -C tb/unit/mem_smoke ooc SEEDS="1 2 3"` on a3aee66 and on the two
changes merged at 0dbdfa4, in MHz against 166 (clk) and 120 (core_clk):

| RTL                                        | clk s1 | s2    | s3    | core_clk s1 | s2    | s3    |
|--------------------------------------------|--------|-------|-------|-------------|-------|-------|
| a3aee66                                    | 145.5  | 152.6 | 127.2 | 130.1       | 124.2 | 119.2 |
| buffer holds in three copies (e8acee9)     | 166.3  | 157.3 | 170.3 | 146.8       | 143.8 | 153.4 |
| ingest release per copy alone (fd64741)    | 159.2  | 149.4 | 149.0 | 128.4       | 130.0 | 128.4 |

The first change removed the three worst paths of a3aee66: a pass copy's
state through the flush decode and its vote into the write buffer's take
and queue counts, the combinational crossing hold that drove a block RAM
write enable and the fetch across the die (6.6 to 6.9 ns of route), and
four carry chains after the wr_space registers (now two). Each buffer side
now empties one cycle after its hold rises. The second change registers the
line release in each ingest copy, so the staging receives the vote of three
registers (one LUT to the port, five before) in the same cycles as before.
The two were measured apart, and the merged movers were not placed alone.
On both, the worst clk path lies in the ingest copies' slot rules (phase and
greeting bits into the message word, 6 LUT levels, 5.9 to 6.4 ns).

## Reset leaves, held holds and the send register

The routed engine of 24fc4a4 (the RTL of 12a2e5f) missed the sdram clock on
every seed in the movers. The reset stages drove one vote each into a few
hundred reset and enable pins across a mover, for example on seed 3:

    movers.fanout_pass_logic.vote:c_TRELLIS_FF_Q 4.11> movers.fanout_pass_logic:rst_LUT4_Z 4.78> movers.pass.write_buffer:fetch..  (-1.75 ns, 53 endpoints)

The copies' stage registers reached the far ends of their copies through
one route (8.56 ns on seed 4). The buffer holds were voted beside the
buffers and went through four more LUTs in each control copy, the message
holding registers fed the queue's input stage through a three-level
multiplexer after a 6.0 ns route, and one fetch pointer register drove the
address pins of the eighteen write buffer RAMs (8.90 ns).

c609cee ends every mover reset in leaves of about 25 loads (the copies'
state in parts, each with a leaf of its own, the mover's groups with a
voted leaf each), removes the reset from registers that are reloaded every
cycle, registers the holds in each pass and drain copy, sends the chosen
message from a send register and gives each write buffer RAM its own copy
of the read address. The movers still leave reset two cycles after rst_sync.

`make -C tb/unit/mem_smoke ooc` and `bridge` (controller core and movers
placed apart) on 12a2e5f and c609cee, clk in MHz against 166:

| Run            | RTL     | seed 1 | seed 2 | seed 3 |
|----------------|---------|--------|--------|--------|
| ooc, clk       | 12a2e5f | 160.5  | 159.6  | 167.8  |
| ooc, clk       | c609cee | 159.4  | 163.4  | 159.2  |
| ooc, core_clk  | 12a2e5f | 163.4  | 147.7  | 159.8  |
| ooc, core_clk  | c609cee | 157.0  | 161.0  | 163.4  |
| bridge, clk    | 12a2e5f | 154.7  | 138.4  |        |
| bridge, clk    | c609cee | 154.2  | 151.1  |        |

Out of context the movers were already near 166 MHz, and the worst paths
of c609cee lie inside the ingest copies' slot rules (6.0 to 6.5 ns, 6 LUT
levels), which this change does not touch. The paths through the hold votes
that limited seed 1 of the ooc run and seed 2 of the bridge run (6.2 and
7.2 ns) are gone. The bridge figures still miss 166 MHz on the RAM output
of the write buffer into its first register (6.5 ns) and on the ingest and
drain copies' rules. The full-device placement, where the long routes
were, was not run for c609cee.

Checks on c609cee, all passed: `make lint`, `make -C tb/unit/mem_smoke`
lint, smoke, repeats, presence, fault and upset, the ingest release check
(`release.mk`, its five runs one after another), `make unit-sdram` (11
cases), `make tb-top` (17 cases), `make synth postvoter tmr units` and
`make mutants-netlist` (rows 11 and 13 caught), `make synth postvoter
LOG2N=8`, and the upset campaigns of mem_ingest, mem_pass and mem_drain
(`tools/fault_inject.py --only`, 1,686, 186 and 78 upsets, all masked).

The bridge target's path report failed on both commits
(`timing_paths: FAIL ROUTING of net clk does not parse`), so its verdict
on paths between the movers and the controller is not a pass. The clock
figures above are nextpnr's own.

## Not checked

The crossing paths between clk and core_clk routed in about 1.1 ns and end
at synchronizers. Their bound in the routed engine belongs to the engine's
crossing check. The inputs from the SDRAM controller and the staging arrive
from ports here, so the paths through the controller's voted outputs into
the movers are timed only in the engine.
