# phase_ooc.md : phase units alone, synthesis and placement at 120 MHz

The two phase units (phase_unit_rd and phase_unit_2d, LOG2N = 12) were
synthesized together under a wrapper that only wires the term ports of one
to the other, and placed out of context at 120 MHz, a third above the 90 MHz
core clock. Yosys 0.69 and nextpnr-ecp5 0.11.1 were used. The phase table
came from `tools/gen_phase_table.py --out build/phase/tables`.

    read_verilog -sv rtl/phase_*.v rtl/secded_encode.v rtl/secded_decode.v \
        rtl/fft_twiddle_mult.v rtl/fft_tmr.v rtl/fft_tmr_reg.v rtl/tmr_vote.v wrapper.v
    synth_ecp5 -nowidelut -top wrapper -json build/phase/ooc/phase_ooc.json
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json build/phase/ooc/phase_ooc.json --freq 120 --seed N

Each unit was also synthesized alone as the top module for its own figures.

The first complete units met 120 MHz on both seeds run, by under 2 %. The
slowest paths were the SECDED corrections of the 106-bit take table rows and
of the scrub words, each in one cycle behind the block RAM. The correction was
split over a register (phase_secded_pipe), which takes the syndrome first and
leaves only the bit select after it, and the scrub write-back word was
registered (run 2). The load encoder, the error flags and the set-up of an
expander job then got their own registers (run 3).

A review of upsets found that the expander's line counters and job sequencer
and the scrub and load sequencers were single registers whose upset could
corrupt a whole segment or write a valid code word to the wrong row. They were
triplicated and voted with feedback (run 4), which put a voter and the
routing from three copies in front of the port enables of the twelve take
table blocks and cost about 15 MHz. Both take table ports now take registered
commands, the weight stream uses four row buffers so that the extra cycle
cannot overrun a stalled sample, and the row to encode is chosen one cycle
ahead (run 5). The odd weight hold became redundant with four buffers and was
removed (run 6). The scrub word correction into the voted scrub state of the
phase tables was registered, and unused sequencer states now return to idle
(run 7).

The arithmetic part then changed rsh to round ties to even. A comparison of
the smoke test outputs with the phase command of the C++ model showed 1 to 6
samples per case that differed by one LSB, all of them weighted rotations
with a coefficient of ±65,536 and an odd weight. The weight rounding and the
azimuth weight g now round ties to even (run 8), and the rounding of g, whose
tie detection and adder fed the clamp in one cycle, got its own register
(run 9).

| Run | Change                                            | COMB  | FF    | EBR | MULT18 | Seed 1 | Seed 2 | Seed 3  | Seed 4  |
|-----|---------------------------------------------------|-------|-------|-----|--------|--------|--------|---------|---------|
| 1   | first complete units                              | 5,217 | 4,985 | 20  | 16     | 121.6  | 120.2  | not run | not run |
| 2   | row correction split, scrub word registered       | 5,152 | 5,440 | 20  | 16     | 129.4  | 134.7  | 132.5   | 140.8   |
| 3   | load encoder, error flags, job set-up registered  | 5,213 | 5,572 | 20  | 16     | 142.2  | 137.2  | 142.2   | 137.3   |
| 4   | voted control, asynchronous reset                 | 5,712 | 5,884 | 20  | 16     | 122.9  | 126.1  | 130.1   | 124.8   |
| 5   | registered port commands, four weight buffers     | 5,606 | 6,072 | 20  | 16     | 139.0  | 137.3  | 140.2   | 138.4   |
| 6   | odd weight hold removed                           | 5,609 | 6,055 | 20  | 16     | 135.5  | 134.4  | 132.5   | 134.8   |
| 7   | scrub correction registered                       | 5,632 | 6,061 | 20  | 16     | 145.7  | 144.9  | 138.9   | 137.7   |
| 8   | weight and g round ties to even                   | 5,667 | 6,125 | 20  | 16     | 129.4  | 143.0  | 134.9   | 136.1   |
| 9   | g rounded and clamped in two cycles               | 5,636 | 6,153 | 20  | 16     | 133.3  | 139.3  | 143.7   | 142.9   |

