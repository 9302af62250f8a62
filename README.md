# iwaki-sar chirp-scaling engine

Flight image of the SAR payload's focusing processor: a chirp-scaling engine
on an LFE5U-85F (speed grade 8, CABGA554) that focuses a 4,096 by 4,096 block
every 0.7 s from an LVDS digitizer link, corner-turns through two SDR SDRAM
channels and sends complex 16-bit images over an LVDS output link, with
control upsets masked.

The specification is in `doc/` (start at `doc/index.rst`): `spec.rst` is the
engine as built, `arithmetic.rst` the fixed-point chain, tables and frames
that the model, RTL and testbench share, `interface.rst` the ports, SPI
register map and request ordering, `design_review.rst` the review table, and
`doc/parts/` one part per unit, the pins, the geometry, image quality and the
verification.

## Layout

| Folder         | Content                                                          |
|----------------|------------------------------------------------------------------|
| `rtl/`         | synthesizable Verilog, one module per file, top `engine_top`     |
| `constraints/` | pins, I/O types and input clocks (`engine.lpf`)                  |
| `model/`       | C++ bit-exact model, its tool `csar_model` and self-tests        |
| `tools/`       | float reference, generators, metrics, pin check, planted faults, reports |
| `sim/`         | simulation models: ECP5 primitives, SDRAM device, links, SPI     |
| `tb/`          | unit, top-level, fault-injection and netlist testbenches         |
| `murphi/`      | Murphi models of the slot hand-off and the SDRAM scheduler       |
| `flow/`        | synthesis and out-of-context scripts, lint settings              |
| `runs/`        | run records and short report excerpts                            |
| `tests/`       | test inputs (`tests/cases/`) and the planted-fault table         |

## Build and test

The test command, which CI runs from `.ci/run` as `make -j 6 test`, is

    make test

It lints the whole RTL, runs the model self-tests, the Python tests, the
256 by 256 image-quality run, the pin check and its 23 bad constraint files,
the unit testbenches (transform, phase and framing units bit-exact against
the model, link, SDRAM, control, reset-synchronizer upsets), the four
planted faults of `tests/mutations/table.tsv`, all 17 cases of the top-level
testbench bit-exact against the model, synthesis of the whole engine at
LOG2N 12 and a pack for the LFE5U-85F CABGA554. A clean clone passed it
with an empty HOME in 721 s (commit 9fb4d50).

Runs outside CI, each rebuilding its results from committed files:

| Target          | What it does                                                        |
|-----------------|---------------------------------------------------------------------|
| `make iq`       | 4,096 by 4,096 image quality, model against float reference, into `runs/iq/` |
| `make model`    | both Murphi models (Debian package rumur)                           |
| `make pnr`      | synthesis, place and route (`SEEDS="1 2"` side by side), failing-path report, placement picture, compressed bitstream, summary |
| `make full`     | three 4,096 by 4,096 blocks through the engine in Verilator at the sustained input rate, bit-exact at the pins against the model, block period, step times, SDRAM efficiency and input staging fill, about eight hours, with a checkpoint every 5 minutes and `make -C tb/full resume` (runs/full_block.md) |
| `make spi-table` | the normal top-level case with the whole take table loaded over SPI at 2.5 MHz, bit-exact against the model, about 45 minutes |
| `make cdc`      | routed delay of every clock-domain pair against `flow/crossings.tsv`, after `make pnr` |
| `make ooc-fft`  | the transform alone at 120 MHz on three seeds                       |
| `make fault`    | single upsets in every triplicated bit, single and double errors in every SECDED RAM |
| `make coverage` | line coverage of `rtl/` under the 17 top-level cases, 90 % required |
| `make fourstate` | normal and link-reset cases under Icarus, unknowns counted on every control pin after reset |
| `make netlist-engine` | the synthesized engine at LOG2N 6 in the top-level testbench, normal case |
| `python3 tb/netlist/run.py` | synthesized transform and SDRAM controller against their RTL |

