<!-- -------------------------------------------------------------------------
     pnr_eighth.md : routed runs of the registered-release timing round
     ------------------------------------------------------------------------- -->

# Routed runs with registered releases, holds and per-copy resets

## Runs

The settings are those of runs/pnr_seventh.md (nextpnr-ecp5 0.11.1, static
placer, router2, no allow-fail option), with `COPY_RULES=` so that no copy
is moved, four seeds side by side on a 15-core machine that also ran the
upset campaigns, CI and the full-length simulation (load 10 to 16).

| Run | Tree    | Change against run 12 (c7e032f)                                                  | Result |
|-----|---------|----------------------------------------------------------------------------------|--------|
| 13a | 4c4f2d8 | ingest release registered per copy, staging write request and release-last read side, buffer holds and message registers per copy, seed table weight stream and range markers registered, per-copy reset stages in the queues and pass 3, ctrl head registered per sequencer copy, and copies that hold the vote | stopped, no seed routed |
| 13  | a5ba26c | the same without the held vote                                                   | seed 1 routed, seeds 2 to 4 stopped |
| 14  | 70197b1 | run 13 with the phase rotator's sums formed ahead of the line start              | see below |

The out-of-context figures of each change are in runs/core_ooc.md,
runs/mem_ooc.md and runs/links_ooc.md.

## Run 13a: copies that hold the vote

Holding the vote in every triplicated control register made each enabled
copy bit a multiplexer. The packed design grew from 61,117 to 65,478 logic
cells (73 % to 78 %), and router2's overuse fell to about 2,700 on two
seeds and then rose again on all four, to 11,149 to 15,926 after 22 to 77
iterations, when the run was stopped. The change was taken out, and its
upset figures are kept in runs/fault_engine.md.

## Run 13

Seed 1 routed after 65 router2 iterations (217 s of routing, 18 minutes in
all). Seeds 2, 3 and 4 reached 470, 1,728 and 727 overused wires at best,
then rose again to 11,555, 16,462 and 7,693 after 69, 47 and 57 iterations,
and were stopped. The routed figures of seed 1, from nextpnr's log, are
given below with the best seed of run 12.

| Clock    | Target (MHz) | Run 12 best | Run 13 s1 |
|----------|--------------|-------------|-----------|
| link_in  | 100          | 102.7       | 104.7     |
| sdram    | 125          | 100.9       | 110.2     |
| core     | 90           | 77.3        | 88.6      |
| link_out | 75           | 112.6       | 102.9     |
| ctrl     | 50           | 81.1        | 71.5      |

Hold is met on every clock (worst 0.407 ns), `make cdc` passes 18 of 18
pairs, and the compressed image is 13,626,272 bits. The path report
(`tools/timing_paths.py`) lists 12 failing core endpoints and 36 sdram
endpoints:

    core   11  -0.18  pass12.u_range -> pass12.u_phase_2d   (reorder valid copy -> range_valid -> u_phi2 start -> 48-bit phase and step adders, 46 to 50 levels, 76 % route)
    core    1  -0.12  pass3.u_line_tags -> core_glue
    sdram  17  -1.08  link.staging -> link.staging          (view_select copies -> view_entry, 5 levels, 86 % route)
    sdram  14  -0.65  movers.fanout_ingest_logic -> movers.ingest   (one reset net into the ingest's single registers, 8.6 ns, 90 % route)
    sdram   4  -0.30  movers.ingest -> movers.ingest        (copy link -> peer copy state, 6 levels)

The ingest release into the staging (145 to 178 endpoints on run 12), the
seed table's port commands (76 to 119), the crossing queues' voted resets
(60), pass 3's reset and the deframer's write enable no longer appear.
The start of the phase rotator headed the carry chains of its two 48-bit
adders, which run 14 removes by forming both sums ahead.

The placement picture of run 13 seed 1, one colour per top-level unit, was
`runs/placement.png` until the release run (runs/release_1_0.md) replaced
it.

## Run 14

Seed 1 routed after 63 router2 iterations. Seeds 2, 3 and 4 reached 4,139,
613 and 5,655 overused wires at best and had 7,337, 14,320 and 5,655 after
27, 72 and 12 iterations, when the run was stopped to leave the machine to
the full-length simulation. The placer estimates (core, sdram) were 66.1
and 93.2 MHz on seed 1 against 77.9 and 91.6, 73.4 and 112.0, and 73.5
and 99.5 on seeds 2 to 4, which shows how far the placement alone moves
the figures. The routed figures of seed 1 are given below.

| Clock    | Target (MHz) | Run 13 s1 | Run 14 s1 |
|----------|--------------|-----------|-----------|
| link_in  | 100          | 104.7     | 86.3      |
| sdram    | 125          | 110.2     | 102.1     |
| core     | 90           | 88.6      | 82.6      |
| link_out | 75           | 102.9     | 108.7     |
| ctrl     | 50           | 71.5      | 76.2      |

Hold is met (worst 0.327 ns, core), `make cdc` passes 18 of 18 pairs and
the image is 13,770,688 bits. The rotator's adders are gone from the path
report. The failing groups are:

    sdram   39  -1.79  link.staging -> link.staging          (view select -> view entries)
    link_in 36  -1.59  link.align -> link.deframe
    sdram   24  -0.64  core_to_sdram.read_local -> core_to_sdram.queue
    sdram   20  -0.71  core_to_sdram.read_local -> core_to_sdram
    sdram   19  -0.79  movers -> movers.ingest
    link_in 18  -1.53  link.deframe -> link.counters
    core     6  -1.00  pass12.u_azimuth twiddle ROM word_3 -> SECDED repair (7 levels, 86 % route)
    core     6  -0.47  pass12.u_sets scrub copies
    core     1  -0.57  core_to_ctrl write copy -> sequencer lane

Every worst path is 84 to 90 % route, so the misses now come from where
the placer puts the voted copies relative to their loads, not from logic
depth.

## Cause and next fix

The logic groups of run 12 are closed, and what remains on each seed is a
set of long routes between a vote or a local reset stage and its loads,
which differ from seed to seed. The next fixes are a vote per view entry
in the staging (the 10-bit select fans out to three 40-bit entries), a
registered repair decision in the twiddle ROM, reset stages placed inside
the crossing queues' read side, and placement that keeps each vote beside
its loads. Routing converged on one seed in four in both runs, so
routability needs its own work before the copy-region flow can be tried
again.
