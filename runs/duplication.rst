Register duplication
====================

Registers whose loads are many or far apart are copied on the placed database by ``flow/duplicate.tcl``.
The script runs in the session of the clock tree stage, on ``3_place.odb`` and ``3_place.sdc``, before the
tree is built. It writes the netlist before the copies (``4_0_before_copies.v``), makes the copies, puts
them on the scan chains, legalizes, and writes the netlist, database and DEF after them (``4_0_copies.v``,
``.odb`` and ``.def``) with its report (``4_0_copies.rpt``).

The stage is sourced first by ``flow/pre_cts.tcl``, and ``make signoff`` proves the copies and checks
their chains (``make copies-equivalence copies-check``). The tables below come from run closure, the
flow of the committed files from the synthesized netlist to the ECO, at the slow corner with estimated
placement parasitics and ideal clocks at placement, and from sign-off's extraction after routing. The
rules were first worked out in run copies-place, on a copy of an earlier placement in a work folder of
its own, loaded by a small script as the clock tree stage loads it.

Copies made in the RTL
----------------------

The ``dt`` time to the epoch end and the ``xr`` and ``yr`` results each feed multipliers far apart, so
the RTL keeps one copy of each for every multiplier that it feeds (``u_comp.dt_dy_1`` and
``u_comp.dt_psi_1`` beside ``u_comp.dt_1``, and ``result[1]`` beside ``result[0]`` in ``u_comp.u_xr`` and
``u_comp.u_yr``). These are proven with the rest of the design by the equivalence of the synthesized and
the placed netlists with the RTL.

Selection
---------

A register is copied when its output is within 5% of the period (46.9 ps) of failing and it has at least
16 loads behind its buffers and inverters, or loads that span 30 um or more. The worst path through it
must also take more than a tenth of the period (93.7 ps) from its output to its first logic cell, so that
the fan-out and not the logic is what a copy can shorten. Its data input must keep the 5% margin,
because each copy adds a load to the net that drives it.

The loads are split into clusters by k-means, one per 32 loads with two to four clusters, and clusters of
fewer than four loads are merged into the others. Where that leaves a single cluster of 32 loads or more,
the loads are cut into two halves of equal count across their longer side. A copy is placed at the
centroid of each cluster but the one nearest the original, and an original that lies more than 10 um from
that centroid is moved there. The copies take the strongest drive of the original's kind, and the
original is resized to match, because it now drives its own cluster without the old tree. In each cluster
the four loads with the least slack are driven directly, and the rest by a buffer or an inverter for
every 12 loads. A copy is named after its original with the suffix ``_dup1``, ``_dup2`` and so on.

Every input of a copy but its scan input is on the same net as the same input of the original. The scan
inputs and the scan output gates that hung on the old tree are driven by the original itself, whatever
their polarity, because the chain trace counts the inversions of each chain.

Copies
------

.. code-block:: text

   register copies, slow corner, estimated placement parasitics, ideal clocks
   10 registers copied 16 times, slack limit 46.9 ps, fan-out delay limit 93.7 ps

The copies and the buffers of their loads are 60 cells of the final layout, in place of the buffer
trees that they replaced. The traced nets are those behind buffers. Every
copy has the data, clock and scan enable nets of its original, and none of these registers is behind a
clock gate, so no gate enable applies. The slack is the worst through the original and its copies.