`build/` holds every product and is never committed.

## Status

Each figure names the commit whose tree produced it. Out-of-context figures
were measured on the tree that the named commit added. Routed figures come
from the run records in `runs/`.

| Target                                       | Figure                                        | Commit  | State |
|----------------------------------------------|-----------------------------------------------|---------|-------|
| PSLR within 0.2 dB of the float reference    | worst difference 0.06 dB (azimuth)            | 91f6577 | met   |
| ISLR within 0.2 dB of the float reference    | worst difference 0.01 dB                      | 91f6577 | met   |
| Resolution within 3 %                        | worst difference 0.04 %                       | 91f6577 | met   |
| Seed expansion phase error (0.01 rad)        | 2.2e-5 rad                                    | 91f6577 | met   |
| RTL bit-exact with the model, short blocks   | 17 of 17 top-level cases exact at LOG2N 6     | b92ee6a | met   |
| Single upsets in triplicated state masked    | 19 campaigns, every upset masked and removed, per-copy ports voted as the receiver votes them | 58c5d21 | met for the units tested |
| SECDED single errors corrected, doubles flagged | 1,034 injections, all as required          | 58c5d21 | met   |
| Synthesized netlist matches RTL (units)      | transform, multiplier and SDRAM controller, 8 cases | 92cf551, 6c74005 | met for those units |
| Line coverage of the RTL (90 %)              | 92.2 % of 3,592 lines, nothing excluded (`make coverage`) | 97988d9 | met   |
| Four-state run, no unknown control output    | normal and reset_link_in: no unknown pin after reset, both bit-exact (`make fourstate`) | 9fb4d50 | met   |
| Netlist smoke test of the whole engine       | normal case bit-exact on the synthesized engine at LOG2N 6 (`make netlist-engine`); a planted netlist fault caught on c170fb4 | 9fb4d50 | met   |
| Transform alone at 120 MHz (core 90 MHz)     | 128.5 to 136.1 MHz, 3 seeds                   | 92cf551 | met   |
| Phase units alone at 120 MHz                 | 133.3 to 143.7 MHz, 4 seeds                   | 1ab96b6 | met   |
| SDRAM controller alone at 166 MHz (125 MHz)  | 177.5 to 193.2 MHz, 8 seeds; with the movers far apart, no path between them over 6.02 ns | c650635, 65404ce | met   |
| Controller and movers together at 166 / 120 MHz | 141.8 to 149.9 / 122.3 to 135.9 MHz, 3 seeds | 65404ce | sdram missed |
| Input link alone at 133 / 166 MHz            | 146.0 / 178.0 MHz worst of 4 seeds            | 05e8c90 | met   |
| Output formatter alone at 100 MHz (75 MHz)   | 141.1 MHz worst of 4 seeds                    | 7c54c48 | met   |
| Sequencer alone at 120 MHz, registers at 66  | 121.0 / 85.0 MHz worst of 3 seeds             | 68500ca, 681eaf8 | met   |
| SDRAM efficiency with refresh (plan 70 %, target 85 %) | 90.6 % over a 4,096 by 4,096 block (`make full`) | 7a0a24d | met   |
| Full-length block bit-exact at the pins      | 4,096 of 4,096 lines (runs/full_block.md)     | 7a0a24d | met   |
| Block period 0.7 s                           | passes 1 and 2 373.1 ms, drain 448.2 ms, SDRAM busy 444.5 ms | 7a0a24d | met   |
| Whole device routed, every clock met         | seed 2: link_in 116.3, link_out 111.2, ctrl 59.2 MHz met; core 81.9, sdram 79.3 MHz missed. Best sdram 92.7 MHz (seed 4). Seeds 1, 2, 4 of 4 routed (runs/pnr_sixth.md) | b92ee6a | missed |
| Hold                                         | no violation printed by nextpnr (seeds 1, 2, 4) | b92ee6a | no slack figure |
| Routed crossing delays (`make cdc`)          | 23 of 26 clock pairs within their bounds (seed 2) | b92ee6a | missed |
| Logic against the requirements' 44,800 LUTs  | 58,056 logic cells after packing              | b92ee6a | missed |
| EBR, multipliers, PLLs                       | 171 of 208, 96 of 156, 2 of 4                 | b92ee6a | within device |
| Compressed image in the 16 Mbit flash slot   | 13,191,336 bits (seed 2)                      | b92ee6a | met   |
| Copies in separate regions after routing     | 107 of 771 copy pairs apart (seed 2)          | b92ee6a | missed |

