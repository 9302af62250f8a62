<!-- -------------------------------------------------------------------------
     pnr_third.md : first routed run of the whole engine
     ------------------------------------------------------------------------- -->

# First routed run of the whole engine, commit 8e5ac95

## Run

Synthesis of the tree of commit 8e5ac95 (`make synth`, 10.9 minutes), then
nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 8 --placer static
--router router2 --seed 1`, no option to allow failing timing or
unconstrained paths, and `--pre-route flow/dump_placement.py` to keep the
placement of runs that fail to route. Three variants ran side by side.

| Run | Placer             | Router options     | Result                                          |
|-----|--------------------|--------------------|-------------------------------------------------|
| 1   | static, seed 1     | router2            | routed after 87 iterations, 28 minutes in all  |
| 2   | static, seed 2     | router2, no timing weight | overuse 2,337 and rising at iteration 72, stopped |
| 3   | HeAP, seed 1       | router2            | overuse 1,404 and rising at iteration 50, stopped |

Run 1 is the first full route of the engine. The placer took about
9 minutes, router2 578 s.

    Info:     iter=87 wires=1151924 overused=0 overuse=0 archfail=0
    Info: Router2 time 577.70s

## Routed figures of run 1

The utilization after packing is given below against the requirements'
estimate.

| Resource        | Used    | Device  | Requirements' estimate |
|-----------------|---------|---------|------------------------|
| Logic cells     | 56,687  | 83,640  | 44,800 LUTs            |
| Flip-flops      | 41,542  | 83,640  | -                      |
| EBR (DP16KD)    | 167     | 208     | 108                    |
| MULT18X18D      | 96      | 156     | 104                    |
| I/O pads        | 106     | 365     | -                      |
| I/O registers   | 86      | 141     | -                      |
| PLL             | 2       | 4       | 2                      |

The achieved clocks after routing are listed below.

| Clock    | Target (MHz) | Routed (MHz) | State  |
|----------|--------------|--------------|--------|
| link_in  | 100          | 91.1         | missed |
| sdram    | 125          | 71.9         | missed |
| core     | 90           | 59.1         | missed |
| link_out | 75           | 94.4         | met    |
| ctrl     | 50           | 59.3         | met    |

nextpnr printed no hold violation. ecppack stopped on the configuration
word of one pad, so no image size was measured:

    terminate called after throwing an instance of 'std::runtime_error'
      what():  no word named 'IOLOGICA.DELAY.DEL_VALUE'

The word belongs to tile MIB_R95C18:SPICB0, pad AD3, which carried
sd_dq_b[9] with its I/O registers. The bitstream database has no delay
setting for the I/O logic of that tile.

The placement picture of this run (one colour per top-level unit) showed
the first-pass engine in dark red over most of the die, the pass 3 engine
in light green scattered through it, the memory movers on the left, the
register file at the top left and the SDRAM controller at the top right.
`runs/placement.png` now holds the picture of the later run of
runs/pnr_fourth.md, which looks much the same.

The copy check of `tools/placement.py` found 53 of 318 copy pairs apart and
265 overlapping, because no region keeps the copies apart yet.

## Worst paths

The worst path of each failing clock is one of the following.

| Clock   | Path                                                                  | Delay    |
|---------|-----------------------------------------------------------------------|----------|
| sdram   | reset synchronizer to the LSR of the channel B pad registers          | 13.9 ns  |
| core    | take-table staging parity in the sequencer, through a sequencer copy and its vote, to the table data enable of the core glue | 16.9 ns, 14.9 ns of routing |
| link_in | gray count of dropped frames into the event adder of the counters     | 11.0 ns  |

The core path crosses the die twice: the staging parity sits at (122, 66),
the sequencer copy at (57, 14) and the core glue at (122, 57).

## Cause and next fix

Routing converged with the static placer and the timing-driven router2 on
seed 1. It did not converge with HeAP, nor on seed 2 without the timing
weight, so the static placer stays. The congestion map of run 2 put the
overused wires at the bottom of the die between columns 54 and 72, where no
multiplier row lies and the transforms of the first-pass engine crowd the
block RAM rows 70 and 82.

The fixes taken from this run are these.

- The pad registers of the SDRAM have no reset, and the controller's reset
  state reaches them one clock later (commit 4fb80e9).
- sd_dq_b[9] moved from AD3 to B21, and the pin check rejects a registered
  port on a pad whose I/O logic the database cannot set (commit 4fb80e9).
- The take-table staging check and the counters' event adders need a
  register stage, and the sequencer outputs a register before its long
  routes to the consumers.

The static placer does not honour region constraints: a test on the
sequencer alone with three regions did not converge in 15 minutes, while
the same unit without regions placed in 12 seconds. The copy regions are
therefore being tried with HeAP.

Not measured in this run: hold slack values (nextpnr reports only
violations), the image size, and the copy separation after a floorplan.
