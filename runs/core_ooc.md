# core_ooc.md : pass engines alone, synthesis and placement at 120 MHz

core_pass12 (passes 1 and 2 with their three transforms, both phase units and
the exponent sets) and core_pass3 (pass 3 with the azimuth IFFT pipeline and
the output crossing) were synthesized alone at LOG2N = 12 and placed out of
context, the core clock at 120 MHz and out_clk at 100 MHz, a third above 90
and 75 MHz. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used. The twiddle and
phase tables came from `tools/gen_twiddle.py` and `tools/gen_phase_table.py`.

    make -C tb/unit/core_smoke ooc
      yosys: read_verilog -defer ...; chparam -set LOG2N 12 ...; synth_ecp5 -nowidelut
      nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static
          --pre-pack clocks_core_pass12.py (or clocks_core_pass3.py) --seed N
      python3 tb/unit/core_smoke/ooc_summary.py build/core/ooc 1 2 3 4

## Runs

The first complete engines missed 120 MHz in both units. In core_pass12 the
scrubber of the exponent sets compared its word with a port address that was
a multiplexer of the voted pass state, so a voter, the set owners, the
address multiplexer and the scrub state sat in one cycle (12.0 ns). The set
owners and the reader addresses were registered. In core_pass3 the advance
waited on the adder of the line counter, which now only feeds registers.

Synthesis had merged the seven copies of the advance into one register,
which then drove every block of core_pass12 from 3 ns away. The copies were
made voted registers in kept hierarchy (run 3), and the voted pass bit that
gated the phase units' inputs went into a register stage. The registered
ends of the input and output counters still had an adder in front of them,
and the aligner and the pass 3 output stage formed d − 1 and a mask by
subtraction in the sample path. The flags now compare the counters beside
the increment (run 4), the output shift controls of S are formed once per
block, and the aligner takes a >>> d and its half bit from one shift of
{a, 0} with a thermometer mask for the sticky bits (run 5). Run 5 also
triplicated every single register after a voter whose upset could shift a
queue or publish a line at the wrong time.

After run 5 the worst paths began at the voters of the advance: a copy could
sit 3.5 ns from its voter, and the voter drives about 5,000 loads, so en
reached the far end of a block 5 to 6 ns into the cycle. The advance is now
decided two cycles ahead and registered beside the control before the copies
(run 6), so the nets to the copies start at registers and each copy sits at
its voter. SECDED events are registered beside their sources. The exponent
sets got their own copy of the advance and the take counter its increment
off the take path (run 7). The advance follows the present pass state rather
than the next one (run 8), which removes the pass end from the advance path
at the cost of one flush cycle.

| Run | Change                                                | pass12 seeds 1-4 (MHz)          | pass3 seeds 1-4 (MHz)           |
|-----|-------------------------------------------------------|---------------------------------|---------------------------------|
| 1   | first complete engines                                | stopped, stopped, 83.1, -       | 114.5, stalled, 103.1, -        |
| 2   | set owners and reader addresses registered            | 110.1, 119.5, 101.7, -          | stalled, 101.3, stalled, -      |
| 3   | voted advance copies, routed pass stage               | 107.0, 110.8, 114.6, -          | 109.4, 110.6, 110.0, -          |
| 4   | shift controls of S per block (pass3 only)            | -                               | 115.8, 131.2, stalled, -        |
| 5   | ready and store select registered, aligner mask, TMR  | 106.7, 105.6, 91.3, -           | 125.2, 123.9, 128.7, -          |
| 6   | advance decided two cycles ahead                      | 114.0, 106.0, 95.1, -           | stalled, 131.7, 127.1, -        |
| 7   | own advance copy for the sets, take counter           | 121.9, 102.9, 114.0, 118.3      | stopped, 121.4, 130.3, 131.9    |
| 8   | advance from the present state                        | not run                         | not run                         |

"stalled" is a run whose static placer stopped making progress with block
RAMs stacked on one site (20 % RAM overlap for more than 40 minutes), which
was stopped by hand or by the time-out of 5,400 s. "stopped" runs were ended
to start the next change.

## Remaining paths of core_pass12

Once the advance was fixed, the failing seeds of runs 6 to 8 ended inside
other units, each on logic that takes the advance or a stream input in the
same cycle. Their own out-of-context runs drive these inputs from ports,
which nextpnr does not time, so they did not show there.

- phase_unit_2d, take table: en (3.0 to 3.2 ns of fan-out to about 3,800
  loads) or in_valid and in_sol from the range FFT, then the weight read
  request, the port a row, the compare with the scrub row and the scrub
  state, 8.8 to 9.7 ns.
