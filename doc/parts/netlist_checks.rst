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
voter. Such a register is accepted in four cases:

- it is one of three copies voted at its consumer, because its output is an
  input of a voter whose other two inputs are other registers, it is a bit
  of a tmr_vote instance, or a LUT within two levels after it also reads
  registers of both other copies of its group;
- every load of it is a LUT4 whose table, for some two other registers among
  its inputs, cannot change on a single flip of the three while they agree,
  whatever its other inputs are (a vote merged with the logic after copies
  whose names carry no index);
- its only loads are the data inputs of registers that one of the two rules
  above accepts, with no logic between (the first stage of a triplicated
  synchronizer, whose upset reaches the voted stage a cycle later);
- nothing reads it and it drives no port of the engine.

Every other register fed by a voter must match a row of the post-voter table
(flow/postvoter_waivers.tsv). Each row holds a regular expression on the
register group, a state, the owning unit and a reason, and the first row that
matches applies. The states are listed below.

=======  ======================================================================
State    Meaning
=======  ======================================================================
waived   The registers are covered by the protection that the reason names,
         as the upset protection rules of the specification allow.
open     The registers are control state that must be triplicated and is not
         yet. The reason says what is missing. They are printed as open with
         their count and do not fail the check.
=======  ======================================================================

A register may be waived only when it holds streaming data or a data-path
word (left unprotected or carried with parity and a line flag), an SDRAM pin
register or its fabric stage, or a status flag whose upset changes one flag
or one event of one line or word and no sample or control state. Sequencer,
address, valid, credit, reset, command and counter state is never waived. It
stays open until its unit triplicates it.

The check prints the waived groups, the open groups, the failing groups and
one summary line with the waived, open and failing register counts. It fails
on any register that no row matches. It stops with exit status 2 when the
netlist or the table is missing, a row does not parse, a state is neither
waived nor open, a reason is empty or no voter is found. A row that matches
nothing is printed as unused.

2.2 Results
-----------

The check of main at d43a746 plus the changes that added the state column,
the merged-vote, load and synchronizer rules was run on two engine netlists
(LOG2N 12). The figures are listed below.

=============================================  ============  ============
Figure                                         8d174c7       d43a746
=============================================  ============  ============
Voters                                         5,222         6,164
Registers fed by a voter                       1,377         1,811
Copies voted at the consumer                   1,033         1,240
Registers without a load                       3             3
Waived registers (groups)                      81 (78)       257 (78)
Open registers (groups)                        260 (37)      311 (45)
Failing registers                              0             0
=============================================  ============  ============

On the netlist of commit 8d174c7, 470 registers in 94 groups failed before
the new rules. The merged-vote rule accepts 153 of them, the three copies of
51 bits of the sequencer's registered starts in front of the pass 3 control,
the drain start and the output end. The load rule accepts the three copies
of the SDRAM pass read done, which nothing reads. On the netlist of commit
d43a746 the synchronizer rule accepts 108 first stages of the triplicated
crossing registers.

The waived groups are listed below.

=========================================  ============  ==================================================
Group                                      Registers     Protection
=========================================  ============  ==================================================
SDRAM command and address pins             20            none by rule, one command, mode word reloaded every
                                                         1,024 refreshes
SDRAM data pin enables                     7             none by rule, one word lost
Transform line valid (valid_before)        48            flags of one line raised or dropped, samples and
                                                         control unchanged
Staging slot headers, d43a746 only         176           parity carried from the deframer, line flagged
SDRAM write parity check qualifier         2             error flag of one word raised or dropped
Exponent set SECDED status                 4             one corrected or uncorrectable event, the exponent
                                                         read is corrected
=========================================  ============  ==================================================

2.3 Open registers
------------------

The control registers below are single after a voter and are a known issue
of the engine. Each must be triplicated and voted at its consumers by its
unit, after which its row is removed. The counts are those of the netlist of
commit d43a746.

=====================  ===============================================  =========
Unit                   Registers (RTL names)                            Count
=====================  ===============================================  =========
Streaming FFT/IFFT     position in each of the four transforms          48
Streaming FFT/IFFT     reorder output valid in three transforms         3
Pass 3                 scaled_valid                                     1
Tile buffers           message words held for the core (held_ingest,    96
                       held_pass, held_drain)
Tile buffers           message hand-off (held_valid, opening)           3
Tile buffers           presence map write held before the RAM           27
Tile buffers           pass read address_held, valid_delay,             15
                       substitute_delay, group_delay
Tile buffers           ingest read tag and staging held                 7
Tile buffers           drain abandon and word_valid                     2
Tile buffers           read buffer accept_held and flush_held           3
Phase generator        seed expansion op_load, op_term, op_slot,        10
                       op_group
Phase generator        seed table port B command                        1
Top-level glue         pass_done, drain_done, take-table word_write     3
Top-level glue         event counts on the source side and the CRC      90
                       count synchronizer
Input link             staging read port registers                      2
=====================  ===============================================  =========

2.4 Limits
----------

Only a register whose data input comes straight from a voter is seen. A
register behind further logic, a vote that synthesis spread over several
LUTs on the feeding side, and an enable or reset driven by a vote are not
checked. The consumer rules take logic that compares the three copies as a
vote. The merged-vote rule judges the LUT table alone and assumes that the
two other registers hold copies of the same value, which the names cannot
confirm. The names of the groups are those that synthesis gives the
registers, which can carry the name of a net that a register drives, and the
copy index in such a name is not trusted. The rows were classified by reading the
RTL behind each group of both netlists. The first synchronizer rule follows
one register stage only.
