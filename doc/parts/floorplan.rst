.. ===========================================================================
.. floorplan.rst : placement of the units and the copy regions
.. ===========================================================================

=================================
Chirp-Scaling Engine: Floorplan
=================================

The engine is placed by nextpnr's static placer. ``make pnr`` moves the
control copies of each unit into regions cut from that placement, and the
register copies apart, before routing (section 2.2). It routes, but leaves
the four largest control units and three others as placed, so the copy
regions rule is not met on any routed run (section 2.5 and
runs/copy_regions.md). The release runs are placed without moves
(``COPY_RULES=``).
The die of the LFE5U-85F has logic tiles in columns 2 to 124 and rows 2 to
93, block RAM rows at 22, 46, 70 and 82 and multiplier rows at 10, 34 and
58. The SDRAM pads lie on the top and bottom rows, the input link on the
left and the output link on the right.

1 Placement as routed
=====================

The units of run 13 seed 1 (*Routed runs with registered releases, holds
and per-copy resets*, commit a5ba26c, ``COPY_RULES=``) were placed as
listed below. The columns and rows span the 10th to the 90th percentile of
each unit's logic, block RAM and multiplier cells in tile coordinates, with
row 0 at the top of the die. ``runs/placement.png`` holds the placement
picture of seed 1 of run 36 (*Where routing diverges, and router2's
congestion step*, netlist of commit dcbbc5c), which fixes the multiplier
and memory groups first (section 3). The placer chooses these positions itself, so they
move from seed to seed and from run to run.

==========================================  ======  =========  =======  =========================================
Unit                                        Cells   Columns    Rows     Position
==========================================  ======  =========  =======  =========================================
Register file, SPI port (registers)         5,482   5–28       4–18     top left
Sequencer                                   4,096   67–93      8–25     top, right of the centre
Scrub walks                                 177     113–116    24–26    right
SDRAM controller (sdram)                    6,118   42–75      3–28     top centre, between the two top banks
Ingest mover                                6,921   8–33       42–87    left, lower half
Pass mover                                  3,419   38–76      7–60     centre, upper half
Drain mover                                 1,398   36–80      21–47    centre
Input link (aligner, deframer, staging)     3,356   3–16       33–73    left edge, beside the LVDS input pins
Range FFT (pass12.u_range)                  11,916  25–110     35–88    centre and lower half
Range IFFT (pass12.u_inverse)               11,913  5–47       27–81    left of the centre
Azimuth FFT (pass12.u_azimuth)              11,860  78–108     23–69    right of the centre
Phase units                                 11,993  48–117     69–92    bottom
Azimuth IFFT (pass3.u_transform)            10,836  65–123     20–83    right
Output crossing and formatter               1,246   98–110     2–14     top right, above the output link
Counters (top_counters)                     2,144   32–60      44–57    centre
==========================================  ======  =========  =======  =========================================

2 Copy regions
==============

The three copies of every triplicated unit are to be placed apart by the
two rules below. The flow applies them to the placement before routing when
``COPY_RULES`` names them, and the placement check (``tools/placement.py``)
tests them on the routed design of every seed, whatever the flow applied.

.. list-table::
   :header-rows: 1
   :widths: 10 30 25 35

   * - Rule
     - Copies
     - Requirement
     - Reason
   * - 1
     - Control copies, the instances ``copy[0]`` to ``copy[2]`` and
       ``lane[0]`` to ``lane[2]``: sequencer, register file with its SPI
       port, scrubber, ingest, pass and drain movers with their buffers,
       SDRAM controller, input link (aligner, deframer, staging, counters),
       clock monitor, message FIFOs with their crossing resets, output
       crossing, and the board reset filters of rst_board, ``copy[0]`` to
       ``copy[17]``, where filters 3d to 3d + 2 form the group of domain d
       and the output start-up's own filter (``copy[18]``) belongs to none,
       47 groups in all on the netlist of commit 4553d71
     - The bounding boxes of the three copies of one unit are disjoint.
     - A single event that disturbs a patch of the die (a particle track
       through neighbouring sites, or a fault on the clock or set/reset
       line shared by a tile) then reaches one copy only, and the vote
       masks it.
   * - 2
     - Register copies inside the datapath, the flip-flops of the instances
       ``u_copy_a`` to ``u_copy_c`` (fft_tmr_reg) and ``u_wrap_a`` to
       ``u_wrap_c`` (phase_hold_copy): enable, valid and position copies
     - No two copies of one bit share a logic tile.
     - Each copy is a single flip-flop beside the group it drives. Regions
       for every bit would stretch each enable path across the die, so the
       rule keeps the copies out of one tile, whose flip-flops share the
       clock, set/reset and clock enable lines.

