Closure at 833 ps
=================

Release 2.0 takes the RTL with the radar enable from synthesis at 833 ps
through placement, the register copies, the clock trees, routing and the ECO
stage, and its one layout is signed off under both grades. The runs below are
in ``runs/runs.csv``. Slacks are at SS in ``func`` with the 28 ps uncertainty
and 5% OCV. "Placed" and "global route" columns are the flow's timer on its
estimates with ideal clocks and propagated clocks respectively, read by
``make layout-group-slack``; "routed" is the flow's timer on its own
extraction of the ECO'd layout. Sign-off's figures are given where it ran.

Synthesis (run synth-833)
-------------------------

Synthesis at 833 ps of the RTL with the radar enable (``b4532cc``) gave
55,746 cells, 9,926 of them registers, and 21,490.6 um2, against 54,880 cells
at 937 ps for release 1.1's RTL. Its estimate of the layout meets 833 ps by
6 ps. With ideal clocks and wires by fan-out, before any repair, the worst
path is -168 ps, from the cosine interpolation of ``psi`` into the first
stage of the ``y cos`` product. Synthesis gave 9,189 cells (16.5%) their SLVT
twin, on the paths that its estimate found late. The release's RTL
(``88449ba``, with the stream-out change below) synthesizes to 55,506 cells,
21,463.4 um2 and 8,142 SLVT cells (14.7%).

First placement and tree (runs place-833 and cts-833)
-----------------------------------------------------

The first placement at 833 ps, on the RTL before the stream-out change below,
ended at -35.2 ps with ideal clocks (4.2% of the period), 99 endpoints
failing, in the compensation chain's table interpolation (-35.2 ps, cycle 4),
the bank update's offset into its write data (-31.5 ps, cycle 14), the
sensor model (-23.9 ps, cycle 12), the lanes (-22.0 ps, cycle 13), the
``clk_cfg`` to ``clk`` crossing into the sensor model's row weights
(-15.5 ps) and the timeout compare of ingress (-12.0 ps). The placement's
repairs, under the flow's bar on SLVT before the tree, took SLVT down to 842
cells (1.4%). Behind the tree, the LVT setup repair left +0.3 ps on
estimates, and the bounded swap gave six cells their SLVT twin. The worst
path was then ``grid_tready`` into the gate enable of a skid entry.

The threshold plan of the specification (Vt use) was therefore not needed as
a first lever. Release 1.2's routed stage slacks less 104 ps put the
compensation chain 36 to 86 ps short of the +10 ps goal, but the netlist
synthesized for 833 ps was 4 to 40 ps short at placement, and LVT sizing
closed it. SLVT stays
bounded as planned: the synthesis's choice, the placement repair's bar and the
swap after the tree to at most 26% of the cells.

Routing over the inner banks (runs route-833-m6-full and route-833-m6-tenth)
-----------------------------------------------------------------------------

Global routing with every M6 track counted over the macros ended without
overflow, as in release 1.2, but detailed routing stopped at 52 violations,
49 of them shorts on M6, over the lower halves of banks 1 and 2 (x 72 to 103
and 152 to 184 um, y 1 to 39 um):

.. code-block:: text

   Violations left: 49 Short on M6, 2 Lef58EolKeepOut on M6, 1 Lef58SpacingEndOfLine on M6.
     3 at ( 152.53 1.86 ) - ( 152.56 1.89 ): more nets than tracks
   [WARNING DRT-9910] 52 violations are left after 8 rounds; this call does not close the route.

Every bank's read data pins lie on its pin edge between y = 0.05 and 36.8 um,
and its write data pins above them. The read data of bank 3, and of bank 2,
whose pins face east, cross bank 2 on M6, the only horizontal layer over a
macro, to the stream-out's read select and to the update logic that placement
puts in the middle channel; banks 0 and 1 do the same over bank 1. The nets of
the congested gcells were 169 of bank 3's read data, 116 of bank 2's, 93 of
the bank update units 2 and 3 and 35 others. Keeping a tenth of M6
(``flow/global_route.tcl``) gave detailed routing no violation, but global
routing then ends with tracks over the adjusted capacity, all on edges that
still have free tracks:

.. code-block:: text

   [INFO GRT-9010] 214 gcell edges exceed the adjusted capacity by 214 tracks; all have free tracks.