## Known issues

Each item is a missed target, a failing test or a part not yet built, with
its reason.

1. **Whole-device timing is not met.** The engine routes with the static
   placer and router2 (runs/pnr_sixth.md). On commit b92ee6a the core
   reaches 81.9 MHz against 90 (seed 2) and sdram 92.7 against 125 (seed 4);
   link_in, link_out and ctrl meet theirs on seeds 1 and 2, and seed 4
   misses link_in (90.8) and ctrl (39.0). The enable groups of the
   transforms, the product registers in the multiplier blocks, the
   registered sequencer outputs and the registered controller-to-mover
   ports took the core from 59.4 and the sdram clock from 82.1 MHz and the
   failing endpoints from about 2,200 to between 62 and 399. What remains
   is named in runs/pnr_sixth.md: voted resets of sdram_core and of each
   mover spanning the unit, the input staging's header multiplexer into
   the ingest copies, paths inside the range-Doppler phase unit, the scrub
   request into the phase units, and on seed 4 the register file's counter
   round trip through top_counters (25.6 ns against 20). Hold slack values
   are not measured (nextpnr prints hold only when it fails).
2. **Routing converges on three seeds of four.** Seeds 1, 2 and 4 routed on
   b92ee6a in 6 to 27 minutes of router2; seed 3 was stopped with 1,619
   overused wires and rising at iteration 91. The trees before the multiplier change
   (runs 6 to 8 of runs/pnr_sixth.md) did not route on any seed.
3. **Logic use exceeds the requirements' 44,800 LUTs** (58,056 logic cells
   after packing, 69.4 % of the device, commit b92ee6a). The memory movers
   take about 7,600 LUT4 against 2,400 for the transpose buffers, the
   ingest mover alone 4,700 for its triplicated slot rules, and the SDRAM
   controller with its port queues about 3,800 LUTs against 3,600. The
   transforms (about 6,000 each) and the phase units are within their
   lines.
4. **Triplicated copies are not in separate regions.** The static placer
   does not honour nextpnr region constraints (three regions on the
   sequencer alone did not converge in 15 minutes, against 12 seconds
   without them), and HeAP either found no legal place for a copy or gave a
   placement that did not route. `tools/floorplan_gen.py` and
   `flow/floorplan.py` build the regions but no routed run uses them; the
   copy check of seed 2 of b92ee6a finds 664 of 771 copy pairs
   overlapping. The enable groups added many small triplicated registers,
   whose copies sit together beside the group they drive.
5. **The SDRAM read capture has no working phase on channel B.** The
   capture registers sit in the fabric (an ECP5 I/O cell has one clock for
   its input and output registers), and the routed pad-to-capture delays of
   channel B spread from 0.8 to 6.9 ns against the 2.4 ns the read budget
   leaves (doc/parts/io_timing.rst). With the assumed board delays the read
   latency would also be one cycle longer than built. `make cdc` on seed 2
   of b92ee6a fails on both capture pairs (channel B 5.7 ns) and on the
   board reset route into an sdram synchronizer (8.9 ns against 8 ns).
6. **Input staging can lose a line** when two frames that cannot be placed
   arrive between the two lines of a pair (design review, section 3, row 1):
   the fourth staging line is not shown to the ingest mover, which then
   writes the first line alone and drops the second as a repeat.
