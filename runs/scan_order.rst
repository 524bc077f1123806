Scan chains in the order of the clock tree
==========================================

The eight scan chains are stitched by location after the first global
placement (``flow/scan_stitch.tcl``), before the clock tree exists. On the
layout of release 1.0, rebuilt in this run's work folder with the same
figures, only 4,876 of the 9,922 hops from one flop to the next joined two
flops on the same leaf buffer. A hop between leaves is timed with the derated
clock paths below their last common buffer as well as their skew, while the
clock-to-output of a scan flop at FF is about 29 ps. The kit's scan flop also
has a hold arc on ``SI`` without a condition, so the scan inputs are timed in
the functional mode as well, where the clock tree stage added most of its
hold buffers. Of the layout's 5,582 hold buffers, 2,515 stood in front of
scan inputs.

Order along the clock tree
--------------------------

``flow/scan_reorder.tcl`` stitches the chains again once the tree is built
and the SRAM clocks hang on it, before any repair. It is sourced from
``flow/post_cts.tcl``. It traces the chains from their ports, and walks the
tree of each domain down from its clock port. At each net the flops and the
subtrees below it are taken nearest first from where the walk stands, so the
flops of one leaf follow each other and the leaves of one parent follow each
other. The walk of each domain is cut into as many chains as the stitcher gave
it (six on ``clk``, two on ``clk_cfg``), of equal length within one flop, and
a synchronizer's first stage is moved off the end of a chain as at the
stitch. Each chain keeps its ``scan_in`` net and its scan output gate, and
the gate is moved beside the new last flop. The 61 buffers and inverters that
had driven only scan inputs are removed.

.. code-block:: text

   scan order: 8 chains, 9930 scan flops, 9922 hops between flops
   scan order:                                  placed on the tree
   scan order: hops within one leaf               4876       9435
   scan order: hops 5 ps later at FF               170         10
   scan order: latest hop at FF, ps               17.0       12.1
   scan order: flop to flop, um                  39599      23069
   scan order: 61 buffers and inverters that drove only scan inputs removed
   scan order: 9930 scan inputs timed in shift, 9930 scan flops

The 487 hops that still join two leaves are close to the least that 489
leaves and eight chains allow. Read on the database just after the tree,
with placement estimates and the functional constraints, 12 scan inputs were
within the 5 ps hold margin, against 1,313 with the stitched order.

Shift timing behind clock gates
-------------------------------

The committed shift constraints hold the ``scan_en`` port at 1. OpenSTA
passes no rising edge through a clock gate whose ``SE`` pin is held at 1, so
the registers behind the 65 gates are untimed in shift there, while sign-off
times them. On the routed layout of this run, in OpenSTA with the FF
libraries, 6,023 of the 9,930 scan inputs were timed with the port held, and
all 9,930 with the scan enable pins of the scan flops held. The router's own
timer times all 9,930 in either case.

For its own shift timing the flow now holds the ``SE`` pin of every scan flop
and leaves the port and the gates free (``read_shift_constraints`` in
``flow/clock_report.tcl``). The pins are found as the cells that have a scan
input, so gates added later need no change. The shift hold repair after the
tree and the ECO read shift that way. Sign-off's shift mode still reads
``constraints/egf_shift.sdc`` unchanged. The reorder counts the scan inputs
that shift timing reaches and stops the stage (FLW-0766) when the count
differs from the number of scan flops. It stopped as intended on the tree
database with one clock gate held off, at 9,865 of 9,930.

Result
------

The layout was run from the placed database through the ECO, and then
``signoff run --only timing``, the scan shift simulation (``make own-scan``)
and the floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, rebuilt
     - scan-order
   * - hold buffers on scan inputs
     - 2,515
     - 66
   * - hold buffers on SRAM inputs
     - 1,239
     - 1,359
   * - hold buffers on data inputs
     - 1,828
     - 1,874
   * - hold buffers in all
     - 5,582
     - 3,299
   * - cells, physical cells aside
     - 66,072
     - 63,854
   * - hold buffers added by the tree stage, functional and shift
     - 3,839 and 191
     - 2,232 and 85
   * - flop to flop scan distance at placement (um)
     - 39,599
     - 23,069
   * - routed wire length (um)
     - 570,228
     - 564,714
   * - die above routing capacity at global route
     - 3.0%
     - 2.6%
   * - routing violations
     - 0
     - 0

Sign-off passed the eight timing checks on both layouts. The slacks by mode
and corner are these (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func
     - SS
     - +25.1
     - +6.6
     - +18.6
     - +20.2
   * - func
     - TT
     - +158.0
     - +156.2
     - +10.9
     - +13.2
   * - func
     - FF
     - +216.9
     - +218.5
     - +7.2
     - +7.3
   * - shift
     - SS
     - +784.3
     - +801.2
     - +18.6
     - +20.2
   * - shift
     - TT
     - +829.8
     - +842.3
     - +10.9
     - +13.2
   * - shift
     - FF
     - +855.9
     - +865.0
     - +7.2
     - +7.3

The scan trace found the eight chains with 1,292 or 1,293 flops on ``clk``
and 1,087 on ``clk_cfg``, and the shift simulation passed through all of
them. The floorplan check passed on the placed DEF, which the reorder does
not change, and its chain items passed on the routed DEF.

What failed or was not checked
------------------------------

- Setup at SS fell from +25.1 to +6.6 ps, on a ``clk`` path inside a grid
  update unit (``offset`` to ``wdata``). The flow read +18.3 ps after global
  routing against +15.4 before, and +3.8 ps after the ECO against +15.3.
  Where the margin went was not traced. The ECO left ``clk`` 3.8 ps before
  ``clk_cfg`` at SS without a matching step, and sign-off reads 3.5 ps.
- The hold buffers on SRAM and data inputs rose by 120 and 46. That was not
  traced.
- The floorplan check on the routed DEF fails its notch obstruction item, as
  it does on the release layout's routed DEF.
- The whole sign-off was not run. Its record check will fail until the
  figures are recorded again, because the cell area moves with the hold
  buffers. Equivalence, the clock insertion check, the views and the
  netlist simulations were not run on this layout.
