<!-- -------------------------------------------------------------------------
     movers_ooc.md : write buffer and movers out-of-context timing record
     ------------------------------------------------------------------------- -->

# Memory movers and write buffer, out-of-context timing

Tools: Yosys 0.69+post (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 with
`--85k --package CABGA554 --speed 8 --out-of-context --placer static`, the
sdram clock `clk` at 166 MHz and the core clock `core_clk` at 120 MHz.
Commands: `make ooc-write_buffer` (mem_write_buffer alone at LOG2N = 12) and
`make ooc-movers` (mem_movers with the core to sdram queue as the engine
builds it, flow/movers_ooc.v), seeds 1 to 3 side by side. The failing
endpoints and the queue paths were read with `tools/timing_paths.py` on each
routed seed at 6.024 and 8.333 ns. Before is the RTL of 63b4477, after that
of bb0e65e.

## Cause

Run 27 (*Routed runs of the eleventh timing round*) missed the sdram clock
by 1.80 ns on the write buffer's address copies and by 1.79 ns on the core
to sdram queue's head into the movers. Both paths put logic in front of a
long route.

The eighteen address copies, one per write buffer RAM, all loaded one
shared next pointer (`fetched_next`), so the hold vote, the fetch, a
12-bit carry and the hold multiplexer ran before the route to each copy.
The write buffer alone shows the same path on every seed, seed 3 below:

    hold_copy[0].sdram_register -> voted -> fetch -> fetched_next carry -> fetched_next_LUT4_Z_3
      1.49 ns -> storage[3].fetch_address_1.q .M     6.55 ns against 6.02 ns

The movers decoded the queue's head from the vote of its three flag
registers. The vote sat beside the queue, and one `accepted` and one
`message_kind` register served all three copies of ingest and drain, so
the path ran register, vote, long route, two LUTs of decode.

## Fix

Each address copy now loads the registered successor of the fetch pointer
(`fetched_after`, formed for both outcomes of the fetch and selected by
it) through its flip-flops' clock enable on every fetch, and clears through
their set/reset from the third vote of the hold. The long routes end at
the flip-flops with no logic after them. A local counter per copy was not
used, because an upset would then misread every word until the next reset
of the crossing. An upset copy now misreads at most one word, since the
next fetch reloads it.

ctl_msg_fifo shows each head copy's valid and parity error flags unvoted,
with a word register per copy (`head_valid`, `head_parity_error`,
`head_data`). Copy k of ingest, pass and drain registers copy k, and the
ingest copies decode the type as they do so. The head's vote drives only
the take and the error count.

## Result

The sdram clock in MHz (nextpnr) and the failing endpoints at 166 MHz are
listed below.

| Unit, RTL              | clk s1 | s2    | s3    | core_clk s1 | s2    | s3    | failing s1/s2/s3 |
|------------------------|--------|-------|-------|-------------|-------|-------|------------------|
| write buffer, before   | 171.9  | 159.7 | 152.6 | 171.7       | 176.1 | 153.9 | 0/15/77          |
| write buffer, after    | 175.1  | 174.1 | 181.7 | 159.8       | 169.7 | 173.9 | 0/0/0            |
| movers, before         | 155.9  | 152.8 | 157.5 | 166.0       | 157.8 | 166.2 | 14/15/4          |
| movers, after          | 144.9  | 157.4 | 163.2 | 165.8       | 158.2 | 162.5 | 8/13/4           |

Before, the failing endpoints of the movers were 9, 10 and 4 inside the
ingest copies and 5, 5 and 0 at the write buffer's address copies. After,
they are all inside the ingest copies except one on seed 3, from a read
pointer copy of the queue to another through its vote and fetch (6.13 ns,
1.03 ns to spare before). The worst path from the queue's head into the
movers had 0.62, 1.56 and 0.88 ns to spare with four LUTs before, and
2.24, 1.45 and 1.30 ns with one to three LUTs after:

    core_to_sdram.head_copy[1].register.q -> movers.ingest.copy[1].message_kind .DI   4.73 ns, 3 levels

Seed 1 after shows the ingest copies' slot rules at their worst:

    movers.ingest.copy[0].control.rules.look_last -> action (1.70 and 1.50 ns routes)
      -> copy[0].control.release_line .DI     6.90 ns

The change costs 174 LUT4 and 177 flip-flops in the movers (9,084 to 9,258
LUT4, 5,357 to 5,534 flip-flops) and 36 LUT4 and 12 flip-flops in the
write buffer.

## Checks

All passed on bb0e65e: `make lint`, `make -C tb/top all` (17 of 17 cases
bit-exact), `make -C tb/unit/mem_smoke all` (lint, smoke, presence, both
planted faults caught, single register upsets masked, two copies caught),
`make unit-link` (with the mover repeats), `make unit-ctl`,
`tools/tests/run.py` (149 tests), `make synth postvoter tmr units`,
`make mutants-netlist` (rows 11 and 13 caught, row 10 listed as
equivalent) and `make fault-engine-short` (561 of 13,464 copy bits flipped
and masked, none left apart at the end, both SECDED doubles flagged). The
unit upset campaigns of the movers (`tools/fault_inject.py --only`) masked
and removed every upset: mem_ingest 1,833 bits within 4 cycles, mem_pass
186 within 2, mem_drain 177 within 1. The ingest and drain campaigns now
include the message registers of each copy.

    postvoter_check: pass, 279 waived, 342 open, 0 failing registers (87, 49 and 0 groups)

Before the change the check gave 277 waived and 344 open. The differences
are synthesis names that moved between rows in the transforms, the staging
and the presence map, and one more ingest half word under its waived row.
No register of the queue's head, of the movers' message registers or of the
address copies is listed. Synthesis
gives 60,477 LUT equivalents, 171 more than in run 27.

## Not met or not checked

- The movers miss 166 MHz on all three seeds, before and after, on the
  ingest copies' slot rules (mem_ingest_next), which this change does not
  touch. Seed 1 is 11 MHz slower than before on those paths.
- The first run of `make ooc-movers` on an earlier form of the change
  (`fetched_after` added to with the fetch in its carry) reached 148.9 and
  156.5 MHz on seeds 1 and 2, with that carry 0.26 ns short on seed 1,
  which led to the selected form. Its seed 3 stalled in the static placer
  at 20 % block RAM overlap and was stopped after 12 minutes. The target
  now stops such a seed after `OOC_TIMEOUT` and fails.
- The whole device was not placed and routed, so the effect on the paths
  of run 27 is inferred from these runs only.
- The full engine upset campaign, the other unit campaigns, coverage, the
  four-state run, the netlist smoke test and `make pack` were not run on
  this tree.

## Queue pointers stepped from the binary successor

### Cause

Routed run 29 (*Routed runs of the ingest and crossing mends*) missed the
sdram clock by 1.88 ns on seed 4 on a path of the core to sdram queue,
from the read side's reset vote through the next read pointer into a gray
pointer copy, seven levels. Each gray pointer copy of cdc_fifo stepped its
word from its own gray vote (decode, increment, encode) behind the hold and
clear multiplexers, and synthesis merged that step with the accept. The
movers with the queue show the same path out of context on 4468d72:

    core_to_sdram.queue.read_gray_pointer.value -> voted -> read_enable (2 LUTs)
      -> read_gray_next (3 LUTs) -> read_gray_pointer.value .DI   6.30 ns, 7 levels (seed 3)

### Fix

Each gray pointer copy now loads the gray code of the binary successor
that its copy of the pointer forms. Both outcomes of the accept, the
stepped pointer and the kept pointer with their gray codes, are formed from
the votes alone, and the accept picks between them in a multiplexer of its
own hierarchy (cdc_fifo_choice), one LUT before each pointer bit. The first
form of the change (f9873ac) formed the gray code from the binary next value
without that boundary. Synthesis then ran the accept through the carry and
the encode, and the queue paths kept seven levels (6.39 and 6.34 ns on
seeds 2 and 3).

The binary pointer copies no longer take the reset. The hold, which the
reset raises at once, clears them at the next edge. A reset asserted just
before an edge could otherwise clear a binary copy while the hold had not yet
reached the gray multiplexer, and the gray copy would load the code of a
half-cleared pointer. Now the accept and the hold can only choose between
the old gray word and its step at that edge.

### Result

Commands: `make ooc-movers` and `make ooc-write_buffer` with the nextpnr
command of the target run by hand, two seeds at a time, on 4468d72 (before)
and bfa2f4c (after). Seeds 4 and 5 of the movers were added because seeds
stalled in the static placer at 20 % block RAM overlap, as in the run
above. Paths were read with `tools/timing_paths.py` at 6.024 and 8.333 ns.
The routed figures of the movers in MHz and their failing sdram clock
endpoints are listed below. A stalled seed was stopped after 9 to 10
minutes, or by the 1,800 s time-out.

| Seed | clk before | core_clk before | Failing before | clk after | core_clk after | Failing after |
|------|------------|-----------------|----------------|-----------|----------------|---------------|
| 1    | 154.1      | 151.2           | 7              | 150.3     | 156.8          | 21            |
| 2    | stalled (time-out) |         |                | 157.6     | 163.0          | 16            |
| 3    | 157.6      | 155.9           | 8              | stalled   |                |               |
| 4    | 155.1      | 151.0           | 24             | 154.2     | 150.6          | 6             |
| 5    | stalled    |                 |                | stalled   |                |               |

The worst path into the queue's pointer copies on each routed seed is
listed below, with its logic levels.

| Seed | clk before        | clk after          | core_clk before | core_clk after |
|------|-------------------|--------------------|-----------------|----------------|
| 1    | 5.81 ns, 7 (+0.22) | 4.90 ns, 5 (+1.12) | 6.62 ns, 8     | 4.96 ns, 5     |
| 2    |                   | 4.86 ns, 5 (+1.16) |                 | 5.20 ns, 5     |
| 3    | 6.30 ns, 7 (-0.27) |                   | 6.41 ns, 8      |                |
| 4    | 6.15 ns, 6 (-0.13) | 4.85 ns, 4 (+1.17) | 6.62 ns, 8     | 4.95 ns, 5     |

The write buffer met both clocks on seeds 1 to 3 before (clk 179.8, 188.2,
175.2 MHz) and after (185.8, 187.5, 174.3 MHz). Its RTL is not changed,
and the spread between the two trees comes from cell names that moved in
synthesis.

The worst queue path on the sdram clock now has 1.12 to 1.17 ns to spare
where it had +0.22, -0.27 and -0.13 ns, and the run 29 shape is gone:

    core_to_sdram.queue.read_reset.copy[0].register.q -> voted -> read_gray_kept (3 LUTs)
      -> copy[2].read_choice -> copy[2].read_gray_pointer.value .DI   4.90 ns, 5 levels (seed 1)

No failing endpoint lies in the queue after the change (one each on seeds
3 and 4 before). All lie in the ingest copies' slot rules (mem_ingest_next),
except one in the pass mover on seed 1. The worst is

    movers.ingest.copy[0].control.state -> movers.ingest.copy[1].control.state .DI   6.65 ns, 6 levels (seed 1)

so the movers still miss 166 MHz on every routed seed, by 0.32 to 0.63 ns.
The movers grew from 8,007 to 8,074 LUT4, with 573 CCU2C and
5,715 flip-flops both before and after.

### Checks

All passed on bfa2f4c: `make -C tb/unit/link_smoke sim fault` (cdc_fifo_tb
now resets each side alone in traffic and watches every gray pointer
copy), `make unit-ctl` (the upset run of the message queue: 3,000 single
upsets, 25,183 words, 0 wrong), `make lint`, `make -C tb/top all` (23 of 23
cases exact), `make synth postvoter tmr units`, `make mutants-netlist`
(rows 11 and 15 caught, rows 10, 13 and 14 listed as equivalent),
`make unit-link`, `make powerup` and `make fourstate` (normal and
reset_link_in, no unknown pin, bit-exact).

    postvoter_check: pass, 279 waived, 342 open, 0 failing registers (84, 50 and 0 groups)

Synthesis of the engine gives 61,126 LUT equivalents against 60,886 on the
tree of run 29. The 240 added are the accept multiplexers and both outcomes
of each pointer in the four message queues (67 LUT4 in the movers with the
core to sdram queue) and the staging's separate count steps (21 LUT4 in
lin_link).

