Power and area recovery
=======================

Release 1.1 keeps the outline, constraints, clocks and latency of release 1.0
and recovers power and area. The detection path is clock gated in the RTL,
the scan chains are stitched again along the clock tree, each SRAM is clocked
early by its slack, and the ECO takes out the hold buffers that the extracted
wires do not need. Power figures are sign-off's power check at TT on the
workload, summed by ``make power-table`` (``runs/power.rst``). Cell counts are
``make layout-cell-kinds`` on the final database of each run.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added by the layout
     - hold buffers (scan, SRAM, data)
     - clock tree buffers
     - logic power (mW)
     - setup at SS, hold (ps)
   * - closure (release 1.0)
     - none
     - 10,846
     - 5,582 (2,517, 1,237, 1,828)
     - 617
     - 18.41
     - +25.1, +7.2
   * - trial-gated
     - gated RTL, release 1.0 flow
     - 12,123
     - 7,233 (3,783, 1,539, 1,911)
     - 710
     - 12.67
     - not run
   * - integrated
     - chains along the tree, SRAM clocks by slack, leaves of 25 um at most,
       ``scan_en`` repaired after the copies
     - 7,275
     - 2,107 (87, 3, 2,017)
     - 965
     - 12.44
     - +29.1, +7.9
   * - recovery-first
     - ECO: hold buffers that keep 10 ps without them out, root buffers
       sized and swapped in Vt
     - 6,785
     - 1,617 (89, 3, 1,525)
     - 965
     - 12.43
     - +29.1, +7.2
   * - free-copies
     - copies only of registers on the free-running clocks
     - not counted
     - not counted
     - not counted
     - not run
     - +19.9, +5.2
   * - recovery (release 1.1)
     - ECO: hold buffers out only where 15 ps remain, setup repaired on the
       extracted layout
     - 6,743
     - 1,816 (89, 5, 1,722)
     - 1,032
     - 12.52
     - +31.5, +8.4

Setup and hold are sign-off's, at SS in ``func`` and the worst of every
corner and mode. Synthesis of the gated RTL gives 54,880 cells (55,220 in
release 1.0), so the cells that a layout adds are its cells, physical cells
aside, less 54,880 (55,220 for closure). Run trial-gated is the gated netlist
through the flow of release 1.0, the first measured figures before the flow
was tuned. It added more cells than release 1.0: the 106 gates each start a
subtree of their own, and with the chains stitched before the tree, more
neighbours on a chain hang on different branches. Run recovery-first copied
registers behind the new gates, whose proof had no answer (see Register
copies), and run free-copies, without them, kept only +19.9 ps of setup and
+5.2 ps of hold, so run recovery keeps a wider margin where it takes hold
buffers out and repairs setup on the extracted layout.

Clock gating
------------

The gated RTL has 106 clock gates (65 before) and 7,480 of its 9,914
registers behind them (3,900 before). In run recovery the registers' power
fell from 9.65 to 5.37 mW and the clock tree's from 3.96 to 2.70 mW, while
the tree grew from 617 to 1,032 buffers, most of them the subtrees below the
new gates and the leaves that the 25 um bound splits. By unit, ingress fell
from 2.16 to 0.95 mW, the queues' logic from 1.21 to 0.38 mW, the merger from
0.70 to 0.37 mW, compensation from 3.09 to 0.59 mW and the sensor model from
0.15 to 0.05 mW (``runs/power.rst``). The enables are timed at the slow corner
(``make layout-enable-slack``); the worst enable slack of each unit in run
recovery:

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - at placement (ps)
     - after routing (ps)
   * - ingress
     - 11
     - 211.2
     - 120.7
   * - queues
     - 12
     - 257.5
     - 118.3
   * - merger
     - 6
     - 257.8
     - 152.4
   * - compensation
     - 11
     - 606.2
     - 341.1
   * - sensor model
     - 1
     - 520.2
     - 360.4
   * - grid (release 1.0 gates)
     - 15
     - 151.1
     - 57.0
   * - register file (release 1.0 gates)
     - 50
     - 958.9
     - 859.3

Placement figures are on placement estimates with ideal clocks, and routed
figures on the flow's extraction with the built tree. No enable is untimed.

Clock tree
----------

