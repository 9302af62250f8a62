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
| `flow/`        | synthesis, out-of-context and place-and-route scripts, crossing bounds, voter table, lint settings |
| `runs/`        | run records and short report excerpts                            |
| `tests/`       | test inputs (`tests/cases/`) and the planted-fault table         |

## Build and test

The test command, which CI runs from `.ci/run` as `make -j 6 test`, is

    make test

It lints the whole RTL, checks that the lint settings still report a
planted register driven from two clocks, runs the model self-tests, the Python tests, the
256 by 256 image-quality run, the pin check and its bad constraint files,
the unit testbenches (transform, phase and framing units bit-exact against
the model, link, SDRAM, the SDRAM device model's self-test, movers,
control, reset-synchronizer upsets), the
planted faults of `tests/mutations/table.tsv` (12 rows run, three listed
as equivalent), the 27 cases of the
top-level testbench bit-exact against the model with a skew model at every
gray crossing, the
levels of spi_miso, irq and fault from time zero to the first ctrl reset
under Icarus, a drawn subset of the
engine upset campaign, synthesis of the whole engine at LOG2N 12, the logic
of each unit against the requirements' table, the check of single
registers after voters, the check that every copy module has three live
copies in the engine netlist, and a pack for the LFE5U-85F CABGA554.
A clean clone passed it with an empty HOME in 884 s (commit 74cf9d8).

Runs outside CI, each rebuilding its results from committed files:

| Target          | What it does                                                        |
|-----------------|---------------------------------------------------------------------|
| `make iq`       | 4,096 by 4,096 image quality, model against float reference, into `runs/iq/` |
| `make model`    | both Murphi models and their broken variants (Debian package rumur) |
| `make pnr`      | synthesis, place and route with router2's timing-driven rip-up and its congestion step at 0.25 (`PNR_SETTINGS`) (`SEEDS="1 2"` side by side), multiplier and memory groups fixed by `BLOCK_KINDS`, copy moves of `COPY_RULES`, failing-path and hold report, copy placement check and picture, compressed bitstream, summary; a seed still routing after `PNR_TIMEOUT` (7,200 s) fails |
| `make full`     | three 4,096 by 4,096 blocks through the engine in Verilator at the sustained input rate, bit-exact at the pins against the model, block period, step times, SDRAM efficiency and input staging fill, about four hours, with a checkpoint every 5 minutes and `make -C tb/full resume` (runs/full_block.md) |
| `make spi-table` | the normal top-level case with the whole take table loaded over SPI at 2.5 MHz, bit-exact against the model, about 45 minutes |
| `make cdc`      | routed delay of every clock-domain pair against `flow/crossings.tsv`, after `make pnr` |
| `make replay-seedN` | seed N routed again from the placement that `make pnr` dumped, with `REPLAY_OPTIONS` or `REPLAY_SETTINGS`, and router2's congestion heatmaps summarized at `REPLAY_ITERATIONS` |
| `make ooc-fft`  | the transform alone at 120 MHz on three seeds                       |
| `make ooc-movers`, `make ooc-write_buffer` | the movers with the core to sdram queue, and the write buffer alone, at 166 / 120 MHz on three seeds (runs/movers_ooc.md) |
| `make fault`    | the unit upset campaigns and the engine campaign: every triplicated bit flipped in the top-level testbench, single and double errors in every SECDED RAM |
| `make coverage` | line coverage of `rtl/` under the top-level cases, 90 % required; it fails while a case fails |
| `make fourstate` | normal and link-reset cases under Icarus, unknowns counted on every control pin after reset |
| `make netlist-engine` | the synthesized engine at LOG2N 6 in the top-level testbench, normal case |
| `python3 tb/netlist/run.py` | synthesized transform and SDRAM controller against their RTL |
| `make release`  | every run above except `spi-table` and `ooc-fft`, side by side, with `pnr` on seeds 1 to 4 without copy moves and `cdc` after it, about five hours (runs/release_1_0.md) |

`make pnr` applies both copy rules with `COPY_RULES=regions,tiles`: it
places each seed once and then moves the copies of each control unit into
three bands cut from that placement (`COPY_SCOPE=unit`), leaving as placed
any unit whose cut would move more than `COPY_BUDGET` cell-tiles
(*Chirp-Scaling Engine: Floorplan*, section 2). That flow routes, but the
seven largest control units keep their interleaved copies and the clocks
are lower (runs/copy_regions.md), so the routed figures below were made
with `COPY_RULES=` (no copy moves), as the release run and
runs/pnr_ninth.md to runs/pnr_eleventh.md.

Before its placement, `make pnr` also fixes each multiplier group in
a whole DSP block and each memory of eight or more block RAMs on one run of
neighbouring EBRs, beside the logic that a free first placement put on
their nets (`BLOCK_KINDS`, *Chirp-Scaling Engine: Floorplan*, section 3).
Without it, routing converged on one seed in four, and with it on three
(runs/route_study.md, runs/release_1_0.md).

`build/` holds every product and is never committed.

## Release 1.0

Release 1.0 is commit 6c0c093. Its release runs were made from clean
checkouts: the simulations, campaigns and models on 34dffe1 and the place
and route on d560401, both with the release's RTL, constraints, models and
testbenches (runs/release_1_0.md). The figures of the status table below
come from those runs where their commit is 34dffe1 or d560401.