### Not run

- The whole device was not placed, so the effect on run 29's sdram and
  link_in paths is inferred from these runs.
- Seeds 2 and 5 before and seeds 3 and 5 after give no figure. The stall
  moves with the netlist, so no seed was routed on both trees except 1 and 4.
- The ingest copies' paths were not changed.

## Ingest line records

### Cause

Ingest judged the lines held in the input staging under one record of
earlier settings and kept the closed, last and waiting blocks by block
number only. The mend gives each of the four staging positions a record of
the accept and the expected take, and keeps each kept block's take beside
its number (*Memory Movers*, section 2.2). Out of context on the first form
of the mend (7efa3ee) the ingest copies grew by about 400 LUT4 each, and
the new take comparisons and the closed slot's record were on the worst
paths:

    ingest.copy[0].control.state -> outputs -> held_take_d carry (16 * slot_q) -> held_d
      -> ingest.copy[0].control.state .DI   6.61 ns, 5 levels (second form, seed 1)
    ingest.copy[1] view -> look_third_pair (record and slot take, 4 LUTs)   6.70 ns, 7 levels

The out-of-context wrapper (flow/movers_ooc.v) did not drive the staging's
lines_held and third_skipped ports until 95d1da7. Yosys took them as
undriven, so the earlier settings record was never timed out of context,
and the median of 152.0 MHz on 32ad331 in *Routed runs of the ingest and
crossing mends* was measured without it. The before figures below are of 4468d72 with
the ports driven.

