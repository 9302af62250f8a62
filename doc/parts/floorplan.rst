.. ===========================================================================
.. floorplan.rst : placement of the units and the copy regions
.. ===========================================================================

=================================
Chirp-Scaling Engine: Floorplan
=================================

The engine is placed by nextpnr's static placer without region constraints,
and the triplicated copies are then moved into their regions before routing.
The die of the LFE5U-85F has logic tiles in columns 2 to 124 and rows 2 to
93, block RAM rows at 22, 46, 70 and 82 and multiplier rows at 10, 34 and
58. The SDRAM pads lie on the top and bottom rows, the input link on the
left and the output link on the right.

1 Placement as routed
=====================

The routed runs of runs/pnr_third.md to runs/pnr_fifth.md placed the units
as listed below. The placer chooses these positions itself, so they move
from seed to seed.

======================  ================================================
Unit                    Position in the routed runs
======================  ================================================
Register file, SPI      top left, beside the SPI pins
Sequencer               top, between the register file and the SDRAM
SDRAM controller        top right, beside the shared command bus
Memory movers           left third, between the input link and the top
Input link, staging     left edge, beside the LVDS input pins
First-pass engine       lower two thirds of the die, the three transforms
                        and both phase units spread through it
Pass 3 engine           scattered through the first-pass engine
Output crossing         right, beside the output link
======================  ================================================

2 Copy regions
==============

The three copies of every triplicated unit are placed apart by the two
rules below. The flow applies them to the placement before routing, and
the placement check tests them on the routed design of every seed.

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
       port, scrubber, ingest, pass and drain movers, SDRAM controller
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

Each clock domain gets three regions for its control copies, one per copy.
The copies of the sdram domain (movers and SDRAM controller), of the core
domain (sequencer and scrubber) and of the ctrl domain (register file and
SPI port) take part of the die each in the unconstrained placement, and
that area is cut into three adjacent bands, so that each copy stays near its
consumers. The area is the bounding box of the domain's copy cells without
the outer 1 % of cells on each side. It is cut across its longer side at
the first and second thirds of the copy cells, so each band holds as many
copy cells as one copy has. The copy whose cells lie furthest to the low
side gets the low band.

The regions of seed 2 on the netlist of commit b92ee6a, placed by the
flow of this tree, are listed below with the number of control copy cells
of each domain (tile columns X and rows Y, inclusive).

======  ======  ================  ================  ================
Domain  Cells   Copy 0            Copy 1            Copy 2
======  ======  ================  ================  ================
sdram   12,436  X74-97, Y2-69     X4-25, Y2-69      X26-73, Y2-69
core     3,574  X55-68, Y8-38     X47-54, Y8-38     X2-46, Y8-38
ctrl     5,391  X25-37, Y2-23     X2-14, Y2-23      X15-24, Y2-23
======  ======  ================  ================  ================

The regions are chosen anew on every seed from its own placement.
``flow/copy_regions.py`` writes them, with the number of moves, to
``regions.tsv`` in the folder of the seed, and the placement picture
outlines them in red, green and blue for copies 0, 1 and 2.

2.2 Moves after placement
-------------------------

The engine is placed by the static placer without regions, and the script
``flow/copy_regions.py`` then moves the copies in nextpnr before routing
(``--pre-route``). It works on whole slices, so that a LUT keeps the
flip-flop it feeds, in the steps below.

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

The moves of both seeds are listed below (netlist of b92ee6a, flow of this
tree). The script takes about a minute.

====  =====  ======  ======  ======  ================  ==============
Seed  Tiles  Slices  Chains  Cells   Outside a region  Register moves
====  =====  ======  ======  ======  ================  ==============
1     514    2,802   92      3,112   0                 1,457
2     599    2,777   88      3,280   0                 1,457
====  =====  ======  ======  ======  ================  ==============

Region constraints in nextpnr were tried first and dropped for the
reasons below.

- The static placer does not converge with region constraints. The
  sequencer alone with three regions did not place in 15 minutes, against
  12 seconds without them.
- HeAP with 318 regions (every group) made no progress in its first
  iteration, with 18 regions at 35 % fill found no legal place for a cell of
  a pass mover copy, and with 18 regions at 15 % fill placed the engine but
  left 23,381 overused wires after 7 routing iterations.
- Without regions, HeAP's placement of the engine did not route either.

2.3 Routed results
------------------

Seeds 1 and 2 were run with ``make pnr SEEDS="1 2"`` on the netlist of
commit b92ee6a with the flow of this tree, and are compared below with the
routed runs of the same netlist and seeds without the moves. The placer's
estimates before the moves equal those of the runs without them on both
seeds, so the placement is the same up to the moves. The first router
iteration shows what the moves cost in wiring.

====================================  ==============  ==============
Figure                                Seed 1          Seed 2
====================================  ==============  ==============
Wires, first iteration, without       1,099,788       1,094,057
Wires, first iteration, with          1,240,435       1,239,806
Overuse, first iteration, without     96,610          91,079
Overuse, first iteration, with        166,471         164,261
Rule 1 pairs overlapping, without     21 of 21        21 of 21
Rule 1 pairs overlapping, with        0 of 21         0 of 21
Rule 2 bits sharing a tile, without   849 of 871      852 of 871
Rule 2 bits sharing a tile, with      0 of 871        0 of 871
====================================  ==============  ==============

An earlier form of the script moved single flip-flops away from the LUT
that fed them on DI. nextpnr accepted the placement as legal, and router2
stopped at once on both seeds (``Failed to route arc 43.0 of net
'pair_mode'``, a LUT output to the DI input of another slice). The script
now moves such pairs together and checks every pair at the end.

The copy figures with the moves come from the placement that the script
hands to the router, checked by the placement check against the netlist of
the routed run without moves, since the routed designs were not written.
Routing did not finish in these runs. After 45 minutes router2 had not
completed its second iteration on either seed, on a machine shared with
other runs, where the same seeds without the moves routed whole in 6 to
27 minutes. Whether the moved placement routes, and the clocks it reaches,
are not known yet, so the cost of the moves in timing is not measured. The
first iteration shows 13 % more wire in use and 1.7 to 1.8 times the
overuse. The regions of the sdram domain span 56 to 68 rows and most of the
die's width, so the slices swapped out of them travel far, and smaller
regions for that domain are the first thing to try.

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
