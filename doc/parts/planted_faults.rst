.. ===========================================================================
.. planted_faults.rst : planted faults in copies of the design
.. ===========================================================================

====================================
Chirp-Scaling Engine: Planted Faults
====================================

CI plants faults in copies of the RTL and the constraints and fails unless
the checks catch each of them. The runner (tools/mutate.py) draws a line at
random from a pool, picks the fault from a fixed list of operators and
appends a row to the planted-fault table (tests/mutations/table.tsv). The
table is committed before any of its rows is run. A run copies the tracked
tree to build/mutants/ID, changes the one line and runs the row's check in
the copy.

1 Operators
===========

Each operator changes the first match in the line, as given below.

=============  ==============================================================
Operator       Change
=============  ==============================================================
compare        == and != swapped, >= to <, > to <=, < to >= (a nonblocking
               assignment outside an if or a ?: is left alone)
plus-minus     + to −, or a spaced − to +
constant       first decimal literal outside a bit select, plus one
and-or         & and | swapped, && and || swapped
invert-if      condition of an if negated
lpf-site       row letter of a SITE changed to B (C when it is B)
lpf-iotype     LVCMOS33 and LVCMOS25 swapped, LVDS to LVCMOS25
lpf-frequency  FREQUENCY value times 0.8
=============  ==============================================================

2 Pools
=======

A pool names a file, the operators that may be drawn for it and the check
that must catch them. The pools are listed below. The top-level pools use
the normal case of the top-level testbench at LOG2N 6, which runs three
blocks through all passes and scores every output word against the model.

=========================  ==========================  ===============================
File                       Operators                   Check
=========================  ==========================  ===============================
fft_butterfly.v,           compare, plus-minus,        unit cases fft64* and fft256*
fft_twiddle_mult.v,        constant, and-or
line_reorder.v
crc32_bzip2.v,             compare, constant, and-or   unit cases lout_format64* and
lout_format.v                                          lin_deframe64*
engine.lpf                 lpf-site, lpf-iotype,       pin check
                           lpf-frequency
ctl_sequencer_copy.v       compare, plus-minus,        top-level case normal
                           constant, and-or, invert-if
mem_ingest_next.v,         compare, plus-minus,        top-level case normal
mem_pass_next.v,           constant, and-or, invert-if
mem_drain_next.v
sdram_sched.v,             compare, plus-minus,        top-level case normal
sdram_walk.v               constant, and-or, invert-if
=========================  ==========================  ===============================

The pin check compares each FREQUENCY constraint with the clock targets of
Chirp-Scaling Engine: Specification (clk_osc 25 MHz, lin_clk 200 MHz), so a
changed or missing clock constraint fails it.

3 Table rules
=============

A row holds the file, the line as its anchor, the occurrence of that line
in the file, the operator, the check and a status. A row leaves the table
only when its fault does not build or its logic is deleted. When its line
is renamed, moved or rewritten, the anchor is edited and the same operator
stays. Later draws only append rows. A fault shown to be equivalent keeps
its row with the status "equivalent", which the runner skips, and another
row is drawn in its place.

Rows are drawn with the command below. The options --file and --operator
restrict the draw to the pools of those files and to those operators.

::

    python3 tools/mutate.py draw --count N --seed S [--file F] [--operator O]

4 Running
=========

``make mutants`` runs every row, JOBS rows at once (4 in CI). The runner
can also be started for chosen rows.

::

    python3 tools/mutate.py run [--rows ID ...] [--jobs J] [--timeout SECONDS]

A copy whose changed file lies under rtl/ is first linted by Verilator with
warnings not fatal, and the row fails when the copy does not elaborate,
because such a fault must leave the table instead of counting as caught.
A row is caught when its check then exits with a status other than 0, 126
or 127. It fails when the check passes, cannot run (status 126 or 127) or
exceeds the time-out (900 s by default, after which its process group is
killed), and when its anchor is missing or its operator no longer changes
the line. The run fails when any row fails. The check's output is kept in
build/mutants/ID.log, and the copy is kept when the row fails. The newest
rows are started first, because they check with top-level cases, which
take longest.

5 Results
=========

Rows 1 to 4 were drawn with the transform and framing units, and rows 5 to
8 with the top-level RTL and the clock constraints. Every row was caught on
commit e5a9e02, with the runner's later changes to ordering, logs and
time-outs, by ``make mutants JOBS=4``, as listed below, on a shared machine with a load
average of 20 to 28.

===  ======================  ==============================================  =============  ====  ==========================================
Row  File                    Line                                            Operator       Time  Caught by
===  ======================  ==============================================  =============  ====  ==========================================
1    fft_twiddle_mult.v      rounded = value[36:16] + {20'd0, value[15] &    and-or         59    transform unit cases
                             ((|value[14:0]) | value[16])};
2    lout_format.v           end else if (position == WORD_CRC_LOW) begin    compare        34    framing unit cases
3    line_reorder.v          first[stage] <= first[stage - 1];               plus-minus     70    transform unit cases
4    engine.lpf              LOCATE COMP "sd_ba[1]" SITE "B14";              lpf-site       1     pin check
5    ctl_sequencer_copy.v    set_busy_next = set_busy | (3'd1 << free_set);  and-or         169   normal: block 0, 8,047 words differ in 64
                                                                                                  lines, first the exponent of line 0
6    mem_drain_next.v        if (done_q == COLUMNS)                          compare        219   normal: no last line of block 1 after
                                                                                                  2 ms
7    sdram_sched.v           credit_drain_d = credit_drain_q +               plus-minus     215   normal: no last line of block 1 after
                             {3'd0, read_credit[0]};                                              2 ms
8    engine.lpf              FREQUENCY PORT "clk_osc" 25 MHZ;                lpf-frequency  1     pin check: clk_osc at 20 MHz, plan 25 MHz
===  ======================  ==============================================  =============  ====  ==========================================

Times are in seconds, each for the check alone. The whole stage took 222 s
of wall clock (1,033 s of processor time). An earlier run that started the
rows in table order took 333 s, because the three top-level rows then
waited for the unit rows. No row has been shown to be equivalent.

6 Limits
========

The build check covers RTL rows only. A constraint row is caught by the
pin check, which reads the file as text, so a row whose constraint nextpnr
could not parse would still count. Every top-level row is checked by the normal case alone,
so a fault that acts only on a reset, a link loss or an abandoned block
can survive it. The pools hold no flow setting outside the constraint file
(crossing bounds, synthesis settings, voter waivers).
