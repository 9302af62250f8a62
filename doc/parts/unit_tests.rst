.. ===========================================================================
.. unit_tests.rst : unit testbenches against the bit-exact model
.. ===========================================================================

============================================
Chirp-Scaling Engine: Unit Model Testbenches
============================================

The unit testbenches compare the transform, the phase units and the link
framing units with the bit-exact model, bit for bit. Each is a Verilator
C++ testbench. The transform testbench links the model library (libcsar.a)
and computes its expectation line by line. The phase and frame testbenches
are driven from files, and the runner compares what they record with what
the model tool (csar_model) computes, builds or decodes from the same files.
Every expectation therefore comes from the model, and none from the RTL or
from a second transcription of the specification.

1 Running
=========

One runner builds the model, the twiddle tables and every testbench under
build/unit, runs the cases in parallel and prints one line per case and a
final line "P passed, F failed". It is started from the repository root.

::

    python3 tb/unit/run_units.py [--long] [--case PATTERN] [--plant]
                                 [--random-init] [--jobs J] [--list]

Its options are given below.

=============  ===============================================================
Option         Function
=============  ===============================================================
--long         adds the cases at N = 4,096
--case         runs the cases whose name matches the pattern (shell style,
               may be repeated)
--plant        plants one bad expectation in every case, each of which must
               then fail
--random-init  starts every register and RAM word at a random value
--jobs         number of cases run at once (default: the number of cores)
--list         lists the selected cases and stops
=============  ===============================================================

The runner exits with status 1 when a case fails, and also when a tool, a
file or the model build is missing, a testbench does not build, crashes,
runs past its time-out or prints a last line that is neither PASS nor FAIL.
Such a case is counted as failed, never as skipped. On a shared 15-core
machine the default set of 100 cases took 106 s from a clean build folder,
87 s of it in the Verilator builds, and about 20 s with the builds in
place. --long adds 46 cases and about a minute.

Every register starts at zero, which is its state after configuration. The
option --random-init starts every register and RAM word at a random value
instead. It is a diagnostic, because the device clears both at
configuration, and its findings are given in section 5.

2 Transform
===========

tb/unit/fft_model drives fft_unit through a wrapper (fft_model_top) that
holds the eight configurations of one length, each on its own clock. The
configurations are every combination of forward and inverse, natural and
top-bit-inverted order, and normalized and unnormalized read-out. The lengths
are N = 64 and 256, and N = 4,096 with --long.

Each line is sent to csar::Transform as well, reordered and, for a
normalizing configuration, normalized with csar::normalize. The testbench
checks every output sample, out_shift and out_peak at out_sol and their hold
through the line, out_saturation against the model's count of clamps (set
when it is nonzero), out_error low, table_corrected and table_error low, and
the latency of every line against 2N + 3 · LOG2N + 11 enabled cycles.

Each configuration runs the cases below. Lines follow each other without a
gap. Between passes a flush of LATENCY plus 1 to 2N − 1 cycles leaves the
line position off a line boundary, and the last pass ends with a flush of
exactly LATENCY cycles, which must bring out the whole of the last line.
While en is low the inputs carry random values, which must be ignored.

=======  ===========================================================  =============
Case     Lines                                                        en low
=======  ===========================================================  =============
random   full-range random components, 2 passes of 8 lines            never
mixed    full-range random, tone, impulse, zero, ±3 random, every     25 %
         component on a rail, ±65,535 random and an alternating
         full-scale line, 3 passes of 16 lines
rails    every component at 131,071 or −131,072, alternating rails,   10 %
         each line with clamps in its butterflies
tie      lines with −131,072 and 131,071 at positions n + N/4 and     never
         n + 3N/4, so that the first butterfly difference rounds to
         −131,072 and the trivial rotation must clamp its negation
zero     all-zero lines between impulses                              50 %
=======  ===========================================================  =============

An all-zero line is reported with out_peak = 0 and out_shift = 0. The
five-bit out_shift cannot carry norm(0) = 24, so the pass engine takes 24 for
a line whose peak is zero. The testbench holds the unit to 0 for such a line.

3 Phase units
=============

tb/unit/phase_model drives phase_unit_2d and phase_unit_rd through a wrapper
(phase_model_top) that joins them as the pass 2 engine does, at N = 64 and
256, and at N = 4,096 with --long. The φ2 terms are internal to
phase_unit_2d and are brought out by hierarchical reference.

A case first loads the take table word by word through the load port,
waiting for load_ready before each write, and pulses start. The three
streams then start once ready is high, φ2 and φ3 a random number of enabled
cycles after φ1 (up to 3N and 6N), so that the rotators take their lines in
different cycles. Every stream sends N lines of random samples. Every
fourth sample is drawn at full scale, so that the rotations clamp, and the
others are bounded by 92,000, 65,535 or 3 at random.

