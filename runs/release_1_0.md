<!-- -------------------------------------------------------------------------
     release_1_0.md : clean-checkout runs of release 1.0
     ------------------------------------------------------------------------- -->

# Release 1.0 Runs

## 1 Trees and machine

The simulation and model runs were made from a clean clone of commit
34dffe1 into an empty build folder. The place-and-route run was made from a
clean clone of d560401, which adds the fixed multiplier and memory groups of
runs/route_study.md to the flow. The RTL of both trees is that of 70197b1
with one blank line removed, so synthesis gives the netlist of run 14
(runs/pnr_eighth.md). The commits after 34dffe1 change documents, the flow,
the planted-fault table and its script, and the netlist smoke test; rtl/,
constraints/, sim/, model/ and the other testbenches are those of 34dffe1.
The SPI runs (`make spi-table` and the netlist smoke test with the SPI
load) were made in another checkout of 34dffe1 with a build folder of its
own. The runs shared a 15-core machine with each other, with CI and with
placement studies (load 3 to 17), so the wall clocks are those of a loaded
machine.

## 2 Results

The results of the release runs are listed below. `make release` runs the
same targets side by side.

| Check                             | Command                          | Result                                             | Tree    | Wall clock | State  |
|-----------------------------------|----------------------------------|----------------------------------------------------|---------|------------|--------|
| Image quality, 4,096 by 4,096     | `make iq`                        | every check passed; PSLR, ISLR and resolution as in runs/iq/iq_table.rst | 34dffe1 | 47 s | met    |
| Place and route, four seeds       | `make pnr SEEDS="1 2 3 4" COPY_RULES=` | seeds 1, 3 and 4 routed, seed 2 not; on each routed seed two or three clocks are missed (section 3) | d560401 | 25 to 28 min a routed seed | missed |
| Same, stock placement             | same, without fixed groups       | seed 1 routed, seeds 2 to 4 not (section 3)        | 34dffe1 | 18 min seed 1 | missed |
| Hold, worst slack per clock       | part of `make pnr`               | 0.407 ns on every clock of seeds 1, 3 and 4, no negative endpoint, agreeing with nextpnr | d560401 | | met |
| Routed crossings                  | `make cdc`                       | 16 crossings within their bounds on seeds 1, 3 and 4 (18 checks each) | d560401 | 1 s | met    |
| Copy placement check              | part of `make pnr`               | rule 1: every one of 42 groups has an overlapping pair (113 to 122 of 126 pairs); rule 2: 1,199 to 1,216 of 1,450 register bits share a tile | d560401 | | missed |
| Compressed image                  | part of `make pnr`               | 13,545,208 to 13,601,000 bits against the 16,777,216-bit slot | d560401 | | met |
| Three blocks at full length       | `make full`                      | PASS: 12,288 of 12,288 lines bit-exact, block period 700.000 ms, passes 1 and 2 373.1 to 403.2 ms, drain 448.2 to 449.3 ms, SDRAM efficiency 90.3 % (91.0 % with every step overlapping), staging at most 2 of 4 lines | 34dffe1 | 15,077 s | met |
| Engine upset campaign             | `make fault` (engine part)       | 12,612 copy bits masked, 77 not removed before the case ended, exit 1 | 34dffe1 | 2,289 s | masked, removal missed |
| Unit upset campaigns              | `make fault` (unit part)         | 19 of 19: 9,264 copy bits masked, 1,034 SECDED errors as required | 34dffe1 | 6 min | met    |
| Line coverage, target 90 %        | `make coverage`                  | 92.6 % of 3,631 lines, 17 of 17 cases pass, 56 lines not built counted as missed | 34dffe1 | 20 min | met    |
| Four-state run                    | `make fourstate`                 | normal and reset_link_in: 0 unknown control pins after reset in about 400,000 sdram, 480,000 link_out and 160,000 ctrl edges each, both bit-exact | 34dffe1 | 20 min | met |
| Murphi models                     | `make model`                     | slots 1,644,530 states, scheduler 399,788 states, 12 of 12 broken variants caught | 34dffe1 | 2 min | met |
| Netlist smoke test, back door     | `make netlist-engine`            | failed before simulating: the back door's crossing head is no longer a flip-flop | 34dffe1 | 4 min | failed |
| Netlist smoke test, SPI load      | `make netlist-engine NETLIST_TABLE=spi` | ended without a result at 104.5 ms of the 123.8 ms case, inside the table load, when the job that started it ended (runs/release_checks.md) | 34dffe1 RTL, 0568e70 runner | 395 s and 10,740 s | not finished |
| Take table over SPI, RTL          | `make spi-table`                 | normal case, both blocks bit-exact, load ended at 122.8 ms | 34dffe1 | 2,552 s | met |

