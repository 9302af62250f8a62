<!-- -------------------------------------------------------------------------
     release_checks.md : line coverage, four-state run, netlist smoke test
     ------------------------------------------------------------------------- -->

# Release checks

The runs of the first table were made on the tree of commit 2bc5904 with
the RTL changes described below, the zero start values of the registers on
the SECDED flag paths (twiddle_rom, phase_sine_table, phase_table_ram,
core_exponent_sets and core_exponent_ram), and a start value of the phase
rotators' recursion set by the four-state testbench. The line coverage was
measured on commit 97988d9, before those changes, and was not run again.
The last section repeats the runs on the final tree. Runs were made on a
15-core machine shared with other synthesis and simulation jobs.

| Check                          | Command                  | Result                                   | Wall clock        | State  |
|--------------------------------|--------------------------|------------------------------------------|-------------------|--------|
| Line coverage, target 90 %     | `make -j 2 coverage`     | 92.2 % of 3,592 lines, 17 of 17 cases pass | 597 s (214 s at -j 4) | met    |
| Four-state run, normal         | `make -j 2 fourstate`    | no unknown pin, 1 passed, 0 failed       | 1,178 s (both cases) | passed |
| Four-state run, reset_link_in  | same                     | no unknown pin, 1 passed, 0 failed       | same              | passed |
| Four-state monitor, planted    | `make -C tb/fourstate plant` | all three planted unknowns seen      | 123 s             | passed |
| Netlist smoke test, normal     | `make netlist-engine`    | 128 frames bit-exact, 1 passed, 0 failed | 1,668 s           | passed |
| Netlist smoke test, planted    | `tb/netlist/engine.py --plant` | 8,360 words differ, fault caught   | 1,273 s           | passed |

## Line coverage

The report counts every line point of rtl/, with the lines that only the
LOG2N 12 inventory builds (65 lines in cdc_pulse, cdc_reset_sync,
fft_parity_store, fft_delay and twiddle_rom) counted as missed. No line is
excluded.

    line coverage 92.2 % of 3592 lines in 76 files (65 lines not built count as missed), target 90 %: met

The 215 lines that are built but never run fall into three groups. Constant
functions that only elaboration evaluates make 59 of them (secded_encode,
secded_decode, mem_secded_pipe and the lag functions of fft_r22sdf). The
register file's SPI take-table path, write-to-clear of INT_STATUS and the
counter clear make 50 lines of ctl_regfile_copy, because every case loads
the table through the back door. The rest are error branches that no case
drives, such as sequence errors of the sequencer copies and the ingest
mover, refresh deferral in sdram_sched and uncorrectable words. The two
modules cdc_pulse and cdc_reset_sync are in rtl/ but no level of
engine_top instantiates them. Only the link unit testbench uses them.

The same command with `TARGET=93` exits with status 2 and "target 93 %:
missed", and it fails with status 2 when verilator_coverage is not on the
path.

## Four-state run

The first Icarus run of the normal case showed unknown bits on spi_miso in
exactly the reads of SECDED_CORRECTED (0x004A) and SECDED_UNCORRECTABLE
(0x004B), in both cases, and the scoreboard could not parse the register
lines.

    fourstate: 1442525.000 ns ctrl {spi_miso, irq, fault} = x10
    1455869.650 reg 004a xxxxxxxx
    fourstate group ctrl edges 155748 unknown 2562

Each counter adds an unknown flag once and keeps it, so every register on
a flag path that is checked before it is first loaded had to be found.
Probes of the flag inputs and a trace of the range-Doppler sine table
found three groups, in the order they appeared.

| First unknown | Flag                                   | Registers read before their first load                              |
|---------------|----------------------------------------|---------------------------------------------------------------------|
| 651.3 µs      | table flags of the pass 1 and 3 transforms | twiddle_rom address, read registers and flag stages             |
| 651.7 µs      | range-Doppler phase unit (corrected_seen bit 1) | recursion of phase_rotator (phase, step, curve, phase_1, index_2), address_1, word_3 and held of phase_sine_table, both read registers of phase_table_ram |
| 711.7 µs      | exponent sets (corrected_seen bit 5)   | pass_set_0, pass_set_1, pass_word_2 and the drain copies in core_exponent_sets, both read registers of core_exponent_ram |