Six further attempts to end global routing without overflow failed, and
each was dropped:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - place-stream-region
     - the stream-out's cells held in a placement region between the pairs
     - the placer placed the region apart at 15% density and kept every other
       cell out of it; -198.7 ps at placement, and the spare groups there
       pushed 62 um away
   * - route-region-025
     - a quarter of M6 kept over the lower halves of banks 1 and 2 only
     - 2,234 tracks of overflow
   * - route-region-010
     - a tenth of M6 kept over the same halves only, all of M6 elsewhere
     - 273 tracks, detailed routing clean
   * - place-weight-2
     - the placer's timing weight on nets capped at 2 instead of 5
     - the 88 stream-out registers that timing draws into the channel of
       pair B stayed there
   * - route-pair-select
     - the read select written as one select within each pair, then between
       the pairs, so that one word a pair would cross the inner bank
     - synthesis merged both levels into one level of AO221 cells in the
       middle channel; 151 tracks; the RTL change was reverted
   * - route-turned-banks
     - the inner banks turned so that their pins face the stream-out (bank 1
       mirrored, bank 2 unmirrored), with every M6 track counted
     - both routers clean (no overflow, no violation), but sign-off read
       +9.5 ps of setup at SS on ``grid_tready`` into a skid gate, short of
       the +10 ps goal, and the logic drew 13.06 mW at 1.067 GHz, over
       13.0 mW, with 1,351 clock tree buffers against 1,063; not adopted

The last attempt shows the cause: with the inner banks turned toward the
stream-out, only one bank's read data crosses each inner bank, and both
routers end clean with every M6 track counted. That floorplan moves the inner
banks' update units into the stream-out's channel, and on this netlist it
missed the setup goal by 0.5 ps and the power bound at 1.067 GHz by
0.06 mW, so it was not taken. The release keeps a tenth of M6, with detailed
routing clean and 172 tracks over the adjusted capacity on the release's
layout. "No global route overflow"
is listed as missed in the README, with this figure and cause. The demand is
set by the floorplan: two banks' read data over the lower 37 um of an inner
bank, about 600 nets on about 580 tracks less the reserve.

``grid_tready`` (runs m1 and m2)
--------------------------------

``grid_tready`` arrives 470 ps after the mean clock arrival at the registers,
and its paths end at the gate enables of the skid entries and of the output
register. The stream-out RTL now forms each load condition for both values of
the ready input and lets the port select last (commit ``88449ba``). On the
routed layout of that RTL (run m1) the port group was the worst of the design
at +3.0 ps:

.. code-block:: text

   clkbuf_leaf_4_clk/Y                     940.0
   u_grid.u_stream.u_out_gate.u_icg/CLK    943.7   (ICGx1_ASAP7_75t_R)
   clock uncertainty                       -28.0
   library setup time                      -66.8
   grid_tready (in)                        758.2   470 ps after the mean arrival of 268.4 ps
   input403/Y (BUFx6f)                     789.1
   _082057_/Y (AO21x2, SLVT)               809.3
   remap6434/Y (AO211x2, SLVT)             844.3
   slack                                     3.0

A clock gate is the first cell of its branch, so its clock pin is reached
about 158 ps before the registers that the port budget counts from, and the
RVT gate that the RTL instantiates needs its enable 57 to 67 ps before the
edge at SS. The flow now takes every clock gate to its LVT twin after the
floorplan (``flow/scan_swap.tcl``), whose enable setup is 41 to 54 ps. In run
m2 the port group is at +33.5 ps and the output register's gate is no longer
among the worst paths.

The release layout (run m2)
---------------------------