### Fix

- The closed slot's block and take are written through one enable per
  slot, so no offset 16 · slot_q is formed by a carry chain.
- The takes of the closed, last and waiting blocks are compared with the
  head's record a step ahead and registered. Only a valid head is placed,
  opened or refused, and its take equals its record's, so the step-one
  comparisons keep the width they had.
- The partner check reads one registered bit for the third line's record
  and the slot's take.

### Result

`make ooc-movers`, seeds 1 to 3 side by side, at 166 MHz (clk) and
120 MHz (core_clk). The sdram clock in MHz is listed below.

| RTL                              | s1      | s2      | s3    | LUT4   |
|----------------------------------|---------|---------|-------|--------|
| 4468d72, ports driven            | 159.4   | 158.1   | 151.8 | 9,563  |
| 7efa3ee, first form              | 149.7   | stopped | 156.8 | 10,771 |
| 2dd9d44, partner bit             | 149.3   | 151.0   | 158.4 |        |
| 7f5e90c, takes a step ahead      | stalled | 160.3   | 156.1 | 10,575 |

Seed 2 of the first form was stopped when the second was ready, and seed 1
of the last stalled in the static placer until the 1,800 s time-out. On
the two routed seeds of 7f5e90c, 4 endpoints fail on each, against 16 to 22
on 4468d72. They are the phase logic of the ingest copies on seed 2
(-0.22 ns) and their message word, formed from the greeting flag, on seed 3
(-0.38 ns), one queue pointer on each seed, and the comparisons of a line
with its record, of the second line on seed 2 (-0.03 ns) and of the slot's
take with the third line's record on seed 3 (-0.30 ns, 6 levels):

    ingest.copy[1].control.state (take_q) -> voted -> take against judge_take, third_skipped
      -> ingest.copy[0].control.rules.look_slot_judge .DI   6.33 ns (seed 3)