An instance ``copy[n]`` or ``lane[n]`` with n above 2 outside the board
reset filters belongs to no group, so the flow and the check stop on it
with an error rather than leave it out.

The flip-flop of one bit has the same name in each of the three register
copies, because each copy is kept as its own hierarchy and the three share
one synthesized module. The voters and the logic after them belong to no
copy. They stay where the placer puts them, beside their consumers. A LUT
is named by synthesis after a net it drives or reads, so a voter can carry
the name of one copy. A LUT that feeds a flip-flop on its DI input shares
that flip-flop's slice position, so both the flow and the check count it
with the copy of that flip-flop, or with none.

2.1 Regions
-----------

Each control unit gets three regions, one per copy, cut from the placement
that the seed already has (``COPY_SCOPE=unit``, the default). A unit is a
group of copies together with the groups inside it, such as the crossing
resets of a queue or the two sides of a buffer, and the netlist holds 19.
The unit's area, the bounding box of its copy cells without the outer 1 %
of cells on each side, is cut into three adjacent bands across one axis,
and each band spans the whole unit on the other axis, so that no cell moves
along it. The cut is placed where the fewest cell-tiles must move, with 8
tiles charged for each copy cell that a band holds beyond the unit's own,
because such a cell displaces other logic. A unit whose cheapest cut still
moves more than ``COPY_BUDGET`` cell-tiles (2,500) keeps its placement,
because the copies of the ingest mover, the register file, the SDRAM
controller and the sequencer lie interleaved tile by tile, their cuts cost
19,500 to 24,600 cell-tiles each, and with them moved router2 did not
converge (runs/copy_regions.md, runs M1 to M4). Those units therefore fail
rule 1 on every routed seed.

``COPY_SCOPE=domain`` cuts three bands per clock domain instead, as the
specification's rule asks, from the area of the domain's copy cells at the
first and second thirds of its cells, and ``COPY_SCOPE=group`` cuts them per
group. The domain regions of an earlier flow, which placed the engine a
second time inside them, are listed below for seed 1.

The regions of seed 1 on the netlist of commit 34dffe1 with the band rules
of commit 939fc9f are listed below with the number of control copy cells
of each copy (tile columns X and rows Y, inclusive).

========  ====================  ================  ================  ================
Domain    Cells (copy 0, 1, 2)  Copy 0            Copy 1            Copy 2
========  ====================  ================  ================  ================
sdram     4,470, 4,544, 4,555   X77-101, Y2-92    X20-76, Y2-92     X4-19, Y2-92
core      1,552, 1,501, 1,539   X109-124, Y3-71   X93-108, Y3-71    X20-92, Y3-71
ctrl      1,956, 1,962, 2,001   X22-41, Y2-27     X42-61, Y2-27     X2-21, Y2-27
link_in   284, 264, 486         X2-38, Y29-52     X2-38, Y53-76     X2-38, Y77-92
link_out  12, 14, 16            X109-124, Y16-31  X93-108, Y16-31   X77-92, Y16-31
========  ====================  ================  ================  ================

The units of the sdram domain sit in different parts of the die, so its
area is the whole die and its bands are strips of its full height. The
copies of each mover and of the SDRAM controller are then placed 60 to 70
tiles apart, centre to centre, and every vote between them crosses most of
the die (section 2.3). The unit regions depart from the three regions per
clock domain of the specification for that reason.

