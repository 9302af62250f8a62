<!-- -------------------------------------------------------------------------
     copy_regions.md : copy regions by placement constraints and by moves
     ------------------------------------------------------------------------- -->

# Copy regions with the fixed multiplier and memory groups

## Runs

Every run places the synthesized netlist of 34dffe1, whose RTL the later
commits leave unchanged, with `make pnr` and the settings of the release
flow: nextpnr-ecp5 0.11.1, `--placer static --router router2`, the
multiplier groups and the memories of 8 or more blocks fixed before the
second placement (`BLOCK_KINDS` at its default) and `PNR_TIMEOUT=5400`. Two
seeds ran side by side on a machine shared with four or five other
place-and-route runs. A run stopped by hand is marked so below.

| Run | Commit  | Flow                                                                    | Seeds | Result |
|-----|---------|-------------------------------------------------------------------------|-------|--------|
| C1  | f20aec6 | `COPY_RULES=regions,tiles`, the `make pnr` default                      | 1, 3  | s1 placed, routing time-out; s3 legaliser did not finish in 25 minutes, stopped |
| C2  | f20aec6 | `COPY_RULES=tiles`, no regions                                          | 1     | routed |
| C3  | ee0ab2f | C1 with bands at least 8 tiles each way                                 | 1, 3  | both legalised, stopped in the refinement for C4 |
| C4  | 1d50b34 | C3 with `COPY_SCOPE=unit`                                               | 1, 3  | legaliser did not finish in 10 and 15 minutes, stopped |
| C5  | 548706c | C4 with the copies bound from a moved first placement, regions kept     | 1, 3  | legaliser did not finish in 8 minutes, stopped |
| C6  | 8b9df43 | C5 without regions                                                      | 1     | placed, stopped after 3 router iterations |
| C7  | 939fc9f | C4 with bands at least 16 tiles each way                                | 1, 3  | both placed; overuse fell to 8,729 and 5,102 wires, rose again, 27,314 and 27,762 at the time-out |
| C7  | 939fc9f | the same, started later                                                 | 2     | legaliser did not finish in 25 minutes, stopped |

C6 ran the second placement of `make pnr` by hand on the bands and moved
placement that C5 had written for seed 1, since the first placement and the
bands step are the same in both. Seed 3 of C3 was first placed by hand on
the bands of C1 with the link_out bands widened by the same rule, and
legalised to the same wirelength as C3 seed 3 (689,272).

## Cause and fix

The legaliser of the static placer ends the placement. It places the packed
clusters (carry chains, flip-flops paired with the LUT that feeds them)
before single cells and never rips one up, and for a cell with a region it
searches at random around the solver position, which takes no account of
regions, for a legal site inside the region, without a limit. Every
flip-flop of a logic tile must share the clock and set/reset net of the
others, and each copy has its own reset. On seed 3 of C1 the link_out
copies (12, 14 and 16 cells) had bands of 2 by 3 tiles at the top right
corner (X110-115/Y2-4), next to the output link's own logic, and the
legaliser did not finish. On seed 1 their bands held 20 to 100 tiles and
the legaliser finished within a minute, although 16,699 copy cells lay
outside their bands in the first placement. Bands of at least 8 tiles each
way (ee0ab2f) legalised seed 3 (C3).

Seed 1 of C1 then shows why the domain regions do not route. The sdram
domain holds the ingest, pass and drain movers and the SDRAM controller, and
these sit in different parts of the die, so the domain's area is the whole
die and its three bands are full-height strips (X4-19, X20-76, X77-101).
Each mover and the controller then had its copies 60 to 70 tiles apart,
centre to centre, against 1 to 3 tiles without regions, and every vote
between them crosses most of the die. The estimated horizontal wiring demand
(`tools/congestion.py`) rose by 70 %, router2 began at 94,955 overused wires
against 80,211 without regions and still had 37,538 when the time-out
stopped it after 7 iterations of about 10 minutes each.

`COPY_SCOPE=unit` (1d50b34) cuts the bands of each unit, with its crossing
resets and buffer sides, from the unit's own area, and so brings the copies
of the sdram units to 18 to 33 tiles apart on seed 1 (C7). It gives 19
units, several of only 3 to 60 cells per copy, whose 8-tile bands share
corners with other logic, and the legaliser did not finish on either seed
(C4).

Binding the copies before the second placement where the moves of the first
placement put them was tried next. With the regions kept, the 1,000 to
1,200 copy cells that the moves could not bring into their regions left the
legaliser unfinished again (C5). Without regions it finished, but the
copies stayed where the moves had swapped them (616 tiles, 2,755 slices and
3,716 cells on seed 1), the placer's estimate fell to 26 MHz on ctrl, and
router2 began at 102,650 overused wires (C6), so 642472f takes the binding
out again.