- fft_unit, pair 1 twiddle table: the SECDED correction of a read word into
  the write-back address of the block RAM, 8.6 ns, the path that the
  transform's own record names as its slowest.
- fft_unit, pair 0 multiplier of the range FFT: the sum of a complex product
  into the saturation clamp, 8.3 ns.

A variant of run 6 with the advance of phase_unit_2d taken from a port (not
committed) reached 119.7, 106.7 and 94.5 MHz. Its worst paths were the
exponent sets' scrub on en (fixed in run 7), the range FFT's valid into the
take table of phase_unit_2d, and the read-side take into the taken-lines
counter of the reader (fixed in run 7).

Run 8 was synthesized into the whole engine but not placed alone, so its
figures come from the place and route of the whole device.

Not checked here: hold time, the ports of the units (rd_*, wr_*, the source
port and the control port are unconstrained out of context), and the
placement of the voted copies of the advance, which the floorplan of the
engine will have to keep beside their blocks.

## Seed table and range markers registered

core_pass12 was placed and routed alone at 120 MHz with the command of the
`ooc` target, seeds 1 to 3, on a3aee66 and after each step of the change
that registers the weight stream at the seed table's entry, picks its port
commands by the weight issue last and registers the range FFT's markers
(merged into main at f633bfe). The routed figures, in MHz, are given below.

| RTL                                  | s1    | s2    | s3    |
|--------------------------------------|-------|-------|-------|
| a3aee66                              | 115.5 | 113.5 | 102.2 |
| weight stream registered (6772c71)   | 102.0 | 121.9 | 101.0 |
| range markers registered (ccd15de)   | 113.5 | 124.7 | 108.9 |
| port a tags triplicated (5bd377e)    | 122.6 | 111.7 | 127.9 |

On a3aee66 the worst paths of seeds 1 and 3 ran from the range reorder's
first flag through the phase unit's start, the table's sample compare and
the scrub state into a copy of port B's command (8.65 and 9.79 ns, 79 % and
81 % route). That path is gone from every seed. Seed 2 of the final RTL
misses on the pass advance decision (8.95 ns, 7.11 ns route, 2.6 ns of it
on the last net to the en_soon copy). Taking the queue level last in the
reader gave 120.1, 109.7 and 109.2 MHz and was reverted. The spread between
seeds (102 to 128 MHz) makes three seeds weak evidence, and
`tools/timing_paths.py` does not read these out-of-context netlists, so
only the worst path of each seed was read.

Pass 3 with a reset stage per control copy (4562be7) was placed with
`--placer heap`, because the static placer stalled at 20 % block RAM
overlap before and after the change. Its clk reached 128.2, 120.4 and 109.7
MHz (124.2, 128.1 and 128.6 before); neither worst path after the change is
a reset release. Seed 3 runs from u_control through the reader to en_soon
(9.12 ns, 7.28 ns route).

## Advance from the queue count, copies with logic of their own

The routed runs 24 (29fa577) and 25 (24fc4a4, the RTL of main at 12a2e5f)
of the whole engine missed the 90 MHz core clock on paths of the passes.
The worst, on run 24 seed 2 (−3.85 ns), ran from a copy of the reader's
queue enable through the pop, the take of the pass read buffer and the
queue level into the advance decision. One LUT formed that decision and fed
the twelve en_soon copies of the transforms as loose flip-flops, the last
hop being 4.30 ns long.

    pass12.u_reader.u_en_queue.u_copy_a:q 0.88> en_queue_LUT4_Z 2.58> pop_LUT4_Z_D_LUT4_Z 0.47>
      pop_LUT4_Z 2.84> count_next.. 0.64> movers.pass.read_buffer:take_LUT4.. 0.33>
      pass12.u_reader:count_next.. 0.47> pass12:store_in_v..LUT4 0.62>
      pass12.u_en_soon:d_LUT4_Z 4.30> pass12.u_en_soon_azimuth.u_copy_c:q

Run 24 seed 3 had the same tail from the read buffer's head pointer and its
LUT RAM (−3.67 ns). The decision now compares the registered queue count
with the pops of this cycle and the next, and a take is counted only once
it is in the count. Every copy of en_soon forms the decision in logic of its
own (core_advance, kept hierarchy), so the nets to the transforms start at
voted registers. At the full read rate the queue settles at three samples,
so the pass rate is unchanged. In the smoke test at N = 64 the passes took
between 2 cycles fewer and 8 cycles more than before (pass 2 of the double
case, 6,293 to 6,301 cycles), and every case stayed bit-exact.

The other groups were fixed as follows.

