Timing ECO on the routed layout
===============================

``make layout-eco`` runs ``flow/eco.tcl`` on the routed database as the flow
variant ``eco``, and then the flow's final report and the GDS. It extracts the
routed layout, edits it inside an incremental global route, puts the fillers
back and routes the touched nets again. Two kinds of miss are left to it,
because the repairs before routing cannot see them on real wires.

- Hold at the scan inputs in shift. Each flop that a ``scan_in`` port reaches
  within the hold margin (5 ps) in shift gets a ``BUFx2`` ahead of its scan
  input.
- Slew on the ``scan_en`` tree, which no repair after placement looks at,
  because the constraints hold ``scan_en`` constant. It is repaired with the
  constant lifted and a tenth of the limit in hand.

On the layout with the denser grid (pass 8), sign-off had found the slew of
one net of the tree over the limit at the slow corner:

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst rebuffer1072/A 0.3847 ns (at most 0.32),
        rebuffer1069/A 0.3845 ns (at most 0.32)

The net is driven by ``rebuffer1067``, an ``INVx1`` with 17 loads and 89 um
of wire. The ECO made it an ``INVx2``, resized one more cell of the tree,
and buffered the scan inputs of two flops in the ``clk_cfg`` chains that were
within the margin:

.. code-block:: text

   eco: 2 scan inputs within 5 ps of a hold miss: {u_regs.g_weight[1].u_row_weight.data_out[23]$_SDFF_PP0_/SI}
        {u_regs.u_ego_committed.data_out[12]$_SDFF_PP0_/SI}
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 2 instances.

The router ended with no markers. The timer of the flow reads slews 20% below
sign-off's on this net, which is why the placement repair's margin of a fifth
was not enough there.

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO
     - after the ECO
   * - slew, slow corner
     - 18 pins over, worst 0.3847 ns
     - pass
   * - setup WNS, func, slow (ps)
     - met
     - +17.2
   * - hold WNS, shift, fast (ps)
     - met
     - +5.8
   * - router markers
     - 0
     - 0

The whole sign-off run on the result passed (see the record of the sign-off
of the routed layout).