In that earlier flow a band was made wide enough that its copy filled at most a quarter of the LUT
and flip-flop sites in it (16 per tile), and at least 16 tiles wide and 16
tiles across. Bands that would then run off the die are shifted back
inside. Every flip-flop of a logic tile shares one clock and one set/reset
net, and each copy has its own reset. The static placer's legaliser places
the packed clusters of the other logic first and never rips one up, so a
small band on a busy spot can be left with no tile that takes a copy
flip-flop, and the legaliser then searches for a site without end. The
second placement did not finish with link_out bands of 2 by 3 tiles, nor
with the bands of 8 by 8 tiles that the smaller units had in the unit
scope. The 16-tile span makes this less likely but does not rule it out,
because with it seed 2 of the unit scope still did not finish legalising
(section 2.3). Without the quarter rule the few copy cells of the link_out
domain gave bands of no width, and the static placer stopped on an
assertion (``placer_static.cc:916``).

The regions are chosen anew on every seed from its own placement. The
regions and moves are kept in ``regions.tsv`` in the folder of the seed, and
the placement picture
outlines the regions in red, green and blue for copies 0, 1 and 2.

2.2 Placement with regions
--------------------------

With rule 1 in ``COPY_RULES`` (the default), ``make pnr`` places every
seed once, as the release flow does, and moves the copies before routing.

1. The static placer places the engine without regions, with the
   multiplier and memory groups fixed (section 3).
2. ``flow/copy_regions.py`` (``--pre-route``) cuts the bands of each unit
   from that placement (section 2.1). Whole tiles of two copies that each
   lie in the other's band trade places, nearest first, then rings of three
   copies, and then single slices, so that no other logic moves.
3. The steps below place the copy cells that no trade took, moving other
   logic at most 10 tiles, and rule 2 is applied.

The moves of step 3 work on whole slices, so that a LUT keeps the
flip-flop it feeds, in the order below.

1. A cell of a second copy leaves a shared slice for a free site in its
   own region.
2. A carry chain of a copy moves whole into its region, shifted by whole
   tiles. The slices it lands on go to its old place and are moved on by
   the later steps.
3. A tile that holds cells of one copy only swaps with a tile in that
   copy's region. A tile swap keeps the shared clock and set/reset lines
   of both tiles legal, which a single slice often cannot.
4. Every other slice of a copy swaps with a slice in its region that holds
   no copy, or a copy that belongs where the first slice stood.
5. A chain that found no room moves without its flip-flops, and the cells
   left outside move one at a time.

The passes repeat while they make progress. Rule 2 then moves one copy of
every register bit that shares a tile with another into a free flip-flop
site, or swaps it with a flip-flop of the same clock, set/reset and enable,
within 10 tiles. A LUT and the flip-flop it feeds on DI always move
together, because DI is reached only from the LUT at the same position of
the slice. Every move is checked with nextpnr's own legality check of the
tiles it touches and undone if illegal. The script fails if any logic tile
is illegal at the end or any flip-flop fed on DI has left its LUT.

Moving the copies of an unconstrained placement into their regions was
tried first. It needed about 3,000 slice moves and 500 tile swaps per seed
on the netlist of commit b92ee6a, displaced logic travelled far from its
nets, and router2 started at 1.7 times the overuse of the same placement
without moves and did not finish its second iteration in 45 minutes.

Refining the moved placement in nextpnr 0.11.1 is not possible, for the
reasons below, which were found on a small test design and, for the
settings, on the engine.

- A placement written with ``--write`` and read back with ``--no-pack``
  keeps every cell on its bel, but the SA placer moves only cells without
  a bel, so it moved none, and nextpnr then stopped with an internal error
  (``dict::at()``). The static and HeAP placers stopped with the same
  error.
- The settings stored in a written design override ``--placer`` and
  ``--router`` when it is read back, so the placer and router of the
  first run are used unless the stored settings are edited.

The static placer does honour regions in its legaliser, and its
annealing refinement keeps every move inside a cell's region. An earlier
trial, with three regions on the sequencer alone, did not place in 15
minutes. On the netlist of commit 8d174c7 the second placement took about
as long as the first, but on the netlist of commit 96290f0 its final
legalisation had not finished after 15 minutes (section 2.3). HeAP with
318 regions (every group) made no progress in its first iteration, and
with 18 regions it either found no legal place for a copy or left a
placement that did not route.

2.3 Routed results
------------------

Seed 1 was placed and routed with and without regions on two netlists,
each with router2 on a machine shared with other runs. The first pair
uses the netlist of commit 8d174c7 with the flow of commit 96290f0. The run
without regions was placed once, written, and routed from the written
placement. The run with regions took its regions from seed 1 of commit
b92ee6a, since no placement of 8d174c7 existed yet, so they fit that
netlist less well than regions of its own would.