Two changes to the tree rest on traces of release 1.0. Its worst clock-pin
slew, 34.1 ps at TT at ``u_grid.u_stream.skid_data[253]``, came from a leaf
buffer of the stream-out at (109, 8) um that also drove two registers at
(64, 2) um, 45 um from the rest of its leaf. The tree's leaves now span 25 um
at most (``-sink_clustering_max_diameter 25``), and the worst clock-pin slew
at TT is 27.7 ps. The worst scan enable slew, 275 ps at SS at the copy
``u_grid.g_update[3].u_update.slot[2]$_SDFF_PP0__dup1``, came from a
``scan_en`` branch at (61, 75) um that was buffered at placement for the
original's old place and then also took the moved original at (132, 43) um
and its copy at (145, 33) um. The ``scan_en`` branches are now repaired with
the constant lifted right after the copies.

A tighter skew bound was judged after the tree stage, on the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - clock tree buffers
     - hold buffers after the tree
     - mean ``clk`` insertion at SS (ps)
   * - ``-max_skew 30``, leaves of 25 um at most (kept)
     - 966
     - 1,370
     - 279.4
   * - ``-max_skew 15``, leaves of 25 um at most
     - 1,359
     - 1,453
     - 290.4
   * - ``-max_skew 15``, leaves unbounded
     - 1,052
     - 1,886
     - 311.8

The tighter bound cost buffers and insertion and saved no hold buffer, so
the bound of 30 ps stayed. The leaf bound saved about 500 hold buffers at
that stage.

Hold buffers by cause
---------------------

``make layout-hold-causes`` puts each hold buffer whose chain reaches only
register data inputs down to the worst of those inputs at the fast corner,
and splits that input's worst hold path into the skew between its clock pins
and the slack that the path would keep without its hold buffers.

.. list-table::
   :header-rows: 1

   * - cause
     - closure
     - integrated
     - recovery
   * - not needed on the extracted wires (keeps 5 ps without them)
     - 65
     - 600
     - 340
   * - needed for the 5 ps margin only
     - 8
     - 26
     - 72
   * - skew between the clock pins
     - 6
     - 0
     - 0
   * - from ``clk_cfg`` into ``clk``, within the 30 ps allowance between
       the clocks
     - 1,065
     - 807
     - 662
   * - from an input port
     - 374
     - 461
     - 552

No hold buffer on a data input owes itself to skew inside a clock. The 600
buffers of run integrated that the extracted wires do not need were put in
after the tree: the setup repair there sized paths up, the hold repair that
follows it found 406 inputs short by up to 33 ps (1,276 buffers), and the
sizing for area before routing slowed the same paths again. For example
``u_ingress.s1_shifted[29]`` keeps 27 ps of hold without its buffer on the
routed layout. The ECO now reads each such buffer on the extracted wires in
both modes and takes it out when the worst data input that it reaches keeps
three times the flow's hold margin (15 ps) without it and every other hold
buffer on its path. Run recovery-first took out 492 buffers at 10 ps, and
sign-off then read a path from ``clk_cfg`` into ``clk`` 5 ps shorter than the
flow did (+5.2 ps in run free-copies), so run recovery takes out 339 at
15 ps. The 340 left in the first row keep 5 but not 15 ps without their
buffers, or need them in shift. Most of the rest serve the paths from
``clk_cfg`` into ``clk``, where the constraints give ``clk_cfg`` 15 ps of
early and late source latency for the SoC's port-to-port skew, and the paths
from the input ports.

The hold buffers on the SRAM inputs had fallen from 1,893 in run route-strips
to 1,239 in run closure. Both layouts were rebuilt and read with
``make layout-sram-lead`` at FF: each SRAM clock led the mean of the
registers that launch into its inputs by 5.3 to 13.2 ps in route-strips and
by 11.2 to 18.0 ps in closure, whose ``clk`` tree ended about 5 ps later at
those registers. With the SRAM clocks now taken from the tree by their slack,
the leads are 41.0 to 67.6 ps in run recovery and the SRAM inputs need 5 hold
buffers.

Insertion match
---------------

The ECO's fine step now sizes and swaps the Vt of any buffer of the root
chains, one change a round; before, it sized the first buffer alone and left
``clk`` 5.0 ps before ``clk_cfg`` in run integrated. In run recovery the
routed layout read ``clk`` 22.1 ps before ``clk_cfg``, the coarse step took a
delay buffer off ``clk_cfg`` (7.1 ps before), and three rounds of the fine
step swapped two ``BUFx6f`` to SLVT and sized a third to an SLVT ``BUFx4f``,
after which the flow read 0.2 ps before, the own clock check 0.1 ps before
and sign-off's sinks 4.1 ps after ``clk_cfg`` at SS.