Met at the release: the image quality, the 17 top-level cases bit-exact,
three full-length blocks bit-exact at the 0.7 s period, line coverage
(92.6 %), the four-state run, the Murphi models, every single upset of the
engine's copies masked, hold on every clock, the routed crossing bounds and
the image size. Not met, each with its reason
under known issues:

- Whole-device timing. Three rounds of fixes from the path reports (runs
  10, 12 and 13 of runs/pnr_seventh.md and runs/pnr_eighth.md) and a
  fourth on the phase rotator (run 14) have left core and sdram short of
  90 and 125 MHz on every routed seed, and link_in short of 100 MHz on all
  routed seeds of the release but one. By the requirements'
  rule the release goes on with these clocks listed as missed. The best
  figures are 88.6, 110.2 and 104.7 MHz (run 13 seed 1, a5ba26c), and
  86.8, 97.5 and 112.3 MHz on the release run's seeds.
- Routing on every seed (three of four route on the release flow).
- The copies in separate regions on a routed run.
- Removal of an upset in one cycle (77 copy bits stay apart from their
  peers until their unit next loads).
- The netlist smoke test of the whole engine, whose back door no longer
  fits the netlist and whose SPI-load run did not finish.

## Since release 1.0

The RTL has changed since the release in the input link, the crossings'
reset handshake and the movers' reset stages (runs/pnr_ninth.md), and in
two reset behaviours. A good frame that ends while the input staging is
held is now counted in DROPPED_FRAMES, and the SPI port ignores a
transaction whose chip select fell before a ctrl reset ended. The unit
testbench cases for both, written from the documents, fail on the release
RTL and pass now. The netlist smoke test passes again through a back door
into the three sequencer copies. The 17 top-level cases, coverage, the
four-state run, the netlist smoke test and the upset campaigns were
repeated on the RTL of 7e0b6ac, and the full-length run, the SPI table
load, the image-quality run and the Murphi models were not (known issue 9).

The tenth timing round (runs/pnr_tenth.md, runs 22 to 25) then changed the
RTL for timing only. Each copy of the transform enables, the SDRAM
controller's port registers and the staging view selects forms its next
value through a LUT of its own, because synthesis had shared one LUT among
the copies and the packer left the others loose, up to 155 tiles away. The
controller's local reset is cut into 18 leaves, the sdram-core message
queues have a triplicated input stage at their write side (one more sdram
or core cycle for a message), the board reset filters take the pad sample
into a register of their own (one more sdram cycle of assertion), and the
twiddle ROM check is split over its register. On 24fc4a4 the lint, tool
tests, unit testbenches, 17 top-level cases, `make postvoter` and
`make tmr` pass. The upset campaigns, coverage, the four-state run, the
netlist smoke test, the SPI table load, `make iq` and `make model` were
later repeated on 12a2e5f, which has the same RTL (status table).

The eleventh round (runs/pnr_eleventh.md, runs 26 and 27) routes with
router2's timing-driven rip-up, which removed the router detours behind
most failing paths, and changes the RTL of the groups that runs 24 and 25
left. The controller's queue write and the movers' messages each take one
more sdram cycle, the sequencer copies register the queues' ready and may
write a queue every fourth cycle, the phase expander's line takes and the
pass 3 event counts are registered, and the pass advance is decided from
the registered queue count in copies with logic of their own. Each change
was measured out of context before and after. On ce99dd7 CI's checks and
the unit upset campaigns of the changed units pass, and the full-length
run was not repeated (known issue 9).

The RTL then changed for defects found against the documents
(runs/pnr_twelfth.md). Ingest judges each line held in the input staging
under the settings in force when it was held, and the open of a slot
reports a waiting block lost. The clock monitor's beacon synchronizers
follow the beacon through a ctrl reset, the link counts are cleared by the
board reset alone, and every gray word that crosses between domains is held
through a reset of its own side until the other side holds. Output-pin
registers start at their reset values, and the lint waiver of the DDR
models names their files. Five new top-level cases (one with a skew model
at every gray crossing), a power-up level check and a lint self-test each
failed on the RTL before and pass now, and a sixth case stops the clock with
the beacon low. The write buffer's address copies and the
movers' reading of the core-to-sdram queue were changed for timing. Run 29
laid out the tree of 286c914, on which the release checks of the status
table were repeated, except `make full`, `make spi-table`, `make iq` and
`make model` (known issue 9).

The RTL then changed for two more ingest defects and for the crossing
paths that run 29 showed (runs/pnr_thirteenth.md). Ingest keeps a record of
the accept and the expected take for each input staging position, so a
line that arrives between two settings snapshots is judged under the
first, and it keeps the closed, last and waiting blocks by take and block,
so a new take may reuse the number of the block that it closed. Three new
top-level cases failed on the RTL before and pass now. The gray pointers of
the clock-crossing queues load the code of their binary successor, and each
committed count copy of the input staging forms its next value from its
own vote. Runs 30 and 31 laid out the trees of b2019c9 and 778d45f, and
the release checks of the status table were repeated on 778d45f, except
`make full`, `make spi-table`, `make iq` and `make model` (known issue 9).