.. list-table::
   :header-rows: 1

   * - original
     - copies
     - data
     - clock
     - scan enable
     - loads
     - loads after
     - before (ps)
     - after (ps)
   * - ``u_comp.cm_inc[2]$_DFF_P_``
     - ``_dup1`` to ``_dup3``
     - ``_053399_``
     - ``clk``
     - ``net706``
     - 113
     - 25/38/32/18
     - 38.3
     - 117.6
   * - ``u_comp.cm_inc[6]$_DFF_P_``
     - ``_dup1`` to ``_dup3``
     - ``_053705_``
     - ``clk``
     - ``net706``
     - 112
     - 27/41/30/14
     - 42.0
     - 142.6
   * - ``u_comp.cm_inc[7]$_DFF_P_``
     - ``_dup1`` to ``_dup3``
     - ``_053706_``
     - ``clk``
     - ``net708``
     - 115
     - 31/20/35/29
     - 44.1
     - 133.7
   * - ``u_comp.u_phi.fraction_held[0]$_DFF_P_``
     - ``_dup1``
     - ``_020481_``
     - ``clk``
     - ``net1217``
     - 34
     - 20/14
     - 20.4
     - 35.6
   * - ``u_comp.u_phi.u_sine_interpolation.result[6]$_DFF_P_``
     - ``_dup1``
     - ``_019563_``
     - ``clk``
     - ``net1306``
     - 33
     - 20/13
     - 27.5
     - 93.6
   * - ``u_comp.u_xr.result[30]$_DFF_P_``
     - ``_dup1``
     - ``_034285_``
     - ``clk``
     - ``net1336``
     - 31
     - 15/16
     - 37.6
     - 100.6
   * - ``u_comp.u_yr.result[6]$_DFF_P_``
     - ``_dup1``
     - ``_042471_``
     - ``clk``
     - ``net1338``
     - 30
     - 15/15
     - 20.7
     - 124.2
   * - ``u_grid.g_update[3].u_update.slot[2]$_SDFF_PP0_``
     - ``_dup1``
     - ``_013041_``
     - ``clk``
     - ``net648``
     - 48
     - 3/45
     - -44.8
     - 9.4
   * - ``u_ingress.s1_since_ref[3]$_DFFE_PP_``
     - ``_dup1``
     - ``_054133_``
     - ``clk``
     - ``net1070``
     - 59
     - 31/28
     - 40.7
     - 101.1
   * - ``u_ingress.s4_time[25]$_DFFE_PP_``
     - ``_dup1``
     - ``_058884_``
     - ``clk``
     - ``net1262``
     - 10
     - 4/6
     - 41.6
     - 181.5

Every copied register gained slack. The ``slot[2]`` register of bank 3 drives the word select of the
bank update unit, and its loads lie in one group, so it was split by the halves rule. Its group of three
loads lies apart from the other 45, which is why the split is uneven.

Scan chains
-----------

Full scan puts every flop on a chain, so each copy, and each original that moved, is put on a chain of
its own clock domain. It goes behind the flop whose own place and its successor's are nearest to it, on a
chain that may still grow to its share of the domain, nearest pairs first. The flop before it must keep
the 5% margin at its output, because the copy's scan input hangs on that net. The last flop of a chain is
never taken, which leaves the gated scan outputs and the rule on synchronizer stages as the stitch made
them. A moved original leaves its old place first.

A first run had no margin rule. It put ``u_comp.cm_inc[2]$_DFF_P__dup3`` behind ``u_comp.dt_1[19]``, 22 um
away, and ``u_comp.u_yr.result[6]$_DFF_P_`` behind a register of cycle 7, so the scan inputs hung on the
outputs of registers with little slack. In run copies-place, stage 2 went from 5.2 to -2.5 ps and stage
7 from 1.7 to -1.4 ps. The margin rule removed both losses. In run closure the mean distance from a copy
to the two flops beside it is 0.6 to 51.5 um, and 16 of the 20 placements are within 11 um.

.. list-table::
   :header-rows: 1

   * - chains
     - ``clk`` (0 to 5)
     - ``clk_cfg`` (6, 7)
   * - before
     - 1290 each
     - 1087 each
   * - after
     - 1292, 1293, 1293, 1293, 1292, 1293
     - 1087 each

The floorplan check on ``4_0_copies.def`` and the scan chain trace on ``4_0_copies.v`` pass as they are
(``make copies-check``): 9,930 of 9,930 scan flops are on chains, each chain stays in one clock domain, and
the chains of each domain differ by one flop at most.

Stages after the merger
-----------------------

