<!-- -------------------------------------------------------------------------
     pnr_fifteenth.md : where routing diverges, and router2's congestion step
     ------------------------------------------------------------------------- -->

# Where routing diverges, and router2's congestion step

## Runs

Every run below uses the netlist of dcbbc5c, whose RTL is that of the
release checks in the README, and the release flow of *Routed runs of the
partner verdict and copy registers* (nextpnr-ecp5 0.11.1, static placer,
router2 with `--tmg-ripup`, multiplier and memory groups fixed from a first
placement, `COPY_RULES=`, no allow-fail option, two-hour limit per seed).
The machine ran the runs side by side, up to 15 nextpnr processes at once.

| Run      | Flow                                                                          | Seeds  |
|----------|-------------------------------------------------------------------------------|--------|
| 34       | `make -k -j 4 pnr SEEDS="1 2 3 4" COPY_RULES=` on dcbbc5c                     | 1 to 4 |
| R1 to R6 | `make replay-seedN` from the placements of run 34, router settings below      | 1 to 4 |
| 35       | as run 34, with router2's congestion step at 0.5 (`PNR_SETTINGS`)             | 1 to 4 |
| 36       | as run 34, with the step at 0.25 (the `make pnr` default now)                 | 1 to 4 |

Run 34 placed every seed bel for bel as run 33 (the placement dumps are
identical), and its router printed the same iteration lines, so dcbbc5c
lays out exactly as c2586db. Seed 3 routed again at link_in 106.3, sdram
100.7, core 77.7, link_out 99.1 and ctrl 53.1 MHz with the same image
(14,207,504 bits), and `make cdc` passes 18 of 18 on it. Seeds 1, 2 and 4
diverged at the same iterations as in run 33 and were stopped.

## Where the overuse sits

`make replay-seedN` binds every cell to the placement that `make pnr`
dumped before routing and routes it again with router2's heatmaps. The
placer's LUT input permutation is then missing, so a replay starts within
0.2 % of the run's overuse (seed 1: 92,144 against 92,014 overused wires)
and follows the run's course. Replay R1 of each diverging seed, with the
settings of run 34, puts the overuse that router2 cannot remove at one
spot per seed, and not in the ingest mover:

| Seed | Least overuse        | Hot window      | Owners of the overused wires                            |
|------|----------------------|-----------------|---------------------------------------------------------|
| 1    | 668 at iteration 29  | X6-10/Y52-56    | register file copies 31 %, their file heads 4 %, beside the input link at the left edge |
| 2    | 476 at iteration 36  | X107-111/Y70-74 | 2D phase table decode 42 %, its expander 19 %, beside the table's 12 block RAMs at the right edge |
| 4    | 779 at iteration 28  | X63-67/Y34-38   | range IFFT stages 24 %, azimuth IFFT stages 16 %, at the centre |

    iteration 55: overuse 5441                                   (seed 1, R1)
      window X6-10 Y51-55    313   5.8 %
      owner registers.lane.registers                      1815  32.9 %
    iteration 62: overuse 3655                                   (seed 2, R1)
      window X104-108 Y67-71    219   6.0 %
      owner pass12.u_phase_2d.u_table                     1326  36.1 %

The spots stay where they were while the overuse rises, and the wires in
use rise with it, from 1,364,315 to 1,383,522 between iterations 30 and 56
on seed 1 (R1), where seed 3, which routes, holds 1,338,610 to 1,339,414.

## Cause

router2 weighs the congestion cost of an arc by one minus the square of its
criticality, down to 0.05, and a port's criticality is its path length over
the longest path of its clock pair, whether or not that pair meets its
period (router2 and timing analyser source in the nextpnr repository, not
checked against the 0.11.1 build). The cost of a wire that another net uses
grows by `router2/currCongWeightMult`, 2 by default, in every iteration. By
iteration 30 a net with slack pays some 60 times a wire's delay to share
it, and an arc of a longest path about four times. The arcs near the
longest paths of each pair keep their wires on the hot spot, and the others
go round it ever further, until their paths grow long enough to join the
first group. The overuse then climbs with the failing arcs.

## Router settings

Each setting was replayed on the placements of run 34, R1 and R2 on the
diverging seeds only (seed 3 is run 34 itself). A replay was stopped once
its course was plain, except those of R5 and R6 that converged, which ran
through the rip-up's 1,500 iterations.

| Replay | Setting                                       | Seed 1                  | Seed 2                 | Seed 3                 | Seed 4                 |
|--------|-----------------------------------------------|-------------------------|------------------------|------------------------|------------------------|
| R1     | as run 34                                     | diverged from 668 (29)  | diverged from 476 (36) | routes (run 34)        | diverged from 779 (28) |
| R2     | no timing-driven rip-up                       | diverged from 303 (42)  | diverged from 382 (38) | not run                | diverged from 653 (29) |
| R3     | `--router2-alt-weights`                       | stalled, 1,620 at 239   | stalled, 792 at 320    | stalled, 268 at 368    | stalled, 1,717 at 239  |
| R4     | history weight 2.0 instead of 1.0             | diverged from 1,284 (25) | diverged from 732 (38) | diverged from 69 (55)  | diverged from 1,917 (21) |
| R5     | congestion step 0.5 instead of 2              | diverged from 222 (73)  | routed                 | routed                 | routed                 |
| R6     | congestion step 0.25                          | diverged from 14 (186)  | routed                 | routed                 | routed                 |

