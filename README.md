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

Release 1.0 is commit `a071c3e`. The sign-off command with `--release` gave
SIGNOFF PASS with 30 checks and nothing open on the routed layout of run
closure (`runs/release.rst`), and `make signoff` from a clean checkout with an
empty build folder rebuilt that layout and gave SIGNOFF PASS with the same
figures, the own checks and the read-back of the hand-off views passing
(`runs/closure.rst`). The layout has the register copies made from placed
timing, proven equal to the placed netlist, a global route without overflow,
and clock trees whose insertion delays differ by 0.8 ps at SS.

| target | specification | measured | run |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C with OCV | 937 ps, slack >= 0 | +25.1 ps (func), +784.3 ps (shift at 100 MHz) | closure |
| hold at SS, TT and FF | >= 0 | +7.2 ps worst (FF, func and shift) | closure |
| release-to-first-row latency | <= 20 cycles, fixed | 17 on the RTL and 17 on the routed netlist with the copies and the ECO; 19 at four lanes | closure, own latency check; bench-lanes4 |
| lane use in a saturated epoch | 1.0 cell per lane per cycle | 1.000 at eight lanes and at four | bench workload, bench-lanes4 |
| cells | about 50,000, `LANES` 8 or 4 | first synthesis 55,059 at 8 lanes and 57,471 at 4; 55,220 at freeze; 66,066 placed and routed | first synthesis, closure |
| outline | 256.392 by 192.78 um bounding box, frozen | 49,427 um2, the locked goal | closure |
| utilization over the L-shaped core | 53% | 53.1% placed | closure |
| SLVT share of cells | <= 28% | 0.8% | closure |
| static IR drop | <= 3% per rail | 1.98% on VSS, 1.37% on VDD, with estimated SRAM power | closure |
| clock-pin slew at TT | <= 60 ps | 34.1 ps | closure |
| `clk` against `clk_cfg` insertion at SS | within 5 ps | +0.8 ps (own check), +2.3 ps (sign-off's sinks) | closure |
| global routing | no overflow | none after every repair | closure |
| register copies | traced and proven equal | 16 copies of 10 registers, proven equal to the placed netlist, on the scan chains | closure |
| DRC, LVS, routing | clean | 0 router markers, no DRC marker beyond the stock rules, LVS passes | closure |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--record`; 30 checks with `--release`, nothing open; the same from a clean checkout | closure, release-1.0, closure-clean |

The figures come from run closure on commit `e049302`. The commits after it
up to the release changed reports and documents only, and runs release-1.0
(on `a071c3e`) and closure-clean (a clean checkout of `ce2ec9f`) gave the
same figures. Timing that touches
the SRAMs, power and IR drop rest on the SRAMs' typical-only models and
estimated power, so they are estimates.

The RTL is frozen at commit `1eee43d`. The outline is 256.392 by 192.78 um
with a 64.098 by 64.26 um notch at the northeast corner, an L of 45,308 um2
of die and 44,343 um2 of core. Eight lanes were kept because four lanes give
more cells, not fewer. The four-lane configuration is run through the
top-level bench in CI.

## Using it

The project needs the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenROAD, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. Synthesis, the router, the simulator and the equivalence
checker are the team tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-lane bench, the bank schedule check and the wrong clock gate enables, the flow through placement, equivalence of the placed netlist with the RTL, sign-off's early checks and the floorplan check |
| `make bench` | the testbench in Verilator and in the four-state simulator |
| `make synth` | synthesis at the slow corner |
| `make placed` | floorplan, scan, placement |
| `make bench-lanes4` | the testbench at four lanes, from a copy of the package |
| `make signoff` | every stage to GDS with the register copies and the ECO, the hand-off views, the proof of the copies, then the sign-off command and the project's own scripts |
| `make views` | the hand-off views from the final layout into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) |
| `make own-checks` | scan shift, four-state reset, latency, utilization and SLVT share, and the clock insertion match |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the behaviour to verify against
- `doc/integration.rst`: what the SoC must provide
- `doc/design_review.rst`: the review findings and what covers each
- `tests/README.rst`: the testbench runs
- `runs/`: the layout runs and their records
- `views/`: the abstract and the timing models of the hand-off, generated by `make views`

## Open

- The DRC deck ran on 104 of the die's 520 windows, as the sign-off command
  samples them. Two more draws (seeds 2 and 3) passed as well; their overlap
  was not measured.
- 1,224 of the 31,464 compare points of sign-off's RTL check, in
  `u_comp.u_col_index.u_reciprocal`, rest on random cycles and not on a proof.
- An equivalence check of a broken netlist against the RTL ends without an
  answer after about 20 minutes rather than with a difference, so a faulty
  netlist in CI costs that long before it fails.
- The bank schedule checker runs on the RTL only, not on the netlists.