Endpoints are grouped by the cycle in which the release first reaches them, counted in register stages
from the release register, and by unit. The input pins of the grid banks are grouped the same way, pin by
pin. The worst setup slack of each group at the slow corner is given before and after the copies at
placement. The column after routing is filled from the routed layout of the sign-off run by
``make layout-stage-slack``, which groups the endpoints in the same way and times them with the extracted
parasitics and propagated clocks of the flow (not with the sign-off timer). A stage is set
by fan-out where its worst path after the copies takes 93.7 ps or more from its start register's output
to its first logic cell, the limit of the selection, and by logic otherwise.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - endpoints
     - before (ps)
     - after (ps)
     - after routing (ps)
     - set by, placed
     - set by, routed
   * - 1
     - compensation
     - 137
     - 28.2
     - 28.2
     - 39.0
     - logic
     - logic
   * - 2
     - compensation
     - 351
     - 4.0
     - 4.0
     - 30.2
     - logic
     - logic
   * - 3
     - compensation
     - 179
     - -14.7
     - -14.7
     - 42.1
     - logic
     - logic
   * - 4
     - compensation
     - 156
     - 15.1
     - 15.1
     - 49.4
     - logic
     - logic
   * - 5
     - compensation
     - 178
     - -12.9
     - -12.9
     - 32.3
     - logic
     - logic
   * - 6
     - compensation
     - 122
     - 24.4
     - 24.4
     - 57.5
     - logic
     - logic
   * - 7
     - compensation
     - 216
     - 1.7
     - 1.7
     - 35.9
     - logic
     - logic
   * - 8
     - compensation
     - 88
     - 2.7
     - 2.7
     - 67.6
     - logic
     - logic
   * - 9
     - compensation
     - 32
     - 7.4
     - 7.4
     - 48.9
     - logic
     - logic
   * - 10
     - compensation
     - 66
     - 57.2
     - 57.2
     - 68.9
     - logic
     - logic
   * - 11
     - compensation
     - 39
     - 170.6
     - 170.6
     - 174.1
     - logic
     - logic
   * - 12
     - sensor model
     - 92
     - 9.6
     - 8.6
     - 21.9
     - logic
     - logic
   * - 13
     - row scheduler
     - 102
     - 474.1
     - 474.1
     - 538.9
     - fan-out
     - logic
   * - 13
     - lanes
     - 64
     - 12.2
     - 12.2
     - 50.1
     - logic
     - logic
   * - 13
     - bank update units
     - 136
     - 134.1
     - 134.1
     - 169.2
     - logic
     - logic
   * - 14
     - row scheduler
     - 2
     - 531.0
     - 531.0
     - 616.8
     - fan-out
     - fan-out
   * - 14
     - bank update units
     - 1284
     - -44.8
     - -42.2
     - 24.9
     - logic
     - logic
   * - 14
     - grid banks
     - 40
     - 392.0
     - 392.0
     - 365.4
     - logic
     - fan-out
   * - 15
     - row scheduler
     - 2
     - 525.9
     - 525.9
     - 609.6
     - fan-out
     - fan-out
   * - 15
     - bank update units
     - 5
     - 417.0
     - 417.0
     - 344.8
     - fan-out
     - fan-out
   * - 15
     - grid banks
     - 1024
     - 643.4
     - 643.4
     - 594.0
     - fan-out
     - fan-out
   * - 16
     - row scheduler
     - 2
     - 501.4
     - 501.4
     - 459.4
     - fan-out
     - fan-out

The failing stages of the compensation pipeline are set by logic, the second stage of the ``dx`` product
in cycle 3 and the partial products of the ``yr`` product behind ``range_4`` in cycle 5. The copies do not
touch them. In cycle 14 the worst path was set by fan-out, from the ``slot[2]`` register of bank 3 to the write
data of that bank (-44.8 ps). Its copy moved that path to 9.4 ps, and the worst path of the stage is now
set by logic, the select and saturating add from ``offset[0]`` of bank 2 into its write data (-42.2 ps).
The stages set by fan-out all meet by more than 300 ps, and most of their worst paths start at the reset
register. Cycle 12 lost 1.0 ps to legalization around the copies, as it lost 2.3 ps in run copies-place,
where its worst path stayed the same and two of its nets gained 0.3 and 0.2 fF.

After the clock tree, the repairs and routing, every stage meets. The column after routing is read by
``make layout-stage-slack STAGE_SPEF=build/signoff/egf/parasitics/SS.spef`` on the ECO layout with
sign-off's SS extraction, propagated clocks and the flow's timer (not the sign-off command's report,
which gives the worst path of the whole design only). Its lowest stages are cycle 12 at 21.9 ps and
cycle 14 at 24.9 ps, and all are set by logic but the reset register's fan-out, which meets by more than
300 ps.

The table ends at cycle 16. The bank update units hold one set of address, enable and write data
registers for both slots of a row, so the first reach places the bank address pins in cycle 14 and the
write data pins in cycle 15, and nothing is reached first after cycle 16. The write of the first row,
in cycle 17 of the Pipeline section of the specification, goes through those same pins and registers, so
its worst slack is that of the grid banks and bank update units above.

