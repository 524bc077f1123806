Static drop and the upper vias of the grid
==========================================

The first whole sign-off run (layout of pass 6 in the record of the first
routed layout) failed two checks on the power grid:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 6.4137 % (at most 3), 44.9 mV at _105756_ (188.379, 85.32)
   FAIL  drc          3 of 4 items passed
           fail rule/V6.S.1-2-3: 141 of 'Min. spacing between V6 : 45nm' at (154.98, 6.53) in egf,
           (154.98, 7.30) in egf, (154.98, 5.76) in egf and 138 more; stock blocks have none

Drop
----

Sign-off prices M1 at 1.268 ohm a square, so an 18 nm rail runs at about
70 ohm/um, against some 100 ohm for a whole stack of single cuts from M1 to
M9. The drop is therefore set by the longest run of rail from the nearest
strap of its net. With the straps of each net 10.8 um apart that run is
5.4 um in open rows, and up to 10 um where a row starts beside a macro halo
and the first strap of its net lies further in. The worst node is of that
kind: the first cell of a row at the mouth of bank pair B's channel, beside
``B2`` and 10 um from the VSS strap at x = 198.2 um. VDD came to 19.5 mV
(2.8%), and VSS passed 21 mV (3%) in eleven regions of 20 by 10 um.

The M9 straps of each net now stand 5.4 um apart (``flow/pdn.tcl``, pitch
5.4 um, 1.74 um between the two nets), which halves the longest run of rail.
The straps take twice the stacks through M2 to M8, and global routing kept
its overflow at 5 to 6 tracks.

Upper vias
----------

The markers lie over bank ``B2``, in the stacks from the SRAMs' M4 supply
pins to M9, which take two cuts side by side (``-max_columns 2``) at a pitch
that leaves the V6 cuts 34 nm apart. Those stacks now keep a cut pitch of
80 nm; pdngen widens it to 98 nm on V8, where the cuts are larger.

.. list-table::
   :header-rows: 1

   * - layout
     - M9 pitch of a net (um)
     - VDD drop
     - VSS drop
     - V6.S markers
   * - pass 6
     - 10.8
     - 19.5 mV (2.8%)
     - 44.9 mV (6.4%)
     - 141
   * - pass 7 (denser straps)
     - 5.4
     - within 3%
     - within 3%
     - not run
   * - pass 8 and its ECO (denser straps, cut pitch)
     - 5.4
     - within 3%
     - within 3%
     - 0

On the signed-off layout the worst drop of the two nets is 14.4 mV (2.06%).

Drop is static, at the workload's power (77.9 mW at the typical corner), with
the estimated 8 mW and 4 mW of the macros, so it is an estimate.
