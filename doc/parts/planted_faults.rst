.. ===========================================================================
.. planted_faults.rst : planted faults in copies of the design
.. ===========================================================================

====================================
Chirp-Scaling Engine: Planted Faults
====================================

CI plants faults in copies of the RTL, the constraints and the flow settings
and fails unless the checks catch each of them. The runner (tools/mutate.py)
draws a line at random from a pool, picks the fault from a fixed list of
operators and appends a row to the planted-fault table
(tests/mutations/table.tsv). The table is committed before any of its rows
is run. A run copies the tracked tree to build/mutants/ID, changes the one
line and runs the row's check in the copy.

1 Operators
===========

Each operator changes the first match in the line, as given below.

==================  ==========================================================
Operator            Change
==================  ==========================================================
compare             == and != swapped, >= to <, > to <=, < to >= (a
                    nonblocking assignment outside an if or a ?: is left
                    alone)
plus-minus          + to −, or a spaced − to +
constant            first decimal literal outside a bit select, plus one
and-or              & and | swapped, && and || swapped
invert-if           condition of an if negated
lpf-site            row letter of a SITE changed to B (C when it is B)
lpf-iotype          LVCMOS33 and LVCMOS25 swapped, LVDS to LVCMOS25
lpf-frequency       FREQUENCY value times 0.8
synth-flatten       keep_hierarchy cleared on every module and cell ahead of
                    synth_ecp5, which then flattens the copies and merges them
waiver-retarget     first instance name of a voter-table pattern replaced by
                    the next in the ring link, sdram, movers, pass12, pass3,
                    core_glue, counters, sdram_to_core
waiver-index        first \\d or \\d+ of a voter-table pattern replaced by 0
waiver-alternative  last alternative of the first group with alternatives
                    dropped from a voter-table pattern
vlt-rule            lint waiver narrowed to one rule (-rule WIDTH added, or
                    its rule replaced by WIDTH, by UNUSED when it is WIDTH)
==================  ==========================================================

The flow operators model a setting that no longer covers what it must: the
copies lost in synthesis, a voter-table row that names the wrong registers
or too few of them, and a lint waiver narrowed to the wrong rule. Faults
that only widen a setting are not in the list, because no check of CI can
see them (section 6).

2 Pools
=======

A pool names a file, the operators that may be drawn for it and the check
that must catch them. The pools are listed below. The top-level pools use
the normal case of the top-level testbench at LOG2N 6, which runs three
blocks through all passes and scores every output word against the model.

=====================  ===========================  =================================
File                   Operators                    Check
=====================  ===========================  =================================
fft_butterfly.v,       compare, plus-minus,         unit cases fft64* and fft256*
fft_twiddle_mult.v,    constant, and-or
line_reorder.v
crc32_bzip2.v,         compare, constant, and-or    unit cases lout_format64* and
lout_format.v                                       lin_deframe64*
engine.lpf             lpf-site, lpf-iotype,        pin check
                       lpf-frequency
ctl_sequencer_copy.v   compare, plus-minus,         top-level case normal
                       constant, and-or, invert-if
mem_ingest_next.v,     compare, plus-minus,         top-level case normal
mem_pass_next.v,       constant, and-or, invert-if
mem_drain_next.v
sdram_sched.v,         compare, plus-minus,         top-level case normal
sdram_walk.v           constant, and-or, invert-if
synth.tcl              synth-flatten                copy check (make tmr) at LOG2N 8
postvoter_waivers.tsv  waiver-retarget,             post-voter check (make postvoter)
                       waiver-index,                on the netlist of the synth stage
                       waiver-alternative
lint.vlt               vlt-rule                     lint (make lint)
=====================  ===========================  =================================

The pin check compares each FREQUENCY constraint with the clock targets of
Chirp-Scaling Engine: Specification (clk_osc 25 MHz, lin_clk 200 MHz), so a
changed or missing clock constraint fails it.

A synthesis row synthesizes its copy at LOG2N 8. At LOG2N 6 the phase wrap
register is removed with its three copies, because no wrap can cut a
segment there, and the copy check fails on the clean tree. A voter-table row does not change synthesis,
so it reuses the engine netlist of the synth stage (LOG2N 12). The crossing
table (flow/crossings.tsv) has no pool, because its bounds are read only
against the routed log of make cdc, which is outside CI.

3 Table rules
=============