Equivalence
-----------

The netlist with the copies is proven equal to the netlist written just before them, which must be the
placed netlist itself (``make copies-equivalence`` compares the two files first). The placed netlist is
proven equal to the RTL by the placed equivalence of the same placement, which passed on it in 21 s, so
the copies are covered from the RTL on. The copied netlist runs one tick of each clock alone before the comparison starts. From then
on every copy holds its original's value, since both load the same data net, and every state that the
copied netlist reaches must be one that the placed netlist can hold. Scan enable is held low.

The proof passed in 22 s on 4 threads. The same netlist with the data input of
``u_ingress.s1_since_ref[3]$_DFFE_PP__dup1`` moved to the data net of ``s1_since_ref[2]`` failed in 76 s,
and a netlist before the copies that is not the placed netlist stops the target before the proof.

The sign-off command's ``equiv`` and ``rtl`` checks were also run alone on ``4_0_copies.def``, in a
folder of their own, and passed in 88 s and 391 s. Their notes say that the scan outputs were left out
with scan enable low, and that 1,226 of 31,467 compare points of the ``rtl`` check (in
``u_comp.u_col_index.u_reciprocal``, which holds no copy) rest on 20,000 random cycles.

The proof of the first attempt compared the copied netlist with the RTL from a reset of 16 cycles, and
ended without an answer when its 1800 s ran out. The cause is that a copy of a register without a reset
can power up with another value than its original, and the reset does not load it. In such a state the
loads of the copy and those of the original see different values, which the RTL cannot show, so no
relation between the registers closes. With two copies and the placed netlist as the reference, the
proof from the reset still had no answer after 300 s, and the comparison without a reset and with a few
ticks left unseen found no relation either. Letting the copied netlist run one tick of each clock first
proved the two-copy case in 5 s. The runs are listed in the Register copies section of
Team tools.

What was run and what is open
-----------------------------

Run in run closure: the stage in the clock tree stage of the flow, the proof (``make
copies-equivalence``, equivalent, 1 tick of each clock first), the floorplan check and the chain trace
on the copied layout (``make copies-check``), routing, the ECO and the whole sign-off on that layout.
Run in run copies-place: the proof's two failing cases above, and the ``equiv`` and ``rtl`` checks of
sign-off alone on the copied layout.

- The select and saturating add of bank 2 (cycle 14) and the products of cycles 3 and 5 are set by
  logic, which copies cannot shorten. They fail at placement and meet after the repairs of the clock
  tree stage.
- The stage table stops at cycle 16, as above, and cycle 17 is read from the grid bank pins.

Stage table of release 1.2
--------------------------

The table above is release 1.0's. For the base of release 1.2 (run base-1.2)
the columns before and after the copies come from the copy stage's report at
placement (``4_0_copies.rpt``, estimated wires, ideal clocks), where one
register was copied once (``u_grid.g_update[2].u_update.slot[2]``, its stage
slack from 4.2 to 79.9 ps). The columns after routing are read by
``make layout-stage-slack`` on the base and ``make eco-stage-slack`` on the
ECO'd layout (run radar-enable), each with sign-off's SS extraction of that
layout and the flow's timer. After routing every stage meets, the lowest by
28.0 ps (cycle 2). The ECO moves the stages set by logic by 0.6 ps at most.
Its one new load on the reset register's output, the forced opening of the
input buffer's head gate, takes 20 to 47 ps from the stages whose worst path
starts at that register, which keep 280 ps or more; in cycle 13 of the row
scheduler that path becomes the worst. The last column gives what sets each
stage on the base.