====================================  ==================  ================
Figure (netlist 8d174c7, seed 1)      Without regions     With regions
====================================  ==================  ================
Placer wire length after refinement   510,681             656,353
Refinement time                       747 s               537 s
Placer estimate, sdram (MHz)          91.45               77.21
Placer estimate, core (MHz)           80.68               76.93
Moves before routing, tiles           none                47
Moves before routing, slices, chains  none                101, 7
Moves before routing, cells           none                370
Register copies moved, not moved      none                1,504, 8
Wires, first iteration                1,095,271           1,138,072
Overuse, first iteration              95,420              111,881
Routed                                yes, 96 iterations  not known
====================================  ==================  ================

The run with regions starts routing at 1.17 times the overuse of the run
without them, against 1.7 times for the moves alone on b92ee6a. Its
router iterations took 3 to 15 minutes each against about 9 seconds
without regions, and it stood at 35,154 overused wires after iteration 5,
about 35 minutes into routing, when this was written. Whether it routes
is not known. Rule 2 was left unmet on 8 register bits of that run, for
which no free or matching flip-flop site was found within 10 tiles. The
run without regions lost the clock constraints when its
placement was read back (nextpnr reports every clock against 12 MHz), so
its routed clocks (sdram 96.06 MHz, core 86.60 MHz) come from a router
that was not driven by the real targets and are not comparable with a
normal run.

On the netlist of commit 96290f0, ``make pnr-seed1 COPY_RULES=`` places
once without regions and routed in 88 router2
iterations (1,047 s). The copy check fails on it as expected (rule 1 on
40 groups, 851 of 874 register bits sharing a tile). Its clocks are
listed below.

========  ============  ===================
Clock     Target (MHz)  Without regions
========  ============  ===================
link_in   100           107.00
sdram     125           84.05
core      90            80.81
link_out  75            100.44
ctrl      50            77.38
========  ============  ===================

The same seed with ``make pnr-seed1`` (both rules) stopped in the second
placement, because the regions of the link_out domain had no width and
the static placer failed an assertion. With the band width rule of
section 2.1 the regions were cut again from the placement of the run
without regions and the second placement was started by hand with the
commands of the flow. Its final legalisation had not finished after more
than 15 minutes, so no routing figure exists for that netlist with regions,
and ``make pnr`` has not been run through with this flow.

With the multiplier and memory groups fixed before the second placement
(section 3), the flow was run through with ``make pnr`` on the netlist of
commit 34dffe1, seeds 1 and 3 (*Copy regions with the fixed multiplier and
memory groups*, runs C1 to C7). With the domain regions of commit f20aec6
the second placement of seed 3 did not finish legalising in 25 minutes,
because its link_out bands held 2 by 3 tiles (section 2.1). Seed 1
legalised, and its routing stopped at the time-out of 5,400 s with 37,538
overused wires after 7 iterations, because the sdram bands put the copies
of each mover and of the SDRAM controller 60 to 70 tiles apart. With
regions for each unit and bands of at least 16 tiles (commit 939fc9f,
``COPY_SCOPE=unit``) both seeds legalised, and router2 brought the overuse
down to 8,729 wires on seed 1 and 5,102 on seed 3, after which it rose to
27,314 and 27,762 at the time-out. Seed 2, run later with the same flow,
did not finish legalising. The figures of seed 1 are listed below against
the same seed with the tile rule alone (``COPY_RULES=tiles``, no regions),
where spread is the largest distance in tiles between the centres of two
copies of one unit.

====================================  ==================  ==================  ==================
Figure (netlist 34dffe1, seed 1)      No regions          Domain regions      Unit regions
====================================  ==================  ==================  ==================
Spread, ingest mover                  1.2                 69.4                25.8
Spread, SDRAM controller              0.9                 64.6                23.6
Spread, register file                 4.7                 28.7                40.6
Estimated wiring demand, tile mean    58.5                77.1                67.0
Placer estimate, core (MHz)           71.7                44.0                60.3
Placer estimate, sdram (MHz)          77.6                53.1                81.6
Overused wires, iterations 1 and 3    80,211, 26,040      94,955, 45,294      87,697, 33,169
Routed                                80 iterations       no, time-out        no, time-out
====================================  ==================  ==================  ==================