The RTL then changed for one more ingest defect and for the routes of run
31 (runs/pnr_fourteenth.md). Ingest registers the verdict of both the
third and the fourth line record, and the view of the partner comparison
picks one, so a line that arrives while ENABLE is clear behind two frames
of another take is no longer written as the partner of a waiting line. The
new top-level case failed on 778d45f and passes now. Each ingest copy
registers the staging hold three times and the head block and the release
twice, each pass copy registers both buffer holds apart, and the write
buffer selects its fetched pointer after the adder. Runs 32 and 33 laid
out the trees of 817fa77 and c2586db, and the release checks of the status
table were repeated on c2586db, except `make full`, `make spi-table`,
`make iq`, `make model` and the netlist smoke test (known issue 9). `make
pnr` now stops a seed after two hours instead of 90 minutes. A later
commit (dcbbc5c) replaced the movers' own copy register module with
lin_copy, which was the same module; on that tree synthesis gives the same
LUT, flip-flop and postvoter counts, and the 27 top-level cases and the
unit upset campaigns pass.

Run 34 laid out dcbbc5c and placed and routed every seed exactly as run 33
(runs/pnr_fifteenth.md). Each diverging seed was then routed again from its
own placement with router2's heatmaps (`make replay-seedN`). The overuse
that router2 cannot remove sits at one spot per seed, none in the ingest
mover, and it rises because router2 raises the cost of a shared wire by 2
in every iteration while the arcs of each clock pair's longest paths are
weighted by their delay, so the other nets detour ever further. `make pnr`
now sets that step to 0.25, and with it run 36 routed all four seeds of
dcbbc5c. The RTL did not change.

## Status

Each figure names the commit whose tree produced it. Out-of-context figures
were measured on the tree that the named commit added. Routed figures come
from the run records in `runs/`.

