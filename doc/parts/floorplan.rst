.. ===========================================================================
.. floorplan.rst : placement of the units and the copy regions
.. ===========================================================================

=================================
Chirp-Scaling Engine: Floorplan
=================================

The engine is placed by nextpnr's static placer without region constraints.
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

The requirements place the three copies of each triplicated unit in
separate regions of the die. The rule intended for the flow gives each
triplicated group three disjoint rectangles side by side, centred on the
group's position in an unconstrained placement, each large enough for one
copy at 35 % fill and at least five tiles wide for the carry chains of a
copy. ``tools/floorplan_gen.py`` derives these rectangles from the
placement that ``flow/dump_placement.py`` writes before routing, and
``flow/floorplan.py`` applies them as nextpnr regions before placement.
``tools/placement.py`` checks a routed design: the bounding boxes of the
three copies of each group must not overlap.

The rule is not in the flow yet, for the reasons below.

- The static placer does not converge with region constraints. The
  sequencer alone with three regions did not place in 15 minutes, against
  12 seconds without them.
- HeAP with 318 regions (every group) made no progress in its first
  iteration, with 18 regions at 35 % fill found no legal place for a cell of
  a pass mover copy, and with 18 regions at 15 % fill placed the engine but
  left 23,381 overused wires after 7 routing iterations.
- Without regions, HeAP's placement of the engine did not route either.

Without the regions, the routed runs keep 58 to 71 of the 321 copy pairs
apart. A group whose copies are single flip-flops inside a transform
(enable, valid and position copies) is placed by connectivity alone.
