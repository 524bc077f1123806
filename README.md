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

Release 1.1 is commit `e52646d`. It recovers power and area on the outline,
constraints, clocks and latency of release 1.0: the data registers of the
detection path are clock gated in the RTL, the scan chains are stitched again
along the clock tree, each SRAM is clocked early by its slack, and the ECO
takes out the hold buffers that the extracted wires do not need and repairs
setup on the extracted layout. The sign-off command with `--release` gave
SIGNOFF PASS with 30 checks and nothing open on the routed layout of run
recovery (`runs/release.rst`), and `make signoff` from a clean checkout of
`1bb1984` with an empty build folder rebuilt that layout with the same verdict
and figures. The commit after `1bb1984` changed the specification only. Release
1.0 is commit `a071c3e`; `git checkout a071c3e` and `make signoff` rebuild it
and its sign-off.

| target | specification or job | release 1.0 (run closure, `e049302`) | release 1.1 (run recovery, `e52646d`) |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C with OCV | 937 ps, slack >= 0; release 1.1 at least +20 ps | +25.1 ps (func), +784.3 ps (shift at 100 MHz) | +31.5 ps (func), +778.0 ps (shift) |
| hold at SS, TT and FF | >= 0; release 1.1 at least +5 ps | +7.2 ps worst (FF) | +8.4 ps worst (FF, func and shift) |
| logic power, sign-off's instances without the SRAMs (TT, workload) | release 1.1 at most 15.6 mW | 18.41 mW | 12.52 mW |
| `power_mw` with the SRAMs' estimate | below 77.9 mW | 77.88 mW | 71.99 mW |
| cells that the layout adds | release 1.1 at most 7,800 | 10,846 | 6,743 |
| cell area | release 1.1 at most 9,200 um2 | 9,399.4 um2 | 9,038.5 um2 |
| hold buffers (scan inputs, SRAM inputs, data inputs) | release 1.1 at most 2,300 (250, 200, about 1,850) | 5,582 (2,517, 1,237, 1,828) | 1,816 (89, 5, 1,722) |
| clock gates, registers behind them | | 65, 3,900 of 9,914 | 106, 7,480 of 9,914 |
| release-to-first-row latency | <= 20 cycles, fixed | 17 on the RTL and the routed netlist | 17 on the RTL and the routed netlist; 19 at four lanes |
| lane use in a saturated epoch | 1.0 cell per lane per cycle | 1.000 | 1.000 at eight lanes and at four |
| outline | 256.392 by 192.78 um bounding box, frozen | 49,427 um2 | 49,427 um2 |
| utilization over the L-shaped core | 53% fixed the outline | 53.1% placed | 52.9% placed, 51.9% routed (cells and macros) |
| static IR drop | <= 3% per rail | 1.98% VSS, 1.37% VDD | 1.86% VSS, 1.51% VDD |
| clock-pin slew at TT | <= 60 ps | 34.1 ps | 22.8 ps |
| `clk` against `clk_cfg` insertion at SS | within 5 ps | +0.8 ps (own check), +2.3 ps (sign-off's sinks) | -0.1 ps (own check), +4.1 ps (sign-off's sinks) |
| global routing | no overflow | none after every repair | none after every repair |
| register copies | in the flow, traced and proven | 16 copies of 10 registers, proven | 4 copies of 2 registers on the free-running clocks, proven; no copy behind a gate (see Open) |
| sign-off | SIGNOFF PASS | 29 checks with `--record`, 30 with `--release` | 29 checks with `--record`, the same from a clean checkout; 30 with `--release`, nothing open |

Power figures are sign-off's per-instance power at TT on the workload, summed
by `make power-table` (`runs/power.rst`). The cells that a layout adds are
counted by `make layout-cell-kinds` against the synthesized netlist (55,220
cells in release 1.0, 54,880 in release 1.1); `runs/power_area.rst` gives the
kinds, their reasons and the runs between the two releases. Timing that
touches the SRAMs, power and IR drop rest on the SRAMs' typical-only models
and estimated power, so they are estimates.

The outline is 256.392 by 192.78 um with a 64.098 by 64.26 um notch at the
northeast corner, an L of 45,308 um2 of die and 44,343 um2 of core. Eight
lanes were kept because four lanes give more cells, not fewer. The
four-lane configuration is run through the top-level bench in CI.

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
| `make placed` | floorplan, scan, placement with the spare cells, and the spare check |
| `make bench-lanes4` | the testbench at four lanes, from a copy of the package |
| `make signoff` | every stage to GDS with the register copies and the ECO, the hand-off views, the spare check and the base digest of the final layout, the proof of the copies, then the sign-off command and the project's own scripts |
| `make views` | the hand-off views from the final layout into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) |
| `make own-checks` | scan shift, four-state reset, latency, utilization and SLVT share, and the clock insertion match |
| `make bench-gates` | each wrong clock gate enable in `tests/patches` must fail a bench run |
| `make power-table` | sign-off's instance power summed by unit and kind, with the hold buffers by what they drive |
| `make layout-cell-kinds` | the cells that the layout added, by kind |
| `make base-digest`, `make base-digest-update` | the digest of the final layout's base layers against `views/egf_base.digest`, or written to it |
| `make layout-spares-picture` | the spare groups on the placed layout (`runs/egf_spares.png`) |
| `make layout-spares-bad`, `make layout-check-spares-bad`, `make base-digest-bad` | the spare check, the floorplan check and the base digest must fail on a layout without spares, a resized spare and a moved cell |
| `make layout-hold-causes`, `make layout-enable-slack`, `make layout-sram-lead` | the causes of the data-input hold buffers, the clock gate enables' setup slack, and the SRAM clocks' lead over their registers |

CI runs `.ci/run`, which calls `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the behaviour to verify against
- `doc/integration.rst`: what the SoC must provide
- `doc/design_review.rst`: the review findings and what covers each
- `tests/README.rst`: the testbench runs
- `runs/`: the layout runs and their records
- `views/`: the abstract and the timing models of the hand-off, generated by `make views`, and the digest of the base layers, by `make base-digest-update`

## Open

- Registers behind a clock gate are not copied. Such a copy would start
  apart from its original until the gate first opens, and a proof from the
  reset held beyond the synchronizers, which opens every gate, had no answer:
  the equivalence checker's reset sets only the registers one step from the
  held inputs (runs copies-gated and copies-cut). The copies of run recovery
  are of registers on the free-running clocks and are proven.
- One mutant of the clock gates survives (the forced opening stuck at 0 on
  the gate of radar 2's second queue head entry), which no output can show
  because that entry is read only after the arrival that loads it; the
  mutant check passes with it.
- Most of the remaining data-input hold buffers serve paths from `clk_cfg`
  into `clk`, where the constraints carry the SoC's 15 ps port-to-port skew
  as early and late source latency, and paths from the input ports.
- The DRC deck ran on 104 of the die's 520 windows, as the sign-off command
  samples them. In release 1.0 two more draws (seeds 2 and 3) passed as well;
  their overlap was not measured.
- 1,205 of the 31,422 of the compare points of sign-off's RTL check rest on random
  cycles and not on a proof.
- An equivalence check of a broken netlist against the RTL ends without an
  answer after about 20 minutes rather than with a difference, so a faulty
  netlist in CI costs that long before it fails.
- The bank schedule checker runs on the RTL only, not on the netlists.
