<!-- -------------------------------------------------------------------------
     netlist_backdoor.md : back-door table load on the registered head
     ------------------------------------------------------------------------- -->

# Netlist smoke test: back-door load into the sequencer copies

## Cause

Since 6ca747e every sequencer copy registers the head of the ctrl to core
crossing before it decodes it. The copies' valid input is then the voted
valid flag of the crossing, a LUT output, and the back-door load, which
forced the head of the crossing, stopped before the compile on the
netlist of 34dffe1.

    FAIL engine_n64_normal  ctrl_in_valid bit ... is not driven by a flip-flop

## Fix

Commit 5848076 forces each message into the head registers inside the
three copies, the same value in each, and its data into the data register
of the crossing, which the table staging reads directly. The registers are
found from the loads of the copies' head inputs by the rule of *Chirp-Scaling
Engine: Netlist Simulation*, section 7.1. On the netlist of 34dffe1 it finds
23 flip-flops in each copy and 32 in the crossing. Commit d02f940 lets the
planted fault find a multiplier written with parameters. Its search had
found none since the multipliers were registered, so the planted run had
stopped at once.

    FAIL engine_n64_normal_planted  3 s  no multiplier under \pass12.u_azimuth. to plant a fault in

## Runs

Both runs used the netlist of 34dffe1, synthesized once, with four compile
jobs on the shared 15-core machine under a load of 8 to 20.

    ok   engine_n64_normal      787 s  LUT4 18702, TRELLIS_FF 20581, DP16KD 53, MULT18X18D 48; verilator, synthesis 198 s (0 when reused), compile 378 s, netlist run 207 s, table backdoor
    normal                     FAIL  block 0: 8349 words differ in 64 lines, first line 0 word 4 (exponent) 000C, expected 0009
    ok   engine_n64_normal_planted      531 s  [...] [planted: A0 and A17 of \pass12.u_azimuth.u_core.g_stage[0].u_stage.g_twiddle.u_mult.g_product[0].block swapped, caught]

| Check                         | Command                    | Tree    | Before                          | After                          | Wall clock |
|-------------------------------|----------------------------|---------|---------------------------------|--------------------------------|------------|
| Netlist smoke test, back door | `make netlist-engine`      | 5848076 | stops before the compile        | 128 frames exact, 1 passed     | 787 s      |
| Planted fault                 | `python3 tb/netlist/engine.py --plant` | d02f940 | stops, no plant site | caught, 8,349 words differ     | 531 s      |

The rule was seen to fail on four inputs made from the same netlist. The
first was run through the runner with the copy rule narrowed, the others
by calling the rule on an edited netlist text.

| Bad input                                      | Result                                                              |
|------------------------------------------------|---------------------------------------------------------------------|
| copy rule matching lanes 0 and 1               | three sequencer copies expected in the netlist, found lanes 0, 1 (1 s, 0 passed, 1 failed) |
| valid register of copy 0 written as a LUT4     | ctrl_in_valid of sequencer copy 0 is not registered by a flip-flop  |
| ctrl_in_data[5] of the copy read by an assign  | ctrl_in_data[5] is read outside the cells of sequencer copy 0       |
| crossing data bit 31 not driven by a flip-flop | ctrl_in_data bit \sequencer.ctrl_in_data[31] is not driven by a flip-flop |
| netlist as synthesized                         | accepted, 69 copy registers and 32 crossing data flip-flops         |

## Not run or not checked

- The normal run was not repeated on d02f940 or 708f886. Their changes
  are the plant search, one error text and the order in which the rule
  reads a copy's head inputs. The bad-input checks and the rule on the
  synthesized netlist were repeated on 708f886 with the same results, and
  a whole-vector read of ctrl_in_data by an assign was refused there too.
- The SPI load of the table was not run here.
- The edited netlists of the bad-input checks are not kept in the project.

## Run on the RTL of 7e0b6ac

The test was run again from a clean clone of 7c8e3f5, whose RTL is that of
7e0b6ac (runs/pnr_ninth.md), after the testbench's sdram release point had
been moved to a top-level reset stage that the netlist keeps. The first
attempt, on 2dc5dfc, stopped in the compile because its release point lay
inside the flattened movers.

    ok   engine_n64_normal      605 s  LUT4 19509, TRELLIS_FF 20595, DP16KD 53, MULT18X18D 48; verilator, synthesis 0 s (0 when reused), compile 387 s, netlist run 215 s, table backdoor

The planted fault was not run on this netlist.
