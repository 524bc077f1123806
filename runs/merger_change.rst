The merger change on the routed layouts
=======================================

The merger's first stage took as candidate the head that won every pairwise
signed comparison. Heads more than 2^31 us apart have no consistent order
under that comparison, so with radar 3's head 0x758aa935 us after the epoch
end and radar 2's first head 0x4ddb34d1 us before it, no head won, radar 2's
head was never dropped, and the block closed an empty epoch after each pass.
The change (commit ``a7a99f0``) compares every head with the release floor
and takes a head before it first, the lowest radar's first. It adds 740 cells
to the synthesized netlist of the L (55,500 to 56,240 at sign-off's count).

The three final layouts keep their bases: release 2.1's L, release 3.0's
square and release 4.1's split-bank L are built as before from their base
netlists (``rtl/base``, digests ``fad72045`` and ``cd4d136b``), and the
rebuilt base DEFs equal the earlier ones by sha256. The change is made in
the ECO stage on each routed base, ahead of the ECO's own steps:

- ``eco/late_heads/change.sv`` is the logic that turns the base's stage A
  into the new one, with the inverted outputs of the head, floor and armed
  registers and the next-state nets of the ``a_found``, ``a_radar`` and
  ``a_time`` registers as inputs. It is synthesized on its own into 344 LVT
  cells (``make`` target ``build/late_heads/egf_late_heads.v``).
- ``eco/late_heads/apply.tcl`` adds the cells on the base's nets, gives the
  35 stage A registers their D pins from them, takes off a hold buffer that
  drove only such a D pin, starts each cell at the mean place of its placed
  pins, legalizes with the registers, spare cells and clock cells held, and
  unroutes every net that gained or lost a pin or sits on a moved cell.
- The ECO then routes, matches the clocks, removes and adds hold buffers and
  repairs setup on the extracted wires as before.

Trials
------

Each trial ran the ECO stage at 8 threads on the routed bases. Slacks are the
flow's worst at the slow (setup) and fast (hold) corner on its own
extraction, which reads setup about 10 ps worse than sign-off on these paths.

.. list-table::
   :header-rows: 1

   * - trial
     - change and mapping
     - L
     - square
     - split-bank L
   * - base
     - releases 2.1, 3.0 and 4.1 as released
     - +15.2 / +8.3 ps
     - +15.0 / +9.3 ps
     - +15.1 / +14.5 ps
   * - late-1
     - lowest radar's late head first; inputs at 70 ps, next-state nets at
       560 ps
     - -12.3 ps
     -
     - -345.3 ps
   * - late-2
     - oldest head if it is late, else the lowest radar's; as late-1
     - -0.2 / +8.3 ps
     -
     -
   * - late-3
     - as late-1; inputs at 200 ps, next-state nets at 640 ps, outputs at
       100 ps; hold buffers on the stage A D pins taken off
     - +15.2 / +8.3 ps
     - +7.4 / +9.3 ps
     - +12.8 / +14.5 ps

In late-1 the split-bank L's worst path ran from ``floor_time[9]`` through
18 cells of the change (an ``FAx1`` sum at 122 ps) to ``a_time[12]``, and
setup repair set the 35 stage A ends apart as too far behind:

.. code-block:: text

   0 |  0 |  0 | 0 | 0 | 0 | +0.0% | -345.265 | -10785.0 | 40 | u_merger.a_time\[14\]$_DFF_P_/D
   [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.

On the L, late-1's worst path was the base's own pairwise path into
``a_time[28]`` through a hold buffer and the change's last gate. Late-2 keeps
the order of heads of the earlier merger wherever the oldest head is late,
so all 13 cycle records stayed equal, but its choice reads ``a_radar``'s
next-state net, which arrives late, and drives the select of all 35 outputs
from it: the L's ``a_time`` ends came out at -0.2 to +3 ps, and its mapping
at the tighter constraints missed by 125 ps by synthesis's estimate, against
21 ps for late-1's logic. Late-3 is the change as committed. A placement
repair of the change's cells alone, with every base cell held, was tried on
the split-bank L before late-3: the repair resized and buffered base cells
too, so it was not kept.

Result
------

The final run is the ECO stage of the flow of ``3396e36`` at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - L
     - square
     - split-bank L
   * - hold buffers taken off the D pins
     - 4
     - 0
     - 0
   * - base cells moved by the legalizer
     - 359
     - 273
     - 178
   * - base nets routed again at the change
     - 760
     - 697
     - 580
   * - incremental global route at the change
     - 1 gcell edge one track over the adjusted capacity, with free tracks
     - 3 edges, with free tracks
     - 4 edges, with free tracks
   * - detailed routing
     - clean
     - clean
     - clean
   * - final DEF (sha256)
     - ``f35b091b``
     - ``1efb01d6``
     - ``18c2d935``

Sign-off
--------

``signoff run signoff/NAME.toml -j 8 --record`` on the final layouts, one at a
time. Figures of releases 2.1, 3.0 and 4.1 in brackets.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - logic power
     - drop ``VDD`` / ``VSS``
   * - release-2.2-1200
     - SIGNOFF PASS, 29 checks
     - +21.6 ps (+21.6)
     - +7.9 ps (+7.9)
     - 14.49 mW (14.48)
     - 1.52% / 1.70% (1.52% / 1.70%)
   * - release-2.2-937
     - SIGNOFF PASS, 29 checks
     - +125.6 ps (+125.6)
     - +7.9 ps (+7.9)
     - 12.89 mW (12.88)
     - 1.35% / 1.51% (1.35% / 1.51%)
   * - release-3.1-sq
     - SIGNOFF PASS, 29 checks
     - +20.7 ps (+20.6)
     - +8.7 ps (+8.7)
     - 13.62 mW (13.61)
     - 2.07% / 1.31% (2.07% / 1.31%)
   * - release-4.2-split
     - SIGNOFF PASS, 29 checks
     - +19.4 ps (+20.5)
     - +6.5 ps (+8.3), ``scan_in[3]`` in shift
     - 14.58 mW (14.57)
     - 1.52% / 1.62% (1.52% / 1.62%)

.. code-block:: text

   PASS  slack        36 of 36 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 1026 s
   PASS  rtl          7 of 7 items passed, 1314 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS egf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The equivalence proves each final netlist against the synthesized netlist of
the changed RTL. The RTL comparison of release-2.2-1200 rests 1,212 of 31,500
points on random cycles, in the compensation's reciprocal and products. The
first sign-off of the split-bank L (run release-4.2-split-1) failed its
equivalence, because the build folder still held the split-bank netlist
synthesized before the change (55,638 cells at sign-off's count):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 788 s
           fail registers: 35 of 9969 registers' next states differ from the synthesised netlist: u_merger.a_found, u_merger.a_radar[0], u_merger.a_radar[1], u_merger.a_time[0], u_merger.a_time[10] and 30 more

Its RTL comparison passed. With the netlist synthesized again from the
changed RTL (56,233 cells), run release-4.2-split passed.

The own checks (scan, reset on the placed base netlist, latency 17 on the RTL
and each final netlist, shares, clock insertion), the views check, the spare
check, the base digests, the proofs of the register copies and the cycle
check on each final netlist with all 14 runs, ``far`` among them, passed. The
layout targets check of the L and of the split-bank L fails only on the base's
global route, as for releases 2.1 and 4.1. ``make power-table`` was not run
again, so ``runs/power.rst`` holds releases 2.1's, 3.0's and 4.1's tables.

``make signoff`` from a clean clone of ``26d7deb`` with an empty build folder
and HOME (run merger-change-clean, 99 minutes at 8 threads) rebuilt both base
netlists with their digests, the changed RTL's netlists and the three final
DEFs equal by sha256, and gave SIGNOFF PASS with 29 checks under all four
configurations, the record checks passing (18, 18, 17 and 18 figures); the
lock check does not apply outside the workspace. Its only failures are the
layout targets checks of the L and the split-bank L on the bases' global
route edges.