Binding the copies before the second placement where moves on the first
placement had put them was also tried. With the regions kept, the 1,000 to
1,200 copy cells that the moves could not bring into their regions left the
legaliser unfinished. Without regions, the copies stayed where the moves
had swapped them, and router2 began at 102,650 overused wires, so the flow
does not bind them.

2.4 Copies in the netlist
-------------------------

``tools/tmr_check.py`` runs on the synthesized engine in CI (``make tmr``,
part of ``make test``). It finds every instance of the copy modules
(ctl_spi, ctl_regfile_copy, ctl_sequencer_copy, ctl_scrub_copy,
mem_ingest_copy, mem_pass_copy, mem_drain_copy, sdram_copy, phase_hold_copy
and fft_tmr_reg), groups the three copies of one instance by their path
with the copy index or letter replaced, and fails if a group has fewer than
three live copies or a module is absent. A copy is live when it holds
flip-flops and its outputs reach a load outside it. On the netlist of
b92ee6a it finds 250 groups of fft_tmr_reg and one of each other module,
all with three live copies, and it fails on the same netlist with
``registers.lane[1].registers`` removed.

2.5 Copy separation on the routed runs
--------------------------------------

The copy regions rule is not met on any routed run of the engine. The
default flow of ``make pnr`` (``COPY_RULES=regions,tiles``) has not finished
a routed run. On the netlist of commit 34dffe1 with the multiplier and
memory groups fixed, its domain regions did not legalise on seed 3 and did
not route on seed 1, and the unit regions placed both seeds but did not
route either (section 2.3). The moved placements of the earlier netlists
did not route (sections 2.2 and 2.3). Every routed run of the whole engine
was therefore made without the regions rule, and the placement check fails
on each of them. The figures of the two latest routed runs without moves
(*Routed runs with registered releases, holds and per-copy resets*, runs 13
and 14, seed 1) and of the tile rule alone (*Copy regions with the fixed
multiplier and memory groups*, run C2, seed 1) are listed below, from the
copy check of each run and the regions file that the flow wrote for it.

================================================  ==============  ==============  ==============
Figure                                            Run 13          Run 14          Run C2
================================================  ==============  ==============  ==============
Commit                                            a5ba26c         70197b1         f20aec6
Rule 1 groups                                     42              42              42
Copy pairs whose boxes overlap                    120 of 126      120 of 126      117 of 126
Groups with all three copies apart                1               1               0
Control copy cells outside the bands cut from     16,743          16,699          16,412
the same placement
Rule 2 register bits                              1,450           1,450           1,450
Bits with two or three copies in one tile         1,201           1,212           16
Placement check                                   fails, 1,321    fails, 1,332    fails, 133
                                                  failures        failures        failures
================================================  ==============  ==============  ==============

The one group apart is the three link_in board reset filters in run 13 and
the clock monitor in run 14. The check of those runs took the link_in
filters as the only group of board reset filters and left the other 16
filters out. It now counts a group for the filters of each domain, 47
groups in all (run C2 was checked before that change). Run C2 moves the
register copies apart before routing and leaves 16 bits sharing a tile,
for which no free or matching flip-flop site was found within 10 tiles.
Without the moves (runs 13 and 14) the placer puts the copies of a unit
side by side, and often two or three copies of a register bit in one
tile, so a single event that disturbs a patch of the die or the shared
lines of a tile can reach two copies, which the vote does not mask. The
upset campaigns of the testbench flip one bit at a time and do not cover
that case. The requirement that the routed placement keeps the copies
apart is therefore not met.

3 Multipliers and block RAM
===========================

The static placer's legaliser places each multiplier and block RAM by a
square search around its solver position. The block rows are 24 tiles
apart, so the legaliser fills the middle multiplier row (58) from end to
end, splits the four multipliers of a complex multiplier over up to 110
columns, and spreads the blocks of a large memory along a full block RAM
row. The buses between the parts of one group then run along a band a few
rows tall, and routing converged on one seed in four (*Routability of the
whole engine: split multiplier and memory groups*). ``make pnr`` therefore fixes these
blocks before its placement by the rules below, where a group's
centre is the mean position of the logic on its nets in the first
placement.

