Hand-off views
==============

``make views`` was run on the ECO layout (``build/flow/results/asap7/egf/eco``,
``6_final.odb``) and wrote the views into ``build/views``. The abstract and
the three timing models were copied into ``views/`` by ``make views-update``.
The whole run takes about a minute, in 16 sessions of the router.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written from
   * - GDS
     - ``egf.gds``
     - a copy of the GDS that sign-off checked
   * - LEF abstract
     - ``egf.lef``
     - the router's abstract with every used layer blocked, reshaped by ``flow/views_lef.py``
   * - netlists
     - ``egf.v``, ``egf_pg.v`` (with supply pins)
     - the final database
   * - parasitics
     - ``egf_ss.spef``, ``egf_tt.spef``, ``egf_ff.spef``
     - one extraction, since the kit's rules hold one process corner
   * - constraints
     - ``egf_func_CORNER.sdc``, ``egf_shift_CORNER.sdc``
     - the committed constraints on the final layout, with the port delays as numbers, and in shift with ``scan_en`` held at the scan flops
   * - timing models
     - ``egf_ss.lib``, ``egf_tt.lib``, ``egf_ff.lib``
     - a session with that corner alone and the functional constraints as numbers

Abstract
--------

The router's abstract blocks the whole bounding box on every layer, the notch
included, and shows only the M9 straps as supply pins. ``flow/views_lef.py``
replaces each obstruction with the L-shaped outline less an opening around
every pin. A signal pin's opening runs to its edge of the outline, so the 96 nm
between each detection pin and the notch edge is left free. The outline itself
is stated by one ``OVERLAP`` polygon. Obstructions above M9 are dropped,
because the block draws nothing there. The 48 M8 straps of each supply over the
SRAMs become supply pins in the session that writes the abstract, and their
short via-stack pads are left out.

ASAP7's technology LEF declares its ``OVERLAP`` layer only in a comment. A
reader without it drops the outline with a warning (OpenROAD:
``ODB-0176 undefined layer (OVERLAP) referenced``), and the obstructions still
leave the notch free. The read-back check uses a run-time copy of the
technology LEF with the layer declared.

Constraints and timing models
-----------------------------

The committed constraints count the port budgets from the register nearest the
mean clock arrival, through a reference pin. Each mode and corner gets its own
file, because that arrival differs by corner. The constraints are first read as
sign-off reads them and written with their reference pins. The clock ports
then lose their driving cell, because the timing model would count it into
every arc. Each reference pin's arrival at that corner is then added to its
delays (late for input maxima and output minima, early for the others), with
``-source_latency_included``. A last session reads that file alone and
compares every port's slack with the one from the reference pins, and fails
if a number times any port more kindly.

.. code-block:: text

   views: func ss, 892 port slacks from numbers: at most 0.00 ps better, 46.87 ps worse than from reference pins
   views: func tt, 892 port slacks from numbers: at most 0.00 ps better, 42.39 ps worse than from reference pins
   views: func ff, 892 port slacks from numbers: at most 0.00 ps better, 39.79 ps worse than from reference pins

Input slacks are unchanged. Output slacks lose the common clock path credit
that the reference pin earned them, 16 ps on ``clk`` ports and up to 47 ps on
``clk_cfg`` ports, where 30 ps of it is the source latency allowance of
15 ps each way. The timing model of each corner is written in that last
session, from the file as handed off.

The timing models carry the on-chip variation in their setup arcs but not in
their delay arcs, which come out at nominal delay (443.9 ps for
``grid_tvalid`` at SS, against 466.1 ps in the timer with the late derate of
1.05). The read-back check therefore puts the constraints' late derate on the
delay arcs.

Read-back check
---------------

``make views-check`` runs ``scripts/check_views.py`` on the built views. It
reads the abstract with its own parser, with KLayout and with OpenROAD, and
reads the three timing models with its own parser and with OpenROAD. All its
checks passed:

.. code-block:: text

   pass the outline is an L with the notch (192294,128520;256392,192780)
   pass no obstruction over the notch (0.000 um2 found)
   pass 520 signal pins on their edges
   pass VDD is a POWER pin with straps on M8, M9
   pass KLayout reads the outline as (0,0;0,192780;192294,192780;192294,128520;256392,128520;256392,0)
   pass OpenROAD reads 256.392 by 192.78 um, 522 pins, 2 overlap boxes, and 3 Liberty files
   pass ss: 520 Liberty pins, all in the LEF
   pass ss: 744 port budgets met by the Liberty arcs (inputs worst 44.3 ps at grid_tready, outputs worst 145.1 ps at grid_tuser; ...)

The budget is taken at the pin, as the interface states it, with port slews of
up to 80 ps and the output loads of the constraints. The check's worst slack
lies below the timer's at every corner, although single ports can differ
either way.

.. list-table::
   :header-rows: 1

   * - corner
     - worst input slack, check (ps)
     - worst input slack, timer (ps)
     - worst output slack, check (ps)
     - worst output slack, timer (ps)
   * - SS
     - 44.3
     - 56.7
     - 145.1
     - 172.1
   * - TT
     - 151.9
     - 164.1
     - 232.3
     - 253.2
   * - FF
     - 214.2
     - 224.7
     - 288.0
     - 304.6

