<!-- -------------------------------------------------------------------------
     pnr_fourteenth.md : routed runs of the partner verdict and copy registers
     ------------------------------------------------------------------------- -->

# Routed runs of the partner verdict and copy registers

## Runs

Both runs used the release flow of *Routed runs of the eleventh timing
round* (nextpnr-ecp5 0.11.1, static placer, router2 with `--tmg-ripup`,
multiplier and memory groups fixed from a first placement, `COPY_RULES=`,
no allow-fail option), `make -k -j 4 pnr SEEDS="1 2 3 4" COPY_RULES=`, on
the 15-core machine beside the upset campaigns, coverage and the top-level
cases, with the limit of 5,400 s per seed that `make pnr` then had. Run 33
ran in a build folder of its own while seed 1 of run 32 was still routing.
Seed 3 of run 33 was then run again alone under the new limit of 7,200 s
(run 33b), with the same netlist, and placed and routed identically (the
router's iteration lines agree to iteration 1,414).

| Run | Tree    | Change against run 31 (778d45f)                                        |
|-----|---------|------------------------------------------------------------------------|
| 32  | 817fa77 | first three changes below                                              |
| 33  | c2586db | every change below, the tree of the release checks in the README       |

The RTL changes:

- Ingest registers the slot's verdict for both the third and the fourth
  line record, and the view that the partner comparison is taken from
  picks one, so a line that position 2 shows after a change of the view is
  never judged under the verdict of the line shown before (*Memory
  Movers*, section 7).
- Each ingest copy registers the staging hold three times (phase rules,
  look step, read), the head block a second time for the closed, last and
  waiting block comparisons, and the release once more for the line
  records, in kept hierarchy, for the hold and view
  routes of run 31.
- Run 33 only: the picked verdict has a register of its own, so the view's
  select reaches one LUT instead of the head of the partner comparison.
  Each pass copy registers the read and write holds in kept hierarchy and
  combines them after the register, where one OR in copy 2 had fed all
  three hold_seen registers. The write buffer forms the fetched pointer and
  its gray word for both outcomes of the fetch.

## Run 33

Seeds 1, 2 and 4 diverged. They came down to 662, 293 and 692 overused
wires at iterations 33, 45 and 30 and rose with the failing arcs, to 4,949,
6,715 and 7,660 overused wires and 2,649 to 5,252 failing arcs by
iterations 61, 83 and 52, where they were stopped to leave the machine to
seed 3. Seed 3 had no overused wire from iteration 276, and the 5,400 s
limit stopped it at iteration 1,414. Under that limit run 33 routed no
seed. Run 33b let the same seed finish. It routed in 1,500 iterations (5,302 s
of router time) and meets link_in, link_out and ctrl, but sdram is below
the lowest figure of run 27 and core is the lowest of any routed seed
since run 27. Hold is met on every clock
(worst 0.407 ns), `make cdc` passes 18 of 18 and the image is 14,207,504
bits.

| Clock (target) | Run 27 s2/s3/s4   | Run 32 s2/s3 | Run 33b s3 |
|----------------|-------------------|--------------|------------|
| link_in (100)  | 119.2/102.5/114.0 | 112.9/98.6   | 106.3      |
| sdram (125)    | 102.1/115.8/102.0 | 91.0/99.6    | 100.7      |
| core (90)      | 88.7/89.3/88.9    | 80.7/82.6    | 77.7       |
| link_out (75)  | 100.4/97.4/105.9  | 100.9/104.1  | 99.1       |
| ctrl (50)      | 70.6/51.9/67.6    | 74.2/71.7    | 53.1       |
| failing endpoints, sdram | 23/20/119 | 102/88   | 157        |
| failing endpoints, core  | 3/1/3     | 43/52    | 66         |

The pass hold_seen and the partner comparison of run 32 are gone from the
failing lists. The write buffer's fetch still leads the sdram list, now
without the carry chain but with two long routes to and from the fetch
LUT, and the core clock misses in the pass 1 and 2 control copies, whose
next state runs through the phase unit's flag, core_glue and the pulses:

    sdram  -1.93  write buffer fetch registers (3.66 ns) -> fetch (3.12 ns) -> gray select -> fetched_gray, 5 levels
    core   -1.76  pass12 control copy -> vote (1.95 ns) -> phase_2d flag (2.13 ns) -> core_glue -> pulses
                  -> pass_two_next (2.77 ns) -> control next state (2.14 ns), 6 levels
    sdram  -1.18  link staging (13 endpoints)

Against run 27, one seed of four routes where three of four
did on run 27, link_in meets 100 MHz on it, and its sdram (100.7 MHz) and
core (77.7 MHz) figures are below the lowest of run 27 (102.0 and
88.7 MHz).

## Run 32

Seed 4 diverged in router2 as seeds 2 and 4 of run 31 had. It came down to
251 overused wires at iteration 38 and then rose with the failing timing
arcs, to 14,263 overused wires and 7,840 failing arcs by iteration 85,
where it was stopped. Seeds 2 and 3 routed in 1,504 and 1,500 iterations
(3,320 and 3,598 s of router time). Seed 1 had no overused wire from
iteration 212 (one at most, up to iteration 516), but its placement took
about 40 minutes and about 1,160 arcs failed in every iteration, and the
5,400 s limit stopped it at iteration 1,333 of the rip-up's 1,500. Its
placer estimate was link_in 97.8 and core 72.7 MHz.

The routed figures from nextpnr's log are listed below in MHz, with runs 27
(ce99dd7) and 31 (778d45f). A dash marks a seed that did not route.

| Clock (target) | Run 27 s2/s3/s4   | Run 31 s1/s3 | Run 32 s1/s2/s3/s4 |
|----------------|-------------------|--------------|--------------------|
| link_in (100)  | 119.2/102.5/114.0 | 101.8/104.1  | -/112.9/98.6/-     |
| sdram (125)    | 102.1/115.8/102.0 | 109.3/102.2  | -/91.0/99.6/-      |
| core (90)      | 88.7/89.3/88.9    | 83.0/89.6    | -/80.7/82.6/-      |
| link_out (75)  | 100.4/97.4/105.9  | 95.2/103.8   | -/100.9/104.1/-    |
| ctrl (50)      | 70.6/51.9/67.6    | 57.2/71.1    | -/74.2/71.7/-      |
| failing endpoints, sdram | 23/20/119 | 44/96     | -/102/88/-         |
| failing endpoints, core  | 3/1/3     | 52/5      | -/43/52/-          |

Hold is met on every clock of the routed seeds (worst 0.407 ns, no
negative endpoint), `make cdc` passes 18 of 18 on each, and the images are
14,076,272 and 14,171,208 bits. link_in misses on seed 3 by 0.14 ns.

The hold and view routes of run 31 are gone from the failing lists. What
is left is spread over other units, most of it long routes between copies
and their votes:

    s2  -2.99  pass write buffer hold vote (5.13 ns route) -> one hold_seen OR in pass copy[2] (4.39 ns) -> copy[0] hold_seen
    s3  -2.04  pass write buffer hold vote (2.69 ns) -> fetch (2.75 ns) -> fetched_next carry -> fetched_after
    s3  -1.85  ingest copy[1] third_skipped view register (4.74 ns route) -> look_third_pair, 6 levels
    s3  -1.54  ingest release_line -> voted line_release -> staging step_choice (4.20 ns) -> released count copy
    s2  -1.28  core: pass3 exponent enable copy (5.89 ns route) -> pass12 exponent set scrub -> scrub copies
    s3  -0.99  core: pass12 control copy -> vote -> pulses -> control next state (2.96, 2.24, 3.20 ns routes)
    s3  -0.14  link_in: input aligner control copy, 9 levels

The third_skipped path was made by the first change, which moved the pick
of the verdict into the partner comparison. The first three groups are the
changes of run 33. The release into the staging, the core paths and the
aligner are placement spread with unchanged RTL, and no change was tried
for them.

## Not run or not checked

- Seeds 1, 2 and 4 of run 33 and seed 4 of run 32 were stopped by hand
  once their overuse had risen for some 20 iterations, before the limit.
- Seed 1 of run 32 was not run again under the new limit, because the
  netlist of 817fa77 was not kept.
- The router's overused wires were not mapped. The hot spots named in
  *Chirp-Scaling Engine: Floorplan*, section 4, are the wiring demand that
  `tools/congestion.py` estimates for the placement of seed 4 of run 32,
  placed again with `--no-route` from the same seed.
- Copy moves (`COPY_RULES=regions,tiles`) were not run on these trees.
- No change was tried for the divergence, the release into the staging,
  the core paths or the input aligner.

`runs/placement.png` now holds the placement of run 33b seed 3, placed
without copy moves, so it shows no regions. Its copy check reports 1,324
failures, as every placement without moves does (README, known issue 3).
