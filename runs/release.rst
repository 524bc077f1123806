Releases
========

Release 2.1
-----------

Release 2.1 of Sabaean-EGF is commit ``7058e01``: the L laid out again
(configurations ``egf_1200`` and ``egf``), release 2.0's netlist (synthesis
digest unchanged), outline, signal pins, M9 straps and both grades, with its
abstract unchanged and new Liberty views, base digest and spare table. It
replaces release 2.0 for a front or rear SoC that has not yet taken release
2.0's base layers. Its layout (run closure-21) was built by the flow of
``d508dd9`` and keeps release 2.0's placement and tree by sha256; the supply
stacks over banks 1 and 2 are thinned and bank 2's end columns cut before
global routing. It was signed off with ``--record`` under
``signoff/egf_1200.toml`` (run release-2.1-1200) and ``signoff/egf.toml`` (run
release-2.1-937), SIGNOFF PASS with 29 checks each, whose goals now hold the
logic power (14.7 and 13.0 mW) and the drop (1.7113% and 1.5216%, release
2.0's). The own checks (scan shift, four-state reset, latency 17 on the RTL
and the routed netlist, utilization 53.5% and SLVT 2.1%, clock insertion
-0.8 ps and each clock's mean within 5 ps of release 2.0's, and the layout
targets), the read-back of the views, the pin tables check, the proof and
trace of the 18 register copies and the cycle check on the routed netlist ran
on it. The layout targets check passes the cells added (9,450, at most
9,500), the cell area without the spares (9,393.9 um2), every layer's reserve
(release 2.0's) and the four drops against release 2.0's, and fails on the
global route's 2 edges over, which it gives as below release 2.0's 172 and
which ``signoff/pending`` lists; ``make own-targets-bad`` showed it failing on
each of seven bad inputs.

On commit ``7058e01``, ``signoff run signoff/egf_1200.toml --release`` gave
SIGNOFF PASS with 30 checks and nothing open; its record check found every
figure within its tolerance of run release-2.1-1200 (run release-2.1):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 817 s
   PASS  rtl          7 of 7 items passed, 982 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS egf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own row in ``signoff/pending`` for the L, global routing's 2
edges one track over, is no check of the sign-off command, so the release
run does not judge it; the own checks fail on it, and release 2.1 is not
signed off at that target (README, Open). The 1.067 GHz goals failed on run
route-turned-banks's layout (13.062 mW, 1.769%), the 1.2 GHz drop goal on it
too (1.9896%), and the 1.2 GHz power goal on release 2.0's layout under a copy
of the configuration with its bound lowered to 14.0 mW (14.536 mW).

A metal-only trial (``eco/cross_band.eco``, two spare AND gates, not part of
the design) was laid out on the routed base: the router's DRC report is
empty, and ``make eco-net-changes ECO_CROSS=u_grid.u_bank2.u_ram`` shows its
new net across bank 2's whole width on M6 at y 10.3 to 14.0 um, within the
lower band; it moved 17 base nets.

CI (``.ci/run``) passed from a clean clone of ``7058e01`` with an environment
of PATH and an empty HOME alone, in 944 s, leaving 2,385 MB in its build
folder, while the release run above shared the machine.

``make signoff`` from a clean clone of ``772401a`` (the commits after
``7058e01`` change the README, this record and the integration notes), with
an empty build folder and an environment of PATH and an empty HOME alone, at
8 threads, took 154 minutes and exited with status 2, from the layout
targets checks of the L and of the split-bank derivative, which fail on
their listed global route rows (2 edges and 1 edge). Everything else
passed: both synthesized netlists kept their digests (``fad72045``,
``cd4d136b``); the final DEFs equal run closure-21's (``f037d40d``, placed
DEF ``e2c61ffe``, release 2.0's), run closure-sq's (``b524df06``) and run
closure-split41's (``7dd60d6a``) by sha256, and each base digest passed;
SIGNOFF PASS with 29 checks under ``egf_1200``, ``egf``, ``egf_sq`` and
``egf_split``, with the record checks passing (18, 18, 17 and 18 items) and
the same figures (L: setup +21.6 ps at 833 ps and +125.6 ps at 937 ps, hold
+7.9 ps, logic 14.48 and 12.884 mW); the copies' proofs, the views checks,
the square's own checks, the other own checks of the L and the split-bank
derivative (scan, reset, latency 17, utilization, SLVT, clock insertion),
the netlist cycle checks (13 of 13 on each routed netlist) and the RTL cycle
check with its failing case passed (runs release-2.1-1200-clean,
release-2.1-937-clean, release-3.0-sq-clean4, release-4.1-split-clean2). The
lock check was not applicable in the clone. Two earlier clean runs of
``7058e01`` did not end: one stopped on a full disk during the square's fill
after the L's part had passed, and one was cut off when its machine stopped.

On that machine CI passed from a clean clone of ``60c9414`` in 1,388 s, ten
minutes of it in ``make bench-gates``, whose fifteen patches ran one after
another; with them run three at a time (``0d4cc66``, the same runs catching
each patch), CI passed from a clean clone of ``0d4cc66`` with PATH and an
empty HOME in 1,197 s, leaving 2,384 MB (runs release-2.1-ci1 and
release-2.1-ci2).

Release 2.0's layout stays buildable from ``49cd5f5``. With today's lock
copied into a checkout of it (no file changed), sign-off's lock, design and
bench checks on ``signoff/egf_1200.toml`` passed with 3, 14 and 16 items (run
release-2.0-lock-today).

Release 4.1
-----------

Release 4.1 of Sabaean-EGF is commit ``d51cc88``: the split-bank derivative
laid out again (configuration ``egf_split``), release 4.0's netlist
(synthesis digest unchanged), outline, signal pins, M9 straps and 1.2 GHz
grade, with its abstract unchanged and new Liberty views and base digest. It
replaces release 4.0 for the front and rear SoCs of the next platform. Its
layout (run closure-split41) was built by the flow of ``4ba95a0`` and signed
off with ``--record`` under ``signoff/egf_split.toml`` (run release-4.1-split,
SIGNOFF PASS with 29 checks), whose goals now hold the logic power (at most
14.7 mW) and the drop (at most 1.71%). The own checks (scan shift, four-state
reset, latency 17 on the RTL and the routed netlist, utilization 53.9% and
SLVT 0.8%, clock insertion +0.6 ps, and the layout targets), the read-back of
the views, the pin tables check, the proof and trace of the 22 register
copies and the cycle check on the routed netlist (13 of 13 runs) ran on it.
The layout targets check passes the cells added (8,963, at most 9,500), the
cell area without the spares (9,326.1 um2) and both rails' drop against
release 2.0's (1.52% and 1.62%), and fails on the global route's one edge
over, which ``signoff/pending`` lists; ``make own-targets-bad
LAYOUT=egf_split`` showed it failing on each of four bad inputs.

On commit ``d51cc88``, ``signoff run signoff/egf_split.toml --release`` gave
SIGNOFF PASS with 30 checks and nothing open; its record check found every
figure within its tolerance of run release-4.1-split (run release-4.1):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 856 s
   PASS  rtl          7 of 7 items passed, 937 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS egf_split: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own row in ``signoff/pending`` for the derivative, global
routing's one edge one track over, is no check of the sign-off command, so
the release run does not judge it; the own checks fail on it, and release 4.1
is not signed off at that target (README, Open). The goals were seen to fail
on release 4.0's layout (logic power 15.579 mW, run goals-split40) and on
run split41-4's (drop 2.247%, run goals-split41-4).

CI (``.ci/run``) passed from a clean clone of ``d51cc88`` with an environment
of PATH and an empty HOME alone, in 1,009 s, leaving 2,385 MB in its build
folder, while the release run above shared the machine.

``make signoff`` from a clean clone of ``d51cc88`` with an empty build folder
and an empty ``HOME`` (97 minutes at 8 threads) found release 2.0's
synthesized netlist equal to its digest (``fad72045``) and the split-bank
netlist equal to release 4.0's (``cd4d136b``), rebuilt the three layouts,
found the three base digests equal to the committed ones, proved and traced
the copies of each, and gave SIGNOFF PASS with 29 checks under all four
configurations (``egf_1200``, ``egf``, ``egf_sq``, ``egf_split``; the lock
check has no lock to compare outside this machine's project folder and is not
applicable there), with the record checks passing. The final DEFs have the
sha256 of runs closure-833 (``3c980298``), closure-sq (``b524df06``) and
closure-split41 (``7dd60d6a``). The own checks of releases 2.0 and 3.0
passed, and those of release 4.1 passed but for the layout targets check,
which failed on the global route's one edge over, as on run closure-split41,
so ``make signoff`` ended with status 2. The views checks of the three
layouts, the cycle check on each routed netlist (13 of 13 runs), and the
cycle check on the RTL with its failing case passed (runs
release-2.0-1200-clean4, release-2.0-937-clean4, release-3.0-sq-clean3,
release-4.1-split-clean).

Release 4.0
-----------

Release 4.0 of Sabaean-EGF is commit ``aa7febd``: the split-bank derivative
of release 2.0 for the front and rear SoCs of the next platform
(configuration ``egf_split``), with each grid bank in two 256x128 macros
behind release 2.0's bank wrapper ports, its own file list and synthesized
netlist (``make synth-digest LAYOUT=egf_split``), release 2.0's L outline,
pins and M9 straps, and the 1.2 GHz grade. Its layout (run closure-split) was
built by the flow of ``8f16591`` and signed off with ``--record`` under
``signoff/egf_split.toml`` (run release-4.0-split, SIGNOFF PASS with 29
checks). The own checks (scan shift through the eight chains, four-state
reset, latency 17 on the RTL and the routed netlist, utilization and SLVT
share, clock insertion), the read-back of the views, the pin tables check,
the proof and trace of the register copies and the cycle check on the routed
netlist (13 of 13 runs) passed on it.

On commit ``aa7febd``, ``signoff run signoff/egf_split.toml --release`` gave
SIGNOFF PASS with 30 checks and nothing open; its record check found every
figure within its tolerance of run release-4.0-split (run release-4.0):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1170 s
   PASS  rtl          7 of 7 items passed, 1185 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS egf_split: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own rows in ``signoff/pending`` for the derivative, global
routing's 7 edges one track over, the 12,669 cells added against 9,500 and
the 15.58 mW of logic power against 14.7 mW, are no checks of the sign-off
command, so the release run does not judge them. Release 4.0 is not signed
off at those three targets (README, Open).

CI (``.ci/run``) passed from a clean clone of ``aa7febd`` with an environment
of PATH and an empty HOME alone, in 1,083 s, with both synthesized netlists
and their digests, the three layouts placed side by side, the proofs of the
placed netlists of releases 2.0 and 4.0 and the floorplan and pin checks of
each layout in it.

``make signoff`` from a clean clone of ``aa7febd`` with an empty build folder
and an empty ``HOME`` (107 minutes at 8 threads) found release 2.0's
synthesized netlist equal to its digest and the split-bank netlist equal to
its own, rebuilt the three layouts, found the three base digests equal to the
committed ones, proved and traced the copies of each, and gave SIGNOFF PASS
under all four configurations (``egf_1200``, ``egf``, ``egf_sq``,
``egf_split``) with the record checks passing and every figure equal, under
the changed testbench. The final DEFs have the sha256 of runs closure-833
(``3c980298``), closure-sq (``b524df06``) and closure-split (``50f79621``).
The own checks and views checks of the three layouts, the cycle check on each
routed netlist (13 of 13 runs), the cycle check on the RTL and its failing
case passed (runs release-2.0-1200-clean3, release-2.0-937-clean3,
release-3.0-sq-clean2, release-4.0-split-clean).

Release 3.0
-----------

Release 3.0 of Sabaean-EGF is commit ``842f8ab``: a square derivative of
release 2.0 for the central compute SoC (configuration ``egf_sq``), with
release 2.0's RTL, synthesized netlist (``make synth-digest``) and 1.2 GHz
grade, laid out anew in a 199.962 by 199.8 um slot. Its layout (run
closure-sq) was built by the flow of ``83cce54`` and signed off with
``--record`` under ``signoff/egf_sq.toml`` (run release-3.0-sq, SIGNOFF PASS
with 29 checks). The own checks (scan shift through the eight chains,
four-state reset, latency 17 on the RTL and the routed netlist, utilization
and SLVT share, clock insertion), the read-back of the views, and the proof
and trace of the register copies passed on it.

On commit ``842f8ab``, ``signoff run signoff/egf_sq.toml --release`` gave
SIGNOFF PASS with 30 checks and nothing open; its record check found every
figure within 2% of run release-3.0-sq (run release-3.0):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 912 s
   PASS  rtl          7 of 7 items passed, 1042 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS egf_sq: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own row in ``signoff/pending`` for the square, global routing's
one edge one track over the capacity that it keeps, is no check of the
sign-off command, so the release run does not judge it. Release 3.0 is not
signed off at that target (README, Open).

CI (``.ci/run``) passed from clean clones of ``8e0152e`` and ``e5854d9`` with
an environment of PATH and an empty HOME alone, in 1,142 s and 1,130 s, with
the square's placement and floorplan check and the cycle check in it.

``make signoff`` from a clean clone of ``f3de69b`` (the commits after
``842f8ab`` up to it change the specification and records alone) with an
empty build folder and an empty ``HOME`` found the synthesized netlist equal
to release 2.0's by digest, rebuilt both layouts, found both base digests
equal to the committed ones, proved and traced the copies of both, and gave
SIGNOFF PASS under all three configurations with the record checks passing
and every figure equal. Release 2.0's final DEF has the sha256 of run
closure-833's and the square's that of run closure-sq's. The own checks and
views checks of both layouts, the cycle check and its failing case passed.
It took 70 minutes at 8 threads (runs release-2.0-1200-clean2,
release-2.0-937-clean2 and release-3.0-sq-clean):

.. code-block:: text

   synth-digest: .../build/synth/egf.v is release 2.0's netlist (fad720457b213c2a)
   SIGNOFF PASS egf_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS egf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   base digest passed: .../flow_sq/results/asap7/egf/eco/6_final.def matches views/square/egf_sq_base.digest,
     macros 6, cells 64372, spares 1400, physical 80342, all 146120
   SIGNOFF PASS egf_sq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   cycles-check: every run has the reference's cycles

The cycle check on the routed netlist came after that commit. Run by hand on
the square's final netlist with all 13 runs, it gave the reference's records
in every run (``make cycles-check-netlist LAYOUT=egf_sq
'CYCLES_NETLIST_RUNS=$(CYCLES_RUNS)'``, 96 s at 4 threads); on release 2.0's,
the ten runs of its default pass and the three left out differ (README,
Open).

Release 2.0
-----------

Release 2.0 of Sabaean-EGF is commit ``77a83be``: the 1.2 GHz grade, cycle
for cycle release 1.2, with the radar enable in the RTL. Its layout (run
closure-833) was built from the RTL of ``88449ba`` by the flow of
``121c85f``, at 833 ps, and signed off with ``--record`` under
``signoff/egf_1200.toml`` (run release-2.0-1200) and ``signoff/egf.toml``
(run release-2.0-937), each with SIGNOFF PASS and 29 checks. The own checks
(scan shift through the eight chains, four-state reset, latency 17 on the RTL
and the routed netlist, utilization and SLVT share, clock insertion), the
read-back of the views, the proof and trace of the register copies and the
cycle check against release 1.2's function passed on it.

On commit ``77a83be``, ``signoff run signoff/egf_1200.toml --release`` gave
SIGNOFF PASS with 30 checks and nothing open; its record check found every
figure within 2% of run release-2.0-1200 (run release-2.0):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 869 s
   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS egf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own row in ``signoff/pending``, global routing's 172 tracks over
the capacity kept on M6, is no check of the sign-off command, so the release
run does not judge it. It stays a missed target of the grade (README, Open).

CI (``.ci/run``) passed from a clean clone of ``77a83be`` with an environment
of PATH and an empty HOME alone, in 944 s.

``make signoff`` from a clean clone of ``0288bd1`` (the commits after
``77a83be`` add review findings and make the cycle check's failing case part
of ``make signoff``) with an empty build folder and an empty ``HOME`` rebuilt
every stage, found the base digest equal to the committed one, proved and
traced the copies, and gave SIGNOFF PASS under both configurations with the
record checks passing and every figure equal; the final DEF's sha256 equals
that of run closure-833. The own checks, the views check, the cycle check and
its failing case passed. The lock check was not applicable in that clone,
which has no locked limits beside it. It took 40 minutes at 8 threads (runs
release-2.0-1200-clean and release-2.0-937-clean):

.. code-block:: text

   base digest passed: .../eco/6_final.def matches views/egf_base.digest, macros 6, cells 64315,
     spares 1300, physical 106514, all 172135
   SIGNOFF PASS egf_1200: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS egf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   own checks passed
   views check passed
   cycles-check: every run has the reference's cycles

Release 1.2
-----------

Release 1.2 of Sabaean-EGF is commit ``2e0631c``: the base of run base-1.2,
release 1.1's RTL with 1,300 spare cells in its base layers, and on it the
radar enable ECO of run radar-enable. Both were signed off with ``--record``
(``signoff/egf.toml`` with 29 checks, ``signoff/egf_eco.toml`` with 30),
and their own checks (scan shift, four-state reset, latency, utilization and
SLVT share, clock insertion) and the read-back of their views passed.

``make signoff`` from a clean clone of ``478767b`` (the commits after it
change records, documents and run rows, and add the make target of the
README's picture) with an empty build folder and
an empty ``HOME`` rebuilt the base, found its digest equal to the committed
one, proved the copies, applied the ECO and gave SIGNOFF PASS on both
configurations with the record checks passing and the same figures to the
last digit; every own check and both views checks passed (runs base-1.2-clean
and radar-enable-clean). The lock check was not applicable in that clone,
which has no locked limits beside it. It took 46 minutes at 8 threads:

.. code-block:: text

   base digest passed: .../eco/6_final.def matches views/egf_base.digest, macros 6, cells 62397,
     spares 1300, physical 106614, all 170317
   SIGNOFF PASS egf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   eco: 90 spare cells used, 182 nets routed again
   SIGNOFF PASS egf_eco: 30 passed; not applicable: lock, antenna, levels, faults

After the Verilator builds were made to keep only their executables and the
equivalence runs to drop their copied libraries (for CI's disk), ``make
signoff`` was run again from a clean clone of ``82a40f8`` with an empty build
folder and an empty ``HOME`` (runs base-1.2-clean2 and radar-enable-clean2,
45 minutes at 8 threads). Both configurations gave SIGNOFF PASS (29 and 30
checks) with every figure of runs base-1.2 and radar-enable except the
simulation's run time, the base digest passed, and the own checks and views
checks passed on both. The base's and the ECO's final DEFs have the sha256
of those that sign-off's reports of runs base-1.2 and radar-enable list; the
GDS files differ from the earlier build in 1,158 bytes, every one inside the
library's and the cells' header records (BGNLIB and BGNSTR, which hold the
dates of writing).

``signoff run signoff/egf_eco.toml --release`` was then run on ``2e0631c`` in
the project's checkout beside its locked limits (run release-1.2), on the
ECO'd layout of run radar-enable. Nothing is listed as pending:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  frozen       6 of 6 items passed, 175 s
   PASS  clocks       16 of 16 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 589 s
   PASS  equiv        6 of 6 items passed, 708 s
   PASS  drc          3 of 3 items passed, 723 s
   PASS  rtl          7 of 7 items passed, 929 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lane_cells_per_cycle=1 bench_release_latency_cycles=17 synth_cells=54022
     die_area_um2=49427 core_area_um2=48462 cell_area_um2=9226.1 wire_length_um=5.5694e+05
     power_mw=71.988 period_ns=0.937 setup_slack_ns=0.028067 hold_slack_ns=0.007671
   SIGNOFF PASS egf_eco: 31 passed; not applicable: antenna, levels, faults

The ``frozen`` check compares the ECO'd layout with the base's final DEF and
found no change in the base layers, placement, ports, pins, pin order or
outline, with no cell added, removed, moved or resized and 194 nets rerouted.
The committed abstract and timing models are the ECO'd layout's
(``make eco-views``, ``make views-update``) and equal the ones that the run
built; the base's own are in ``views/base``. One mutant of the control logic
survives, as in release 1.1 (review finding 42).

The DRC deck samples 104 of the die's 520 windows. Four more draws on
release 1.2's GDS, each with its own ``--seed`` and ``--out`` (runs
drc-seed-4 to drc-seed-7), passed with no violation; the windows that they
share were not counted.

.. list-table:: DRC draws on release 1.2's GDS
   :header-rows: 1

   * - run
     - seed
     - result
     - stock markers, not judged
   * - radar-enable
     - default
     - 0 violations
     - 54,798
   * - drc-seed-4
     - 4
     - 0 violations
     - 55,003
   * - drc-seed-5
     - 5
     - 0 violations
     - 56,406
   * - drc-seed-6
     - 6
     - 0 violations
     - 54,323
   * - drc-seed-7
     - 7
     - 0 violations
     - 53,938

Release 1.1 is still built by ``git checkout e52646d`` and ``make signoff``,
and release 1.0 by ``git checkout a071c3e``.

Release 1.1
-----------

Release 1.1 of Sabaean-EGF is commit ``e52646d`` with the layout of run
recovery (``runs/power_area.rst``). ``make signoff`` from a clean checkout of
``1bb1984`` with an empty build folder and an empty ``HOME`` rebuilt that
layout in 35 minutes, and its sign-off gave SIGNOFF PASS with 29 checks and
the record check passing, the same figures to the last digit, the proof of
the copies, the own checks and the read-back of the views passing (run
recovery-clean). The commit after it changed the specification only. The
sign-off command was then run on ``e52646d`` with ``--release`` (run
release-1.1), in the project's checkout beside its locked limits:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  power        4 of 4 items passed, 611 s
   PASS  clocks       16 of 16 items passed, 616 s
   PASS  ir           2 of 2 items passed, 688 s
   PASS  drc          3 of 3 items passed, 807 s
         note: the deck ran on 104 of the die's 520 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 1013 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lane_cells_per_cycle=1 bench_release_latency_cycles=17 synth_cells=54880
     die_area_um2=49427 core_area_um2=48462 cell_area_um2=9038.5 wire_length_um=5.5029e+05
     power_mw=71.988 period_ns=0.937 setup_slack_ns=0.031536 hold_slack_ns=0.00837
   SIGNOFF PASS egf: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is listed as pending, and the not-applicable checks are those of
release 1.0. The lock now holds the testbench and its cases too, and the
project's copies equal them. The committed abstract and timing models were
rebuilt from this layout (``make views-update``) and equal the ones that the
run built. One mutant of the control logic survives, the forced opening of a
queue head gate stuck at 0, which no output can show; the mutant check
passes with 19 of 20. The DRC deck ran on the same sampling of 104 windows;
no other draw was run on this GDS.

Release 1.0 is still built by ``git checkout a071c3e`` and ``make signoff``.

Release 1.0
-----------

Release 1.0 of Sabaean-EGF is commit ``a071c3e`` with the layout of run
closure, which ``make signoff`` rebuilds from a clean checkout with the same
figures (run closure-clean). The sign-off command was run on it with
``--release`` (run release-1.0), in the project's checkout beside its locked
limits:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 468 s
   PASS  clocks       16 of 16 items passed, 1216 s
   PASS  rtl          7 of 7 items passed, 1705 s
   PASS  drc          3 of 3 items passed, 1711 s
         note: the deck ran on 104 of the die's 520 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lane_cells_per_cycle=1 bench_release_latency_cycles=17 synth_cells=55220
     die_area_um2=49427 core_area_um2=48462 cell_area_um2=9399.4 wire_length_um=5.7023e+05
     power_mw=77.878 period_ns=0.937 setup_slack_ns=0.025099 hold_slack_ns=0.00716
   SIGNOFF PASS egf: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is listed as pending. The checks that were not applicable are so
because the configuration freezes nothing (no ECO configuration of its own),
the kit has no antenna rules, the block holds no hardened block, and the
project lists no fault of its own. The figures equal those of run closure.

The hand-off views are built by ``make views`` into ``build/views`` from
this layout. The abstract and the three timing models are committed in
``views/`` and equal the rebuilt ones.

The DRC deck runs on 104 of the die's 520 windows, which the sign-off command
draws. Two more draws were run on the same GDS with ``--only drc`` and
``--seed 2`` and ``--seed 3``, each in a folder of its own, and both passed,
with 56,214 and 55,259 markers in the 14 and 13 rules that stock blocks break
too. How far the three draws overlap was not measured.