7. **The registered abandon can arrive a cycle late** (design review,
   section 3, row 10): when the sdram side's answer to a reset is already
   waiting, the sequencer copies may count a false sequence error or send a
   BLOCK_END that the abandon would have dropped. Worked from the RTL; no
   case drives it.
8. **Not triplicated although the plan lists them:** the link framers'
   counters and staging pointers (a single upset of the staging hold drops a
   line, design review section 3, row 2), the clock-loss monitor, the
   pointers of the control message FIFOs, and the crossing request and
   acknowledge registers. The phase expander's arithmetic registers are
   unprotected for about 60 of every N cycles. Between the movers and the
   SDRAM controller the push strobes, the write words and the read credit
   pulses are single registers: an upset adds or drops one word with good
   parity, and the planted upset run shows each of them reaching the port.
9. **The Murphi slot model and the RTL hand-off differ:** the model uses
   sequencer grants and a ctrl-to-sdram table-load lock, the RTL the message
   set of the specification. They are not yet reconciled.
10. **The CLOCK_LOSS_TIMEOUT register has no consumer;** the monitor's loss
   time is a parameter.
11. **Release runs are partial.** Line coverage (92.2 %) was measured on
    commit 97988d9 and not repeated on the final tree. The netlist smoke
    test runs the normal case only, with the take table loaded through a
    back door at the RTL's pace, and its planted fault was shown on the tree
    of c170fb4. The full-length run passed on commit 7a0a24d
    (runs/full_block.md) with one block alone, so pass 1 did not share the
    memory with the drain of a previous block, and it was not repeated on
    the later trees.
12. **The top-level cases load the take table through a back door.** A load
    of the whole table over SPI at 2.5 MHz takes about 140 ms of simulated
    time at LOG2N 6, longer than a case's 8 ms limit, so the SPI table path
    is tested in the control unit test only.
13. **Post-voter registers are not shown triplicated everywhere.** The
    SDRAM command pins hold the mode word during refresh and the mode
    register is reloaded every 1,024 refreshes (checked by the SDRAM smoke
    test), but no check shows that every internal register after a voter is
    triplicated and voted at its consumer. The SDRAM pad registers and their
    fabric stages are single.
14. **Fault injection covers units, not the engine:** the link units hold no
    copies (item 8), the upsets are injected into unit testbenches, and
    their stimulus sees some registers only weakly (register file 22 %,
    ingest 25 % of bits visible when all three copies flip). No campaign
    flips the reset fanout registers or the registers of sdram_core (port
    queues, read data, received strobes). The campaigns vote the per-copy
    ports of the movers and the controller the way the receiving document
    states, not with the receiver's own RTL.
15. **A single upset is removed within one enabled cycle or one ring turn,**
    not always in one clock cycle as the specification states: enable-gated
    transform control waits for its next enabled cycle, and the register
    file's rings take up to 15 cycles. Outputs stay masked in both cases.
16. **Planted-fault checks** cover the transform, the framing RTL and the pin
    constraints (four rows), none yet in the top level or the flow settings.
17. **The multiplier blocks are simulated only in the netlist tests.** The
    core multipliers keep their product in the MULT18X18D output register,
    which is instantiated for synthesis only; RTL simulation uses a fabric
    register with the same enable. The multiplier self-check compares both
    on 8,346 operand pairs, and the netlist transform cases and the
    whole-engine netlist test (48 blocks at LOG2N 6) match the RTL, but the
    top-level cases and the unit testbenches run the stand-in.
18. **A take-table word can be lost without a flag.** The core glue holds
    one table word and drops a word that arrives while the previous one is
    still pending. The SPI load paces words far apart, so no case loses
    one, but a burst of table messages through the ctrl-to-core crossing
    would; the netlist smoke test lost words this way until its back-door
    load kept the RTL's pace. There is no back-pressure and no check of the
    loaded table.
