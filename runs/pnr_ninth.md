<!-- -------------------------------------------------------------------------
     pnr_ninth.md : routed runs of the ninth timing round
     ------------------------------------------------------------------------- -->

# Routed runs of the ninth timing round

## Runs

Every run used the release flow of runs/release_1_0.md (nextpnr-ecp5
0.11.1, static placer, router2, multiplier and memory groups fixed from a
first placement, `COPY_RULES=`, no allow-fail option), four seeds side by
side on a 15-core machine that also ran CI, the netlist smoke test and the
copy-region study (load 12 to 17). Each run was made from the committed
tree named below, and each change was first run through the unit
testbenches and the 17 top-level cases.

| Run | Tree    | Change against the one before                                                      |
|-----|---------|------------------------------------------------------------------------------------|
| 18  | f438925 | link counts published through three registered gray copies of their own; one triplicated view select per staging header field |
| 19  | 029bec2 | crossing hold registered in each handshake copy; the movers' message registers, presence map and core sides reset from local stages; frame start registered in three copies at the deframer's input |
| 20  | e38cc89 | each lin_triple copy takes its next value through a LUT of its own                 |
| 21  | 7e0b6ac | each staging slot's header load registered with the write request                  |

## Before and after

The routed figures from nextpnr's log are listed below in MHz, with the
release run on d560401 (seed 2 of that run did not route).

| Clock (target) | Release s1/s3/s4 | Run 18 s1/s2/s3/s4     | Run 19 s1/s2/s3/s4    | Run 20 s1/s2/s3/s4     | Run 21 s1/s2/s3/s4     |
|----------------|------------------|------------------------|-----------------------|------------------------|------------------------|
| link_in (100)  | 73.0/112.3/79.2  | 80.4/95.2/76.4/76.6    | 78.2/79.4/72.9/92.7   | 89.8/112.9/98.2/97.5   | 97.6/90.9/109.8/113.1  |
| sdram (125)    | 90.8/89.6/97.5   | 95.6/97.4/101.6/94.6   | 98.0/95.5/82.1/98.1   | 91.0/102.3/100.3/104.3 | 85.9/99.8/100.6/100.0  |
| core (90)      | 86.8/78.7/82.6   | 75.9/68.9/79.5/82.1    | 82.4/70.9/86.2/81.8   | 93.3/78.7/81.1/83.5    | 71.1/58.7/79.4/77.0    |
| link_out (75)  | 99.9/101.8/108.2 | 95.1/109.0/97.3/93.0   | 89.0/101.2/107.2/92.8 | 90.2/109.0/103.6/101.8 | 102.5/103.5/99.8/102.0 |
| ctrl (50)      | 76.1/77.9/75.7   | 67.1/65.4/71.5/61.8    | 58.7/66.7/69.9/58.6   | 67.3/74.4/68.5/74.9    | 72.2/73.9/71.0/73.3    |
| failing endpoints | 451/533/520   | 491/309/517/424        | 345/808/1051/205      | 82/461/194/156         | 336/571/155/205        |

Every seed of runs 18 to 21 routed, in 51 to 147 router2 iterations (3 to
7 minutes of routing), where the release run routed three seeds of four.
Hold is met on every clock of every seed (worst 0.327 ns, core), and the
compressed images are 13.46 to 13.77 Mbit. `make cdc` passed 18 of 18
checks on every seed of runs 20 and 21 (the logs of runs 18 and 19 were
not kept). The copy rules were not applied, and on run 21 rule 1 fails in
44 or 45 of 46 groups and rule 2 for 1,159 to 1,212 of 1,450 register bits.

## Cause

Runs 18 and 19 moved the failing groups without closing any clock. The
counter group of the input link fell from 176 and 138 endpoints to 28 and
34 on seeds 1 and 4 of run 18, but the deframer and the aligner took its
place, and the worst figures stayed within the spread between seeds. The
placement showed why. In the release run and in runs 18 and 19, copies 0
and 1 of each lin_triple group (the link counters, the deframer state, the
aligner, the staging's read control, write stage and view selects) sat 28
to 73 tiles from copy 2 and from their logic, while the copies of every
other triplicated group of run 19 seed 3 lay within 17 tiles of each
other. From run 19 seed 3:

    link.counters          copy[0] (47, 53)  copy[1] (38, 53)  copy[2] (11, 90)
    link.deframe.control   copy[0] (58, 57)  copy[1] (56, 62)  copy[2] (28, 83)
    link.staging.read_control  copy[0] (52, 60)  copy[1] (52, 60)  copy[2] (21, 89)

All three copies of a lin_triple group load one shared next-value LUT. The
packer pairs a flip-flop with the LUT that drives it, so only one copy was
packed with its logic, and the other two became loose flip-flops, which
the legaliser put into free flip-flop sites of slices far from the link
(they shared slices with pass 1's transform and the event counters). The
other copy modules form each copy's next value from a vote of their own,
so each copy has its own LUT.

## Fix

Run 20 gives each lin_triple copy its next value through a LUT of its own,
the synchronous term of the copy's reset, which changes no value because
the same reset clears the copy at once. No link group has copies more than
20 tiles apart on seed 1 of run 20, link_in reached 97.5 to 112.9 MHz on
three seeds, and seed 1 met the core clock for the first time on a routed
run (93.3 MHz). The remaining failing groups of run 20 are:

    link_in  22  -1.13  link.deframe -> link.staging   (slot header load, 7 levels, into the header enables)
    sdram    28  -2.99  link.staging -> link.staging   (view select -> header multiplexer -> view entry, 6.3 ns route)
    sdram    74  -1.97  sdram.core -> sdram.core       (control copy state -> queue write enable, seed 3)
    sdram    20  -1.71  movers -> sdram_to_core.queue  (single held valid -> message word -> queue RAM)
    core     38  -1.21  pass12.u_range -> pass12.u_phase_2d   (range valid -> rotator start -> expander, seed 3)
    core     24  -1.11  pass3.u_reader -> pass12.u_sets       (drain read enable -> exponent RAM enables)

Run 21 registers the slot header load with the write request, the one
link_in group left. link_in then met 100 MHz on seeds 3 and 4 (109.8 and
113.1 MHz). Its worst paths on seeds 1 and 2 are the deframer's state
(-0.25 and -0.83 ns) and, on seed 2, the sample-0 slot decision into the
write stage (9 levels, -1.01 ns). The core clock fell on every seed (58.7 to 79.4 MHz).
The change touches link_in logic only, and the core groups that fail in
run 21 are not those of run 20: the transform enable of pass 3 into its
stages (45 endpoints, -5.94 ns on seed 2), the azimuth transform's own
paths on seed 1 and the crossing flags into the sequencer lanes on seed
4. Among the 1-bit triplicated registers, the enables of the transform
stages and the sequencer's registered crossing flags have one copy 20 to
68 tiles from the other two on seed 2. Whether they share one next-value
LUT, as the lin_triple copies did, was not checked, and the lin_triple fix
does not reach them.

## Not run or not checked

- The copy rules (`COPY_RULES=regions,tiles`) were not applied in these
  runs.
- sdram stayed at 82.1 to 104.3 MHz against 125 in every run. Its groups
  (the controller's queue write enable, the staging's header multiplexer
  and the movers' message word into the core queue) were not changed.
- The core groups of run 21 were not changed, and the same fix for the
  1-bit copies in fft_tmr and the sequencer was not made.

