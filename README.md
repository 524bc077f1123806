# Sabaean-EGF

Sabaean-EGF is a four-radar evidence grid fuser for a zonal radar fusion SoC.
It takes detections from four radars on a 128-bit AXI4-Stream, corrects their
time stamps, merges them in corrected-time order, moves them to the epoch end
by ego motion and writes each as an 8-by-8 footprint of log-odds increments
into a 256-by-128 grid of 0.4 m cells. At each epoch close the grid leaves on
a 256-bit AXI4-Stream and is aged in the same pass. It is one flat ASAP7 block,
`egf`, at 1.067 GHz, with six SRAM macros and about 55,000 cells, and spare
cells in its base layers for changes made on the metal layers alone.

![routed layout](runs/egf_routed.png)

## Status

Release 1.2 adds the register `RADAR_ENABLE`, with which software takes one
radar out of the merge and puts it back, as an ECO on the metal layers of a
frozen base. The base of release 1.2 is release 1.1's RTL with 52 groups of
spare cells in its base layers (1,300 cells, 155.4 um2). The ECO maps a
hand-written logic list of 78 gates and 12 flops onto 90 of those spares,
rewires the base's pins and routes the changed nets again, with no cell
added, moved, removed or resized. The base's RTL and scripts are those of
the repository, and the ECO's RTL, model, generator and testbench changes
are the patches in `eco/`, which `make` applies to a copy in `build/eco/src`.

Release 1.2 is commit `2e0631c`. Each configuration gave SIGNOFF PASS with
`--record`: `signoff/egf.toml` on the base (run base-1.2, 29 checks) and
`signoff/egf_eco.toml` on the ECO'd layout (run radar-enable, 30 checks, its
`frozen` check with no change to the base layers, placement, ports, pins,
pin order or outline). The figures below come from those runs, on the
layout built at `5786cd1` and recorded at `42855ea` and `44f3e32`.
`make signoff` from a clean clone of `478767b` with an empty build folder
rebuilt the base, matched its digest, applied the ECO and gave both verdicts
and every figure again (`runs/release.rst`), and `signoff/egf_eco.toml` with
`--release` gave SIGNOFF PASS with 31 checks and nothing open (run
release-1.2). The commits after `478767b` change records, documents and
run rows, add the make target that draws the README's picture and the ECO's
net comparison, and change how the build keeps its Verilator and
equivalence files and where CI finds the flow; `make signoff` from a clean
clone of `82a40f8` gave both verdicts again, with final DEFs whose sha256
equal those of runs base-1.2 and radar-enable (runs base-1.2-clean2 and
radar-enable-clean2). CI (`.ci/run`) passed from a clean clone of
`85eb705` in 900 s with an environment of PATH and an empty HOME alone (and of `4f0ebe1`, before the disk change below, in 1,154 s). Release 1.1 is commit `e52646d` and release 1.0
commit `a071c3e`; `git checkout e52646d` (or `a071c3e`) and `make signoff`
rebuild either one and its sign-off. `runs/egf_spares.png` marks the spare
groups on the placed base.

