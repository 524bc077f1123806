Register duplication
====================

Registers whose loads are many or far apart are copied on the placed
database, before the clock tree, by ``flow/duplicate.tcl``. The run below
was made on the detailed placement of the frozen outline that the record of
the placed timing describes (55,059 cells, before the products were
restructured), at the slow corner with estimated placement parasitics and
ideal clocks.

Copies made in the RTL
----------------------

The placed timing of the frozen outline (run place-frozen) showed
compensation registers whose loads lie far apart. The ``xr`` result was copied
with the ``yr`` result, since both feed a sine and a cosine product. Each was copied in the RTL,
one copy for each multiplier that it feeds, and each copy carries its
original's name with a suffix or a second index:

.. list-table::
   :header-rows: 1

   * - original
     - copies
     - placed slack before (ps)
     - placed slack after (ps)
   * - ``u_comp.dt_1``
     - ``u_comp.dt_dy_1``, ``u_comp.dt_psi_1``
     - -16.9
     - +13.2
   * - ``u_comp.u_xr.result[0]``
     - ``u_comp.u_xr.result[1]``
     - not among the 20 worst
     - not among the 20 worst
   * - ``u_comp.u_yr.result[0]``
     - ``u_comp.u_yr.result[1]``
     - -15.3
     - not among the 20 worst

These copies are proven equal to the RTL with the rest of the design: the
equivalence check of the synthesized and the placed netlists, and sign-off's
``equiv`` and ``rtl`` checks on the routed layout, pass. The script below
makes further copies on the placed database.

Selection
---------

A register is copied when its output is within 5% of the period (46.9 ps)
of failing and it has at least 16 loads behind its buffers and inverters, or
loads that span 30 um or more. The worst path through it must also reach
its first logic cell more than a tenth of the period (93.7 ps) after its
output, so that the fan-out and not the logic is what a copy can shorten.
Its data input must keep the 5% margin as well, because each copy adds a
load to the net that drives it. The ``dt_1`` bits, for example, lie on
failing paths and have up to 44 loads, but their trees take at most 39 ps,
so they were not copied.

The loads are split into clusters by k-means, one per 32 loads with two to
four clusters, and clusters of fewer than four loads are merged into the
others. A copy is placed at the centroid of each cluster but the
one nearest the original. Every input of a copy is on the same net as the
same input of the original, so the copy holds the original's value from the
first clock edge on. A copy is named after its original with the suffix
``_dup1``, ``_dup2`` and so on.

The old buffer tree is removed. In each cluster the four loads with the
least slack are driven by the register itself, and the rest by a buffer or
an inverter for every 12 loads, of the strongest kinds that the old tree
used. An original that lies more than 10 um from the centroid of its own
cluster is moved there as well. Scan inputs of the copies, and of a moved
original, are fed through a small buffer beside the original's old place, so
that the long wires stay off the functional net of the flop before it in the
chain. The chains are left as they are, and the copies are not on them. A
copy that then fails at its data input is moved halfway back, up to three
times. The repair of slew and capacitance and a legalization follow.

Result
------

.. code-block:: text

   register copies, slow corner, estimated placement parasitics, ideal clocks
   36 registers copied 47 times, slack limit 46.9 ps, fan-out delay limit 93.7 ps

The netlist grew by 185 cells: 47 registers, 88 buffers and 50 inverters
net of the removed trees. The worst slack through each original and its
copies is given below.

