Closure of the split-bank derivative
====================================

Release 4.0 lays release 2.0's function out in release 2.0's L slot with
each grid bank in two 256x128 macros (configuration ``egf_split``, settings
in ``flow/egf_split.mk``, RTL list ``rtl/split/files.f``). Its synthesized
netlist holds 55,648 cells, 142 more than release 2.0's, since each bank's
chip enable now drives two macros. Slacks are at SS in ``func`` at 833 ps
with the 28 ps uncertainty and 5% OCV. "Placed" is the flow's timer on
placement estimates with ideal clocks, "global route" on the global route's
estimates after the tree and its repairs, and "routed" on the flow's own
extraction of the ECO'd layout, each read by ``make layout-group-slack
LAYOUT=egf_split``. Overflow is the global route's final count of gcell edges
over the capacity that it keeps (the specification's Split-bank derivative
section). Every run is a row of ``runs/runs.csv``.

Floorplan and its alternatives
------------------------------

The first floorplan (run floorplan-split1) put the eight halves in facing
pairs along the south edge with the outer banks mirrored top to bottom, the
channels narrowed to 18.36 um so that the stream-out keeps release 2.0's
width under the grid pins, and release 2.0's row halo of 3.24 um. It placed
at -95.1 ps, in bank 1's update unit: the write data register of bit 158
stood at x = 108 um in the stream-out, east of bank 1's upper half, while its
logic stood in channel 1, so the last net of the path (5.3 fF) crossed the
macro. The 256x128's pin edge needs only 1.62 um of free rows, and with that
halo (run floorplan-split2) the layout placed at -47.5 ps, but global routing
ended 465 tracks over on M6, all over the inner halves and channel 1 and 2
(x 80 to 110 um and 150 to 170 um, y 0 to 70 um). Of the 488 nets on the
edges over bank 1's upper half, 311 were the update logic's own nets and
repair buffers, 146 read data and 20 write data: the placer had spread each
bank's update logic over both sides of the inner halves, and put banks 0 and
3's update registers into channels 1 and 2.

.. list-table::
   :header-rows: 1

   * - run
     - change, and its reason
     - placed (ps)
     - overflow
     - result
   * - floorplan-split1
     - first floorplan, row halo 3.24 um
     - -95.1
     - not routed
     - the update unit's last net crosses bank 1's upper half
   * - floorplan-split2
     - row halo 1.62 um, as the 256x128's pin density needs
     - -47.5
     - 465 (M6)
     - update logic spread over the inner halves
   * - floorplan-split3
     - each bank's update registers alone held to its pair and 10 um above
       it during global placement
     - -208.7
     - not routed
     - the combinational logic stayed out of the regions, and the offset to
       write data paths ran between them
   * - floorplan-split4
     - each bank's update registers and the cells whose outputs reach only
       them (2,506 to 2,664 cells a bank, 721 shared cells left free) held
       to its pair and 8 um above it during global placement, and set free
       after it
     - -46.4
     - 8 (M6)
     - kept; the update units stay in their channels
   * - route-split1
     - floorplan-split4 with every pin at the abstract's exact rectangle
       (``place_pin`` had grown the 69 nm pins on M6 and M7 to 70 nm)
     - -46.4
     - 7 (M6)
     - detailed routing clean, sign-off's static drop 2.11% ``VDD`` and
       1.81% ``VSS``
   * - floorplan-split5
     - the stream-out's registers and cones (7,515 cells) held to its band
       above y = 39 um, so that the outer banks' read data meets them above
       the inner banks' own
     - -120.1
     - 14 (M6)
     - the region took the rows that the compensation chain needs
   * - floorplan-split6
     - the inner banks mirrored instead of the outer ones, so that the grid
       pins draw the outer banks' read data low and the inner banks' stay high
     - -120.6
     - 264 (M6)
     - both bands crowded, update units slower
   * - grt-split-m6
     - route-split1 with M6 keeping 5% instead of 10%
     - -46.4
     - 7 (M6)
     - the global router's M6 capacity is unchanged (12.29% taken): over a
       macro it is set by the columns of supply stacks under the M9 straps,
       not by the share kept
   * - floorplan-split7
     - the inner halves next to the stream-out (bank 1's upper and bank 2's
       lower) turned to face it, their bank's region 9 um into it, which
       takes their own read data off M6 over themselves
     - -40.9
     - 13 (M6)
     - the lower band clears, and the outer banks' read data with the lane
       outputs to the turned halves crowd their upper corners at the
       stream-out's edges (y 72 to 89 um)
   * - floorplan-split8
     - floorplan-split7 without the outer banks mirrored
     - -135.9
     - 222 (M6)
     - both banks' read data in the lower band
   * - route-split2
     - route-split1 with two cuts in each rail's stack, for the drop
     - as route-split1
     - 4 (M6)
     - 46 V1 corner spacing markers in the deck, and no lower drop
       (2.21% ``VDD``)
   * - route-split3
     - route-split1 with the large clock buffers apart on the supply stacks
       (below)
     - as route-split1
     - 9 (M6)
     - see Static drop

The remaining edges (run route-split1) lie in two gcell columns, x = 100.3
to 100.9 um over bank 1's upper half and x = 154.5 to 155.0 um over bank 2's
lower half, from y = 1.7 to 13 um, one track over on each, beside the last
column of supply stacks before the stream-out. Each stack from a macro's M4
supply pin to the M9 strap above it leaves a 0.96 by 0.096 um pad on M6 every
0.77 um along the strap, so a gcell edge there keeps 6 tracks where its
neighbours keep 8. The nets on those edges are the outer banks' read data
(bank 0 and 3, 17 of 55), which drops from the top of the mirrored pin edges
to the stream-out's read select in the lower band, repair buffers and the
lane outputs. The target of no overflow is missed with a best of 7 edges one
track over, and stands in ``signoff/pending``. Detailed routing ends clean
on every run above.

Congestion at global route
--------------------------

``runs/egf_split_congestion.png`` (``make layout-congestion-picture
LAYOUT=egf_split``) counts the nets whose guides cover each gcell on M6 over
the lower band, red at 7, one over what a gcell beside a stack column keeps.
The inner halves next to the stream-out are red in their lower third, where
the inner banks' own read data and the write-back cross them, and bank 2's
lower half also at the top, where bank 3's read data crosses it. The outer
halves and channels are yellow, and the stream-out band itself is dark.
``runs/egf_split_placed.png`` is the placed layout beside it.
