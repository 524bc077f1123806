# Sabaean-EGF

Sabaean-EGF is a four-radar evidence grid fuser for a zonal radar fusion SoC.
It takes detections from four radars on a 128-bit AXI4-Stream, corrects their
time stamps, merges them in corrected-time order, moves them to the epoch end
by ego motion and writes each as an 8-by-8 footprint of log-odds increments
into a 256-by-128 grid of 0.4 m cells. At each epoch close the grid leaves on
a 256-bit AXI4-Stream and is aged in the same pass. It is one flat ASAP7 block,
`egf`, with six SRAM macros and about 55,000 cells, and spare cells in its
base layers for changes made on the metal layers alone. It comes in two speed
grades, `clk` at 1.067 GHz or at 1.2 GHz, which behave alike in every cycle,
and three layouts: an L for today's front and rear zonal SoCs and a square
for the central compute SoC, both of one netlist, and a split-bank L for the
front and rear SoCs of the next platform, whose grid banks are each built
from two 256x128 macros.

![routed layout of release 2.2's L](runs/egf_routed.png)
![routed layout of release 3.1's square](runs/egf_sq_routed.png)

## Status

Releases 2.2, 3.1 and 4.2 replace releases 2.1 (the L of today's front and
rear zonal SoCs, both grades), 3.0 (the central SoC's square) and 4.1 (the
split-bank L of the next platform): the same layouts with the merger mended
for heads that lie far apart (commit `a7a99f0`). The merger's first stage compares every
head with the release floor and takes a head before it first, the lowest
radar's first, so every such head is dropped before the next release or
close. Before, heads of different radars more than 2^31 us apart had no
pairwise order: with radar 3's head 0x758aa935 us after the epoch end and
radar 2's first head 0x4ddb34d1 us before it, the block released nothing
and closed an empty epoch after each pass. The bench's run `far` (kept
beside `forward`, since sign-off takes twelve runs from `design.json`) fails
on the earlier merger and passes on the RTL and on the three final
netlists. The cycle records were written again from `a7a99f0`; against
release 1.2's they differ only in the late run, where three radars' heads
before the floor now drop in radar order rather than in time order. The
release-to-first-row latency stays 17 cycles (19 at four lanes) and the
merger still issues at most one token every eight cycles.

Each layout is its earlier release's routed base, rebuilt from the base
netlist (`rtl/base`, digests unchanged) equal by sha256, with the change made
by the ECO stage: the 344 cells of `eco/late_heads/change.sv`, synthesized on
their own, are placed beside the registers that they join and routed on the
base, and the ECO's clock, hold and setup steps follow (`flow/eco.tcl`,
`runs/merger_change.rst`). Outline, signal pins, abstracts, macros, clock
trees and spare cells are those of releases 2.1, 3.0 and 4.1; the base
layers change (new base digests), because the spare cells cannot hold the
four 32-bit comparisons, so an SoC that has taken one of those releases'
base layers takes new base masks for this change. The layouts are runs
release-2.2 (final DEF `f35b091b`), release-3.1 (`1efb01d6`) and release-4.2
(`18c2d935`), the ECO stage of the flow of `3396e36` at 8 threads. `signoff
run --record` gave SIGNOFF PASS with 29 checks under all four configurations
(runs release-2.2-1200, release-2.2-937, release-3.1-sq and
release-4.2-split, with the inputs of commit `ed86d7c`), whose equivalence
check proves each final netlist against the synthesized netlist of the
changed RTL. Against releases 2.1,
3.0 and 4.1: L setup +21.6 / +125.6 ps (+21.6 / +125.6), hold +7.9 ps
(+7.9), logic 14.49 / 12.89 mW (14.48 / 12.88), drop unchanged at 1.52% `VDD`
and 1.70% `VSS` at 1.2 GHz and 1.35% and 1.51% at 1.067 GHz; square setup
+20.7 ps (+20.6), hold +8.7 ps (+8.7), logic 13.62 mW (13.61); split-bank L
setup +19.4 ps (+20.5), hold +6.5 ps (+8.3) at a scan input in shift,
logic 14.58 mW (14.57), drop 1.52% and 1.62% as release 4.1's. The own
checks, the views check, the proofs of the register copies and the cycle
check on each final netlist (14 runs) passed, but for
the layout targets' global route rows of the L and the split-bank L, which
read the base's route and are missed as before. The change's incremental
global route ended with 1 (L), 3 (square) and 4 (split-bank L) gcell edges
one track over the adjusted capacity, all with free tracks, and detailed
routing is clean (see Open). `make signoff` from a clean clone of `26d7deb`
with an empty build folder and HOME (99 minutes at 8 threads, run
merger-change-clean) rebuilt the base netlists with their digests and the
three final DEFs equal by sha256, gave SIGNOFF PASS with 29 checks and
passing record checks under all four configurations, passed the views
checks, the copies' proofs and the cycle checks on the RTL and on each final
netlist, and failed only on the layout targets' global route rows of the L
and the split-bank L. Releases 2.2, 3.1 and 4.2 are commit `9f53c9b`: on
it, `signoff run signoff/egf_1200.toml --release` gave SIGNOFF PASS with 30
checks, nothing open and the record check passing (18 of 18; run
release-2.2). Releases 2.1, 3.0 and 4.1 stay buildable from
commit `8dc8240`, the last that builds them: `git checkout 8dc8240` and
`make signoff` rebuild their layouts and sign-offs. The metal-only trial
`eco/cross_band.eco` runs at that commit, on release 2.1's final database,
and was not run on release 2.2's.