The figures are the least overused wires with their iteration in brackets,
or the last count where a replay stalled. The alternate weights hold the
cost of a shared wire at five times its delay (initial weight 5, step
zero) with a history weight of 0.5, so the overuse falls by history alone,
and it stopped falling. A heavier history
(R4) pushed the other nets off the hot spots sooner and diverged on every
seed, seed 3 included. A slower step (R5, R6) keeps the cost of a shared
wire within reach of the detours, and the same placements use less wire
(seed 3: 1,325,513 at iteration 100 against 1,339,541 in run 34). Seed 1,
whose spot lies at the left edge among the input link's pins and below the
SPI pins, diverged under every setting, later with the slower step.

## Runs 35 and 36

Runs 35 and 36 are `make pnr` with the step written into a copy of the
design (`PNR_SETTINGS`), because nextpnr has no option for it and reads a
design's stored settings. The routed designs carry the setting
(`router2/currCongWeightMult` 0.5 and 0.25 in their settings). Both placed
every seed as run 34, since the setting acts in the router alone.

With the step at 0.5 (run 35) seeds 3 and 4 routed, and seeds 1 and 2
diverged, from 189 overused wires at iteration 83 and from 28 at iteration
131, where the replay R5 of seed 2 had routed. With the step at 0.25 (run 36) all four seeds routed in
1,500 iterations (2,836 to 3,022 s of router time), seed 1 included, whose
replay R6 had diverged. A replay lacks the placer's LUT input permutation,
so it tells the course of a seed but not its outcome near the edge. The
routed figures, from nextpnr's log, are listed below in MHz with run 27
(ce99dd7) and run 34. A dash marks a seed that did not route.

| Clock (target) | Run 27 s2/s3/s4   | Run 34 s3 | Run 35 s3/s4 | Run 36 s1/s2/s3/s4       |
|----------------|-------------------|-----------|--------------|--------------------------|
| link_in (100)  | 119.2/102.5/114.0 | 106.3     | 111.3/103.7  | 101.6/105.5/108.4/102.6  |
| sdram (125)    | 102.1/115.8/102.0 | 100.7     | 107.1/108.1  | 116.3/95.0/116.6/106.8   |
| core (90)      | 88.7/89.3/88.9    | 77.7      | 80.1/89.6    | 90.0/89.4/78.9/90.3      |
| link_out (75)  | 100.4/97.4/105.9  | 99.1      | 100.1/105.7  | 89.0/104.8/104.4/95.2    |
| ctrl (50)      | 70.6/51.9/67.6    | 53.1      | 55.8/72.2    | 75.7/60.3/53.9/71.9      |

Core meets 90 MHz on seeds 1 and 4 of run 36 (90.02 and 90.30 MHz), the
first routed seeds to meet it since run 29. Hold is met on every clock of
every routed seed (worst 0.327 ns), `make cdc` passes 18 of 18 on each, and
the images are 14,096,216 to 14,211,224 bits. Against run 27, four seeds
route where three did, and link_in meets 100 MHz on each. The lowest
sdram figure (95.0 MHz, seed 2) and the lowest core figure (78.9 MHz, seed
3) are below run 27's lowest (102.0 and 88.7 MHz). The worst paths of the
seeds that miss are listed below.

    s2 sdram  -2.52  ingest copy[0] action -> look_execute and settle (5 LUTs) -> release_next -> release_line, 2.94 ns route, 51 endpoints in ingest
    s3 core   -1.56  pass12 control copy -> vote -> phase_2d flag -> core_glue -> pulses -> pass_two_next -> control next state
    s4 sdram  -1.37  pass mover (9 endpoints), then the core to sdram queue (3)

`runs/placement.png` now holds the placement of run 36 seed 1, placed
without copy moves. Its copy check reports 1,234 failures, as every
placement without moves does (README, known issue 3).

## Not run or not checked

- Replays R1 of seeds 1 and 2 and R2 were made with the committed target.
  R1 of seed 4 and R3 were made with the same binding from a copy of the
  script before it was committed, on the placements of run 33, which are
  those of run 34.
- The replays of R5 and R6 that ran through routed with clocks a few MHz
  off those of the runs and are not reported as results.
- The criticality and cost rules above were read in the nextpnr source,
  not in the 0.11.1 build that ran.
- Only the step and the history weight were varied. No placement change
  was tried for the spots, and the sdram and core paths above were not
  changed.
- Seeds 1 and 2 of run 35 were stopped by hand at iterations 131 and 227,
  with 1,993 and 1,406 overused wires and rising.
