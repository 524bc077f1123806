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
tracks) short of the notch edge on the layouts of runs closure and recovery, and the
abstract leaves that strip open, so a wire from the MAC enters the outline by
that much on M4 to reach them.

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

The port budgets of the stream and register interfaces count from the mean
clock arrival at the block's registers, which is the clock edge at the port
plus the mean insertion delay below. The SoC balances the registers that face
each interface against that arrival. Insertion is the clock latency from the
port to every register clock pin and SRAM clock pin, taken as the mean of
early and late arrival, on the routed and extracted layout of run recovery.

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
     - 254.3
     - 146.0 to 263.4
     - 117.4
     - 32.8
   * - ``clk``
     - TT
     - 190.3
     - 109.7 to 196.8
     - 87.0
     - 24.0
   * - ``clk``
     - FF
     - 154.5
     - 89.1 to 161.3
     - 72.2
     - 20.3
   * - ``clk_cfg``
     - SS
     - 254.5
     - 249.5 to 260.1
     - 10.6
     - 32.7
   * - ``clk_cfg``
     - TT
     - 189.1
     - 185.0 to 195.2
     - 10.2
     - 24.1
   * - ``clk_cfg``
     - FF
     - 152.5
     - 148.6 to 158.2
     - 9.6
     - 20.1

The figures include the driving cell that the constraints put on each clock
port, which takes 5 to 6 ps at SS up to the first buffer of the tree. The
timing models start at the clock pins and leave it out. The six SRAM clock
pins are on ``clk`` and are clocked 41 to 68 ps ahead of the registers that
write them at FF, so they set the minimum and the skew of that tree.

The two trees are matched within 5 ps at SS on the extracted routed layout,
which ``make own-clock`` checks on every routed layout. In run recovery
``clk`` ends 0.1 ps before ``clk_cfg`` at SS, 1.2 ps after it at TT and 2.0 ps
after it at FF.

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

Release 1.2 adds ``RADAR_ENABLE`` at 0x03C (see the interface's Radar enable
section) by an ECO of the metal layers. With its reset value of 0xF the block
behaves as release 1.1. Software can take one radar out of the merge by
clearing its bit and put it back by setting it, without a reset and without
stopping the other radars. In release 1.1 and in the base layout of release
1.2 the address gets ``SLVERR``, so software can tell the releases apart.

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
   * - 0 and 3
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 1,290 each
     - as shifted in
   * - 1, 2, 4 and 5
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 1,291 each
     - inverted
   * - 6 and 7
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk_cfg``
     - 1,087 each
     - inverted

The flops of each domain are stitched by location at placement
(``flow/scan_stitch.tcl``) and stitched again in the order of the clock tree
once the tree is built (``flow/scan_reorder.tcl``), so the order changes with
the layout. It is given by the delivered netlist alone, in which each chain
runs from ``scan_in[k]`` through the ``SI`` and ``QN`` pins of its ``SDFH``
flops to ``scan_out[k]``. ``scripts/scan_chains.py`` traces it and writes
each chain's length and polarity. The figures above come from that trace on
the netlist of run recovery, and the scan shift simulation passed through
all eight chains of that netlist. The register copies of the layout stand on
the chains as well, so the lengths and polarities change with the layout.

Power
-----

The block is fed through its M9 straps, which are the supply pins of the
abstract. The abstract also gives the M8 straps over the SRAMs as supply pins,
but the grid is made to be fed at M9 alone. The straps of
``VDD`` and ``VSS`` alternate 2.7 um apart, 0.96 um wide, with a pitch of
5.4 um for each net (``flow/pdn.tcl``, 47 straps of each net in runs
closure and recovery). They run north to south from 1.07 um above the south edge to
1.07 um below the north edge, or to 0.5 um below the notch east of it. The
table of supply straps under Pins gives their positions. The SoC's grid must
connect to every M9 strap, because the block's drop was analysed with each of
them held at the supply.

The static drop limit of 3% per rail covers the whole path from the SoC's
supply to a cell, and the drops of the two levels add. The block's own grid
takes the measured share below, and the SoC's grid down to the block's straps
gets the rest.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3% per rail
     - at 0.7 V (TT)
     - source
   * - block, from the M9 straps to the cells
     - 1.86% on ``VSS``, 1.51% on ``VDD``
     - 13.0 mV
     - run recovery, sign-off's static drop at the workload's power
   * - SoC, from its supply to the block's M9 straps
     - at most 1.14%
     - 8.0 mV
     - the rest of the limit

The block's drop rests on the estimated SRAM power (8 mW for each grid bank and
4 mW for each queue SRAM), so it is an estimate. The block's sign-off holds its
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
netlist, extracted parasitics and the constraints of both modes. ``make views``
writes them from the final layout into ``build/views``. The abstract and the
Liberty views are also kept in ``views/``. For release 1.2 they are written
from the ECO'd layout; the base's own views, which its sign-off compares, are
in ``views/base``.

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
   * - constraints, one file a mode and corner
     - SS, TT, FF
     - functional and shift
     - ``egf_func_ss.sdc`` to ``egf_shift_ff.sdc``

The abstract's size is the bounding box. The L-shaped outline is stated by an
``OVERLAP`` polygon, so the technology LEF must declare an ``OVERLAP`` layer,
which ASAP7's declares only in a comment. No obstruction covers the notch. The
supply pins are the M9 straps and the M8 straps over the SRAMs.

The Liberty views and the constraints time the clock ports with no driving
cell, so their arcs start at the block's clock pins. The port delays of the
constraints are numbers from the ideal clock edge that include the register
clock arrival of their corner, so each corner has its own file.

Spare cells
-----------

The base layers of release 1.2 hold 52 groups of spare cells (the
specification's Spare cells section). The ECO of release 1.2 used 90 of
them. The tables below give what each group has left for the next change,
from the ECO'd layout.

.. include:: spares.rst

Pins
----

The detection pins lie on the notch's inner vertical edge, facing the MAC, in
name order from the south with ``det_tdata[0]`` first. The grid stream is on
the south edge under the stream-out, between the bank pairs, and the register
slave, clocks, resets and scan ports are on the west edge. The pins on the west and notch edges are on the horizontal layers
M4 and M6, and those on the south edge on the vertical layers M5 and M7.

.. include:: pins.rst
