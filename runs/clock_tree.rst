Clock trees
===========

Both trees are built by the tree builder with the settings of
``flow/config.mk`` and the hooks ``flow/pre_cts.tcl`` and
``flow/post_cts.tcl``. The tree uses the larger LVT buffers (``BUFx16f`` at
the root, ``BUFx12f`` to ``BUFx4f`` below) with clock wires priced on M5, and
its skew is bounded to 30 ps. Figures are read by ``flow/clock_report.tcl``:
latency is the mean of early and late arrival at a register clock pin, as the
port budgets count it, and port registers are those on paths from the inputs
(resets and ``scan_en`` aside) or to the outputs.

SRAM clock pins
---------------

The six SRAM clock pins are taken off the clock net before the tree is built
and each is driven afterwards by a copy of the leaf buffer nearest to it. The
first version fed that copy from the leaf's own input, so that the SRAMs were
clocked with their registers. The read data path and the 50 ps hold at the
SRAM inputs both favour an earlier SRAM clock, so the copy now hangs one level
higher in the tree. Both runs are on the same placement.

.. list-table::
   :header-rows: 1

   * - copy fed from
     - SRAM clock against the mean (slow)
     - hold buffers behind the tree
     - setup WNS after repair (ps)
   * - the leaf's input
     - +12.7 to +20.0 ps
     - 6,741
     - +21.8
   * - one level above the leaf
     - -22.9 to -7.6 ps
     - 4,191
     - +18.6

Earlier SRAM clocks took 2,550 hold buffers off the macro inputs, for 3 ps of
setup slack elsewhere.

The copy was later replaced by a chain from a higher level of the tree, chosen
by each SRAM's own slack (see SRAM clocks by their slack).

Matched insertion
-----------------

Paths between ``clk`` and ``clk_cfg`` are timed at one ``clk`` period, with
the 15 ps port allowance on top. The ``clk`` tree has 7,784 sinks and seven or
eight levels, the ``clk_cfg`` tree 2,174 sinks, and as built ``clk`` ends
about 50 ps later. ``flow/post_cts.tcl`` puts ``BUFx6f`` buffers at the root of
the earlier tree until the mean arrivals at the slow corner differ by less
than half a buffer:

.. code-block:: text

   clock tree: clk ends 52.9 ps after clk_cfg
   clock tree: clk ends 40.6 ps after clk_cfg
   clock tree: clk ends 25.3 ps after clk_cfg
   clock tree: clk ends 10.1 ps after clk_cfg
   clock tree: clk ends -5.1 ps after clk_cfg

The trees are matched on placement estimates. On the extracted routed layout
the ``clk`` tree comes out 25 ps faster than estimated and ``clk_cfg`` 8 ps
faster, so on the signed-off layout ``clk`` ends 15.0 ps before ``clk_cfg``
at the slow corner and 3.5 ps before it at the fast corner. Paths between the
clocks met setup and hold with that difference. Matching on the routed
layout, by taking one of the four root buffers of ``clk_cfg`` out in the ECO
stage, was not done.

Figures
-------

On the signed-off layout (pass 8 and its ECO), after
the tree and repair on placement estimates, and routed and extracted, in ps:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - latency min / mean / max, placed
     - skew, placed
     - latency min / mean / max, routed
     - skew, routed
     - port registers from the mean, routed
   * - ``clk``, slow
     - 248.8 / 266.9 / 277.1
     - 28.3
     - 221.7 / 241.4 / 253.3
     - 31.6
     - -5.0 to +10.0
   * - ``clk``, fast
     - 150.6 / 163.4 / 173.7
     - 23.1
     - 133.2 / 146.7 / 158.2
     - 25.0
     - -3.1 to +9.2
   * - ``clk_cfg``, slow
     - 259.6 / 264.6 / 268.5
     - 8.9
     - 252.7 / 256.4 / 260.8
     - 8.1
     - -2.6 to +4.3
   * - ``clk_cfg``, fast
     - 150.4 / 154.1 / 158.0
     - 7.6
     - 146.9 / 150.2 / 155.0
     - 8.1
     - -1.7 to +4.7

The SRAM clock pins lie 15.7 to 19.7 ps ahead of the mean at the slow corner
and 7.8 to 13.6 ps at the fast corner. The tree has 572 buffers on ``clk``
and 220 on ``clk_cfg``, with four ``BUFx6f`` at the root of ``clk_cfg``. The
worst clock pin slew in the flow was 51.3 ps at the slow corner; sign-off
gives 23.2 ps of clock pin slew at the typical corner, against its limit of
60 ps, 20.9 ps of skew and 11.2 ps of port skew. Skew here is the spread of all register
latencies; the tree builder's own figure for ``clk`` was 10.2 ps, with 20 ps
kept for routing. Clock gates are reached up to 125 ps before the last
register, which the builder reports as skew within its bound.