.. list-table::
   :header-rows: 1

   * - original
     - loads
     - copies
     - loads after
     - slack before (ps)
     - slack after (ps)
   * - ``u_comp.cm_inc[0]$_DFF_P_``
     - 93
     - 2
     - 28/33/32
     - 39.2
     - 87.5
   * - ``u_comp.cm_inc[1]$_DFF_P_``
     - 115
     - 3
     - 25/35/32/23
     - 37.9
     - 40.7
   * - ``u_comp.cm_inc[2]$_DFF_P_``
     - 117
     - 3
     - 36/31/30/20
     - 46.8
     - 105.2
   * - ``u_comp.cm_inc[3]$_DFF_P_``
     - 135
     - 3
     - 38/41/36/20
     - 44.3
     - 103.2
   * - ``u_comp.cm_inc[7]$_DFF_P_``
     - 125
     - 3
     - 39/35/17/34
     - 34.5
     - 80.6
   * - ``u_comp.u_phi.u_cosine_interpolation.result[0]$_DFF_P_``
     - 27
     - 1
     - 14/13
     - 13.1
     - 79.1
   * - ``u_comp.u_phi.u_cosine_interpolation.result[1]$_DFF_P_``
     - 28
     - 1
     - 15/13
     - 10.5
     - 47.9
   * - ``u_comp.u_phi.u_cosine_interpolation.result[2]$_DFF_P_``
     - 30
     - 1
     - 15/15
     - 17.7
     - 82.1
   * - ``u_comp.u_phi.u_cosine_interpolation.result[3]$_DFF_P_``
     - 30
     - 1
     - 16/14
     - 26.2
     - 101.5
   * - ``u_comp.u_phi.u_cosine_interpolation.result[5]$_DFF_P_``
     - 33
     - 1
     - 16/17
     - 38.9
     - 89.8
   * - ``u_comp.u_phi.u_sine_interpolation.result[12]$_DFF_P_``
     - 39
     - 1
     - 21/18
     - 44.8
     - 65.4
   * - ``u_comp.u_phi.u_sine_interpolation.result[1]$_DFF_P_``
     - 32
     - 1
     - 20/12
     - 10.7
     - 65.8
   * - ``u_comp.u_phi.u_sine_interpolation.result[6]$_DFF_P_``
     - 32
     - 1
     - 17/15
     - 37.3
     - 117.1
   * - ``u_comp.u_xr.result[11]$_DFF_P_``
     - 59
     - 1
     - 31/28
     - 42.0
     - 94.7
   * - ``u_comp.u_xr.result[12]$_DFF_P_``
     - 60
     - 1
     - 31/29
     - 28.4
     - 93.4
   * - ``u_comp.u_xr.result[13]$_DFF_P_``
     - 58
     - 1
     - 26/32
     - 26.0
     - 97.7
   * - ``u_comp.u_xr.result[14]$_DFF_P_``
     - 58
     - 1
     - 26/32
     - 26.1
     - 116.7
   * - ``u_comp.u_xr.result[7]$_DFF_P_``
     - 56
     - 1
     - 28/28
     - 43.6
     - 113.8
   * - ``u_comp.u_yr.result[10]$_DFF_P_``
     - 58
     - 1
     - 27/31
     - 41.3
     - 133.9
   * - ``u_comp.u_yr.result[11]$_DFF_P_``
     - 61
     - 1
     - 27/34
     - 44.7
     - 149.5
   * - ``u_comp.u_yr.result[15]$_DFF_P_``
     - 54
     - 1
     - 28/26
     - 23.9
     - 88.3
   * - ``u_comp.u_yr.result[16]$_DFF_P_``
     - 59
     - 1
     - 31/28
     - 46.7
     - 8.6
   * - ``u_comp.u_yr.result[2]$_DFF_P_``
     - 56
     - 1
     - 26/30
     - 25.2
     - 98.3
   * - ``u_comp.u_yr.result[4]$_DFF_P_``
     - 57
     - 1
     - 25/32
     - 41.0
     - 75.4
   * - ``u_comp.u_yr.result[5]$_DFF_P_``
     - 58
     - 1
     - 27/31
     - 37.3
     - 93.4
   * - ``u_comp.u_yr.result[7]$_DFF_P_``
     - 52
     - 1
     - 26/26
     - 18.0
     - 86.5
   * - ``u_grid.g_update[3].u_update.offset[2]$_DFF_P_``
     - 185
     - 3
     - 58/42/37/48
     - -4.7
     - 2.5
   * - ``u_ingress.s1_since_ref[26]$_DFFE_PP_``
     - 60
     - 1
     - 33/27
     - 29.4
     - 69.5
   * - ``u_ingress.s1_since_ref[27]$_DFFE_PP_``
     - 59
     - 1
     - 32/27
     - 29.2
     - 112.2
   * - ``u_ingress.s1_since_ref[3]$_DFFE_PP_``
     - 61
     - 1
     - 32/29
     - 32.3
     - 60.5
   * - ``u_ingress.s1_since_ref[4]$_DFFE_PP_``
     - 53
     - 1
     - 28/25
     - 17.7
     - 83.9
   * - ``u_ingress.s1_since_ref[5]$_DFFE_PP_``
     - 59
     - 1
     - 31/28
     - 22.2
     - 56.2
   * - ``u_ingress.s1_since_ref[7]$_DFFE_PP_``
     - 56
     - 1
     - 29/27
     - 37.6
     - 109.7
   * - ``u_merger.epoch_vx[1]$_DFFE_PP_``
     - 39
     - 1
     - 21/18
     - 43.5
     - 63.0
   * - ``u_merger.epoch_vx[8]$_DFFE_PP_``
     - 40
     - 1
     - 15/25
     - 15.5
     - 77.1
   * - ``u_merger.epoch_vy[14]$_DFFE_PP_``
     - 41
     - 1
     - 14/27
     - 45.5
     - 115.9

