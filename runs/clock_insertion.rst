Clock insertion on the routed layout
====================================

``make own-clock`` measures both clock trees on the routed layout, in one
OpenSTA session per corner (``scripts/clock_insertion.tcl``). Each session
reads the routed netlist, the platform's cell libraries of its corner (the
LVT, SLVT and RVT lists of WC, TC or BC) with the typical SRAM views, that
corner's SPEF and the functional constraints. For each clock it reports the
insertion delay at every register clock pin and SRAM clock pin, their skew
(max less min) and the worst slew at those pins. Insertion is the mean of
early and late arrival after the clock edge, which takes out the 5% derates
and the source latency of 15 ps each way on ``clk_cfg``. The check fails when
the mean insertions of the two clocks differ by more than 5 ps at SS
(``CLOCK_LIMIT_PS``), and when a number can't be read: a missing or
unreadable file, a clock net without parasitics, a sink reached by no clock
or by two, or a line of the annotation report that it can't parse.

It runs in ``make signoff`` among the own checks, after ``make views``, on
the final netlist of the ECO variant and the SPEF views of that layout.

Result
------

The layout of run route-eco (its ECO netlist ``6_final.v``, as rebuilt by
run make-signoff) with its hand-off SPEF, which is one extraction for the
three corners. The sinks are 7,746 clock pins on ``clk`` (7,740 registers and
the six SRAMs) and 2,174 registers on ``clk_cfg``.

.. code-block:: text

   clock insertion: clk SS sinks 7746 mean 241.5 min 221.7 max 253.5 skew 31.7 slew 44.6 root 6.2
   clock insertion: clk_cfg SS sinks 2174 mean 256.4 min 252.7 max 260.8 skew 8.1 slew 31.8 root 5.1
   clock insertion: clk against clk_cfg at SS -14.9 ps, limit 5.0 ps

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion mean / min / max (ps)
     - skew (ps)
     - worst clock pin slew (ps)
   * - ``clk``
     - SS
     - 241.5 / 221.7 / 253.5
     - 31.7
     - 44.6
   * - ``clk``
     - TT
     - 180.9 / 165.4 / 192.4
     - 26.9
     - 30.2
   * - ``clk``
     - FF
     - 146.7 / 133.1 / 158.1
     - 25.0
     - 22.8
   * - ``clk_cfg``
     - SS
     - 256.4 / 252.7 / 260.8
     - 8.1
     - 31.8
   * - ``clk_cfg``
     - TT
     - 188.5 / 185.5 / 193.4
     - 7.8
     - 22.7
   * - ``clk_cfg``
     - FF
     - 150.2 / 146.9 / 155.0
     - 8.1
     - 20.0

``clk`` ends 14.9 ps before ``clk_cfg`` at SS, 7.6 ps at TT and 3.5 ps at FF,
so the check fails. The trees are matched on placement estimates by the
buffers at the root of ``clk_cfg`` (``flow/post_cts.tcl``), and routing makes
the ``clk`` tree faster than estimated, as the record of the clock trees
describes. The check stays failing until the trees are matched on the routed
layout.

The insertion includes the ``BUFx2`` driving cell that the constraints put on
every input. The root column of the log gives the arrival at the first buffer
of each tree, which holds that driver and the port's wire: 6.2 and 5.1 ps at
SS, 4.7 and 3.8 ps at TT, 3.7 and 3.0 ps at FF for ``clk`` and ``clk_cfg``.
The SRAM clock pins hang one level above the leaves and set the minimum of
``clk``.

Sign-off's own extraction of the same layout (``make own-clock`` with
``CLOCK_SPEF_SS``, ``_TT`` and ``_FF`` pointed at it) gives 1.5 ps less
mismatch at SS:

.. list-table::
   :header-rows: 1

   * - SPEF at SS
     - ``clk`` mean (ps)
     - ``clk_cfg`` mean (ps)
     - ``clk`` against ``clk_cfg`` (ps)
   * - hand-off view
     - 241.5
     - 256.4
     - -14.9
   * - sign-off's extraction
     - 243.5
     - 256.9
     - -13.4

Bad inputs
----------

The check was run on damaged copies of its inputs, made under ``build/`` and
given through its make variables. With the limit at 15 ps the layout passes
(``clock check passed``), so each failure below at that limit comes from the
damage alone.

.. list-table::
   :header-rows: 1

   * - input
     - limit (ps)
     - result
   * - the layout as it is
     - 15
     - passed, -14.9 ps at SS
   * - the layout as it is
     - 5
     - failed, -14.9 ps at SS
   * - SS SPEF cut off at 45 MB (``CLOCK_SPEF_SS``)
     - 15
     - failed, ``reading the SPEF failed: Error: 1670 ... syntax error``
   * - netlist without the buffer ``clkbuf_1_0__f_clk``, its loads moved to
       the net above (``CLOCK_NETLIST``)
     - 15
     - failed, ``clock net at clkbuf_0_clk/Y has parasitics that miss some of
       its loads``
   * - constraints that set 10 ps of source latency on ``clk_cfg``
       (``CLOCK_SDC``)
     - 15
     - failed, -24.9 ps at SS

Not checked
-----------

- The clock gates' own pins, which are not sinks, and the slew at the
  buffers and gates of the trees.
- The shift mode, whose clocks run through the same trees.
- The SPEF views at TT and FF are the SS extraction, so those corners differ
  in the cells alone.

Run closure
-----------

On the layout of run closure, after the ECO stage's match on the extracted
routed layout (see Sign-off of the closure layout), the check passed:

.. code-block:: text

   clock insertion: clk SS sinks 7762 mean 240.7 min 219.2 max 253.5 skew 34.3 slew 44.2 root 6.3
   clock insertion: clk_cfg SS sinks 2174 mean 239.9 min 235.2 max 243.5 skew 8.3 slew 32.7 root 3.5
   clock insertion: clk against clk_cfg at SS +0.8 ps, limit 5.0 ps
   clock check passed

The sinks on ``clk`` are 7,756 registers, the 16 register copies among them,
and the six SRAMs.
