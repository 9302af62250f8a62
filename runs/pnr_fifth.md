<!-- -------------------------------------------------------------------------
     pnr_fifth.md : routed runs with the SDRAM output stages and later
     ------------------------------------------------------------------------- -->

# Routed runs with the SDRAM output stages, commits e07bbd2 and 44564e5

## Runs

The settings are those of runs/pnr_fourth.md: nextpnr-ecp5 0.11.1, `--85k
--package CABGA554 --speed 8 --placer static --router router2
--detailed-timing-report`, no option to allow failing timing or
unconstrained paths, seeds side by side.

| Run   | Tree                                      | Seed | Result                                       |
|-------|-------------------------------------------|------|----------------------------------------------|
| 3 s1  | e07bbd2 (two stages before every SDRAM pad) | 1  | routed after 148 iterations, 34 minutes      |
| 3 s2  | e07bbd2                                   | 2    | overuse 113 and rising at iteration 298, stopped                                  |
| 4 s1  | 44564e5 (marker search and sequencer starts registered) | 1 | routed after 64 iterations, 25 minutes                    |
| 4 s2  | 44564e5                                   | 2    | overuse 2,114 and rising at iteration 28, stopped                                  |
| 4 s3  | 44564e5                                   | 3    | routed, 28 minutes                           |
| 4 s4  | 44564e5                                   | 4    | overuse 1,780 and rising at iteration 46, stopped |

## Routed figures

The achieved clocks are listed below against the earlier routed runs.

| Clock    | Target (MHz) | 8e5ac95 s1 | 05e8c90 s1 | e07bbd2 s1 | 44564e5 s1 |
|----------|--------------|------------|------------|------------|------------|
| link_in  | 100          | 91.1       | 91.7       | 102.4      | 108.5  |
| sdram    | 125          | 71.9       | 69.4       | 76.2       | 82.1   |
| core     | 90           | 59.1       | 60.3       | 66.6       | 59.4    |
| link_out | 75           | 94.4       | 103.0      | 107.6      | 109.8 |
| ctrl     | 50           | 59.3       | 53.8       | 57.6       | 54.6    |

Run 3 s1 used 56,686 logic cells, 42,095 flip-flops, 171 EBR and 96
multipliers, and its compressed image is 13,136,856 bits. nextpnr printed
no hold violation.

## What the path report shows

In run 3 s1 the two output stages removed the pad paths from the sdram
failures, and its failing endpoints fell to 907 with a worst slack of
−5.12 ns. The worst sdram paths now run from the input staging and from
the controller copies into the ingest mover copies (−5.1 ns), and from the
controller's reset fanout into the controller copies (196 endpoints,
−1.9 ns). The core clock fails on 1,181 endpoints, worst −3.91 ns: the
enable copies of the first-pass blocks into the phase table and the inverse
FFT, the sdram-to-core message queue into the sequencer and the pass
control, and the inside of the range FFT. link_in meets its clock with
0.23 ns to spare.

The crossing check passed 24 pairs and failed 2: the channel B read pads to
their capture registers (5.76 ns against 2.40 ns) and the board reset pin
to an sdram synchronizer (10.55 ns against 8.00 ns). The copy check found
71 of 321 copy pairs apart.

Seed 3 of 44564e5 also routed, with link_in 111.3, link_out 95.6 and ctrl
57.9 MHz met, and sdram 78.5 and core 62.1 MHz missed; its crossing check
failed one pair more than seed 1. So of the four seeds of this tree two
routed, and on both the same three clocks meet and the same two miss.

Run 4 s1 packed into a compressed image of 13,132,776 bits. Its path
report lists 656 failing sdram endpoints (worst −4.18 ns) and 1,524 core
endpoints (worst −5.71 ns); link_in meets its clock with 0.78 ns to spare.
The registered starts took the message-queue paths into the pass control
out of the list, and the sdram clock reached its best figure, 82.1 MHz. The
core clock fell back to 59.4 MHz because this placement spread the range
FFT: 526 endpoints fail on the enable copy of the range FFT and 103 inside
it. The crossing check passed 24 pairs and failed the same 2, and the copy
check found 58 of 321 copy pairs apart.

## Cause and next fix

Each change moved its own group of paths out of the failures, and the
clocks rose by 6 to 10 MHz, but sdram and core still miss by about a
third. The remaining paths are voted control into wide datapaths and
controller-to-mover handshakes across the top of the die, in one cycle.
Further fixes: one enable copy per transform stage (the enable needs to be
known one more cycle ahead), a registered message interface between the
sdram controller copies and the mover copies, and the capture registers of
channel B beside their pads.
