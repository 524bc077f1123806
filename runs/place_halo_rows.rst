Macro halos as placement blockages
==================================

The first macro script kept the space beside each macro's pin edge free with
hard placement blockages, 3.13 um wide on the bank pin edges and 1.62 um on the
queue SRAMs, while the rows were cut 1.08 um from every macro. Detailed
placement then failed:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1896).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Cause
-----

The end caps and taps are inserted at the ends of the rows that the row halo
leaves, which lay inside the wider blockages, so 1896 fixed cells stood under a
blockage.

Fix
---

The pin edge's free width is now kept by the row halo itself
(``MACRO_ROWS_HALO_X`` of 3.24 um), and the macro script fails if the width that
the pin density asks for is larger. No placement blockage is left around the
macros.

.. list-table::
   :header-rows: 1

   * - halo
     - cells under a blockage
     - detailed placement
   * - blockages 3.13 and 1.62 um, rows cut at 1.08 um
     - 1896
     - failed
   * - rows cut at 3.24 um
     - 0
     - passed