Setup on the extracted layout
-----------------------------

Without copies of gated registers, run free-copies kept +19.9 ps of setup at
SS, on the path from ``u_grid.g_update[3].u_update.offset[0]``, behind the
row gate of bank update unit 3, into that unit's write data. The flow's
extraction read it at +6.4 ps. The ECO now repairs setup on the extracted
layout after its last route, with a margin of 15 ps, and routes again every
net on a cell that the repair changed. In run recovery the repair swapped one
cell on that path to SLVT and routed 5 nets again, and the flow then read
+19.0 ps.

Register copies
---------------

In run integrated the copy stage copied 21 registers, several behind the new
clock gates (``u_comp.cm_inc``, ``u_comp.phi_1``, ``u_ingress.s1_since_ref``).
The proof of the copies after one tick of each clock ended without an answer
(run copies-gated): from an arbitrary power-up a closed gate keeps a copy
apart from its original. Two proofs from the reset were tried on the same
netlists. Run copies-cut cut both netlists at the outputs of the ``clk`` reset
register and the ``clk_cfg`` synchronizer (``scripts/cut_synchronizers.py``),
held the cut and the reset ports at reset for two ticks of each clock, and
compared with the candidate's power-up replacing the golden's, then from both
resets with coupled power-up, then with unset registers chosen after the
reset. All three ended without an answer after 440 to 520 s of search, and
the checker found no partner for the copies. Its reset analysis sets only the
registers one step from the held inputs (889 to 940 of 9,914 here), so a
reset held beyond the synchronizers, which opens every gate, is not a state
it can start from. The copy stage now copies only registers on the
free-running clocks, and the proof after one tick of each clock stands as in
release 1.0.

Cells that the layout adds
--------------------------

``make layout-cell-kinds`` on the final database of run recovery, against
54,880 synthesized cells and the six SRAMs:

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0
     - release 1.1
     - reason
   * - synthesized cells still in place
     - 54,063
     - 53,792
     - the rest were rebuilt or removed by timing repair, or were the buffer
       trees that the copies replaced
   * - register copies and the buffers of their loads
     - 60
     - 24
     - 2 registers copied 4 times, only on the free-running clocks
   * - clock tree buffers and root delay buffers
     - 617
     - 1,032
     - the subtrees below the 106 clock gates, the leaves that the 25 um
       bound splits, the SRAM clock taps and the root chain that matches the
       insertion delays
   * - ``scan_en`` buffer tree
     - 661
     - 668
     - 9,918 scan enables and the clock gates' test enables
   * - scan output gates
     - 8
     - 8
     - hold each ``scan_out`` low outside shift
   * - port buffers
     - 455
     - 455
     - a buffer at every port that switches
   * - hold buffers on scan inputs
     - 2,517
     - 89
     - neighbours on a chain now share a leaf or hang on leaves of nearly
       the same insertion
   * - hold buffers on SRAM inputs
     - 1,237
     - 5
     - each SRAM is clocked 41 to 68 ps ahead of the registers that write it
       at FF
   * - hold buffers on data inputs
     - 1,828
     - 1,722
     - paths from ``clk_cfg`` into ``clk`` within the 30 ps allowance, paths
       from the input ports, and paths within 15 ps of the margin
   * - timing and slew repair buffers
     - 3,324
     - 2,757
     - long wires and large fan-outs at placement, and setup repair after
       the tree, after global routing and on the extracted layout
   * - logic rebuilt by timing repair
     - 1,153
     - 928
     - gates that setup repair restructured
   * - tie cells
     - 143
     - 149
     - the netlist's tie cells, split so that each stands near its loads
   * - total, fill, decap and taps aside
     - 66,066
     - 61,623
     - plus the six SRAMs

Release 1.0's hold buffers are split here by the chain rule of release 1.1
(an SRAM pin first, then a scan input), which moves two of them from SRAM
inputs to scan inputs against its own record.

What was not checked
--------------------

- The enables' slack after routing is the flow's extraction, not sign-off's.
- Hold causes are read on the flow's extraction at the fast corner, which has
  read hold up to 6 ps kinder than sign-off's at scan inputs, so the ECO keeps
  twice the flow's hold margin.
