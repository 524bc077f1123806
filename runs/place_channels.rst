Update units held in the bank channels
======================================

The floorplan places each bank pair with its pin edges facing a 37.15 um
channel, which is meant to hold the update units of both banks and their hold
buffers. In the placed block the channel of pair B (between ``B2`` and ``B3``)
is nearly empty. Nine in ten registers of bank 3's update unit lie between x
129 and 193 um, on both sides of bank 2 (x 151.7 to 184.9 um), and the logic in
their fan-in has its median at x 139 um, in the stream-out between the pairs,
while bank 3's pins are at x 222 um. Its read path then crosses bank 2:

.. code-block:: text

     3   22.66  239.80  239.80 v u_grid.u_bank3.u_ram/rd_out[128] (fakeram7_256x256)
     2    6.57  177.77  613.72 v _094599_/SN (FAx1_ASAP7_75t_L)
     1    8.44   71.44  902.09 ^ _095109_/Y (INVx1_ASAP7_75t_L)
                 -44.12   slack (VIOLATED)

Cause
-----

The read data of each bank goes to its update unit and to the stream-out's read
multiplexer, and the stream-out's write-back data goes to the write register of
every update unit through its select. Both buses span from the channel to the
stream-out, so the unit's logic costs no wire length anywhere between them,
and the narrow lane and issue signals from the west pull it toward the lane
band, past bank 2.

Two fences were tried, each as an inclusive region over the channel between the
banks of a pair.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS clk (ps)
     - TNS clk (ps)
     - failing endpoints
     - worst paths
     - routing estimate, top 1%
   * - no fence
     - -58.2
     - -427
     - 25
     - compensation products, bank 3 read
     - 0.98 of the target
   * - registers of each update unit fenced (1,432)
     - -271.2
     - -24,543
     - 562
     - ``delta`` to ``wdata`` in units 0 and 1, logic left in the stream-out
     - 1.12
   * - registers and their fan-in logic fenced (10,748)
     - -179.3
     - -4,654
     - 238
     - stream-out ``aged_sign`` to the write registers of units 2 and 3
     - 2.81

With the registers alone fenced, the logic of units 0 and 1 stayed in the
stream-out, so their ``delta`` to ``wdata`` paths crossed bank 1 twice. With
the logic fenced too, the miss moved to the write-back path, whose stream-out
registers are followed by about ten cells of logic before the bus crosses to
the channels, and the channels grew congested.

Decision
--------

No fence is used, and the macro script keeps the channels free for the placer.
The fix belongs in the grid's RTL: the stream-out's read word and its
write-back word should be registered at each bank pair, so that no path joins
an update unit to the stream-out through logic. The update units can then be
fenced in their channels as planned. The bank 3 read path meets behind the
trial clock tree without this change (see the placed timing record), but its
256-bit buses run over bank 2 on the upper metals, which routing has not yet
judged.
