<!-- -------------------------------------------------------------------------
     pnr_twelfth.md : routed runs of the ingest and crossing mends
     ------------------------------------------------------------------------- -->

# Routed runs of the ingest and crossing mends

## Runs

Both runs used the release flow of *Routed runs of the eleventh timing
round* (nextpnr-ecp5 0.11.1, static placer, router2 with `--tmg-ripup`,
multiplier and memory groups fixed from a first placement, `COPY_RULES=`,
no allow-fail option), `make -k -j 4 pnr SEEDS="1 2 3 4" COPY_RULES=`. The
seeds ran side by side on the 15-core machine beside the upset campaigns,
coverage, the four-state run and CI.

| Run | Tree    | Change against run 27 (ce99dd7)                                        |
|-----|---------|------------------------------------------------------------------------|
| 28  | 75f57c6 | the RTL mends below except the crossing words held through a one-sided reset; seeds 3 and 4 were stopped when that mend was ready |
| 29  | 286c914 | every mend below, the tree of the release checks in the README          |

The RTL changes of both runs:

- Ingest judges each line held in the input staging under the settings in
  force when it was held, so a valid even line that waits for its partner
  when ENABLE is cleared or TAKE_EXPECTED changes is written alone. The
  open of a slot reports a waiting block of another number lost.
- The clock monitor's beacon synchronizers and last level take no reset,
  so a beacon stopped high gives no false edge after a ctrl reset.
- The link counts and their published gray words are cleared by the board
  reset alone, and the register file's last words follow them through a
  link_in reset.
- Output-pin registers start at their reset values.
- The write buffer's address copies load the registered successor of the
  fetch pointer through their clock enables, and each mover copy registers
  and decodes its own copy of the core-to-sdram queue head
  (runs/movers_ooc.md).
- Run 29 only: the gray words of the four message queues, the read and
  write buffers, the output buffer and the staging's released count take
  no reset, are held while their side holds, and are cleared only once the
  other side is seen holding.

Out of context, the ingest mend lowered the movers unit with the queue from
a median of 161.3 MHz (149.8 to 168.2) to 152.0 MHz (143.9 to 162.5) over
seeds 1 to 8 at 166 MHz (32ad331 against 63b4477). The ingest copy grew from
1,390 to 1,499 LUTs and from 603 to 637 flip-flops, and its worst paths are
the existing phase, message and held-block logic with long routes. The
crossing mend left the input link alone at 163.9, 146.3 and 155.6 MHz on
link_clk (159.9, 157.7 and 155.0 before, target 133) and at 175.1, 170.1
and 177.3 MHz on the sdram clock (5d0cb25 against 63b4477).

## Result

The routed figures from nextpnr's log are listed below in MHz, with run 27
(ce99dd7) for comparison.

| Clock (target) | Run 27 s2/s3/s4   | Run 28 s1/s2  | Run 29 s1/s2/s3/s4        |
|----------------|-------------------|---------------|---------------------------|
| link_in (100)  | 119.2/102.5/114.0 | 105.8/108.1   | 71.8/93.9/102.6/117.5     |
| sdram (125)    | 102.1/115.8/102.0 | 118.4/107.8   | 100.6/100.1/115.3/101.2    |
| core (90)      | 88.7/89.3/88.9    | 91.4/87.9     | 84.8/89.1/84.5/91.0       |
| link_out (75)  | 100.4/97.4/105.9  | 106.9/96.1    | 100.1/98.2/98.4/103.9      |
| ctrl (50)      | 70.6/51.9/67.6    | 76.3/73.0     | 54.5/76.4/64.8/59.1       |
| failing endpoints, core  | 3/1/3   | 0/4           | 15/4/8/0                |
| failing endpoints, sdram | 23/20/119 | 29/55       | 99/133/9/109            |
| router2 iterations | 1,524/1,503/1,500 | 1,502/1,500 | 1,500/1,500/1,503/1,518   |

Seed 1 of run 28 met core (91.4 MHz) for the first time on a tree with the
round's mends, and seed 4 of run 29 met it as well (91.0 MHz). No seed met
the sdram clock. Hold is met on every clock of every routed seed (worst
0.407 ns, no negative endpoint), `make cdc` passes 18 of 18 on each routed
seed of run 29, and the images are 13.86 to 14.05 Mbit. Synthesis of
286c914 gives 60,886 LUT equivalents and nextpnr packs 64,006 logic cells
(76.5 %), against 60,306 and 63,422 on ce99dd7.

## Cause

The loose address copies and the voted queue head of run 27 are gone from
the failing lists. What is left on the sdram clock:

    run 28 s1  -0.45  movers.pass.write_buffer hold vote -> fetch -> fetched_after (5 levels, 22 endpoints)
    run 28 s2  -1.27  sdram.core control read_address vote -> pass queue RAM -> write_data byte select
    run 29 s4  -1.88  core_to_sdram.queue read reset vote -> read_next -> read_gray_next (7 levels)
    run 29 s2  -1.99  movers.ingest.copy[1] staging_held register (6.15 ns route) -> read_zero -> map_bits
    run 29 s3  -0.72  core: pass12.u_range reorder valid -> phi2 take -> pass12.u_pulses
    run 29 s1  -3.92  link_in: link.staging.copy[1].written (6.31 ns) -> shared write_gray_next
                      LUTs (5.44 ns) -> copy[1].written

The new paths in run 29 are those of the crossing mend. Each queue pointer
copy now steps its gray word from its own vote through a decode, an
increment and an encode in the same cycle, and holds or clears it by the
reset handshake, which puts seven levels behind the read reset's vote. A
gray word stepped from a registered binary successor would take that logic
off the path. The ingest copies' paths are those of the slot rules, which
the settings mend made longer (out of context above), with a long route
from the registered staging hold. On seed 1 the staging's written count
copies share one next-value LUT and lie far from it, the loose-copy pattern
of *Routed runs of the tenth timing round*. Copy flip-flops more than 20 tiles from
their driver were 1,027 and 1,267 in run 28 and 1,219 to 1,373 in run 29,
against 920 to 1,233 in run 27.

## Not run or not checked

- Seeds 3 and 4 of run 28 were stopped during routing, when the crossing
  mend was ready, to give run 29 the machine. Run 28 is kept for the core
  figure and the paths it showed.
- No fix was tried after run 29. The queue pointers' gray step, the
  write buffer's fetch successor and the ingest copies' slot rules are the
  next groups.
- Copy moves (`COPY_RULES=regions,tiles`) were not run on this tree.

`runs/placement.png` now holds the placement of run 29 seed 4, placed
without copy moves, so it shows no regions.
