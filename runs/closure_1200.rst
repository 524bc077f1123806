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
