<!-- -------------------------------------------------------------------------
     copy_regions.md : copy regions with the fixed multiplier and memory groups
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