| target | specification or job | release 1.0 (run closure, `e049302`) | release 1.1 (run recovery, `e52646d`) | release 1.2 base (run base-1.2) | release 1.2 ECO (run radar-enable) |
|---|---|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C with OCV | 937 ps, slack >= 0; releases 1.1 and 1.2 at least +20 ps | +25.1 ps (func), +784.3 ps (shift at 100 MHz) | +31.5 ps (func), +778.0 ps (shift) | +28.4 ps (func), +790.0 ps (shift) | +28.1 ps (func), +789.9 ps (shift) |
| hold at SS, TT and FF | >= 0; releases 1.1 and 1.2 at least +5 ps | +7.2 ps worst (FF) | +8.4 ps worst (FF, func and shift) | +7.7 ps worst (FF, func and shift) | +7.7 ps worst (FF, func and shift) |
| logic power, sign-off's instances without the SRAMs (TT, workload) | release 1.1 at most 15.6 mW, release 1.2 at most 13.0 mW | 18.41 mW | 12.52 mW | 12.53 mW | 12.53 mW |
| `power_mw` with the SRAMs' estimate | below 77.9 mW | 77.88 mW | 71.99 mW | 71.99 mW | 71.99 mW |
| cells that the layout adds, spares aside | at most 7,800 | 10,846 | 6,743 | 7,523, and 1,300 spares | 7,523, no cell added by the ECO |
| cell area, spares aside | at most 9,200 um2 | 9,399.4 um2 | 9,038.5 um2 | 9,070.7 um2, and 155.4 um2 of spares | 9,070.7 um2, and 155.4 um2 of spares |
| hold buffers (scan inputs, SRAM inputs, data inputs) | at most 2,300 | 5,582 (2,517, 1,237, 1,828) | 1,816 (89, 5, 1,722) | 1,962 (78, 0, 1,884) | 1,962 (78, 0, 1,884) |
| spare cells | 1% to 3% of the cell area, every row site within 20 um of a group | none | none | 52 groups, 1.7%, farthest site 19.7 um | 90 used, 1,210 left (`doc/spares.rst`) |
| release-to-first-row latency | <= 20 cycles, fixed | 17 on the RTL and the routed netlist | 17; 19 at four lanes | 17 on the RTL and the routed netlist | 17 on the RTL and the routed netlist; 19 at four lanes |
| lane use in a saturated epoch | 1.0 cell per lane per cycle | 1.000 | 1.000 at eight lanes and at four | 1.000 | 1.000 at eight lanes and at four |
| outline | 256.392 by 192.78 um bounding box, frozen | 49,427 um2 | 49,427 um2 | 49,427 um2 | 49,427 um2 |
| utilization over the L-shaped core at placement | 53% fixed the outline | 53.1% | 52.9% | 53.2% with the spares, 52.9% without | as the base |
| static IR drop | <= 3% per rail | 1.98% VSS, 1.37% VDD | 1.86% VSS, 1.51% VDD | 1.87% VSS, 1.48% VDD | 1.87% VSS, 1.48% VDD |
| clock-pin slew at TT | <= 60 ps | 34.1 ps | 22.8 ps | 30.8 ps | 31.0 ps |
| `clk` against `clk_cfg` insertion at SS | within 5 ps | +0.8 ps (own check) | -0.1 ps (own check) | -0.1 ps (own check), +1.5 ps (sign-off's port registers) | -0.2 ps (own check), +1.5 ps (sign-off's port registers) |
| global routing | no overflow | none after every repair | none after every repair | none after every repair | the changed nets alone, incremental; the router reports no overflow for that pass, and detailed routing left no violation |
| register copies | in the flow, traced and proven | 16 copies of 10 registers | 4 copies of 2 registers | 1 copy of 1 register, proven | as the base |
| frozen base (ECO) | no cell added, removed, moved or resized; fill unchanged | | | digest in `views/egf_base.digest` | 0 cells added, removed, moved, resized; 194 nets rerouted |
| sign-off | SIGNOFF PASS | 29 checks with `--record`, 30 with `--release` | 29 with `--record`, 30 with `--release` | 29 checks with `--record`, the same from a clean checkout | 30 checks with `--record`, the same from a clean checkout; 31 with `--release`, nothing open |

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-lane bench, the bank schedule check and the wrong clock gate enables, the ECO configuration's lock, design and bench checks with the patched four-lane bench and the list proofs, the flow through placement, equivalence of the placed netlist with the RTL, sign-off's early checks and the floorplan check |
| `make bench` | the testbench in Verilator and in the four-state simulator |
| `make synth` | synthesis at the slow corner |
| `make placed` | floorplan, scan, placement with the spare cells, and the spare check |
| `make bench-lanes4` | the testbench at four lanes, from a copy of the package |
| `make signoff` | every stage of the base to GDS with the register copies and the timing ECO, the base's views, the spare check and the base digest, the proof of the copies, the sign-off command on `signoff/egf.toml` and the project's own scripts; then the radar enable ECO (`make eco-signoff`) |
| `make eco-signoff` | the patched copy, its synthesis, the proof of the logic list, the ECO on the base's final database, the release's views from the ECO'd layout, the sign-off command on `signoff/egf_eco.toml` and the own scripts on the ECO'd layout |
| `make eco-src`, `make eco-bench` | the copy of the project with the patches in `eco/` applied, and its testbench at eight and four lanes |
| `make eco-list-proof`, `make eco-list-proof-bad` | the patched RTL's synthesis against the patched RTL, and the logic list on the base's netlist against that synthesis; the second must fail on a wrong list |
| `make eco-trial`, `make eco-layout`, `make eco-report` | the list mapped onto the spares of a placed base; the ECO on the final base; its report copied to `runs/` |
| `make eco-net-changes`, `make eco-net-changes-bad` | the signal nets that the ECO made new, rewired or moved, by layer, against the base; the comparison must fail on a DEF with a wrong net count |
| `make views` | the hand-off views from the final layout into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) |
| `make own-checks` | scan shift, four-state reset, latency, utilization and SLVT share, and the clock insertion match |
| `make bench-gates` | each wrong clock gate enable in `tests/patches` must fail a bench run |
| `make power-table` | sign-off's instance power summed by unit and kind, with the hold buffers by what they drive |
| `make layout-cell-kinds` | the cells that the layout added, by kind |
| `make base-digest`, `make base-digest-update` | the digest of the final layout's base layers against `views/egf_base.digest`, or written to it |
| `make layout-spares-picture` | the spare groups on the placed layout (`runs/egf_spares.png`) |
| `make layout-spares-bad`, `make layout-check-spares-bad`, `make base-digest-bad` | the spare check, the floorplan check and the base digest must fail on a layout without spares, a resized spare and a moved cell |
| `make layout-hold-causes`, `make layout-enable-slack`, `make layout-sram-lead` | the causes of the data-input hold buffers, the clock gate enables' setup slack, and the SRAM clocks' lead over their registers |

