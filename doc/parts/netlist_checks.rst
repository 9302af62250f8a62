.. ===========================================================================
.. netlist_checks.rst : hold slack and post-voter register checks
.. ===========================================================================

===========================================
Chirp-Scaling Engine: Hold and Voter Checks
===========================================

Two checks read the implementation products rather than the RTL. The path
report of a routed run gives the hold slack of every clock, and the
post-voter check finds single registers after a voter in the synthesized
netlist.

1 Hold slack
============

1.1 Method
----------

nextpnr-ecp5 0.11 computes hold slack but prints only the paths that fail.
Its JSON report with the detailed timing section gives, for every endpoint
and launching clock, the earliest and latest arrival. The earliest arrival
contains the fast-corner clock-to-output time and the launching register's
clock delay. tools/timing_paths.py takes that arrival and subtracts the
capturing register's clock delay and its hold time. Its own timing graph
supplies the register and clock pin of each endpoint, and an endpoint that
the graph does not hold as a register fails the check. The hold time and
clock delay are taken as listed below.

===================  ===========================================================
Term                 Source
===================  ===========================================================
Hold, flip-flop      Trellis database, SLOGICB at the slow corner (DI 0.232 ns,
                     M 0.231 or 0.232 ns, CE 0.116 ns, LSR 0)
Hold, LUT RAM        Trellis database, SDPRAME write port at the slow corner
Hold, DP16KD         Trellis database, REGMODE NOREG entries
Hold, MULT18X18D     Trellis database, REGS=OUTPUT entries
Hold, I/O register   zero, as nextpnr takes it
Clock delay, fabric  routed delay of the clock net to the register's clock pin,
                     from the same pip classes as the data nets
Clock delay, global  zero, as nextpnr takes it
===================  ===========================================================

The spread of the global clock network is therefore assumed to be zero.
nextpnr gives it no delay, and the routing that the routed netlist records
for a promoted clock starts from global wires that the net does not list,
so no delay can be rebuilt from it. The fabric clock
delay is applied to the setup paths too, so that the latest arrivals match
nextpnr on a fabric clock. Every clock of the engine is global, so the setup
figures of the engine do not change.

1.2 Agreement with nextpnr
--------------------------

The count of hold violations that nextpnr prints after routing must equal
the number of negative endpoints. For each path that it prints (at most ten),
the slack must agree within 15 ps and the clock skew within 6 ps. A log
without finished routing, an unparsed hold line or a report without its
detailed section stops the report with exit status 2.

The hold case (tests/cases/hold/hold_skew.v) holds two opposed shift
registers of 512 bits on a clock that is kept off the global network
(--no-promote-globals). The unit test synthesizes and routes it on each run,
in about 11 s. Its results are listed below.

=================================  ==========  ===========
Figure                             nextpnr     Path report
=================================  ==========  ===========
Hold violations                    13          13 of 1,022
Worst hold slack                   −0.41 ns    −0.406 ns
Printed paths matched              10          10
=================================  ==========  ===========

1.3 Results
-----------

The routed seeds 1, 2 and 4 of commit b92ee6a give the hold slack below.
nextpnr printed no hold violation on any of them, and the path report found
no negative endpoint.

===========  =========  =========  =========  ==========
Clock        Seed 1     Seed 2     Seed 4     Endpoints
===========  =========  =========  =========  ==========
core         0.407 ns   0.407 ns   0.407 ns   83,011
ctrl         0.407 ns   0.407 ns   0.407 ns   5,980
link_in      0.407 ns   0.407 ns   0.407 ns   1,662
link_out     0.407 ns   0.410 ns   0.407 ns   752
sdram        0.407 ns   0.407 ns   0.407 ns   13,281
===========  =========  =========  =========  ==========

The endpoint counts are those of seed 1. The capture clocks clk_capture_a and
clk_capture_b have no path within their own clock.

2 Post-voter registers
======================

2.1 Method
----------

tools/postvoter_check.py reads the synthesized engine (make postvoter, a
stage of make test). The hierarchy that synthesis keeps is flattened first.
A LUT4 is taken as a voter in two cases:

- its table is the majority of three of its inputs, and those inputs come
  from three registers of one triplicated group (a name with copy[n],
  lane[n], u_copy_x or copy_x) or are one bit of a tmr_vote instance by its
  a, b and c nets;
- it reads all three bits of one tmr_vote bit, where synthesis merged the
  vote with the logic after it.

A majority table alone is not enough, because the carry of an adder has the
same table. A register is fed by a voter when its data input is driven by a
voter. It is one of three copies voted at its consumer when its output is an
input of a voter whose other two inputs are other registers, when it is a bit
of a tmr_vote instance, or when a LUT within two levels after it also reads
registers of both other copies of its group. Every other register fed by a
voter must match a line of the post-voter waiver table
(flow/postvoter_waivers.tsv), which gives a reason for each register group.
The check fails on any register that no line matches, and stops with exit
status 2 when the netlist or the table is missing or no voter is found.

The waived groups are listed below.

====================================  ==============================================
Group                                 Reason
====================================  ==============================================
SDRAM command and address pins        A flip in the pad register or a fabric stage
                                      corrupts one command. The address pins hold
                                      the mode word during REFRESH, and the mode
                                      register is reloaded every 1,024 refreshes.
SDRAM data pin enables                A flip in a shared enable stage drives or
                                      releases one pin group for one cycle, so one
                                      word is lost.
====================================  ==============================================

2.2 Results
-----------

The engine netlist of commit 8d174c7 (LOG2N 12) holds 5,222 voters and 1,377
registers fed by a voter. 880 of them are copies voted at their consumer and
27 are waived. The 470 registers in 94 groups below fail the check, by owning
unit. The netlist of commit b92ee6a gives 470 registers in 93 groups, with
the same units and largest groups.

=====================================  =========  ======  ===============================================
Unit                                   Registers  Groups  Largest groups
=====================================  =========  ======  ===============================================
Top-level glue                         299        14      pass3.u_control.d (147), sdram_to_core.write_data
                                                          (97), counters saturation and core event
                                                          pending bits (39)
4,096-point streaming FFT/IFFT         99         55      position (12 in each of four transforms),
                                                          stage error and saturation flags, arriving
                                                          points, reorder valid
Transpose tile buffers                 55         15      movers.presence.port_a_word (16),
                                                          movers.pass.address_held (10),
                                                          movers.presence.port_a_address (9),
                                                          movers.ingest.tag (6)
Phase generator and applier            11         5       pass12.u_phase_2d.u_expander op_term, op_slot,
                                                          op_group, op_load, u_table tag
SDRAM controller, tiled addressing     5          4       sdram.core.checked (2), control.link of each
                                                          copy (3)
Input link receiver, deframer, CRC     1          1       a line slot RAM output register
=====================================  =========  ======  ===============================================

2.3 Limits
----------

Only a register whose data input comes straight from a voter is seen. A
register behind further logic, a vote that synthesis spread over several
LUTs on the feeding side, and an enable or reset driven by a vote are not
checked. The consumer rule accepts logic that compares the three copies as a
vote. The names of the groups are those that synthesis gives the registers,
which can carry the name of a net that a register drives, and the copy index
in such a name is not trusted.
