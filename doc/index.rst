.. ===========================================================================
.. index.rst : list of the engine documents
.. ===========================================================================

====================
Chirp-Scaling Engine
====================

The chirp-scaling engine focuses SAR blocks of 4,096 by 4,096 samples every
0.7 s on one LFE5U-85F. Its documents are listed below in reading order. The
specification and its parts together define the engine, and the interface
gives what can be verified at its ports and registers.

==============================================  ==============================================
Document                                        Content
==============================================  ==============================================
Chirp-Scaling Engine: Specification             the engine as built, its scaling, memory,
                                                rates, clocks, resets, upset protection,
                                                budget and pins
Chirp-Scaling Engine: Arithmetic and Frames     fixed-point chain, formats, tables, take
                                                table and link frames
Chirp-Scaling Engine: Interface                 ports, SPI register port, registers, link
                                                frames and ordering rules
Chirp-Scaling Engine: Pins and Banks            pin assignment, I/O settings and pin checks
Chirp-Scaling Engine: I/O Timing                interface budgets and crossing bounds
Chirp-Scaling Engine: Floorplan                 placement of the units and the copy
                                                regions
Chirp-Scaling Engine: Radar Geometry            assumed radar geometry, phase functions and
                                                seed fit
Chirp-Scaling Engine: Image Quality             point-target method and results
Chirp-Scaling Engine: Design Review             faults found in the architecture and the
                                                tests that cover them
Chirp-Scaling Engine: Streaming Transform       radix-2² transform, reorder and
                                                normalization
Chirp-Scaling Engine: Phase Units               seed expansion and phase rotators
Chirp-Scaling Engine: Pass Engines              pass 1, 2 and 3 pipelines and exponent sets
Chirp-Scaling Engine: SDRAM Controller          tiled addressing, scheduling, pins
Chirp-Scaling Engine: Memory Movers             ingest, pass staging and drain
Chirp-Scaling Engine: Link Units                input and output links, crossings
Chirp-Scaling Engine: Control Plane             SPI port, register file, sequencer,
                                                scrubber
Chirp-Scaling Engine: Protocol Models           Murphi models of the slot hand-off and
                                                the SDRAM scheduler
Chirp-Scaling Engine: Top-Level Testbench       harness, cases and scoreboard
Chirp-Scaling Engine: Unit Model Testbenches    unit testbenches against the model
Chirp-Scaling Engine: Planted Faults            faults planted in copies of the RTL and
                                                constraints, and the checks that catch them
Chirp-Scaling Engine: Netlist Simulation        primitive models and netlist tests
Chirp-Scaling Engine: Hold and Voter Checks     hold slack of routed runs and single
                                                registers after a voter
Chirp-Scaling Engine: Upset Injection           single upsets in triplicated state and
                                                errors in SECDED RAMs
==============================================  ==============================================