No kept take and no update of a line record is among them. The movers still miss
166 MHz, by 0.2 to 0.6 ns, on both trees. The queue change of the section
above and this one were not run together out of context.

## Verdict pick and copy registers of ingest

The movers with the queue were run once more on 817fa77, where ingest
registers the staging hold three times, the head block twice and the
release twice, and picks the verdict of the line at position 2 with the
present view (*Routed runs of the partner verdict and copy registers*).

| RTL                              | s1      | s2      | s3      | LUT4   |
|----------------------------------|---------|---------|---------|--------|
| 7f5e90c, takes a step ahead      | stalled | 160.3   | 156.1   | 10,575 |
| 817fa77, copy registers          | stalled | 154.3   | stalled |        |

Seeds 1 and 3 stalled in the static placer until the 1,800 s time-out.
On seed 2 the 11 failing endpoints (-0.46 ns worst, 6 levels each) all lie
inside the ingest copies: the action through the settle into the release
registers, the phase and message-word rules, and the partner comparison
from a view register. The core clock reaches 155.5 MHz against 120. The
tree of c2586db, which registers the picked verdict apart, was started
out of context and stopped during placement, to leave the machine to the
routing of run 33.

    ingest.copy[0].control.rules.action -> look_execute -> settle_d (3 LUTs)
      -> look_execute -> release_next -> release_line .M   6.48 ns (seed 2)
