Integration notes
=================

These notes list what the SoC must provide for Sabaean-EGF to work as the
Interface document describes, and what the block delivers to the SoC.

Clocks
------

``clk`` is 937 ps. ``clk_cfg`` is derived from the same source, divided by two,
so that its rising edges coincide with every other rising edge of ``clk``. The
block times every path between the two clocks as synchronous. The skew between
the two clock ports, from the common source, must stay within 15 ps early or
late at every corner. The block's constraints carry that figure as source
latency on ``clk_cfg``, so setup and hold between the clocks hold for any skew
inside it. A larger skew needs the constraints and the layout to be closed
again.

In scan shift both clocks must run at 100 MHz, with no divider between the
test clock and either port, and ``scan_en`` high. The scan chains do not cross
between the clocks.

Resets
------

``rst_n`` and ``rst_cfg_n`` are active low and may be asserted and released at
any time, each alone or both together, with both clocks running. ``rst_n``
must stay low for at least 8 cycles of ``clk`` and ``rst_cfg_n`` for at least
8 cycles of ``clk_cfg``. After either reset the block is disarmed and
clears its grid. Software then writes the tables, poses, time corrections and
ego set, commits them and writes ``START``.

Detections
----------

The detection stream comes from the radar-link Ethernet MAC, which sits in the
notch at the block's northeast corner. The ``det_`` pins lie on the notch's
inner vertical edge. The MAC must present ``det_tdata`` and its control 330 ps
after ``clk`` at the block's ports, and take ``det_tready`` within 330 ps
before the next edge. The MAC may hold a beat for any time: ``det_tready``
stays low while the queue of the beat's radar is full, and a silent or blocked
radar delays the others for at most the programmed timeout.

Grid stream
-----------

The grid stream goes to the NoC from the south edge, with 470 ps of budget
outside the block each way. The NoC may back-pressure it without limit. One
pass is 1024 beats, and a new epoch's detections wait in the queues and then
at ``det_tready`` until the pass ends, so back-pressure for longer than the
queues can absorb stalls the radars' stream.

Registers
---------

The AXI4-Lite slave is on the west edge, with 840 ps of budget outside the
block each way against ``clk_cfg``. It serves one access at a time.

Power
-----

The block is fed on its M9 straps. The IR-drop budget of 3% per rail is the
block's own. Where the SoC's grid adds its own drop above M9, the budgets of
the two levels add, so the SoC must keep its part within what the chip's
total allows.

Hand-off views
--------------

The block is delivered as a GDS, a LEF abstract, a Liberty view per corner, a
netlist, extracted parasitics and the constraints of both modes. ``make views``
writes them from the final layout into ``build/views``. The abstract and the
Liberty views are also kept in ``views/``.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``egf.gds``
   * - abstract
     - ``egf.lef``
   * - timing models (SS, TT, FF)
     - ``egf_ss.lib``, ``egf_tt.lib``, ``egf_ff.lib``
   * - netlist, without and with supply pins
     - ``egf.v``, ``egf_pg.v``
   * - parasitics per corner
     - ``egf_ss.spef``, ``egf_tt.spef``, ``egf_ff.spef``
   * - constraints per mode and corner
     - ``egf_func_ss.sdc`` to ``egf_shift_ff.sdc``

The abstract's size is the bounding box. The L-shaped outline is stated by an
``OVERLAP`` polygon, so the technology LEF must declare an ``OVERLAP`` layer,
which ASAP7's declares only in a comment. No obstruction covers the notch. The
supply pins are the M9 straps and the M8 straps over the SRAMs.

The Liberty views and the constraints time the clock ports with no driving
cell, so their arcs start at the block's clock pins. The port delays of the
constraints are numbers from the ideal clock edge that include the register
clock arrival of their corner, so each corner has its own file.
