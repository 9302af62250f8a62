# ctl_ooc.md : control plane alone, synthesis at budget and timing

The triplicated block sequencer, register file with SPI port and scrub walk
were synthesized alone with Yosys 0.69 (`synth_ecp5 -nowidelut`) and placed
out of context with nextpnr-ecp5 0.11.1 at a third above their clocks: the
sequencer at 120 MHz (core, 90 MHz) and the register file at 66 MHz (ctrl,
50 MHz). The budget is the 5,400 LUTs of the requirements for the
triplicated sequencer, registers and scrubber. The commands are the `synth`,
`tmr` and `ooc` targets of `tb/unit/ctl_smoke/Makefile`:

    yosys -p "read_verilog rtl/ctl_sequencer.v rtl/ctl_sequencer_copy.v rtl/tmr_vote.v; \
              synth_ecp5 -nowidelut -top ctl_sequencer -json sequencer.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json sequencer.json --freq 120 --seed N
    (register file likewise with ctl_regfile.v ctl_regfile_copy.v ctl_spi.v cdc_sync.v, --freq 66)
    python3 tools/tmr_check.py sequencer.json --top ctl_sequencer --require ctl_sequencer_copy

## Size

The first version voted every state bit every cycle and kept each counter in
place with its own adder. The register file alone took 4,806 LUT4 and 246
CCU2C, and one sequencer copy 1,645 LUT4, about twice the budget in all. The
cost was the hold path of long-lived words: each bit needs a vote and a
multiplexer, and each counter an adder. Counters, wide registers and slot
records now circulate in rings that are voted and rewritten at their head
only (*Chirp-Scaling Engine: Control Plane*, section 2.2), the counters take their outside
events on demand through one port instead of per-counter pending sums, the
SPI shift register was flattened to one multiplexer per bit, and each ring
register got an entry of its own so that no field is moved on a write or a
read.

| Step | Change                                        | Sequencer LUT4 | Register file LUT4 | CCU2C, all |
|------|-----------------------------------------------|----------------|--------------------|------------|
| 1    | every bit voted, counters in place            | 1,645 a copy   | 4,806              | over 260   |
| 2    | counter ring and slot record ring             | 2,535          | 3,328              | 207        |
| 3    | SPI flattened, order queue replaced           | 2,320          | 2,956              | 192        |
| 4    | one ring entry per register                   | 2,320          | 2,755              | 198        |
| 5    | narrow adders, timing steps below             | 2,274          | 2,689              | 171        |
| 6    | counts of core messages added at the head     | 2,274          | 2,668              | 171        |

Step 6 fixed an overflow, not the size. The pending sums of 4 bits could
overflow when REFUSED or ERROR messages from the core, each worth up to 3,
came every second cycle. Widening the sums to 5 bits cost 45 CCU2C and took
the total over the budget (5,506), so those messages now wait for their
counter and add their count at the head, and the sums hold single events
only.

With the scrub walk (81 LUT4, 33 CCU2C for five RAMs) the final total is
5,023 LUT4 and 171 CCU2C, 5,365 LUTs with a CCU2C counted as two, against
5,400. Placement counts more, because nextpnr adds route-through LUTs, 5,465
in all:

    Info:           TRELLIS_FF:    1098/  83640     1%      (sequencer)
    Info:         TRELLIS_COMB:    2366/  83640     2%
    Info:           TRELLIS_FF:    2550/  83640     3%      (register file)
    Info:         TRELLIS_COMB:    2952/  83640     3%

## Timing

The register file met 66 MHz from the start (95 to 103 MHz, 85 to 100 MHz
after step 6). The sequencer
did not: its first routed runs gave 81 to 84 MHz, below even the 90 MHz core
clock. Every action of the block lane waited on an `acted` flag set by the
actions before it, and the background senders waited on all of them, so the
worst path went through 16 LUTs. Four changes brought it to 126 MHz:

1. Requests computed in parallel and granted by a fixed priority, instead of
   the sequential chain.
2. Background reports and SETTINGS words given priority over the block lane,
   so the lane waits on two shallow flags instead of the senders waiting on
   every action.