The expectation comes from the model tool. ``csar_model expand`` gives the
ten terms and the weight g of every line. ``csar_model phase`` then rotates
the same samples with the φ1 terms and no weight, the φ2 terms and the range
weight of the take table, and the φ3 terms and g. The testbench records the
terms that each rotator holds when it takes a line, and the runner checks
them against the expander's line, the weight of φ3 included. It compares
every output sample, the latency of every line (12 enabled cycles for φ1, 14
for φ2 and φ3), and the saturation flags. The unit flags samples while the
model counts clamped components, so a line must have between E/2 and E
flagged samples for E model events. late, corrected and uncorrectable must
stay low, and ready must be high within 54 clock edges of the edge that takes
start.

The cases of each length are listed below.

===================  ===========================================  ======  =====  ======
Case                 Take table                                   en low  Scrub  Passes
===================  ===========================================  ======  =====  ======
seedgen              seed generator, Doppler centroid 0           never   none   1
seedgen_doppler      seed generator, Doppler centroid 300 Hz      30 %    5 %    2
random_wrap          random seeds and weights, wrap segment       never   none   1
random_wrap_stalls   as random_wrap                               40 %    10 %   1
===================  ===========================================  ======  =====  ======

The seed generator sets the wrap line at 32 and 36 (N = 64) and at 128 and
142 (N = 256). The random table enables the wrap segment at line 37 (N = 64,
where every line starts a segment) and at line 142 (N = 256), inside a
segment of four lines. Its azimuth weight terms fall below zero, inside the
clamp range and at the largest weight, and two thirds of its range weights
are 0 or 131,071. Scrub requests arrive at random, also while en is low, when
the shared phase table lends its port. With --long, one case runs the first
96 lines at N = 4,096 with a random table whose wrap segment starts at line
37.

4 Link framing
==============

4.1 Output formatter
--------------------

tb/unit/frame_model drives lout_format through a wrapper (lout_model_top)
with N = 64, 256 and 4,096 and READ_LATENCY = 2 and 5. The testbench acts as
the line source. It returns sample i exactly READ_LATENCY cycles after the
request and random values in every other cycle, and checks that the samples
of a line are requested once each in order. The header ports carry random
values while source_ready is low.

A case writes a random image, a random exponent, take and block number and
random status words, and runs ``csar_model frames output`` on them. The frames
sent by the unit must equal the model's frames word for word, the frame lane
must be high on the first marker word only, and every gap must be at least
four words. ``csar_model frames decode`` must then accept the sent stream and
return the image. Six lines per case have a timed status word, given below,
with the number of cycles after the request for the line's last sample at
which source_status_valid rises.

=================  ========================  ===========================
Delay (cycles)     Lines                     Expected
=================  ========================  ===========================
READ_LATENCY + 2   2                         status as given
READ_LATENCY + 3   2 (one with bit 0 clear)  bit 0 set, status_late
40 and 2N + 40     2                         bit 0 set, status_late
=================  ========================  ===========================

The source is either ready at once after source_done or ready after a random
wait of up to 30 cycles. At N = 4,096 the first 24 lines are sent and
compared, and the decode is not run. A separate case (line_period) holds the
unit to a period of 2N + 14 cycles per line with the source always ready,
which is the period stated by the link part.

4.2 Input deframer
------------------

lin_deframe is driven through a wrapper (lin_model_top) with N = 64, 256 and
4,096. The testbench raises frame_start with the second marker word that
follows a frame-lane word holding 0x1ACF, as the aligner does. A case builds
its frames with ``csar_model frames input`` from a random block, for a random
subset of the lines, with three lines corrupted after their CRC. It then
edits the stream as follows and recomputes the CRC of an edited frame with
``csar_model crc``.

- The flags word of the first frame is set to 0xA5C3.
- Three frames carry a line number at or above N, with bit 12 set and with
  bit 15 set.
- Three frames are cut by the next marker after 3, N/2 + 6 and N + 6 words.
- Idle words between frames are random, and some of them are a first marker
  word without the frame lane.

The unit must report every frame as the edit intends (line_good,
crc_error, header_error or aborted, exactly one of them), give its take,
block and line number, and pass on N samples with indices 0 to N − 1 that
equal the sent words. ``csar_model frames assemble`` reads the same stream.
The lines that the unit reports good must be the lines that the model
places, with the same samples, and the counts of good, CRC, header and cut
frames must equal the model's placed, dropped_crc, dropped_header and
truncated counts.

A separate case (cut_last_word) cuts frames one word short, after N + 7
words, so that the next marker's first word takes the place of the last CRC
word.

5 Results
=========

The runner was run on the RTL of the current tree with the default set, with
--long and with --plant. The outcome is given below.

==========================  =====  ======  ======  =================================
Set                         Cases  Passed  Failed  Failed cases
==========================  =====  ======  ======  =================================
Default                     100    75      25      16 tie, 7 phase, line_period,
                                                   cut_last_word
--long                      146    112     34      24 tie, 8 phase, line_period,
                                                   cut_last_word
--plant                     100    0       100     every case, as intended
==========================  =====  ======  ======  =================================

The failures have four causes, listed below. Each is a disagreement between
the RTL and the model. The samples of the transform are bit-exact in every
case, including the tie cases.