The table enable of the range-Doppler unit rises at 651,665 ns, and the
trace shows both rotator indices still unknown then, because no line start
has loaded the recursion yet. The unknown address then reads an unknown
table word. Zero start values for the sine table alone could not remove
that, which is why the earlier trial failed. The exponent sets check the
word of their first enabled pass read before that word has come from the
RAM. In the hardware every one of these registers is zero after
configuration, the block RAM output latch included, and a zero word is a
valid code word, so no flag is raised there.

The files now give these registers a zero start in an initial block. The
phase rotator is the exception. Its recursion registers are cleared by
tb/fourstate/fourstate_top.sv at time zero, and rtl/phase_rotator.v still
needs the same five start values so that the other simulations and the
netlist carry them too. No RAM word that configuration leaves undefined
was read on these paths, and the SDRAM contents never reached a flag.

The testbench now also prints the first unknown of each counter flag input
(pass12.corrected_seen, pass12.uncorrectable_seen, the pass 3 table flags
and the presence flags), so a new source is found without a rebuild.

| Run                                     | Unknowns (ctrl) | sdram | link_out | Score              |
|-----------------------------------------|-----------------|-------|----------|--------------------|
| normal, tree of a830915                 | 2,562           | 0     | 0        | register lines unparsed |
| normal, twiddle_rom and phase unit only | 2,562           | 0     | 0        | register lines unparsed |
| normal, all start values                | 0               | 0     | 0        | 1 passed, 0 failed |
| reset_link_in, all start values         | 0               | 0     | 0        | 1 passed, 0 failed |
| planted, 0.2 ms                         | 10              | 49    | 60       | FAIL as required   |

`make -j 2 fourstate` took 1,178 s for both cases and ended with
"fourstate: 2 cases without unknown pins and bit-exact". The normal case
checked 389,748 sdram, 467,621 link_out and 155,848 ctrl edges.
`make -C tb/fourstate plant` took 123 s and counted the planted unknowns
in every group. `make lint` passes with the changed files.

## Netlist smoke test

Synthesis with flow/synth.tcl at LOG2N 6 took 364 to 444 s. Icarus
compiled the netlist in 944 s and needed 481 s for the first 30 µs of the
case, about 20 times the RTL rate, so the normal case would take several
hours. The test was therefore moved to Verilator, with the model changes
of the netlist simulation part, section 7.2. Verilator spent more than 50
minutes at its default C++ level on one file without finishing. At -O0
with split functions it builds in minutes.

The first runs failed with every output sample zero, while every frame
arrived with a good CRC and the model's header and exponent.

    normal                     FAIL  block 0: 7587 words differ in 64 lines, first line 0 word 6 (sample 0 I) 0000, expected FFFB

Probes of the pass 1 and pass 2 streams in an RTL run and a netlist run of
the same case located the cause. The input of pass 1, the input of pass 2
and the range transform output were equal sample for sample, so the block
RAM and multiplier models and the transforms were not at fault. The
azimuth weight of the phase expander differed (0x1FA6A in the RTL, zero in
the netlist), and so did every later stage. The take-table words that the
sequencer wrote were equal in both runs, address and data. At the seed
table they were not. In the netlist run the data register of the core
glue was loaded while a word was still pending, so most seed words were
lost and each load started with zero data.

| Signal                          | RTL run                   | Netlist run, forced load    |
|---------------------------------|---------------------------|-----------------------------|
| table writes of the sequencer   | one word every 14 to 15 core cycles | one word every 12 core cycles |
| load data at the start of word 0x00C | 0x680000000000       | 0                           |
| phi3_weight during pass 2       | 0x1FA6A                   | 0                           |
| output samples                  | equal to the model        | all zero                    |

