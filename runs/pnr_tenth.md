<!-- -------------------------------------------------------------------------
     pnr_tenth.md : routed runs of the tenth timing round
     ------------------------------------------------------------------------- -->

# Routed runs of the tenth timing round

## Runs

Every run used the release flow of runs/release_1_0.md (nextpnr-ecp5
0.11.1, static placer, router2, multiplier and memory groups fixed from a
first placement, `COPY_RULES=`, no allow-fail option), four seeds side by
side on the 15-core machine, which also ran the unit out-of-context runs and
the copy-move study. Each run was made from the committed tree named below,
and each tree first passed `make lint`, the unit testbenches of the changed
units and the 17 top-level cases.

| Run | Tree    | Change against the one before                                                      |
|-----|---------|------------------------------------------------------------------------------------|
| 22  | f922316 | board reset filters sample the pad register into a register of their own; input stage at the write side of the sdram-core message queues; SDRAM controller reset in 18 leaves, request votes per copy; staging take condition registered per copy group |
| 23  | 7915ed6 | queue input stage word triplicated; pass mover zeroes a missing sample before its RAM instead of resetting the store register; every transform enable copy votes the pass's advance copies itself |
| 24  | 29fa577 | each staging header field's view select in a hierarchy of its own                  |
| 25  | 24fc4a4 | twiddle ROM check split over its cycle-4 register, and on seeds 5 and 6 the copy moves of runs/copy_regions.md, now the default of `make pnr` |

## Before and after

The routed figures from nextpnr's log are listed below in MHz, with run 21
of runs/pnr_ninth.md (7e0b6ac) as the starting point. Seed 1 of run 23 did
not route (see below).

| Clock (target) | Run 21 s1/s2/s3/s4     | Run 22 s1/s2/s3/s4      | Run 23 s2/s3/s4    | Run 24 s1/s2/s3/s4     |
|----------------|------------------------|-------------------------|--------------------|------------------------|
| link_in (100)  | 97.6/90.9/109.8/113.1  | 121.7/104.9/115.5/105.7 | 103.5/121.5/95.0   | 97.2/87.9/116.3/100.4  |
| sdram (125)    | 85.9/99.8/100.6/100.0  | 110.5/94.2/105.2/107.3  | 94.2/109.6/110.5   | 86.4/111.4/110.8/97.3  |
| core (90)      | 71.1/58.7/79.4/77.0    | 80.5/79.7/78.2/73.2     | 77.4/82.9/81.5     | 91.8/66.9/67.6/76.3    |
| link_out (75)  | 102.5/103.5/99.8/102.0 | 110.7/102.1/100.7/105.8 | 96.4/102.3/104.3   | 98.0/96.7/102.4/102.1  |
| ctrl (50)      | 72.2/73.9/71.0/73.3    | 76.6/76.9/78.6/73.2     | 68.5/67.2/66.4     | 70.9/70.7/77.9/74.3    |
| failing endpoints, core | 136/363/43/123 | 54/84/162/212         | 57/27/116          | 0/209/126/155          |
| failing endpoints, sdram | 197/181/112/82 | 112/98/70/31         | 61/61/31           | 414/29/35/156          |
| copy flip-flops over 20 tiles from their driver | 1,014/1,283/891/978 | (not kept) | 624/673/696 | 502/613/764/982 |

Hold is met on every clock of every routed seed (worst 0.407 ns), the
compressed images are 13.63 to 13.84 Mbit, and `make cdc` passes 18 of 18
checks on every routed seed. The last row comes from `tools/copy_drivers.py`,
which lists the copy flip-flops fed through the slice's M input, so with no
LUT of their own, by their distance from the cell that drives them.

## Cause

Every failing group of run 21 had one route of 4 to 16 ns in it, and the
placement showed that most of them ended at copy flip-flops that the packer
had left without a LUT. Synthesis shares one LUT between equal next-value
functions, and the packer pairs a flip-flop only with a LUT that drives it
alone, so in a group whose copies take one shared next value two of the three
copies, and often all three, are loose and are placed wherever a free
flip-flop site with the same clock and reset is found. This is the fault
that e38cc89 fixed for the link's lin_triple copies, and it was found again
in four places:

    pass3.u_en_soon_transform copy c -> vote LUT at X113/Y68 -> 15 stage enable copies at X9/Y16-19
        16.5 ns route, -5.94 ns (run 21 seed 2)
    pass12.u_inverse.u_core stage enables, 76 to 85 tiles from their one driver LUT (run 21 seed 1)
    sdram.core request vote -> port registers of all three controller copies, 64 per copy through M
    link.staging view selects, the three fields' next-value LUTs merged by synthesis

The transform stage enables were the worst: every stage of each transform
took its enable copies from one vote of the pass's advance register, and the
transforms span 85 to 150 tiles of the die. The other groups were long
single nets: the SDRAM controller's local reset into 300 state registers
(9.3 ns on seed 2), the movers' held message valid into the core queue's
write pointers (5.0 ns), the pass mover's missing flag into 64 reset pins
(5.7 ns), and the pad register of the board reset into the filters of every
domain (8.6 ns).