Fmax is in MHz. COMB and FF are the TRELLIS_COMB and TRELLIS_FF counts of
nextpnr, which count a LUT4 or half a carry cell as one COMB. Lines from the
run 9 reports:

    Info:               DP16KD:      20/    208     9%
    Info:           MULT18X18D:      16/    156    10%
    Info:           TRELLIS_FF:    6153/  83640     7%
    Info:         TRELLIS_COMB:    5636/  83640     6%
    Info:         TRELLIS_RAMW:      51/  10455     0%
    Info: Max frequency for clock 'clk': 133.33 MHz (PASS at 120.00 MHz)   (seed 1)
    Info: Max frequency for clock 'clk': 139.31 MHz (PASS at 120.00 MHz)   (seed 2)
    Info: Max frequency for clock 'clk': 143.68 MHz (PASS at 120.00 MHz)   (seed 3)
    Info: Max frequency for clock 'clk': 142.90 MHz (PASS at 120.00 MHz)   (seed 4)

The slowest path of seeds 1, 3 and 4 is the rounding and saturation of a
37-bit sum in the complex multiply (2.7 ns logic, 4.2 to 4.8 ns routing). Seed
2 ends in the feedback vote of the expander's control (1.8 ns logic, 5.3 ns
routing).

The units alone synthesized as follows (run 9 source, Yosys cell counts).

| Unit          | LUT4  | CCU2C | LUT RAM (DPR16X4) | FF    | EBR | MULT18 |
|---------------|-------|-------|-------------------|-------|-----|--------|
| phase_unit_rd | 989   | 350   | 0                 | 2,331 | 4   | 10     |
| phase_unit_2d | 2,817 | 310   | 51                | 3,822 | 16  | 6      |
| both          | 3,736 | 660   | 51                | 6,153 | 20  | 16     |

Not checked here: hold time, the ports of the units (out of context, en and
the inputs are unconstrained), the fan-out of en once the units sit in the
engine, and the placement of the triplicated copies in separate regions,
which the floorplan of the whole engine sets.

## Engine paths of the phase units

In the routed engine of runs/pnr_sixth.md (b92ee6a) three groups of failing
core paths touched phase_unit_2d. The path report of seeds 1, 2 and 4 was
made again with the period cut to 10 ns, so that paths within 10 % of the
90 MHz clock show too (`tools/timing_paths.py --period clk_core=10.0
--paths 400 --depth 3 --pairs 80`):

    seed 1  35  -1.61  pass12.u_phase_2d.u_en_table -> pass12.u_phase_2d.u_sine
    seed 1  30  -3.42  pass12.u_phase_2d.u_sine -> pass12.u_phase_2d.u_sine
    seed 2  70  -2.22  pass12.u_phase_2d.u_en_table -> pass12.u_phase_2d.u_table
    seed 4  28  -0.62  pass12.u_phase_2d.u_en_table -> pass12.u_phase_2d.u_table

The enable register of phase_unit_2d drove both the phase table and the take
table, and its vote sat beside the phase table, 4.6 ns of routing from the
take table. From there the weight decision selected the port a row, which was
compared with the scrub row before the scrub write-back was allowed, nine
levels in all (12.22 ns on seed 2). Each table now has its own enable
register, and the take table compares the sample row and the load row with
the scrub row beside the weight decision, so en only selects one of the two
results.

Inside the phase table the whole SECDED decoder of the 35-bit word sat
between the word register behind the block RAM and the data register, and on
seed 1 the placer stretched it to 13.42 ns (6.07 ns from the word register
alone). The syndrome and parity are now registered with the raw data bits,
and the bit select is applied in the unfold stage ahead of its adders, as
phase_secded_pipe does for the take table. The latency is unchanged. The
read error flags are taken from the registered syndrome in the cycle the
corrected data moves on, without the extra flag register, because the
planted double errors of the `sine_secded` campaign otherwise reached the
readers' outputs one cycle before their flag, which the campaign reported.

The scrub request reached the scrubbers of both tables through the scrub
walk's vote, 7.7 ns across the die on seed 4 (12.29 ns in all). The walk now
registers its request in each copy, and each phase unit registers the voted
request in its own triplicated register before its scrubbers.