3. A six-phase schedule: each kind of action acts in its own phase, so no
   priority chain is left at all, and errors are counted one cycle after
   they are seen.
4. One-hot ring position and phase. Yosys had merged the compares of the
   binary position into the carry chain of its increment, which put a
   CCU2C and its routing at the start of every path.

| Step | Change                               | Seed 1 | Seed 2 | Seed 3 |
|------|--------------------------------------|--------|--------|--------|
| 1    | sequential `acted` chain             | 84.2   | 82.5   | 81.4   |
| 2    | parallel requests, priority grants   | 83.5   | 82.5   | 86.8   |
| 3    | background senders first             | 96.4   | 96.1   | 95.3   |
| 4    | six-phase schedule                   | 117.3  | 111.2  | 113.3  |
| 5    | errors counted a cycle later         | 121.0  | 119.6  | 113.8  |
| 6    | one-hot position and phase           | 126.4  | 129.5  | 129.1  |

Fmax is in MHz, routed, at a 120 MHz constraint. Lines from the final reports:

    ooc_sequencer_1.log Max frequency for clock 'clk': 126.41 MHz (PASS at 120.00 MHz)
    ooc_sequencer_2.log Max frequency for clock 'clk': 129.53 MHz (PASS at 120.00 MHz)
    ooc_sequencer_3.log Max frequency for clock 'clk': 129.12 MHz (PASS at 120.00 MHz)
    ooc_regfile_1.log Max frequency for clock 'clk': 85.01 MHz (PASS at 66.00 MHz)
    ooc_regfile_2.log Max frequency for clock 'clk': 99.75 MHz (PASS at 66.00 MHz)
    ooc_regfile_3.log Max frequency for clock 'clk': 89.33 MHz (PASS at 66.00 MHz)
    Info: 1.84 ns logic, 6.08 ns routing      (sequencer, seed 1)

Routing is three quarters of every sequencer path. Out of context the three
copies are placed freely and mixed, and each path starts with a vote across
copies, so the figure in the floorplanned design, with each copy in its own
region, can differ either way.

## Counter hand-over with top_counters

In the routed engine (runs/pnr_sixth.md, seed 4) the ctrl clock reached
39.0 MHz. Its 35 failing endpoints per copy ran from the voted ring position
of one copy, through count_select and the compare and sums of
top_counters, back into the counter adder and saturation of every copy, in
one 20 ns cycle over 46 levels:

    registers.lane[0].registers.state_TRELLIS_FF_Q_46 -> registers.lane[0].registers.counters_TRELLIS_FF_Q_161
    25.64 ns, 46 levels, 83 % routing

The register file now announces the counter that reaches the head in the
next cycle, and top_counters registers count_delta, so each half of the round
trip ends in a register. The count taken in one cycle is added at the head in
the next, and both sides leave reset on the same edge with count_delta at
zero, so no event is lost or counted twice. The smoke test's counter source
answers one cycle after the select in the same way. Run against the earlier
combinational source model, the new register file fails the smoke test on
FRAMES_RECEIVED and SEQUENCE_ERRORS, because the events land one counter
early.

The register file and top_counters were placed together out of context
under the wrapper `flow/ctl_ooc.v`, through the `flow/ooc_synth.tcl` and
`flow/ooc_clocks.py` steps of the `ooc-%` target, with ctrl at 66 MHz and
the source clocks at 133 (link_in), 166 (sdram) and 120 MHz (core):

    OOC_TOP=ctl_ooc OOC_PARAMS="LOG2N 12" yosys -c flow/ooc_synth.tcl
    OOC_CLOCKS="clk:66 link_clk:133 sdram_clk:166 core_clk:120" nextpnr-ecp5 --85k \
        --package CABGA554 --speed 8 --out-of-context --placer static --seed N \
        --json unit.json --pre-pack flow/ooc_clocks.py

The routed ctrl figures are listed below.

| Tree                              | FF    | COMB  | Seed 1 | Seed 2 | Seed 3 |
|-----------------------------------|-------|-------|--------|--------|--------|
| main dcbe771                      | 3,315 | 4,588 | 73.0   | 65.7   | 74.1   |
| main dcbe771 plus these changes   | 3,323 | 4,585 | 96.1   | 92.7   | 101.2  |