.. list-table:: Worst setup slack of each path group at SS, ps, layout built at 121c85f
   :header-rows: 1

   * - group
     - placed
     - global route
     - routed, ECO
   * - ingress
     - -20.8
     - 8.0
     - 17.5
   * - queues
     - -24.0
     - 25.1
     - 33.6
   * - merger
     - 34.2
     - 12.7
     - 23.1
   * - register file
     - 245.9
     - 281.5
     - 289.1
   * - stream-out
     - -33.0
     - 12.8
     - 19.1
   * - grid clear
     - 327.9
     - 308.7
     - 312.6
   * - latency counter
     - 80.8
     - 67.6
     - 72.0
   * - cycle 1 compensation
     - -36.9
     - 20.3
     - 34.7
   * - cycle 2 compensation
     - -17.0
     - 15.4
     - 15.0
   * - cycle 3 compensation
     - -38.5
     - 14.6
     - 22.2
   * - cycle 4 compensation
     - -29.8
     - 15.1
     - 18.8
   * - cycle 5 compensation
     - -30.2
     - 9.4
     - 15.5
   * - cycle 6 compensation
     - -27.5
     - 11.0
     - 21.7
   * - cycle 7 compensation
     - -22.7
     - 7.1
     - 16.7
   * - cycle 8 compensation
     - 8.5
     - 9.4
     - 16.6
   * - cycle 9 compensation
     - -1.5
     - 13.7
     - 22.1
   * - cycle 10 compensation
     - 22.2
     - 22.9
     - 29.2
   * - cycle 11 compensation
     - 28.6
     - 24.6
     - 27.8
   * - cycle 12 sensor model
     - -6.6
     - 7.8
     - 18.6
   * - cycle 13 lanes
     - -21.6
     - 14.8
     - 18.9
   * - cycle 13 bank update units
     - 100.0
     - 81.5
     - 98.7
   * - cycle 13 row scheduler
     - 381.8
     - 378.6
     - 385.3
   * - cycle 14 bank update units
     - -42.5
     - 17.1
     - 24.9
   * - cycle 14 grid banks
     - 177.1
     - 231.1
     - 290.2
   * - cycle 14 row scheduler
     - 492.8
     - 541.4
     - 547.6
   * - cycle 15 bank update units
     - 312.0
     - 390.9
     - 398.1
   * - cycle 15 grid banks
     - 489.8
     - 362.9
     - 395.9
   * - cycle 15 row scheduler
     - 492.9
     - 542.0
     - 548.0
   * - cycle 16 row scheduler
     - 435.2
     - 544.3
     - 549.5
   * - ``clk_cfg`` to ``clk``
     - -5.2
     - 7.8
     - 18.6
   * - ``clk`` to ``clk_cfg``
     - 245.9
     - 216.2
     - 220.4
   * - ``det_`` inputs
     - 80.1
     - 75.5
     - 97.0
   * - ``det_tready``
     - 224.2
     - 210.6
     - 237.6
   * - ``grid_tready``
     - -33.0
     - 13.5
     - 33.5
   * - ``grid_`` outputs
     - 128.6
     - 92.6
     - 92.7
   * - ``cfg_`` inputs
     - 302.2
     - 281.5
     - 297.1
   * - ``cfg_`` outputs
     - 583.7
     - 587.8
     - 587.5
   * - all paths
     - -42.5
     - 7.1
     - 15.0

Sign-off on this layout gave SIGNOFF PASS under both configurations, each
with ``--record`` and 29 checks (runs release-2.0-1200 and release-2.0-937):

.. code-block:: text

   SIGNOFF PASS egf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS egf: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off's worst slack, ps
   :header-rows: 1

   * - mode, corner
     - setup at 833 ps
     - setup at 937 ps
     - hold (both)
   * - func, SS
     - +20.4
     - +124.4
     - +27.4
   * - func, TT
     - +116.5
     - +220.5
     - +15.8
   * - func, FF
     - +164.1
     - +268.1
     - +7.6
   * - shift, SS
     - +760.6
     - +864.6
     - +27.4
   * - shift, TT
     - +783.1
     - +887.1
     - +15.8
   * - shift, FF
     - +794.7
     - +898.7
     - +7.6

The worst setup path at 833 ps runs from ``range_4`` into the first stage of
the ``yr`` product (cycle 5); the worst hold is at FF from one write data bit
of bank update unit 0 into the scan input of the next on its chain. The
goals of the grade hold: setup +20.4 ps against +10 ps and hold +7.6 ps
against +5 ps. The static drop is 1.71% on ``VSS`` and 1.55% on ``VDD`` at
1.2 GHz (1.52% and 1.38% at 1.067 GHz), the clock-pin slew 27.1 ps at TT, and
``clk`` ends 0.4 ps after ``clk_cfg`` at SS (``make own-clock``). The flow's
own extraction read the routed layout at +15.0 ps setup and +8.2 ps hold.

SLVT share and power
--------------------

The synthesized netlist holds 8,142 SLVT cells, the placement repair takes
them to 1,874 (3.1% of 60,464 cells), the bounded swap behind the tree gives
9 more cells their twin, and the final layout holds 2.2% of 65,362 cells in
SLVT (``make own-shares``), against the limit of 28%. Sign-off puts the
leakage of all instances at 0.87 mW at TT, SRAMs included.

