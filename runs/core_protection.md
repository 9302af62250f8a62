<!-- -------------------------------------------------------------------------
     core_protection.md : core timing fixes and registers after voters
     ------------------------------------------------------------------------- -->

# Core timing fixes and registers after voters

## Changes

Routed run A (main at 8d174c7, four seeds) left the core clock at 88.8 MHz
on its best seed against 90 MHz. Three of its failing groups lie in the
core units and are changed here.

- The twiddle write-back is registered (repair, word and address) and
  reaches the block RAM a cycle after the check, so secded_decode no longer
  drives the address pins (seed 3, −0.91 ns).
- The scrubber of the φ2 phase table compares reader a's next address with
  the scrub address a cycle ahead, in a triplicated register, so the
  compare is off the path from the voted scrub state to its next state
  (seed 2, −0.89 ns).
- core_pass3 takes rst through a local rst_fanout stage, and every register
  of the unit uses that copy (seed 3, −0.53 ns). The unit leaves reset one
  cycle after the other units of the core.

The registers that the post-voter check listed as open in the core units
are triplicated: the position seen by each stage pair, the reorder output
valid, the pass 3 output valid bits, the expander operation fields and its
state write command, the port b command of the seed table with its read
tags, and the sample markers of the phase rotators.

## Results

All figures are from main at c80539e with these changes. The post-voter
check was run on the synthesized engine (`make postvoter`). The figure
before is from a netlist synthesized earlier in the same build folder with
the table as committed, and its tree was not recorded.

| Check                         | Before              | After               |
|-------------------------------|---------------------|---------------------|
| Post-voter, waived registers  | 257                 | 255                 |
| Post-voter, open registers    | 311                 | 349                 |
| Post-voter, failing registers | 0                   | 0                   |
| Open registers of core units  | 63                  | 102                 |

The open count rises because the stage pairs now read a voted position,
so the block position register of each pair (fft_stage ahead, 25 bits per
transform) is the first single register after a voter. It was as single
before, behind the single position register. One more register of a line
flag point is named after its voted output by synthesis and is kept open
until it is traced. The synthesized engine holds 41,384 LUT4 and 44,799
flip-flops.

The 17 top-level cases, the transform unit tests (13), the model unit tests
(100), the reset unit test and lint pass on the final tree, all bit-exact.
The upset campaigns of the touched units passed, as listed below.

| Campaign        | Upsets | Result                                          |
|-----------------|--------|-------------------------------------------------|
| fft_tmr         | 219    | all masked within 5 cycles                      |
| core_pass12_tmr | 2,139  | all masked, 96 held by an idle enable           |
| core_pass3_tmr  | 678    | all masked, 12 held by an idle enable           |
| twiddle_secded  | 116    | 72 single and 44 double errors as required      |
| sine_tmr        | 48     | all masked within 1 cycle                       |
| sine_secded     | 112    | as required                                     |
| seed_tmr        | 207    | all masked within 1 cycle                       |
| seed_secded     | 326    | as required                                     |
| expander_tmr    | 522    | all masked within 1 cycle                       |
| expander_secded | 258    | as required                                     |

tools/fault_inject.py cannot elaborate a unit that holds MULT18X18D, because
it gives neither Yosys nor Verilator the sim/ecp5 folder, and the sim/ecp5
model does not elaborate in Yosys. The four campaigns of fft_unit,
core_pass12 and core_pass3 were therefore run with a copy of the tool that
reads a black box of the block in Yosys and sim/ecp5 in Verilator. As
committed, the tool fails these campaigns.

## Not done

No routed run was made, so the slack of the three changed paths is not
measured. The φ2 weight register in front of its multiplier (seed 2,
−0.34 ns) and the φ2 start path (seed 4, 0.24 ns) are unchanged. The
arithmetic registers of the phase expander (sums, seed words, weight) are
still unprotected for about 60 of every N cycles.