.. list-table:: Worst setup slack of each stage at SS, ps, release 1.2
   :header-rows: 1

   * - cycle
     - unit
     - endpoints
     - before the copies
     - after the copies
     - base, routed
     - ECO, routed
     - set by (routed)
   * - 1
     - compensation
     - 137
     - 22.2
     - 22.2
     - 78.6
     - 78.0
     - logic
   * - 2
     - compensation
     - 350
     - 3.3
     - 3.3
     - 28.4
     - 28.0
     - logic
   * - 3
     - compensation
     - 179
     - -10.7
     - -10.7
     - 28.3
     - 28.5
     - logic
   * - 4
     - compensation
     - 155
     - 8.0
     - 8.0
     - 40.0
     - 39.8
     - logic
   * - 5
     - compensation
     - 178
     - 5.5
     - 5.5
     - 33.9
     - 33.9
     - logic
   * - 6
     - compensation
     - 120
     - 2.5
     - 2.5
     - 43.3
     - 43.5
     - logic
   * - 7
     - compensation
     - 216
     - 15.5
     - 15.5
     - 40.1
     - 39.9
     - logic
   * - 8
     - compensation
     - 88
     - 5.2
     - 5.2
     - 38.2
     - 38.2
     - logic
   * - 9
     - compensation
     - 32
     - 19.8
     - 19.8
     - 33.1
     - 33.1
     - logic
   * - 10
     - compensation
     - 66
     - 72.9
     - 72.9
     - 75.6
     - 75.3
     - logic
   * - 11
     - compensation
     - 30
     - 160.9
     - 160.9
     - 146.2
     - 146.1
     - logic
   * - 12
     - sensor model
     - 92
     - 17.5
     - 17.5
     - 34.5
     - 33.9
     - logic
   * - 13
     - bank update units
     - 136
     - 137.9
     - 137.9
     - 137.5
     - 137.5
     - logic
   * - 13
     - lanes
     - 64
     - 16.5
     - 16.5
     - 46.6
     - 46.5
     - logic
   * - 13
     - row scheduler
     - 102
     - 529.5
     - 529.5
     - 506.8
     - 486.3
     - logic
   * - 14
     - bank update units
     - 1284
     - 4.2
     - 4.9
     - 45.7
     - 45.7
     - logic
   * - 14
     - grid banks
     - 40
     - 351.2
     - 351.2
     - 326.3
     - 280.2
     - fan-out
   * - 14
     - row scheduler
     - 2
     - 553.4
     - 553.4
     - 526.3
     - 480.2
     - fan-out
   * - 15
     - bank update units
     - 5
     - 488.3
     - 488.3
     - 463.8
     - 417.5
     - fan-out
   * - 15
     - grid banks
     - 1024
     - 586.4
     - 586.4
     - 455.0
     - 455.1
     - fan-out
   * - 15
     - row scheduler
     - 2
     - 562.5
     - 562.5
     - 532.6
     - 486.5
     - fan-out
   * - 16
     - row scheduler
     - 2
     - 520.0
     - 520.0
     - 505.1
     - 458.0
     - fan-out

Stage table of release 2.0
--------------------------

The layout of release 2.0 (run closure-833, built at ``121c85f``) makes its
copies at 833 ps. The copy stage's limits follow the period: a register is
copied when its fan-out tree costs more than a tenth of the period (83.3 ps)
and its worst load path is within 5% of the period (41.7 ps) of failing. Six
registers were copied three times each, the bits 0, 1, 2, 5, 6 and 7 of the
stream-out's aging factor, which reach 286 to 350 loads spread over 132 um:

.. code-block:: text

   6 registers copied 18 times, slack limit 41.7 ps, fan-out delay limit 83.3 ps
   original                                 loads  spread   delay loads after        before    after
   u_grid.u_stream.aging_factor[0]$_DFFE_PP_  299  132.0u   173.2 103/104/21/71        15.9     83.2
   u_grid.u_stream.aging_factor[7]$_DFFE_PP_  322  134.9u   163.0 148/26/84/64         -9.9     29.0

``make copies-equivalence`` proved the netlist with the copies equal to the
placed netlist (EQUIVALENT, after one tick of each clock), and ``make
copies-check`` traced each copy to its original's data, clock and scan enable
nets and found the chains at 1,295, 1,295, 1,294, 1,294, 1,294, 1,294, 1,089
and 1,089 flops. The aging factor feeds the stream-out, which no stage of the
table below contains. The copies' buffers and the legalization around them
moved one stage, cycle 3, by 1.7 ps. The stages were up to 43 ps short at
placement and are closed by the repairs behind the tree. The routed column is read by ``make layout-stage-slack`` with sign-off's
SS extraction of the layout (``build/signoff/egf_1200/parasitics/SS.spef``)
and the flow's timer; the last column but one is release 1.2's routed column
at 937 ps from the table above. At 833 ps every stage meets by 20.4 ps or
more after routing, the least in cycles 5, 12 and 7.