Release 2.1 replaces release 2.0 as the L of today's front and rear zonal
SoCs, for an SoC that has not yet taken release 2.0's base layers: release
2.0's netlist (synthesis digest unchanged, the netlist that release 3.0
shares), outline, signal pins, M9 straps and both grades, laid out again so
that global routing ends with less overflow on release 2.0's capacity. Its
abstract (`views/egf.lef`) is release 2.0's file unchanged; its Liberty
views, base digest and spare table are new. The plan is the specification's
Release 2.1 plan, written from release 2.0's routed layout and run
route-turned-banks before the first run; the runs are in
`runs/closure_1200.rst` (Release 2.1). The layout is run closure-21 (flow of
`d508dd9`): release 2.0's placement and tree by sha256, with the supply
stacks over banks 1 and 2, whose M6 pads took the tracks where release
2.0's edges were over, kept on one pin in three (over bank 2's height and
bank 1's lower 40 um) and bank 2's end columns cut, before global routing.
`signoff run --record` gave SIGNOFF PASS with 29 checks under
`signoff/egf_1200.toml` (run release-2.1-1200) and `signoff/egf.toml` (run
release-2.1-937), whose goals now hold the logic power (14.7 and 13.0 mW)
and the drop (release 2.0's 1.71% and 1.52%). Against release 2.0 it has
setup +21.6 ps (+20.4), hold +7.9 ps (+7.6), logic 14.48 and 12.88 mW
(14.54 and 12.93), drop 1.52% `VDD` and 1.70% `VSS` at 1.2 GHz (1.55 and
1.71) and 1.35% and 1.51% at 1.067 GHz (1.38 and 1.52), 9,450 cells added
(8,815; at most 9,500), and its clocks' mean insertion 3.0 to 4.1 ps
earlier (`make own-clock` holds it within 5 ps). The own checks hold the
cells added, the cell area, each layer's reserve, the router's count of
tracks over and each rail's drop at both grades, and fail on seven bad
inputs (`make own-targets-bad`); the views check, the pin tables check, the
proof and trace of the 18 register copies and the cycle check on the routed
netlist ran on it. A metal-only trial (`eco/cross_band.eco`, not part of the
design) routed on the base with an empty DRC report and a new M6 wire across
bank 2's lower band. Release 2.1 misses one target: global routing ends with
2 gcell edges one track over release 2.0's capacity, both over bank 2
(release 2.0: 172), with detailed routing clean; it stands in
`signoff/pending`, the own checks fail on it, and release 2.1 is not signed
off at that target (see Open). Release 2.1 is commit `7058e01`: on it,
`signoff run signoff/egf_1200.toml --release` gave SIGNOFF PASS with 30
checks and nothing open (run release-2.1), and CI passed from a clean clone
of it. `make signoff` from a clean clone of `772401a` (later commits than
`7058e01` changed only documents), with an empty build folder and HOME,
rebuilt all four configurations with SIGNOFF PASS and the same figures, the
final DEFs of releases 2.1, 3.0 and 4.1 equal by sha256 to runs closure-21,
closure-sq and closure-split41, and failed only on the listed global route
rows of the L and the split-bank derivative (runs release-2.1-1200-clean,
release-2.1-937-clean, release-3.0-sq-clean4, release-4.1-split-clean2;
`runs/release.rst`), and CI passed from a clean clone of `0d4cc66` in
1,197 s. Three further attempts at the last two edges, made
after the release (stacks taken off beside them, 7 and 9 edges; bank 2
alone turned, whose update logic put the skid gates 60.6 ps short after the
tree's repair), are in the closure record at 833 ps; none was routed.

The hand-off shift constraints of releases 2.1 (both grades), 3.0 and 4.1
hold `scan_en` at 1 on the scan enable pin of each scan flop and leave its
port and the clock gates free (commit `a11445b`, run views-shift,
`runs/views.rst`). The files written before held the port, so OpenSTA passed
no clock through a clock gate and timed only 2,447 of the L's 9,944 scan
inputs for hold. The views check now times each delivered shift file in
OpenSTA with the delivered netlist, parasitics and the kit's Liberty, and
passed on all three final layouts (rebuilt equal by sha256) with every scan
input timed; it fails on a shift file that holds the port. The abstracts,
timing models, functional constraints, committed shift constraints and
layouts are unchanged, so the sign-off figures above stand. `make signoff`
from a clean clone of `a14fca3` with an empty build folder and HOME (132 min
at 8 threads; run views-shift-clean) rebuilt both netlists and the three
final DEFs equal by sha256, gave SIGNOFF PASS with 29 checks and passing
record checks under all four configurations, passed the views check with
every scan input timed, the copies' proofs and the cycle checks on each
layout, and failed only on the listed global route rows of the L (2 edges)
and the split-bank L (1 edge).

Release 2.0's layout stays buildable from commit `49cd5f5`, the last that
builds it: `git checkout 49cd5f5` and `make signoff` rebuild it and its
sign-off (release 2.0 itself is commit `77a83be`). With today's lock copied
into a checkout of `49cd5f5` (which changes no file), sign-off's lock, design
and bench checks on `signoff/egf_1200.toml` passed (3, 14 and 16 items; run
release-2.0-lock-today).

Release 4.1 replaces release 4.0 as the split-bank derivative for the front
and rear SoCs of the next platform (configuration `egf_split`): release 4.0's
netlist (synthesis digest unchanged), outline, signal pins, M9 straps and
1.2 GHz grade, laid out again to meet the targets that release 4.0 missed.
Its abstract (`views/split/egf_split.lef`) is release 4.0's, so an SoC that
took release 4.0 takes it unchanged; its Liberty views and base digest are
new. The plan is the specification's Release 4.1 plan, written from release
4.0's routed layout before the first run; the runs, each with the fixes that
it carries, are in `runs/closure_split.rst` (Release 4.1). The layout is run
closure-split41 (flow of `4ba95a0`): SRAM clock chains of up to six stages
from the tree's trunk with the chip enable on a floor of its own, bank 3's
writing registers clocked through two buffers a leaf, hold repair that mends
only missing ends and may use the platform's hold buffers, the update regions
on the bank pairs alone, and supply stacks taken off or thinned over the
inner halves where the read data crosses to the stream-out. `signoff run
signoff/egf_split.toml --record` on it gave SIGNOFF PASS with 29 checks (run
release-4.1-split), with goals that now hold the logic power at 14.7 mW and
the drop at release 2.0's 1.71%; the own checks hold the cells added, the
cell area without the spares, the global route's overflow and each rail's
drop against release 2.0's, and fail on four bad inputs (`make
own-targets-bad LAYOUT=egf_split`). The views check, the pin tables check,
the proof and trace of its 22 register copies and the cycle check on its
routed netlist (all 13 runs) passed. Against release 4.0 it adds 8,963 cells
(12,669), draws 14.57 mW of logic (15.58), puts 60 hold buffers on SRAM
inputs (1,013), and every SRAM leads the registers that write it by 36.1 ps
or more at FF. Release 4.1 misses one target: global routing ends with one
gcell edge one track over on M6 (release 4.0: 10), with detailed routing
clean, after three attempts at its cause and a fourth run; it stands in
`signoff/pending`, the own checks fail on it, and release 4.1 is not signed
off at that target (see Open). Release 4.1 is commit `d51cc88`: on it,
`signoff run signoff/egf_split.toml --release` gave SIGNOFF PASS with 30
checks and nothing open (run release-4.1), and CI passed from a clean clone
of it. `make signoff` from a clean clone of `d51cc88`, with an empty build
folder and HOME, rebuilt the three layouts in 97 minutes at 8 threads and gave
SIGNOFF PASS under all four configurations with the record checks passing;
the final DEFs equal those of runs closure-833, closure-sq and
closure-split41 by sha256, and release 2.0's netlist and release 4.0's
split-bank netlist keep their digests. The own checks, views checks and cycle
checks passed but for release 4.1's layout targets check, which fails on the
one edge over, so `make signoff` ends with status 2 (runs
release-2.0-1200-clean4, release-2.0-937-clean4, release-3.0-sq-clean3,
release-4.1-split-clean).

Release 4.0 (commit `aa7febd`) stays buildable: `git checkout aa7febd` and
`make signoff` rebuild it and its sign-off as it was released. With today's
lock copied into a checkout of `aa7febd` (which changes no file), sign-off's
lock, design and bench checks on `signoff/egf_split.toml` passed (3, 14 and
16 items; run release-4.0-lock-today). Its description follows.

Release 4.0 was the split-bank derivative for the front and rear SoCs of the
next platform (configuration `egf_split`), whose memory set has the 256x128
macro but not the 256x256: each grid bank is built from two 256x128 macros at
one address, so the block holds ten macros of one kind. Its RTL differs from
release 2.0's in the bank wrapper alone (`rtl/split/egf_sram_bank.sv` in the
file list `rtl/split/files.f`), so it has its own synthesized netlist and
digest (`views/split/egf_split_synth.sha256`) while release 2.0's netlist
keeps its own. It is a drop-in for release 2.0's L: the same outline, every
signal pin at release 2.0's place on its layer and in its size, the M9 straps
at release 2.0's places and widths, the 1.2 GHz grade, and a static drop
within release 2.0's on both rails. Its floorplan is in the specification's
Split-bank derivative section and its closure in `runs/closure_split.rst`.
Its views are in `views/split` (`egf_split.lef`, `egf_split_*.lib`, cell name
`egf`), and it draws 95.98 mW in all against release 2.0's 81.34 mW, since
sign-off charges each macro's Liberty power on top of its estimate (integration
notes).

The derivative's layout is run closure-split (flow of `8f16591`). `signoff
run signoff/egf_split.toml --record` on it gave SIGNOFF PASS with 29 checks
(run release-4.0-split), and on commit `aa7febd`, which is release 4.0,
`--release` gave SIGNOFF PASS with 30 checks and nothing open (run
release-4.0). `make signoff` from a clean clone of `aa7febd`, with an empty
build folder and HOME, rebuilt the three layouts in 107 minutes at 8 threads
and gave SIGNOFF PASS under all four configurations with the record checks
passing and the same figures; the final DEFs equal those of runs closure-833,
closure-sq and closure-split by sha256 (runs release-2.0-1200-clean3,
release-2.0-937-clean3, release-3.0-sq-clean2, release-4.0-split-clean). The
own checks, the views check, the pin tables
check, the proof and trace of its 24 register copies and the cycle check on
its routed netlist (all 13 runs) passed. Release 4.0 missed three targets:
global routing ended with 10 gcell edges one track over (7 on M6, the figure
that its record gave, 1 on M2 and 2 on M4; detailed routing clean), the
layout added 12,669 cells against 9,500, and the logic drew 15.58 mW against
14.7 mW; no check held them, so `--release` passed with nothing open. Today's
front and rear zonal SoCs take release 2.0's L, the central SoC the square of
release 3.0, and the next platform's front and rear SoCs release 4.1's
split-bank L.

The testbench left the locked set for this release, and its changes (in
commits of their own, listed in `tests/README.rst`) bind the bank schedule
check to the bank wrapper, give the random `grid_tready` share a generator of
its own, and check the grid stream's cycle timing under back-pressure, which
the interface specification now gives. With them, sign-off's mutant draw
catches mutant 25.

Release 3.0 is a square derivative for the central compute SoC
(configuration `egf_sq`): release 2.0's RTL, synthesized netlist and 1.2 GHz
grade, cycle for cycle, laid out anew in a 199.962 by 199.8 um slot with the
detections on the north edge, the grid stream on the east edge and the
register slave, clocks, resets and scan on the west edge. The front and rear
zonal SoCs take release 2.0's L (`views/egf.lef`, `views/egf_*.lib`), and the
central SoC takes the square (`views/square/egf_sq.lef`,
`views/square/egf_sq_*.lib`). Both abstracts carry the cell name `egf`, and
an SoC takes one of them. The two layouts are built from one tree: the flow's
scripts are shared, and each layout's outline, macro plan, pins, placement,
spares, routing capacity and floorplan targets stand in `flow/egf.mk` and
`flow/egf_sq.mk` (`make ... LAYOUT=egf_sq`). `make synth-digest` holds the
base netlist to release 2.0's. The square's floorplan is in the
specification's Square derivative section and its closure in
`runs/closure_sq.rst`.

The square's layout is run closure-sq (flow of `83cce54`). `signoff run
signoff/egf_sq.toml --record` on it gave SIGNOFF PASS with 29 checks (run
release-3.0-sq), and the own checks, the views check, the proof of the
register copies and the latency check on its routed netlist passed.
Release 3.0 is commit `842f8ab`. On it, `signoff run signoff/egf_sq.toml
--release` gave SIGNOFF PASS with 30 checks and nothing open (run
release-3.0). `make signoff` from a clean clone of `f3de69b`, with an empty
build folder and HOME, rebuilt both layouts in 70 minutes at 8 threads and
gave SIGNOFF PASS under all three configurations with the record checks
passing and the same figures; release 2.0's final DEF equals run
closure-833's by sha256 and the square's equals run closure-sq's, and the
own checks, views checks and cycle check passed (runs
release-2.0-1200-clean2, release-2.0-937-clean2, release-3.0-sq-clean). The
commits after `842f8ab` add to the specification, the records and this file,
and put the cycle check on the routed netlist into `make signoff`; none
changes the RTL, a flow script or setting, or a constraint.

Release 3.0 misses one target: global routing ends with one gcell edge one
track over the capacity that it keeps (M3, in a bank channel), with detailed
routing clean, after eight runs on the floorplan and the router's settings,
so release 3.0 is not signed off at that target (see Open).

Release 2.0 is the 1.2 GHz grade (`clk` 833 ps, `clk_cfg` 1,666 ps), cycle
for cycle release 1.2, with the register `RADAR_ENABLE` of release 1.2's ECO
folded into the RTL. One layout, synthesized and laid out at 833 ps, is signed
off under both grades: `signoff/egf_1200.toml` at 1.2 GHz and `signoff/egf.toml`
at 1.067 GHz, each with its own design file and constraints
(`design_1200.json`, `design.json`, and `constraints/egf_1200_*.sdc`,
`constraints/egf_*.sdc`, written from one template by
`scripts/constraints.py`). The closure is recorded in `runs/closure_1200.rst`.
Release 2.0 is commit `77a83be`, and its layout (run closure-833) was built
from the RTL of `88449ba` by the flow of `121c85f`. Whole sign-offs with
`--record` gave SIGNOFF PASS with 29 checks under each configuration (runs
release-2.0-1200 and release-2.0-937), and `--release` on `77a83be` gave
SIGNOFF PASS with 30 checks and nothing open (run release-2.0). The commits
since make the scripts serve both layouts; release 2.0's placed DEF is
unchanged by sha256.

Release 2.0 misses one target: global routing ends with 172 tracks over the
capacity that it keeps on M6, all on gcell edges over bank 2 that still have
free tracks, and detailed routing leaves no violation. With every M6 track
counted, global routing ends clean but detailed routing leaves 52 shorts over
the inner banks, where two banks' read data cross the lower 37 um of each.
Six further attempts are in the closure record: a placement region for the
stream-out, reserves over the lower halves of the inner banks alone, a lower
timing weight in placement and a two-level read select in the RTL ended
neither router clean, and the inner banks turned toward the stream-out ended
both clean but missed the setup goal by 0.5 ps and the power bound at
1.067 GHz by 0.06 mW. The figure stays open (see Open).

Release 1.2 is commit `2e0631c`, release 1.1 commit `e52646d` and release 1.0
commit `a071c3e`. `git checkout` of one of them and `make signoff` rebuild it
and its sign-off as it was released (release 1.2's ECO from the patches in
its `eco/`); `runs/release.rst` records each. Their figures below come from
their own runs. Against today's locked files, which hold release 1.2's
function (the testbench and cases with the radar enable) and the limits of
both grades, the lock check and the bench were run on each of the three
commits with today's lock copied in (`signoff run signoff/egf.toml --only
lock,design,bench`): lock and design pass, and 5 of the 12 bench runs (late,
order, regs, resets, tables) fail on each, because the base RTL of every
earlier release answers the `RADAR_ENABLE` address with an error; without the
copy, the lock check fails on 13 (1.0, 1.1) or 11 (1.2) changed or missing
files. Release 1.2's ECO configuration includes `egf_eco.limits.toml`, which
has left the lock, so its lock check fails too. No other check was run against
today's lock on the earlier releases.

| target | specification | release 1.0 (run closure, `e049302`) | release 1.1 (run recovery, `e52646d`) | release 1.2 base (run base-1.2) | release 1.2 ECO (run radar-enable) | release 2.0 at 1.2 GHz (run release-2.0-1200) | release 2.0 at 1.067 GHz (run release-2.0-937) | release 2.1 at 1.2 GHz (run release-2.1-1200, `7058e01`) | release 2.1 at 1.067 GHz (run release-2.1-937) | release 3.0, square, 1.2 GHz (run release-3.0-sq, `842f8ab`) | release 4.0, split-bank L, 1.2 GHz (run release-4.0-split, `aa7febd`) | release 4.1, split-bank L, 1.2 GHz (run release-4.1-split, `d51cc88`) | release 2.2 at 1.2 GHz (run release-2.2-1200) | release 2.2 at 1.067 GHz (run release-2.2-937) | release 3.1, square, 1.2 GHz (run release-3.1-sq) | release 4.2, split-bank L, 1.2 GHz (run release-4.2-split) |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C with OCV | 937 ps, slack >= 0; releases 1.1 and 1.2 at least +20 ps; releases 2.0 to 4.1 at 833 ps at least +10 ps | +25.1 ps (func), +784.3 ps (shift at 100 MHz) | +31.5 ps (func), +778.0 ps (shift) | +28.4 ps (func), +790.0 ps (shift) | +28.1 ps (func), +789.9 ps (shift) | +20.4 ps (func), +760.6 ps (shift) | +124.4 ps (func), +864.6 ps (shift) | +21.6 ps (func), +760.9 ps (shift) | +125.6 ps (func), +864.9 ps (shift) | +20.6 ps (func), +784.2 ps (shift) | +22.8 ps (func), +638.3 ps (shift) | +20.5 ps (func), +619.1 ps (shift) | +21.6 ps (func), +760.9 ps (shift) | +125.6 ps (func), +864.9 ps (shift) | +20.7 ps (func), +784.2 ps (shift) | +19.4 ps (func), +620.8 ps (shift) |
| hold at SS, TT and FF | >= 0; releases 1.1 to 4.1 at least +5 ps | +7.2 ps worst (FF) | +8.4 ps worst (FF, func and shift) | +7.7 ps worst (FF, func and shift) | +7.7 ps worst (FF, func and shift) | +7.6 ps worst (FF, func and shift) | +7.6 ps worst (FF, func and shift) | +7.9 ps worst (FF, func and shift) | +7.9 ps worst (FF, func and shift) | +8.7 ps worst (FF, func and shift) | +7.6 ps worst (FF, func and shift) | +8.3 ps worst (FF, shift), +11.0 ps (FF, func) | +7.9 ps worst (FF, func and shift) | +7.9 ps worst (FF, func and shift) | +8.7 ps worst (FF, func and shift) | +6.5 ps worst (FF, shift, at a scan input), +10.2 ps (FF, func) |
| logic power, sign-off's instances without the SRAMs (TT, workload) | release 1.1 at most 15.6 mW; release 1.2 at most 13.0 mW; releases 2.0 to 4.1 at most 14.7 mW at 1.2 GHz, release 2.0 at most 13.0 mW at 1.067 GHz | 18.41 mW | 12.52 mW | 12.53 mW | 12.53 mW | 14.54 mW | 12.93 mW | 14.48 mW (goal) | 12.88 mW (goal) | 13.61 mW | **missed**: 15.58 mW | 14.57 mW (goal of `signoff/egf_split.toml`) | 14.49 mW (goal) | 12.89 mW (goal) | 13.62 mW | 14.58 mW (goal of `signoff/egf_split.toml`) |
| `power_mw` with the SRAMs' estimate | release 1.1 below release 1.0's 77.9 mW; none since | 77.88 mW | 71.99 mW | 71.99 mW | 71.99 mW | 81.34 mW (SRAMs at 9.0 and 4.5 mW) | 72.40 mW (SRAMs at 8.0 and 4.0 mW) | 81.24 mW (SRAMs at 9.0 and 4.5 mW) | 72.31 mW (SRAMs at 8.0 and 4.0 mW) | 79.58 mW (SRAMs at 9.0 and 4.5 mW) | 95.98 mW (SRAMs at 4.5 mW each with their Liberty power, 80.40 mW) | 95.08 mW (SRAMs 80.51 mW) | 81.25 mW (SRAMs at 9.0 and 4.5 mW) | 72.32 mW (SRAMs at 8.0 and 4.0 mW) | 79.59 mW (SRAMs at 9.0 and 4.5 mW) | 95.09 mW (SRAMs 80.51 mW) |
| cells that the layout adds, spares aside | at most 7,800; releases 2.0 to 4.1 at most 9,500 | 10,846 | 6,743 | 7,523, and 1,300 spares | 7,523, no cell added by the ECO | 8,815, and 1,300 spares | as at 1.2 GHz | 9,450, and 1,300 spares (own check) | as at 1.2 GHz | 8,872, and 1,400 spares | **missed**: 12,669, and 1,475 spares | 8,963, and 1,475 spares (own check) | 9,059, of them 344 of the merger change, and 1,300 spares (own check) | as at 1.2 GHz | 8,478, of them 344 of the merger change, and 1,400 spares | 8,712, of them 344 of the merger change, and 1,475 spares (own check) |
| cell area, spares aside | at most 9,200 um2; releases 2.0 to 4.1 at most 9,800 um2 | 9,399.4 um2 | 9,038.5 um2 | 9,070.7 um2, and 155.4 um2 of spares | 9,070.7 um2, and 155.4 um2 of spares | 9,323.5 um2, and 155.4 um2 of spares | as at 1.2 GHz | 9,393.9 um2, and 155.4 um2 of spares (own check) | as at 1.2 GHz | 9,345.4 um2, and 167.4 um2 of spares | 9,687.4 um2, and 176.3 um2 of spares | 9,326.1 um2, and 176.3 um2 of spares (own check) | 9,433.9 um2, and 155.4 um2 of spares (own check) | as at 1.2 GHz | 9,385.2 um2, and 167.4 um2 of spares | 9,365.0 um2, and 176.3 um2 of spares (own check) |
| SLVT share of the cells | at most 28% | | | | | 2.2% (own check) | as at 1.2 GHz | 2.1% (own check) | as at 1.2 GHz | 1.9% (own check) | 2.9% (own check) | 0.8% (own check) | 2.1% (own check) | as at 1.2 GHz | 2.0% (own check) | 0.9% (own check) |
| hold buffers (scan inputs, SRAM inputs, data inputs) | release 1.1 at most 2,300 | 5,582 (2,517, 1,237, 1,828) | 1,816 (89, 5, 1,722) | 1,962 (78, 0, 1,884) | 1,962 (78, 0, 1,884) | 2,129 (86, 70, 1,973) | as at 1.2 GHz | 2,108 (88, 80, 1,940) | as at 1.2 GHz | 2,895 (79, 359, 2,457) | 3,323 (76, 1,013, 2,234) | 1,618 (446, 60, 1,112) | 2,113 (88, 80, 1,945) | as at 1.2 GHz | 2,896 (79, 359, 2,458) | 1,608 (439, 64, 1,105) |
| spare cells | 1% to 3% of the cell area, every row site within 20 um of a group | none | none | 52 groups, 1.7%, farthest site 19.7 um | 90 used, 1,210 left | 52 groups, 1.76%, farthest site 19.7 um, all free | as at 1.2 GHz | 52 groups, 1.66%, farthest site 19.6 um, all free | as at 1.2 GHz | 56 groups, 1.79%, farthest site 19.7 um, all free | 59 groups, 1.82%, farthest site 19.8 um, all free | 59 groups, 1.89%, farthest site 19.8 um, all free | 52 groups, 1.65%, farthest site 19.6 um, all free | as at 1.2 GHz | 56 groups, 1.78%, farthest site 19.7 um, all free | 59 groups, 1.88%, farthest site 19.8 um, all free |
| release-to-first-row latency | <= 20 cycles, fixed | 17 on the RTL and the routed netlist | 17; 19 at four lanes | 17 on the RTL and the routed netlist | 17 on the RTL and the routed netlist; 19 at four lanes | 17 on the RTL and the routed netlist; 19 at four lanes (RTL) | 17 on the RTL; 19 at four lanes (RTL) | 17 on the RTL and the routed netlist | 17 on the RTL | 17 on the RTL and the routed netlist | 17 on the RTL and the routed netlist | 17 on the RTL and the routed netlist | 17 on the RTL and the routed netlist; 19 at four lanes (RTL) | 17 on the RTL | 17 on the RTL and the routed netlist | 17 on the RTL and the routed netlist |
| lane use in a saturated epoch | 1.0 cell per lane per cycle | 1.000 | 1.000 at eight lanes and at four | 1.000 | 1.000 at eight lanes and at four | 1.000 at eight lanes and at four | 1.000 at eight lanes and at four | 1.000 at eight lanes and at four | 1.000 at eight lanes and at four | 1.000 | 1.000 | 1.000 | 1.000 at eight lanes and at four | 1.000 at eight lanes and at four | 1.000 | 1.000 |
| outline | 256.392 by 192.78 um bounding box, frozen, and release 4.0 takes it; the square 199.962 by 199.8 um | 49,427 um2 | 49,427 um2 | 49,427 um2 | 49,427 um2 | 49,427 um2 | 49,427 um2 | 49,427 um2, release 2.0's | 49,427 um2 | 199.962 by 199.8 um, 39,952 um2 (the slot) | 49,427 um2 (release 2.0's L) | 49,427 um2 (release 2.0's L) | 49,427 um2, release 2.0's | 49,427 um2 | 199.962 by 199.8 um, 39,952 um2 (the slot) | 49,427 um2 (release 2.0's L) |
| utilization over the core at placement | 53% fixed the L's outline; the square's follows from its slot, 60.7%, and the split-bank L's from its macros, 53.6% | 53.1% | 52.9% | 53.2% with the spares, 52.9% without | as the base | 53.5% with the spares, 53.1% without | as at 1.2 GHz | 53.5% with the spares, as release 2.0 | as at 1.2 GHz | 60.7% over the square core with the spares, 60.3% without | 53.9% with the spares, 53.5% without | 53.9% with the spares | 53.5% with the spares, as release 2.1 | as at 1.2 GHz | 60.7% over the square core with the spares, as release 3.0 | 53.9% with the spares, as release 4.1 |
| static IR drop | <= 3% per rail; releases 2.1, 4.0 and 4.1 no more than release 2.0's 1.55% VDD and 1.71% VSS (release 2.1 at 1.067 GHz no more than 1.38% and 1.52%) | 1.98% VSS, 1.37% VDD | 1.86% VSS, 1.51% VDD | 1.87% VSS, 1.48% VDD | 1.87% VSS, 1.48% VDD | 1.71% VSS, 1.55% VDD | 1.52% VSS, 1.38% VDD | 1.70% VSS, 1.52% VDD (goal and own check) | 1.51% VSS, 1.35% VDD (goal and own check) | 2.07% VDD, 1.31% VSS | 1.45% VDD, 1.69% VSS (within release 2.0's) | 1.52% VDD, 1.62% VSS (within release 2.0's; own check and goal) | 1.70% VSS, 1.52% VDD (goal and own check) | 1.51% VSS, 1.35% VDD (goal and own check) | 2.07% VDD, 1.31% VSS | 1.52% VDD, 1.62% VSS (within release 2.0's; own check and goal) |
| clock-pin slew at TT | <= 60 ps | 34.1 ps | 22.8 ps | 30.8 ps | 31.0 ps | 27.1 ps | 27.1 ps | 27.4 ps | 27.4 ps | 29.1 ps | 27.5 ps | 39.0 ps | 27.4 ps | 27.4 ps | 29.1 ps | 39.0 ps |
| `clk` against `clk_cfg` insertion at SS | within 5 ps | +0.8 ps (own check) | -0.1 ps (own check) | -0.1 ps (own check), +1.5 ps (sign-off's port registers) | -0.2 ps (own check), +1.5 ps (sign-off's port registers) | +0.4 ps (own check), -0.6 ps (sign-off's port registers) | as at 1.2 GHz | -0.8 ps (own check), -1.0 ps (sign-off's port registers); mean insertion 3.0 to 4.1 ps earlier than release 2.0's (own check) | as at 1.2 GHz | +0.2 ps (own check) | -1.1 ps (own check) | +0.6 ps (own check) | -0.3 ps (own check); mean insertion 3.0 to 3.7 ps earlier than release 2.0's (own check) | as at 1.2 GHz | -0.6 ps (own check) | -0.3 ps (own check) |
| global routing | no overflow | none after every repair | none after every repair | none after every repair | the changed nets alone, incremental; no overflow for that pass | **missed**: 172 tracks over the capacity kept on M6 (all with free tracks); detailed routing clean | as at 1.2 GHz | **missed**: 2 gcell edges one track over release 2.0's capacity (M6, over bank 2); detailed routing clean; the own check fails on it | as at 1.2 GHz | **missed**: 1 gcell edge one track over (M3, bank channel); detailed routing clean | **missed**: 10 gcell edges one track over (7 on M6 over the inner halves, 1 on M2, 2 on M4; the record gave the 7); detailed routing clean | **missed**: 1 gcell edge one track over (M6, over bank 2's lower half); detailed routing clean; the own check fails on it | **missed**: release 2.1's base route (2 gcell edges one track over release 2.0's capacity; the own check fails on it), and the change's incremental route 1 edge one track over the adjusted capacity, with free tracks; detailed routing clean | as at 1.2 GHz | **missed**: release 3.0's base route (1 gcell edge), and the change's incremental route 3 edges one track over the adjusted capacity, with free tracks; detailed routing clean | **missed**: release 4.1's base route (1 gcell edge; the own check fails on it), and the change's incremental route 4 edges one track over the adjusted capacity, with free tracks; detailed routing clean |
| register copies | in the flow, traced and proven | 16 copies of 10 registers | 4 copies of 2 registers | 1 copy of 1 register, proven | as the base | 18 copies of 6 registers at 833 ps, traced and proven | as at 1.2 GHz | 18 copies of 6 registers, as release 2.0, traced and proven | as at 1.2 GHz | 22 copies of 8 registers, traced and proven | 24 copies of 8 registers, traced and proven | 22 copies of 8 registers, traced and proven | 18 copies of 6 registers, as release 2.1, traced and proven | as at 1.2 GHz | 22 copies of 8 registers, as release 3.0, traced and proven | 22 copies of 8 registers, as release 4.1, traced and proven |
| sign-off | SIGNOFF PASS | 29 checks with `--record`, 30 with `--release` | 29 with `--record`, 30 with `--release` | 29 checks with `--record`, the same from a clean checkout | 30 checks with `--record`, the same from a clean checkout; 31 with `--release`, nothing open | 29 checks with `--record`; 30 with `--release`, nothing open | 29 checks with `--record` | 29 checks with `--record` | 29 checks with `--record` | 29 checks with `--record`; 30 with `--release`, nothing open | 29 checks with `--record`; 30 with `--release`, nothing open (the three missed targets were own rows that no check held) | 29 checks with `--record`; 30 with `--release`, nothing open | 29 checks with `--record` | 29 checks with `--record` | 29 checks with `--record` | 29 checks with `--record` |

Power figures are sign-off's per-instance power at TT on the workload, summed
by `make power-table` (`runs/power.rst`); each configuration runs the workload
at its own clock. The cells that a layout adds are counted by `make
layout-cell-kinds` against the synthesized netlist (55,220 cells in release
1.0, 54,880 in releases 1.1 and 1.2, 55,506 in releases 2.0, 2.1 and 3.0, 55,648 in
releases 4.0 and 4.1, and from the changed RTL 56,246 in releases 2.2 and 3.1 and
56,233 in release 4.2); `runs/power_area.rst` gives the kinds and their reasons, and
`runs/closure_split.rst` those of releases 4.0 and 4.1. Timing that touches
the SRAMs, power and IR drop rest on the SRAMs' typical-only models and
estimated power, so they are estimates. The SLVT share and the insertion
match are the project's own checks (`make own-checks`).

Release 2.0's outline is 256.392 by 192.78 um with a 64.098 by 64.26 um
notch at the northeast corner, an L of 45,308 um2 of die and 44,343 um2 of
core. Release 3.0's is the central SoC's square slot of 199.962 by 199.8 um,
39,952 um2 of die and 39,094 um2 of core, and release 4.0's is release 2.0's. Eight
lanes were kept because four lanes give more cells, not fewer. The
four-lane configuration is run through the top-level bench at both periods
in CI; it is not laid out at 833 ps.

## Using it

The project needs the ASAP7 kit and OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenROAD with OpenSTA (`sta`), KLayout, Python 3 and the `signoff` command, which is the
project's sign-off. Synthesis, the router, the simulator and the equivalence
checker are the team tools named in `tools/README.rst`.

| command | what it does |
|---|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on `signoff/egf_1200.toml`, the four-lane bench at both periods, the bank schedule check under both macro sets, the wrong clock gate enables, the stream timing check's bad input, the cycle check, the generated cases, each grade's constraints against their sources and the pin tables against their abstracts; then the two netlists synthesized side by side with their digests, the three layouts placed side by side, and, side by side again, the L's placed netlist proved against the RTL with sign-off's early checks and its floorplan check, the square's floorplan check with its bad inputs, and the split-bank L's placed netlist proved against its RTL with its floorplan and pin check and their bad inputs |
| `make bench` | the testbench in Verilator and in the four-state simulator, every run of `design.json` and `far` at 937 ps and at 833 ps |
| `make bench-lanes4` | the testbench at four lanes at both periods, from a copy of the package |
| `make bench-split`, `make bench-stream-check` | the testbench on the split-bank RTL; the stream timing check must fail on an RTL that holds a waiting beat back one cycle (mutant 25) |
| `make cases-check`, `make cases-check-bad` | the generator's cases against `tests/cases` byte for byte; the second must fail on a damaged copy |
| `make cycles-check`, `make cycles-check-bad` | every run's output ports, cycle by cycle, on the tree's RTL against the committed records of release 1.2's function with the merger's change (`tests/cycles/reference`, written by `make cycles-records` from `a7a99f0`); the second must fail on an RTL that the bench passes one cycle late |
| `make cycles-check-netlist`, `make cycles-check-netlist-bad` | the cycle check on the layout's routed netlist (all 14 runs); the second must fail on a netlist whose first scan output shows its chain |
| `make constraints-check`, `make constraints-check-bad` | each grade's constraints (and the split-bank derivative's) against what `scripts/constraints.py` writes from `constraints/templates` |
| `make pins-check`, `make pins-check-bad` | every committed pin table against its committed abstract (`doc/pins.rst` against `views/egf.lef` and `views/split/egf_split.lef`, `doc/pins_square.rst` against `views/square/egf_sq.lef`, `doc/pins_split.rst` against `views/split/egf_split.lef`): each pin's edge, direction, layer and centre, the edge summary and the supply straps; the second must fail on a moved pin, an unreadable line and a missing abstract |
| `make synth` | synthesis of the RTL at 833 ps at the slow corner (`build/synth`), the netlist that sign-off proves each final layout against |
| `make synth-base` | synthesis of the base file list (`rtl/base/files.f`, the merger before its change) into `build/synth_base`, the netlist that the layouts' base layers are built from, or with `LAYOUT=egf_split` of `rtl/base/split_files.f` into `build/synth_split_base` |
| `make synth-digest`, `make synth-digest-bad` | the base netlist against release 2.0's digest (`views/egf_synth.sha256`), or with `LAYOUT=egf_split` the split-bank netlist against its own (`views/split/egf_split_synth.sha256`); the second must fail on a netlist with one cell changed |
| `make placed` | floorplan, scan, placement with the spare cells, and the spare check; every layout target takes `LAYOUT=egf_sq` for the square, with its work in `build/flow_sq`, or `LAYOUT=egf_split` for the split-bank L, in `build/flow_split` from its own RTL list and synthesis |
| `make layout-global-route` | global routing alone after the tree, to judge congestion and timing before detailed routing |
| `make layout-group-slack` | the worst setup slack of every path group (units, each stage after the merger, crossings, ports) on a saved stage |
| `make signoff` | the base netlist's digest, then for each layout every stage to GDS with the register copies, the merger change and the timing ECO, the views, the spare check and the base digest, the proof of the copies, the sign-off command (`signoff/egf_1200.toml` and `signoff/egf.toml` on the L, `signoff/egf_sq.toml` on the square, `signoff/egf_split.toml` on the split-bank L, after its own synthesis and digest), the project's own scripts and the views check, and last the cycle check |
| `make views` | the hand-off views from the final layout into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, and the constraints of each grade, mode and corner), or the square's into `build/views_sq`, or the split-bank L's into `build/views_split` |
| `make views-check`, `make views-check-bad` | the built views read back: the abstract's outline and pins (own parser, KLayout, OpenROAD), the Liberty pins and port budgets, and each shift constraint file timed in OpenSTA on the delivered netlist, where every scan flop's scan input must get a hold check; the second must fail on a pin moved into the die, a Liberty pin that the LEF lacks, a setup time that no budget allows, and a shift file that holds `scan_en` at its port |
| `make own-checks` | scan shift, four-state reset, latency, utilization and SLVT share, and the clock insertion match (on the L also each clock's mean insertion within 5 ps of release 2.0's); on the L and with `LAYOUT=egf_split` also the layout targets that sign-off gives no figure for (cells added and cell area without the spares, the global route's overflow, each rail's drop against release 2.0's at each grade, and on the L each layer's reserve and the count against release 2.0's 172) |
| `make own-targets-bad`, `make own-clock-bad` | the layout target check must fail on a cell count over its bound, a global route that ends with an edge over, a drop over its rail's bound, a missing spare report, and on the L a log with M6's reserve at 0 and a count of 172; the clock check must fail on a reference insertion moved by 10 ps |
| `make layout-lower-band` | the nets on M6 across each inner bank's lower band and the free M6 tracks of its gcell edges at global route (an estimate from the guides) |
| `make bench-gates` | each wrong clock gate enable in `tests/patches` must fail a bench run |
| `make power-table` | sign-off's instance power summed by unit and kind, with the hold buffers by what they drive |
| `make layout-cell-kinds` | the cells that the layout added, by kind |
| `make base-digest`, `make base-digest-update` | the digest of the final layout's base layers against `views/egf_base.digest` (the square's `views/square/egf_sq_base.digest`), or written to it |
| `make eco-trial`, `make eco-layout`, `make eco-net-changes` | a metal-only change (`ECO_CROSS=BANK` lists its new M6 wires over a bank's lower band): the logic list `ECO_LIST` mapped onto the spares of the base `ECO_BASE`, on a placed base or on the final one, and the nets that it changed against the base |
| `make layout-spares-picture` | the spare groups on the placed layout (`runs/egf_spares.png`) |
| `make layout-check-pins-bad`, `make layout-check-plan-bad` | the floorplan check must fail on the split-bank L's placed layout with one pin moved by one track, and with bank halves turned or moved into a channel |
| `make layout-spares-bad`, `make layout-check-spares-bad`, `make layout-check-bad`, `make base-digest-bad`, `make eco-net-changes-bad` | the spare check, the floorplan check, the base digest and the net comparison must fail on a layout without spares, a resized spare, the square against the L's settings, a moved cell and a wrong net count |
| `make layout-congestion-picture` | the global route's demand from the route guides (the L's on M6 in `runs/egf_congestion.png`, the square's in `runs/egf_sq_congestion.png`, the split-bank L's on M6 in `runs/egf_split_congestion.png`) |
| `make layout-hold-causes`, `make layout-enable-slack`, `make layout-sram-lead` | the causes of the data-input hold buffers, the clock gate enables' setup slack, and the SRAM clocks' lead over their registers |

CI runs `.ci/run`, which calls `make ci`. From a clean clone of `ed86d7c`,
with an environment of PATH and an empty HOME alone, it passed in 708 s and
left 2,531 MB in its build folder (run merger-change-ci); a clean clone of
`b7ed09e` had passed in 923 s (run views-shift-ci). A clean clone of
`0d4cc66` took 1,197 s in an earlier session (run release-2.1-ci2), where
`60c9414`, whose `make bench-gates` still ran its patches one after another,
took 1,388 s. The two synthesized netlists, the three placements and
the proofs of the two placed netlists each run side by side, one make each
at THREADS=4, and `make bench-gates` runs three patches at a time.
Each Verilator build keeps only its executable and each equivalence run drops
its copy of the cell libraries. The
cycle check compares with committed records, so it needs no history and runs
in CI.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking, the speed grades and budgets
- `doc/interface.rst`: ports, formats, registers and the behaviour to verify against
- `doc/integration.rst`: what the SoC must provide, for either grade and either abstract
- `doc/design_review.rst`: the review findings and what covers each
- `tests/README.rst`: the testbench runs
- `runs/`: the layout runs and their records; `runs/closure_1200.rst` is the closure at 833 ps, `runs/closure_sq.rst` the square's, `runs/closure_split.rst` the split-bank L's
- `views/`: the abstract and the timing models of the hand-off (`make views-update`), the digest of the base layers (`make base-digest-update`) and of the synthesized netlist; `views/square/` holds the square's and `views/split/` the split-bank L's
- `eco/`: the scripts of a metal-only change on the spare cells, and in `eco/late_heads` the merger change that the ECO stage makes on each routed base
- `rtl/base/`: the merger as the layouts' base layers were built, with the base file lists

The next metal-only change writes its logic list in the form of release 1.2's
(in commit `2e0631c`, `eco/radar_enable.eco`), keeps its RTL, model and
testbench changes as patches applied to a copy, proves the list with
`eco/apply_netlist.py` and the equivalence job in `tools/`, maps it with
`make eco-trial ECO_LIST=... ECO_BASE=...` on a placed base, and makes it
with `make eco-layout` on the final one (specification, Metal-only change).

## Open

- Releases 2.2, 3.1 and 4.2 keep their bases' global routes, whose misses
  are listed below, and the merger change's incremental global route on
  each base ended with 1 (L), 3 (square) and 4 (split-bank L) gcell edges
  one track over the adjusted capacity, all with free tracks; detailed
  routing is clean. The own layout targets check reads the base's route
  alone, so it does not count these edges. The target of no overflow stays
  missed.
- The change's 344 cells start at the mean place of their pins and are
  legalized beside the base, not placed with it, and their paths rest on
  the ECO's repair on extracted wires. On the flow's extraction the square
  read +7.4 ps of setup after the ECO against +15.0 ps before (sign-off
  +20.7 ps), and the split-bank L's hold at a scan input in shift fell from
  +8.3 to +6.5 ps in sign-off, against the +5 ps kept.
- The layouts' base layers change with the merger change, since the spare
  cells cannot hold its four 32-bit comparisons, so an SoC that has taken
  release 2.1's, 3.0's or 4.1's base layers needs new base masks for it.
- Where several heads are before the release floor together, they now drop
  in radar order rather than in time order (Interface, Merger); the late
  run's cycle record changed with it.
- The run `far` is not in `design.json`, which holds the twelve runs that
  sign-off's bench takes, so sign-off's bench, gate-level runs and mutant
  draw do not run it. It runs in `make bench`, the cycle checks on the RTL
  and on each final netlist, and the bench targets of `tests/`.
- The four-state reset check runs on the placed base netlist, which lacks
  the change; the change adds no register.
- The first sign-off of release 4.2 failed its equivalence on the 35 stage A
  registers, because the build folder still held the split-bank netlist
  synthesized before the change; it passed once that netlist was
  synthesized again (runs/merger_change.rst).
- Global routing of release 4.1, the split-bank L, ends with one gcell edge
  one track over the capacity that it keeps, on M6 over bank 2's lower half
  at the strap column x = 163.08 um, y = 75.2 um, where bank 3's read data
  crosses it (7 nets on 6 tracks beside the stacks). Detailed routing is
  clean. Taking the stack columns off beside the stream-out moved the edges
  inward; thinning the stacks in the inner halves' lower band left 0 to 3
  edges at changing places, more thinning left 3, and a second full global
  route left 1 (runs split41-3 to split41-10). The best run, split41-6, ended
  with none on a layout whose bank 3 SRAMs led their registers by 31 ps, short
  of the plan's 35. The target stands in `signoff/pending`, the own checks
  fail on it, and release 4.1 is not signed off at it.
- Release 4.1's congestion pictures were made after its candidates were
  routed, as each ran from placement to the ECO stage in one script; each
  was judged by its global route's count.
- Release 4.1's margins are thin in places: hold +8.3 ps against +5 at a scan
  input in shift, the `VDD` drop 1.52% against release 2.0's 1.55% at a row
  end of the channel between bank 1's halves, and 446 hold buffers on scan
  inputs where release 4.0 had 76.
- The bank update units' offset registers fan out over an 84 um channel and
  place at -54.7 ps in release 4.1 (-60.3 in release 4.0); they are behind a
  clock gate and are not copied (below); the repair closes them.
- Global routing of release 3.0, the square, ends with one gcell edge one
  track over the capacity that it keeps, on M3 in the channel of the south
  bank tier; the target of no overflow is missed and stands in
  `signoff/pending`, and release 3.0 is not signed off at that target.
  Detailed routing leaves no violation. Both tiers' read data, the
  write-back bus and the lane outputs run along the bank channels, whose
  vertical layers are near their capacity. Eight runs are in
  `runs/closure_sq.rst`: wider channels, a lower reserve on M3 and M5, more
  rounds of congestion repair, a denser placement, a third wider channels
  without the grid column, and the queue pair moved for the rails each left
  one to ten single-track edges, on different layers and places.
- The square's own static drop is 2.07% on `VDD`, at the clock root buffer
  whose row starts 5.4 um before the first `VDD` strap, so the central SoC's
  grid gets at most 0.93% of the 3% limit, less than the front and rear
  SoCs' 1.29%.
- Global routing of release 2.1, the L, ends with 2 gcell edges one track
  over release 2.0's capacity (a tenth of M6 kept), both on M6 over bank 2,
  where bank 3's and bank 2's read data cross it (release 2.0: 172 tracks
  over); detailed routing leaves no violation. The target stands in
  `signoff/pending`, the own checks fail on it, and release 2.1 is not
  signed off at it. The supply stacks' M6 pads over bank 2 had set where
  release 2.0's edges fell; taking them off brought the count to 2 or 3 in
  every layout with release 2.0's placement, but more thinning put the
  banks' own supply nodes over the drop bound (1.76% at one pin in four), and
  with the pads gone the router takes more of bank 2's own read data across
  the bank (172 nets against 91), so its band keeps a mean of 0.6 free M6
  tracks a gcell edge (an estimate from the guides). Holding the update
  logic to its pair cleared bank 2's band but lost 30 to 70 ps of setup at
  global route, turning the inner banks gave 1,335 clock buffers, routing
  the last edges' nets again and a lower density over the read select did
  not help (runs r21-1 to r21-c5 in `runs/closure_1200.rst`). After the
  release, taking off the one stack beside each last edge left 7 edges and
  cutting the columns beside them 9, the router moving the excess to the
  next pads, and bank 2 turned alone put its update logic at the skid gates
  (60.6 ps short after the tree's repair); each pad takes one M6 track (runs
  r21-16 to r21-18).
- Release 2.1's margins are thin in places: the cells added are 9,450
  against 9,500, the logic at 1.067 GHz 12.88 mW against 13.0 mW, the drop
  at 1.067 GHz 1.35% and 1.51% against release 2.0's 1.38% and 1.52%, and
  `clk`'s mean insertion is 4.1 ps earlier than release 2.0's at SS and TT
  against the 5 ps that the own check allows.
- The metal-only trial across bank 2 (`eco/cross_band.eco`) moved 17 of the
  base's nets, mostly bank 2's and bank 3's read data over the band, to make
  room for its one new M6 wire; a larger change across the band may not
  find room.
- Registers behind a clock gate are not copied. Such a copy would start
  apart from its original until the gate first opens, and a proof from the
  reset held beyond the synchronizers, which opens every gate, had no answer
  (runs copies-gated and copies-cut). The 18 copies of release 2.0 and the
  22 of release 3.0 are of registers on a free-running clock and are proven.
- Mutant 108 survives sign-off's control draw (19 of 20 caught; the main
  draw catches 30 of 30 on `egf_1200` and on `egf_split`). It holds the
  forced opening of the gate of radar 2's second queue head entry at 0,
  which no output can show because that entry is read only after the
  arrival that loads it (review finding 42). Mutant 25, which holds a
  waiting beat back one cycle in the skid buffer, is caught by the bench's
  stream timing check since the interface specification gives that timing.
- The spare flops of 33 of release 2.0's groups are hung on the nearest free-running `clk`
  leaf after the tree is built, and those of the other 19 groups have their
  clock tied low until a change takes them (`runs/spares.rst`).
- The DRC deck runs on 104 of the L's 520 windows (either L) and 80 of the
  square's 400, as the sign-off command samples them.
- 1,211 of the 9,965 registers' next states in sign-off's RTL check of
  release 2.0 rest on random cycles and not on a proof.
- An equivalence check of a broken netlist against the RTL ends without an
  answer after about 20 minutes rather than with a difference, so a faulty
  netlist in CI costs that long before it fails.
- The bank schedule checker runs on the RTL only, under both macro sets, not
  on the netlists, where the bank wrapper is flattened.
- The testbench is out of the locked set for release 4.0; its changes are
  listed in `tests/README.rst`.
- The bench cannot tell which way a beat that races an enable write went,
  so it accepts both outcomes (`runs/bench_eco.rst`).
- Timing that touches the SRAMs, power and IR drop rest on the SRAMs'
  typical-only views and estimated power.
- The flow's own shift timing holds the scan enable pin of every cell with a
  scan input, the spare flops' tied-off pins included, while the delivered
  shift files hold only the scan flops on the `scan_en` tree. The spare
  flops' scan inputs are tied off too, so no timed path differs, but the
  two readings are not the same.
- The delivered shift files time the scan ports' budgets as numbers from
  the ideal clock edge, so the square's worst shift hold from them at FF is
  6.1 ps, 2.6 ps below sign-off's (a `scan_in` path timed against the
  other clock's budget; `runs/views.rst`).
- No locked limit was found to misstate the requirements.