| Target                                       | Figure                                        | Commit  | State |
|----------------------------------------------|-----------------------------------------------|---------|-------|
| PSLR within 0.2 dB of the float reference    | worst difference 0.06 dB (azimuth), figures unchanged since 34dffe1 | 12a2e5f | met   |
| ISLR within 0.2 dB of the float reference    | worst difference 0.01 dB                      | 12a2e5f | met   |
| Resolution within 3 %                        | worst difference 0.04 %                       | 12a2e5f | met   |
| Seed expansion phase error (0.01 rad)        | 2.2e-5 rad                                    | 12a2e5f | met   |
| RTL bit-exact with the model, short blocks   | 27 of 27 top-level cases exact at LOG2N 6, with a skew model at every gray crossing (`make tb-top`, and CI) | c2586db | met   |
| Every triplicated bit of the engine flipped in the top-level testbench | 14,097 copy bits in 96 one-copy batches, all masked, 68 not removed before the case ended (`make fault`); with the vote held in every copy all 12,612 bits of c0bde76 removed within 76 ns, at 4,365 LUTs (runs/fault_engine.md) | c2586db, c0bde76 | masked; removal missed |
| Unit upset campaigns                         | 19 of 19 campaigns pass, 10,206 copy bits masked, 1,034 SECDED errors as required | c2586db | met for the units tested |
| SECDED single errors corrected, doubles flagged | engine: 319 singles bit-exact, 10 of 16 doubles flagged and 6 never read | c2586db | met where read |
| Single registers after voters                | 0 unlisted; 282 waived with their protection, 342 open (`make postvoter`) | c2586db | open rows listed |
| Three live copies of every copy module in the engine netlist | 11 modules, fft_tmr_reg 927 instances in 308 groups, core_advance_copy 18 in 6 (`make tmr`) | c2586db | met   |
| Planted faults caught by CI's checks         | 12 of 12 run (transform, framing, sequencer, drain mover, SDRAM scheduler, two constraints, synthesis script, two voter-table rows, lint waivers), rows 10, 13 and 14 listed as equivalent, each planted copy built first; all 12 caught again in the clean-clone CI run of c78690f (RTL of c2586db) | 10c71d9, b63fb90, c78690f | met   |
| Synthesized netlist matches RTL (units)      | transform, multiplier and SDRAM controller, 8 cases | 92cf551, 6c74005 | met for those units |
| Line coverage of the RTL (90 %)              | 92.8 % of 3,771 lines, nothing excluded, 60 lines not built counted as missed, 27 cases (`make coverage`) | c2586db | met   |
| Four-state run, no unknown control output    | normal and reset_link_in: no unknown pin after reset, both bit-exact (`make fourstate`); spi_miso, irq and fault low from time zero (`make powerup`, CI) | c2586db | met |
| Netlist smoke test of the whole engine       | fails before the run: the back door's rule finds the sequencer copies' head valid feeding logic besides its register, on the netlists of 778d45f, 286c914 and 63b4477 alike (`make netlist-engine`); it passed on 12a2e5f (128 frames bit-exact, 925 s) | 778d45f, 63b4477 | failing, known issue 10 |
| Transform alone at 120 MHz (core 90 MHz)     | 128.5 to 136.1 MHz, 3 seeds                   | 92cf551 | met   |
| Phase units alone at 120 MHz                 | 135.3 to 141.7 MHz, 3 seeds                   | 36134f9 | met   |
| SDRAM controller core alone at 166 MHz (125 MHz) | 166.4 MHz, seed 1                         | 7cfc9a8 | met   |
| Controller and movers together at 166 / 120 MHz | 166.5, 166.6, 161.6 / 164.5, 146.7, 159.5 MHz, 3 seeds (runs/mem_ooc.md) | 4c4f2d8 | sdram missed on one seed |
| Movers with the core to sdram queue at 166 / 120 MHz | 144.9, 157.4, 163.2 / 165.8, 158.2, 162.5 MHz, 3 seeds, misses inside the ingest copies (runs/movers_ooc.md) | bb0e65e | sdram missed |
| Movers with the queue, ingest line records, at 166 MHz | stalled, 160.3, 156.1 MHz on seeds 1 to 3, against 159.4, 158.1, 151.8 on 4468d72 with the staging ports driven (runs/movers_ooc.md) | 7f5e90c | sdram missed |
| Movers with the queue, pointers from the binary successor, at 166 / 120 MHz | 150.3, 157.6, stalled, 154.2 / 156.8, 163.0, -, 150.6 MHz on seeds 1 to 4, no queue path failing (runs/movers_ooc.md) | bfa2f4c | sdram missed |
| Movers with the queue, verdict pick and copy registers of ingest, at 166 / 120 MHz | stalled, 154.3, stalled / -, 155.5, - MHz on seeds 1 to 3, 11 failing endpoints inside the ingest copies, at most 0.46 ns short (runs/movers_ooc.md) | 817fa77 | sdram missed |
| Write buffer alone at 166 / 120 MHz          | 175.1, 174.1, 181.7 / 159.8, 169.7, 173.9 MHz, 3 seeds | bb0e65e | met   |
| Input link alone at 133 / 166 MHz            | 144.0 to 150.0 / 168.4 to 174.3 MHz, 4 seeds  | 065fb80 | met   |
| Output formatter alone at 100 MHz (75 MHz)   | 141.1 MHz worst of 4 seeds                    | 7c54c48 | met   |
| Sequencer alone at 120 MHz, registers at 66  | 122.2 to 125.3 / 92.7 to 101.2 MHz, 3 seeds   | 48d730c, 36134f9 | met   |
| SDRAM efficiency with refresh (plan 70 %, target 85 %) | 90.3 % over three blocks in steady state, 91.0 % with ingest, passes and drain overlapping | 34dffe1 | met, not repeated on the current RTL |
| Full-length blocks bit-exact at the pins     | three 4,096 by 4,096 blocks in steady state: 12,288 of 12,288 lines (runs/release_1_0.md) | 34dffe1 | met, not repeated on the current RTL |
| Block period 0.7 s                           | 700.000 ms pass 1 to pass 1 for blocks 1 to 3; passes 1 and 2 373.1 to 403.2 ms, drain 448.2 to 449.3 ms, input staging at most 2 of 4 lines | 34dffe1 | met, not repeated on the current RTL |
| Take table loaded over SPI at 2.5 MHz        | whole table, normal case bit-exact (`make spi-table`, 2,428 s) | 12a2e5f | met   |
| Murphi slot and scheduler models             | 1,644,530 and 399,788 states, 12 of 12 broken variants caught | 12a2e5f | met, two slots |
| Whole device routed, every clock met         | run 36 (netlist of dcbbc5c, flow of d153f80): all four seeds routed, link_in 101.6/105.5/108.4/102.6, sdram 116.3/95.0/116.6/106.8, core 90.0/89.4/78.9/90.3 MHz on seeds 1 to 4, core met on seeds 1 and 4, link_out and ctrl met. Run 34 (dcbbc5c, the flow before) routed seed 3 only, at sdram 100.7 and core 77.7 MHz, as run 33 on c2586db. Run 27 (ce99dd7) routed three of four at sdram 102.0 to 115.8 and core 88.7 to 89.3 MHz (runs/pnr_fifteenth.md) | d153f80, dcbbc5c | missed |
| Hold, worst slack per clock                  | 0.327 ns worst on the four routed seeds of run 36, no negative endpoint, agreeing with nextpnr | d153f80 | met   |
| Routed crossing delays (`make cdc`)          | 18 of 18 checks within their bounds on each of the four seeds of run 36, the board reset and SDRAM pins included | d153f80 | met   |
| Logic against the requirements' unit table   | 62,163 LUT equivalents in synthesis, 65,267 logic cells after packing (78.0 %); each unit in the table below | c2586db | estimates, see table |
| EBR, multipliers, PLLs                       | 171 of 208, 96 of 156, 2 of 4                 | c2586db | within device |
| Compressed image in the 16 Mbit flash slot   | 14,096,216 to 14,211,224 bits on the four seeds of run 36 | d153f80 | met   |
| Copies in separate regions after routing     | with the copy moves of `make pnr` (run 27 seed 5) 67 failures of the copy check, 21 register bits in a shared tile, the largest control units left as placed; seed 6 with the moves did not route | ce99dd7 | missed |

The logic of each unit, from `make units` on the synthesized engine of
c2586db, is listed below against the estimates of the requirements' unit
table. A LUT equivalent counts a LUT4 as one, a carry cell as two and a
16 by 4 RAM as six. The estimates are not targets.

