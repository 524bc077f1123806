Placed timing
=============

The synthesized netlist (55,059 cells) was taken through the floorplan, the
scan swap, global placement, scan stitch and detailed placement on the frozen
outline, with SLVT and RVT barred (see the record of the threshold swaps).
Timing is read at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints: scan flops in place and stitched, clock gates, 5% on-chip
variation (10% on the SRAMs), 28 ps of setup uncertainty, ideal clocks and
wires estimated from the placement (``flow/report_place.tcl``).

.. code-block:: text

   corner slow, estimated placement parasitics, ideal clocks
   clock clk      wns    -58.2 ps  tns    -426.9 ps  failing endpoints 25
   clock clk_cfg  wns    449.5 ps  tns       0.0 ps  failing endpoints 0

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - ``clk``
     - -58.2
     - -426.9
     - 25
   * - ``clk_cfg``
     - +449.5
     - 0
     - 0

The aim for this stage was a WNS on ``clk`` of about -47 ps, which two paths
of one product miss. The same flow on an outline 7 um2 smaller read -9.8 ps
and -48.4 ps, with other paths worst (the grid offset clamp, the drift
product of ingress, ``velocity * dt``). The arithmetic stages below therefore
lie within some 50 ps of the period, and which of them is worst after
placement is not stable. Two endpoints are unconstrained, the first stages of
the reset synchronizers, which only ``set_max_delay`` bounds.

Worst paths by unit
-------------------

The 20 worst endpoints all lie in the compensation pipeline or at bank 3.
Depth counts the cells on the path.

.. list-table::
   :header-rows: 1

   * - start and end
     - paths
     - worst (ps)
     - depth
     - stage and what it does
   * - ``u_comp.u_xr`` and ``u_comp.u_yr``, partial products to result
     - 3
     - -58.2
     - 24 to 26
     - cycle 6, second stage of ``range * cos`` and ``range * sin``: two 26-bit
       partial products, the mounting offset and the rounding bias summed into
       20 bits, as a chain of about 20 full adders
   * - ``u_comp.u_y_cos`` and ``u_comp.u_x_cos``, partial products to result
     - 4
     - -35.0
     - 24 to 26
     - cycle 8, second stage of the rotation: two 29-bit partial products, the
       grid bias and the rounding bias summed into 20 bits
   * - ``u_comp.dt_1`` to ``u_comp.u_psi`` and ``u_comp.u_dy``
     - 5
     - -16.9
     - 22 to 25
     - cycle 2, first stage of ``yaw_rate * dt`` and ``velocity * dt``: a 16 by
       8 signed partial product for each 7-bit slice of ``dt``, in one cycle,
       with the 21-bit ``dt`` register shared by the three products
   * - ``u_comp.u_yr.result`` to ``u_comp.u_y_sin`` and ``u_comp.u_y_cos``
     - 5
     - -15.3
     - 23 to 25
     - cycle 7, first stage of the rotation: a 20 by 9 partial product for
       each 8-bit slice, with ``yr`` feeding both products, one bit through an
       inverter with 19 loads and 32 fF
   * - ``u_grid.u_bank3`` read data to ``u_grid.g_update[3].u_update.wdata``
     - 3
     - -44.1
     - 13 to 15
     - cycle 15 or 16, select and saturating add of a word of bank 3 after its
       240 ps read: the logic is short, and the time goes in wires of 6 to 8 fF
       because the unit is placed west of bank 2, across it from bank 3's pins

RTL stages that would gain from a split:

- ``egf_product``, second stage (``u_xr``, ``u_yr``, ``u_x_cos``, ``u_y_cos``,
  ``u_x_sin``, ``u_y_sin``). The addend and the rounding bias are summed with
  the partial products in one cycle. Adding the addend in a cycle of its own,
  as the plan's cycle 6 adds the mounting offset, takes one of the three spare
  cycles for each of the two product pairs.
- ``egf_product``, first stage (``u_dx``, ``u_dy``, ``u_psi``, ``u_x_sin``,
  ``u_y_sin``, ``u_x_cos``, ``u_y_cos``). Each slice gives a 16 or 20 by 8
  product in one cycle, twice the 8 by 8 that a stage is budgeted for.
  Splitting the wide operand as well gives 8 by 8 partial products, at the cost
  of more terms in the second stage.
- ``egf_compensation``, ``dt_1``, ``xr_6`` and ``yr_6``. These registers feed
  two or three products each, placed apart. One copy for each product takes the
  long fan-out wires off the first stage. These are the register duplicates
  that the plan makes from placed timing.
- ``egf_grid`` and ``egf_stream_out``. The read data of each bank reaches both
  its update unit and the stream-out, and the stream-out's write-back data
  reaches every unit's write register through logic. Capturing the read word
  and driving the write-back word from registers at each bank pair lets the
  update unit stay in its channel (see the record of the bank channels).

Behind the tree
---------------

A trial clock tree on this placement, with the LVT setup repair, the bounded
SLVT swap and the hold repair of ``flow/post_cts.tcl``, met every path:

.. list-table::
   :header-rows: 1

   * - check
     - ``clk`` (ps)
     - ``clk_cfg`` (ps)
   * - setup, slow corner
     - +1.7
     - +5.1
   * - hold, slow corner
     - +13.9
     - +14.8
   * - hold, fast corner
     - +3.3
     - +3.2

The tree had a skew of 53.9 ps on ``clk`` and 12.7 ps on ``clk_cfg``. Its
wires and the repair used placement estimates, and the share of SLVT after it
was 0.3%. Routing, extraction and the sign-off timing were not run.
