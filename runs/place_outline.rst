Outline from the first placement
================================

The outline was recomputed from the synthesized netlist after detailed
placement, so that utilization over the L-shaped core comes to 53% once the
hold buffers, the clock tree and its repair are in. It is frozen at RTL freeze.
Utilization counts the standard cells, the taps and the macros over the area of
the L-shaped core.

The planned outline (die 260.28 by 196.56 um, core 45,909 um2) held the placed
netlist at 51.2% with the same allowances, and the floorplan check failed:

.. code-block:: text

         core 45909.3 um2, cells and taps 8832.5, macros 13981.0, hold buffers for 1340 macro inputs 488.4, clock tree and repair 203.1
   FAIL  utilization over the L-shaped core 51.2 % (target 53.0 %)

Derivation
----------

The cell area is that of the placement on the planned outline, with the SLVT
and RVT bars of the final flow. The hold buffers are the planned five
``BUFx2_ASAP7_75t_L`` on each of the 1,340 macro inputs. The clock tree and the
setup repair behind it were measured on a trial tree of the same placement
(564 clock buffers of 109.5 um2, and 94 um2 of resizing and buffering), which
is 2.3% of the placed cells and taps.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells and taps at placement
     - 8,832.5
   * - macros (four of 2,793.0 and two of 1,404.5)
     - 13,981.0
   * - hold buffers, 6,700 of 0.0729 um2
     - 488.4
   * - clock tree and setup repair, 2.3% of the cells
     - 203.1
   * - total
     - 23,505.0
   * - L-shaped core at 53%
     - 44,349

The core is the die less 1.08 um on every side, and the notch is a quarter of
the die's width by a third of its height. The die's width is a multiple of
0.216 um, so that the notch is a whole number of sites, and its height an even
number of 0.27 um rows. Of these outlines near 4:3 the nearest to 44,349 um2
is:

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - frozen
   * - die (um)
     - 260.28 by 196.56
     - 256.392 by 192.78
   * - aspect ratio
     - 1.324
     - 1.330
   * - notch (um)
     - 65.07 by 65.61
     - 64.098 by 64.26
   * - core bounding box (um)
     - 258.12 by 194.40
     - 254.232 by 190.62
   * - core rows
     - 720
     - 706
   * - L-shaped core (um2)
     - 45,909.3
     - 44,342.8
   * - stream-out between the bank pairs (um)
     - 50.82
     - 46.93
   * - rows between the banks and the queue SRAMs (um)
     - 26.2
     - 22.4

The notch is exactly a quarter by a third (1,187 sites by 238 rows). The bank
and queue channels keep their widths (37.15 and 19.01 um), and the stream-out
and the lane band give up the difference.

Result
------

On the frozen outline the placed block reads 53.1% with the same allowances
(8,860.2 um2 of cells and taps), and the floorplan check passes. A trial clock
tree on that placement, with its setup and hold repair, inserted 549 clock
buffers (105.2 um2) and 4,899 hold buffers (433.1 um2), which left 9,486.6 um2
of cells and taps, or 52.9% with the macros. The hold buffers came to fewer
than planned, so the planned figure is kept in the allowance until the routed
block is repaired at both corners.

The README's picture of the placed block is drawn from this placement by
``make layout-picture``. The routed block's repair was not run, so utilization
after routing is not known yet.