| Unit (requirements' line)                   | LUT eq. | Estimate | FF     | EBR | Reason for the difference |
|---------------------------------------------|---------|----------|--------|-----|---------------------------|
| Input link receiver, deframer, CRC          | 3,044   | 1,500    | 2,034  | 16  | framer, staging pointers, header view and clock-loss monitor held in three voted copies with one synchronizer per copy, each copy loaded through a LUT of its own so that the packer keeps it beside its logic |
| SDRAM controller, tiled addressing          | 4,241   | 3,600    | 2,485  | 0   | three controller copies with registered ports, each voting the movers' requests itself, and 16-word write queues written through a stage per copy |
| Transpose tile buffers                      | 9,892   | 2,400    | 5,734  | 40  | the line counts here include the three movers' triplicated slot rules and walks (ingest about 4,900 on ce99dd7, and about 1,000 more with the line records of 778d45f), which the estimate leaves to the address generators, and the presence map with SECDED |
| 4,096-point streaming FFT/IFFT (4)          | 24,968  | 24,000   | 21,729 | 78  | within 5 %, each enable copy voting for itself |
| Phase generator and applier (2)             | 5,893   | 6,400    | 6,298  | 20  | within the line |
| Output formatter and link transmitter       | 36      | 1,500    | 61     | 0   | most of its cells are named after top-level nets and fall under Other |
| Triplicated sequencer, registers, scrubber  | 5,424   | 5,400    | 4,227  | 0   | within 1 % |
| Other (pass control and readers, exponent sets, output buffer, four triplicated crossings, counters, resets) | 8,665 | - | 5,459 | 17 | not in the table |
| Total                                       | 62,163  | 44,800   | 48,027 | 171 | nextpnr packs 65,267 logic cells (78.0 %) |

## Known issues

Each item is a missed target, a failing test or a part not yet built, with
its reason.

1. **Whole-device timing is not met.** The sdram clock (125 MHz) is missed
   on every routed seed and the core clock (90 MHz) on two of the four seeds
   of the last run. Ten rounds of RTL fixes from the path reports
   (runs/pnr_seventh.md to runs/pnr_tenth.md) removed long single routes one
   group at a time, most of them at copy flip-flops left without a LUT of
   their own. The eleventh round (runs/pnr_eleventh.md) found that the
   remaining hops were router detours through congested tiles, far longer
   than their distance, and routes with router2's timing-driven rip-up. On
   the placements of run 25 that alone met core on seed 2 (90.8 MHz) with
   sdram at 124.1 MHz, 0.06 ns short on four endpoints (run 26). With this
   round's RTL as well (run 27, ce99dd7), core missed by 0.09 to 0.17 ns on
   each routed seed. The loose write-buffer address copies and the voted
   queue head behind run 27's worst sdram paths were then mended, and seed 1
   of run 28 met core (91.4 MHz, sdram 118.4). The mends of the ingest
   settings rule and of the gray crossings (run 29, 286c914) lengthened the
   ingest copies' slot rules and put a gray step with seven levels behind
   each queue pointer's reset vote, so run 29 meets core on seed 4 only
   (91.0 MHz) and reaches sdram 100.1 to 115.3 MHz, and seed 1 misses
   link_in (71.8 MHz) on the staging's written count copies, which share one
   next-value LUT (runs/pnr_twelfth.md). With the pointers loaded from the
   binary successor, each count copy stepped from its own vote and the
   ingest line records (run 31, 778d45f), link_in is met on both routed
   seeds (101.8 and 104.1 MHz) and those paths are gone, but sdram reaches
   109.3 and 102.2 MHz and core 83.0 and 89.6 MHz (runs/pnr_thirteenth.md).
   With the ingest hold and head block in registers of their own (run 32,
   817fa77) those routes are gone too, but the two routed seeds reach sdram
   91.0 and 99.6 MHz and core 80.7 and 82.6 MHz, and link_in misses on seed
   3 (98.6 MHz). Their worst paths are long routes between copies and votes
   in the pass mover and write buffer, the release from ingest into the
   staging, the exponent set scrub and the pass 1 and 2 control, and a view
   register at the head of the partner comparison that the run's own change
   had put there. Run 33 (c2586db) mends the first and the last of these,
   and its one routed seed (seed 3, run 33b) meets link_in at 106.3 MHz but
   reaches sdram 100.7 and core 77.7 MHz, on the write buffer's fetch and
   the pass 1 and 2 control copies, behind routes of 2 to 3.7 ns
   (runs/pnr_fourteenth.md). Run 34 (dcbbc5c) repeats run 33 exactly. With
   router2's congestion step at 0.25 (run 36, d153f80) all four seeds route,
   and core meets 90 MHz on seeds 1 and 4 (90.0 and 90.3 MHz), but sdram
   reaches 95.0 to 116.6 MHz and core 89.4 and 78.9 MHz on seeds 2 and 3, on
   an ingest release path behind a 2.94 ns route, the pass mover and the
   pass 1 and 2 control copies (runs/pnr_fifteenth.md). The best figures per
   clock are link_in 121.7 (run 22 seed 1), sdram 124.1 (run 26 seed 2) and
   core 93.3 MHz (run 20 seed 1). Hold is met on every clock.
2. **Routing converges on every seed only with a slower congestion step.**
   With the multiplier and memory groups fixed before placement
   (runs/route_study.md), 31 of the 32 release-flow seeds of runs 18 to 25
   routed, in 51 to 147 router2 iterations. With the timing-driven rip-up of
   runs 26 to 29, twelve of thirteen release-flow seeds that were let finish
   routed, but a seed that misses a clock keeps ripping up for 1,500
   iterations (2,000 to 3,000 s of router time), and seed 1 of run 27
   diverged to 16,226 overused wires by the 90-minute time-out. Its
   placement diverged without the rip-up as well. Seed 1 of run 23 (7915ed6)
   did not route either. On the trees with the ingest line records, seeds 2
   to 4 of run 30 and seeds 2 and 4 of run 31 came down to between 14 and
   4,316 overused wires and then rose under the rip-up to 13,000 to 31,000
   before they were stopped or timed out (runs/pnr_thirteenth.md). Seed 4 of
   run 32 and seeds 1, 2 and 4 of run 33 did the same, from 251 to 692
   overused wires at iterations 30 to 45, and seeds 1 of run 32 and 3 of run
   33, which had at most one overused wire from iterations 212 and 275, were
   stopped by the 90-minute limit at iterations 1,333 and 1,414 of the rip-
   up's 1,500 (runs/pnr_fourteenth.md). Under the present limit of two hours
   seed 3 of run 33 routes, so one seed of four routes on c2586db, and
   dcbbc5c lays out exactly the same (run 34). Routed again from their own
   placements, the diverging seeds keep their overuse at one spot each, none
   in the ingest mover: the register file copies at the left edge among the
   input link (seed 1), the 2D phase table's decode beside its block RAMs
   (seed 2), and IFFT stages at the centre (seed 4). router2 raises the cost
   of a shared wire by 2 in every iteration and weighs it by the arc's
   criticality, so the arcs of each clock pair's longest paths stay on the
   spot and the other nets detour ever further (runs/pnr_fifteenth.md). With
   the step at 0.5 two seeds of four route (run 35), and at 0.25 all four
   (run 36), which `make pnr` now uses. The margin is thin. Seed 1 diverged
   in its replay at 0.25, which lacks the placer's LUT input permutation,
   and seed 2 diverged at 0.5 where its replay routed. The alternate weights
   stalled, and a heavier history diverged on every seed. Without the fixed
   groups one seed in four routed (runs 13, 14 and the release run on
   34dffe1).
3. **The copies are not in separate regions on a routed run.** The three
   copies of each control unit must lie in three disjoint regions, a few
   per clock domain, and no two copies of a register bit may share a logic
   tile (*Chirp-Scaling Engine: Specification*, section 9). nextpnr's
   static placer does not converge with region constraints on this
   engine, so `make pnr` now places once and moves the copies of each unit
   into three bands cut from that placement by legal tile and slice trades
   (*Chirp-Scaling Engine: Floorplan*, section 2; runs/copy_regions.md, runs
   M0 to M4). In the release placement the copies of the ingest mover, the
   register file, the SDRAM controller and the sequencer lie interleaved
   tile by tile, and separating them needs 19,500 to 24,600 cell-tiles of
   moves each. With every unit moved, router2 began at 31 % more overused
   wires and did not converge, so units whose cut costs more than 2,500
   cell-tiles (seven of 19) keep their placement and fail rule 1. With that
   limit the flow routed seeds 1 and 3 of 7253342 and seed 6 of 24fc4a4,
   with 24 and 21 of 51 groups apart and 5 to 11 register bits in a shared
   tile, but the clocks fell (core 44.5 and 68.0 MHz on 7253342, sdram 60.3
   on seed 6 of 24fc4a4), partly through a pass-mover counter whose LUTs
   move with the drain copies. Seed 5 of 24fc4a4 did not route (21,993
   overused wires at the time-out). With the timing-driven rip-up on
   ce99dd7, seed 5 with the moves routed with 67 failures of the copy
   check and 21 register bits in a shared tile at core 64.9 and sdram
   87.1 MHz, and seed 6 did not route (runs/pnr_eleventh.md). The
   specification's regions per clock domain put the sdram copies 60 to 70
   tiles apart and did not route (run C1). The release runs are placed
   without moves, where 1,176 of 1,450 register bits share a tile (run 25
   seed 2).
4. **Logic use is over the requirements' estimates** (62,163 LUT
   equivalents, 65,267 logic cells after packing, 78.0 % of the device,
   c2586db; table above). The transforms, phase units and control copies
   are within their lines. The memory movers take 9,900 against 2,400,
   because the triplicated slot rules and walks of the three movers are
   counted there (the ingest mover alone about 4,900 on ce99dd7, and the
   movers 1,088 more on 778d45f than on 286c914, mostly the ingest copies'
   line records and kept takes); the input link and the controller grew with their copies, and the input link's copies take
   about 850 more since each is loaded through a LUT of its own (e38cc89).
   No logic was cut to meet the
   estimates, and none of the movers' rules was found removable without
   losing the masking of a single upset.