Logic power is sign-off's power of the instances without the SRAMs, at TT on
the workload, each configuration running the workload at its own clock
(``make power-table``, ``runs/power.rst``):

.. list-table::
   :header-rows: 1

   * - kind
     - at 1.2 GHz (mW)
     - at 1.067 GHz (mW)
   * - registers
     - 6.27
     - 5.58
   * - clock tree buffers
     - 2.96
     - 2.63
   * - clock gates
     - 0.06
     - 0.05
   * - combinational cells and inverters
     - 4.54
     - 4.05
   * - hold buffers
     - 0.13
     - 0.12
   * - other buffers
     - 0.57
     - 0.51
   * - logic without the SRAMs
     - 14.54
     - 12.93
   * - bound
     - 14.7
     - 13.0

Both bounds hold, by 0.16 and 0.07 mW. Against release 1.2's 12.53 mW the
logic draws 0.40 mW more at the same clock. The layout adds 8,815 cells to
the synthesized netlist against release 1.2's 7,523 (among them 3,543 timing
and slew repair buffers, 2,639 cells of logic rebuilt by the repairs and 18
register copies), and the RTL now holds the radar enable's registers.

Latency
-------

``make own-latency`` runs the workload on the RTL and on the routed netlist of
run closure-833 (the kit's cell models, no delays) and compares the release
latency that each reports:

.. code-block:: text

   release latency on the RTL: 17 cycles
   release latency on the netlist: 17 cycles
   latency check passed

Sign-off's bench gave 17 cycles and a lane use of 1.000 at 833 ps, and
``make bench-lanes4`` 19 cycles and 1.000 at four lanes, at both periods.
``make cycles-check`` found every run's output ports equal, cycle by cycle,
to those of release 1.2's function.

What was not done
-----------------

- No leaf of either tree was delayed: the limits of the specification's
  Clock scheduling were not needed.
- Power recovery on paths with 30 ps of slack or more (``repair_timing
  -recover_power`` with a setup margin, run power-recover) changed no cell and
  was dropped.
- The four-lane configuration was run through the RTL testbench only, not laid
  out at 833 ps.

Release 2.1
-----------

Release 2.1 lays release 2.0's netlist out again in the same outline, pins
and straps, so that global routing ends without overflow on release 2.0's
capacity. The plan is the specification's Release 2.1 plan, committed
before the first run (``5ae3278``). Every run below starts from release
2.0's committed flow at 833 ps with 8 threads unless noted, and each is
judged at global route: the router's last count of edges over the capacity
that it keeps (M2 0.4, M3 0.25, M4 0.2, M5 0.25, M6 0.1 and M7 0.25 over the
whole core), the clock buffers and the repair's start after the tree. Runs
r21-2 to r21-8, r21-11, r21-c1 to r21-c5, r21-16 and r21-18 take release
2.0's placed and clocked database and redo global routing only, so their
placement, tree and repair start are release 2.0's (1,043 buffers on ``clk`` and ``clk_cfg``,
513 endpoints and -12.7 ns).