=================  =================================================================
Cases              Cause
=================  =================================================================
``fft*_tie``       The first butterfly difference half(−131,072 − 131,071) rounds
                   to −131,072. The trivial rotation clamps its negation to
                   131,071, which is a saturation event of sat18, and the model
                   counts it. The unit clamps the value but does not set
                   out_saturation for the line.
``phase*``         The weighted coefficient rsh(w · c, 17) of φ2 and φ3 rounds ties
                   up in the unit and to even in the model. With φ3 start phase
                   2^47 (cos = −65,536), g = 131,071 and x = (100,000, 0) the
                   model gives −100,000 and the unit −99,998. Every differing
                   sample of the N = 256 cases equals a computation with that
                   one rounding changed, and φ1 and the expander terms of every
                   line are exact.
line_period        With the source ready at once, lout_format sends 5 idle
                   words between frames, so a line takes 2N + 15 cycles
                   (8,207 at N = 4,096) rather than the 2N + 14 that the link
                   part states.
cut_last_word      A frame short of its last CRC word, followed at once by the
                   next frame, is reported by lin_deframe as crc_error, because
                   the next marker's first word stands in the place of the CRC
                   word and frame_start comes one word later. The model counts
                   it as truncated. The difference reaches status bit 4.
=================  =================================================================

With --random-init, fft_unit at N = 4,096 returns wrong samples on some lines.
The block RAM twiddle tables (N ≥ 1,024) write a corrected word back in the
first enabled cycles, from pipeline registers that hold random values then,
so a random but valid word replaces a table word for good. The
phase unit then also reports uncorrectable table words, because a load reads
rows of the take table before it writes them. The device starts both from
zero, so neither appears on it, and the default run does not use random
values.

6 Reset cases of the smoke tests
================================

The control and link smoke tests (*Chirp-Scaling Engine: Control Plane*,
section 9, and *Chirp-Scaling Engine: Link Units*, section 5) hold the reset
cases below. They are not compared with the model. Each states an outcome
at the ports that the current RTL does not give, so it fails there and stays
in as a listed miss until the RTL gives it.

6.1 SPI transaction cut by a ctrl reset
---------------------------------------

tb/unit/ctl_smoke asserts the ctrl reset, lowers spi_cs_n and sends part of
a transaction while the reset is held. The reset is released 20 ns after
the falling spi_sck edge of a chosen bit, so it ends at least 120 ns before
the next rising edge, and the host completes the frame. Such a transaction
must do nothing. From the end of the reset to the rise of spi_cs_n, no copy
of the port may raise write_request or read_request, and spi_miso must stay
low. The bits after the reset are chosen so that a port counting from its
first rising edge after the reset would act on them, as listed below.

===============================  =========  ======================================
Transaction                      Bits in    Bits after the reset, decoded from
                                 the reset  their first edge
===============================  =========  ======================================
write OUTPUT_SHIFT = 0x30000007  20         read of ID
read LAST_BLOCK                  16         read of ID
read 0x0200                      8          write OUTPUT_SHIFT = 7, from the
                                            turnaround byte 0x10 and the ignored
                                            data bits 0x00000007
===============================  =========  ======================================

The next transaction follows the rise of spi_cs_n after the host's gap of
400 ns and must be served normally. After the cut write, OUTPUT_SHIFT must
read its default of 2, and a write of 5 must then read back. After the
first cut read, ID must read 0x43530601. After the second, OUTPUT_SHIFT must
read 2, REFUSED_WRITES 0, and a write of 6 must read back.

6.2 Good frame ending in a staging hold
---------------------------------------

tb/unit/link_smoke (link_input_tb) asserts the sdram reset in the middle of
line 34 and releases it 20 words after the frame has been sent, so the frame
ends while the staging is held for the restart. The testbench counts the
cycles in which lin_deframe ends a good line while link_held is high, and
the case is valid only when there is exactly one. The frame must then step
the dropped count (dropped_frames_gray) by one, as a frame without a slot
does, and line_committed must not pulse. Line 35 follows once the hold is
over and must be committed and read out. The dropped count at the end of
the run must then be 2 instead of 1. The case runs at all eight bit offsets
and in the upset runs.

6.3 Results
-----------

The cases were run on main at f20aec6 with these testbench changes. Both
smoke tests fail there, as listed below, and with them ``make unit-ctl``,
``make unit-link`` and ``make test``.

==========================  =====================================================
Case                        Outcome on f20aec6
==========================  =====================================================
cut write                   one cycle with a port request and 20 cycles with
                            spi_miso high (the copies read ID, and the host
                            takes 0x4 in the last four bits)
cut read of LAST_BLOCK      one cycle with a port request, 140 cycles with
                            spi_miso high, and the host reads 0x00004353
cut read of 0x0200          5 cycles with a port request, and OUTPUT_SHIFT
                            reads 7
ordinary accesses after     served, every value as expected
staging hold                the good frame ends in the hold at every offset
                            (0 to 7) and in both upset runs (472 and 1,107
                            flips), the dropped count stays at 1, no line is
                            committed, and the count at the end is 1 against 2
==========================  =====================================================

The port arms in the first ctrl cycle after the reset, because its
chip-select synchronizer leaves reset high, and the staging neither commits
nor counts a line whose end meets its hold.