5. **Single control registers after voters remain.** `make postvoter` lists
   342 registers in open rows of `flow/postvoter_waivers.tsv` (netlist of
   c2586db): the message words and valid bits held in the movers, the
   event counts on the source side of the register file, the transforms'
   per-stage `ahead` registers, the presence map write, the pass read
   pipeline, the ingest tag, the drain read buffer, the pass credit
   decision, and core_glue's pass and drain reports. Each is a real single
   point: an upset changes a message, a count, a word or a line. The check
   also misses registers behind further logic and enables or resets driven
   by a vote (*Chirp-Scaling Engine: Hold and Voter Checks*, section 2).
   The waiver rows match the register names that synthesis gives, which
   move when nearby logic changes, so rows have had to follow renamed
   registers after unrelated edits.
6. **Other state still unprotected:** the phase expander's arithmetic
   registers (value_6, previous, word_3 to word_5, last_row, term_value,
   weight_half, phi3_weight), the queue counts and pointers behind the
   triplicated mover strobes (an upset there adds or drops one word), the
   controller's word_error register (a false error report), the one-cycle
   staging register of the take-table word in core_glue, and the header
   result register beside the staging's last sample register. The SDRAM pin
   registers and their fabric stages are single by rule, with the mode-word
   mitigation of the specification, section 9.