Bands of at least 16 tiles each way (939fc9f) let both seeds legalise with
the unit regions (C7). On seed 1 the placer's wirelength after the
refinement was 12 % above that without regions, against 40 % with the
domain regions, and router2 began at 87,697 overused wires. Its overuse
fell to 8,729 on seed 1 (iteration 12) and 5,102 on seed 3 (iteration 17),
then rose for the rest of the run to 27,314 and 27,762 at the time-out
(iterations 36 and 38), as on the seeds of the release flow that did not
route. The estimate's hottest windows lie where the input link
meets the ingest mover (X5-18/Y59-63) and beside the SDRAM controller
(X72-76/Y25-29). Seed 2, started later, did not legalise with the same
rules. Its bands put both sides of pass 3's output buffer on the top right
corner again, but which cell held the legaliser was not found, so the
16-tile span makes the hang less likely and does not rule it out.

## Figures

The placements of seed 1 are compared below. Spread is the largest distance
between the centres of two copies of a unit, in tiles, and demand is the
mean wiring demand per tile of `tools/congestion.py`.

| Figure                                  | C2 (no regions) | C1 (domain) | C6 (unit, bound) | C7 (unit) |
|-----------------------------------------|-----------------|-------------|------------------|-----------|
| Spread, ingest mover                    | 1.2             | 69.4        | 31.7             | 25.8      |
| Spread, SDRAM controller                | 0.9             | 64.6        | 26.9             | 23.6      |
| Spread, register file                   | 4.7             | 28.7        | 34.4             | 40.6      |
| Spread, sequencer                       | 3.5             | 12.9        | 19.9             | 19.9      |
| Placer wirelength (thousands)           | 465             | 653         | 723              | 522       |
| Demand H, V (thousands)                 | 358, 355        | 607, 332    | 543, 472         | 424, 393  |
| Demand, tile mean and hottest window    | 58.5, 116.8     | 77.1, 185.3 | 83.2, 265.5      | 67.0, 162.9 |
| Placer estimate, core and sdram (MHz)   | 71.7, 77.6      | 44.0, 53.1  | 40.4, 46.4       | 60.3, 81.6 |
| Router2 overused wires, iteration 1     | 80,211          | 94,955      | 102,650          | 87,697    |
| Router2 overused wires, iteration 3     | 26,040          | 45,294      | 57,329           | 33,169    |
| Routed                                  | 80 iterations   | no, time-out | stopped         | no, time-out |

C1 seed 1 moved 84 tiles, 97 slices, 2 carry chains and 141 cells into their
regions before routing, left no copy cell outside, and moved 1,947 register
copies apart (3 not). C2 moved 1,875 register copies apart (35 not). Its
routed figures are listed below. The copy check fails on C2 as expected
without regions (117 of 126 copy pairs overlap, 16 of 1,450 register bits
share a tile, 133 failures).

    Clocks
      link_in    100.0 MHz target     70.6 MHz achieved  MISSED
      sdram      125.0 MHz target     99.2 MHz achieved  MISSED
      core        90.0 MHz target     81.3 MHz achieved  MISSED
      link_out    75.0 MHz target     99.4 MHz achieved  met
      ctrl        50.0 MHz target     73.6 MHz achieved  met
    Image
      compressed 13635296 bits against the 16777216-bit flash slot: fits

Hold is met on every clock (worst 0.407 ns), `make cdc` passes 18 of 18
crossings, and the failing endpoints are 22 on core, 109 on sdram and 281 on
link_in, 182 of them inside the input link's counters (−4.16 ns).

## What failed or was not checked

- No run with regions routed, so the copy regions rule is still met on no
  routed run. C1 seed 1 and C7 seeds 1 and 3 ended at the routing time-out
  (status 124), so the copy check, the path report and the image failed on
  them for want of a routed design.
- C1 seed 3, C4, C5 and C7 seed 2 were stopped by hand while the legaliser
  ran, C3 in the refinement and C6 after 3 router iterations, to free the
  machine. The legaliser prints nothing while it runs, so the time without
  an end is the only sign of a search that does not finish, and which cell
  it searched for was not found, because nextpnr is built without symbols.
- `COPY_SCOPE=unit` departs from the specification's three regions per
  clock domain, so the default stays `domain`, with which the engine does
  not route.
- Only seeds 1 to 3 were run. Hold, `make cdc` and the path report were
  made for C2 only, and the tile rule alone was not run on other seeds.

# Copy regions by moves after the release placement

## Runs

