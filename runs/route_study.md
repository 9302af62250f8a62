<!-- -------------------------------------------------------------------------
     route_study.md : why most seeds of the whole engine did not route
     ------------------------------------------------------------------------- -->

# Routability of the whole engine: split multiplier and memory groups

## Runs

Every run below uses the synthesized netlist of 34dffe1, whose RTL is that
of run 14 (runs/pnr_eighth.md), and the settings of that record:
nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8 --placer static
--router router2`, no copy moves, no option to allow failing timing. The
static placer is deterministic for a given netlist and seed. The placements
that the release run of 34dffe1 dumped before routing are those of run 14
bel for bel, and a placement written with `--no-route` for seed 2 matched
the release run's on all 107,726 cells. The machine ran the release run,
simulations and upset campaigns alongside (load 14 to 23).

| Run | Tree    | Flow                                                                  | Seeds  |
|-----|---------|-----------------------------------------------------------------------|--------|
| 15a | 378951c | placed with `--no-route --write`, then routed from the written design with `--router2-heatmap` | 1, 2 |
| 15  | 378951c | multiplier groups fixed in whole DSP blocks before placement          | 1 to 4 |
| 16  | 0f2c572 | multiplier groups and every memory fixed before placement             | 1 to 4 |
| 17  | 703ad7b | multiplier groups and memories of 8 or more blocks fixed (the `make pnr` default of 6a57f91) | 1 to 4 |

## Where the overuse sits

`tools/congestion.py` estimates the wiring demand of a placement by tile.
Each net's bounding box is spread over its tiles, one horizontal track over
its height and one vertical track over its width, weighted by the
crossing-count factor for nets of more than three pins. On every seed the
hottest windows lie along row Y58, the middle one of the three multiplier
rows, and the demand there is mostly horizontal. Seed 2 reads:

    congestion: demand H 480721 V 386486, tile mean 71.1, p90 113.2, p99 235.2, max 374.3
    congestion: hot 1 X61-65/Y56-60 mean 239.4 (H 180.4 V 58.9)
        nets by driver: pass12.u_inverse 25%, pass12.u_range 22%, pass12.u_phase_rd 20%, pass3.u_transform 13%, pass12.u_phase_2d 13%
    congestion: hot 2 X70-74/Y57-61 mean 227.3 (H 173.4 V 53.9)

The nets that load the row are 2- and 3-pin buses one or two tiles tall and
80 to 100 tiles wide. They are the partial products of a complex multiplier
(`g_twiddle.u_mult.product_rr`, `product_ir`) and the phase coefficients
(`u_phi2.coefficient_re`), running between multipliers of one group that
sit at opposite ends of the row. Row Y58 holds 52 of its 52 multipliers on
every seed, while row Y10 holds 8 to 12, and the four multipliers of a
group span 37 to 47 tiles in X on average and up to 110.

The cause is the static placer's legaliser. Its analytical phase ends with
the multipliers still 12.0 to 14.6 % overlapped, and it then places each
block by a square search around the solver position. The multiplier rows are 24
tiles apart, so every multiplier whose solver position is near Y58 is put
somewhere along Y58 before Y34 is reached. Legalising the 486 multiplier,
block RAM and I/O cells raises the placer's wirelength from 311,000 to
325,000 to between 565,000 and 610,000, and seed 1 has the smallest rise
on both run 13 and run 14. Block RAM goes the same way at 82 % use. Row
Y22 or Y46 is full on three seeds of four, and a memory of many blocks can
be spread over most of a row.

Router2's own maps agree. The heatmaps of run 15a put 16 % of seed 2's
overuse in rows Y54 to Y62 (9 of 96 rows) on the first iteration and 35 to
41 % from the tenth on. The most overused wires are the horizontal span-6
ones (1,661 at iteration 10, against 466 on seed 1). The two hottest
windows at iteration 10 (X70-74/Y56-60, X60-64/Y54-58) are the estimate's
first two, and the tile-level correlation with the estimate is 0.48.
Router2 keeps each arc inside its bounding box plus three tiles, so these
one-row-tall buses compete for the few rows around the multiplier row. The
release run's log prints only totals per iteration, but its iteration times
show the same thing: seed 1 ran 63 iterations in the time that seed 2 ran
8. Seed 1's placement routed again in run 15a (67 iterations) with another
random sequence in the router, and seed 2's stalled again, so the
difference lies in the placement and not in the router's luck.

The placements without the fix are compared below with those of run 17.
Band is the mean demand of rows Y57 to Y59, peak the hottest 5 x 5 window,
spread the mean X extent of a multiplier group, and wirelength the placer's
figure after refinement.

| Seed | Flow   | Band  | Peak  | Demand (k) | Row Y58 | Spread | Wirelength (k) |
|------|--------|-------|-------|------------|---------|--------|----------------|
| 1    | stock  | 138.2 | 179.2 | 808        | 52      | 38.7   | 571            |
| 2    | stock  | 187.3 | 239.4 | 867        | 52      | 46.6   | 629            |
| 3    | stock  | 121.0 | 165.6 | 849        | 52      | 40.2   | 612            |
| 4    | stock  | 195.8 | 278.0 | 802        | 52      | 37.3   | 569            |
| 1    | run 17 | 73.0  | 116.6 | 704        | 36      | 4.7    | 465            |
| 3    | run 17 | 68.5  | 123.0 | 682        | 36      | 4.7    | 441            |
| 4    | run 17 | 78.1  | 127.8 | 685        | 36      | 4.7    | 449            |

Seeds 2 and 4 carry the hottest band. Seed 3 does not, and the estimate
alone does not show where it failed. With the multiplier rule alone (run
15) its overuse came down to 25 wires and then stalled and rose on block
RAM row Y22 (X63-70/Y16-24), where the 2D phase unit's 12-block seed table
had been spread over X26 to X111.

## Fix

The flow now places every seed twice, as the copy flow already does. The
first placement is free. `tools/block_floorplan.py` then finds the centre
of the logic on each group's nets, and `flow/block_place.py`, run before
the second placement, binds the blocks at user strength:

- each multiplier group (four `g_product[N].block` cells, two for a
  weight) takes one whole DSP block nearest its centre, with at most 70 %
  of each multiplier row in use, which is the static placer's own density
  target;
- each memory of at least `BLOCK_SMALLEST_MEMORY` (8) blocks takes a run
  of neighbouring EBRs in one row nearest its centre, largest first. These
  are the three reorder buffers, the seed table, the pass mover's read
  buffer and pass 3's buffer, 66 of the 171 blocks. No row limit is possible at 82 %
  use.

The static placer treats bound cells as fixed and places the logic around
them. `BLOCK_KINDS` selects the cell types, and empty gives the stock flow.
Run 16 fixed every memory as well. That routed seed 3 but crowded the four
input-link staging memories and their logic into the left edge on seed 4,
where router2 stalled (overuse at X2-14/Y68-87, `link.staging` the first
net owner), so the smaller memories are left to the placer.

## Results

The routed figures, from nextpnr's log, are listed below against the same
seeds without the fix (run 14, which the release run repeats). Targets are
100, 125, 90, 75 and 50 MHz.

| Seed | Flow   | Router2                                | link_in | sdram | core | link_out | ctrl |
|------|--------|----------------------------------------|---------|-------|------|----------|------|
| 1    | stock  | 63 iterations                          | 86.3    | 102.1 | 82.6 | 108.7    | 76.2 |
| 1    | run 15 | 66 iterations                          | 95.1    | 97.1  | 84.4 | 102.9    | 79.2 |
| 1    | run 16 | 62 iterations                          | 77.1    | 101.7 | 74.3 | 98.4     | 63.6 |
| 1    | run 17 | 95 iterations                          | 73.0    | 90.8  | 86.8 | 99.9     | 76.1 |
| 2    | stock  | best 4,139 overused, 7,337 after 27    |         |       |      |          |      |
| 2    | run 15 | 79 iterations                          | 97.5    | 101.0 | 79.3 | 106.9    | 77.7 |
| 2    | run 16 | 61 iterations                          | 76.9    | 103.3 | 85.1 | 98.1     | 65.7 |
| 2    | run 17 | best 212 overused, 780 after 77        |         |       |      |          |      |
| 3    | stock  | best 613 overused, 14,320 after 72     |         |       |      |          |      |
| 3    | run 15 | best 25 overused, 695 after 293        |         |       |      |          |      |
| 3    | run 16 | 49 iterations                          | 79.8    | 102.4 | 77.3 | 106.1    | 70.1 |
| 3    | run 17 | 80 iterations                          | 112.3   | 89.6  | 78.7 | 101.8    | 77.9 |
| 4    | stock  | best 5,655 overused, stopped after 12  |         |       |      |          |      |
| 4    | run 15 | 83 iterations                          | 92.6    | 100.0 | 66.4 | 100.9    | 82.0 |
| 4    | run 16 | best 7 overused, 4,413 after 231       |         |       |      |          |      |
| 4    | run 17 | 88 iterations                          | 79.2    | 97.5  | 82.6 | 108.2    | 75.7 |

Each of the three flows routes three seeds in four, against one for the
stock flow, and the seed left over is a different one each time. On seed 3
of run 15 it was the spread seed table described above. On seed 4 of run
16 and seed 2 of run 17 the last overuse lay at the edge beside the input
link's staging and the ingest mover (X2-14/Y68-87 and X24-43/Y87-92), on
the staging's release and head nets (`line_release`, `link.staging.can_take`,
`link.staging.at_head_*`), which were also among the first owners of
overuse on seed 2 of run 15a. The estimate rates that spot at 98 to 111
against 122 for its hottest window, and its tile-level correlation with
router2's map falls to 0.18, so this spot is not one of long wires alone
and the staging's own logic is the next thing to look at. Four seeds
per flow cannot rank runs 15 to 17. The default keeps the memory rule of
run 17 because it removes the one spot that the placement alone explains.

The clock figures move by up to 39 MHz between seeds and flows with no
trend that three or four placements can show. The misses are the long
routes between a vote or copy register and its loads that
runs/pnr_eighth.md describes, for example `link.counts_next[42]` from
X6/Y91 to X49/Y37 (4.97 ns) on seed 1 of run 17, and one clock enable of
the seed table (8.17 ns of routing) on seed 4 of run 15. The placer's own
estimates fell with the fix (core 63.8 against 77.9 MHz on seed 2 of run
15) while the routed figures did not, as on run 14. No flow meets every
clock on any seed.

## What failed or was not checked

- Run 15 left seed 3 unrouted, run 16 seed 4 and run 17 seed 2, each
  stopped by hand after 293, 231 and 77 iterations while its overuse rose.
- The runs wrote no routed design and no detailed timing report, so hold,
  `make cdc`, the copy check, the path report and the bitstream were not
  made for runs 15 to 17.
- The routing of run 15a started from the written placement, where the
  clock constraints of the LPF were not applied (nextpnr routed against its
  12 MHz default). Its overuse maps are used, its timing is not.
- `make pnr` with the new default was not run as a target. Its commands
  (`make -n`) were run by hand, with the first placement of each seed taken
  from run 15a or from the release run's placement dump, which the
  deterministic placer makes identical.
- The fixed blocks were not tried with the copy regions.
- The smallest-memory limit of 8 was chosen from the failures above, not
  swept, and no flow was run on more than the four seeds.
