<!-- -------------------------------------------------------------------------
     pnr_seventh.md : routed runs with local resets and the register round trip
     ------------------------------------------------------------------------- -->

# Routed runs with local reset stages and the registered counter round trip

## Runs

The settings are those of runs/pnr_sixth.md: nextpnr-ecp5 0.11.1, `--85k
--package CABGA554 --speed 8 --placer static --router router2
--detailed-timing-report`, no option to allow failing timing or
unconstrained paths, four seeds side by side (`make pnr SEEDS="1 2 3 4"`).
The machine ran other jobs at a load of 15 to 25 throughout, so wall-clock
times are not comparable with earlier runs.

| Run | Tree                                                                 | Seeds  | Result                   |
|-----|----------------------------------------------------------------------|--------|--------------------------|
| 10  | 8d174c7 (b92ee6a with local reset stages in the controller copies and movers, the registered counter round trip, registered scrub requests) | 1 to 4 | all four routed          |
| 11  | a403a0c (the I/O-cell capture, triplicated link, crossing, strobe and core registers, registered views), `COPY_RULES=tiles` | 1 to 4 | stopped while routing, overuse 11,895 to 42,647 after 4 to 9 iterations |
| 12  | c7e032f (same RTL as run 11), `COPY_RULES=` (no copy moves) | 1 to 4 | all four routed |

Run 10 is the first tree on which every seed routed (seed 1 after 105
router2 iterations). Its tree predates the SDRAM capture in the I/O cells,
the registered staging view and the triplicated link, crossing and strobe
registers, which were merged while it ran.

## Routed figures of run 10

The achieved clocks, from nextpnr's log, are listed below with the best
routed figures of run 9 (b92ee6a).

| Clock    | Target (MHz) | Run 9 best | s1    | s2    | s3    | s4    |
|----------|--------------|------------|-------|-------|-------|-------|
| link_in  | 100          | 116.3      | 112.0 | 128.2 | 127.2 | 118.8 |
| sdram    | 125          | 92.7       | 96.7  | 99.5  | 94.1  | 103.7 |
| core     | 90           | 81.9       | 91.4  | 83.4  | 83.2  | 88.8  |
| link_out | 75           | 111.2      | 96.7  | 109.1 | 105.1 | 103.1 |
| ctrl     | 50           | 59.2       | 76.3  | 80.3  | 80.3  | 80.1  |

The core clock is met on seed 1 for the first time. The failing endpoints
and hold, from `tools/timing_paths.py` as of commit d43a746 run on the
routed data, are as follows. Hold slack is the worst of each clock, with the
global clock arrival taken as zero as nextpnr takes it.

| Clock | Failing s1 | s2  | s3  | s4 | Worst hold (ns), every seed |
|-------|------------|-----|-----|----|-----------------------------|
| core  | 0          | 13  | 23  | 1  | 0.327 (s1), 0.407           |
| sdram | 42         | 83  | 185 | 24 | 0.407                       |
| other | 0          | 0   | 0   | 0  | 0.407 to 0.410              |

Each seed used 58,045 logic cells (69.4 %), and the compressed images are
13,232,760 to 13,290,408 bits against the 16,777,216-bit slot. The crossing
check failed 3 or 4 of 26 pairs on every seed: both capture pairs (channel
B 5.3 to 7.6 ns against 2.4 ns), the board reset into an sdram
synchronizer (8.6 to 10.3 ns against 8 ns), and on seeds 3 and 4 channel
B's capture-to-sdram re-timing. The copy check found 130 of 780 copy pairs
apart on seed 2.

## What the path report shows

    sdram   36-43  -2.05..-2.62  link.staging -> movers.ingest          (every seed)
    sdram   26     -1.93  movers.message -> movers.pass copies          (seed 2)
    sdram   101    -1.69  sdram.core copy[2] rst_local -> state LSR     (seed 3, 9.01 ns net)
    core    13     -0.89  u_phase_2d.u_sine scrub control, vote -> copies (seed 2, 4.45 ns net)
    core    4      -0.91  twiddle ROM word_3 -> SECDED repair -> RAM address (seed 3)
    core    19     -0.53  fanout_core_pass3.vote -> pass3.u_control copies (seed 3)
    core    1      -0.15  sequencer copy state -> ring                  (seed 4)

The voted resets of run 9 are gone from the sdram list, except for one copy
whose own reset net spread over 9 ns on seed 3. The register file's round
trip, which failed on seed 4 of run 9 (25.6 ns), now has 6.9 to 7.6 ns of
slack. What remains in the sdram clock is the staging header into the ingest
rules and the mover message into the pass copies, both cross-unit routes
into 5 to 8 levels of copy logic.

## Cause and next fix

The staging group is addressed by the registered header view (commit
3c50b34, merged after this run started) together with a register at the
ingest copies' input. The capture and board reset failures are addressed by
the I/O-cell registers of commit 18ef24d, which remove both capture clocks.
The core groups each start at a vote or a decoder that drives a long route
into logic: the fixes are a registered repair in the twiddle ROM, a
registered collision decision in the sine scrubber, and a local reset stage
for pass 3's control.