Every copied register gained slack except ``u_comp.u_yr.result[16]``, which
lost 38.1 ps but still meets. The cause was not traced.

Stages after the merger
-----------------------

Endpoints are grouped by the cycle in which the release first reaches them,
counted in register stages from the release register, and by unit. The worst
slack of each group, copies included, is:

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - endpoints
     - worst before (ps)
     - worst after (ps)
   * - 1
     - compensation
     - 97
     - 4.6
     - 4.6
   * - 2
     - compensation
     - 333
     - -16.9
     - -16.9
   * - 3
     - compensation
     - 207
     - 12.1
     - 12.1
   * - 4
     - compensation
     - 163
     - 8.4
     - 8.4
   * - 5
     - compensation
     - 248
     - 2.1
     - 1.2
   * - 6
     - compensation
     - 93
     - -58.2
     - -58.2
   * - 7
     - compensation
     - 232
     - -15.3
     - -14.2
   * - 8
     - compensation
     - 88
     - -35.0
     - -35.0
   * - 9
     - compensation
     - 32
     - -6.8
     - -6.8
   * - 10
     - compensation
     - 66
     - 55.0
     - 55.0
   * - 11
     - compensation
     - 44
     - 211.6
     - 211.6
   * - 12
     - sensor model
     - 92
     - 5.4
     - 4.3
   * - 13
     - row scheduler
     - 102
     - 426.2
     - 426.2
   * - 13
     - lanes
     - 64
     - 3.4
     - 2.3
   * - 13
     - bank update units
     - 139
     - 201.6
     - 201.6
   * - 14
     - row scheduler
     - 2
     - 504.3
     - 504.3
   * - 14
     - bank update units
     - 1284
     - -44.1
     - -44.1
   * - 15
     - row scheduler
     - 2
     - 503.6
     - 503.6
   * - 15
     - bank update units
     - 4
     - 449.2
     - 449.2
   * - 16
     - row scheduler
     - 2
     - 501.1
     - 501.1

The worst path of each stage is set by its logic and not by a fan-out: the
second stage of ``range * cos`` in cycle 6, the partial products of
``yaw_rate * dt`` and ``velocity * dt`` in cycle 2, and the select and add
after the read of bank 3, which this grouping places in cycle 14. These did
not move. The total negative slack on ``clk`` went from -426.9 ps to
-423.2 ps. The losses of about 1 ps in cycles 5, 12 and 13 were not
traced.

Equivalence
-----------

The duplicated netlist was written from the database and compared with the
RTL by the Makefile's equivalence target. The check found no difference, but
it ended without a proof when its 1800 s budget ran out. The same placement
without copies was proven equal in under a minute, and a netlist with only
two copies (``u_merger.epoch_vx[1]`` and ``[8]``) ended without a proof as
well, so the copies themselves keep the proof from closing. None of the
copied registers has a reset, so a copy and its original can power up with
different values and agree only from the first clock edge on. Three changes
to the check were tried on the full netlist, and each ended without a proof:
copies renamed, the first cycles left unseen, and registers without a reset
made to power up with equal values. The cause is not known. The copies are
therefore not yet proven equal, and the script is not part of the layout
flow until they are.

Open items
----------

- Equivalence of the copies, as above.
- The floorplan check and the scan chain trace count every scan flop that is
  not on a chain, and they will fail on the 47 copies until a copy whose scan
  input comes from its original's is accepted.
- The run was made on the placement before the products were restructured.
  The script finds its registers by query and was also run on another
  placement of the block, where it copied 19 registers 21 times.
- The effect behind the clock tree and its repair was not measured.
