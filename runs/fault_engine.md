<!-- -------------------------------------------------------------------------
     fault_engine.md : engine upset campaign in the top-level testbench
     ------------------------------------------------------------------------- -->

# Engine upset campaign

Tree: main dcbe771 plus the campaign (tools/fault_engine.py,
tb/fault/fault_engine_tb.sv, tb/fault/fault_engine_fork.cpp, the flip times
in tests/cases/fault_engine_times.txt and the fault-engine targets). No RTL
was changed. Runs were made on the shared 15-core machine at a load average
of 20 to 30.

| Run                              | Command                              | Result                                      | Wall clock |
|----------------------------------|--------------------------------------|---------------------------------------------|------------|
| Full campaign                    | `make fault-engine`                  | 177 runs, stopped in the first bisection    | 55 min     |
| Same runs scored again           | `fault_engine.py --rescore`          | exit 1, 52 bits never returned              | 2 min      |
| CI subset                        | `make fault-engine-short`            | PASS, 371 bits, 1 two-copy batch seen       | 5 min 55 s |
| Unit campaigns, default set      | `make -C tb/fault fault JOBS=3`      | 16 passed, 3 failed (cannot run)            | 13 min     |
| The three again, after the fix   | `fault_inject.py --only ...`         | 3 passed, 0 failed                          | 4 min      |

The figures of the scored run are given below.

    targets: 711 registers in copies, 8868 bits (96 registers, 168 bits named outside the copy pattern), 8 SECDED RAMs
    copies: 96 batches, 8868 of 8868 bits flipped, 8868 masked, 0 in batches that changed an output or did not run
    removal: 8813 bits returned to their peers, longest 180800.000 ns, 182 after more than 20 ns, 3 after more than 200 us, 52 never
    two copies: 3 batches flipped in two copies, 3 changed the outputs
    observable: 9 of 48 sampled bits flipped in copies 0 and 1 changed the outputs, of 2956 bits per copy
    states hit: FREE 177, INGEST 61, READY 25, PASS1 60, PASS2 59, DRAIN 68
    SECDED singles: 319 in 14 batches, 319 with outputs bit-exact, SECDED_CORRECTED counted 1431
    SECDED doubles: 16, 10 flagged in STATUS.FAULT and SECDED_UNCORRECTABLE, 6 never read before the case ended, 0 changed an output unflagged
    NEVER pass12.u_range.u_core.u_position.u_state.u_copy_b.q[2] flipped at 892672.137 ns

## Shared file offsets

The first trial runs failed at random: a child flipped during the set-up
lost its second block, and in a later run the clean parent itself sent no
frame. Parent and child share the offset of every file open at the fork,
and the back-door table load reads take.hex during the set-up, so the two
processes took lines of the table from each other. The fork now records the
offset of every open file of the case first, and the child opens each input
again at that offset. Since then every clean run has passed its own case.

## Late and stuck copies

In the full run 22 copy batches first ended as STUCK, all flipped at
79.3 µs or after 890 µs, and the runner began to bisect them. The removal
poll ends 200 µs after the flip, and a bit that agreed only at the final
check was read as never returning. The runner now counts such a bit as late,
and STUCK batches are not bisected, because removal is timed per bit and
their outputs were unchanged. The bisection was stopped and the stored runs
scored again. Of the 22 batches, 21 remain STUCK with 52 bits that never
return before the case ends.

| Outcome of copy batches          | First scoring | Scored again |
|----------------------------------|---------------|--------------|
| PASS                             | 74            | 75           |
| STUCK                            | 22            | 21           |
| Bits late (more than 200 µs)     | counted stuck | 3            |
| Bits never returned              | 55            | 52           |

The 52 bits are control copies of the pass 1 and 2 transforms, flipped in
the last lines of pass 2 of block 1 or later. Their registers load only while the transform is
enabled, which it is not again before the case ends. This is a miss against
the one-cycle removal of the specification, and the full campaign exits 1
until it is fixed in the RTL or the case runs another block.

## Unit campaigns

The default unit set no longer elaborated fft_unit or core_pass3, so
fft_tmr, core_pass3_tmr and twiddle_secded stopped as unable to run.

    ../rtl/fft_twiddle_mult.v:60:13: error: unknown module 'MULT18X18D'

read_slang defines SYNTHESIS, and the transforms instantiate MULT18X18D
under it since the output-registered multipliers. The runner now undefines
SYNTHESIS, so the netlist holds the fabric product registers that the
simulation runs, and the three campaigns passed (fft_tmr 126 bits removed
within 5 cycles, core_pass3_tmr 600 bits within 2,899 cycles, twiddle_secded
116 errors as required). The other 16 campaigns do not contain the changed
modules and were not run again.

## Not run or not checked