7. **Some upsets are not removed before the case ends.** The triplicated
   control registers of the transforms, reorder buffers and phase units
   load only while their unit is enabled, so an upset copy stays apart from
   its peers until the next load, although it is outvoted throughout. The
   specification asks for removal in one cycle. Holding the vote in every
   copy met it in the engine campaign on c0bde76 (all 12,612 bits back
   within 76 ns) but cost 4,365 LUT equivalents and left no seed routable
   (run 13a), so it was taken out. Applying it only to the registers with
   long load intervals was not tried. The register file's rings take up to
   15 cycles, as before.
8. **The engine upset campaign fails its removal check.** The full campaign
   on c2586db flipped 14,097 copy bits in 96 one-copy batches and every
   one was masked at the outputs, but 68 bits (rotator markers, position
   and valid copies of the pass 1 and 2 transforms, phase units and reorder
   buffers, flipped at 958 to 1,500 µs) still differed from their
   peers when the normal case ended, so `make fault-engine` exits 1 (79 bits
   on 778d45f, 66 bits
   on the RTL of 7e0b6ac, runs/fault_engine.md, item 7). The campaign uses
   the normal case only, with one time per bit, times removal in nanoseconds
   rather than cycles of each clock, and finds 31 % of copy bits observable
   (15 of 48 sampled on c2586db). Six of 16 double errors were never read
   before the case ended. The copy name pattern misses the reset synchronizers, the
   reset fanout stages and the rotator wrap copies, which the campaign adds
   by name. The RTL of the eleventh timing round was run through CI's
   short subset of this campaign only.
9. **Release checks not repeated on the current RTL.** On c2586db the 27
   top-level cases, the unit upset campaigns, coverage, the four-state run,
   the engine upset campaign and the layout (run 33) were repeated. The
   netlist smoke test was last run on 778d45f (known issue 10). The SPI
   table load, `make iq` and `make model` last ran on 12a2e5f. The model,
   the tools behind `make iq` and the Murphi models have not changed since,
   but the SPI table load runs the RTL. `make full` last completed on
   34dffe1, so the full-length block period and SDRAM efficiency of the
   present RTL, which adds a cycle to several message paths, are not
   measured. The transform alone out of context (`make ooc-fft`) was last
   run on 92cf551.
10. **The netlist smoke test fails before it runs.** Its back door forces
    the head registers inside the three sequencer copies and the crossing's
    data register, found by a rule on the netlist that stops on anything
    else (runs/netlist_backdoor.md). Since the sequencer copies register the
    queue's head valid with their own take (ce99dd7), synthesis feeds the
    masked valid into further logic as well as its register, and the rule
    stops with "ctrl_in_valid of sequencer copy 0 is not registered by a
    flip-flop" on the netlists of 778d45f, 286c914 and 63b4477 alike. The test last
    passed on 12a2e5f. The load through the netlist's own SPI port
    (`NETLIST_TABLE=spi`, about 3.5 hours) has not finished a run
    (runs/release_checks.md).
11. **The SDRAM budgets rest on assumed figures.** The margins of the
    I/O-cell capture (read setup 0.444 ns, hold 2.654 ns; command setup
    0.580 ns) use assumed board and device figures (*Chirp-Scaling Engine:
    I/O Timing*, sections 3 and 4), nextpnr gives no clock skew or insertion
    delay, and the skew of the forwarded clock between the top and bottom
    banks is unmeasured. Hold is computed with the global clock arrival
    taken as zero, as nextpnr takes it. sdram_core keeps the old capture
    registers as one stage of the read latency of 11.