The three-block run gave the figures of the run on 39e075d
(runs/full_block.md) to the tenth of a millisecond, so holding the vote in
the fft_tmr copies, which that tree had and the release has not, changed
no step time.

The engine campaign is that of runs/fault_engine.md, with the same
figures as on a5ba26c: 96 one-copy batches, all 12,612 bits masked, 12,511
returned to their peers (longest 198.75 µs) and 77 never, the position,
valid and marker copies of the pass 1 and 2 units that load only while
their unit is enabled. The three batches flipped in two copies changed the
outputs, as they must. 9 of 48 sampled copy bits were observable. The 319
single SECDED errors left the outputs bit-exact, and of 16 doubles 10 were
flagged in STATUS.FAULT and SECDED_UNCORRECTABLE and 6 were never read
before the case ended.

## 3 Place and route

The flow is that of runs/pnr_eighth.md (nextpnr-ecp5 0.11.1, static placer,
router2, no allow-fail option, no copy moves). On d560401 each seed is placed
once without constraints, the multiplier groups and the memories of 8 or
more blocks are then fixed beside the logic on their nets, and the engine is
placed again and routed. The routed figures from nextpnr's log are listed
below with those of the stock flow on 34dffe1, whose seed 1 gave the figures
of run 14 seed 1 exactly.

| Clock    | Target (MHz) | 34dffe1 s1 | d560401 s1 | d560401 s3 | d560401 s4 |
|----------|--------------|------------|------------|------------|------------|
| link_in  | 100          | 86.3       | 73.0       | 112.3      | 79.2       |
| sdram    | 125          | 102.1      | 90.8       | 89.6       | 97.5       |
| core     | 90           | 82.6       | 86.8       | 78.7       | 82.6       |
| link_out | 75           | 108.7      | 99.9       | 101.8      | 108.2      |
| ctrl     | 50           | 76.2       | 76.1       | 77.9       | 75.7       |

Seeds 1, 3 and 4 of d560401 routed after 95, 80 and 88 router2 iterations,
25 to 28 minutes a seed with both placements. Seed 2 fell to 212 overused wires
at iteration 57 and rose again to 1,922 at iteration 85, and was stopped by
the routing time-out after 5,400 s (status 124, 16,704 overused wires at
iteration 116), so `make cdc` fails on seed 2 for want of a routed report. On 34dffe1 seed 1 routed after 63
iterations, and seeds 2, 3 and 4 reached 4,139, 613 and 3,830 overused
wires at best and were stopped after 33, 74 and 30 iterations, when their
overuse had risen for ten or more iterations. These are the placements of
run 14, so the stock flow routes one seed in four on this netlist.

The failing endpoints of d560401 seed 1 by unit pair (`tools/timing_paths.py`):

    clk_link_in   176  -3.69  link.counters -> link.counters
    clk_link_in    68  -1.80  link.deframe -> link.deframe
    clk_sdram      44  -1.68  sdram_to_core.queue -> sdram_to_core.queue
    clk_link_in    41  -0.92  link.deframe -> link.staging
    clk_sdram      27  -2.54  movers.ingest -> movers.ingest
    clk_sdram      21  -3.01  link.staging -> link.staging
    clk_core        5  -0.30  pass12.u_control -> pass12.u_sets

The fixed groups move the transforms and phase units into compact blocks,
and the placer then puts the input link's counters, deframer and staging,
the ingest mover and the crossing queues farther apart than the stock
placement did. Each clock's figure moves by up to 39 MHz between seeds and
flows, so four seeds rank neither flow above the other for timing. The
fixed groups are kept because they route three seeds in four where the
stock flow routes one. The placement picture of d560401 seed 1 was
`runs/placement.png` until run 21 of runs/pnr_ninth.md replaced it.

## 4 Not run or not met

- Every clock but link_out and ctrl is missed on every routed seed, so the
  requirement that every clock be met on the committed seed and on one of
  three others is not met. The best figures of the project remain those of
  run 13 seed 1 (a5ba26c): core 88.6, sdram 110.2 and link_in 104.7 MHz.
- The copy regions rule and the tile rule fail on every routed seed, as the
  release placed without copy moves.
- The engine upset campaign exits 1 on its removal check (77 bits).
- The netlist smoke test of the whole engine has no passing run on the
  release netlist. The back door does not fit it, and the SPI load, which
  needs about 3.5 hours, ended inside the load (section 2).
- `make ooc-fft` was not repeated for the release, and the planted fault of
  the netlist smoke test was not run on this tree.