The units were placed again together under the wrapper `flow/phase_ooc.v`
with the `flow/ooc_synth.tcl` and `flow/ooc_clocks.py` steps of the `ooc-%`
target, at 120 MHz:

    OOC_TOP=phase_ooc OOC_PARAMS="LOG2N 12 TABLE_DIR build/tables" yosys -c flow/ooc_synth.tcl
    OOC_CLOCKS="clk:120" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --placer static --seed N --json unit.json --pre-pack flow/ooc_clocks.py

The routed figures of both trees are listed below.

| Tree                              | COMB  | FF    | EBR | MULT18 | Seed 1 | Seed 2 | Seed 3 |
|-----------------------------------|-------|-------|-----|--------|--------|--------|--------|
| main dcbe771                      | 5,675 | 5,623 | 20  | 16     | 138.9  | 136.7  | 141.0  |
| main dcbe771 plus these changes   | 5,704 | 5,647 | 20  | 16     | 139.7  | 135.3  | 141.7  |

Fmax is in MHz. Out of context the units already met 120 MHz, and the
figure is set by the complex multiply's rounding (2.8 ns logic, 4.4 ns
routing) and by the expander's control vote, which the changes do not touch,
so it moved by no more than the spread between seeds. The worst path of
seed 1 of main dcbe771 ran from the enable register into the take table's
scrub control (1.84 ns logic, 5.37 ns routing), and no path of that kind is
the worst on any seed after the change. Seed 1 of both trees was placed
again with `--detailed-timing-report` and its paths listed against a 7 ns
period (`tools/timing_paths.py --period clk=7.0 --depth 2`). Before the
change 6 endpoints failed from u_2d.u_en_table into u_2d.u_table (worst
-0.20 ns), after it none did.

The split of the phase table correction moves work, it does not remove it.
Out of context the slowest correction stage of main dcbe771 was 5.83 ns (word
register to data register, 6 levels), and after the change the slowest is
6.35 ns (syndrome register through the bit select and the unfold adder to
near_5, 7 levels), 0.5 ns longer. In the engine the unfold stage never came
within 10 % of the clock on seeds 1, 2 and 4, while the stage behind the
block RAM failed on seeds 1 and 4, so the split is meant to balance the two
there. Lines from the reports:

    nextpnr1.log Max frequency for clock 'clk': 139.65 MHz (PASS at 120.00 MHz)
    nextpnr2.log Max frequency for clock 'clk': 135.30 MHz (PASS at 120.00 MHz)
    nextpnr3.log Max frequency for clock 'clk': 141.72 MHz (PASS at 120.00 MHz)

The phase cases of `make unit-model` (eight, bit-exact against the model, with
random stalls and scrub requests) and the `seed_tmr`, `sine_tmr`,
`seed_secded` and `sine_secded` fault campaigns passed on the changed tree.
Whether the groups above close in the engine is known only from the next
full-device run. The new enable and request registers are not in a fault
campaign of their own, because the campaigns take the tables alone.

## Engine paths of the tenth round

The routed runs of *Routed runs of the tenth timing round* (run 24 of
29fa577 and run 25 of 24fc4a4, RTL of main 12a2e5f) failed the core clock
inside phase_unit_2d and on its inputs in four groups:

    run 24 seed 2, -1.32 ns, 187 endpoints in the unit
    u_expander.g_op[6].u_fields.u_copy_c:q 0.90> u_fields:q_LUT4_Z_6 1.70> u_weight_7:d.. 0.89> .. 2.12> ..
      0.93> .. 3.01> .. 1.41> u_expander:term_value[0] (CE)
    run 24 seed 4, -1.47 ns, 29 endpoints in the unit
    u_expander.u_control.u_copy_b:q 0.66> u_expander:control_LUT4_Z_3 5.72> state.0:9$DPRAM 3.34> .. 1.63> raw_1
    run 25 seed 1, -0.75 ns, 9 endpoints, and seed 3, -0.85 ns
    u_en_table.u_copy_a:q 1.10> u_table:en_LUT4_Z 3.80> weight_issue_LUT4_Z 3.03> load_start.. 0.78> ..
      0.45> u_load_control:d_LUT4_Z_2 1.40> u_load_control.u_copy_b (M)
    run 24 seed 3, -1.00 ns, 45 endpoints from pass12.u_inverse (run 24 seed 4, 44 from pass12.u_range)
    pass12:inverse_valid_LUT4_Z 0.94> pass12.u_phase_rd.u_phi3:start_LUT4_Z 3.32> pass12:phi3_taken_LUT4_Z
      5.52> u_expander:line_next[2]_LUT4_Z_3 0.32> u_expander.u_control.u_copy_b (M)

