Global routing without overflow
===============================

Every routed layout up to run make-signoff ended global routing with a few
tracks of overflow, which detailed routing then cleared. Run route-strips took
the committed netlist of 55,220 cells through the same flow with one change of
the floorplan, and global routing ended with none.

Cause
-----

After the repairs of the routing stage, the global router reported:

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

Its congestion report placed all of them in the two rows of gcells between
the south edge of the die and bank 2, at x = 151.0 to 184.7 um and y = 0 to
1.14 um, on M2 and M4. The nets over those edges (``_010453_``, ``_010683_``,
``_035982_``, ``_060746_`` and others) are of two kinds:

- the read data of bank 3 (``u_grid.u_bank3.u_ram/rd_out``), which runs west
  to the read multiplexer and the adders placed beside the stream-out, at
  x = 130 to 148 um;
- the next write data of bank 3, from those adders back east to the update
  registers of ``u_grid.g_update[3]`` in the channel of pair B, at x = 188 to
  196 um.

Both buses cross bank 2, whose macro blocks M1 to M4. Above it, M6 has over a
thousand free tracks. The strip between the die edge and the bank is 1.1 um high
and holds 22 tracks on M2 and M4, and the lowest bits of both buses, whose
cells stand in the first rows, took it as the shortest way. The congestion
rounds could not move the last of them, since every other way is longer. The
placement of the adders beside the stream-out is not itself wrong: the
stream-out needs the read data of every bank, so with the adders in the
channel the same number of wires would cross, as the aged write-back data
instead of the next write data.

Fix
---

``flow/macros.tcl`` blocks the strip under each bank on M2, M3 and M4, the
layers that the bank blocks itself, leaving the row halo beside the pin edge
free for the escapes. The buses then cross above the bank on M5 to M7. No
global routing adjustment was changed.

.. list-table::
   :header-rows: 1

   * - figure
     - make-signoff
     - route-strips
   * - overflow after the first routes and congestion rounds
     - 14 tracks on 10 edges
     - none
   * - overflow after the repairs of the routing stage
     - 5 tracks on 5 edges
     - none
   * - global route wire length
     - 698,922 um
     - 705,242 um
   * - share of the die above 100% of what detailed routing can fill
     - 2.0%
     - 3.1%
   * - tightest area
     - (85.5, 8.0) um, over bank 1, 117%
     - (156.2, 51.3) um, over bank 2, 117%
   * - detailed routing markers after the ECO
     - 0
     - 0

The picture ``runs/congestion_pair_b.png`` shows the demand from the route
guides, in nets per gcell on M2 and M4, over x = 140 to 225 um and y = 0 to
6 um, before (run make-signoff) and after (run closure, whose strips run to
0.2 um from the pin edge, see below). It was drawn by
``flow/congestion_picture.py`` (make target ``layout-congestion-picture``).
The strip under bank 2 is full before and empty after. The gcells at 24 or
more nets left of bank 2 lie over the stream-out's cell rows, where M2 also
carries the pins' own wiring.

Sign-off's slack, electrical, clocks and routing checks on the ECO layout of
the same run (``--only``, its own folder) passed: setup +27.5 ps at SS, hold
+0.7 ps at FF in shift (``scan_in[1]`` to a scan input in ``g_update[0]``),
clock-pin slew 23.4 ps at TT. The ECO then kept a hold margin of 5 ps at the
scan inputs, and now keeps 10 ps, since the flow's extraction had read that
path at +7.1 ps.

The cost is the wire above bank 2: 3.1% of the die, over the two inner
banks, is now above what detailed routing can fill in the global router's
estimate, against 2.0% before. Detailed routing cleared it without a marker.

Run route-strips left the row halo beside each pin edge open, 3.24 um of the
strip. In run closure, with the register copies, one track of overflow
remained there, under bank 2 next to its pins. A strip across the whole bank
width broke the metal spacing of the lowest bank pin, which starts at the
bank's lower edge (four markers, one per bank). The strips now stop 0.2 um
short of the pin edge, and run closure ended global routing without overflow
and detailed routing without a marker.

