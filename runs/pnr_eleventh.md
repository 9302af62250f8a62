<!-- -------------------------------------------------------------------------
     pnr_eleventh.md : routed runs of the eleventh timing round
     ------------------------------------------------------------------------- -->

# Routed runs of the eleventh timing round

## Runs

Both runs used the release flow of runs/pnr_tenth.md (nextpnr-ecp5 0.11.1,
static placer, router2, multiplier and memory groups fixed from a first
placement, `COPY_RULES=`, no allow-fail option) with one change, router2's
timing-driven rip-up (`--tmg-ripup`). Seeds ran side by side on the 15-core
machine, which also ran the full-length simulation and the unit
out-of-context runs.

| Run | Tree    | Change against run 25 (24fc4a4)                                              |
|-----|---------|------------------------------------------------------------------------------|
| 26  | 24fc4a4 | routing only: the netlist and placements of run 25, routed with `--tmg-ripup` |
| 27  | ce99dd7 | `--tmg-ripup`, and the RTL of this round (below); seeds 5 and 6 with the copy moves of `make pnr` |

The RTL of run 27 changes these paths of runs 24 and 25, each measured out of
context before and after in runs/sdram_ooc.md, runs/mem_ooc.md,
runs/core_ooc.md, runs/ctl_ooc.md, runs/phase_ooc.md and the links part:

- The controller's queue write enable and tail are staged per copy beside
  the queues and voted there, with the word counted a cycle later, and the
  write select is registered per copy and voted per byte.
- The message FIFOs form full, empty and the accepts in each pointer copy.
- The movers' reset trees end in leaves beside their loads, each pass and
  drain copy registers the buffer hold, a send register feeds the
  sdram-to-core queue, and each write buffer RAM reads a register copy of
  its address.
- The staging view selects step their own slots, and the comparisons read
  copies of their own. The deframer checks its CRC on registers of its own.
- The pass advance is decided from the registered queue count in 15 copies
  with logic of their own, the sets' readers have their own enables, the
  scrub compares each address on its own, and pass 3 counts its events a
  cycle later.
- Each sequencer copy registers the queue ready and the head valid with its
  own take, and the phase expander and take table register their takes,
  term write enables and weight issue.

## Before and after

The routed figures from nextpnr's log are listed below in MHz.

| Clock (target) | Run 25 s1/s2/s3/s4     | Run 26 s1/s2/s3/s4       | Run 27 s2/s3/s4   |
|----------------|------------------------|--------------------------|-------------------|
| link_in (100)  | 104.8/110.2/98.2/110.1 | 106.5/102.0/100.0/116.3  | 119.2/102.5/114.0 |
| sdram (125)    | 109.1/105.2/102.6/89.6 | 110.1/124.1/122.0/113.9  | 102.1/115.8/102.0 |
| core (90)      | 84.2/88.6/83.6/85.2    | 83.4/90.8/88.3/88.5      | 88.7/89.3/88.9    |
| link_out (75)  | 103.3/102.9/104.0/100.7 | 100.1/101.6/97.8/100.9  | 100.4/97.4/105.9  |
| ctrl (50)      | 61.4/68.1/74.2/73.5    | 69.9/69.5/77.2/68.6      | 70.6/51.9/67.6    |
| failing endpoints, core | 32/1/20/28    | 21/0/1/2                 | 3/1/3             |
| failing endpoints, sdram | 63/54/104/191 | 83/4/4/17               | 23/20/119         |
| router2 iterations | 59 to 83           | 1,501/86/1,500/1,532     | 1,524/1,503/1,500 |

Seed 1 of run 27 did not route (below). Hold is met on every clock of every
routed seed (worst 0.327 ns), `make cdc` passes 18 of 18 on the routed seeds
of both runs, and the images are 13.65 to 13.88 Mbit. In run 27 synthesis
gives 60,306 LUT equivalents and nextpnr packs 63,422 logic cells (75.8 %).

## Cause

