<!-- -------------------------------------------------------------------------
     links_ooc.md : link units out-of-context timing record
     ------------------------------------------------------------------------- -->

# Link units, out-of-context timing

Tools: Yosys 0.69+post (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 with
`--85k --package CABGA554 --speed 8 --out-of-context --placer static`.
Command: `make -C tb/unit/link_smoke ooc` (seeds 1 to 4 side by side, 900 s
time-out per run). Clocks a third above nominal: link_clk 133 MHz, sdram_clk
166 MHz (staging read side), link_out 100 MHz, ctrl 66 MHz. N = 4,096.

## Staging read side after the triplication

Tree: main a22c46b plus the changes below. Same tools and options, lin_link
only, seeds 1 to 4, with the nextpnr command of the `ooc` target run by hand
on the json of `make -C tb/unit/link_smoke synth`.

With the control triplicated, sdram_clk of lin_link fell from 178 to
151.2 MHz on seed 1. The worst path started at a copy of the read counts,
passed their vote, the release, the next head slot and the position 2
choice, and ended at the 4-to-1 header multiplexer in front of the view
registers, six LUT levels in 6.6 ns:

```
Info:   clk-to-q  0.40  0.40 Source staging.read_control.copy[2].bank.q_TRELLIS_FF_Q.Q
Info:    routing  0.97  1.37 Net staging.read_control.held[2][3] (71,44) -> (68,41)
...
Info:      setup  0.00  6.61 Source ready_block_TRELLIS_FF_Q_1.DI
Info: 1.48 ns logic, 5.14 ns routing
```

The fix took the release and the comparisons out of the multiplexer selects
in four steps.

1. The view registers pick between two slots that the registered head
   fixes, and the release steers only that last 2-to-1 step. Alone this
   gave 153.1, 149.3 and 137.2 MHz on seeds 1 to 3, because the position 2
   choice still chained the vote, the comparison lookup and the release.
2. The comparisons of the head and the next line are picked from quiet one
   cycle ahead (head_quiet), and a new line is counted one cycle later to
   match, so it now joins the view at the fourth sdram edge after the
   committed count shows it. This gave 164.2, 158.0 and 161.3 MHz on the
   same seeds.
3. The head for the header multiplexers comes from a triplicated register
   of its own (view_select). The shared head vote had been pulled towards
   the wide multiplexers and away from the control it also drives.
4. The 180 read-side header copies are loaded in every cycle without an
   enable, which removes the path from copy_now into their enables.

The last sample register of read_data now keeps the two byte parity bits
from the RAM, and read_parity_error is checked after it. This adds six
flip-flops and moves the parity check from before that register to after
it.

The table below gives the routed Fmax before and after. Before is main
a22c46b. Its seed 1 figure is the run given in Link Units, section 4, and
seeds 2 to 4 were placed for this record from a synthesis of that tree's
files. On seed 3 of that tree the worst path ended at the read_parity_error
register behind the byte parity check, 6.67 ns.

| Clock     | Target  | Seed | Before    | After     |
|-----------|---------|------|-----------|-----------|
| sdram_clk | 166 MHz | 1    | 151.2     | 174.3     |
| sdram_clk | 166 MHz | 2    | 146.3     | 168.4     |
| sdram_clk | 166 MHz | 3    | 150.0     | 169.6     |
| sdram_clk | 166 MHz | 4    | 152.3     | 173.1     |
| link_clk  | 133 MHz | 1    | 153.0     | 147.4     |
| link_clk  | 133 MHz | 2    | 144.1     | 150.0     |
| link_clk  | 133 MHz | 3    | 140.6     | 150.0     |
| link_clk  | 133 MHz | 4    | 153.3     | 144.0     |

Synthesis at N = 4,096 gives the cells below.

| Cell       | Before | After |
|------------|--------|-------|
| LUT4       | 1,637  | 1,813 |
| CCU2C      | 61     | 61    |
| TRELLIS_FF | 1,554  | 1,575 |
| DP16KD     | 16     | 16    |

Most of the 176 added LUT4 are the four head-relative header multiplexers
and the 2-to-1 step behind them. The worst sdram_clk paths after the change
are the view head into ready_line (seed 1, 5.74 ns) and a header copy
through the comparison into head_quiet (seed 2, 5.94 ns), with 4.4 to 4.6 ns
of routing. Seed 2 has 0.08 ns of slack. The cross-domain paths are at most
0.40 ns logic and 1.27 ns routing on the four seeds.

Seed 2, the closest:

```
Info: Max frequency for clock 'sdram_clk': 168.41 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock  'link_clk': 149.95 MHz (PASS at 133.01 MHz)
```

The write side is unchanged, so the spread of link_clk from 144.0 to
150.0 MHz comes from placement. Not run on this tree: lout_format and
lin_monitor (both unchanged), the in-context pin check of
`make -C tb/unit/link_smoke io`, and any full-design place and route.
read_parity_error now reaches ingest through up to three LUT levels of the
parity check, and the timing of that path into mem_ingest was not checked.
Hold time is not reported by this flow.

## Result with the three-line staging

Every unit met every clock on all four seeds.

```
lin_link
  seed 1: routed    link_clk  162.07/133 sdram_clk  178.67/166  met  LUT+FF cells 996/746 EBR 12
  seed 2: routed    link_clk  167.98/133 sdram_clk  172.41/166  met  LUT+FF cells 996/746 EBR 12
  seed 3: routed    link_clk  169.32/133 sdram_clk  174.46/166  met  LUT+FF cells 996/746 EBR 12
  seed 4: routed    link_clk  166.09/133 sdram_clk  177.90/166  met  LUT+FF cells 996/746 EBR 12
lout_format
  seed 1: routed    clk  141.76/100  met  LUT+FF cells 472/145 EBR 0
  seed 2: routed    clk  144.95/100  met  LUT+FF cells 472/145 EBR 0
  seed 3: routed    clk  141.08/100  met  LUT+FF cells 472/145 EBR 0
  seed 4: routed    clk  147.34/100  met  LUT+FF cells 472/145 EBR 0
lin_monitor
  seed 1: routed    clk  264.55/66  met  LUT+FF cells 102/42 EBR 0
  ...
```

Cross-domain paths of lin_link after routing. The worst over the four seeds is
0.40 ns logic and 0.77 ns routing.

```
Info: Critical path report for cross-domain path 'posedge link_clk' -> 'posedge sdram_clk':
Info: 0.40 ns logic, 0.76 ns routing
Info: Critical path report for cross-domain path 'posedge sdram_clk' -> 'posedge link_clk':
Info: 0.40 ns logic, 0.55 ns routing
```

## Input link on its pins

`make -C tb/unit/link_smoke io` places `io_check.v` (lin_phy, lin_link,
lin_monitor and an output fold) in context with the lin_*, clk_osc and fault
lines of the engine's pin constraints, static placer, seed 1. clk_osc stands
in for ctrl and sdram and is constrained to 166 MHz, the edge clock to 266 MHz.

```
Info: Promoted 'phy.eclk' to bank 6 ECLK0.
Info: Max frequency for clock              '$glbnet$link_clk': 150.22 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock '$glbnet$clk_osc$TRELLIS_IO_IN': 171.17 MHz (PASS at 166.00 MHz)
```

The first wrapper folded every output into the fault pin in one cycle and
failed at 163.8 MHz on clk_osc. The failing path was the wrapper's own
XOR tree behind the staging header multiplexer. Registering the fold in two
stages fixed it. No path of the link units was changed.

## Runs that decided something

**Multipliers in the staging.** The first synthesis of lin_link gave
1,929 LUT4 and 2 MULT18X18D. The header registers were written through a
part-select indexed by the slot number, which Yosys built as a multiply and a
wide shifter. Per-slot registers with their own enables brought it to 871 LUT4
and no multiplier.

**Static placer stall on block RAM.** With the staging RAMs left to the
placer, seeds 1, 3, 4 and 5 never finished. The log repeated
`overlap: ... RAM=33.3%` or `RAM=50.0%` for more than 30 minutes while COMB
and FF overlap had reached zero. Seed 2 finished in about 3 minutes
(link_clk 144.45 MHz, sdram_clk 175.72 MHz). A 4,096 by 17 `cdc_ram` alone
(four DP16KD) stalls the same way out of context, while the same RAM placed in
context with the static placer and a 4,096 by 18 RAM out of context both
finish, so the stall depends on the seed and the configuration, not on the
design's size. The fix is `place_lin_link.py`, a pre-place script that puts
the twelve DP16KD cells on the EBR row at Y46, on the sites seed 2 chose.
Every seed then finishes in about a minute. The same stall can reach any unit
with several DP16KD, and the full design's flow should expect it.

**Output formatter path.** The first lout_format routed at 103.9 and
104.3 MHz against 100 MHz. The critical path ran from the word position
through carry-chain comparisons, the word multiplexer and the 16-bit CRC
update, 9.6 ns with 6.5 ns of routing. The kind of each word is now decoded
one cycle ahead into a registered select, so the multiplexer and the CRC see
no comparison.

| Unit        | Clock     | Target  | Before                  | After, worst of 4 seeds |
|-------------|-----------|---------|-------------------------|-------------------------|
| lin_link    | LUT4      |         | 1,929 and 2 MULT18X18D  | 868, no multiplier      |
| lin_link    | link_clk  | 133 MHz | 1 seed of 5 finished    | 162.1 MHz               |
| lin_link    | sdram_clk | 166 MHz | 1 seed of 5 finished    | 172.4 MHz               |
| lout_format | clk       | 100 MHz | 103.9 MHz               | 141.1 MHz               |

## Registered staging write and release last

lin_link was placed and routed alone with the command of the `ooc` target,
seeds 1 to 3, on a3aee66 and on the change that holds the staging RAM's
write request in a triplicated register and lets line_release drive only
the last LUT of each read-side register (merged at 4510b2b). A wrapper that
drives line_release from three voted registers was run beside it, because
a plain port is not timed. Figures in MHz:

| Netlist         | Clock     | Target | a3aee66             | After               |
|-----------------|-----------|--------|---------------------|---------------------|
| lin_link        | link_clk  | 133    | 148.2, 146.8, 146.4 | 152.1, 153.1, 154.0 |
| lin_link        | sdram_clk | 166    | 168.6, 174.6, 169.7 | 169.5, 173.1, 176.7 |
| release wrapper | link_clk  | 133    | 142.2, 137.7, 147.7 | 156.5, 162.2, 150.5 |
| release wrapper | sdram_clk | 166    | 168.5, 160.9, 170.8 | 178.1, 169.4, 178.3 |

Before the change, the worst link_clk path ran from the write side's reset
stage or crossing hold through the slot decision into the RAM write enable
(7 LUT levels). After it, the worst paths lie inside lin_deframe (5 to 6
levels) or run from the crossing hold into the committed count (6.5 ns).
lin_link grew from 2,021 to 2,310 logic cells.

## Committed count copies stepped from their own votes

Routed run 29 (*Routed runs of the ingest and crossing mends*) missed
link_in by 3.92 ns on seed 1 on the staging's committed count. Its three
copies (`staging.copy[k].written`) loaded one shared next value formed from
their vote, and that LUT set lay between copies placed apart:

    link.staging.copy[1].written (6.31 ns) -> shared write_gray_next LUTs (5.44 ns) -> copy[1].written

Each copy now votes its own register with its two peers and forms its next
count in a lin_staging_count of its own, kept as its own hierarchy so that
synthesis does not merge the three. The logic is the same, and the count
still steps from a gray vote, because it is kept in gray code only.

lin_link was placed and routed alone with the command of the `ooc` target,
seeds 1 to 3, two at a time, on 4468d72 (before) and bfa2f4c (after). The
figures in MHz and the worst path into a committed count copy are listed
below.

| Seed | link_clk before | link_clk after | sdram_clk before | sdram_clk after | To a count copy, before | After          |
|------|-----------------|----------------|------------------|-----------------|-------------------------|----------------|
| 1    | 149.7           | 152.5          | 178.6            | 175.1           | 4.99 ns, 5 levels       | 5.02 ns, 5 levels |
| 2    | 161.0           | 165.5          | 170.6            | 176.5           | 4.93 ns, 5 levels       | 4.72 ns, 5 levels |
| 3    | 157.4           | 161.6          | 176.8            | 174.6           | 4.99 ns, 5 levels       | 4.98 ns, 5 levels |

Out of context the copies lie together and the path has 2.5 ns to spare
either way, so these runs cannot show the long routes of run 29. They show
the new shape, in which the copy's own next-value LUT shares its slice:

    staging.write_crossing.copy[2].register.q -> voted -> write_stage.copy[0].next -> staging.commit
      -> copy[0].step_written.next (0.12 ns) -> copy[0].written .DI   5.02 ns (seed 1)

The commit term (`staging.commit`) is still one LUT that drives the three
copies. The worst paths of lin_link on both trees lie in the deframer's
control copies on link_clk and from the staging RAMs into raw_held on
sdram_clk. Synthesis gives 2,828 LUT4 after against 2,807 before, with 55
CCU2C and 1,970 flip-flops in both.

The released count was not changed. Its three copies share one next value
as well, but it is formed in the release multiplexer from the read
control's registered line count, not from a vote of its own copies, and no
run has shown it on a failing path.

link_input_tb now checks that each committed count copy and each copy of
the released count that crosses changes in one bit at a time, except for a
clear while the other side holds, and that each released count copy is the
gray code of the read control's line count outside the read side's hold.
The whole device was not placed, and lout_format and lin_monitor, whose RTL
is unchanged, were not run.

## Not checked

- lout_phy and lout_clocks were not placed at all, and lin_phy only in the
  in-context check above. The I/O cells (IDDRX2F, ODDRX2F, DELAYG, ECLKSYNCB,
  CLKDIVF) cannot be placed out of context. nextpnr stops with
  `DELAYG 'capture[4].input_delay' must be connected directly to top level
  input or output` and `ODDRX2F 'frame_ddr' Q output must be connected only to
  a top level output`. The paths from lout_phy's registers into the ODDRX2F
  cells are timed only in the full design.
- Hold time is not reported by this flow.
- The cross-domain paths are not constrained. Their routed delays are read from
  the report only.