=============  ==============================================  ============================================  ===========================
Cells          Group                                           Sites                                         Limit
=============  ==============================================  ============================================  ===========================
Multipliers    the four ``g_product[N].block`` of one complex  one whole DSP block (``MULT18_0``, ``_1``,    70 % of each multiplier row
               multiplier, or the two of a weight              ``_4``, ``_5``) or one half, nearest the
                                                               centre
Block RAM      the ``NAME.ROW.COLUMN`` blocks of one memory    a run of neighbouring EBRs in one row,        none at 82 % use
               of 8 or more blocks                             nearest the centre, largest memory first
=============  ==============================================  ============================================  ===========================

The blocks are bound at user strength, so neither the placer nor its
refinement moves them, and the placer puts the logic around them. The
memories of fewer than eight blocks are left to the placer, because fixing
them as well crowded the input link's staging memories and their logic into
the left edge on seed 4. ``BLOCK_KINDS=`` turns the rules off.

4 Routing
=========

``make pnr`` routes with router2 and its timing-driven rip-up
(``--tmg-ripup``). Besides the arcs on overused wires, each iteration then
rips up and reroutes every arc that fails its slack. The failing paths of
run 25 had single route hops far longer than their distance (7.35 ns over
21 tiles from the staging's view select vote), which are detours that
router2 takes through congested tiles when it only resolves overuse. On the
netlist of run 25 the option alone moved the clocks of the four seeds as
listed below (*Routed runs of the eleventh timing round*, run 26), with the
placement of each seed unchanged.

=================  =========================  =========================
Clock (target)     Run 25 s1/s2/s3/s4 (MHz)   Run 26 s1/s2/s3/s4 (MHz)
=================  =========================  =========================
sdram (125)        109.1/105.2/102.6/89.6     110.1/124.1/122.0/113.9
core (90)          84.2/88.6/83.6/85.2        83.4/90.8/88.3/88.5
link_in (100)      104.8/110.2/98.2/110.1     106.5/102.0/100.0/116.3
=================  =========================  =========================

While timing fails, router2 keeps ripping up for 1,500 iterations and only
then routes out the last few overused wires, so a seed that cannot meet its
clocks routes in 2,000 to 2,300 s of router time instead of 4 to 10
minutes. Seed 2, which met the core clock, converged in 86 iterations.

The rip-up does not always converge. On the netlist of run 27 (commit
ce99dd7) seed 1 grew to 16,226 overused wires and 13,257 failing arcs by
iteration 115, and the same placement diverged without the rip-up too. On
the netlists with the ingest line records most seeds diverged in the same
way, from a few hundred overused wires at iterations 30 to 45.

``make replay-seedN`` routes a seed again from the placement that
``make pnr`` dumped, with router2's congestion heatmaps and other router
settings. On the diverging seeds of commit dcbbc5c the overuse that router2
cannot remove sits at one spot per seed, none of them in the ingest mover
(*Where routing diverges, and router2's congestion step*). The spots are
listed below with the owners of most of their overused wires.

====  ================  ============================================================
Seed  Window            Owners
====  ================  ============================================================
1     X6-10/Y52-56      register file copies, at the left edge among the input link
2     X107-111/Y70-74   2D phase table decode and expander, beside its block RAMs
4     X63-67/Y34-38     range IFFT and azimuth IFFT stages, at the centre
====  ================  ============================================================

router2 raises the cost of a wire shared by two nets in every iteration, by
``router2/currCongWeightMult`` (2 by default), and weighs that cost by one
minus the square of the arc's criticality, so the arcs of each clock pair's
longest paths keep their wires on a hot spot while the other nets detour
ever further, until their own paths lengthen. The alternate weights
stalled, a heavier history diverged on every seed, and routing without the
rip-up diverged as well. With a smaller step the same placements routed
on two seeds of four at 0.5 and on all four at 0.25, which ``make pnr``
therefore writes into a copy of the design (``PNR_SETTINGS``), because
nextpnr has no option for it. The routed figures of both runs are given in
the run record.

A seed is stopped after two hours (``PNR_TIMEOUT``). The 1,500 iterations
of the rip-up take 50 to 75 minutes on a loaded machine after 20 to 40
minutes of placement, so the earlier limit of 90 minutes also stopped
seeds that had converged.
