Sign-off of the routed layout
=============================

The whole sign-off command was run on the layout of pass 8 after its ECO
(flow variant ``eco``), in both modes at the three corners, and gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1375 s
           note: 55074 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 874 s
   PASS  electrical   13 of 13 items passed, 616 s
   PASS  slack        36 of 36 items passed, 617 s
   SIGNOFF PASS egf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures were written to ``runs/signoff.csv`` by that run. The project's
own checks passed on the same layout: the scan shift through all eight
chains (1,290 flops in each ``clk`` chain and 1,087 in each ``clk_cfg``
chain), the four-state reset check on 21 control outputs, the release
latency of 17 cycles on the RTL and the routed netlist, and the utilization
(53.1% at placement) and SLVT share.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +17.2
     - +16.2
   * - func, TT
     - +161.2
     - +11.0
   * - func, FF
     - +224.0
     - +6.3
   * - shift, SS
     - +791.2
     - +16.2
   * - shift, TT
     - +835.0
     - +11.0
   * - shift, FF
     - +859.6
     - +5.8

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 55,220
   * - placed cells (fill, decap and taps aside)
     - 67,376
   * - cell area
     - 9,508 um2
   * - router markers, DRC markers beyond the stock rules
     - 0, 0
   * - wire length
     - 567,810 um
   * - power at the typical corner (workload)
     - 78.5 mW, of which 59.4 mW macros (estimate)
   * - worst static drop
     - 14.4 mV (2.06%)
   * - clock latency, skew, port skew
     - 257 ps, 20.9 ps, 11.2 ps

Earlier whole runs failed on faults of the layout scripts, each fixed in the
following pass: the shift hold at the scan inputs and the ``scan_en`` slew
(passes 4 and 5, see the record of the first routed layout), the structure and
equivalence after the first port buffers (pass 5), the static drop and the V6
spacing (pass 6, see the record of the static drop), and the slew of one
``scan_en`` net (pass 8, see the record of the ECO). Timing rests on typical
SRAM views with a 10% derate, and power and drop on estimated SRAM power, so
those figures are estimates. The DRC deck ran on 104 of the die's 520
windows.

Rebuild by make signoff
-----------------------

``make signoff`` was run on the committed files (run make-signoff). It
rebuilt every layout stage, from the synthesized netlist through the ECO, in
the project's own work folder, and then ran the sign-off command and the own
checks:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS egf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan check passed
   reset check passed
   latency check passed
   layout share check passed
   own checks passed

Its setup slack (17.176 ps), hold slack (5.783 ps) and power (78.48 mW) equal
those of run route-eco, since the flow runs at a fixed thread count.