Every run below places the synthesized netlist of 7253342 with the release
placement (nextpnr-ecp5 0.11.1, `--placer static --router router2`,
multiplier and memory groups fixed, no regions) and then moves the copies
before routing with `flow/copy_regions.py`. The bands of each unit
(`COPY_SCOPE=unit`) are cut from that same placement. The static placer is
deterministic, and the release placement of seed 1 was also written with
`--no-route --write`, so that each variant of the moves was first judged on
it alone (moves, spread, `tools/congestion.py` demand, and for M1 the first
router2 iterations from the written design, whose clocks are then not
constrained). Only M2 to M4 were routed with `make pnr`. The machine ran the
release runs of four other seeds and the unit testbenches alongside (load 10
to 12).

| Run | Commit  | Flow                                                         | Seeds | Result |
|-----|---------|--------------------------------------------------------------|-------|--------|
| M0  | 7253342 | `COPY_RULES=tiles`, rule 2 only                              | 1     | routed, 73 iterations |
| M1  | 041e241 | moves for every unit (`COPY_BUDGET=`)                        | 1     | judged from the written placement only, not routed with `make pnr` |
| M2  | 041e241 | `COPY_BUDGET=6000`                                           | 1     | overuse fell to 3,313 wires (iteration 16), rose to 9,089 (iteration 28), stopped by hand |
| M3  | 041e241 | `COPY_BUDGET=2500`                                           | 1     | routed, 84 iterations |
| M4  | 9b3e77b | M3 with other logic displaced by at most 10 tiles            | 1, 3  | routed, 72 and 60 iterations |

M0 ran on the working tree of 041e241 before it was committed, with
`COPY_RULES=tiles`, whose rule 2 step is the same in 7253342 and 041e241. A
seed 3 run of f1da16f was stopped in its first placement to make room for
M4.

## Cause and fix

In the release placement the copies of a unit are interleaved tile by tile.
The three copy centres of the ingest mover, the register file, the SDRAM
controller and the sequencer lie within 3 tiles of each other, and many
tiles that hold a copy cell hold cells of two copies. Three disjoint bands
therefore need every unit to move about two thirds of its copy cells. The
cut that moves the fewest cell-tiles (the bands span the unit on the other
axis, so no cell moves along it) still costs 19,500 to 24,600 cell-tiles
for each of those four units on seed 1, against 5,900 or less for every
other unit.

`flow/copy_regions.py` (041e241) cuts each unit's bands at that cheapest
place, charging 8 tiles for each copy cell that a band holds beyond the
unit's copy cells already in it, because such a cell displaces other logic
where a balanced cut lets the copies trade places. Whole tiles of two
copies that each lie in the other's band then trade places, nearest first,
then rings of three copies, and then slices, so that no other logic moves.
The earlier steps (cells of a second copy out of shared slices, carry
chains, tile and slice swaps into the band) place what is left. Every flip-
flop of a tile shares one clock and one set/reset net, and each copy has its
own reset, so a copy flip-flop that no trade takes must go to a tile without
flip-flops or with its own copy's. Those places lie deep in the band, and
the moves of every unit (M1) took 228,000 tile-steps for copy cells and
114,000 for displaced logic, three times the 112,000 of the cheapest cuts.
The estimated demand rose by 45 %, and router2 began at 104,857 overused
wires against 79,863 and still had 38,578 after 4 iterations, where M0 had
14,824. M1 was not routed with `make pnr` for that reason.

A unit whose cut would move more than `COPY_BUDGET` cell-tiles now keeps
its placement. With 6,000 (M2) the input link's staging and deframer and the
pass mover moved as well. The estimate's hottest windows were those units'
bands (X38-42/Y74-88, 41 to 57 % of the nets driven by link, and
X22-26/Y20-24, 71 % by the movers), and router2 turned back after iteration
16, as the unit regions of C7 did. With 2,500 (M3) router2 followed M0
closely and routed in 84 iterations.

M3 lost the core clock (59.4 MHz against 79.9), and its worst path is not
copy logic:

    1  -5.73  16.84  20  83%  movers.pass.write_buffer.sync_fetched.chain... -> pass12.store_in_valid...
       ... 1.36> ... 2.59> ... 0.47> ... 1.62> ... 2.05> ... 1.58> ... 2.58> ...

The drain mover's copies had traded places with slices of the pass mover's
write buffer counter 25 tiles away (X7/Y3 to X16/Y28). 9b3e77b limits every
move that carries other logic to 10 tiles, which cuts the cells moved
further than 20 tiles from 122 to 27 on seed 1 at the cost of one group
(25 to 24 apart). On M4 seed 1 the same counter is still the worst core path
(-11.38 ns, 44.5 MHz), with slices moved 35 to 65 tiles (X7/Y3 to X21/Y28
and X48/Y27). The LUTs of that counter feed drain copy flip-flops on DI, so
the flow counts them as copy cells, and the limit does not reach them. A
limit on the moves of copy cells that also feed other logic was not made.

