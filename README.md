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
with an empty HOME in 449 s (commit 9c09c2f).

Runs outside CI, each rebuilding its results from committed files:

| Target          | What it does                                                        |
|-----------------|---------------------------------------------------------------------|
| `make iq`       | 4,096 by 4,096 image quality, model against float reference, into `runs/iq/` |
| `make model`    | both Murphi models (Debian package rumur)                           |
| `make pnr`      | synthesis, place and route (`SEEDS="1 2"` side by side), failing-path report, placement picture, compressed bitstream, summary |
| `make full`     | one 4,096 by 4,096 block through the engine in Verilator, bit-exact at the pins against the model, step times and SDRAM efficiency, about two hours (runs/full_block.md) |
| `make cdc`      | routed delay of every clock-domain pair against `flow/crossings.tsv`, after `make pnr` |
| `make ooc-fft`  | the transform alone at 120 MHz on three seeds                       |
| `make fault`    | single upsets in every triplicated bit, single and double errors in every SECDED RAM |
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
| RTL bit-exact with the model, short blocks   | 17 of 17 top-level cases exact at LOG2N 6     | e07bbd2 | met   |
| Single upsets in triplicated state masked    | 19 campaigns, no output changed               | 9b93e0c | met for the units tested |
| SECDED single errors corrected, doubles flagged | 1,026 injections, all as required          | 9b93e0c | met   |
| Synthesized netlist matches RTL (units)      | transform and SDRAM controller, 8 cases       | 317728b | met for those units |
| Transform alone at 120 MHz (core 90 MHz)     | 132.7 to 138.5 MHz, 3 seeds                   | ea88451 | met   |
| Phase units alone at 120 MHz                 | 133.3 to 143.7 MHz, 4 seeds                   | 1ab96b6 | met   |
| SDRAM controller alone at 166 MHz (125 MHz)  | 177.5 to 193.2 MHz, 8 seeds                   | c650635 | met   |
| Memory movers alone at 166 / 120 MHz         | 140.6 to 170.0 / 123.8 to 135.3 MHz, 8 seeds  | 8e5ac95 | sdram missed on 4 of 8 seeds |
| Input link alone at 133 / 166 MHz            | 146.0 / 178.0 MHz worst of 4 seeds            | 05e8c90 | met   |
| Output formatter alone at 100 MHz (75 MHz)   | 141.1 MHz worst of 4 seeds                    | 7c54c48 | met   |
| Sequencer alone at 120 MHz, registers at 66  | 126.4 / 85.0 MHz worst of 3 seeds             | 681eaf8 | met   |
| SDRAM efficiency with refresh (plan 70 %, target 85 %) | 90.6 % over a 4,096 by 4,096 block (`make full`) | 7a0a24d | met   |
| Full-length block bit-exact at the pins      | 4,096 of 4,096 lines (runs/full_block.md)     | 7a0a24d | met   |
| Block period 0.7 s                           | passes 1 and 2 373.1 ms, drain 448.2 ms, SDRAM busy 444.5 ms | 7a0a24d | met   |
| Whole device routed, every clock met         | link_in 108.5, link_out 109.8, ctrl 54.6 MHz met; sdram 82.1, core 59.4 MHz missed (seed 1, runs/pnr_fifth.md; core 66.6 on the seed 1 run of e07bbd2) | 44564e5 | missed |
| Hold                                         | no violation printed by nextpnr (seed 1)      | 44564e5 | no slack figure |
| Routed crossing delays (`make cdc`)          | 24 of 26 clock pairs within their bounds      | 44564e5 | missed |
| Logic against the requirements' 44,800 LUTs  | 56,686 logic cells after packing              | e07bbd2 | missed |
| EBR, multipliers, PLLs                       | 171 of 208, 96 of 156, 2 of 4                 | 05e8c90 | within device |
| Compressed image in the 16 Mbit flash slot   | 13,132,776 bits                               | 44564e5 | met   |
| Copies in separate regions after routing     | 58 of 321 copy pairs apart                    | 44564e5 | missed |

## Known issues

Each item is a missed target, a failing test or a part not yet built, with
its reason.

1. **Whole-device timing is not met.** The engine routes with the static
   placer and router2 (runs/pnr_third.md to runs/pnr_fifth.md). On commit
   44564e5, seed 1, sdram reaches 82.1 MHz against 125 and core 59.4 against
   90; link_in (108.5), link_out and ctrl meet theirs. The core reached 66.6
   MHz on the seed 1 run of e07bbd2, so placement alone moves it by 7 MHz.
   Every unit meets its clock alone, so the misses lie between units and in
   the spread of the placement: one voted enable drives each whole
   transform, the static placer spreads single transforms over half of the
   die, the message queue from sdram feeds the sequencer copies and queues
   in one cycle, and the mover and controller copies hand over walks across
   the top of the die in one cycle. The fixes named in runs/pnr_fifth.md are
   not built yet. Hold slack values are not measured (nextpnr prints hold
   only when it fails).
2. **Routing converges on only some seeds.** Seeds 1 and 3 of four routed
   on 44564e5 (seed 3: sdram 78.5, core 62.1 MHz), one of two on e07bbd2 and
   one of four on 05e8c90; the others and
   the HeAP placer left 100 to 6,200 overused wires that grew again, in the
   middle of the die where the four transforms meet.
3. **Logic use exceeds the requirements' 44,800 LUTs** (56,688 logic cells
   after packing, 67.8 % of the device). The memory movers take about 7,600
   LUT4 against 2,400 for the transpose buffers, the ingest mover alone 4,700
   for its triplicated slot rules. The transforms (about 6,000 each) and the
   phase units are within their lines.
4. **Triplicated copies are not in separate regions.** The static placer
   does not honour nextpnr region constraints (three regions on the
   sequencer alone did not converge in 15 minutes, against 12 seconds
   without them), and HeAP either found no legal place for a copy or gave a
   placement that did not route. `tools/floorplan_gen.py` and
   `flow/floorplan.py` build the regions but no routed run uses them; the
   copy check of the routed run finds 257 of 321 copy pairs overlapping.
5. **The SDRAM read capture has no working phase on channel B.** The
   capture registers sit in the fabric (an ECP5 I/O cell has one clock for
   its input and output registers), and the routed pad-to-capture delays of
   channel B spread from 0.8 to 6.9 ns against the 2.4 ns the read budget
   leaves (doc/parts/io_timing.rst). With the assumed board delays the read
   latency would also be one cycle longer than built. `make cdc` fails on
   both capture pairs and on the board reset route into an sdram
   synchronizer (11.2 ns against 8 ns).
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
   unprotected for about 60 of every N cycles.
9. **The Murphi slot model and the RTL hand-off differ:** the model uses
   sequencer grants and a ctrl-to-sdram table-load lock, the RTL the message
   set of the specification. They are not yet reconciled.
10. **The CLOCK_LOSS_TIMEOUT register has no consumer;** the monitor's loss
   time is a parameter.
11. **Release runs not done:** line coverage, the netlist smoke test of the
    whole engine and the four-state run. The full-length run passed on
    commit 7a0a24d (runs/full_block.md) with one block alone, so pass 1 did
    not share the memory with the drain of a previous block.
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
    flips the reset fanout registers.
15. **A single upset is removed within one enabled cycle or one ring turn,**
    not always in one clock cycle as the specification states: enable-gated
    transform control waits for its next enabled cycle, and the register
    file's rings take up to 15 cycles. Outputs stay masked in both cases.
16. **Planted-fault checks** cover the transform, the framing RTL and the pin
    constraints (four rows), none yet in the top level or the flow settings.