For single inputs the check reads up to 23 ps more slack than the timer
(``det_tdata[24]`` at SS). The timer counts the driving cell of the
constraints into the long port net there, and the model leaves the driver to
the top. Outputs read 16 to 64 ps less, because of the lost clock path credit
and the derate on the whole arc.

``make views-check-bad`` feeds the check three damaged copies, and it failed on
each:

.. code-block:: text

   FAIL 520 signal pins on their edges; off their edge: 1, such as det_tvalid
   FAIL ss: 521 Liberty pins, all in the LEF; not in the LEF: spare_in
   FAIL ss: 744 port budgets met by the Liberty arcs (inputs worst -191.8 ps at cfg_arvalid, ...); unmet: 1, such as cfg_arvalid (-191.8 ps)

The guard of the last constraints session failed in the same way, once, when
the reference slack of ``det_tvalid`` was lowered by 10 ps in its input:

.. code-block:: text

   views: func ss, 892 port slacks from numbers: at most 10.00 ps better, 46.87 ps worse than from reference pins
   Error: views_timing.tcl, 34 views: the port delays as numbers time the ports more kindly than the committed constraints

Shift constraints
-----------------

Run views-shift wrote the views of the three final layouts again (release
2.1's L, whose final DEF is f037d40d, the square's b524df06 and the split-bank
L's 7dd60d6a, all rebuilt equal by sha256 at 8 threads) and ran ``make
views-check`` on each. The abstracts, the timing models and the functional
constraints came out equal to the earlier files byte for byte. Only the
shift constraints changed.

The check now times each delivered shift file in OpenSTA with the delivered
netlist, the parasitics of its corner and the kit's Liberty, and counts the
scan flops whose scan input gets a hold check. Scan flops are the cells whose
scan enable hangs on the ``scan_en`` tree of buffers and inverters, so the
spare flops, whose enables are tied off, are not counted. On the files that
the views flow wrote before, which held ``scan_en`` at 1 on its port, the
check failed at every corner and grade:

.. code-block:: text

   FAIL ss: egf_1200_shift_ss.sdc times 2447 of 9944 scan flops' scan inputs for hold (worst 33.1 ps); 156 cells with a scan input are off the scan_en tree
   FAIL ff: egf_split_shift_ff.sdc times 2453 of 9948 scan flops' scan inputs for hold (worst 15.1 ps); 177 cells with a scan input are off the scan_en tree

The kit's clock gate passes no rising clock edge once its test enable is held
at 1, so OpenSTA propagated no clock past any of the 106 gates, and every
register behind a gate had no hold check. The views flow
(``flow/views_constraints.tcl``) now writes the shift files as the flow times
shift: the port and the gates stay free, and case analysis holds the scan
enable pin of each scan flop at 1. Each shift file carries about 9,950 such
lines. The committed shift constraints are unchanged, so sign-off's timing
was not run again.

.. list-table::
   :header-rows: 1

   * - layout
     - scan flops
     - timed before
     - timed after
     - worst shift hold, SS / TT / FF (ps)
   * - release 2.1, L (both grades)
     - 9,944
     - 2,447
     - 9,944
     - 27.4 / 16.1 / 8.3
   * - release 3.0, square
     - 9,948
     - 2,452
     - 9,948
     - 26.7 / 14.8 / 6.1
   * - release 4.1, split-bank L
     - 9,948
     - 2,453
     - 9,948
     - 37.0 / 22.4 / 15.0

The worst hold from the delivered files lies up to 5.7 ps below the earlier
files' at SS, since the registers behind the gates are now among the timed
ones. The square's worst at FF, 6.1 ps, lies 2.6 ps below sign-off's +8.7 ps.
It is the path from ``scan_in[3]`` into a ``clk`` register, timed against the
port's ``clk_cfg`` budget, whose delay is a number from the ideal edge
(100.8 ps) while the capturing clock arrives 151.7 ps late. ``make views-check-bad`` gained a fourth damaged copy, the SS shift
file of the 1.2 GHz grade with ``scan_en`` held at its port again, and the
check failed on it:

.. code-block:: text

   FAIL ss: egf_1200_shift_ss.sdc times 2447 of 9944 scan flops' scan inputs for hold (worst 33.1 ps); 156 cells with a scan input are off the scan_en tree

The square's earlier files were written again for the count before the change,
from a checkout of the views flow before it (commit ``4dacb1c``) on the same
final layout, and their timing models and functional constraints came out
equal to the new ones.

``make signoff`` from a clean clone of ``a14fca3``, with an empty build folder
and HOME at 8 threads (run views-shift-clean, 132 min), wrote the views of
each layout again and passed the views check on all three with the same
counts and worst slacks as above.

Sign-off's ``rebuilt`` check was run alone on a copy of the configuration with
the two ``[[rebuilt]]`` entries for ``views/``, and passed 4 of 4 items.

Not checked
-----------

- The abstract against the GDS, and a route into its pin openings at a top.
- Hold and the minimum delay arcs of the timing models. The shift
  constraints are read only for the scan inputs that they time, not for
  their port budgets.
- 70 ports with a budget have no arc in the models. They are the 60 unread
  inputs and the 2 constant outputs that the sign-off configuration allows,
  and the 8 scan outputs, which are held low in functional mode. The check
  lists them and judges nothing there.
- The SRAMs have a typical view only, so every corner's model rests on it in
  part, and its figures are estimates.