## Figures

The figures of seed 1 are listed below. Spread is the largest distance
between the centres of two copies of a group, in tiles, and demand is the
mean wiring demand per tile of `tools/congestion.py`. M1 and the cheap
figures of M2 come from the written placement of seed 1 with the moves of
the same commit.

| Figure                                  | M0      | M1      | M2      | M3      | M4      |
|-----------------------------------------|---------|---------|---------|---------|---------|
| Units kept as placed                    | all 19  | none    | 4       | 7       | 7       |
| Cells moved (control copies)            | 1,906 (none) | 26,491 (18,551) | 9,082 (4,059) | 5,353 (2,133) | 5,095 (2,097) |
| Tile-steps moved (control copies)       | 5,693 (0) | 341,528 (227,775) | 91,868 (42,781) | 33,054 (14,462) | 25,142 (13,390) |
| Groups with all three copies apart      | 3 of 51 | 47      | 43      | 25      | 24      |
| Copy pairs whose boxes overlap          | 138 of 153 | 4    | 18      | 68      | 70      |
| Register bits sharing a tile (of 1,450) | 12      | 1       | 15      | 12      | 11      |
| Spread, mean and largest                | 2.5, 21.3 | 13.5, 33.4 | 12.4, 34.5 | 5.6, 27.6 | 5.4, 32.6 |
| Demand, tile mean                       | 58.4    | 84.6    | 66.7    | 60.9    | 60.1    |
| Demand, hottest 5 by 5 window           | 117.1   | 196.9   | 163.2   | 125.0   | 124.7   |
| Router2 overused wires, iteration 1     | 79,863  | 104,857 | 85,135  | 81,330  | 81,122  |
| Router2 overused wires, iteration 4     | 14,824  | 38,578  | 18,061  | 14,923  | 14,108  |
| Routed                                  | 73 iterations | not run | stopped | 84 iterations | 72 iterations |

The cells moved in M0 are those of rule 2. The routed clocks are listed below in MHz,
with M4 seed 3, whose release placement was not routed without moves.

| Clock (target) | M0 s1 | M3 s1 | M4 s1 | M4 s3 |
|----------------|-------|-------|-------|-------|
| link_in (100)  | 107.0 | 92.5  | 101.6 | 107.6 |
| sdram (125)    | 76.0  | 96.6  | 87.7  | 75.3  |
| core (90)      | 79.9  | 59.4  | 44.5  | 68.0  |
| link_out (75)  | 98.2  | 97.9  | 99.3  | 114.9 |
| ctrl (50)      | 70.8  | 58.0  | 74.9  | 54.4  |
| failing endpoints | 235 | 446 | 466   | 546   |

Hold is met on every clock of every routed run (worst 0.407 ns), `make cdc`
passes 18 of 18 crossings on M0, M3 and both seeds of M4, and every image
fits its flash slot (13.68 to 13.76 Mbit). M4 seed 3 moved 5,229 cells
(1,954 copy cells), left 21 of 51 groups apart and 7 register bits in a
shared tile. The copy check of every run fails, as it must while groups
overlap: on M4 seed 1 with 81 failures, the overlapping pairs of the seven
kept units (ingest mover, register file, SDRAM controller, sequencer, pass
mover, staging, deframer), five small groups whose last cells found no place
(board filters 3-5 and 9-11, the core to ctrl queue, the link monitor, the
scrubber) and the 11 register bits.

## What failed or was not checked

- The copy regions rule is met on no routed run. The specification's three
  regions per clock domain were not tried again (C1 shows why they do not
  route), and the regions of each unit route only with the seven largest
  units left as placed, because their copies lie interleaved tile by tile
  and the legal moves that separate them raise the router's start overuse
  by 31 % and leave it unconverged.
- The core clock is lower with the moves on both routed seeds of M3 and M4
  than on M0 seed 1, and on seed 1 through a counter whose LUTs move with
  the drain copies. Seeds other than 1 and 3 were not run, and seed 3 was
  not run without moves, so its timing has no baseline on this netlist.
- M1 was judged from the written placement only, and its router figures
  come from a router without clock constraints. M2 was stopped by hand at
  iteration 28.
- Regions for each group (`COPY_SCOPE=group`) moved fewer cells (60.5 mean
  demand at a budget of 2,500, 57 failures against 82) but place the crossing
  resets of a unit apart from its copies, so a patch could reach copy 0 of a
  queue and copy 1 of its reset. They were not routed.
- The unit testbenches and the top-level cases were not run, because the
  changes touch the place-and-route flow only.
