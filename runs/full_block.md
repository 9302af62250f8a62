<!-- -------------------------------------------------------------------------
     full_block.md : full-length blocks in Verilator
     ------------------------------------------------------------------------- -->

# Full-length blocks in Verilator, commits 8e5ac95, 7a0a24d and dcbe771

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

## Three blocks at the sustained rate, main at dcbe771 with testbench changes

The one-block run left pass 1 alone in the memory and the input staging
without pass traffic. The testbench now sends three blocks with one line
start every 170.9 µs and each frame at the link's peak rate, so the ingest
of the third block overlaps the passes of the second and the drain of the
first. Each block has its own noise seed and block number. The SDRAM
commands are counted by the steps in progress in any slot, and the input
staging fill is sampled on every link_in clock.

Verilator 5.046 refuses `--savable` with `--timing` ("Unsupported:
--timing and --savable not supported together"), so the simulation loop
saves the whole process image every 5 minutes and on SIGTERM, and `make -C
tb/full resume` goes on from it with the same binary. The tree was main at
dcbe771 with the changes to tb/full, tools/full_report.py and the
Makefiles. No RTL was changed.

### LOG2N 8, three blocks

`make -C tb/full sim LOG2N=8` was killed with SIGKILL after 60 s and
resumed from the checkpoint written at 40 s of run time (4.18 ms
simulated). That build did not yet write the SDRAM counts during the run. The resumed run ended and passed. A second run without a stop,
then `make -C tb/full selftest`, passed with the same figures, and the
self-test failed each of its 14 planted faults.

    Output lines: 768 received, 256 + 256 + 256 of 256 bit-exact against the model, by block.
    PASS 3 blocks, 768 lines bit-exact, every figure within its target

The figures are given below. Times are at LOG2N 8, where the period is
0.7 s · (256 / 4,096)² = 2.734 ms.

| Figure                               | Block 1  | Block 2  | Block 3  |
|--------------------------------------|----------|----------|----------|
| Pass 1                               | 0.735 ms | 0.795 ms | 0.735 ms |
| Pass 2                               | 0.779 ms | 0.776 ms | 0.743 ms |
| Drain at the pins                    | 1.795 ms | 1.795 ms | 1.795 ms |
| Wait for pass 1                      | 0        | 0        | 0        |
| Block period (pass 1 to pass 1)      |          | 2.734 ms | 2.734 ms |

Pass 1 of block 2 is 8 % longer than that of block 1, because it shares
the memory with the drain of block 1. The efficiency was 90.0 % over the
run and 90.4 % while ingest, passes and drain ran together. The longest
pair write took 2.3 µs against a line of 2.6 µs, and the input staging held
at most 2 of its 4 lines, with no overflow.

### LOG2N 12, three blocks

`make -C tb/full sim report` started at
03:41 UTC with CHECKPOINT_S=300. A second copy of the same binary in
another folder was killed with SIGKILL at 16.4 ms and resumed from its
checkpoint at 13.7 ms (1.0 GB). Its log, without the run-time fields, was
identical to the log of the uninterrupted run up to 21.5 ms, where it was
stopped. A checkpoint of another binary and one of a folder whose take
table had been changed were refused.

At 06:04 UTC, after 8,550 s of run time (120 µs/s), the run had reached
1,026.0 ms. Block 1 was in pass 2 and block 2 in ingest. Block 1 closed at
701.09 ms and its pass 1 started in the same ctrl cycles and took 186.51 ms,
the core's own time, as in the one-block run. Its pass 2 was expected to
end at about 1.07 s. No output line had come out yet. The counts of the
report at 1,015.8 ms are given below.

    ingest          87483098  0         8388608   89634      9.6 %   86.2 %
    ingest, passes  39322327  13760622  17524864  40290      79.6 %  91.1 %
    SDRAM efficiency, whole run      90.0 %             70 % plan, 85 % expected  met
    Longest ingest pair write        35.5 us            41.1 us, one input line   met
    Input staging, most lines taken  2 of 4 (margin 2)  no overflow               met

At 1,764.4 ms, after 14,599 s of run time, block 1 had finished and block
2 was in pass 2 with block 3 in ingest. Every one of block 1's 4,096 output
lines was bit-exact against the model. The steps of block 1 are given
below, with pass 1 of block 2, which shared the memory with block 1's
drain.

    Pass 1 (block 1, block 2)        186.506 ms, 203.046 ms
    Pass 2 (block 1)                 200.124 ms
    Passes 1 and 2 (block 1)         386.6 ms      700.0 ms period, 508.0 ms schedule  met
    Drain (block 1)                  449.300 ms    700.0 ms period, 448.0 ms schedule  met
    Block period, blocks 1 to 2      700.000 ms    700.000 ms input                    met
    SDRAM efficiency, ingest, passes and drain    91.0 %    70 % plan                met
    Input staging, most lines taken  2 of 4 (margin 2)  no overflow                    met

The report of that point still fails, as it must for a run that has not
ended: 4,096 of 12,288 lines are in, and the log has no end and no sink
counts. The progress is shown by the last line of `tb_log.txt` in the run
folder, `make -C tb/full report` scores the run so far, and `make -C
tb/full resume` goes on from the last checkpoint with the same binary.

### Threads

Builds of the one-block testbench with 1, 2, 4 and 6 threads ran the same
ingest at LOG2N 12 one after the other, on a machine with a load of 20 to
30 on its 15 cores. One thread ran at 99.8 µs/s, two at 45.7, four at 5.4,
and six had not reached 1.024 ms after 300 s. The run uses one thread,
which is also the only build whose image can be saved.

### Not checked

The LOG2N 12 run had not finished when this was written, so its output
lines, SDRAM counts under full load, block periods and the drain of every
block are open. The checkpoint was tested by one kill and resume at each
size, and only on this machine. The threaded rates were measured on a
loaded machine and may be less poor on an idle one.

## Three blocks at the sustained rate, commit 39e075d

`make full` ran on a clean clone of 39e075d, which holds the faster
full-length build (no #0 scheduling, edge-launched link models,
profile-guided C++) and the RTL of a3aee66 with the copies of fft_tmr
holding the vote (c4cf69d, since taken out in a5ba26c, which leaves the
outputs unchanged). It took 13,984 s of run time for 2,923 ms of simulated
time (209 µs/s) beside place-and-route runs and upset campaigns, and
passed.

    Output lines: 12288 received, 4096 + 4096 + 4096 of 4096 bit-exact against the model, by block.
    PASS 3 blocks, 12288 lines bit-exact, every figure within its target

| Figure                               | Block 1   | Block 2   | Block 3   |
|--------------------------------------|-----------|-----------|-----------|
| Ingest (first frame to READY)        | 699.9 ms  | 700.0 ms  | 700.0 ms  |
| Pass 1                               | 186.5 ms  | 203.1 ms  | 186.5 ms  |
| Pass 2                               | 200.1 ms  | 200.1 ms  | 186.6 ms  |
| Passes 1 and 2                       | 386.6 ms  | 403.2 ms  | 373.1 ms  |
| Drain at the pins                    | 449.3 ms  | 448.8 ms  | 448.2 ms  |
| Last input to last output line       | 836.0 ms  | 852.1 ms  | 821.4 ms  |
| Wait for pass 1                      | 0         | 0         | 0         |

The block period, pass 1 start to pass 1 start, was 700.000 ms between
blocks 1 and 2 and between blocks 2 and 3. SDRAM efficiency was 90.3 %
over the run and 91.0 % while ingest, passes and drain overlapped, the
occupied time was 446.0 ms per block, the longest ingest pair write took
35.5 µs against a line of 41.1 µs, and the input staging held at most 2 of
its 4 lines, with no overflow. Pass 1 of block 2 and pass 2 of block 1
are longer because each shared the memory with a drain. The SDRAM device
models counted no violation.

Not checked: the run used the RTL of 39e075d, not the landing RTL. The
timing-round changes were checked bit-exact by the 17 top-level cases at
LOG2N 6 only.