.. list-table:: Worst setup slack of each stage at SS, ps, release 2.0 at 833 ps and release 1.2 at 937 ps
   :header-rows: 1

   * - cycle
     - unit
     - endpoints
     - placed, before the copies (833 ps)
     - placed, after the copies (833 ps)
     - routed (833 ps)
     - release 1.2 ECO, routed (937 ps)
     - set by (routed)
   * - 1
     - compensation
     - 137
     - -36.9
     - -36.9
     - 40.5
     - 78.0
     - logic
   * - 2
     - compensation
     - 350
     - -17.0
     - -17.0
     - 23.7
     - 28.0
     - logic
   * - 3
     - compensation
     - 179
     - -38.5
     - -40.2
     - 24.3
     - 28.5
     - logic
   * - 4
     - compensation
     - 155
     - -29.8
     - -29.8
     - 26.4
     - 39.8
     - logic
   * - 5
     - compensation
     - 178
     - -30.2
     - -30.2
     - 20.4
     - 33.9
     - logic
   * - 6
     - compensation
     - 120
     - -27.5
     - -27.5
     - 26.9
     - 43.5
     - logic
   * - 7
     - compensation
     - 216
     - -22.7
     - -22.7
     - 20.9
     - 39.9
     - logic
   * - 8
     - compensation
     - 88
     - 8.5
     - 8.5
     - 22.3
     - 38.2
     - logic
   * - 9
     - compensation
     - 32
     - -1.5
     - -1.5
     - 30.7
     - 33.1
     - logic
   * - 10
     - compensation
     - 66
     - 22.2
     - 22.2
     - 37.3
     - 75.3
     - logic
   * - 11
     - compensation
     - 30
     - 28.6
     - 28.6
     - 35.5
     - 146.1
     - logic
   * - 12
     - sensor model
     - 92
     - -6.6
     - -6.6
     - 20.8
     - 33.9
     - logic
   * - 13
     - bank update units
     - 136
     - 100.0
     - 100.0
     - 103.9
     - 137.5
     - logic
   * - 13
     - lanes
     - 64
     - -21.6
     - -21.6
     - 24.5
     - 46.5
     - logic
   * - 13
     - row scheduler
     - 102
     - 381.8
     - 381.8
     - 390.1
     - 486.3
     - logic
   * - 14
     - bank update units
     - 1284
     - -42.5
     - -42.5
     - 30.3
     - 45.7
     - logic
   * - 14
     - grid banks
     - 40
     - 177.1
     - 177.1
     - 297.2
     - 280.2
     - logic
   * - 14
     - row scheduler
     - 2
     - 492.8
     - 492.8
     - 549.7
     - 480.2
     - fan-out
   * - 15
     - bank update units
     - 4
     - 312.0
     - 312.0
     - 405.5
     - 417.5
     - fan-out
   * - 15
     - grid banks
     - 1024
     - 489.8
     - 489.8
     - 406.1
     - 455.1
     - fan-out
   * - 15
     - row scheduler
     - 2
     - 492.9
     - 492.9
     - 550.2
     - 486.5
     - fan-out
   * - 16
     - row scheduler
     - 2
     - 435.2
     - 435.2
     - 551.8
     - 458.0
     - fan-out

Stage table of release 3.0
--------------------------

The square derivative (run closure-sq) makes its copies from its own placed
timing at 833 ps, with the same limits as release 2.0. Eight registers were
copied 22 times: bits 0 and 2 to 7 of the stream-out's aging factor, three
times each, with 274 to 350 loads spread over 59 to 71 um, and bit 50 of the
row scheduler's weights once:

.. code-block:: text

   8 registers copied 22 times, slack limit 41.7 ps, fan-out delay limit 83.3 ps
   original                                   loads  spread   delay loads after        before    after
   u_grid.u_scheduler.weight[50]$_DFF_P_         16    5.4u    83.7 10/6                 30.1     55.4
   u_grid.u_stream.aging_factor[2]$_DFFE_PP_    350   71.0u   143.6 105/72/93/80         13.8    -41.4