CI runs `.ci/run`, which calls `make ci`. Each Verilator build keeps only its executable and each
equivalence run drops its copy of the cell libraries, so that the build folder peaks at about 1.3 GB
(1,254,688 KB sampled every 20 s in a CI run from a clean clone of `1967750`, 898 s; 1,187 MB at the end
of the run of `85eb705`); before that
change the wrong-enable builds alone took 2.3 GB and a CI run ran out of disk in `bench-gates`.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the behaviour to verify against
- `doc/integration.rst`: what the SoC must provide
- `doc/design_review.rst`: the review findings and what covers each
- `tests/README.rst`: the testbench runs
- `runs/`: the layout runs and their records
- `views/`: the abstract and the timing models of the hand-off, from the ECO'd layout (`make eco-views`, `make views-update`), the base's own in `views/base` (`make views-base-update`), and the digest of the base layers (`make base-digest-update`)
- `eco/`: the ECO's patches, logic list and scripts

## Open

- Registers behind a clock gate are not copied. Such a copy would start
  apart from its original until the gate first opens, and a proof from the
  reset held beyond the synchronizers, which opens every gate, had no answer:
  the equivalence checker's reset sets only the registers one step from the
  held inputs (runs copies-gated and copies-cut). The copy of the base is of
  a register on a free-running clock and is proven.
- One mutant of the clock gates survives (the forced opening stuck at 0 on
  the gate of radar 2's second queue head entry), which no output can show
  because that entry is read only after the arrival that loads it (review
  finding 42); the mutant check passes with it.
- The spare flops of 32 groups are hung on the nearest free-running `clk`
  leaf after the tree is built, and those of the other 20 groups have their
  clock tied low until an ECO takes them. Given to the tree builder, every
  spare flop on `clk` made the tree 32 ps longer and took the hold buffers to
  2,441 (run spares-tree, `runs/spares.rst`).
- The ECO routes only the nets whose pins changed, with the router's
  incremental pass, which moved the wires of 12 neighbouring nets (194 nets
  rerouted by sign-off's count: 90 new, 92 rewired, 12 moved, by
  `make eco-net-changes` on runs base-1.2 and radar-enable). The method of
  holding every other net's wires as special nets and splicing the new
  wiring into the DEF was not used; the moved wires lie on M1 to M7, which
  the patch's own nets change too, so it would have held no further metal
  layer (`runs/eco_radar_enable.rst`, Wires that the ECO changed).
- The DRC deck runs on 104 of the die's 520 windows, as the sign-off command
  samples them. Release 1.2's GDS passed four more draws (seeds 4 to 7,
  `runs/release.rst`); their overlap was not measured.
- 1,214 of the 9,948 registers' next states in sign-off's RTL check of the
  ECO'd layout rest on random cycles and not on a proof (1,209 of 9,936 on
  the base).
- An equivalence check of a broken netlist against the RTL ends without an
  answer after about 20 minutes rather than with a difference, so a faulty
  netlist in CI costs that long before it fails.
- The bank schedule checker runs on the RTL only, not on the netlists.
- The bench cannot tell which way a beat that races an enable write went,
  so it accepts both outcomes (`runs/bench_eco.rst`).
