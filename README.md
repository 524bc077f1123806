# Sabaean-EGF

Sabaean-EGF is a four-radar evidence grid fuser for a zonal radar fusion SoC.
It takes detections from four radars on a 128-bit AXI4-Stream, corrects their
time stamps, merges them in corrected-time order, moves them to the epoch end
by ego motion and writes each as an 8-by-8 footprint of log-odds increments
into a 256-by-128 grid of 0.4 m cells. At each epoch close the grid leaves on
a 256-bit AXI4-Stream and is aged in the same pass. It is one flat ASAP7 block,
`egf`, at 1.067 GHz, with six SRAM macros and about 55,000 cells.

![placed layout](runs/egf_placed.png)

## Status

The block is not signed off. The RTL, the testbench, the constraints and the
layout through detailed placement are in place. Clock trees, routing and the
whole sign-off run are the next work.

| target | specification | measured | run |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 937 ps, WNS >= 0 | -58.2 ps placed, ideal clocks; +1.7 ps behind a trial clock tree | place-frozen |
| hold at FF | >= 0 | +3.2 ps behind a trial clock tree | place-frozen |
| release-to-first-row latency | <= 20 cycles, fixed | 17 on the RTL | bench workload |
| lane use in a saturated epoch | 1.0 cell per lane per cycle | 1.000 | bench workload |
| cells | about 50,000, `LANES` 8 or 4 | 55,059 at 8 lanes, 57,471 at 4 lanes | first synthesis |
| utilization over the L-shaped core | 53% | 53.1% placed | place-frozen |
| SLVT share of cells | <= 28% | 1.7% placed | place-frozen |
| static IR drop | <= 3% per rail | not measured | |
| sign-off | SIGNOFF PASS | front checks (lock, design, bench) pass; whole run not made | |

The figures come from commit `fd59074` and the runs recorded in `runs/`.

The outline, from the first placement, is 256.392 by 192.78 um with a
64.098 by 64.26 um notch at the northeast corner (44,343 um2 of L-shaped
core). Eight lanes were kept because four lanes give more cells, not fewer.

## Using it

The project needs the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenROAD, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. Synthesis, the router, the simulator and the equivalence
checker are the team tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, the flow through placement, equivalence of the placed netlist with the RTL, sign-off's early checks and the floorplan check |
| `make bench` | the testbench in Verilator and in the four-state simulator |
| `make synth` | synthesis at the slow corner |
| `make placed` | floorplan, scan, placement |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own scripts |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the behaviour to verify against
- `doc/integration.rst`: what the SoC must provide
- `doc/design_review.rst`: the review findings and what covers each
- `tests/README.rst`: the testbench runs
- `runs/`: the layout runs and their records

## Open

- Clock trees, routing, GDS and the whole sign-off run.
- Placed WNS misses the placement goal of -47 ps by 11 ps; the compensation
  stages 6 and 8 and the bank 3 read path are being shortened in the RTL.
- Coverage and mutants are not yet in CI.
- Register duplication from placed timing, and its equivalence, are not done.
- Static IR drop is not measured.