.. list-table:: Runs of release 2.1, judged at global route
   :header-rows: 1

   * - run
     - change
     - edges over
     - where, and what else
   * - r21-1
     - every other stack in bank 1's lower 40 um and bank 2's lower 75 um,
       taken off after the grid (plan, step 1)
     - 43
     - 30 on bank 2's columns with 9 nets on 8 tracks, 5 in the stream-out
       channel; the stacks steer global placement, so placement and tree
       moved (1,067 buffers, repair start 457 and -12.7 ns)
   * - r21-2
     - the same stacks taken off before global routing, on release 2.0's
       placement and tree
     - 32
     - 24 with 9 nets on 8 tracks over bank 2, most at y 40 to 80 um, where
       bank 2's write data crosses it
   * - r21-3
     - one pin in four over bank 2's whole height
     - 10
     - 7 on the gcell column at bank 2's west edge (x = 151.62 um)
   * - r21-4
     - and bank 2's west column cut (plan, step 2)
     - 3
     - at the east edge (x = 181.3 and 184.1 um)
   * - r21-5
     - and the east column named for a cut
     - 3
     - the same: the last column on the east holds only the M8 straps' vias,
       which the cut keeps
   * - r21-6
     - two columns cut at each end of bank 2, one at each end of bank 1
     - 5
     - over bank 2's middle and one in the stream-out channel
   * - r21-7
     - bank 2's end columns both cut (west 1, east 2)
     - 3
     - all three in the stream-out channel at the read select (x 139 to
       144 um, y 21 to 23 um), under a core strap
   * - r21-8
     - one pin in five
     - 2
     - in the stream-out channel
   * - r21-9
     - update regions: the update logic of banks 2 and 3 held to pair B
       during global placement (plan, step 3), with run r21-7's stacks
     - 22
     - bank 2's band clear, the edges moved west (x 60 to 119 um); 969
       clock buffers; repair start 981 endpoints, -27.0 ns
   * - r21-10
     - every unit held to its pair (7 threads)
     - 13
     - 1,018 clock buffers; repair start 903 endpoints, -20.7 ns
   * - r21-11
     - run r21-7 and bank 1's whole height at one pin in four, its end
       columns cut
     - 2
     - both in the stream-out channel on the core strap at x = 141.48 um, 8
       nets on M2 and 8 on M4 in a gcell that keeps 19 tracks; routed:
       detailed routing clean, sign-off setup +18.2 ps, hold +8.2 ps, logic
       14.46 mW, but drop 1.76% on ``VDD`` at bank 1's own node (release
       2.0: 0.52%), over release 2.0's 1.55%
   * - r21-11b
     - run r21-11 with the nets of the edges over routed again, three
       rounds, after the last repair
     - 2
     - the router put them back on the same edges
   * - r21-12
     - run r21-9's placement with run r21-11's stacks
     - 3
     - in pair A's channel and the stream-out channel; at global route every
       path group together -66.9 ps (release 2.0 +7.1 ps): not routed
   * - r21-13
     - the inner banks turned toward the stream-out (banks 1 MY and 2 R0),
       run r21-11's stacks (7 threads)
     - 3
     - 1,335 clock buffers (902 and 433), repair start 696 endpoints,
       -14.6 ns: not routed
   * - r21-15
     - run r21-11 with cells held to 50% of a box over the read select
       (x 134 to 148 um, y 16 to 34 um) during global placement
     - 11
     - placement moved, 1,138 clock buffers
   * - r21-c1
     - one pin in three over bank 2's height and bank 1's lower 40 um,
       bank 2's end columns cut, fewer stacks off than in run r21-7
     - 2
     - both over bank 2 (x = 170.4 and 181.3 um, y 1.1 and 22.2 um), on rows
       where a kept stack's pads leave 6 and 3 tracks; routed: detailed
       routing clean, sign-off setup +21.6 ps, hold +7.9 ps, logic 14.48 mW,
       drop 1.52% ``VDD`` and 1.70% ``VSS`` at release 2.0's own nodes
   * - r21-c2
     - one pin in two, the same cuts
     - 43
     -
   * - r21-c3
     - one pin in three, no columns cut
     - 10
     - at both of bank 2's edges
   * - r21-c4
     - run r21-c1 and bank 1's whole height at one pin in three
     - 12
     -
   * - r21-c5
     - run r21-c1 with bank 2's lower 40 um at one pin in four
     - 4
     -
   * - r21-16
     - run r21-c1 and the one stack east of each of its two edges taken off
       (``VSS`` at x = 171.18 um, y = 1.15 um and x = 181.98 um,
       y = 22.66 um; ``SRAM_STACK_DROP``, 7 threads)
     - 7
     - five beside the ``VSS`` column at x = 181.98 um (y 0.6 to 49 um) and
       two beside the column at x = 154.98 um: the router moved the excess
       to the next pads of the same columns
   * - r21-17
     - bank 2 alone turned toward the stream-out (R0), bank 1 as in release
       2.0, run r21-c1's stacks, from the synthesized netlist (7 threads)
     - 4
     - all at the read select in the stream-out channel (x 137.9 to
       141.9 um, y 29.6 to 30.8 um); 860 clock buffers (588 and 272);
       repair start 500 endpoints, -14.5 ns, worst -156.7 ps at the skid
       gates' enables, and -60.6 ps there after the repair, since bank 2's
       update logic moved into the stream-out's channel: not routed
   * - r21-18
     - run r21-c1 with the two columns at each end of bank 2 cut (the
       columns beside run r21-16's edges, x = 154.98 and 181.98 um; 7
       threads)
     - 9
     - seven over bank 2's middle (x 162 to 179 um, y 9 to 51 um) and two
       at the read select

