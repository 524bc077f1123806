First routed layout
===================

The synthesized netlist of 55,059 cells was taken from the floorplan through
placement, the clock trees, global and detailed routing, fill, extraction and
the GDS on the frozen outline, in four passes. Each pass stopped at a fault of
the layout scripts, which was fixed before the next one.

Scan outputs
------------

The chains of ``clk`` end on flops without reset, so ``scan_out[0]`` to
``scan_out[5]`` were unknown after reset, where the RTL ties them low.
``flow/scan_stitch.tcl`` now puts an ``AND2x2`` with ``scan_en`` on its
second input between the last flop of each chain and the output buffer. The
floorplan check traces chains through that gate. ``scan_en`` keeps the buffer
tree that the placement repair builds, with 10,026 loads and none driven
directly by the port.

SRAM pins off the tracks
------------------------

The first global route stopped before it routed anything:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_grid.u_bank0.u_ram/rd_out[0] (fakeram7_256x256).
   2500 pins have none ... 2500 pins of blocks lie on no track of their layer

Every SRAM pin is an M4 stub on the west edge, at 0.060 um plus a multiple of
0.048 um from the macro's origin, and the M4 tracks lie at 0.012 um plus a
multiple of 0.048 um. The banks stood on the core's south edge at
y = 1.08 um, half a pitch off the tracks, and the queue SRAMs on a row edge.
``flow/macros.tcl`` now moves each macro to the nearest y at which its first
signal pin is on a track, the banks up by 0.024 um and the queue SRAMs down.
The floorplan check allows the banks up to one M4 track above the core edge.

Global routing
--------------

With the platform's reserve of a quarter on every layer, global routing ended
with overflow on M6:

.. code-block:: text

   M6              797331        222661           27.93%             2 /  0 / 1347
   Total          5338455        955952           17.91%             6 /  0 / 1441

The overflow lay over bank ``B2``. The macros block M1 to M4, so M6 is the
only horizontal layer across them, and the read and write-back buses between
the stream-out and the channel of bank pair B cross the whole bank there. A
region adjustment cannot give capacity back (it only takes more away, which
raised the overflow to 4,585 tracks), so the reserve was lowered on the layers
where no cell pin needs it. ``flow/global_route.tcl`` sets it, in
``PRE_GLOBAL_ROUTE_TCL``:

.. list-table::
   :header-rows: 1

   * - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - overflow after repair (tracks)
   * - 0.5
     - 0.25
     - 0.25
     - 0.25
     - 0.25
     - 0.25
     - 1,246
   * - 0.5
     - 0.25
     - 0.25
     - 0.25
     - 0.1
     - 0.25
     - 136
   * - 0.5
     - 0.25
     - 0.25
     - 0.25
     - 0
     - 0.25
     - 5
   * - 0.4
     - 0.25
     - 0.2
     - 0.25
     - 0
     - 0.25
     - 1 to 17

What is left lies in the strip under bank ``B2`` and the mouth of pair B's
channel, between the die's south edge and the banks, on M2 and M4. Its nets
are bank 2 and bank 3 read data and the write data of update unit 3, which is
driven from logic in the stream-out. Registers for these buses at each bank
pair were written and simulated, but were not taken into the frozen RTL,
because they add 1,614 cells and a point of utilization. The last figure varies from 1 to 17 tracks with the hold buffers
that repair adds at global routing. 100 rounds in place of 30
(``GLOBAL_ROUTE_ARGS``) end the same, at 5 tracks before repair.

Detection pins on the notch
---------------------------

Detailed routing then ended with 533 markers, all at the ``det_`` pins:

.. code-block:: text

   [WARNING DRT-9950] 266 violations lie between ports or fixed metal and a notch of the die,
   which counts as an obstruction (first: det_tdata[0]). No wire mends them.
   Violations left: 266 Lef58SpacingEndOfLine on M4, 266 Short on M4, 1 Short on M6.

The router takes the notch for an obstruction, and for wide metal, which M4
must clear by 72 nm. The pins ended on the notch's edge. With one track of
clearance (48 nm) the shorts and the end-of-line markers went, and 266 spacing
markers stayed. ``flow/pins.tcl`` now ends each pin two tracks (96 nm) short
of the edge, and the floorplan check allows that.

Electrical and shift hold
-------------------------

The timing and electrical checks of sign-off on the layouts of passes 3 and 4
failed three items:

.. code-block:: text

   fail slew/func/SS: 24 pins over; worst rebuffer5295/A 0.3279 ns (at most 0.32)
   fail port_buffers: 10 ports meet logic with no buffer or pad between: det_tdata[11], det_tdata[25],
        scan_out[0], scan_out[1], scan_out[2] and 5 more
   fail hold/shift/FF: -0.003371 ns (at least 0), scan_in[1] to
        u_grid.g_update[0].u_update.wdata[49]$_DFF_P_/SI; 3 of 21142 endpoints miss

The pins over the slew limit are inverters of the ``scan_en`` tree. The
functional constraints hold ``scan_en`` at 0, so the timer gives the tree no
slew and no repair looks at it. The port buffers that placement puts on the
ports were removed by setup repair where a path gained by it, and the scan
outputs' buffers with them. The shift constraints time every scan port against
both clocks, and the flow repairs hold in the functional mode alone, where
``scan_in`` meets ``clk`` only.

``flow/post_resize.tcl`` (``POST_RESIZE_TCL``) now gives every switching port
a buffer where it has none, on a net of its own, and keeps every port buffer
with ``dont_touch``. It then lifts the constant on ``scan_en`` and repairs the
design with a fifth of the slew and load limits in hand (11 slew violations at the
placement of pass 6). ``flow/post_cts.tcl`` repairs hold a second time under
the shift constraints (265 buffers), and reads the functional ones again.

A first version of the port buffers moved the port to the new net, so that the
netlist's net named after the port was driven from inside. Sign-off's
structure and equivalence checks failed on it (loops through the buffers,
two undriven pins and ten nets with two drivers). The port now keeps its net
and the cells move behind the buffer.

Fill and finish
---------------

Fillers and decaps (102,291 cells) are placed in ``PRE_DETAIL_ROUTE_TCL``
(``flow/pre_route.tcl``), so that the router sees their M1 shapes. The
final report sets the resistance of M8 and M9 (``flow/final_report.tcl``),
which the platform leaves at zero, and reports the clock trees and slack on
the extracted layout (``flow/routed_report.tcl``). ``make layout-finish`` now
also streams the GDS. The database, the DEF and the netlist are written before
extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - pass
     - stopped at
     - overflow (tracks)
     - router markers
     - setup WNS (ps)
     - hold WNS (ps)
   * - 1
     - global route, DRT-0073
     -
     -
     -
     -
   * - 2
     - detailed route
     - 1
     - 533
     -
     -
   * - 3
     - detailed route
     - 17
     - 266
     - +10.9
     - +7.4
   * - 4
     - GDS
     - 16
     - 0
     - +17.7
     - +7.7
   * - 5
     - GDS, netlist with the shortened products
     - 1
     - 0
     - +23.8
     - +6.5
   * - 6
     - GDS
     - 1
     - 0
     - +17.1
     - +7.5

Slack is the flow's own reading of the extracted layout over both corners.
Passes 1 to 4 used the netlist of the first placement. Pass 5 took the netlist
with the compensation and bank pair changes, with the first version of the
port buffers and the ``scan_en`` repair. Pass 6 has the corrected port
buffers and the shift hold repair. The overflow of pass 6 is one track on one
gcell edge in the strip under bank ``B2``, which detailed routing cleared.