| Group                                   | Cause                                                        | Change                                                                  |
|-----------------------------------------|--------------------------------------------------------------|-------------------------------------------------------------------------|
| term registers of the expander          | the field vote of stage 6 was decoded into the clock enables of 432 term registers | the ten term enables are decoded a stage earlier and triplicated, so one vote drives each group of 48 |
| state RAM of the expander               | the read address was the control vote, placed beside the control | the read address has a triplicated register of its own, loaded with the next term and slot |
| take table port decisions               | the weight issue was the AND of the voted en, which drives the weight stream's clock enables, and the voted request | the issue has a triplicated register loaded from en_ahead and the next request |
| line takes from the rotators            | the rotators' takes, formed from the transforms' strobes across the die, went into the line counters | the takes are registered (triplicated) in the expander, and a take in the cycle of start is dropped |

The registered takes move every expander job one cycle later. The terms
of a line are still written after its take, and the rotators read them at
their next line start, so the outputs are unchanged. late is judged on the
take before the register, as before. The other three changes are exact in
every cycle.

The units were placed out of context under `flow/phase_ooc.v` as above,
one seed at a time, with the tree of fcd5feb (the phase sources of d387c6f
are the same). Routed Fmax in MHz is listed below.

| Tree            | COMB  | FF    | EBR | MULT18 | Seed 1 | Seed 2 | Seed 3 |
|-----------------|-------|-------|-----|--------|--------|--------|--------|
| main 12a2e5f    | 6,138 | 6,082 | 20  | 16     | 141.2  | 139.7  | 141.7  |
| fcd5feb         | 6,153 | 6,142 | 20  | 16     | 140.2  | 142.7  | 145.3  |

Out of context the units already met 120 MHz, and the worst paths are the
complex multiply's rounding, the expander's control vote and the take
table's scrub control, as before. Lines from the reports of fcd5feb:

    nextpnr1.log Info: Max frequency for clock 'clk': 140.23 MHz (PASS at 120.00 MHz)
    nextpnr2.log Info: Max frequency for clock 'clk': 142.67 MHz (PASS at 120.00 MHz)
    nextpnr3.log Info: Max frequency for clock 'clk': 145.33 MHz (PASS at 120.00 MHz)

The phase smoke test (five cases, bit-exact against its transcription, with
the expander busy for at most 54, 62, 30, 64 and 54 cycles as on main), the
eight phase cases of `make unit-model` (bit-exact against the model, terms
equal), and the seed_tmr, seed_secded, expander_tmr and expander_secded
campaigns passed on fcd5feb. The campaigns flipped 237 bits of the take
table copies and 579 of the expander copies, all masked within one cycle.
The seed table's campaign testbench now announces en a cycle ahead, as the
pass engine does, because the issue register needs it.
The 17 top-level cases (`make tb-top`) passed bit-exact on fcd5feb and on
d387c6f, and the short engine upset campaign (`make fault-engine-short`,
run with two jobs) passed on d387c6f with 545 of 13,068 copy bits flipped,
all masked.

In the engine netlist at LOG2N = 12 the phase units take 5,871 LUT
equivalents and 6,297 flip-flops on d387c6f, against 5,877 and 6,237 on main
12a2e5f (`make synth units`).

Two paths were left alone. On run 24 seed 2, value_6 reached the weight
rounding over a 7.43 ns route (-1.31 ns), because value_6 also feeds the
432 term registers. A copy of value_6 would be merged with it by synthesis
unless it is kept in a hierarchy of its own. The rotators also take the
transforms' strobes into their recursion directly, and registering them
would change the stream alignment that core_pass12 sets.
