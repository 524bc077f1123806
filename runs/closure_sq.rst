Closure of the square derivative
================================

Release 3.0 lays release 2.0's netlist out in the square slot of the central
compute SoC (configuration ``egf_sq``, settings in ``flow/egf_sq.mk``). The
netlist is the one that ``make synth`` writes for release 2.0, so the runs
below start at the floorplan. Slacks are at SS in ``func`` at 833 ps with the
28 ps uncertainty and 5% OCV. "Placed" is the flow's timer on placement
estimates with ideal clocks, "global route" on the global route's estimates
after the tree and its repairs, and "routed" on the flow's own extraction of
the ECO'd layout, each read by ``make layout-group-slack LAYOUT=egf_sq``.
Overflow is the global route's final count of gcell edges over the capacity
that it keeps (the specification's Square derivative section). Every run is
a row of ``runs/runs.csv``.

First floorplan (run floorplan-sq1)
-----------------------------------

The first floorplan put the banks in two tiers east of centre with the
stream-out band between them, a 12.96 um column for the grid stream at the
east edge, channels of 37.15 um as on the L, the queue pair under a 12.96 um
ingress band in the west region, and the grid pins on 120 um of the east edge
(y 40 to 160). It placed at -48.0 ps, in the queues' stored count, whose
adder chain drove a 15 fF net across the queue channel, with the compensation
chain's cycles 2, 6 and 7 and the lanes at -36 to -40 ps. After the tree, its
repairs, routing and the ECO stage it kept +15.1 ps on the flow's
extraction, and sign-off read +19.6 ps at SS with hold +7.8 ps at FF, 13.83
mW of logic power, a static drop of 1.42% and 26.0 ps of clock-pin slew, the
release's figures or better. Detailed routing ended clean.

Global routing ended with 5 gcell edges one track over, on M3 and M5 at the
mouths of the bank channels (x 140 to 145 um, y 104 and 141 to 145 um). The
route guides show why (the congestion picture below): the vertical layers of
each bank channel are near their capacity along the whole channel and
through the band. The read data of both banks of a tier rises along the
channel to the stream-out's read select in the band, the write-back bus and
the lane outputs come down it to all four update units, and each update
unit's write data runs 40 to 76 um from its logic to the write pins above
the read pins.

Attempts on the overflow
------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change, and its reason
     - placed (ps)
     - overflow
     - where
   * - floorplan-sq1
     - first floorplan
     - -48.0
     - 5 (M3 2, M5 3)
     - channel mouths, east half
   * - grt-sq-reserve
     - floorplan-sq1's tree, with M3 and M5 keeping a fifth instead of a
       quarter, since both are near full there
     - as floorplan-sq1
     - 10 (M3 2, M4 1, M5 2, M7 5)
     - the router moved the load onto M7 and M4
   * - floorplan-sq2
     - channels 5.4 um wider (260 more vertical tracks), for the buses that
       run between the tiers
     - -52.7
     - 3 (M3 2, M6 1)
     - channel mouth and M6 over bank 3's pin edge
   * - floorplan-sq3
     - grid pins held to y 70 to 130, because ``grid_tready`` missed by
       52.7 ps with its registers spread along 90 um of the column
     - -20.7
     - 6 (M3 2, M5 1, M6 3)
     - channel mouth, band, and M6 in the west region
   * - grt-sq-rounds
     - floorplan-sq3's tree with 300 rounds of congestion repair in place of
       100
     - as floorplan-sq3
     - 6, unchanged
     - the same edges: the rounds had converged
   * - floorplan-sq4
     - placement density 0.70 in place of 0.62, so that each unit packs
       closer and needs fewer tracks
     - -25.8
     - 3 (M3 2, M5 1)
     - east half of tier A's channel and the mouth of tier B's
   * - floorplan-sq5
     - no grid column, and its 12.96 um given to the channels (55.51 um,
       about 620 more vertical tracks), with the grid pins on the band's 27.5
       um of the east edge as on the L's south edge
     - -42.8
     - 8 (M2 2, M4 1, M6 5)
     - the vertical overflow went, and horizontal edges among the update
       units of tier A's channel overflowed instead
   * - floorplan-sq6
     - floorplan-sq5 at density 0.62, to spread those update units
     - -100.5
     - 4 (M2 1, M3 1, M6 2)
     - west region and channel; compensation cycle 6 at -100.5 ps
   * - closure-sq
     - floorplan-sq4 with the queue pair moved 1.242 um west, so that the
       rails beside it end nearer a strap of each net (below)
     - -12.3
     - 1 (M3)
     - tier A's channel, x 138 um, y 64 um

Every attempt ended with a few single-track overflows, each on different
edges, while detailed routing stayed clean. Widening the channel by a third
cleared the vertical layers but not the horizontal ones among the bank units,
and the channels cannot widen further without taking the register file's
strip beside the queue pair. The target of no overflow is therefore missed
with a best of one edge one track over (run closure-sq), and is listed in
``signoff/pending`` and in the README. Run closure-sq is the release's layout:
it has the fewest edges over, its placed timing is within 2% of the period,
and its routed timing matches the first floorplan's.

Static drop (runs floorplan-sq4 and closure-sq)
-----------------------------------------------

Sign-off on the layout of run floorplan-sq4 passed, with a static drop of
2.80% on ``VDD``:

.. code-block:: text

   drop/VDD  2.8013 % (at most 3), 19.6 mV at clkbuf_leaf_0_clk (43.038, 111.51)
   drop/VSS  1.313 % (at most 3), 9.19 mV at spare_g53_ao21_0 (113.994, 198.18)

Every node above 1.4% lay on two rows at the east end of the queue channel,
where the rows stop at ``Q1``'s halo at x = 43.58 um while the last ``VDD``
strap crosses them at x = 38.88 um. A leaf buffer of the tree and an SRAM
clock buffer stood at the end of that 4.7 um tail of M1 rail. The drop leaves
the SoC's grid 0.2% of the limit, which no SoC grid meets. The macro plan now
moves the queue pair by up to half a strap pitch (2.7 um) to where the
longest rail tail at its four row ends is shortest, 3.58 um at a move of
1.242 um west. Run closure-sq then read 2.07% on ``VDD``, at the clock root
buffer beside the ``clk`` pin, whose row starts 5.4 um before the first
``VDD`` strap, as on the L.

.. list-table::
   :header-rows: 1

   * - run
     - ``VDD``
     - ``VSS``
     - worst node
   * - floorplan-sq1
     - 1.42%, the worse of the two
     -
     - (not kept)
   * - floorplan-sq4
     - 2.80%
     - 1.31%
     - leaf buffer at the end of a queue channel row
   * - closure-sq
     - 2.07%
     - 1.31%
     - clock root buffer at the west edge

Congestion at global route
--------------------------

``runs/egf_sq_congestion.png`` (``make layout-congestion-picture
LAYOUT=egf_sq``) counts the nets whose guides cover each gcell on M3, M5 and
M7, red at the 27 tracks that a gcell keeps on those layers. It shows the two
channels red from the band far into both tiers, the band and the west region
yellow, and nothing over the banks. ``runs/egf_sq_placed.png`` is the placed
layout beside it.

Closure (run closure-sq)
------------------------

.. list-table:: Worst setup slack by path group (ps)
   :header-rows: 1

   * - group
     - placed
     - global route
     - routed
   * - unit ingress
     - 2.5
     - 12.3
     - 25.3
   * - unit queues
     - 32.6
     - 34.2
     - 40.0
   * - unit merger
     - 33.6
     - 12.9
     - 17.3
   * - unit register file
     - 354.4
     - 124.2
     - 141.0
   * - unit stream-out
     - 5.3
     - 21.0
     - 26.7
   * - unit grid clear
     - 361.5
     - 342.9
     - 350.1
   * - unit latency counter
     - 81.5
     - 66.1
     - 69.2
   * - cycle 1 compensation
     - 50.2
     - 12.4
     - 15.5
   * - cycle 2 compensation
     - -10.8
     - 14.1
     - 16.6
   * - cycle 3 compensation
     - 4.9
     - 30.0
     - 36.3
   * - cycle 4 compensation
     - -3.2
     - 21.1
     - 24.5
   * - cycle 5 compensation
     - -4.8
     - 16.8
     - 26.1
   * - cycle 6 compensation
     - -10.6
     - 52.7
     - 53.6
   * - cycle 7 compensation
     - -8.3
     - 12.0
     - 20.4
   * - cycle 8 compensation
     - 15.8
     - 65.8
     - 70.8
   * - cycle 9 compensation
     - 10.0
     - 34.6
     - 35.6
   * - cycle 10 compensation
     - 16.3
     - 41.1
     - 56.0
   * - cycle 11 compensation
     - 54.6
     - 28.6
     - 35.8
   * - cycle 12 sensor model
     - -3.0
     - 10.4
     - 15.1
   * - cycle 13 lanes
     - -12.3
     - 15.4
     - 15.0
   * - cycle 13 bank update units
     - 90.7
     - 52.5
     - 53.7
   * - cycle 13 row scheduler
     - 403.9
     - 367.4
     - 374.6
   * - cycle 14 bank update units
     - 31.3
     - 18.1
     - 26.7
   * - cycle 14 grid banks
     - 264.4
     - 253.4
     - 278.3
   * - cycle 14 row scheduler
     - 452.1
     - 371.0
     - 375.4
   * - cycle 15 bank update units
     - 377.5
     - 353.0
     - 355.4
   * - cycle 15 grid banks
     - 546.6
     - 476.1
     - 483.2
   * - cycle 15 row scheduler
     - 521.9
     - 397.7
     - 405.2
   * - cycle 16 row scheduler
     - 408.0
     - 389.8
     - 393.5
   * - crossing clk_cfg to clk
     - 0.8
     - 10.4
     - 15.1
   * - crossing clk to clk_cfg
     - 354.4
     - 124.2
     - 141.0
   * - port det_ inputs
     - 119.9
     - 73.9
     - 88.6
   * - port det_tready
     - 270.4
     - 211.9
     - 226.1
   * - port grid_tready
     - 9.0
     - 27.0
     - 43.9
   * - port grid_ outputs
     - 150.0
     - 87.5
     - 104.9
   * - port cfg_ inputs
     - 468.2
     - 270.5
     - 279.4
   * - port cfg_ outputs
     - 599.6
     - 576.6
     - 572.3
   * - all paths
     - -12.3
     - 10.4
     - 15.0

The placed column takes the repairs of placement under the flow's bar on
SLVT. The tree's setup repair, a bounded SLVT swap and the ECO stage's repair
on its own extraction close every group, with the lanes, the sensor model and
the ``clk_cfg`` to ``clk`` crossing into it the closest. ``grid_tready``,
the tightest port of release 2.0, keeps +35.0 ps on the flow's extraction.

Figures of the release layout (run release-3.0-sq)
--------------------------------------------------

``signoff run signoff/egf_sq.toml --record`` on the layout of run closure-sq
gave SIGNOFF PASS with 29 checks and wrote the square's rows of
``runs/signoff.csv``:

.. code-block:: text

   slack setup/func/SS 0.020624 ns (at least 0), u_grid.u_scheduler.next_index[1]$_DFFE_PP_/QN to u_grid.g_lane[4].u_lane.delta[5]$_DFF_P_/D
   ir drop/VDD 2.0661 % (at most 3), 14.5 mV at clkbuf_0_clk (1.782, 93.15)
   power total 79.58 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS egf_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - target
     - release 3.0 (run release-3.0-sq)
     - release 2.0 at 1.2 GHz (run release-2.0-1200)
   * - setup at SS in ``func``, at least +10 ps
     - +20.6 ps
     - +20.4 ps
   * - hold at every corner, at least +5 ps
     - +8.7 ps (FF, ``func`` and ``shift``)
     - +7.6 ps
   * - logic power at 1.2 GHz, at most 14.7 mW
     - 13.61 mW
     - 14.54 mW
   * - cells that the layout adds, at most 9,500, spares aside
     - 8,872, and 1,400 spares
     - 8,815, and 1,300 spares
   * - cell area, at most 9,800 um2, spares aside
     - 9,345.4 um2, and 167.4 um2 of spares (1.79%)
     - 9,323.5 um2, and 155.4 um2
   * - SLVT share, at most 28%
     - 1.9% (own check)
     - 2.2%
   * - hold buffers (scan, SRAM and data inputs)
     - 2,895 (79, 359, 2,457)
     - 2,129 (86, 70, 1,973)
   * - ``clk`` against ``clk_cfg`` at SS, within 5 ps
     - +0.2 ps (own check)
     - +0.4 ps
   * - clock-pin slew at TT, at most 60 ps
     - 29.1 ps
     - 27.1 ps
   * - static drop, at most 3% a rail
     - 2.07% ``VDD``, 1.31% ``VSS``
     - 1.55% ``VDD``, 1.71% ``VSS``
   * - global routing without overflow
     - missed: 1 edge one track over (M3); detailed routing clean
     - missed: 172 tracks on M6
   * - register copies
     - 22 copies of 8 registers, traced and proven
     - 18 copies of 6 registers
   * - latency, lane use
     - 17 on the RTL and the routed netlist, 1.000
     - 17, 1.000
   * - utilization at placement
     - 60.7% with the spares, 60.3% without
     - 53.5%, 53.1%

The square's logic power is 0.93 mW below the L's. Its signal wires are 24%
shorter (442,227 um against 583,844 um in sign-off's report), and its clock
power is 2.90 mW against 3.01 mW. It takes 289 more hold buffers on the SRAM
inputs: ``make layout-sram-lead LAYOUT=egf_sq`` reads banks 1 and 3, the
east banks, clocked only 20 to 28 ps ahead of the registers that write them
at FF, against the 50 ps of input hold that the SRAMs need.

Not run on this layout: the four-lane configuration (as for release 2.0),
and the DRC deck's other windows (sign-off samples 80 of 400).