## Run 11: the protected tree with the tile rule

Run 11 placed the tree of a403a0c, which adds the SDRAM capture in the I/O
cells and the triplicated link, crossing, strobe and core registers, and
applied the tile rule of the copy flow before routing: about 2,100 register
copies moved apart on each seed (2 to 22 left in a shared tile). A flaw of
the flow at that commit also split about 3,100 cells out of slices shared by
different copies, which the flow since skips without the regions rule. The
engine grew to 60,709 logic cells (72.6 %) and 45,196 flip-flops, from
58,045 and 41,249 in run 10. The placer estimates, taken before the moves,
fell on every seed, as listed below against run 10.

| Clock    | Run 10, s1 to s4 | Run 11, s1 to s4 (placer estimate) |
|----------|------------------|------------------------------------|
| link_in  | 116.9 to 150.8   | 74.7 to 96.0                       |
| sdram    | 91.5 to 101.8    | 74.0 to 86.2                       |
| core     | 65.3 to 80.7     | 58.7 to 68.5                       |
| ctrl     | 82.0 to 90.6     | 74.1 to 90.5                       |

Router2 began at about 1.31 million wires on each seed (1.17 million in
run 10) and still had 11,895 to 42,647 overused wires after 4 to 9
iterations and 35 minutes, when the run was stopped so that run 12 could
use the machine.

## Run 12: the protected tree without copy moves

Run 12 placed and routed the same netlist as run 11 with `COPY_RULES=`, so
that no copy was moved. The achieved clocks, from nextpnr's log, are listed
below with the best seed of run 10.

| Clock    | Target (MHz) | Run 10 best | s1    | s2    | s3    | s4    |
|----------|--------------|-------------|-------|-------|-------|-------|
| link_in  | 100          | 128.2       | 102.7 | 96.9  | 94.8  | 89.9  |
| sdram    | 125          | 103.7       | 83.6  | 91.3  | 95.0  | 100.9 |
| core     | 90           | 91.4        | 72.8  | 72.9  | 69.7  | 77.3  |
| link_out | 75           | 109.1       | 107.8 | 105.6 | 112.6 | 107.9 |
| ctrl     | 50           | 80.3        | 76.7  | 72.2  | 79.3  | 81.1  |

The failing endpoints from `tools/timing_paths.py` were 178, 260, 342
and 136 in the core and 609, 449, 219 and 301 in the sdram clock on seeds
1 to 4, with link_in failing 2, 8 and 20 endpoints on seeds 2 to 4. The
worst hold slack is 0.327 ns (core) and 0.407 to 0.409 ns on every other clock, with
no negative endpoint and agreement with nextpnr, which printed no hold
violation. `make cdc` passes all 18 pairs on every seed, the board
reset and the SDRAM pins included. The compressed images are 13,629,216 to
13,833,184 bits against the 16,777,216-bit slot. The copy check fails by
design without the moves: 41 rule 1 groups and about 1,320 of 1,439
register bits sharing a tile on each seed.

## What the path report shows

    sdram  145-178  -1.91..-3.96  movers.ingest -> link.staging        (every seed)
    core   76-119   -1.82..-2.63  pass12.u_range -> pass12.u_phase_2d  (seeds 1, 4)
    sdram  60       -1.59..-3.42  fanout_sdram_to_core.vote -> sdram_to_core.queue
    sdram  51-108   -1.02..-1.99  movers.ingest and movers.pass internal
    core   83       -1.22  pass3.u_unit_reset -> pass3.u_control        (seed 2)
    core   21-29    -1.06..-1.49  sequencer copies, ctrl_to_core queue copies (seed 4)
    link_in 20      -1.12  link.deframe copies -> staging block RAM write enable (seed 4)

The protection added after run 10 put a vote on each of these paths. The
worst sdram path starts at the single ingest hold register, crosses the
ingest copies' release decision into the staging's head comparison and ends
at the triplicated view bank (8 levels, 81 % route). The worst core path
starts at the triplicated reorder valid, passes the voted range valid, the
phase unit's start, the table's weight issue and scrub state, and ends at
the newly triplicated port B command of the seed table (9 levels). The
crossing queues now take their reset from a vote across the die.

## Cause and next fix

The core clock met 91.4 MHz on run 10 and falls to 69.7 to 77.3 MHz with
the new copies; the sdram clock falls from 103.7 to 100.9 MHz at best. The
next fixes register the release decision at the ingest side before it
reaches the staging, register the table's command ahead of its vote, give
each crossing queue copy a local reset stage, and take the deframer's slot
decision off the block RAM write enable. The copy moves of run 11 cost
routability on top of this, so the region flow needs its own run after the
timing groups close.

The placement picture of run 12 seed 4 was committed as
`runs/placement.png`, which now holds that of run 13 (runs/pnr_eighth.md).
