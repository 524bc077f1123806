# Sabaean-EGF

Sabaean-EGF is a four-radar evidence grid fuser for a zonal radar fusion SoC.
It takes detections from four radars on a 128-bit AXI4-Stream, corrects their
time stamps, merges them in corrected-time order, moves them to the epoch end
by ego motion and writes each as an 8-by-8 footprint of log-odds increments
into a 256-by-128 grid of 0.4 m cells. At each epoch close the grid leaves on
a 256-bit AXI4-Stream and is aged in the same pass. It is one flat ASAP7 block,
`egf`, at 1.067 GHz, with six SRAM macros and about 55,000 cells.

![routed layout](runs/egf_routed.png)

## Status

The whole sign-off command gave SIGNOFF PASS on the routed layout after its
ECO (run route-eco, recorded in `runs/signoff_routed.rst` and
`runs/signoff.csv`), and the project's own checks passed on the same layout.
`make signoff` was then run on the committed files (run make-signoff): it
rebuilt every layout stage from the synthesized netlist through the ECO, gave
SIGNOFF PASS with 29 checks passed, its figures within 2% of
`runs/signoff.csv`, and the own checks passed.

| target | specification | measured | run |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C with OCV | 937 ps, slack >= 0 | +17.2 ps (func), +791.2 ps (shift at 100 MHz) | route-eco |
| hold at SS, TT and FF | >= 0 | +5.8 ps worst (shift, FF), +6.3 ps in func at FF | route-eco |
| release-to-first-row latency | <= 20 cycles, fixed | 17 on the RTL and 17 on the routed netlist | bench workload, own latency check |
| lane use in a saturated epoch | 1.0 cell per lane per cycle | 1.000 | bench workload |
| cells | about 50,000, `LANES` 8 or 4 | first synthesis 55,059 at 8 lanes and 57,471 at 4; 55,220 at freeze; 67,376 placed | first synthesis, route-eco |
| utilization over the L-shaped core | 53% | 53.1% placed | place-frozen, route-eco |
| SLVT share of cells | <= 28% | 0.7% | route-eco |
| static IR drop | <= 3% per rail | 2.06% (14.4 mV), with estimated SRAM power | route-eco |
| clock-pin slew at TT | <= 60 ps | 23.2 ps | route-eco |
| DRC, LVS, routing | clean | 0 router markers, no DRC marker beyond the stock rules, LVS passes | route-eco |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | make-signoff |

The figures come from commit `3a33c45` and the runs recorded in `runs/`.
Run make-signoff, on that commit, gave the same figures to the last digit.
Timing that touches the SRAMs, power and IR drop rest on the SRAMs'
typical-only models and estimated power, so they are estimates.

The RTL is frozen at commit `1eee43d`. The outline is 256.392 by 192.78 um
with a 64.098 by 64.26 um notch at the northeast corner, an L of 45,308 um2
of die and 44,343 um2 of core. Eight lanes were kept because four lanes give
more cells, not fewer.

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

- Register copies on the placed database (`flow/duplicate.tcl`) are not in
  the flow: the equivalence check of the copied netlist ended without a proof
  at its time limit. The copies made in the RTL from placed timing are proven
  (`runs/duplication.rst`).
- Global routing ends with 5 tracks of overflow on edges with free tracks,
  which detailed routing clears. The bank pair B buses that cause it could be
  registered at each pair, which was simulated but not taken into the frozen
  RTL.
- After routing, the `clk` tree ends 15 ps before `clk_cfg` at the slow corner,
  since the insertion delays were matched on placement estimates. Paths
  between the clocks meet timing with the 15 ps port skew of the integration
  notes.
- The DRC deck ran on 104 of the die's 520 windows, as the sign-off command
  samples them.
- An equivalence check of a broken netlist ends without an answer after about
  20 minutes rather than with a difference, so a faulty netlist in CI costs
  that long before it fails.
- The four-lane variant synthesizes and passed its unit test, but the
  top-level bench runs at eight lanes only.