Fmax is in MHz, and seed 2 of main dcbe771 failed 66 MHz. Its worst path ran
from a copy's ring position through the counters' hand-over into a counter
(4.02 ns logic, 11.19 ns routing). After the change the worst paths end at
count_delta (seed 2), at an SPI state bit (seed 1) and at the interrupt
output (seed 3), 9.9 to 10.8 ns. The source clocks passed on every seed
(179 MHz and above). Lines from the reports:

    nextpnr1.log Max frequency for clock       'clk': 96.10 MHz (PASS at 66.00 MHz)
    nextpnr2.log Max frequency for clock       'clk': 92.66 MHz (PASS at 66.00 MHz)
    nextpnr3.log Max frequency for clock       'clk': 101.16 MHz (PASS at 66.00 MHz)

The sequencer was not changed here and was not placed again.

## Copies in the netlist

`tools/tmr_check.py` found three live instances of `ctl_sequencer_copy`,
`ctl_spi`, `ctl_regfile_copy` and `ctl_scrub_copy` in their netlists. With the
instance `lane[2].sequencer` deleted from the sequencer netlist it fails:

    FAIL ctl_sequencer_copy       instances 2  live 2
    tmr_check: FAIL

A synthesized variant whose voter took copy 1 twice lost copy 2 in synthesis
and left copy 0 without loads, and the check failed as well (instances 2,
live 1).

## Held flags registered at the sequencer

In the routed engine of b92ee6a (seed 4) the core clock missed 90 MHz by
0.73 ns on 11 endpoints that started at the held flag of the core to sdram
queue:

    core_to_sdram:write_held_TRELLIS_FF_Q 3.37> sequencer.lane[2].sequencer:sdram_out_held_LUT4_D
      0.98> g_drain 0.85> g_pass2 0.52> slot_state CCU2C 4.07> record_next 0.45> ring_TRELLIS_FF_Q_143
    11.84 ns, 6 levels, 88 % routing

The flag was then still a single register. It now leaves the vote of the
FIFO's three flag registers, which adds a LUT level in front of the same
route. Each sequencer copy now registers the held flags of the core to
sdram, ctrl to core and core to ctrl queues and the peer-reset flag of the
ctrl to core queue, as it already did for the sdram head. Ready and the head's
valid are still seen directly, because a registered ready would stretch the
gap between two writes into one queue from three cycles to four and would
need a longer write mask.

Out of context the held flags are ports, so the runs below cannot show the
cross-die route. They show that the change costs nothing inside the
sequencer. The commands are those of the `ooc` target, and the FIFO
(ctl_msg_fifo as core_to_sdram) was run with
`OOC_CLOCKS="write_clk:120 read_clk:166"` and `--pre-pack flow/ooc_clocks.py`.
The register file with top_counters was run under `flow/ctl_ooc.v` as in the
section above. Its sources are unchanged from main 9283e7d, so one set of
runs stands for both trees.

| Unit, clock                    | Tree                            | LUT4  | FF    | Seed 1 | Seed 2 | Seed 3 |
|--------------------------------|---------------------------------|-------|-------|--------|--------|--------|
| sequencer, core 120 MHz        | main 9283e7d                    | 2,270 | 1,655 | 124.5  | 125.6  | 118.0  |
| sequencer, core 120 MHz        | main 9283e7d plus these changes | 2,252 | 1,667 | 122.2  | 125.3  | 124.9  |
| FIFO, write (core) 120 MHz     | main 9283e7d                    | 275   | 221   | 195.4  | 189.8  | 195.2  |
| FIFO, read (sdram) 166 MHz     | main 9283e7d                    |       |       | 184.5  | 183.6  | 179.7  |
| FIFO, write (core) 120 MHz     | main 9283e7d plus these changes | 275   | 221   | 189.0  | 195.1  | 198.8  |
| FIFO, read (sdram) 166 MHz     | main 9283e7d plus these changes |       |       | 198.6  | 185.4  | 191.8  |
| register file, ctrl 66 MHz     | both                            |       |       | 96.1   | 92.7   | 101.2  |