## Fix

Runs 22 to 24 give each copy its own vote or next-value LUT (the transform
enables, the controller's port registers, the staging view selects), cut the
controller's reset into 18 leaves of about 25 registers, put a triplicated
input stage at the write side of the sdram-core message queues, zero a
missing sample on its way to the RAM, and give each board reset filter its
own sample register. The loose copy flip-flops far from their driver fell
from 891 to 1,283 per seed to 502 to 982, link_in met 100 MHz on all four
seeds of run 22, and seed 1 of run 24 met the core clock (91.8 MHz).

Run 25 adds the twiddle ROM change, whose SECDED check was the worst core
path of run 21 on seeds 1 and 2. Its four seeds are the closest of any run
so far, and the core clock is missed by 0.18 to 1.8 ns:

| Clock (target) | Run 25 s1/s2/s3/s4       | Run 25 with copy moves, s6 |
|----------------|--------------------------|----------------------------|
| link_in (100)  | 104.8/110.2/98.2/110.1   | 82.1                       |
| sdram (125)    | 109.1/105.2/102.6/89.6   | 60.3                       |
| core (90)      | 84.2/88.6/83.6/85.2      | 86.7                       |
| link_out (75)  | 103.3/102.9/104.0/100.7  | 102.6                      |
| ctrl (50)      | 61.4/68.1/74.2/73.5      | 56.3                       |
| failing endpoints, core | 32/1/20/28      | 38                         |
| failing endpoints, sdram | 63/54/104/191  | 304                        |
| copy flip-flops over 20 tiles from their driver | 771/562/556/734 | 854 |

Every release seed of run 25 routed (59 to 83 router2 iterations), hold is
met (worst 0.327 ns, core, seed 3), `make cdc` passes 18 of 18 on seeds 1
to 4 and 6, and the images are 13.65 to 13.85 Mbit. nextpnr packs 63,392
logic cells (75.8 %). Seed 6 with the copy moves routed in 148 iterations,
with 81 failures of the copy check (5 register bits sharing a tile) and the
sdram clock at 60.3 MHz. Seed 5 with the copy moves did not route: router2
still had 21,993 overused wires at iteration 106 when the 90-minute
time-out stopped it.

The worst paths of run 25 are:

    core   -0.18  sdram_to_core queue read pointer copy -> read pointer copy (seed 2, 8 levels)
    core   -0.76  sequencer lane 0 state -> lane 2 ring (seed 1)
    core   -0.85  phase_2d table enable copy -> scrub control copy (seed 3)
    sdram  -3.16  staging view select copy -> select vote -> at_fourth -> view entry (7.35 ns route, seed 4)
    sdram  -1.75  movers.fanout_pass_logic -> movers.pass (53 endpoints, seed 3)
    sdram  -0.60  movers.fanout_ingest_logic / fanout_ingest_copies -> movers.ingest (65 and 47 endpoints, seed 4)

The seeds still spread widely in run 24. The groups that fail in it are:

    sdram  -3.57  sdram.core control copy state -> write enable -> vote -> ingest queue RAM WRE (3.67 + 4.48 ns route, seed 1)
    sdram  -2.28  pass write buffer sdram side -> buffer_hold -> pass copy state (seed 4)
    core   -3.85  pass12 reader queue -> pass read buffer take -> count_next -> en_soon -> advance copies (4.3 ns route, seeds 2 and 3)
    core   -1.32  pass12.u_phase_2d internal (187 endpoints, seed 2)
    link_in -1.38 link.deframe word -> deframer control copies (4.4 ns route, seed 2)

The controller's queue write enable is formed from the copies' next state
and voted in the same cycle, and registering it would delay the queue write
behind the pointer that the scheduler reads, which was not analysed in this
round. The pass 1 and 2 advance is decided from the read buffer's take in the
cycle before it is used, and it fans out to the advance copies of all three
transforms.

## Not run or not checked

- Seed 1 of run 23 did not route. router2 fell to 336 overused wires by
  iteration 40, then rose to 22,197 by iteration 136, when the 90-minute
  time-out stopped it. Seeds 1 to 4 of runs 22 and 24 routed in 57 to 103
  iterations.
- The copy rules were not applied in runs 22 to 24.
- The controller's queue write enable, the pass 1 and 2 advance, the
  staging's view select vote and the movers' local reset stages were not
  changed.
- The upset campaigns, coverage, the four-state run and the netlist smoke
  test were not repeated on the trees of this round. `make lint`, the tool
  tests, the reset, SDRAM, link, transform and control unit testbenches and
  the 17 top-level cases passed on 24fc4a4, and `make postvoter` (192
  waived, 342 open) and `make tmr` pass on its netlist.

`runs/placement.png` now holds the placement of run 25 seed 2, which was
placed without copy moves, so it shows no regions.
