Integration notes
=================

Sabaean-EGF is one flat ASAP7 block, ``egf``, with a detection stream from
the radar-link Ethernet MAC, a grid stream to the NoC, an AXI4-Lite register
slave, two clocks, two resets and eight scan chains. Two instances sit in the
zonal radar fusion SoC. These notes give what the SoC must provide for the
block to work as the Interface document describes, and what the block
delivers. Each figure names the run that made it.

Outline
-------

The die is 256.392 by 192.78 um less a notch of 64.098 by 64.26 um at its
northeast corner (x from 192.294 to 256.392 um, y from 128.52 to 192.78 um),
which is left to the radar-link Ethernet MAC. The outline is frozen with the
RTL. The block keeps its cell rows 1.08 um inside every edge of the L, and
places no cell, wire or supply shape in the notch, where every routing layer
is obstructed during the layout.

The abstract blocks M1 to M9 over the whole L, apart from an opening at each
pin, so the SoC routes nothing across the block. The notch is free on every
layer for the MAC and its wires. The detection pins end 0.096 um (two M4
tracks) short of the notch edge on the layout of run closure-833, as on those before it, and the
abstract leaves that strip open, so a wire from the MAC enters the outline by
that much on M4 to reach them.

Clocks
------

The block is made in two speed grades, which differ in their clocks alone.
``clk`` is shared with the NoC and runs at one eighth of the SoC memory's data
rate.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - ``clk_cfg``
     - SoC memory
   * - 1.067 GHz
     - 937 ps
     - 1874 ps
     - LPDDR5X-8533
   * - 1.2 GHz
     - 833 ps
     - 1666 ps
     - LPDDR5X-9600

``clk_cfg`` is derived from the same source as ``clk``, divided by two, so
that its rising edges coincide with every other rising edge of ``clk``. The
block times every path between the two clocks as synchronous, in one ``clk``
period. The skew between the two clock ports, from the common source, must
stay within 15 ps early or late at every corner, at either grade. The block's
constraints carry that figure as source latency on ``clk_cfg``, so setup and
hold between the clocks hold for any skew inside it. A larger skew needs the
constraints and the layout to be closed again.

The port budgets of the stream and register interfaces count from the mean
clock arrival at the block's registers, which is the clock edge at the port
plus the mean insertion delay below. The SoC balances the registers that face
each interface against that arrival. Insertion is the clock latency from the
port to every register clock pin and SRAM clock pin, taken as the mean of
early and late arrival, on the routed and extracted layout of release 2.0
(run closure-833). One layout serves both grades, so the
figures hold for both.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion (ps)
     - min to max (ps)
     - skew (ps)
     - worst clock pin slew (ps)
   * - ``clk``
     - SS
     - 239.5
     - 144.9 to 258.1
     - 113.2
     - 39.4
   * - ``clk``
     - TT
     - 181.6
     - 110.1 to 196.0
     - 86.0
     - 27.6
   * - ``clk``
     - FF
     - 149.4
     - 89.8 to 161.8
     - 72.0
     - 21.9
   * - ``clk_cfg``
     - SS
     - 239.1
     - 235.9 to 243.0
     - 7.1
     - 32.9
   * - ``clk_cfg``
     - TT
     - 177.8
     - 174.9 to 180.7
     - 5.8
     - 23.8
   * - ``clk_cfg``
     - FF
     - 143.3
     - 140.4 to 146.6
     - 6.2
     - 20.8

The figures include the driving cell that the constraints put on each clock
port, up to the first buffer of the tree. The timing models start at the
clock pins and leave it out. The six SRAM clock pins are on ``clk`` and are
clocked 28 to 57 ps ahead of the mean of the registers that
write them at FF, so they set the minimum and the skew of that tree.

The two trees are matched within 5 ps at SS on the extracted routed layout,
which ``make own-clock`` checks on every routed layout. In run closure-833 ``clk``
ends 0.4 ps after ``clk_cfg`` at SS, 3.8 ps after at TT and 6.1 ps after at FF.

Port timing
-----------