A row holds the file, the line as its anchor, the occurrence of that line
in the file, the operator, the check and a status. In a tab-separated file
the anchor is the first field of the line (the pattern of a voter-table
row), because the planted-fault table is itself tab-separated and the reason
of a row can be reworded. A row leaves the table only when its fault does
not build or its logic is deleted. When its line is renamed, moved or
rewritten, the anchor is edited and the same operator stays. Later draws
only append rows. A fault shown to be equivalent keeps its row with the
status "equivalent", which the runner skips, and another row is drawn in its
place.

Rows are drawn with the command below. The options --file and --operator
restrict the draw to the pools of those files and to those operators.

::

    python3 tools/mutate.py draw --count N --seed S [--file F] [--operator O]

4 Running
=========

``make mutants`` runs every row, JOBS rows at once (4 in CI), in two parts.
``make mutants-early`` starts at once with every row outside the voter
table. ``make mutants-netlist`` waits for the synth stage and runs the
voter-table rows, with the copy's build folder holding links to the engine
netlist and its input digest. make in the copy reuses that netlist while the
copy's synthesis inputs are those it was made from, and synthesizes again
otherwise. The runner can also be started for chosen rows or files.

::

    python3 tools/mutate.py run [--rows ID ...] [--file F] [--except-file F]
                                [--netlist JSON] [--jobs J] [--timeout SECONDS]

A planted copy must first build, as listed below. A row whose copy does not
build fails, because such a fault must leave the table instead of counting
as caught.

=====================  =========================================================
File                   Build
=====================  =========================================================
RTL files, lint.vlt    Verilator lint with warnings not fatal, the copy must
                       elaborate
synth.tcl              make synth LOG2N=8, synthesis must finish
postvoter_waivers.tsv  the planted table must load, each row parsed and its
                       pattern compiled
engine.lpf             none
=====================  =========================================================

A row is caught when its check then exits with a status other than 0, 126
or 127. It fails when the check passes, cannot run (status 126 or 127) or
exceeds the time-out (900 s by default for the build and again for the
check, after which the process group is killed), and when its anchor is
missing or its operator no longer changes the line. The run fails when any
row fails. The output of the build and the check is kept in
build/mutants/ID.log, and the copy is kept when the row fails. The newest
rows are started first, because the synthesis row and the top-level rows
take longest.

5 Results
=========

Rows 1 to 4 were drawn with the transform and framing units, and rows 5 to 8
with the top-level RTL and the clock constraints. Rows 9 to 12 were drawn in
the flow settings with seed 9, one in the synthesis script, two in the voter
table and one in the lint waivers, and row 13 was drawn in the voter table
with the same seed in place of row 10 (section 5.1). Every row but row 10
was caught on commit 10c71d9 by ``make mutants JOBS=3``, as listed below, on
a shared machine with a load average of 13 to 15.

===  =====================  ==================================================  ==================  ====  =========================================
Row  File                   Line                                                Operator            Time  Caught by
===  =====================  ==================================================  ==================  ====  =========================================
1    fft_twiddle_mult.v     ``rounded = value[36:16] + {20'd0, value[15] &``    and-or              33    transform unit cases
                            ``((|value[14:0]) | value[16])};``
2    lout_format.v          ``end else if (position == WORD_CRC_LOW) begin``    compare             22    framing unit cases
3    line_reorder.v         ``first[stage] <= first[stage - 1];``               plus-minus          27    transform unit cases
4    engine.lpf             ``LOCATE COMP "sd_ba[1]" SITE "B14";``              lpf-site            0     pin check: C14 used by sd_ba[1] and
                                                                                                          sd_we_n
