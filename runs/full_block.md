<!-- -------------------------------------------------------------------------
     full_block.md : first full-length block in Verilator
     ------------------------------------------------------------------------- -->

# Full-length block in Verilator, commits 8e5ac95 (first run) and 7a0a24d

## Run

`make -C tb/full run` at LOG2N 12 (Verilator 5.046, `--binary --timing -O3
--threads 1`, C++ at -O2) on commit 8e5ac95 with the uncommitted changes of
that time to core_output_buffer, core_pass3, ctl_sequencer,
ctl_sequencer_copy and engine_top. One block of near, mid and far targets
on the 200 Hz centroid was sent back to back at the link's peak rate. The
run took 7,544 s of wall clock for 991 ms of simulated time (131 µs/s) on a
machine shared with other jobs.

    Output lines: 4096 received, 4096 of 4096 bit-exact against the model.
    Pass 1                     169.324  355.830  186.506  PASS1 to PASS2
    Pass 2                     355.830  542.428  186.599  PASS2 to DRAIN
    FAIL the SDRAM devices counted 4 violations
    FAIL device fewer refreshes than REFRESH_COUNT within REFRESH_PERIOD at 64.000 ms

## Figures

| Figure                              | Measured  | Target                       |
|-------------------------------------|-----------|------------------------------|
| Output lines bit-exact              | 4,096     | 4,096                        |
| Ingest at 41.04 µs a line           | 168.1 ms  | paced by the input           |
| Pass 1                              | 186.5 ms  |                              |
| Pass 2                              | 186.6 ms  |                              |
| Passes 1 and 2                      | 373.1 ms  | 0.7 s (0.508 s schedule)     |
| Pass 3 (DRAIN to FREE)              | 448.0 ms  |                              |
| Drain at the pins                   | 448.2 ms  | 0.7 s (0.448 s schedule)     |
| Last input line to last output line | 821.4 ms  | 0.956 s schedule             |
| SDRAM efficiency, occupied cycles   | 90.6 %    | 70 % plan, 85 % expected     |
| SDRAM occupied time of the block    | 444.5 ms  | 0.7 s                        |
| Longest ingest pair write           | 35.5 µs   | under 41.1 µs                |

Both passes take the core's own time (4,096² samples at 90 MHz, 186.4 ms),
so the memory is never the limit of a lone block. The efficiency by state
was 92.0 % in ingest, 91.7 % in pass 1, 91.0 % in pass 2 and 86.6 % in the
drain, and the SDRAM carried exactly 3 · 8,388,608 reads and as many writes.

## Cause of the failure

The four device models each report one refresh shortfall at 64 ms after
their first clock edge, and none in the 927 ms after it. The models start
the refresh window at the first clock edge, so it holds the 100 µs power-up
wait, while the controller's 8,192 refreshes take 63.96 ms from the end of
the start-up sequence. A run of the engine alone, with no traffic, shows
the same report at 64.000 ms, and none when the window starts at the first
LOAD MODE REGISTER. The model now starts the window at the first LOAD MODE
REGISTER, and the run is repeated on the tree with that fix.

## Run on commit 7a0a24d

`make full` on a clean clone of commit 7a0a24d, which holds the reset
fanouts, the two SDRAM output stages (READ_LATENCY 8) and the refresh window
of the device models starting at the first LOAD MODE REGISTER, passed. The
run took 7,567 s of wall clock for 991.2 ms of simulated time (131 µs/s).

    Output lines: 4096 received, 4096 of 4096 bit-exact against the model.
    PASS 4096 lines bit-exact, every figure within its target

| Figure                              | Measured  | Target                       | State |
|-------------------------------------|-----------|------------------------------|-------|
| Output lines bit-exact              | 4,096     | 4,096                        | met   |
| Ingest at 41.04 µs a line           | 168.1 ms  | paced by the input           | -     |
| Pass 1                              | 186.5 ms  |                              | -     |
| Pass 2                              | 186.6 ms  |                              | -     |
| Passes 1 and 2                      | 373.1 ms  | 0.7 s (0.508 s schedule)     | met   |
| Pass 3 (DRAIN to FREE)              | 448.0 ms  |                              | -     |
| Drain at the pins                   | 448.2 ms  | 0.7 s (0.448 s schedule)     | met   |
| Last input line to last output line | 821.4 ms  | 0.956 s schedule             | -     |
| SDRAM efficiency, occupied cycles   | 90.6 %    | 70 % plan, 85 % expected     | met   |
| SDRAM occupied time of the block    | 444.5 ms  | 0.7 s                        | met   |
| Longest ingest pair write           | 35.5 µs   | under 41.1 µs                | met   |

The device models counted no violation. The figures equal those of the
first run to the tenth of a millisecond, because the fabric stages add only
two cycles to each SDRAM access.

## Not checked

The block ran alone, so pass 1 did not share the memory with the drain of a
previous block as in the schedule of the specification, section 5.3, and
the staging margin under pass load was not exercised.