The seed table takes several core cycles for each word, and neither the
sequencer nor the core glue waits for it. The core glue holds one word,
and a word that arrives while the one before is pending is dropped without
a flag. The RTL load writes the crossing at most every second ctrl cycle,
and the words arrive slowly enough. The wrapper forced one message every
three core cycles, so the netlist was loaded faster than the design
accepts. The wrapper now places the messages no closer than two ctrl
cycles apart. It is a fault of the test, not a synthesis mismatch, because
a standalone netlist of phase_seed_table gave the RTL's seed rows in
Icarus for the same words.

    normal                     pass  b0 64 lines exact eo 9, b1 64 lines exact eo 9, 3 registers
    ok   engine_n64_normal     1668 s  LUT4 17046, TRELLIS_FF 22577, DP16KD 53, MULT18X18D 48; verilator, synthesis 375 s (0 when reused), compile 385 s, netlist run 901 s

The netlist of this run includes the zero start values of the four-state
work and still has 53 DP16KD, so block RAM inference kept every read
register. The planted run then swapped A0 and A17 of the first multiplier
under pass12.u_azimuth and was caught by the scoreboard.

    normal                     FAIL  block 0: 8360 words differ in 64 lines, first line 0 word 4 (exponent) 000B, expected 0009
    ok   engine_n64_normal_planted     1273 s  [...] [planted: A0 and A17 of [...]coefficient_im_MULT18X18D_B9 swapped, caught]

The dropped word is also a weakness of the design. A burst of table
messages from the ctrl to core crossing, for example after the core side
has stalled, would be taken by the sequencer at the same fast pace, and
take-table words would be lost with no error flag. The load path needs
back-pressure from the seed table, or a check of the loaded table.

## Not run or not checked

- The line coverage was not run again after the start values were added.
- rtl/phase_rotator.v has no start value for its recursion registers
  (phase, step, curve, phase_1 and index_2). The four-state testbench
  clears them, and the RTL file still needs the same zero start.
- No reset case can run on the netlist, because a synchronizer flip-flop
  cannot be reset through the names that the testbench forces.
- The SDRAM data pins are not watched by the four-state monitor.
- The standalone netlist check of phase_seed_table was a one-off Icarus
  run with seven load words, and it is not part of the project.

## Runs on commit 9fb4d50

The final tree adds the product registers in the multiplier blocks and a
zero start value for the phase rotators' recursion, which the four-state
testbench had set at time zero until then. The four-state run was repeated
on it, and the netlist smoke test with the registered multipliers allowed
where their clock and enable lines are connected.

| Check                          | Command                  | Result                                   | Wall clock | State  |
|--------------------------------|--------------------------|------------------------------------------|------------|--------|
| Four-state run, normal         | `make -j 2 fourstate`    | 0 unknown in 389,748 / 467,621 / 155,848 edges (sdram, link_out, ctrl), bit-exact | 1,092 s (both cases) | passed |
| Four-state run, reset_link_in  | same                     | 0 unknown in 389,838 / 467,729 / 155,884 edges, bit-exact | same | passed |
| Netlist smoke test, normal     | `make netlist-engine`    | 128 frames bit-exact, 1 passed, 0 failed (48 MULT18X18D with output registers, 53 DP16KD) | 1,324 s | passed |

The planted-fault run of the netlist test was not repeated on this tree.

## Runs on the RTL of a403a0c (a403a0c, c7e032f)

The tree of a403a0c holds the RTL of these runs; the later commits up to c7e032f
change testbenches, tools, documents and the place-and-route flow only. The
checks below were run on clean clones of those commits, beside the routed
runs of runs/pnr_seventh.md, so the wall clock is that of a loaded machine.

| Check                          | Command                  | Result                                   | Tree    | State  |
|--------------------------------|--------------------------|------------------------------------------|---------|--------|
| CI                             | `.ci/run` (empty HOME)   | every stage passed, 1,572 s              | c7e032f | passed |
| Line coverage                  | `make coverage`          | 92.4 % of 3,651 lines, 63 lines not built counted as missed | a403a0c | passed |
| Four-state run                 | `make fourstate`         | normal and reset_link_in: 0 unknown pins after reset, both bit-exact | a403a0c | passed |
| Unit upset campaigns           | `python3 tools/fault_inject.py --jobs 3` | 19 of 19: 9,129 copy bits all masked, 1,034 SECDED errors as required | c7e032f | passed |