Fmax is in MHz, routed. Seed 3 of the sequencer on main 9283e7d failed
120 MHz on a path between state registers of two copies, through the table
capture and the sdram message word (1.84 ns logic, 6.64 ns routing), which
the registered flags do not touch, so the difference is one of placement.
Lines from the reports:

    before/seq_3.log ERROR: Max frequency for clock 'clk': 117.99 MHz (FAIL at 120.00 MHz)
    after/seq_1.log  Info: Max frequency for clock 'clk': 122.19 MHz (PASS at 120.00 MHz)
    after/seq_2.log  Info: Max frequency for clock 'clk': 125.28 MHz (PASS at 120.00 MHz)
    after/seq_3.log  Info: Max frequency for clock 'clk': 124.94 MHz (PASS at 120.00 MHz)
    after/fifo_3.log Info: Max frequency for clock  'read_clk': 191.79 MHz (PASS at 166.00 MHz)

The FIFO's worst cross-domain paths run from a crossing-reset copy through
its vote into the peer's first synchronizer stage, 1.6 to 1.9 ns on the
three seeds. They are not timed against a budget here. The synchronizer
stages inside cdc_copy are now a register of their own with `async_reg`,
which the FIFO netlist keeps on the `synchronizer.stages` wires of its
three cdc_copy variants (8, 8 and 4 bits). Size and timing are unchanged.

The triplicated take-table word in core_glue, synthesized alone, grew from
281 to 667 LUT4 and from 207 to 335 FF in its first form, in which every
copy voted all 64 bits and fed its vote back through the load multiplexer.
Only the three flags now vote their own feedback. The word copies load
with their own copy's write and are voted once at the output, which brought
core_glue to 360 LUT4 and 335 FF. The separate loads keep the three word
copies apart in synthesis (three flip-flops per bit feed each output vote).

## Cross-die inputs of the tenth round

In the routed runs of *Routed runs of the tenth timing round* (run 24 of
29fa577 and run 25 of 24fc4a4, whose RTL is that of main 12a2e5f) the core
clock failed on four groups of sequencer paths. Each began at a register
far from the copy that decided, and went through the whole decision:

    run 24 seed 4, -2.00 ns, 17 endpoints, 13.11 ns, 6 levels
    sequencer.lane[2].sequencer:sdram_in_take_TRELLIS_FF_Q 1.74> sequencer.lane[0].sequencer:sdram_head..
      0.90> sdram_out_.. 1.04> pass_done_.. 2.52> pass_done_.. 2.76> ctrl_in_pe.. 2.55> record_next 0.12> ring
    run 25 seed 1, -0.39 ns, 17 endpoints
    core_to_ctrl.write_copy[0].register:voted_LUT4_Z_1 4.78> sequencer.lane[0].sequencer:ctrl_out_ready_LUT4_B
      0.16> ctrl_write.. 0.93> ctrl_write.. 0.93> ctrl_data_next.. 1.28> .. 0.96> .. 0.12> ctrl_out_data
    run 24 seed 4, -1.12 ns, 24 endpoints
    core_to_sdram.input_stage.stage_copy[0].register:voted_LUT4_Z_33 4.75> sequencer.lane[0].sequencer:sdram_out_ready_LUT4_B
      0.34> at_settings.. 0.79> pass_done_.. 1.01> g_pass2_LUT4_Z 3.03> pass_read_max_LUT4_Z_2 0.12> (start register)
    run 24 seed 3, -1.05 ns, 7 endpoints
    sequencer.lane[0].sequencer:state_TRELLIS_FF_Q_64 1.19> ctrl_data_.. 3.62> pass_done_.. 0.33> .. 0.72>
      g_pass2_LUT4_Z 4.89> pass_read_max_LUT4_Z_4 0.12> (start register)

The endpoints named pass12.u_control.d_.._TRELLIS_FF_Q are the start
registers of the copies, which nextpnr names after the vote that they feed.