- Exponent sets, run 24 seed 3 (−1.81 ns). The voted pass bit, placed at
  the store, reached the sets' port enables 3.34 ns away. The sets' pass
  enable is now one triplicated register (sets_enable), loaded with en_soon
  and the next pass bit, which holds exactly the former en_sets & pass_two.
- Scrub of the sets, run 25 seed 4 (24 endpoints, −0.63 ns, 10 levels). The
  port a owners chose the address before it was compared with the scrub
  word. Each address is now compared on its own and the owner picks the
  result. The scrub's corrected and uncorrectable events (−0.25 ns from
  scrub_read) are registered beside the decoders.
- Drain exponent reads, run 25 seed 4 (−0.14 ns). The enable came from the
  vote of pass 3's queue enable, 4.82 ns away. core_pass3 now has an enable
  register of its own for the look-up (en_exponent).
- Pass 3 results, run 24 seed 4 (11 endpoints, −1.81 ns) and run 25 seed 4
  (−0.05 ns). The flagged-line event drove the carry chain of
  done_parity_lines 5.31 ns away. Clamped samples and flagged lines are now
  registered and counted one cycle later, which written, two cycles after
  the last record, still sees.
- Reader, found in the out-of-context runs below. The popped counter added
  the pop into its carry chain, and the pop came from the vote that also
  enables the sample stages. The increment is formed from the register and
  the pop only selects it, and the queue control pops on an enable register
  of its own (en_pop).

Both engines were placed and routed alone at 120 MHz with the commands of
the `ooc` target, core_pass12 with the static placer and core_pass3 with
the heap placer. The static placer stalled on core_pass3 seed 1 at 20 %
block RAM overlap before and after the change (stopped after 27 minutes),
so the target now uses the heap placer for that engine. The routed clk, in
MHz, is given below.

| RTL                                                      | pass12 s1 | pass12 s2 | pass3 s1 | pass3 s2 |
|----------------------------------------------------------|-----------|-----------|----------|----------|
| 12a2e5f                                                  | 120.7     | 118.5     | 129.8    | 134.0    |
| advance, sets, scrub, pass 3 counts (step, uncommitted)  | 123.4     | 113.4     | 120.8    | not run  |
| popped counter increment off the pop (step, uncommitted) | 120.8     | 126.4     | 135.1    | 131.5    |
| own pop enable in the reader (step, uncommitted)         | 109.4     | 121.5     | 131.8    | 125.9    |
| stage valid bit from feeding (0dfe355)                   | 128.9     | 123.4     | 129.7    | 136.3    |

On 12a2e5f the worst paths of core_pass12 lay in the expander of
phase_unit_2d (8.28 and 8.44 ns). Pass 3 seed 1 missed on the advance
(7.71 ns, 80 % route, u_control through dr_take into the en_soon copies),
and seed 2 had the flagged-line count at rank 4 (7.43 ns). After the change
no path of the advance or the pass 3 results misses 120 MHz in any run. The
third step's seed 1 failed on the saturation clamps of the range and inverse
FFT multipliers (9.14 ns, fft_twiddle_mult), with the reader's aligner
(−0.18 ns at 120 MHz, a 4.25 ns hop from shift_distance) and the scrub state
(−0.08 ns, 8 levels) further down. The last step takes the reader's stage
valid bit from feeding instead of the pop. Both hold the same value, and
the change was made because the voter check (`make postvoter`) found the
new en_pop vote merged into that register's input. On 0dfe355 both engines
meet 120 MHz on both seeds. The worst paths are the multiplier clamps of
phase_unit_rd (7.76 ns, seed 1) and of the inverse FFT (8.11 ns, seed 2) in
core_pass12, and of the transform in core_pass3 (7.71 and 7.34 ns). No
path of the advance or the pass 3 results is among the 30 worst of any
seed. The scrub state of the sets is second on core_pass12 seed 1 (7.64 ns,
from a u_scrub copy through the port a compare back into u_scrub).
The spread between seeds of one netlist (109 to 129 MHz over the steps) is
as wide as in the runs above, so these figures do not rank the steps.

Paths beyond the worst one were read with `tools/timing_paths.py` on the
routed out-of-context netlists, with a local change that takes an unrouted
clock net as arriving at zero (the tool stops on it otherwise). The change
is not in the repository. The core_pass12 runs of 12a2e5f and of the first
step did not write their routed netlist, so only their worst path, from the
nextpnr log, was read.

Run 25 seed 3 also missed on one net, from en_soon_range.u_copy_c to the
range FFT's u_en_store (11.24 ns for a single hop). That is placement of the
copy against its loads in the transform, and the change here does not
address it.

Not run here: the routed whole engine, so the 90 MHz figures of runs 24
and 25 are not repeated, and hold.