The port delays outside the block are the neighbours' own timing, and stay
the same in picoseconds at both grades. The block takes the rest of the
period less 28 ps of setup uncertainty, counted from the mean clock arrival
above.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside the block, each way (ps)
     - inside at 1.067 GHz (ps)
     - inside at 1.2 GHz (ps)
   * - ``det_``
     - ``clk``
     - 330
     - 579
     - 475
   * - ``grid_``
     - ``clk``
     - 470
     - 439
     - 335
   * - ``cfg_``
     - ``clk_cfg``
     - 840
     - 1006
     - 798

Cycle behaviour
---------------

Both grades behave the same in every cycle, as release 1.2 does. The latency
from a release to the first written footprint row (17 cycles at eight lanes,
19 at four), the spacing of releases and closes, the interval by which the
close trails the last detection, every register with its address, access and reset value,
every format and every rule are the same. One software driver and one
verification of the block in the SoC therefore serve both grades. The driver
sets only ``TIMEOUT`` by grade (below).

Resets
------

``rst_n`` and ``rst_cfg_n`` are active low and may be asserted and released at
any time, each alone or both together, with both clocks running. ``rst_n`` is
the reset of the ``det_`` and ``grid_`` interfaces and ``rst_cfg_n`` the reset
of all three, so the MAC's and the NoC's stream ports must be reset with
either and the AXI4-Lite master with ``rst_cfg_n``. A grid pass that is open when either
reset takes effect ends without its last beat, and ``rst_cfg_n`` drops an
access whose response has not been taken. ``rst_n`` must stay low for at
least 8 cycles of ``clk`` (7.5 ns at 1.067 GHz, 6.7 ns at 1.2 GHz) and
``rst_cfg_n`` for at least 8 cycles of ``clk_cfg`` (15.0 ns and 13.3 ns).
After either reset the block is disarmed and clears its grid. After
``rst_cfg_n`` software writes the tables, poses, time corrections and ego set,
commits them and writes ``START``. After ``rst_n`` alone all of these keep
their values, and software writes only ``START``.

Detections
----------

The detection stream comes from the radar-link Ethernet MAC, which sits in the
notch at the block's northeast corner. The ``det_`` pins lie on the notch's
inner vertical edge. The MAC must present ``det_tdata`` and its control 330 ps
after ``clk`` at the block's ports, and take ``det_tready`` within 330 ps
before the next edge, at either grade. The MAC may hold a beat for any time: ``det_tready``
stays low while the queue of the beat's radar is full, and a silent or blocked
radar delays the others for at most the programmed timeout.

Grid stream
-----------

The grid stream goes to the NoC from the south edge, with 470 ps of budget
outside the block each way at either grade. The NoC may back-pressure it without limit. One
pass is 1024 beats, and a new epoch's detections wait in the queues and then
at ``det_tready`` until the pass ends, so back-pressure for longer than the
queues can absorb stalls the radars' stream.

Registers
---------

The AXI4-Lite slave is on the west edge, with 840 ps of budget outside the
block each way against ``clk_cfg`` at either grade. It serves one access at a
time.