| Cause                                                              | Change                                                                 |
|--------------------------------------------------------------------|------------------------------------------------------------------------|
| the FIFO head valid was masked by the voted take of all three copies | the head valid register takes the copy's own take decision as well, so the decision reads a flip-flop of its copy |
| pass_number and pass_read_max were selected by the pass 2 grant       | both are selected by the slot state at the head, which equals the grant wherever a start is sent |
| the word for the ctrl queue was selected by a report being due, which includes the queue's ready | the word is selected by a report being owed, which is the same wherever a write is sent |
| the ready of the core to sdram and core to ctrl queues reached every grant through the FIFO's vote, 4.6 to 4.8 ns away | ready is registered in each copy and masked there by the voted write and the copy's own write decision |

The last change lengthens the gap between two writes into one queue from
three cycles to four. A first form that kept the earlier write in a register
of its own took 81 LUT4 more than main (2,342 against 2,261) and was
replaced by the mask at the ready register. A flip of any of the new
registers misleads one copy for one cycle, which the vote at the consumers
masks, as for the head registers before.

The sequencer was placed out of context at 120 MHz with the commands of
the `ooc` target above, one seed at a time. Yosys cell counts and routed
Fmax in MHz are listed below.

| Tree                               | LUT4  | FF    | CCU2C | Seed 1 | Seed 2 | Seed 3 |
|------------------------------------|-------|-------|-------|--------|--------|--------|
| main 12a2e5f                       | 2,273 | 1,736 | 27    | 124.4  | 123.3  | 125.6  |
| fcd5feb (first three changes)      | 2,261 | 1,736 | 27    | 123.7  | 125.6  | 125.2  |
| d387c6f (registered ready)         | 2,288 | 1,742 | 27    | 123.5  | 131.6  | 125.9  |

Out of context the queues are ports and the copies are mixed, so the runs
show that the changes cost nothing inside the sequencer, not the cross-die
routes that they take out of the decisions. Every worst path is still a
state register of one copy through the vote and about eight LUTs of the
decision into the next state (1.65 to 1.84 ns logic, 5.8 to 6.3 ns routing):

    d387c6f seed 1 Info: Max frequency for clock 'clk': 123.49 MHz (PASS at 120.00 MHz)
    d387c6f seed 2 Info: Max frequency for clock 'clk': 131.56 MHz (PASS at 120.00 MHz)
    d387c6f seed 3 Info: Max frequency for clock 'clk': 125.93 MHz (PASS at 120.00 MHz)

That path is the one left in the engine. The voted state of the other two
copies still enters every decision (run 25 seed 1, lane[0] to lane[2],
-0.76 ns, 5 endpoints through the drain and record logic), and pass_start
and drain_start still leave the grants for their start registers. On the
queue side, with the registers at the copies, the FIFO's single vote of
ready, held and head valid now only has to reach three flip-flops across
the die in one cycle. A vote in front of each copy, or the three copies of
each flag brought to every sequencer copy, would leave only routing on
that path.

In the engine netlist at LOG2N = 12 (`make synth units`) the triplicated
sequencer, register file and scrubber take 5,442 LUT equivalents and 4,231
flip-flops on d387c6f, against 5,478 and 4,205 on main 12a2e5f and the 5,400
of the requirements' table, which both trees exceed. `make postvoter tmr`
pass on d387c6f, and no row of the voter table names a register of the
sequencer.

The smoke, core and FIFO upset tests (`make unit-ctl`) pass on d387c6f,
and `make -C tb/unit/ctl_smoke bad` still fails every test. The monitor of
the smoke test saw no write offered to a queue whose ready was low and no
take of an empty head outside a held crossing. The ctl_sequencer campaign
of tools/fault_inject.py flipped 1,755 bits, all masked within 5 cycles
(1,749 on fcd5feb).
The 17 top-level cases (`make tb-top`) passed bit-exact on fcd5feb and on
d387c6f, and the short engine upset campaign (`make fault-engine-short`,
run with two jobs) passed on d387c6f with 545 of 13,068 copy bits flipped,
all masked.

## Not run

Hold timing is not reported out of context. The units have not been placed
in their floorplan regions, which waits for the top level, and the routed
engine has not been run with the registered held flags, so the 0.73 ns miss
is not yet shown closed. The changes of the tenth round have not been
placed and routed in the engine either.
