Threshold swaps in placement and repair
=======================================

The synthesized netlist holds 5,369 SLVT cells of 55,053 (9.8%), which
synthesis chose by timing. The limit is 28% of the cells. The netlist was
taken through the floorplan, global and detailed placement and a trial clock
tree three times, with the flow's own threshold swaps, with SLVT barred, and
with SLVT and RVT barred. Each run was read after detailed placement and after
the repair behind the tree.

Where the flow swaps
--------------------

The flow changes thresholds in five places:

- the floorplan's timing repair, whose move list includes a threshold swap and
  which runs before any step of the flow sets its cell bars (it found nothing
  to repair on this netlist),
- the buffers that global placement puts on the ports (``BUFx3`` in SLVT, 455
  of them),
- the repair passes of timing-driven global placement,
- the slew and load repair after global placement,
- the setup repair behind the clock tree.

With the stock settings global placement took SLVT from 9.8% to 12.0%, and
the setup repair behind the tree changed thresholds 40,096 times in its first
pass and 15,027 times in its second:

.. code-block:: text

   [INFO RSZ-0051] Resized 44283 instances: 2649 up, 0 up match, 1538 down, 40096 VT
   [INFO RSZ-0051] Resized 22154 instances: 6600 up, 0 up match, 527 down, 15027 VT

It left 24.7% of the cells in SLVT and 36,908 in RVT. The flow reads the RVT
library only for the clock gate cell, and the specification uses LVT
throughout.

Settings
--------

SLVT and RVT cells are now barred in every step (``DONT_USE_CELLS``), and the
floorplan sets the bars before its repair (``flow/dont_use.tcl``). Cells that
synthesis made SLVT stay unless a repair resizes them. SLVT is then given out
after the clock tree only, by a bounded swap (``flow/vt_swap.tcl``): behind an
LVT setup repair, the cells on the paths that still miss take their SLVT twin,
the worst endpoints first, until those paths meet or SLVT reaches 26% of the
cells. Two points of the limit are left for the same swap after global
routing. The twins have the same footprint, so no cell moves.

.. list-table::
   :header-rows: 1

   * - run
     - SLVT placed
     - RVT placed
     - WNS placed (ps)
     - SLVT behind the tree
     - RVT behind the tree
     - WNS behind the tree (ps)
   * - stock swaps
     - 7,110 of 59,103 (12.0%)
     - 8,207
     - -1.1
     - 15,818 of 64,073 (24.7%)
     - 36,908
     - -1.0
   * - SLVT barred
     - 4,205 of 58,446 (7.2%)
     - 2,988
     - +7.4
     - 1,878 (3.0%)
     - 37,741
     - +2.2
   * - SLVT and RVT barred
     - 1,805 of 58,477 (3.1%)
     - 65
     - -4.8
     - 922 of 64,700 (1.4%)
     - 65
     - +1.5

The 65 RVT cells are the clock gates. The LVT setup repair behind the tree
closed ``clk`` unaided, so the bounded swap found no path to take and swapped
nothing there. It was tried on the placement of the frozen outline, which
misses by 58.2 ps with ideal clocks:

.. list-table::
   :header-rows: 1

   * - share allowed
     - cells swapped
     - WNS (ps)
     - TNS (ps)
     - SLVT share
   * - before the swap
     -
     - -58.2
     - -426.9
     - 1.67%
   * - 1.75%
     - 47, stopped at the bound
     - -17.0
     - -208.6
     - 1.75%
   * - 26%
     - 277
     - +0.4
     - 0.0
     - 2.14%

Placement slack moves by tens of picoseconds with small changes to the
outline or to the cells that sizing may choose, so the placed WNS in the first
table says little of the bars themselves. Routing and its repair were not run, and the share after them is
not yet known.
