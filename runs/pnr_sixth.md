<!-- -------------------------------------------------------------------------
     pnr_sixth.md : routed runs with enable groups and registered ports
     ------------------------------------------------------------------------- -->

# Routed runs with the enable groups, registered ports and block products

## Runs

The settings are those of runs/pnr_fourth.md: nextpnr-ecp5 0.11.1, `--85k
--package CABGA554 --speed 8 --placer static --router router2
--detailed-timing-report`, no option to allow failing timing or
unconstrained paths, seeds side by side (`make pnr SEEDS="1 2 3 4"`).
Each tree was checked first with the 17 top-level cases, all bit-exact.

| Run | Tree                                                         | Seeds   | Result                                                        |
|-----|--------------------------------------------------------------|---------|---------------------------------------------------------------|
| 5   | a830915 (same RTL as 44564e5)                                | 1, 3    | both routed, figures equal to runs/pnr_fifth.md               |
| 6   | 2873854 (enable groups in the transforms and phase units)   | 1, 3    | overuse 6,882 at iteration 20 and 4,433 at 35, rising, stopped |
| 7   | 5dba125 (run 6 and registered sequencer outputs, DQ enable groups) | 1, 3 | overuse 1,944 at iteration 91 and 5,433 at 58, stopped      |
| 8   | 2bc5904 (run 7 and the registered controller-to-mover ports) | 1 to 4 | overuse 2,400 to 7,400 after 17 to 66 iterations, stopped     |
| 9   | b92ee6a (run 8 and the products in the multiplier blocks)    | 1 to 4 | seeds 1, 2 and 4 routed, seed 3 overuse 1,619 at iteration 91, rising, stopped |

Run 5 repeated the routed tree on a new machine and gave the same figures
to the last digit, so placement and routing are repeatable for a seed.
Runs 6 to 8 were stopped while routing, and their placer estimates are
the only figures they left. The trees of runs 6 and 7 also ran with stale
runs of the machine's earlier trees, so their wall clock is not
comparable. In run 9 the placer took 12 minutes per seed and router2 6 to
27 minutes.

## Routed figures of run 9

The achieved clocks are listed below against the best routed run of the
earlier tree.

| Clock    | Target (MHz) | 44564e5 s1 | b92ee6a s1 | b92ee6a s2 | b92ee6a s4 |
|----------|--------------|------------|------------|------------|------------|
| link_in  | 100          | 108.5      | 111.6      | 116.3      | 90.8       |
| sdram    | 125          | 82.1       | 89.9       | 79.3       | 92.7       |
| core     | 90           | 59.4       | 74.5       | 81.9       | 81.3       |
| link_out | 75           | 109.8      | 108.8      | 111.2      | 104.1      |
| ctrl     | 50           | 54.6       | 52.4       | 59.2       | 39.0       |

The failing endpoints, from `tools/timing_paths.py`, fell as follows.

| Clock   | 44564e5 s1 | b92ee6a s1 | b92ee6a s2 | b92ee6a s4 |
|---------|------------|------------|------------|------------|
| core    | 1,524      | 29         | 47         | 15         |
| sdram   | 656        | 33         | 352        | 242        |
| ctrl    | 0          | 0          | 0          | 105        |
| link_in | 0          | 0          | 0          | 6          |

Seed 2 used 58,056 logic cells (69.4 %), 41,222 flip-flops, 171 EBR, 96
multipliers, 106 I/O pads and 2 PLLs, and its compressed image is
13,191,336 bits against the 16,777,216-bit flash slot. nextpnr printed no
hold violation on any seed. The crossing check (`make cdc`) passed 24, 23
and 23 of 26 pairs on seeds 1, 2 and 4: the read pads of both channels to
their capture registers fail on every seed (channel B 4.9 to 6.6 ns
against 2.4 ns) and the board reset route into an sdram synchronizer fails
on seeds 2 and 4 (8.9 and 9.8 ns against 8 ns). The copy check found 141,
107 and 104 of 771 copy pairs apart.

## What the path report shows

The enable groups took the enable nets out of the failures, but alone they
did not route (runs 6 and 7), and the placer estimate of the core moved
only from 53 and 60 MHz (run 5) to between 53 and 66 MHz (runs 6 to 8).
The product registers in the multiplier blocks removed 720 flip-flops
from every transform and the single-cycle route from a fabric register
through a multiplier block to the next, and with them the core estimate
rose to 62 to 78 MHz and three of four seeds routed. The registered
controller ports and sequencer outputs removed the cross-die groups of the
earlier report: no failing path now runs between the controller and a
mover or from the message queue through the sequencer.

The remaining groups are small and named below.

    sdram  172  -4.61  fanout_sdram_controller.vote -> sdram.core      (seed 2)
    sdram  117  -2.33  movers.fanout_ingest -> movers.ingest           (seed 2)
    sdram   41  -2.79  link.staging -> movers.ingest                   (every seed)
    core    33  -1.11  pass12.u_phase_2d -> pass12.u_phase_2d          (seeds 1, 2)
    core     6  -1.18  scrub.lane[0] -> pass12.u_phase_2d              (seed 4)
    ctrl    35  -5.64  registers.lane[0] -> registers.lane[0..2]       (seed 4)

The first two are voted resets: the controller's reset fanout reaches the
write queues and port registers of sdram_core, and each mover's voted reset
its unreplicated logic, through one vote each across the unit. The staging
group runs from the read pointer of the input staging through its header
multiplexer into the ingest copies' slot rules. In ctrl, the register
file announces the counter at its ring head, top_counters returns that
counter's pending count, and the copy adds it to the head word through two
carry chains, all in one 20 ns cycle, which seed 4 spread over the die
(25.6 ns, 46 levels).

## Cause and next fix

Core and sdram still miss, by 9 % and 26 % on the best seeds. The next
fixes follow the groups above: a local reset fanout inside sdram_core and a
second register level in each mover's reset fanout, a registered header
view in the input staging, the ring head of the register file announced a
cycle ahead with count_delta registered in top_counters, and the scrub
request registered beside each phase unit. The phase_2d group lies inside
the unit and needs its own path list.

The path report refused registered multipliers until commit ea77f2f, so the
reports of run 9 were made after the run with that model, whose arrivals
agree with nextpnr's on all 104,704 endpoints of seed 4.

Not done in these runs: hold slack values (nextpnr prints violations only),
and seed 3 of run 9, which was stopped with 1,619 overused wires and
rising at iteration 91. The copies are still not placed in separate
regions.

The placement picture of run 9 seed 2, one colour per top-level unit, is
`runs/placement.png`: the first-pass engine (lilac) fills the lower half
and the middle, the pass 3 engine (brown) the upper right, the SDRAM
controller (green) the top between them, the sequencer (blue) and the
register file (cream) the top left, the movers (teal) and the input link
(purple) the left side.
