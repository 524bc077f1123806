M8 straps over the cell rows
============================

The first power grid had M8 straps across the whole core, 0.96 um wide at a
10.8 um pitch, above the M1 followpins and under the M9 straps. The grid
builder then stopped at the floorplan:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 89.6310) - (259.2000, 90.9990) on M1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

M8 runs horizontally, parallel to the rails. Every rail that lies under an M8
strap of the other net, and within about 0.5 um of it, gets no via stack to the
M9 straps anywhere along its length, so roughly one rail in five was cut off.
Straps 0.288 um wide and centred on a rail of their own net still left the
neighbouring rails of the other net unjoined. Straps of 0.12 um passed the
builder but left the rails inside the bank and queue channels cut off from
the grid.

Fix
---

The core grid keeps M1 followpins under M9 straps only, joined by one-cut via
stacks at every crossing. M8 straps are kept to the SRAMs, where no rails run,
in the macro grid, which also stacks the macros' M4 supply pins up to M9.

.. list-table::
   :header-rows: 1

   * - grid
     - channels left
     - rails or straps cut off
   * - M8 at 0.96 um over the core
     - 76
     - not built
   * - M8 at 0.12 um over the core
     - 0
     - 41 parts, in the macro channels
   * - M8 over the SRAMs only
     - 0
     - 0

The static drop was not analyzed at this stage.