The runs show the cause as the plan gave it and its limit. The pads of the
stacks over bank 2 set where the edges fall, and taking them off lowered the
count from 172 to 2 or 3 in every layout that kept release 2.0's placement.
But the demand over bank 2 is close to the room left: release 2.1's guides
put a mean of 0.6 free M6 tracks on each gcell edge over bank 2's lower band
(release 2.0: 1.3), because the router now takes 172 of bank 2's own read
data across the bank where release 2.0 took 91. Taking more stacks off moved
the last edges but cost the SRAM's own supply: one pin in four read 12.3 mV
at banks 1 and 2 (1.76%), and one pin in three 9.1 mV at bank 2 (1.30%),
against the cells' worst of 10.7 mV. Holding the update logic to its pair
cleared bank 2's band but cost 30 to 70 ps of setup everywhere at global
route, and turning the banks gave the larger tree that run route-turned-banks
had. Run r21-c1 is the release layout: 2 edges over on release 2.0's
capacity, with every other target of release 2.0 met.

Runs r21-16 to r21-18 were made after the release layout was signed off,
from the placed and clocked database of the clean rebuild of ``772401a``
(placed DEF equal to release 2.0's), to
try the last edges' cause once more. Each of the stacks' M6 pads is 0.134 by
0.054 um and takes one track of the one gcell edge west of it, so a narrower
pad has no track to give back; taking off the pads beside the last edges, one
stack (r21-16) or a whole column (r21-18), moved the excess to the next pads
and raised the count, and turning bank 2 alone (r21-17) took bank 2's read
data off the bank but put its update logic at the skid gates. None was
routed, and release 2.1 stays run closure-21's layout.

Run r21-16's setting (``SRAM_STACK_DROP`` in ``flow/stack_cut.tcl``, points
of pads to take off, which stops on an odd list and on a pad over no macro)
is set in no layout's settings. With it in the flow, the final DEFs built at
8 threads stayed equal by sha256 to runs closure-21 (``f037d40d``, placed DEF
``e2c61ffe``), closure-sq (``b524df06``) and closure-split41
(``7dd60d6a``).

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   congestion_post_recover_power.rpt: capacity:6 usage:7 at (170.43, 1.14), capacity:3 usage:4 at (181.26, 22.23)

The congestion picture of each routed candidate at global route was
committed before its detailed route: run r21-11 in ``44fc139``, run r21-c1
in ``49cd5f5`` (``runs/egf_congestion.png``, M6 over the lower band, red at
8 nets a gcell).

.. list-table:: Nets on M6 across each inner bank's middle in its lower 37 um, routed, and the free tracks at global route (``make layout-lower-band``)
   :header-rows: 1

   * - figure
     - release 2.0, bank 1
     - release 2.0, bank 2
     - release 2.1, bank 1
     - release 2.1, bank 2
   * - nets across
     - 374
     - 390
     - 391
     - 461
   * - tracks under one column's pads in the band
     - 54 to 70
     - 54 to 70
     - 18 to 24
     - 18 to 24
   * - mean free M6 tracks a gcell edge (estimate from the guides)
     - 1.6
     - 1.3
     - 1.7
     - 0.6
   * - gcell edges with one free track or none, of 3,828
     - 1,858
     - 2,091
     - 1,620
     - 3,537

