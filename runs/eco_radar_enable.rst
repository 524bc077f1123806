Radar enable ECO
================

The radar enable of release 1.2 was made by ``make eco-layout`` on the final
database of the base (run base-1.2): ``eco/radar_enable.tcl`` maps the logic
list ``eco/radar_enable.eco`` onto the base's spare cells, rewires the base
pins that the list names, stitches the new flops into chains, and routes the
changed nets again. The list itself was proven before any layout work
(``make eco-list-proof``), the patched RTL's synthesis against the patched
RTL and the list on the base's synthesized netlist against that synthesis,
register by register. Both proofs pass, and the second fails as it must on a
list whose buffer pass is an OR (``make eco-list-proof-bad``, which names
the two points that differ, ``u_s1_gate`` and ``s1_valid``).

Trial mapping
-------------

Before the base was frozen, the first list (70 gates and 8 flops) was
mapped onto the spares of a placed base by ``make eco-trial`` (run
eco-trial-placed). Every cell found a spare of its kind, at most 39.7 um and
on average 18.1 um from the place that its connections give, so the plan of
52 groups was kept:

.. code-block:: text

   trial: 78 cells mapped, distance from place 39.7 um at most, 18.1 um on average

Trials on a routed base
-----------------------

The ECO was then run on the routed base of the spare runs, before the base
of release 1.2 was built in this repository. Three causes were found and
mended in turn.

.. list-table:: ECO trials on a routed base with spares (flow timer, extracted wires)
   :header-rows: 1

   * - run
     - change
     - worst setup at SS
     - worst hold
   * - eco-trial-d-pin
     - the disabled-and-empty term in front of each timed-out register's D pin
     - -39.6 ps (``timed_out[2]``)
     - +2.6 ps (a ``clk_cfg`` to ``clk`` crossing)
   * - eco-trial-buffers
     - a spare buffer on each ``clk_cfg`` to ``clk`` crossing, cells in front
       of a D pin mapped first
     - -39.9 ps (``timed_out[2]``)
     - +8.9 ps
   * - eco-trial-register
     - the term as a register of its own, ORed on the timed-out register's
       loads
     - -32.5 ps (from the new register into ``u_queues.pending``)
     - +6.6 ps
   * - eco-trial-anchored
     - the OR placed at the register whose loads it takes over
     - -2.0 ps (a base path from ``drain_req``)
     - +8.2 ps
   * - eco-trial-near
     - cells that load a base net placed nearest to it
     - +14.6 ps (the base's own worst path)
     - +8.1 ps

In run eco-trial-d-pin the timed-out registers' D paths failed. Their worst
path runs from the occupancy registers through the input buffer's leave and
the timeout restart into the counter's compare, and the AO21 in front of the
D pin, 43 um away, added 59 ps:

.. code-block:: text

      9   11.5   56.3   53.4  709.8 v _089806_/Y (AND2x2_ASAP7_75t_L)
      3    3.4   36.2   51.6  761.4 v _096801_/Y (AO21x1_ASAP7_75t_L)
   ...
      1    5.5   73.7   39.9 1130.2 ^ _097052_/Y (OAI21x1_ASAP7_75t_L)
      1    6.2   81.4   58.6 1188.8 ^ spare_g32_ao21_0/Y (AO21x1_ASAP7_75t_L)
                             -39.5   slack (VIOLATED)

The paths that start at the timed-out registers have 108 ps or more to spare,
so the RTL patch was changed to keep the term in a register of its own and
OR it on the timed-out register's loads. The crossings from ``clk_cfg`` held
hold by only 2.6 ps at FF, and each got a spare buffer (run
eco-trial-buffers). In run eco-trial-register the OR had been placed by the mean of its loads, which
are spread over the merger, so it stood 62 um from the register, and a path
into ``u_queues.pending`` missed by 32.5 ps. With the OR at the register
(run eco-trial-anchored), the last miss was a path of the base from
``drain_req`` into ``u_queues.pending``, slowed by a new load on
``drain_req``'s output 58 um away. With each cell that loads a base net
placed nearest to that net (run eco-trial-near), every new path met, and
the layout's worst setup was the base's own.

The ECO on the base of release 1.2
----------------------------------

Run radar-enable is ``make eco-layout`` on the base of run base-1.2. It used
90 spares (78 gates and 12 flops), routed 182 nets again, and the router
left no violation. The flow's timer on its extraction gave +20.3 ps of
setup and +8.2 ps of hold, those of the base. The ECO's report lists each
function with its spare, the farthest load and the worst slack of its paths
at SS and FF (``build/flow/reports/asap7/egf/radar_enable/6_0_radar_enable.rpt``,
copied to ``runs/eco_radar_enable.rpt``). Its new paths meet by 99.4 ps or
more at SS and 14.6 ps or more at FF. Its lowest lines:

.. code-block:: text

   function               kind   spare                 master               reach_um  ss_ps  ff_ps
   timed_out_n[2]         AND2   spare_g41_and2_0      AND2x2_ASAP7_75t_L       16.3   99.4   80.6
   disabled_empty_n[2]    FLOP   spare_g41_sdfh_2      SDFHx1_ASAP7_75t_L        0.7  113.7   14.6
   disabled_empty_n[1]    FLOP   spare_g41_sdfh_1      SDFHx1_ASAP7_75t_L       26.0  114.1   18.7

.. code-block:: text

   eco: 4 flops of clk_cfg put into a chain between u_regs.u_slave.write_word\[3\]$_SDFFE_PP0P_ and u_regs.u_slave.write_word\[5\]$_SDFFE_PP0P_
   eco: 8 flops of clk put into a chain between u_merger.all_silent$_SDFF_PP0_ and u_merger.idle\[3\]$_SDFFE_PP1P_
   eco: 90 spare cells used, 182 nets routed again

Wires that the ECO changed
--------------------------

``make eco-net-changes`` compares the signal nets of the base's final DEF
(run base-1.2) with those of the ECO'd layout (run radar-enable), the two
DEFs whose hashes sign-off's reports of runs radar-enable and release-1.2
list. A net is new, rewired (its pins differ) or moved (the same pins,
other wires); each cell gives the wire statements by layer that differ, in
the base and in the ECO:

.. code-block:: text

   kind      nets         M1         M2         M3         M4         M5         M6         M7
   new         90     0/211      0/678      0/563      0/597      0/748      0/296      0/59
   removed      0     0/0        0/0        0/0        0/0        0/0        0/0        0/0
   rewired     92   377/256   1191/1062   705/868    302/650    140/685     32/303      6/64
   moved       12     3/3       16/19      10/15      13/18      11/21       4/12       1/3
   net changes: 194 nets differ; layers with differing wires: M1 M2 M3 M4 M5 M6 M7; segments per layer as start/end
   moved: _008006_ _015095_ _016742_ _022823_ _034148_ _035586_ _040681_ _054111_ net1519 net1562 net2432 net853

The 194 nets are sign-off's ``nets_rerouted``: the 182 that the ECO routed
again (90 new, 92 whose pins it changed) and 12 neighbours whose wires the
router's incremental pass moved. The moved segments lie on M1 to M7, and
the patch's own nets change wires on each of those layers, so holding the
12 neighbours (the method of making every other net special, routing the
changed nets alone and splicing their wiring into the DEF) would have left
no further metal layer unchanged; it was not used. No signal wire on M8 or
M9 differs. ``make eco-net-changes-bad`` shows the comparison failing on a
DEF whose net count disagrees with its section header.