The failing paths of run 25 each had one route hop far longer than its
distance. The staging's view select vote reached its multiplexer on seed 4
over 7.35 ns for 21 tiles:

    link.staging.view_select[0].select:q_LUT4_Z_3  X40/Y91
    link.staging.at_fourth_LUT4_Z_23_D_LUT4_Z_D_LUT4_Z  X59/Y89   7.35 ns

router2 without rip-up for timing only resolves overuse, so once a critical
arc has been pushed onto a detour through congested tiles it keeps it. With
`--tmg-ripup` every arc that fails its slack is ripped up and rerouted in
each iteration. On the same placements (run 26) the sdram clock rose by 1.0
to 24.3 MHz and the core clock met 90 MHz on seed 2 (90.8 MHz, sdram 124.1
MHz, short by 0.06 ns on four endpoints).

The option has two costs. While timing fails, router2 keeps ripping up arcs
for 1,500 iterations before it routes out the last overused wires, so a
seed that misses a clock takes 2,000 to 3,000 s of router time instead of 4
to 10 minutes. On the netlist of run 27, seed 1 and seed 6 (copy moves)
diverged instead: seed 1 reached 16,226 overused wires and 13,257 failing
arcs by iteration 115, when the 90-minute time-out stopped it. Routed
without the option, the same placement diverged as well (below).

## Fix and result

Run 27 combines the option with this round's RTL. The core clock now misses
by 0.09 to 0.17 ns on each routed seed (1 to 3 endpoints), where run 25
missed by 0.18 to 1.8 ns. The sdram clock did not follow run 26. Its worst
groups are new:

    sdram  -1.80  movers.pass.write_buffer hold vote -> fetch -> fetched_next carry
                  -> storage[2].fetch_address_1 copy (4.05 ns route, seed 4, 88 endpoints)
    sdram  -1.79  core_to_sdram.head_copy vote (3.97 ns) -> movers accepted -> message_kind (seed 2)
    sdram  -0.99  movers.ingest -> movers.ingest (seed 4, 30 endpoints)
    core   -0.17  movers.pass.write_buffer core side -> pass12.u_en_soon_range copy (seed 2)
    core   -0.14  pass12.u_sets scrub copy -> scrub RAM write enable (seed 4)

The first is the loose-copy pattern of runs/pnr_tenth.md again. The write
buffer's fetch address copies, one per RAM, take one shared next-value LUT
and lie beside their RAMs, so each is fed through its slice's M input over a
long route. Copy flip-flops more than 20 tiles from their driver rose from
556 to 771 per seed (run 26) to 920 to 1,233 (run 27). The second is the
read side of the core-to-sdram queue, voted once and taken by the movers'
decode in the same cycle, which this round did not change.

## Copy moves

Seeds 5 and 6 of run 27 ran the default `make pnr` flow with the copy moves.
Seed 5 routed with 67 failures of the copy check (53 groups, 21 register
bits sharing a tile) at link_in 95.3, sdram 87.1 and core 64.9 MHz. Seed 6
did not route (19,961 overused wires at iteration 74 when the time-out
stopped it).

## Not run or not checked

- Seed 1 of run 27 was also routed without `--tmg-ripup` to tell the
  placement from the option. Its overuse fell to 160 wires by iteration 40
  and rose to 10,710 by iteration 107, the pattern of seed 1 of run 23, and
  it was stopped there, so that placement does not route with either
  router setting.
- The loose fetch address copies and the queue read side into the movers
  were not changed after run 27.
- On ce99dd7 CI passed (lint, unit testbenches, the 17 top-level cases,
  CI's engine upset subset, postvoter, tmr, the planted faults). The full
  upset campaigns, coverage, the four-state run, the netlist smoke test,
  the SPI table load and `make full` ran on 12a2e5f, the RTL before this
  round. This round adds a cycle to several message paths (the
  controller's queue write, the movers' send register, the sequencer's
  registered ready), so the full-length block period and SDRAM efficiency
  of the new RTL are not measured.

`runs/placement.png` now holds the placement of run 27 seed 3, placed
without copy moves, so it shows no regions.
