Floorplan check on the placed block
===================================

``make layout-check`` (``flow/check_floorplan.py``) holds a placed DEF and the
flow's settings to the floorplan and scan targets: outline and notch,
utilization over the L-shaped core, SLVT share, macro places and
orientations, keep-outs, pin edges and layers, scan chains and routing layers.
On the detailed placement of the frozen outline every item passes:

.. code-block:: text

         core 44342.8 um2, cells and taps 8860.2, macros 13981.0, hold buffers for 1340 macro inputs 488.4, clock tree and repair 203.8
   ok    utilization over the L-shaped core 53.1 % (target 53.0 %)
   ok    SLVT share 1.7 % of 58775 cells
   ok    cells inside macro keep-outs or the notch: 0
   ok    520 signal pins on their edges and layers
   ok    chains hold 9952 of 9952 scan flops
   ok    clk chains balanced: [1296, 1296, 1297, 1296, 1296, 1297]
   ok    clk_cfg chains balanced: [1087, 1087]
   floorplan check passed

Global placement
----------------

CI runs the check on the DEF of global placement. That placement ends at an
overflow of 0.099, and it left 435 cells over the macros and their halos, 151
of them on bank 2 itself:

.. code-block:: text

   FAIL  cells inside macro keep-outs or the notch: 435
   floorplan check failed: 1 of its items

The DEF that global placement writes for the check is now legalized first
(``flow/write_placed_def.tcl``, a detailed placement of a copy that moved no
cell further than 21.5 um). The database that the flow goes on with, and the
netlist that equivalence reads, are not changed by it. The check then passes on
that DEF as well.

Failing inputs
--------------

Each bad input below is the placed DEF with one line changed, or a target that
the placement misses. The check failed on each, with exit code 1 from the
script.

.. list-table::
   :header-rows: 1

   * - input
     - report
   * - planned outline (45,909 um2 of core)
     - ``FAIL utilization over the L-shaped core 51.2 % (target 53.0 %)``
   * - bank 1 mirrored (``N`` to ``FN``)
     - ``FAIL bank 1 orientation FN``
   * - ``det_tdata[5]`` moved to the west edge
     - ``FAIL 1 pins off its edge, such as det_tdata[5]``
   * - global placement before legalization
     - ``FAIL cells inside macro keep-outs or the notch: 435``
   * - a DEF that does not exist
     - ``FAIL the check could not run: CheckError("cannot read DEF ...")``

The check does not judge routing, the power grid or the clock tree. The
early sign-off run on the same DEF passed its lock, placement (taps),
constrained, exceptions and sdc checks.
