<!-- -------------------------------------------------------------------------
     pnr_fourth.md : routed run with the reset fanouts, and copy regions
     ------------------------------------------------------------------------- -->

# Routed run with the reset fanouts, commit 05e8c90

## Runs

Each run used nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8
--router router2 --detailed-timing-report`, no option to allow failing timing
or unconstrained paths. The failing paths were listed with
`tools/timing_paths.py`, the crossings checked with `tools/cdc_check.py` and
the copies with `tools/placement.py`.

| Run   | Tree                                   | Placer            | Result                                        |
|-------|----------------------------------------|-------------------|-----------------------------------------------|
| 2a s1 | ca90ace (pad registers, gray counts)   | static, seed 1    | overuse 2,183 at iteration 32, stopped        |
| 2a s2 | ca90ace                                | static, seed 2    | overuse 744 at 28, then 4,798 at 61, stopped  |
| 2b s1 | 05e8c90 (reset fanouts, table staging) | static, seed 1    | routed after 186 iterations, 35 minutes       |
| 2b s2 | 05e8c90                                | static, seed 2    | overuse 1,746 and rising at iteration 97      |
| 2b s3 | 05e8c90                                | static, seed 3    | overuse 6,211 at iteration 13, stopped        |
| 2b s4 | 05e8c90                                | static, seed 4    | overuse 3,643 at iteration 29, stopped        |
| HeAP 1| 8e5ac95, 318 copy regions              | HeAP              | no progress in the first iteration, stopped   |
| HeAP 2| ca90ace, 18 copy regions (35 % fill)   | HeAP, beta 0.7    | no legal place for a pass-mover copy cell     |
| HeAP 3| ca90ace, 18 copy regions (15 % fill)   | HeAP, beta 0.7    | placed; overuse 23,381 at iteration 7, stopped|

Run 2b s1 is the second full route of the engine. The placer took about
10 minutes and router2 1,068 s.

## Routed figures of run 2b s1

| Clock    | Target (MHz) | Run 1 of 8e5ac95 | Run 2b s1 | State  |
|----------|--------------|------------------|-----------|--------|
| link_in  | 100          | 91.1             | 91.7      | missed |
| sdram    | 125          | 71.9             | 69.4      | missed |
| core     | 90           | 59.1             | 60.3      | missed |
| link_out | 75           | 94.4             | 103.0     | met    |
| ctrl     | 50           | 59.3             | 53.8      | met    |

The failing endpoints, from the path report, are listed below.

| Clock   | Failing endpoints, run 1 | Failing endpoints, run 2b s1 | Worst slack (ns) |
|---------|--------------------------|------------------------------|------------------|
| sdram   | 2,625                    | 570                          | −6.40            |
| core    | 1,320                    | 1,999                        | −5.46            |
| link_in | 17                       | 17                           | −0.91            |

Utilization after packing: 56,688 logic cells (67.8 %), 41,781 flip-flops,
171 EBR, 96 MULT18X18D, 106 I/O pads, 2 PLLs. ecppack packed the design, and
the compressed image is 13,176,864 bits, which fits the 16 Mbit flash slot
(16,777,216 bits). nextpnr printed no hold violation.

## What the path report shows

The reset fanouts removed the reset nets from the sdram failures: 2,409
endpoints of run 1 started at the domain synchronizers, none in run 2b s1.
The worst sdram path is now the voted output enable of the data pins, from a
controller copy at (93, 7) through its vote at (68, 33) and a route of
10.8 ns to the channel B pads on the bottom row.

    Info:    routing  2.90  3.30 Net sdram.core.control.ports[1][15] (93,7) -> (68,33)
    Info:    routing  10.82  14.30 Net sdram.core.control.copy[0].copy_out_LUT4_D_Z (68,33) -> (15,95)

The core clock fails in three groups: inside the transforms (pass 3 stages
and the first-pass range FFT, up to −4.66 ns, where the static placer spread
one transform over half of the die), on the enable of the pass 3 transform
(about 5,000 loads from one vote, −3.22 ns), and from the sdram-to-core
message queue through the sequencer copies to the first-pass control
(−5.46 ns). The sdram clock also fails between the mover copies and the
controller copies (−1.2 to −4.4 ns). link_in fails inside the word aligner
(−0.91 ns).

The crossing check passed 23 pairs and failed 3: the read pads of channel A
(2.56 ns) and channel B (6.87 ns) to their capture registers against
2.40 ns, and the board reset pin to an sdram synchronizer (11.18 ns against
8.00 ns).

The copy check found 64 of 321 copy pairs apart and 257 overlapping.

The placement picture of run 2b s1, one colour per top-level unit, is
`runs/placement.png`. The first-pass engine (lilac) covers the lower two
thirds of the die, the pass 3 engine (brown) is scattered through it, the
memory movers (teal) and the input link (purple) sit on the left, the
register file (cream) at the top left, the sequencer (blue) at the top and
the SDRAM controller (green) at the top right.

![placement](placement.png)

## Cause and next fix

The pad registers of channel B are a die height away from the controller,
which no single cycle at 125 MHz can cross. All SDRAM outputs now pass two
fabric stages before their pad registers, so that a signal has three cycles
to reach a pad, and READ_LATENCY grows by two (commit after 05e8c90).

The static placer does not honour region constraints, and HeAP, which does,
either did not legalize the copy regions or gave a placement that did not
route. The copies therefore still overlap. Routing converges on one seed of
two with the static placer, so seeds are run side by side.

Seeds 3 and 4 were stopped while their overuse was still in the thousands,
to free the machine for the next tree, so they may have converged later
(seed 1 took 186 iterations). Not done in these runs: hold slack values
(nextpnr prints only violations) and any change for the core paths.