The release layout (run closure-21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run closure-21 is the flow of ``d508dd9`` from the synthesized netlist with
8 threads. Its placed DEF equals release 2.0's by sha256 (e2c61ffe), and its
final DEF equals run r21-c1's (f037d40d). The tree is release 2.0's (762
buffers on ``clk``, 281 on ``clk_cfg``, 20 others), and the repair after it
starts from release 2.0's 513 endpoints and -12.7 ns. The global route's
parasitics differ, so its repair rebuilt 3,919 cones of logic where release
2.0's rebuilt 2,639. Detailed routing and the ECO stage ended without a
violation.

.. list-table:: Worst setup slack of each path group at SS, ps: release 2.0 (run closure-833) and release 2.1 (run closure-21), whose placement is release 2.0's
   :header-rows: 1

   * - group
     - placed
     - global route, 2.0
     - global route, 2.1
     - routed, 2.0
     - routed, 2.1
   * - unit ingress
     - -20.8
     - 8.0
     - 20.5
     - 17.5
     - 23.4
   * - unit queues
     - -24.0
     - 25.1
     - 29.4
     - 33.6
     - 33.6
   * - unit merger
     - 34.2
     - 12.7
     - 12.2
     - 23.1
     - 24.9
   * - unit register file
     - 245.9
     - 281.5
     - 281.8
     - 289.1
     - 286.6
   * - unit stream-out
     - -33.0
     - 12.8
     - 11.8
     - 19.1
     - 15.2
   * - unit grid clear
     - 327.9
     - 308.7
     - 304.4
     - 312.6
     - 309.7
   * - unit latency counter
     - 80.8
     - 67.6
     - 67.5
     - 72.0
     - 71.9
   * - cycle 1 compensation
     - -36.9
     - 20.3
     - 26.3
     - 34.7
     - 53.2
   * - cycle 2 compensation
     - -17.0
     - 15.4
     - 20.0
     - 15.0
     - 24.5
   * - cycle 3 compensation
     - -38.5
     - 14.6
     - 32.8
     - 22.2
     - 40.0
   * - cycle 4 compensation
     - -29.8
     - 15.1
     - 25.4
     - 18.8
     - 28.9
   * - cycle 5 compensation
     - -30.2
     - 9.4
     - 7.2
     - 15.5
     - 15.7
   * - cycle 6 compensation
     - -27.5
     - 11.0
     - 43.6
     - 21.7
     - 51.6
   * - cycle 7 compensation
     - -22.7
     - 7.1
     - 8.7
     - 16.7
     - 19.4
   * - cycle 8 compensation
     - 8.5
     - 9.4
     - 21.9
     - 16.6
     - 31.2
   * - cycle 9 compensation
     - -1.5
     - 13.7
     - 22.8
     - 22.1
     - 34.4
   * - cycle 10 compensation
     - 22.2
     - 22.9
     - 49.5
     - 29.2
     - 58.4
   * - cycle 11 compensation
     - 28.6
     - 24.6
     - 25.6
     - 27.8
     - 28.6
   * - cycle 12 sensor model
     - -6.6
     - 7.8
     - 8.0
     - 18.6
     - 19.1
   * - cycle 13 lanes
     - -21.6
     - 14.8
     - 17.0
     - 18.9
     - 20.7
   * - cycle 13 bank update units
     - 100.0
     - 81.5
     - 79.3
     - 98.7
     - 96.1
   * - cycle 13 row scheduler
     - 381.8
     - 378.6
     - 377.6
     - 385.3
     - 380.9
   * - cycle 14 bank update units
     - -42.5
     - 17.1
     - 0.9
     - 24.9
     - 28.7
   * - cycle 14 grid banks
     - 177.1
     - 231.1
     - 239.3
     - 290.2
     - 311.3
   * - cycle 14 row scheduler
     - 492.8
     - 541.4
     - 541.2
     - 547.6
     - 544.6
   * - cycle 15 bank update units
     - 312.0
     - 390.9
     - 390.1
     - 398.1
     - 401.3
   * - cycle 15 grid banks
     - 489.8
     - 362.9
     - 360.4
     - 395.9
     - 392.4
   * - cycle 15 row scheduler
     - 492.9
     - 542.0
     - 541.8
     - 548.0
     - 545.0
   * - cycle 16 row scheduler
     - 435.2
     - 544.3
     - 544.0
     - 549.5
     - 546.7
   * - crossing clk_cfg to clk
     - -5.2
     - 7.8
     - 8.0
     - 18.6
     - 19.9
   * - crossing clk to clk_cfg
     - 245.9
     - 216.2
     - 217.4
     - 220.4
     - 218.2
   * - port det_ inputs
     - 80.1
     - 75.5
     - 62.9
     - 97.0
     - 87.9
   * - port det_tready
     - 224.2
     - 210.6
     - 208.3
     - 237.6
     - 241.7
   * - port grid_tready
     - -33.0
     - 13.5
     - 11.8
     - 33.5
     - 32.5
   * - port grid_ outputs
     - 128.6
     - 92.6
     - 93.7
     - 92.7
     - 97.4
   * - port cfg_ inputs
     - 302.2
     - 281.5
     - 281.8
     - 297.1
     - 296.7
   * - port cfg_ outputs
     - 583.7
     - 587.8
     - 587.7
     - 587.5
     - 593.3
   * - all paths
     - -42.5
     - 7.1
     - 0.9
     - 15.0
     - 15.2

The port group of ``grid_tready`` reads +11.8 ps at global route (release
2.0: +13.5 ps) and +32.5 ps routed (+33.5 ps).

.. list-table:: Cells that the layout adds, by kind (``make layout-cell-kinds``)
   :header-rows: 1

   * - kind
     - release 2.0
     - release 2.1
   * - clock tree buffers and root delay buffers
     - 1,063
     - 1,063
   * - register copies and their buffers
     - 133
     - 132
   * - scan_en buffer tree
     - 681
     - 681
   * - port buffers
     - 456
     - 456
   * - hold buffers on scan inputs
     - 86
     - 88
   * - hold buffers on SRAM inputs
     - 70
     - 80
   * - hold buffers on data inputs
     - 1,973
     - 1,940
   * - timing and slew repair buffers
     - 3,543
     - 3,491
   * - logic rebuilt by timing repair, less the cells it replaced
     - 2,639 rebuilt, 53,520 synthesized cells left
     - 3,919 rebuilt, 52,949 synthesized cells left
   * - cells, physical and spare cells aside
     - 64,321
     - 64,956

The hold margins are release 2.0's, 5 ps in every repair and in the ECO
stage; sign-off read +7.9 ps (release 2.0: +7.6 ps). The SRAM leads at FF
on the final database (``make layout-sram-lead``, least over the registers
that write each SRAM) are 44.2, 36.1, 52.8 and 23.0 ps for banks 0 to 3 and
44.3 and 45.7 ps for the queues (release 2.0: 43.9, 35.9, 52.3, 22.9, 44.7
and 47.1 ps), each above the plan's 20 ps.

.. list-table:: Static drop of each routed candidate at 1.2 GHz, worst node of each rail
   :header-rows: 1

   * - run
     - ``VDD``
     - ``VSS``
     - the banks' own nodes
   * - release 2.0 (closure-833)
     - 1.55%, ``clkbuf_0_clk`` at (1.78, 87.75)
     - 1.71%, ``remap7478`` at (188.68, 84.78)
     - 3.7 to 4.2 mV
   * - r21-11
     - 1.76%, bank 1's node
     - 1.70%, bank 1's node
     - 12.3 mV at banks 1 and 2 on ``VDD``
   * - r21-c1 and closure-21
     - 1.52%, ``clkbuf_0_clk``
     - 1.70%, ``remap7478``
     - 9.1 mV at bank 2 and 5.0 mV at bank 1 on ``VDD``

Sign-off of the release layout (runs release-2.1-1200 and release-2.1-937):

.. code-block:: text

   SIGNOFF PASS egf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup_slack_ns=0.021631 hold_slack_ns=0.007915 power_mw=81.238 logic_power_mw=14.48
   drop/VDD 1.5233 % (at most 3), 10.7 mV at clkbuf_0_clk (1.782, 87.75)
   drop/VSS 1.7033 % (at most 3), 11.9 mV at remap7478 (188.676, 84.78)

   SIGNOFF PASS egf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup_slack_ns=0.125631 hold_slack_ns=0.007915 power_mw=72.313 logic_power_mw=12.88
   drop/VDD 1.3541 % (at most 3), 9.48 mV at clkbuf_0_clk (1.782, 87.75)
   drop/VSS 1.5144 % (at most 3), 10.6 mV at remap7478 (188.676, 84.78)

The logic power by unit and kind at both grades, beside release 2.0's, is in
``runs/power.rst`` (Release 2.1). The own checks (``make own-checks``) passed
scan, reset, latency (17 on the RTL and the routed netlist), utilization
(53.5%) and SLVT (2.1%), and the clock insertion (``clk`` 235.4, 177.5 and
145.4 ps at SS, TT and FF, 4.0 to 4.1 ps earlier than release 2.0's;
``clk_cfg`` 3.0 to 3.3 ps earlier; ``clk`` against ``clk_cfg`` -0.8 ps at
SS). The layout targets check passed the cells added (9,450, at most 9,500),
the cell area without the spares (9,393.9 um2), every layer's reserve and
the four drops against release 2.0's, and failed on the global route's 2
edges over, which it gives as below release 2.0's 172.

What was not done for release 2.1:

- Global routing without overflow was not reached (2 edges). The last two
  edges move between bank 2 and the read select's gcells in the stream-out
  channel from run to run; a fix would have to take demand off bank 2, and
  the two ways tried (update regions and turned banks) cost timing or the
  tree.
- The free M6 tracks over the inner banks are an estimate from the guides
  and the pads, not the router's own capacity table, which it does not write.
- The plan's fit and crossing tables were read on release 2.0's routed layout
  and run route-turned-banks; the update-region runs were judged at global
  route only.