``RADAR_ENABLE`` at 0x03C (see the interface's Radar enable section) came
with the ECO of release 1.2 and is in the RTL from release 2.0. With its
reset value of 0xF the block behaves as release 1.1. Software can take one
radar out of the merge by clearing its bit and put it back by setting it,
without a reset and without stopping the other radars. In releases 1.0 and
1.1 the address gets ``SLVERR``, so software can tell those releases apart.

``TIMEOUT`` counts ``clk`` cycles, so the same value stands for a shorter time
in the faster grade. Its reset value of 1,000,000 is 937 us at 1.067 GHz and
833 us at 1.2 GHz. Software sets it from the clock rate (the interface's
Timeout by grade section), and it is the one register whose value differs by
grade.

Scan
----

In scan shift both clocks must run at 100 MHz, with no divider between the
test clock and either port, and ``scan_en`` high. Each chain stays in one
clock domain, so no chain crosses between the clocks. Every scan output is
gated with ``scan_en`` and is low in the functional mode.

.. list-table::
   :header-rows: 1

   * - chain
     - input and output
     - clock
     - flops
     - bit at the output
   * - 0 to 5
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 1,294, 1,294, 1,295, 1,294, 1,294 and 1,295
     - inverted on chains 2 and 5, true on the others
   * - 6 and 7
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk_cfg``
     - 1,089 each
     - inverted

The flops of each domain are stitched by location at placement
(``flow/scan_stitch.tcl``) and stitched again in the order of the clock tree
once the tree is built (``flow/scan_reorder.tcl``), so the order changes with
the layout. It is given by the delivered netlist alone, in which each chain
runs from ``scan_in[k]`` through the ``SI`` and ``QN`` pins of its ``SDFH``
flops to ``scan_out[k]``. ``scripts/scan_chains.py`` traces it and writes
each chain's length and polarity. The figures above come from that trace on
the netlist of run closure-833, and the scan shift
simulation passed through all eight chains of that netlist. The register copies of the layout stand on
the chains as well, so the lengths and polarities change with the layout.

Power
-----

The block is fed through its M9 straps, which are the supply pins of the
abstract. The abstract also gives the M8 straps over the SRAMs as supply pins,
but the grid is made to be fed at M9 alone. The straps of
``VDD`` and ``VSS`` alternate 2.7 um apart, 0.96 um wide, with a pitch of
5.4 um for each net (``flow/pdn.tcl``, 47 straps of each net in run
closure-833). They run north to south from 1.07 um above the south edge to
1.07 um below the north edge, or to 0.5 um below the notch east of it. The
table of supply straps under Pins gives their positions. The SoC's grid must
connect to every M9 strap, because the block's drop was analysed with each of
them held at the supply.

The static drop limit of 3% per rail covers the whole path from the SoC's
supply to a cell, and the drops of the two levels add. The block's own grid
takes the measured share below, and the SoC's grid down to the block's straps
gets the rest. The block draws more at 1.2 GHz, so its share is taken from
the 1.2 GHz configuration, which holds for the slower grade as well.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3% per rail
     - at 0.7 V (TT)
     - source
   * - block, from the M9 straps to the cells
     - 1.71% on ``VSS``, 1.55% on ``VDD``
     - 12.0 mV
     - run release-2.0-1200, sign-off's static drop of the 1.2 GHz configuration at the
       workload's power
   * - SoC, from its supply to the block's M9 straps
     - at most 1.29%
     - 9.0 mV
     - the rest of the limit

The block's drop rests on the estimated SRAM power, 9.0 mW for each grid bank
and 4.5 mW for each queue SRAM at 1.2 GHz (8 and 4 mW at 1.067 GHz), so it is
an estimate. The block's sign-off holds its
own grid to the whole 3%, so the split above follows the measured figure and
must be taken again from each new layout.

Limits of the timing model
--------------------------

The timing models cover the SS, TT and FF corners in the functional mode. The
shift mode is given by its constraints, for use with the netlist and the
parasitics. The kit's extraction rules hold one process corner, so the three
SPEF views are one extraction. The SRAMs have a typical view only, which the
constraints derate by 10% at every corner, so every figure that rests on them
is an estimate: paths into and out of the SRAMs, the corner timing models in
part, power and static drop. The timing models carry the on-chip variation in
their setup arcs, while their delay arcs are at nominal delay. Their hold and
minimum delay arcs were not checked against the timer.

Hand-off views
--------------

The block is delivered as a GDS, a LEF abstract, a Liberty view per corner, a
netlist, extracted parasitics and the constraints of both modes at both
grades. ``make views`` writes them from the final layout into
``build/views``. The abstract and the Liberty views are also kept in
``views/``. Release 2.0 has one final layout for both grades, so every view
but the constraints serves both. The Liberty views are one a corner, not one
a grade, because their arcs start at the block's clock pins and do not depend
on the period. The ``minimum_period`` of each clock pin is a figure of the
layout, and for the 1.2 GHz grade it must not exceed 833 ps on ``clk`` and
1666 ps on ``clk_cfg``. The constraints are one a mode, corner and grade,
since their clocks and reset bounds follow the grade.

.. list-table::
   :header-rows: 1

   * - view
     - corners
     - modes
     - files
   * - layout
     - all
     - all
     - ``egf.gds``
   * - abstract
     - all
     - all
     - ``egf.lef``
   * - timing models
     - SS, TT, FF
     - functional
     - ``egf_ss.lib``, ``egf_tt.lib``, ``egf_ff.lib``
   * - netlist, without and with supply pins
     - all
     - all
     - ``egf.v``, ``egf_pg.v``
   * - parasitics, one file a corner
     - SS, TT, FF
     - all
     - ``egf_ss.spef``, ``egf_tt.spef``, ``egf_ff.spef``
   * - constraints at 1.067 GHz, one file a mode and corner
     - SS, TT, FF
     - functional and shift
     - ``egf_func_ss.sdc`` to ``egf_shift_ff.sdc``
   * - constraints at 1.2 GHz, one file a mode and corner
     - SS, TT, FF
     - functional and shift
     - ``egf_1200_func_ss.sdc`` to ``egf_1200_shift_ff.sdc``

The abstract's size is the bounding box. The L-shaped outline is stated by an
``OVERLAP`` polygon, so the technology LEF must declare an ``OVERLAP`` layer,
which ASAP7's declares only in a comment. No obstruction covers the notch. The
supply pins are the M9 straps and the M8 straps over the SRAMs.

The Liberty views and the constraints time the clock ports with no driving
cell, so their arcs start at the block's clock pins. The port delays of the
constraints are numbers from the ideal clock edge that include the register
clock arrival of their corner, so each corner has its own file.

The shift constraints hold ``scan_en`` at 1 on the scan enable pin (``SE``) of
every scan flop and leave the ``scan_en`` port and the clock gates free. A
timer that holds the port at 1 passes no rising edge through a clock gate
whose test enable is held, and would leave every register behind a gate
untimed in shift. The spare flops, whose scan enables are tied off, are not
held. With each delivered shift file, OpenSTA times the scan input of every
scan flop for hold (9,944 on the L, 9,948 on the square and on the split-bank
L, run views-shift).

Spare cells
-----------

The base layers of release 2.0 hold 52 groups of spare cells (the
specification's Spare cells section). The radar enable, which release 1.2
made on 90 spares, is in the RTL of release 2.0, so every spare is free for
the next metal-only change. Release 2.1 keeps release 2.0's placement, so its
groups stand at the same places. The tables below give each group's cells on
the final layout of release 2.1 (run closure-21); on release 2.0's final
layout (run closure-833) they are the same but for group 33's centre, 0.1 um
further west.

.. include:: spares.rst

Pins
----

The detection pins lie on the notch's inner vertical edge, facing the MAC, in
name order from the south with ``det_tdata[0]`` first. The grid stream is on
the south edge under the stream-out, between the bank pairs, and the register
slave, clocks, resets and scan ports are on the west edge. The pins on the west and notch edges are on the horizontal layers
M4 and M6, and those on the south edge on the vertical layers M5 and M7.

.. include:: pins.rst

Releases 2.2, 3.1 and 4.2
-------------------------

Releases 2.2, 3.1 and 4.2 replace releases 2.1 (L), 3.0 (square) and 4.1
(split-bank L). Each is its earlier release's layout with the merger's
change, which the Interface's Merger section describes: every head before
the release floor is dropped, the lowest radar's first, before the next
release or close, however far the heads of different radars lie apart. The
abstracts and the pin tables are unchanged byte for byte, so the SoC's
floorplan, top-level routing and grid stay as they are. The Liberty views,
the base digests and the figures below are new. The spare groups stand where
they stood, all free, so the spare tables hold. The change adds 344 cells to
the base layers, which the spares cannot hold, so an SoC that has taken
release 2.1's, 3.0's or 4.1's base layers takes new base masks for it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2, 1.2 GHz (run release-2.2-1200)
     - release 2.2, 1.067 GHz (run release-2.2-937)
     - release 3.1 (run release-3.1-sq)
     - release 4.2 (run release-4.2-split)
   * - total power with the SRAMs' estimate (``power_mw``)
     - 81.25 mW
     - 72.32 mW
     - 79.59 mW
     - 95.09 mW
   * - static drop of the block's own grid
     - 1.52% ``VDD``, 1.70% ``VSS``
     - 1.35% ``VDD``, 1.51% ``VSS``
     - 2.07% ``VDD``, 1.31% ``VSS``
     - 1.52% ``VDD``, 1.62% ``VSS``
   * - mean insertion of ``clk`` at SS, TT and FF (``make own-clock``)
     - 235.8, 177.9, 145.8 ps
     - as at 1.2 GHz
     - 243.1, 181.7, 147.5 ps
     - 254.2, 193.9, 160.5 ps
   * - mean insertion of ``clk_cfg`` at SS, TT and FF
     - 236.1, 174.8, 140.0 ps
     - as at 1.2 GHz
     - 243.8, 177.0, 139.0 ps
     - 254.5, 188.0, 150.5 ps

Release 2.2's mean insertion is within 0.5 ps of release 2.1's and 3.0 to
3.7 ps earlier than release 2.0's, so an SoC balanced to either takes it
without a change to its interface registers.

Release 2.1 of the L
--------------------

Release 2.1 replaces release 2.0 as the L for a front or rear SoC that has
not yet taken release 2.0's base layers. It is release 2.0's netlist, outline,
signal pins and M9 straps laid out again, with its supply stacks over banks 1
and 2 thinned so that the banks' read data can cross them on M6. Its abstract
(``views/egf.lef``) is release 2.0's file unchanged, so the SoC's floorplan,
top-level routing and grid stay as they are. Its pin table (``doc/pins.rst``,
run closure-21) equals release 2.0's pins, and its Liberty views
(``views/egf_*.lib``), base digest and spare table are new. An SoC that has
taken release 2.0's base layers keeps release 2.0, whose spares take the next
metal-only change on that base.

Its figures are those of its routed and extracted layout (run closure-21),
under both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 GHz (run release-2.1-1200)
     - 1.067 GHz (run release-2.1-937)
   * - total power with the SRAMs' estimate (``power_mw``)
     - 81.24 mW
     - 72.31 mW
   * - static drop of the block's own grid
     - 1.52% ``VDD``, 1.70% ``VSS``
     - 1.35% ``VDD``, 1.51% ``VSS``
   * - share of the 3% per rail left to the SoC's grid
     - at least 1.30%
     - at least 1.49%

.. list-table:: Mean clock insertion of release 2.1 (``make own-clock``), the same at both grades
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - against release 2.0's
   * - ``clk``
     - 235.4
     - 177.5
     - 145.4
     - 4.0 to 4.1 ps earlier
   * - ``clk_cfg``
     - 236.1
     - 174.8
     - 140.0
     - 3.0 to 3.3 ps earlier

The port budgets count from these arrivals. Each is within 5 ps of release
2.0's, so an SoC balanced to release 2.0's insertion takes release 2.1 without
a change to its interface registers. ``clk`` ends 0.8 ps before ``clk_cfg`` at
SS.

Square derivative
-----------------

Release 3.0 is the same block laid out in a square for the central compute
SoC, where the radar-link MAC sits north of it and the NoC east of it. Its
RTL, netlist, registers, software interface and cycle behaviour are release
2.0's at 1.2 GHz, with the same port budgets, resets and scan chains, so the
sections above hold for it apart from the outline, the pins, the clock
figures, the power figures and the views, which this section gives. Both
abstracts carry the cell name ``egf``, and an SoC takes one of them: today's
front and rear zonal SoCs take release 2.0's L, the central SoC takes the
square, and the front and rear SoCs of the next platform take release 4.1's
split-bank L (Split-bank derivative below).

.. list-table::
   :header-rows: 1

   * - abstract
     - cell
     - size (um)
     - pin edges and order
     - files
   * - release 2.0, L
     - ``egf``
     - 256.392 by 192.78, notch 64.098 by 64.26 at the northeast
     - ``det_`` on the notch's inner vertical edge in bit order from the
       south, ``grid_`` south, the rest west, in the order of the L's pin
       table
     - ``views/egf.lef``, ``views/egf_*.lib``
   * - release 3.0, square
     - ``egf``
     - 199.962 by 199.8
     - ``det_`` north, ``grid_`` east, the rest west, none south, in the
       order of the square's pin table
     - ``views/square/egf_sq.lef``, ``views/square/egf_sq_*.lib``
   * - release 4.1, split-bank L (release 4.0's abstract)
     - ``egf``
     - release 2.0's
     - release 2.0's, pin for pin
     - ``views/split/egf_split.lef``, ``views/split/egf_split_*.lib``

The square keeps its cell rows 1.08 um inside every edge. Its abstract blocks
M1 to M9 over the whole die apart from an opening at each pin, so the SoC
routes nothing across it. ``make views LAYOUT=egf_sq`` writes its views into
``build/views_sq`` with the prefix ``egf_sq`` (``egf_sq.gds``,
``egf_sq.lef``, ``egf_sq_ss.lib`` to ``egf_sq_ff.lib``, ``egf_sq.v``,
``egf_sq_pg.v``, ``egf_sq_ss.spef`` to ``egf_sq_ff.spef``), with the
constraints of the 1.2 GHz grade by mode and corner
(``egf_1200_func_ss.sdc`` to ``egf_1200_shift_ff.sdc``). The abstract and the
Liberty views are kept in ``views/square``, apart from release 2.0's, whose
file patterns do not reach into it.

The detection pins are on the north edge from x = 4 to 78 um on M5 and M7,
the grid stream on the east edge within y = 70 to 130 um (85.5 to 120.1 um on
the release layout) on M4 and M6, and the
register slave, clocks, resets and scan ports on the west edge from y = 20
to 180 um on M4 and M6. The order along each edge is the IO placer's, and the
table below gives every pin.

.. include:: pins_square.rst

The square's clock insertion, on its routed and extracted layout (run
closure-sq, ``make own-clock LAYOUT=egf_sq``), replaces the L's table under
Clocks. ``clk`` ends 0.2 ps after ``clk_cfg`` at SS. The SRAM clock pins set
the minimum of ``clk``, as on the L.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion (ps)
     - min to max (ps)
     - skew (ps)
     - worst clock pin slew (ps)
   * - ``clk``
     - SS
     - 242.4
     - 125.2 to 255.6
     - 130.4
     - 42.5
   * - ``clk``
     - TT
     - 181.3
     - 90.9 to 192.0
     - 101.2
     - 30.2
   * - ``clk``
     - FF
     - 147.1
     - 71.1 to 156.9
     - 85.7
     - 24.3
   * - ``clk_cfg``
     - SS
     - 242.3
     - 237.7 to 245.1
     - 7.5
     - 33.0
   * - ``clk_cfg``
     - TT
     - 176.0
     - 171.8 to 178.4
     - 6.6
     - 23.0
   * - ``clk_cfg``
     - FF
     - 138.4
     - 134.7 to 140.6
     - 6.0
     - 18.6

The square is fed through its 36 ``VDD`` and 37 ``VSS`` straps on M9, with the
L's width and pitch, running north to south and ending 1.04 to 1.07 um inside
the south and north edges. Its own drop is 2.07% on ``VDD`` and 1.31% on ``VSS`` (run
release-3.0-sq, sign-off's static drop at the workload's power with the
estimated SRAM power), so the SoC's grid down to the square's straps gets at
most 0.93% of the 3% limit. The worst ``VDD`` node is the clock root buffer
beside the ``clk`` pin, whose row starts 5.4 um before the first ``VDD``
strap.

Split-bank derivative
---------------------

Release 4.1 (configuration ``egf_split``) replaces release 4.0 for the front
and rear SoCs of the next platform. It is release 4.0's netlist laid out again
in the same outline, with the same abstract pins and M9 straps
(``views/split/egf_split.lef`` is unchanged from release 4.0, and ``make
pins-check`` holds it to release 2.0's table), so an SoC that took release
4.0 takes release 4.1 without a change to its floorplan, routing or grid; its
Liberty views, base digest and figures are new. Like release 4.0, it is a
drop-in for release 2.0's L in SoCs whose memory set has the 256x128 macro but
not the 256x256. Each grid bank is built from two 256x128 macros at one
address, so the block holds ten macros of one kind. Its registers, software
interface, cycle behaviour, port budgets, resets, scan chains, clocks and
grades are release 2.0's at 1.2 GHz, and so are its outline, every signal pin
(place, layer and size) and its M9 supply straps (places and widths), so the
SoC's floorplan, top-level routing and grid stay as they are for release 2.0.
Its pin table (``doc/pins_split.rst``, run closure-split41) is release
2.0's. The M8 straps over the macros, which the abstract also gives as supply
pins, follow the macros, and the grid is made to be fed at M9 alone, as
release 2.0's.

``make views LAYOUT=egf_split`` writes its views into ``build/views_split``
with the prefix ``egf_split`` (GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF, and the constraints ``egf_split_func_ss.sdc`` to
``egf_split_shift_ff.sdc``). The abstract and the Liberty views are kept in
``views/split``, which no pattern of the other configurations reaches. Its
constraints are those of the 1.2 GHz grade with the derate of its one SRAM
macro (``constraints/egf_split_func.sdc``, ``constraints/egf_split_shift.sdc``).

The derivative draws more than release 2.0. Sign-off adds each macro's
Liberty power, about 3.2 mW at 1.2 GHz for either macro, to its estimate of
4.5 mW, so its ten macros draw about 80.5 mW where release 2.0's six drew
66.80 mW. The SoC must plan for the measured figures below, not release
2.0's.

.. list-table::
   :header-rows: 1

   * - figure (TT, workload, 1.2 GHz)
     - release 4.1 (run release-4.1-split)
     - release 4.0 (run release-4.0-split)
     - release 2.0 (run release-2.0-1200)
   * - ``power_mw``, all instances with the SRAMs' estimates
     - 95.08 mW
     - 95.98 mW
     - 81.34 mW
   * - of which the SRAMs
     - 80.51 mW
     - 80.40 mW
     - 66.80 mW
   * - logic without the SRAMs
     - 14.57 mW
     - 15.58 mW
     - 14.54 mW
   * - block's static drop, ``VDD``
     - 1.52%
     - 1.45%
     - 1.55%
   * - block's static drop, ``VSS``
     - 1.62%
     - 1.69%
     - 1.71%

The block's drop is within release 2.0's on both rails, so the SoC's share of
the limit (at most 1.29%, Power) holds for the derivative unchanged, with the
SoC's grid carrying the higher current. On release 4.1 the worst ``VDD`` node
is a cell at the top row end of the channel between bank 1's halves (x =
85.9, y = 85.1 um), and the worst ``VSS`` node a cell at a row end in the
channel between bank 0's halves (x = 34.3, y = 30.2 um).

The derivative's clock insertion, on its routed and extracted layout (run
closure-split41, ``make own-clock LAYOUT=egf_split``), replaces the L's table
under Clocks. ``clk`` ends 0.6 ps after ``clk_cfg`` at SS. The ``clk``
sinks include the ten SRAM clock pins, which lead the registers that write
them, and bank 3's writing registers, which are clocked through two buffers
a leaf; the port registers keep within 11.7 ps of the mean at SS (sign-off's
port skew), so the port budgets hold as for release 2.0.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion (ps)
     - min to max (ps)
     - skew (ps)
     - worst clock pin slew (ps)
   * - ``clk``
     - SS
     - 253.7
     - 131.0 to 304.4
     - 173.4
     - 60.7
   * - ``clk``
     - TT
     - 193.6
     - 97.0 to 231.1
     - 134.1
     - 41.5
   * - ``clk``
     - FF
     - 160.3
     - 78.3 to 191.1
     - 112.7
     - 31.8
   * - ``clk_cfg``
     - SS
     - 253.1
     - 248.0 to 259.7
     - 11.7
     - 31.9
   * - ``clk_cfg``
     - TT
     - 186.7
     - 182.4 to 190.9
     - 8.6
     - 24.2
   * - ``clk_cfg``
     - FF
     - 149.2
     - 145.2 to 152.4
     - 7.2
     - 21.3

Release 4.0 (commit ``aa7febd``, run closure-split) stays buildable from its
commit; its figures were 95.98 mW, 1.45% and 1.69% of drop, and ``clk`` 1.1
ps before ``clk_cfg`` at SS.
