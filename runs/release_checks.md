<!-- -------------------------------------------------------------------------
     release_checks.md : line coverage, four-state run, netlist smoke test
     ------------------------------------------------------------------------- -->

# Release checks on commit a830915

The three release runs of the sign-off were made on the tree of commit
a830915 with one RTL change, the zero start of the twiddle table pipeline
described below (rtl/twiddle_rom.v). Runs were made on a 15-core machine
shared with other synthesis and simulation jobs.

| Check                          | Command                  | Result                                   | Wall clock        | State  |
|--------------------------------|--------------------------|------------------------------------------|-------------------|--------|
| Line coverage, target 90 %     | `make -j 2 coverage`     | 92.2 % of 3,592 lines, 17 of 17 cases pass | 597 s (214 s at -j 4) | met    |
| Four-state run, normal         | `make -j 2 fourstate`    | 2,562 unknowns on spi_miso, bit-exact run not scored | 986 s (both cases) | failed |
| Four-state run, reset_link_in  | same                     | 2,562 unknowns on spi_miso               | same              | failed |
| Four-state monitor, planted    | `make -C tb/fourstate plant` | all three planted unknowns seen      | 94 s              | passed |
| Netlist smoke test, normal     | `tb/netlist/engine.py`   | every output sample zero                 | 1,630 s           | failed |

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

A probe of the counter inputs found the first unknown at 651.3 µs, the
start of pass 1, in the table flags of all three transforms of pass 1 and
of pass 3. The twiddle table registers its check flags through four
stages without a reset, so the flags stay unknown until the stage enable
has been high for that many cycles, and `en & flags` in the transform is
then unknown. The counters add that unknown once and keep it. The
flip-flops and the block RAM output latch start at zero after
configuration, so the address, the table read registers and the flag
stages of twiddle_rom now start at zero in an initial block. Block RAM
inference keeps the read register, because the DP16KD mapping of the cell
library declares a zero initial value for it.

The run after that change still fails in the same reads. The next unknown
is the corrected flag of the range-Doppler phase unit (bit 1 of
pass12.corrected_seen, 651.4 µs). The sine table there has the same
pipeline without a start value (phase_sine_table, with the read registers
of phase_table_ram). Those files belong to the phase units and were not
changed here. A trial copy with zero start values for address_1 and
word_3 of phase_sine_table and for both read registers of
phase_table_ram did not remove the unknown, so at least one more register
of that path starts unknown. It has not been found.

| Run                            | First unknown at a pin    | Unknowns (ctrl) | sdram | link_out |
|--------------------------------|---------------------------|-----------------|-------|----------|
| normal, tree of a830915        | 1,442,525 ns, spi_miso    | 2,562           | 0     | 0        |
| normal, twiddle_rom start zero | 1,442,525 ns, spi_miso    | 2,562           | 0     | 0        |
| reset_link_in, same            | 1,443,885 ns, spi_miso    | 2,562           | 0     | 0        |

The SDRAM command pins and the output link carried no unknown over 389,498
and 467,321 checked edges. The planted run counted 49, 60 and 10 unknowns
in the sdram, link_out and ctrl groups.

## Netlist smoke test

Synthesis with flow/synth.tcl at LOG2N 6 took 364 to 444 s. Icarus
compiled the netlist in 944 s and needed 481 s for the first 30 µs of the
case, about 20 times the RTL rate, so the normal case would take several
hours. The test was therefore moved to Verilator, with the model changes
of the netlist simulation part, section 7.2. Verilator spent more than 50
minutes at its default C++ level on one file without finishing. At -O0
with split functions it builds in minutes.

The run was `python3 tb/netlist/engine.py --build build/netlist-engine
--model build/model/csar_model --jobs 2`, which is `make netlist-engine`
with two compile jobs instead of four.

    normal                     FAIL  block 0: 7587 words differ in 64 lines, first line 0 word 6 (sample 0 I) 0000, expected FFFB
    FAIL engine_n64_normal     1630 s  LUT4 16899, TRELLIS_FF 21953, DP16KD 53, MULT18X18D 48; verilator, synthesis 364 s (0 when reused), compile 470 s, netlist run 790 s

Every frame arrived with a good CRC and the model's header and exponent
(128 good frames, no SDRAM violation), but every sample was zero. An
earlier build of the same netlist without the twiddle_rom change gave the
same result. The cause has not been found. The suspects are the Verilator
copies of the DP16KD and MULT18X18D models (pins read as zero where Icarus
gives them their defaults), the take-table load forced into the flip-flops
of the crossing head, and two-state evaluation of the netlist. The planted
run was not made, because the clean run does not pass. No Icarus run of
the netlist reached the end of the case.

## Not run or not checked

- The four-state run does not pass, and the bit-exact score of the Icarus
  runs was not obtained, because the register lines with unknown bits do
  not parse.
- The netlist smoke test fails, so its planted fault has not been shown to
  be caught.
- No reset case can run on the netlist, because a synchronizer flip-flop
  cannot be reset through the names that the testbench forces.
- The SDRAM data pins are not watched by the four-state monitor.
