Sign-off of the closure layout
==============================

Run closure took the synthesized netlist of 55,220 cells through the committed
flow at the frozen outline: placement, the register copies, the clock trees,
global and detailed routing and the ECO. Three changes since run make-signoff
went into it:

- the register copies of ``flow/duplicate.tcl`` as a stage of the flow, in the
  clock tree stage before the tree (see Register duplication);
- the strips between the south edge and the banks blocked on M2 to M4 (see
  Global routing without overflow);
- the two trees' insertion delays matched on the extracted routed layout in
  the ECO stage, where the scan inputs also keep a 10 ps hold margin.

The whole sign-off was run on its ECO layout with ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 473 s
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed, 1141 s
   PASS  equiv        6 of 6 items passed, 1305 s
   PASS  rtl          7 of 7 items passed, 1671 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks (``make own-checks``) and the read-back of the hand-off views
(``make views-check``) passed on the same layout. Before sign-off, ``make
copies-equivalence`` proved the netlist with the copies equal to the placed
netlist, and ``make copies-check`` passed the floorplan check and the chain
trace on it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack (ps)
     - hold slack (ps)
   * - func, SS
     - +25.1
     - +18.6
   * - func, TT
     - +158.0
     - +10.9
   * - func, FF
     - +216.9
     - +7.2
   * - shift, SS
     - +784.3
     - +18.6
   * - shift, TT
     - +829.8
     - +10.9
   * - shift, FF
     - +855.9
     - +7.2

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff
     - closure
   * - global routing overflow after repair
     - 5 tracks
     - none
   * - ``clk`` against ``clk_cfg``, mean insertion at SS (own check)
     - -14.9 ps
     - +0.8 ps
   * - register copies in the flow
     - none
     - 16 copies of 10 registers, proven
   * - cells, fill, decap and taps aside
     - 67,376
     - 66,066
   * - cell area
     - 9,508 um2
     - 9,399 um2
   * - wire length
     - 567,810 um
     - 570,229 um
   * - static drop, VDD and VSS
     - 2.06% worst
     - 1.37% and 1.98%
   * - clock-pin slew at TT
     - 23.2 ps
     - 34.1 ps
   * - port skew, worst
     - 11.2 ps
     - 9.4 ps
   * - power at TT on the workload (estimate)
     - 78.5 mW
     - 77.9 mW
   * - release latency, RTL and routed netlist
     - 17 and 17
     - 17 and 17
   * - SLVT share
     - 0.7%
     - 0.8%
   * - utilization over the L-shaped core
     - 53.1%
     - 53.1%

The clock-pin slew rose from 23.2 to 34.1 ps at TT (limit 60 ps), at a
register of the stream-out's skid buffer. The worst data slew is at the scan
enable pin of ``u_grid.g_update[3].u_update.slot[2]$_SDFF_PP0__dup1``, 275 ps
at SS against the limit of 320 ps. Neither cause was traced.

Clock trees
-----------

After the routed layout was extracted in the ECO stage, ``clk`` ended 9.4 ps
before ``clk_cfg`` at SS. The ECO took the first of the three root delay
buffers of ``clk_cfg`` off (``clk`` then ended 5.5 ps after it) and sized the
next one up to ``BUFx10``, which left +0.7 ps in the flow's extraction. The
own check ``own-clock`` reads the routed netlist with the hand-off SPEF, one
corner a session:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion mean / min / max (ps)
     - skew (ps)
     - worst clock-pin slew (ps)
   * - ``clk``, SS
     - 240.7 / 219.2 / 253.5
     - 34.3
     - 44.2
   * - ``clk_cfg``, SS
     - 239.9 / 235.2 / 243.5
     - 8.3
     - 32.7
   * - ``clk``, TT
     - 180.6 / 164.2 / 190.2
     - 26.0
     - 32.6
   * - ``clk_cfg``, TT
     - 176.7 / 172.5 / 181.3
     - 8.8
     - 23.0
   * - ``clk``, FF
     - 146.8 / 133.0 / 155.6
     - 22.6
     - 30.5
   * - ``clk_cfg``, FF
     - 140.8 / 136.6 / 146.2
     - 9.6
     - 20.0

The means differ by +0.8 ps at SS, +3.9 ps at TT and +6.0 ps at FF, with
``clk`` later. The trees are matched at SS, where the bound of 5 ps applies,
and the match does not carry over to the faster corners exactly. Sign-off's own clock
arrival at its sinks gives 244.0 and 241.7 ps at SS (+2.3 ps). The insertion
includes the ``BUFx2`` driving cell that the constraints put on each clock
port.

Cells that the layout adds
--------------------------

``make layout-cell-kinds`` sorts the cells of the final database by the step
that added them. Synthesis gave 55,220 cells and the six SRAMs.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - reason
   * - synthesized cells still in place
     - 54,063
     - the rest were rebuilt or removed by timing repair, or were the buffer
       trees that the copies replaced
   * - register copies and the buffers of their loads
     - 60
     - 16 copies of 10 registers whose loads are many or far apart, each load
       cluster with its own buffers and inverters
   * - clock tree buffers and root delay buffers
     - 617
     - trees of 7,762 sinks on ``clk`` and 2,174 on ``clk_cfg``, the six SRAM
       clock buffers, and the root chain that matches the insertion delays
   * - ``scan_en`` buffer tree
     - 661
     - 9,930 scan enables and the clock gates' test enables, within the slew
       limit at 100 MHz shift
   * - scan output gates
     - 8
     - hold each ``scan_out`` low outside shift, as the RTL ties it
   * - port buffers
     - 455
     - a buffer at every port that switches, so that the port timing does not
       depend on the logic behind it
   * - hold buffers on SRAM inputs
     - 1,239
     - the SRAMs need 50 ps of hold on their inputs, at every corner
   * - hold buffers elsewhere
     - 4,343
     - about 2,500 in front of scan inputs, about 1,500 in front of data
       inputs, the rest in front of logic inputs
   * - timing and slew repair buffers
     - 3,324
     - long wires and large fan-outs at placement, and setup repair after
       the tree and after global routing
   * - logic rebuilt by timing repair
     - 1,153
     - gates that setup repair restructured
   * - tie cells
     - 143
     - the netlist's two tie cells, split by the floorplan step so that each
       stands near its loads
   * - total, fill, decap and taps aside
     - 66,066
     - plus the six SRAMs

The hold buffers on the SRAM inputs fell from 1,893 in run route-strips to
1,239 here, with the same tree and hold margin. That was not traced further.

What was not checked
--------------------

- The DRC deck ran on 104 of the die's 520 windows, which the sign-off command
  samples. Its 55,956 markers lie in 14 rules that stock blocks break too.
- 1,224 of 31,464 compare points of the ``rtl`` check, all in
  ``u_comp.u_col_index.u_reciprocal``, rest on 20,000 random cycles rather
  than a proof.
- Timing, power and IR drop that touch the SRAMs rest on their typical-only
  views and the estimated SRAM power, so they are estimates.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was then run on a clean checkout of commit ``ce2ec9f``, in a
folder of its own with an empty build folder and an empty home (run
closure-clean). It synthesized the RTL, rebuilt every layout stage with the
copies and the ECO, wrote the views, proved the copies and ran the sign-off
command and the own checks, in 38 minutes:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS egf: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   own checks passed
   views check passed

Its figures equal those of run closure to the last digit, and the rebuilt
views equal the committed ones. The lock check was not applicable there,
because that folder has no locked limits beside it; it passed in run closure.
