<!-- -------------------------------------------------------------------------
     pnr_thirteenth.md : routed runs of the line records and pointer steps
     ------------------------------------------------------------------------- -->

# Routed runs of the line records and pointer steps

## Runs

Both runs used the release flow of *Routed runs of the eleventh timing
round* (nextpnr-ecp5 0.11.1, static placer, router2 with `--tmg-ripup`,
multiplier and memory groups fixed from a first placement, `COPY_RULES=`,
no allow-fail option), `make -k -j 4 pnr SEEDS="1 2 3 4" COPY_RULES=`, on
the 15-core machine beside the upset campaigns, coverage and CI.

| Run | Tree    | Change against run 29 (286c914)                                        |
|-----|---------|------------------------------------------------------------------------|
| 30  | b2019c9 | the RTL changes below except the last                                  |
| 31  | 778d45f | every change below, the tree of the release checks in the README       |

The RTL changes:

- Ingest keeps a record of the accept and the expected take for each of
  the four input staging positions, so a line that arrives between two
  settings snapshots is judged under the first (*Memory Movers*, section
  2.2). The closed, last and waiting blocks are kept and compared by take
  and block, so a new take may reuse the block number of the block that it
  closed. The takes are compared with the head's record a step ahead, and
  the closed slot's record is written through one enable per slot.
- Each gray pointer copy of the clock-crossing queues loads the gray code
  of its copy's binary successor, through a multiplexer of its own that
  the accept drives last, and the binary pointers are cleared by the hold
  (runs/movers_ooc.md).
- Each committed count copy of the input staging forms its next value from
  its own vote (runs/links_ooc.md).
- Run 31 only: the staging hold clears the registered mask of held lines
  instead of gating each record bit.

## Result

The routed figures from nextpnr's log are listed below in MHz, with runs 27
(ce99dd7) and 29 (286c914) for comparison. A dash marks a seed that did
not route.

| Clock (target) | Run 27 s2/s3/s4   | Run 29 s1/s2/s3/s4      | Run 30 s1 | Run 31 s1/s2/s3/s4   |
|----------------|-------------------|-------------------------|-----------|----------------------|
| link_in (100)  | 119.2/102.5/114.0 | 71.8/93.9/102.6/117.5   | 102.4     | 101.8/-/104.1/-      |
| sdram (125)    | 102.1/115.8/102.0 | 100.6/100.1/115.3/101.2 | 95.7      | 109.3/-/102.2/-      |
| core (90)      | 88.7/89.3/88.9    | 84.8/89.1/84.5/91.0     | 89.1      | 83.0/-/89.6/-        |
| link_out (75)  | 100.4/97.4/105.9  | 100.1/98.2/98.4/103.9   | 97.7      | 95.2/-/103.8/-       |
| ctrl (50)      | 70.6/51.9/67.6    | 54.5/76.4/64.8/59.1     | 72.1      | 57.2/-/71.1/-        |
| failing endpoints, sdram | 23/20/119 | 99/133/9/109          | 261       | 44/-/96/-            |
| failing endpoints, core  | 3/1/3     | 15/4/8/0              | 4         | 52/-/5/-             |

link_in met 100 MHz on both routed seeds of run 31 and on the routed seed
of run 30. Hold is met on every clock of the routed seeds (worst 0.327 ns
on sdram, no negative endpoint), `make cdc` passes 18 of 18 on seeds 1 and
3 of run 31, and the images are 14,116,736 and 14,144,928 bits. Synthesis
of 778d45f gives 62,208 LUT equivalents and nextpnr packs 65,316 logic
cells (78.1 %), against 60,886 and 64,006 on 286c914.

Seeds 2 and 4 of run 31 did not route. Each came down to a few hundred
overused wires (245 at iteration 42, 165 at iteration 30) and then rose
under the timing-driven rip-up, to 20,433 and 18,295 by the 5,400 s
time-out, with 19,674 and 12,438 failing timing arcs. Three of four seeds
diverged in the same way in run 30, and none in run 29.

## Run 30

Run 30 laid out the tree of b2019c9. Seed 1 routed, and seeds 2 to 4
diverged in router2: seed 2 came down to 14 overused wires at iteration 86
and rose to 27,151 by iteration 219, seed 3 to 301 at iteration 43 and
13,849 by iteration 75, seed 4 to 4,316 at iteration 16 and 30,789 by
iteration 35. Seeds 5 to 7 were started beside them for a count of routed
seeds. All six were stopped, while routing or placing, once seed 1 had
shown the cause. Seed 1 gave link_in 102.4, sdram 95.7, core 89.1,
link_out 97.7 and ctrl 72.1 MHz, with hold met (0.407 ns) and an image of
14,101,224 bits.

Of its 261 failing sdram endpoints, 211 began at the registered staging
hold of an ingest copy, which reached the next-state LUTs of the new line
records over an 8.35 ns route:

    movers.ingest.copy[0].control.staging_held -> (8.35 ns) -> state_register d LUT
      -> copy[0] state (judge_take) .DI   10.45 ns, 2 levels, -2.45 ns

The hold had gated each of the 68 record bits of each copy. Run 31 takes
the hold into the registered four-bit mask of held lines instead, so the
records follow the settings in force one cycle later while the staging is
held and no line is shown. The other failing sdram endpoints of seed 1
were the drain copies' message valid (26, -1.81 ns), the staging (4) and
the counters' reset vote (4). No queue pointer path failed on either clock,
where run 29 had them on every seed, and the staging's committed count was
not on the link_in list (worst link_in slack +0.24 ns).

## Run 31

The paths of run 29 that the mends had added are gone: no queue pointer
path is behind a reset vote with seven levels, the staging's committed
count is not on the link_in list of either seed, and no line record or
kept take is on a failing list. What is left on the sdram clock:

    s1  -1.15  ingest copy[0] view_head_block (6.38 ns route) -> head_block against wait_block -> head_wait
    s1  -0.64  pass copy[1] hold_seen -> flush
    s1  -0.06  core_to_sdram.queue read_pointer -> read_gray_pointer (one endpoint, 5 endpoints in the queue)
    s3  -1.79  ingest copy[1] staging_held (4.84 ns route) -> read_zero -> phase_d
    s3  -0.63  sdram_to_core.queue (20 endpoints)

The ingest paths are the block comparisons of the closed, last and waiting
blocks and the hold's use in the phase rules, both older than this round,
behind long routes from the registered view and hold. The hold path is the
shape of run 29 seed 2 (6.15 ns route then, -1.99 ns). The core clock
misses on seed 1 on the pass 1 and 2 control copies (40 endpoints,
-0.94 ns), from the control copy through the phase unit's uncorrectable
flag and core_glue into the pulses, unchanged RTL, and by 0.05 ns on
seed 3.

## Not run or not checked

- Seeds 2 and 4 of run 31 did not route, so two of four seeds are
  reported. No other seed was run on 778d45f.
- Seeds 5 to 7 of run 30 were stopped during placement.
- Copy moves (`COPY_RULES=regions,tiles`) were not run on these trees.
- No fix was tried after run 31. The routing divergence, the hold and
  view routes of the ingest copies and the pass control path are open.

`runs/placement.png` now holds the placement of run 31 seed 3, placed
without copy moves, so it shows no regions.