12. **The controller and the movers miss their out-of-context clock on
    some seeds.** With this round's controller changes (4d221b2) the
    controller core alone reaches 176.9 and 169.3 MHz on seeds 1 and 2
    against 166 (runs/sdram_ooc.md). With the mover changes (c609cee) the
    movers alone reach 159.2 to 163.4 MHz on three seeds, and the
    controller with the movers 154.2 and 151.1 MHz on seeds 1 and 2
    (runs/mem_ooc.md). With the write buffer's address copies and the
    movers' per-copy message registers (bb0e65e) the movers with the core
    to sdram queue reach 144.9, 157.4 and 163.2 MHz, and the write buffer
    alone meets 166 MHz on all three seeds (runs/movers_ooc.md). The
    movers' failing paths all lie inside the ingest copies' slot rules,
    except one read pointer path of the queue on seed 3. With the line
    records of ingest and the queue pointers loaded from the binary
    successor, the movers with the queue reach 160.3 and 156.1 MHz on seeds
    2 and 3 (7f5e90c, against 159.4, 158.1 and 151.8 on 4468d72 with the
    staging ports driven), with 4 failing endpoints each: the ingest
    copies' phase and message-word logic, one queue pointer, and the
    comparison of the second or third line with its record, at most
    0.38 ns short (runs/movers_ooc.md). With the ingest copy registers of
    817fa77, seed 2 reaches 154.3 MHz with 11 failing endpoints inside the
    ingest copies, at most 0.46 ns short, and seeds 1 and 3 stalled in the
    placer. c2586db was not run out of context. The controller
    was not run out of context on this tree (*Chirp-Scaling Engine: SDRAM
    Controller* and *Memory Movers*, timing sections).
13. **The Murphi slot model covers two slots.** It now uses the RTL's
    message set (1,644,530 states, 9283e7d), but three slots did not finish
    in 5 minutes (over 8.4 million states), and it assumes that a table load
    outlasts a SLOT_OPEN in flight.
14. **The top-level CI cases load the take table through a back door.**
    `make spi-table` loads the whole table over SPI and passed (2,552 s,
    34dffe1), but is outside CI. CLOCK_LOSS_TIMEOUT now sets the
    monitor's loss time, tested in the link unit test only.
15. **Planted faults** (15 rows, 12 run and caught, rows 10, 13 and 14
    equivalent) check the top-level RTL with the normal case only, and
    `flow/crossings.tsv` has no pool, because its bounds are checked only
    against a routed log (`make cdc`, outside CI). A waiver widened in the
    voter table would pass every check of CI, so no such fault is
    planted. A widened lint waiver fails only if it hides the planted
    two-clock registers of `make lint-selftest`. Row 10 is equivalent on
    the netlist of 10c71d9 only. Rows 13 and 14 retarget waiver rows that
    match no register of the netlist of 286c914, and row 15 was drawn in
    their place. A constraint row is judged by the pin check alone. The synthesis
    row adds a synthesis at LOG2N 8 (about 280 s) to the mutants stage,
    and CI has not been timed since.
16. **The multiplier blocks are simulated only in the netlist tests.** The
    core multipliers keep their product in the MULT18X18D output register,
    which is instantiated for synthesis only; RTL simulation uses a fabric
    register with the same enable. The netlist tests match the RTL.
17. **Tool limits.** `tools/unit_usage.py` attributes cells by name, so
    cells named after top-level nets fall under "Other" (the output
    formatter shows 36 LUTs). `tools/timing_paths.py` takes an unrouted
    clock from a port of an out-of-context unit as ideal, as nextpnr does.
    It was run on the movers and write buffer runs only, and the bridge
    and pass 1/2 runs were not repeated with it. The copy placement check
    finds copy cells by name. Out of context, pass 3 stalls in the static
    placer at 20 % block RAM overlap, so its figures in runs/core_ooc.md
    were made with the HeAP placer.
18. **The SDRAM device model stores unknown data for a write one edge after
    a read.** Its own read word returns through its write-data input, so a
    WRITE on the edge after the last read word stores `xxxx` without a
    violation, where a device would store the word (*Chirp-Scaling Engine:
    SDRAM Controller*, section 8). The controller never issues that
    sequence in the tests run, which stay bit-exact.
19. **Defects read from the RTL and not yet tested.** After an sdram
    reset, the block that was in ingest is reported lost and its later
    frames are sent as a partial block with the same number, where a core
    reset drops them. A decoded write waits in the shift register with no
    guard against the next transaction, which is safe only because the
    register file takes it within tens of ctrl cycles, well before the next
    transaction can end at 2.5 MHz.
20. **Smaller gaps in the checks.** The full-length testbench and its
    report read the counters 0x40 to 0x4D only, so SEQUENCE_ERRORS is
    checked in every top-level case but not in `make full`. The copy
    placement check groups the board reset filters by domain (six groups
    of three), as on the routed runs of runs/pnr_tenth.md. The copy
    name pattern of the upset campaigns (`TMR_COPIES`) still matches only
    copies 0 to 2, so the board reset filters 3 to 18 are left out of the
    engine campaign.
21. **Limits of the ingest and crossing rules.** A CRC drop that ingest
    counts while it reports a slot's close, in the cycle that opens a slot,
    or after an sdram reset before it may open slots flags no block
    (*Chirp-Scaling Engine: Interface*, section 4). The link-side event sums
    of the register file are still cleared by a link_in reset, so an event
    in that window is not counted. The crossing words that a one-sided reset
    now holds are cleared on the edge at which the reset request falls,
    which leaves the far side 0 to 1 cycles of margin in the worst
    metastable case by analysis, not simulated. The skew model gives the
    three copies of a crossing the same mixed value and misses a second
    change before the reader's edge. The power-up check can fail only under
    Icarus, because Verilator asserts the ctrl reset at time zero. The stub
    build of the top-level testbench (`DUT=stub`) does not compile against
    the present clock generator ports.
