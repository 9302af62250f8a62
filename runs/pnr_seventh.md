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