Not repeated on the RTL of a403a0c: the whole engine upset campaign (`make
fault-engine`, last run on dcbe771 RTL, runs/fault_engine.md; CI runs its
subset), the netlist smoke test of the whole engine (9fb4d50), `make
model` (9283e7d) and `make iq` (91f6577).

## Netlist smoke test with the table loaded over SPI (fd8a148, 0568e70)

The netlist smoke test had loaded the take table only by forcing each
message into the head register of the ctrl to core crossing. Commit fd8a148
adds `make netlist-engine NETLIST_TABLE=spi`, which runs the normal case
with +table=spi, so the table passes through the netlist's own SPI pins,
register file, crossing, sequencer copies and core glue, and which checks
the case log as `make spi-table` does. The engine was synthesized from the
RTL of 34dffe1 in 223 s (LUT4 18,702, TRELLIS_FF 20,581, DP16KD 53,
MULT18X18D 48).

The SPI load makes the case 123.8 ms long instead of 1.6 ms. Short runs of
the case with +limit_ms of 0.7, 1.7 and 2.7 ms, all inside the load,
measured the rate of the netlist, and the same C++ was then rebuilt with
the evaluation code at -O1 and -O2. The case logs of every level are equal
at each limit, apart from the path of the table file. At -O0 the full run
would have taken about 23 hours, so commit 0568e70 compiles the evaluation
code at -O2. That build took 395 s with three jobs.

| Evaluation code | Rate during the load | Full SPI run, estimate |
|-----------------|----------------------|------------------------|
| -O0 (fd8a148)   | 1.43 to 1.50 µs/s    | about 23 h             |
| -O1             | 8.19 µs/s            | 4.2 h                  |
| -O2 (0568e70)   | 10.05 µs/s           | 3.4 h                  |

The log check was seen to fail on bad inputs. The back-door log of the RTL
normal case and a netlist log cut at 0.7 ms were checked as SPI loads, and
a back-door log with a complete-load line added was checked as well.

    RTL back-door normal log, checked as spi: the log holds no complete table load over SPI
    netlist SPI run cut at 0.7 ms, checked as spi: the log holds no complete table load over SPI
    back-door log with a complete-load line added, checked as spi: the table was loaded through the back door
    RTL spi-table log of 34dffe1, checked as spi: accepted

The first 120 s run through the runner itself failed in the same way, with
"table: the log holds no complete table load over SPI" beside the
scoreboard's "log does not end". The RTL spi-table run on 34dffe1 passed
(2,552 s, load ending at 122.8 ms, both blocks exact).

| Check                          | Command                  | Result                                   | Wall clock | State  |
|--------------------------------|--------------------------|------------------------------------------|------------|--------|
| Take table over SPI, RTL       | `make -C tb/top spi-table` | both blocks exact, 1 passed, 0 failed  | 2,552 s    | passed |
| Netlist smoke test, SPI load   | `python3 tb/netlist/engine.py --table spi --jobs 3` | not finished: stopped at 104.5 ms of 123.8 ms simulated, 4,540 of 5,330 table writes logged | 395 s compile, then 10,740 s | not finished |
| Netlist smoke test, back door  | `make netlist-engine`    | stops before the compile: "ctrl_in_valid bit ... is not driven by a flip-flop" | 2 s | failed |

The back-door load no longer runs on this tree. Since 6ca747e each
sequencer copy registers the head of the crossing itself, so the valid bit
that the copies read is a LUT output, and the runner's search for the head
flip-flops stops. The load would have to force the registers inside the
three copies instead. The planted-fault run was not made on this tree.

The full SPI run was started on 0568e70 in a build folder of its own. It
ended without a result at 104.5 ms of simulated time, 10,740 s after its
compile, when the job that had started it was ended, and left no output
frame and no scoreboard line. Its average rate of 9.9 µs/s puts a complete
run at about 12,600 s of simulation, close to the estimate. The netlist
smoke test with the table loaded over SPI has therefore not passed, and it
has to be run again from its start, as the netlist simulation keeps no
checkpoint.