5    ctl_sequencer_copy.v   ``set_busy_next = set_busy | (3'd1 << free_set);``  and-or              100   normal: block 0, 8,020 words differ in 64
                                                                                                          lines, first the exponent of line 0
6    mem_drain_next.v       ``if (done_q == COLUMNS)``                          compare             129   normal: no last line of block 1 after
                                                                                                          2 ms
7    sdram_sched.v          ``credit_drain_d = credit_drain_q +``               plus-minus          126   normal: no last line of block 1 after
                            ``{3'd0, read_credit[0]};``                                                   2 ms
8    engine.lpf             ``FREQUENCY PORT "clk_osc" 25 MHZ;``                lpf-frequency       0     pin check: clk_osc at 20 MHz, plan 25 MHz
9    synth.tcl              ``synth_ecp5 -nowidelut -top engine_top -json``     synth-flatten       278   copy check: all 10 copy modules absent
                            ``$out/engine.json``
10   postvoter_waivers.tsv  ``^(pass12\.u_(azimuth|range|inverse)\.u_core|``    waiver-alternative  —     equivalent, not run (section 5.1)
                            ``pass3\.u_transform)\.g_point\[\d+\]\.``
                            ``u_valid\.q$``
11   postvoter_waivers.tsv  ``^movers\.drain\.read_buffer\.``                   waiver-retarget     11    post-voter check: 1 failing register,
                            ``(core_side\.rst|storage\.write_enable)$``                                   movers.drain.read_buffer.storage.
                                                                                                          write_enable
12   lint.vlt               ``lint_off -rule MULTIDRIVEN -file``                vlt-rule            16    lint: 9 MULTIDRIVEN warnings from the
                            ``"*sim/ecp5/?DDRX*"``                                                        DDR models in link_phy and transmitter
13   postvoter_waivers.tsv  ``^movers\.ingest\.(half_[ab]|arrived)$``           waiver-retarget     11    post-voter check: 3 failing registers,
                                                                                                          movers.ingest.half_a and half_b
===  =====================  ==================================================  ==================  ====  =========================================

Times are in seconds, each for the build and the check of one row. Row 9
spent 277 s in synthesis, and its copy check then failed in 1 s. The stage
took 291 s of wall clock (958 s of processor time). It ran without -j, so
the voter-table rows started after the others, and the synth stage's
netlist was already built.

Row 12 was run again alone on its present line, which names the DDR
models by file, and was caught in about 20 s by the same nine warnings.

5.1 Equivalent row
------------------

Row 10 drops pass3\\.u_transform from the open row of the transforms'
line-valid registers. In the engine netlist of commit 10c71d9 (LOG2N 12)
that alternative names no register, because the post-voter check finds no
single register among the pass 3 line-valid registers, and the row's one
register is pass12.u_inverse.u_core.g_point[3].u_valid.q. The post-voter check printed
the same 143 lines with the clean and with the planted table (279 waived,
343 open, 0 failing registers), so the row was listed as equivalent and row
13 was drawn in its place. The runner does not run it again, so its status
must be reviewed whenever pass 3 gains a line-valid register after a voter.

5.2 Flow checks on the clean tree
---------------------------------

Each check of a flow row passes on the clean tree of commit 10c71d9, as
listed below.

==================  ========================================================
Check               Clean tree
==================  ========================================================
make tmr LOG2N=8    pass, every copy module with three live copies,
                    fft_tmr_reg 714 instances in 237 groups
make postvoter      pass, 279 waived, 343 open, 0 failing registers
make lint           no warning
==================  ========================================================

6 Limits
========

The build check does not cover a constraint row, which is caught by the pin
check reading the file as text, so a row whose constraint nextpnr could not
parse would still count. Every top-level row is checked by the normal case
alone, so a fault that acts only on a reset, a link loss or an abandoned
block can survive it.

A check passes a wider waiver by design. A voter-table row made wider, and
a voter-table row moved from open to waived, would survive every check of CI
and are not planted. A lint waiver made wider is caught only where it hides
the planted module of ``make lint-selftest``, which lints
tests/cases/lint/two_clock_address.v with the flags and lint.vlt of
``make lint``. That module writes write_address from two clocks on lines of
its own and write_count from two clocks on lines that also read
write_address, and the stage fails unless Verilator reports MULTIDRIVEN for
both. A missing Verilator, a line of its output that is not understood, a
warning count that differs from the warnings read or an exit status other
than 0 or 1 also fails it. Verilator matches a -match pattern against the
whole warning text, quoted source lines included, so a DDR waiver with the
pattern ``*ddr*`` hides both warnings and fails the stage.

The post-voter check prints a row that matches nothing but does not fail on it. A dropped -nowidelut or a
changed synthesis size is not planted either, because none of CI's netlist
checks compares the cell mix or the size with a limit. The crossing table
has no planted row (section 2).

The synthesis row adds one synthesis at LOG2N 8 to the mutants stage, 250
to 280 s on a loaded machine. The stage was timed alone, and a whole CI run
with these rows has not been made.
