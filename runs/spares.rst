Spare cells in the base layers
==============================

The spare groups of the specification (section Spare cells) were taken
through the flow from the synthesized netlist of release 1.1's RTL to the
ECO stage, with ``make placed`` and ``make layout-cts layout-route
layout-finish layout-eco`` at 8 threads, in four runs that differ only in
how the spare registers get their clock. As the reference, the files of
release 1.1 (commit ``e52646d``) were exported to a scratch folder and taken
through the same targets (run release-1.1-rebuilt). Its figures equal those
of run recovery to the last digit (1,816 hold buffers, 9,038.5 um2 of cells).
No sign-off was run on these layouts, except its structure, clocks and
electrical checks on run spares-leaf.

Placement
---------

Every run placed the same 52 groups. Detailed placement left no spare more
than 2.1 um from its group's centre, and moved the cells of the block 630 um
more in total than without the spares (13,186 um against 12,557 um, with the
same largest move of 20.1 um):

.. code-block:: text

   spares: 10 by 7 points on the 28 um grid, 6 in the notch, 43 on rows, 9 moved to a row, 12 dropped
   spares: 52 groups, 0 of them added for the reach
   spares: farthest site 19.8 um from a group, reach 20 um
   spares: 1300 cells, 155.4 um2
   ok    utilization over the L-shaped core 53.2 % (target 53.0 %)
         utilization without the spares 52.9 %
   ok    every spare group holds its 25 planned cells of 2.99 um2
   ok    spare inputs tied within their groups and outputs open

The floorplan check, the spare check, the scan trace and shift of the placed
netlist (``make own-scan`` with ``SCAN_NETLIST`` on ``3_place.v``), the proof of
the placed netlist against the RTL (``make ci-equivalence``) and the early
sign-off of the placed DEF passed. The proof read 10,176 registers in the
placed netlist, against 10,020 in release 1.1's, so the 156 spare registers
are among them, and it passed (exit 0) because no output or compared point
depends on them.

The clock of the spare registers
--------------------------------

In run spares-tree every spare register was on ``clk`` and the tree builder
gave it a leaf. The builder drew branches to the groups that no free-running
register reaches and balanced every leaf to the latest, so the ``clk`` tree
took 813 buffers against 714, 9 levels against 8, and 302.8 to 316.0 ps of
latency at SS against 268.6 to 286.3 ps. The ECO stage ended with 2,441 hold
buffers.

In run spares-hung the registers were taken off ``clk`` before the tree and
each hung on the leaf of the nearest free-running register afterwards. The
tree was that of release 1.1, but the registers of the corners of the core
hung up to 99.5 um from their leaf's register, and the slowest clock pin
edge of the block was 92.9 ps at SS, at ``spare_g37_sdfh_0/CLK``. Sign-off
holds clock pins to 60 ps at the typical corner, which this run did not
read, and the other runs kept every clock pin under 45 ps at SS.

Run spares-near put the registers on ``clk`` only in the 32 groups with a
free-running register within 25 um, the span of a leaf, and tied the clock
of the other 20 groups' registers low. The tree was short again (700
buffers, 260.5 to 279.3 ps), but the ECO stage ended with 2,331 hold buffers
and 7,874 cells added by the layout. Run spares-leaf, the committed flow,
ties the same 20 groups and hangs the 96 other registers after the tree on
the leaf of the nearest free-running register, at most 18.8 um away.

.. list-table::
   :header-rows: 1

   * - run
     - flow setup at SS (ps)
     - flow hold (ps)
     - hold buffers
     - clock tree cells
     - cells added, without spares
     - cell area without spares (um2)
     - worst clock pin slew at SS (ps)
   * - release-1.1-rebuilt
     - +18.97
     - +8.33
     - 1,816
     - 1,013
     - 6,743
     - 9,038.5
     - 39.3
   * - spares-tree
     - +15.63
     - +8.89
     - 2,441
     - 1,256
     - 7,605
     -
     - 44.3
   * - spares-hung
     - +15.05
     - +8.11
     - 1,936
     - 985
     - 6,903
     -
     - 92.9
   * - spares-near
     - +15.17
     - +7.10
     - 2,331
     - 993
     - 7,874
     - 9,104.8
     - 42.0
   * - spares-leaf
     - +20.26
     - +8.19
     - 1,962
     - 890
     - 7,517
     - 9,070.7
     - 43.4

The slacks are the ECO stage's own, on its extraction, after ``6_report``.
Cells added count every cell of the final DEF but the macros, taps, fill,
decaps and spares, less the 54,880 cells of the synthesized netlist. Runs
spares-near and spares-leaf have the same placement and differ only in
whether the tree builder is given 96 spare registers near free-running
ones, and they end 369 hold buffers and 357 cells apart, so the repairs
after the tree move far with a small change of the tree. Against release
1.1, run spares-leaf has 1.3 ps more setup slack, 146 more hold buffers and
774 more cells.

Final layout of run spares-leaf
-------------------------------

.. code-block:: text

   spares: 52 groups, 1300 cells, 155.4 um2, 1.71 % of the other cells' 9064.2 um2
   spares: farthest row site 19.7 um from a group centre (reach 20 um), farthest cell 2.63 um from its centre
   spares: flops 0 free and 156 dont_touch, 96 on clk and 60 with the clock tied, every gate and tie cell dont_touch
   spares: 0 failures
   worst slack max 20.26
   worst slack min 8.19
   clk      slow    251.0   262.1   275.7    24.8      -9.2      +4.8

The spare check of the final layout (``make layout-spares-final``) found
every spare of the placement with its master and connections, and 109 of
them moved by at most 0.46 um in the legalizations after placement. The
scan trace and shift of the final netlist passed. On the final DEF the
floorplan check passes every spare and chain item, and fails its notch item
as it does on release 1.1's final DEF, which has no such obstruction. The
utilization of the final layout is 54.4% with the spares and 54.0% without.

Not run: the whole sign-off, and the equivalence of the final netlist. The
base digest generator was run on the final DEF and failed on a copy with one
spare moved by one site (``make base-digest-bad``), but no digest was
committed, so ``make base-digest`` fails until one is.