``make copies-equivalence LAYOUT=egf_sq`` proved the netlist with the copies
equal to the placed netlist (EQUIVALENT), and ``make copies-check
LAYOUT=egf_sq`` traced each copy to its original's nets and found the chains
at 1,295 flops each on ``clk`` and 1,089 on ``clk_cfg``. The aging factor spreads half as far as on the L, because the
stream-out band is 29.4 um high where the L's column was 84 um. The routed
column is read by ``make layout-stage-slack LAYOUT=egf_sq`` with sign-off's
SS extraction (``build/signoff/egf_sq/parasitics/SS.spef``), as release
2.0's, whose routed column stands beside it. Every stage meets by 19.6 ps or
more after routing, the least in the lanes, cycle 2 and the sensor model.

.. list-table:: Worst setup slack of each stage at SS, ps, release 3.0 and release 2.0 at 833 ps
   :header-rows: 1

   * - cycle
     - unit
     - endpoints
     - placed, before the copies (square)
     - placed, after the copies (square)
     - routed (square)
     - release 2.0, routed
     - set by (routed, square)
   * - 1
     - compensation
     - 137
     - 50.2
     - 50.2
     - 24.2
     - 40.5
     - logic
   * - 2
     - compensation
     - 350
     - -10.8
     - -10.8
     - 22.7
     - 23.7
     - logic
   * - 3
     - compensation
     - 179
     - 4.9
     - 4.9
     - 40.6
     - 24.3
     - logic
   * - 4
     - compensation
     - 155
     - -3.2
     - -3.2
     - 33.0
     - 26.4
     - logic
   * - 5
     - compensation
     - 178
     - -4.8
     - -4.8
     - 35.4
     - 20.4
     - logic
   * - 6
     - compensation
     - 120
     - -10.6
     - -10.6
     - 58.6
     - 26.9
     - logic
   * - 7
     - compensation
     - 216
     - -8.3
     - -8.3
     - 27.4
     - 20.9
     - logic
   * - 8
     - compensation
     - 88
     - 15.8
     - 15.8
     - 74.5
     - 22.3
     - logic
   * - 9
     - compensation
     - 32
     - 10.0
     - 10.0
     - 40.1
     - 30.7
     - logic
   * - 10
     - compensation
     - 66
     - 16.3
     - 16.3
     - 59.1
     - 37.3
     - logic
   * - 11
     - compensation
     - 30
     - 54.6
     - 54.6
     - 42.7
     - 35.5
     - logic
   * - 12
     - sensor model
     - 92
     - -3.0
     - -3.0
     - 22.1
     - 20.8
     - logic
   * - 13
     - row scheduler
     - 102
     - 403.9
     - 403.9
     - 380.6
     - 390.1
     - fan-out
   * - 13
     - lanes
     - 64
     - -12.3
     - -12.3
     - 19.6
     - 24.5
     - logic
   * - 13
     - bank update units
     - 136
     - 90.7
     - 90.7
     - 66.3
     - 103.9
     - logic
   * - 14
     - row scheduler
     - 2
     - 452.1
     - 452.1
     - 384.1
     - 549.7
     - fan-out
   * - 14
     - bank update units
     - 1284
     - 31.3
     - 31.3
     - 32.4
     - 30.3
     - logic
   * - 14
     - grid banks
     - 40
     - 264.4
     - 264.4
     - 277.9
     - 297.2
     - logic
   * - 15
     - row scheduler
     - 2
     - 521.9
     - 521.9
     - 411.8
     - 550.2
     - fan-out
   * - 15
     - bank update units
     - 4
     - 377.5
     - 377.5
     - 363.4
     - 405.5
     - fan-out
   * - 15
     - grid banks
     - 1024
     - 546.6
     - 542.9
     - 484.1
     - 406.1
     - logic
   * - 16
     - row scheduler
     - 2
     - 408.0
     - 408.0
     - 401.7
     - 551.8
     - fan-out

Stage table of release 4.0
--------------------------

The split-bank derivative (run closure-split) makes its copies from its own
placed timing at 833 ps, with the same limits as release 2.0. Eight
registers were copied 24 times, bits 0 to 7 of the stream-out's aging factor,
three times each, with 318 to 397 loads spread over 149 to 154 um, since the
aging multipliers spread along the stream-out and into the lane band:

.. code-block:: text

   8 registers copied 24 times, slack limit 41.7 ps, fan-out delay limit 83.3 ps
   original                                                 loads  spread   delay loads after        before    after
   u_grid.u_stream.aging_factor[0]$_DFFE_PP_                  318  150.3u   160.4 72/72/94/80           7.4    105.9
   u_grid.u_stream.aging_factor[6]$_DFFE_PP_                  336  152.0u   210.7 81/71/106/78        -30.6     54.0

``make copies-equivalence LAYOUT=egf_split`` proved the netlist with the
copies equal to the placed netlist (EQUIVALENT), and ``make copies-check
LAYOUT=egf_split`` traced each copy to its original's nets and found the
chains at 1,295 or 1,296 flops each on ``clk`` and 1,089 on ``clk_cfg``. The
bank update units' cycle 14 is set by the offset's fan-out over a channel of
84 um (-60.3 ps placed, 112.1 ps of fan-out delay); the offset registers are
behind a clock gate and are not copied (README, Open). The routed column is
read by ``make layout-stage-slack LAYOUT=egf_split`` with sign-off's SS
extraction (``build/signoff/egf_split/parasitics/SS.spef``), beside release
2.0's routed column. Every stage meets by 23.0 ps or more after routing, the
least in the bank update units and the sensor model.

.. list-table:: Worst setup slack of each stage at SS, ps, release 4.0 and release 2.0 at 833 ps
   :header-rows: 1

   * - cycle
     - unit
     - endpoints
     - placed, before the copies (split)
     - placed, after the copies (split)
     - routed (split)
     - release 2.0, routed
     - set by (routed, split)
   * - 1
     - compensation
     - 137
     - -22.9
     - -22.9
     - 34.4
     - 40.5
     - logic
   * - 2
     - compensation
     - 350
     - -36.5
     - -36.5
     - 26.5
     - 23.7
     - logic
   * - 3
     - compensation
     - 179
     - -40.2
     - -40.2
     - 38.2
     - 24.3
     - logic
   * - 4
     - compensation
     - 155
     - -48.7
     - -48.7
     - 28.9
     - 26.4
     - logic
   * - 5
     - compensation
     - 178
     - -42.7
     - -42.7
     - 32.2
     - 20.4
     - logic
   * - 6
     - compensation
     - 120
     - -51.1
     - -51.1
     - 43.4
     - 26.9
     - logic
   * - 7
     - compensation
     - 216
     - -38.6
     - -38.6
     - 27.7
     - 20.9
     - logic
   * - 8
     - compensation
     - 88
     - -43.6
     - -43.6
     - 67.8
     - 22.3
     - logic
   * - 9
     - compensation
     - 32
     - -32.3
     - -32.3
     - 64.9
     - 30.7
     - logic
   * - 10
     - compensation
     - 66
     - -12.4
     - -12.4
     - 59.5
     - 37.3
     - logic
   * - 11
     - compensation
     - 30
     - 42.4
     - 42.4
     - 44.0
     - 35.5
     - logic
   * - 12
     - sensor model
     - 92
     - -33.6
     - -33.6
     - 23.1
     - 20.8
     - logic
   * - 13
     - row scheduler
     - 102
     - 328.8
     - 328.8
     - 297.5
     - 390.1
     - fan-out
   * - 13
     - lanes
     - 64
     - -39.5
     - -39.5
     - 28.3
     - 24.5
     - logic
   * - 13
     - bank update units
     - 136
     - 4.4
     - 4.4
     - 85.1
     - 103.9
     - logic
   * - 14
     - row scheduler
     - 2
     - 425.2
     - 425.2
     - 452.9
     - 549.7
     - fan-out
   * - 14
     - bank update units
     - 1284
     - -60.3
     - -60.3
     - 23.0
     - 30.3
     - logic
   * - 14
     - grid banks
     - 80
     - 110.5
     - 110.5
     - 263.1
     - 297.2
     - fan-out
   * - 15
     - row scheduler
     - 2
     - 525.3
     - 525.3
     - 434.5
     - 550.2
     - fan-out
   * - 15
     - bank update units
     - 4
     - 346.7
     - 346.7
     - 364.4
     - 405.5
     - fan-out
   * - 15
     - grid banks
     - 1024
     - 465.2
     - 465.2
     - 345.4
     - 406.1
     - fan-out
   * - 16
     - row scheduler
     - 2
     - 525.1
     - 525.1
     - 436.1
     - 551.8
     - fan-out