The batches of two copies show that an escape is seen, and the removal
check has failed on real bits. The checks for a flip that does not read
back and for peers that disagree before the flip were never seen to fail.
The per-bit observability is a sample of 48 bits. Removal is timed per batch
in nanoseconds, not per bit in cycles of its own clock. Six double errors
fell on words that were not read before the case ended and tested nothing.
The whole CI (`make test`) was not run with the new stage, so its new total
time is not measured.

## Full campaign on commit f4eb083

`make fault-engine JOBS=5` ran on a clean clone of f4eb083, whose RTL is
that of c7e032f with the link, crossing, strobe and core copies, on the
15-core machine beside other jobs. It took 2,872 s and ended with exit 1.

    targets: 1185 registers in copies, 12327 bits (135 registers, 207 bits named outside the copy pattern), 8 SECDED RAMs
    copies: 96 batches, 12327 of 12327 bits flipped, 12327 masked, 0 in batches that changed an output or did not run
    removal: 12159 bits returned to their peers, longest 175300.000 ns, 301 after more than 20 ns, 9 after more than 200 us, 159 never
    two copies: 3 batches flipped in two copies, 3 changed the outputs
    observable: 14 of 48 sampled bits flipped in copies 0 and 1 changed the outputs, of 4109 bits per copy
    SECDED singles: 319 in 14 batches, 319 with outputs bit-exact, SECDED_CORRECTED counted 1438
    SECDED doubles: 16, 10 flagged in STATUS.FAULT and SECDED_UNCORRECTABLE, 6 never read before the case ended, 0 changed an output unflagged

| Figure                         | dcbe771 RTL | f4eb083      |
|--------------------------------|-------------|--------------|
| Copy bits flipped              | 8,868       | 12,327       |
| Masked                         | 8,868       | 12,327       |
| Never returned to their peers  | 52          | 159          |
| Two-copy batches seen          | 3 of 3      | 3 of 3       |
| Observable, sampled            | 9 of 48     | 14 of 48     |

Every flipped bit was masked at the outputs. The exit status comes from the
159 bits that still differed from their peers when the case ended, flipped
at 896 µs to 1,500 µs. Of them, 157 are marker, position, valid and phase
copies of the pass 1 and 2 transforms, reorder buffers and phase units, and
2 are valid copies of the pass 3 transform. By reading the RTL these copies
are rewritten at their next line or block event, which the normal case may
end before, but no longer case was run to show it. The campaign counts them
as problems, and the check was not eased.

## Campaigns on the timing-round RTL

The RTL of the timing round (registered releases, holds and markers, and
per-copy reset stages in the queues and pass 3) adds 90 copy registers.
Two full campaigns ran with `make fault-engine JOBS=5` on clean clones,
one on c0bde76, whose triplicated control registers held the vote while
not loaded, and one on a5ba26c, where they hold their own value as before.
a5ba26c has the RTL of the landing except the phase rotator's sums, which
move no register.

    c0bde76  removal: 12612 bits returned to their peers, longest 76.000 ns, 170 after more than 20 ns, 0 after more than 200 us, 0 never
    a5ba26c  removal: 12511 bits returned to their peers, longest 198750.000 ns, 533 after more than 20 ns, 24 after more than 200 us, 77 never

| Figure                         | f4eb083 | c0bde76 (vote held) | a5ba26c |
|--------------------------------|---------|---------------------|---------|
| Copy bits flipped              | 12,327  | 12,612              | 12,612  |
| Masked                         | 12,327  | 12,612              | 12,612  |
| Never returned to their peers  | 159     | 0                   | 77      |
| Two-copy batches seen          | 3 of 3  | 3 of 3              | 3 of 3  |
| Observable, sampled            | 14 of 48| 9 of 48             | 9 of 48 |
| SECDED singles bit-exact       | 319     | 319                 | 319     |
| SECDED doubles flagged, unread | 10, 6   | 10, 6               | 10, 6   |
| Run time                       | 2,872 s | 2,140 s             | 2,201 s |
| Exit                           | 1       | 0                   | 1       |

With the vote held, every flipped copy returned to its peers within 76 ns,
and the campaign passed. That form made each enabled copy bit a
multiplexer, which `make units` counted as 4,365 LUT equivalents (62,386
against 58,021), and nextpnr packed 65,478 logic cells (78 %). On that
netlist router2's overuse rose again on all four seeds after 22 to 77
iterations (runs/pnr_eighth.md), so the landing keeps copies that hold
their own value. The 77 bits that a5ba26c left apart were flipped between
958 µs and 1,500 µs and are markers of the three rotators, position and
valid copies of the pass 1 and 2 transforms and reorder buffers, and one
position copy of pass 3. They are rewritten at their next load, which the
normal case ends before. No longer case was run.
