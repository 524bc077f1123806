Closure of the split-bank derivative
====================================

Release 4.0 lays release 2.0's function out in release 2.0's L slot with
each grid bank in two 256x128 macros (configuration ``egf_split``, settings
in ``flow/egf_split.mk``, RTL list ``rtl/split/files.f``). Its synthesized
netlist holds 55,648 cells, 142 more than release 2.0's, since each bank's
chip enable now drives two macros. Slacks are at SS in ``func`` at 833 ps
with the 28 ps uncertainty and 5% OCV. "Placed" is the flow's timer on
placement estimates with ideal clocks, "global route" on the global route's
estimates after the tree and its repairs, and "routed" on the flow's own
extraction of the ECO'd layout, each read by ``make layout-group-slack
LAYOUT=egf_split``. Overflow is the global route's final count of gcell edges
over the capacity that it keeps (the specification's Split-bank derivative
section). Every run is a row of ``runs/runs.csv``.

Floorplan and its alternatives
------------------------------

The first floorplan (run floorplan-split1) put the eight halves in facing
pairs along the south edge with the outer banks mirrored top to bottom, the
channels narrowed to 18.36 um so that the stream-out keeps release 2.0's
width under the grid pins, and release 2.0's row halo of 3.24 um. It placed
at -95.1 ps, in bank 1's update unit: the write data register of bit 158
stood at x = 108 um in the stream-out, east of bank 1's upper half, while its
logic stood in channel 1, so the last net of the path (5.3 fF) crossed the
macro. The 256x128's pin edge needs only 1.62 um of free rows, and with that
halo (run floorplan-split2) the layout placed at -47.5 ps, but global routing
ended 465 tracks over on M6, all over the inner halves and channel 1 and 2
(x 80 to 110 um and 150 to 170 um, y 0 to 70 um). Of the 488 nets on the
edges over bank 1's upper half, 311 were the update logic's own nets and
repair buffers, 146 read data and 20 write data: the placer had spread each
bank's update logic over both sides of the inner halves, and put banks 0 and
3's update registers into channels 1 and 2.

.. list-table::
   :header-rows: 1

   * - run
     - change, and its reason
     - placed (ps)
     - overflow
     - result
   * - floorplan-split1
     - first floorplan, row halo 3.24 um
     - -95.1
     - not routed
     - the update unit's last net crosses bank 1's upper half
   * - floorplan-split2
     - row halo 1.62 um, as the 256x128's pin density needs
     - -47.5
     - 465 (M6)
     - update logic spread over the inner halves
   * - floorplan-split3
     - each bank's update registers alone held to its pair and 10 um above
       it during global placement
     - -208.7
     - not routed
     - the combinational logic stayed out of the regions, and the offset to
       write data paths ran between them
   * - floorplan-split4
     - each bank's update registers and the cells whose outputs reach only
       them (2,506 to 2,664 cells a bank, 721 shared cells left free) held
       to its pair and 8 um above it during global placement, and set free
       after it
     - -46.4
     - 8 (M6)
     - kept; the update units stay in their channels
   * - route-split1
     - floorplan-split4 with every pin at the abstract's exact rectangle
       (``place_pin`` had grown the 69 nm pins on M6 and M7 to 70 nm)
     - -46.4
     - 7 (M6)
     - detailed routing clean, sign-off's static drop 2.11% ``VDD`` and
       1.81% ``VSS``
   * - floorplan-split5
     - the stream-out's registers and cones (7,515 cells) held to its band
       above y = 39 um, so that the outer banks' read data meets them above
       the inner banks' own
     - -120.1
     - 14 (M6)
     - the region took the rows that the compensation chain needs
   * - floorplan-split6
     - the inner banks mirrored instead of the outer ones, so that the grid
       pins draw the outer banks' read data low and the inner banks' stay high
     - -120.6
     - 264 (M6)
     - both bands crowded, update units slower
   * - grt-split-m6
     - route-split1 with M6 keeping 5% instead of 10%
     - -46.4
     - 7 (M6)
     - the global router's M6 capacity is unchanged (12.29% taken): over a
       macro it is set by the columns of supply stacks under the M9 straps,
       not by the share kept
   * - floorplan-split7
     - the inner halves next to the stream-out (bank 1's upper and bank 2's
       lower) turned to face it, their bank's region 9 um into it, which
       takes their own read data off M6 over themselves
     - -40.9
     - 13 (M6)
     - the lower band clears, and the outer banks' read data with the lane
       outputs to the turned halves crowd their upper corners at the
       stream-out's edges (y 72 to 89 um)
   * - floorplan-split8
     - floorplan-split7 without the outer banks mirrored
     - -135.9
     - 222 (M6)
     - both banks' read data in the lower band
   * - route-split2
     - route-split1 with two cuts in each rail's stack, for the drop
     - as route-split1
     - 4 (M6)
     - 46 V1 corner spacing markers in the deck, and no lower drop
       (2.21% ``VDD``)
   * - route-split3
     - route-split1 with the large clock buffers apart on the supply stacks
       (below)
     - as route-split1
     - 9 (M6)
     - see Static drop

The remaining edges (run route-split1) lie in two gcell columns, x = 100.3
to 100.9 um over bank 1's upper half and x = 154.5 to 155.0 um over bank 2's
lower half, from y = 1.7 to 13 um, one track over on each, beside the last
column of supply stacks before the stream-out. Each stack from a macro's M4
supply pin to the M9 strap above it leaves a 0.96 by 0.096 um pad on M6 every
0.77 um along the strap, so a gcell edge there keeps 6 tracks where its
neighbours keep 8. The nets on those edges are the outer banks' read data
(bank 0 and 3, 17 of 55), which drops from the top of the mirrored pin edges
to the stream-out's read select in the lower band, repair buffers and the
lane outputs. The target of no overflow is missed with 7 edges one track
over on the release layout (4 in run route-split2, whose rail stacks broke
the deck), and stands in ``signoff/pending``. Detailed routing ends clean
on every run above.

Congestion at global route
--------------------------

``runs/egf_split_congestion.png`` (``make layout-congestion-picture
LAYOUT=egf_split``) counts the nets whose guides cover each gcell on M6 over
the lower band, red at 7, one over what a gcell beside a stack column keeps.
The inner halves next to the stream-out are red in their lower third, where
the inner banks' own read data and the write-back cross them, and bank 2's
lower half also at the top, where bank 3's read data crosses it. The outer
halves and channels are yellow, and the stream-out band itself is dark.
``runs/egf_split_placed.png`` is the placed layout beside it.

Static drop (runs route-split1 and closure-split)
-------------------------------------------------

The first routed layout (run route-split1) read 2.11% on ``VDD`` and 1.81%
on ``VSS``, over release 2.0's 1.55% and 1.71%, though sign-off holds the M9
straps at the supply:

.. code-block:: text

   drop/VDD  2.1079 % (at most 3), 14.8 mV at sram_clock_buffer_2_0 (85.806, 85.05)
   drop/VSS  1.8149 % (at most 3), 12.7 mV at hold22893 (34.155, 31.86)

Every node over release 2.0's figures lay at one of three places: an SRAM
clock buffer (``BUFx10``) and a clock leaf buffer (``BUFx6f``) on one rail
and one supply stack at the top of channel 1, the clock root (``BUFx16f``)
at the start of a row at the west edge, 2.6 um before the first ``VDD``
strap, as in release 2.0, and a trunk buffer (``BUFx12f``) with hold buffers
on one ``VSS`` stack in channel 0. Each such buffer draws 20 to 27 uW, and
the single-cut stack from a rail to the M9 strap above it sets most of a
cell's drop. Two cuts in each stack (run route-split2) broke the deck's V1
corner spacing rule 46 times and lowered no figure. The flow now moves every
large clock buffer (``BUFx6f`` and up) that shares a stack of either net
with another, and the two roots where a row end leaves them beyond reach of
a strap, to the nearest place within a strap pitch and two rows where
neither holds (``flow/clock_supply.tcl``, 80 of 700 buffers moved). Run
closure-split then read 1.45% on ``VDD`` and 1.69% on ``VSS``, within
release 2.0's on both rails, with ten macros drawing 13.6 mW more.

.. list-table::
   :header-rows: 1

   * - run
     - ``VDD``
     - ``VSS``
     - worst node
   * - route-split1
     - 2.11%
     - 1.81%
     - SRAM clock buffer and leaf buffer on one stack, channel 1
   * - route-split2
     - 2.21%
     - 1.64%
     - (46 deck markers)
   * - closure-split
     - 1.45%
     - 1.69%
     - trunk buffer in channel 0 (``VSS``), SRAM clock buffer under bank 3
       (``VDD``)
   * - release 2.0 (release-2.0-1200)
     - 1.55%
     - 1.71%
     - clock root at the west edge (``VDD``)

Closure (run closure-split)
---------------------------

.. list-table:: Worst setup slack by path group (ps)
   :header-rows: 1

   * - group
     - placed
     - global route
     - routed
   * - unit ingress
     - -31.6
     - -2.9
     - 21.7
   * - unit queues
     - -13.1
     - 19.3
     - 29.6
   * - unit merger
     - -1.3
     - 5.8
     - 24.0
   * - unit register file
     - 286.5
     - 126.7
     - 165.0
   * - unit stream-out
     - -37.2
     - -0.3
     - 14.6
   * - unit grid clear
     - 420.4
     - 339.2
     - 365.5
   * - unit latency counter
     - 67.5
     - 56.5
     - 58.8
   * - cycle 1 compensation
     - -22.9
     - 17.0
     - 26.1
   * - cycle 2 compensation
     - -36.5
     - 11.3
     - 20.3
   * - cycle 3 compensation
     - -40.2
     - 26.2
     - 33.1
   * - cycle 4 compensation
     - -48.7
     - 17.1
     - 24.6
   * - cycle 5 compensation
     - -42.7
     - 4.9
     - 24.6
   * - cycle 6 compensation
     - -51.1
     - 20.4
     - 39.1
   * - cycle 7 compensation
     - -38.6
     - 3.0
     - 15.5
   * - cycle 8 compensation
     - -43.6
     - 57.3
     - 61.1
   * - cycle 9 compensation
     - -32.3
     - 54.9
     - 54.4
   * - cycle 10 compensation
     - -12.4
     - 50.2
     - 54.5
   * - cycle 11 compensation
     - 42.4
     - 35.2
     - 38.9
   * - cycle 12 sensor model
     - -33.6
     - 3.9
     - 15.0
   * - cycle 13 lanes
     - -39.5
     - 15.2
     - 23.3
   * - cycle 13 bank update units
     - 4.4
     - 38.5
     - 77.0
   * - cycle 13 row scheduler
     - 328.8
     - 271.4
     - 293.1
   * - cycle 14 bank update units
     - -60.3
     - 13.2
     - 17.6
   * - cycle 14 grid banks
     - 110.5
     - 231.1
     - 262.1
   * - cycle 14 row scheduler
     - 425.2
     - 428.8
     - 450.7
   * - cycle 15 bank update units
     - 346.7
     - 349.9
     - 368.1
   * - cycle 15 grid banks
     - 465.2
     - 335.1
     - 341.5
   * - cycle 15 row scheduler
     - 525.3
     - 411.5
     - 434.8
   * - cycle 16 row scheduler
     - 525.1
     - 413.2
     - 436.6
   * - crossing ``clk_cfg`` to ``clk``
     - -30.6
     - 3.9
     - 15.0
   * - crossing ``clk`` to ``clk_cfg``
     - 286.5
     - 126.7
     - 165.0
   * - port ``det_`` inputs
     - 91.7
     - 78.2
     - 100.6
   * - port ``det_tready``
     - 190.5
     - 220.2
     - 239.2
   * - port ``grid_tready``
     - -37.2
     - -0.3
     - 14.6
   * - port ``grid_`` outputs
     - 95.5
     - 85.1
     - 83.4
   * - port ``cfg_`` inputs
     - 486.3
     - 330.5
     - 335.1
   * - port ``cfg_`` outputs
     - 510.4
     - 559.4
     - 579.3
   * - all paths
     - -60.3
     - -2.9
     - 14.6

The placed column takes the repairs of placement under the flow's bar on
SLVT. The groups that place furthest from the period are the bank update
units' cycle 14 (-60.3 ps, the offset's fan-out over the 84 um of a channel),
the compensation chain's cycles 4 to 8 (-38.6 to -51.1 ps) and the
stream-out with ``grid_tready`` (-37.2 ps). The compensation chain places
10 to 20 ps worse than on release 2.0's layout, since the update regions keep
the pairs' channels and the strip above them free of other cells while the
placer spreads the rest. The tree's setup repair, a bounded SLVT swap and the
ECO stage's repair on its own extraction close every group, with
``grid_tready`` into the skid count the closest (+14.6 ps on the flow's
extraction, +22.8 ps in sign-off).

Cells, area and power
---------------------

``make layout-cell-kinds LAYOUT=egf_split`` on the final database counts
68,317 cells beside the physical and spare cells, 12,669 more than the
55,648 synthesized, against 8,815 for release 2.0 and the target of 9,500.

.. list-table:: Cells that the layout adds, by kind
   :header-rows: 1

   * - kind
     - release 4.0 (closure-split)
     - release 2.0 (closure-833)
   * - synthesized cells still in place
     - 51,904
     - 53,520
   * - logic rebuilt by timing repair
     - 5,808
     - 2,639
   * - timing and slew repair buffers
     - 4,689
     - 3,543
   * - hold buffers on data inputs
     - 2,234
     - 1,973
   * - hold buffers on SRAM inputs
     - 1,013
     - 70
   * - clock tree and root delay buffers
     - 1,062
     - 1,063
   * - ``scan_en`` buffer tree
     - 748
     - 681
   * - port buffers
     - 453
     - 456
   * - register copies and their buffers
     - 173
     - 133
   * - hold buffers on scan inputs
     - 76
     - 86
   * - spare cells and their tie cells (not counted)
     - 1,475
     - 1,300

The excess lies in the timing repair after the tree, which started from
1,363 endpoints and -40.9 ns of total negative slack at SS (release 2.0: 513
and -12.7 ns), and in the hold buffers on the SRAM inputs. Those sit mostly
at bank 3, whose mirrored halves have their clock pins at the south edge
under the notch: their SRAM clocks trail the registers that write them by 5
to 6 ps at FF (``make layout-sram-lead``), since a chain from a tree net early
enough takes four stages and the reset's path to the chip enables bounds the
lead. The logic power follows, 15.58 mW against 14.7 mW: the clock tree draws
3.34 mW (release 2.0: 2.96), the hold buffers 0.43 mW (0.13) and the
combinational cells 4.97 mW (4.54). The cell area without the spares is
9,687.4 um2 (sign-off's 9,863.7 less the spares' 176.3 um2), within 9,800.

.. list-table:: Attempts on the added cells and the logic power
   :header-rows: 1

   * - run
     - change, and its reason
     - cells added
     - SRAM hold buffers
     - logic power (mW)
     - result
   * - closure-split
     - the release layout
     - 12,669
     - 1,013
     - 15.58
     - drop 1.45% ``VDD``, 1.69% ``VSS``; 7 edges over
   * - place-split-reach20
     - the update regions 20 um above the pairs, to give the update units
       room next to the lanes
     - 11,324
     - 414
     - not run
     - placed at -103.0 ps; 17 edges over
   * - place-split-density
     - placement density 0.70, to pack each unit closer
     - 12,898
     - 2,081
     - not run
     - placed at -63.5 ps; 6 edges over
   * - cts-split-stage120
     - SRAM clock chains of 120 um stages, to reach early tree nets in
       fewer stages
     - 13,369
     - 1,464
     - not run
     - bank 3's SRAMs trail by 14 to 17 ps
   * - place-split-reach0
     - the update regions on the pairs alone, which leaves the strip above
       them to the compensation chain and the lanes
     - 10,855
     - 1,291
     - 14.87
     - drop 1.91% ``VDD``, over release 2.0's; 7 edges over
   * - cts-split-floor50
     - the SRAM clocks' write floor at 50 ps, so that the reset's path to
       the chip enables holds them less late
     - 11,057
     - 425
     - 15.15
     - drop 1.81% ``VSS``, over release 2.0's; 11 edges over

No run met the 9,500 cells or the 14.7 mW, and the two that came closest
broke the drop target, which the SoC's grid depends on. Release 4.0 keeps
run closure-split, and both targets stand missed with their best figures in
``signoff/pending`` and the README.

Figures of the release layout (run release-4.0-split)
-----------------------------------------------------

``signoff run signoff/egf_split.toml --record`` on the layout of run
closure-split gave SIGNOFF PASS with 29 checks and wrote the derivative's
rows of ``runs/signoff.csv``:

.. code-block:: text

   slack setup/func/SS 0.0228 ns (at least 0), grid_tready to u_grid.u_stream.skid_count[1]$_SDFF_PP0_/D
   ir drop/VDD 1.45 % (at most 3), 10.1 mV at sram_clock_buffer_6_2 (236.466, 1.89)
   ir drop/VSS 1.6924 % (at most 3), 11.8 mV at clkbuf_4_3__f_clk (33.912, 31.86)
   power total 95.98 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS egf_split: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - target
     - release 4.0 (run release-4.0-split)
     - release 2.0 at 1.2 GHz (run release-2.0-1200)
   * - setup at SS in ``func``, at least +10 ps
     - +22.8 ps
     - +20.4 ps
   * - hold at every corner, at least +5 ps
     - +7.6 ps (FF, ``func`` and ``shift``)
     - +7.6 ps
   * - logic power at 1.2 GHz, at most 14.7 mW
     - **missed**: 15.58 mW
     - 14.54 mW
   * - ``power_mw`` with the SRAMs
     - 95.98 mW (SRAMs 80.40 mW)
     - 81.34 mW (SRAMs 66.80 mW)
   * - cells that the layout adds, at most 9,500, spares aside
     - **missed**: 12,669, and 1,475 spares
     - 8,815, and 1,300 spares
   * - cell area, at most 9,800 um2, spares aside
     - 9,687.4 um2, and 176.3 um2 of spares (1.82%)
     - 9,323.5 um2, and 155.4 um2
   * - spare groups, every row site within 20 um
     - 59 groups, farthest site 19.8 um, all free
     - 52 groups, 19.7 um
   * - SLVT share, at most 28%
     - 2.9% (own check)
     - 2.2%
   * - hold buffers (scan, SRAM and data inputs)
     - 3,323 (76, 1,013, 2,234)
     - 2,129 (86, 70, 1,973)
   * - ``clk`` against ``clk_cfg`` at SS, within 5 ps
     - -1.1 ps (own check)
     - +0.4 ps
   * - clock-pin slew at TT, at most 60 ps
     - 27.5 ps
     - 27.1 ps
   * - static drop, at most 3% a rail and no more than release 2.0's
     - 1.45% ``VDD``, 1.69% ``VSS``
     - 1.55% ``VDD``, 1.71% ``VSS``
   * - global routing without overflow
     - **missed**: 7 edges one track over (M6); detailed routing clean
     - missed: 172 tracks on M6
   * - register copies
     - 24 copies of 8 registers, traced and proven
     - 18 copies of 6 registers
   * - latency, lane use
     - 17 on the RTL and the routed netlist, 1.000
     - 17, 1.000
   * - cycle check on the routed netlist
     - all 13 runs equal to the records
     - all 13 runs equal
   * - signal pins and M9 straps
     - release 2.0's (floorplan check in database units; pin tables check)
     - 
   * - utilization at placement
     - 53.9% with the spares, 53.5% without
     - 53.5%, 53.1%

Not run on this layout: the four-lane configuration (as for releases 2.0 and
3.0), and the DRC deck's other windows (sign-off samples 104 of 520).

Release 4.1 (run closure-split41)
---------------------------------

Release 4.1 lays release 4.0's netlist out again (synthesis digest
``cd4d136b``, unchanged) in the same outline, pins and M9 straps, to meet the
three targets that release 4.0 missed. The plan is in the specification's
Split-bank derivative section (Release 4.1 plan), written from release 4.0's
routed layout before the first of these runs. Each run below carries every fix
of the runs above it unless its row says otherwise, and was taken through
global route, and where it was near, through routing and the ECO stage. Runs
split41-1 to split41-10 ran in folders of their own
(``build/flow_split_rN``); run closure-split41 is the release layout, built in
``build/flow_split`` from the committed flow, with a final DEF equal by sha256
to run split41-10's (``7dd60d6a``).

A correction to release 4.0's record: its global route ended with 10 gcell
edges over capacity, 7 on M6 (the figure that the record and
``signoff/pending`` gave), 1 on M2 and 2 on M4 (final congestion report of
``5_1_grt.log`` in release 4.0's build).

.. list-table:: Runs of release 4.1
   :header-rows: 1

   * - run
     - change, and its reason
     - repair start (endpoints, TNS at SS)
     - edges over at global route
     - cells added
     - result
   * - split41-1
     - the plan: update regions on the pairs alone; SRAM clock chains of up to
       six 50 um stages laid along the rows and then down the channel, write
       floor 50 ps; two stack columns off each inner half beside the
       stream-out
     - 766, -19.1 ns
     - 10
     - 11,402 at global route
     - the stack cut took off the vias but left their pads on M5 to M8, so
       M6 kept its loss; bank 0's and 3's SRAMs still late (hold +0.8 and
       -1.6 ps at FF at the tree, goal +20): the chip enable, which the
       ``rst`` register drives, set the write floor
   * - split41-2
     - the chip enable on a floor of its own (0 ps), so that the write data's
       +380 ps no longer hide behind it; chains of three stages and more of
       ``BUFx12f``; a bank's second half may tap its first half's chain
     - 783, -19.7 ns
     - 3
     - 10,405 at global route
     - SRAM hold buffers 470 (bank 3: 400, Q1: 69); the final report's
       connectivity check stopped on the floating stack pads (PSM-0069), so
       the cut now takes the pads too
   * - split41-3
     - stack pads taken off with their vias; chains of ``BUFx16f``; SRAMs
       taken from the last name, so that a bank's lower half comes first;
       hold repair mends only ends that miss (``-hold_missed_only``, the
       global route's repair had put 1,561 hold buffers on ends of which 3
       missed), and the ECO stage mends hold on the extracted wires
     - 837, -20.4 ns
     - 2
     - 9,875
     - data hold buffers 1,289 (2,715 in split41-2), logic power 14.77 mW
       (sign-off's power check alone); bank 3's ``BUFx16f`` chains were
       slower than the ``BUFx12f`` ones, 958 SRAM hold buffers
   * - split41-4
     - chains back to ``BUFx12f``; the chip enable's floor at -40 ps (every
       chip enable gained 90 ps or more from the tree to the routed layout
       in split41-3); hold repair may use the platform's hold buffers
       ``HB1xp67`` to ``HB4xp67``, which its bar on ``*xp*`` cells kept out
     - 821, -19.9 ns
     - 4
     - 8,445
     - sign-off (timing, power, drop, clocks, routing): setup +5.7 ps, a hold
       buffer of the ECO's hold repair on ``grid_tready``'s path; hold +4.3
       ps at ``scan_in[3]`` in shift; logic 14.51 mW; drop 2.25% ``VDD`` and
       1.73% ``VSS`` (below); the edges over moved to the next columns
       inward (x = 92.88 and 95.58 um); bank 3's SRAMs led by 18 and 23 ps
   * - split41-5
     - bank 3's 266 writing registers clocked through a ``BUFx2`` on each of
       their 21 leaves (``flow/write_delay.tcl``, Clock scheduling); every
       other stack in the lower 40 um of the four inner halves
     - 700, -18.0 ns
     - 2
     - 8,562
     - bank 3's upper half led by 35.4 ps, its lower half by 21.6 ps: of the
       trials that missed the hold goal by as much, the flow took the first
   * - split41-6
     - of trials within 2 ps of the least miss, the earliest; the ECO stage's
       hold repair before its setup repair, which then keeps the hold margin;
       the tree's shift hold repair keeps its buffers in hand; large clock
       buffers off row ends that one strap of a net feeds
     - 705, -18.1 ns
     - 0
     - 8,651
     - sign-off (timing, power, drop, clocks, routing, deck): setup +24.2 ps,
       hold +5.2 ps, logic 14.56 mW, drop 1.33% ``VDD`` and 1.61% ``VSS``;
       bank 3's SRAMs led by 31.0 ps, short of the plan's 35
   * - split41-7
     - two ``BUFx2`` in series on each leaf of bank 3's writing registers;
       the ECO keeps 12 ps of hold at the scan inputs (sign-off read
       ``scan_in[3]`` at +5.25 ps where the flow read over +10)
     - 693, -18.1 ns
     - 1
     - 8,218
     - every SRAM leads by 36.2 ps or more; one edge over, at (114.0, 86.1)
       um in the stream-out above the banks, away from any stack
   * - split41-8
     - split41-7 with every net routed again by a full global route once
       the repairs were done, and the guides written from it
     - 693, -18.1 ns
     - 1 (and 1 after the full route)
     - 8,226
     - the full route ended one edge over too, at x = 36.18 um over bank 0's
       upper half; not kept
   * - split41-9
     - split41-7 with every other stack in the bands where each bank's read
       data crosses a half (the outer banks' in the upper band)
     - 675, -17.2 ns
     - 3
     - 9,318
     - more edges over, in the stream-out above the banks and at x = 90.18
       um; not kept
   * - split41-10
     - split41-7 (not split41-9) with no chain starting at a register of
       bank 3's delayed leaves, and 15 ps of hold at the data inputs in the
       ECO (sign-off read a path from ``clk_cfg`` into ``clk`` 6.3 ps short
       of the flow's extraction, +3.7 ps at FF, in split41-7's whole
       sign-off, and ``wdata[160]``, a delayed register at the head of chain
       3, stood 44.0 ps after the mean, over the port skew bound)
     - 693, -18.1 ns
     - 1
     - 8,963
     - every SRAM leads by 36.1 ps or more; the hold repair on the extracted
       wires left 446 hold buffers at scan inputs (67 in split41-7); one edge over on
       M6 over bank 2's lower half (x = 163.08 um, y = 75.2 um)
   * - closure-split41
     - split41-10's flow, built from the committed files in
       ``build/flow_split``
     - 693, -18.1 ns
     - 1
     - 8,963
     - the release layout: final DEF equal to split41-10's

The repair after the tree starts from 693 failing endpoints and -18.1 ns of
total negative slack on the release layout, against release 4.0's 1,363 and
-40.9 ns and release 2.0's 513 and -12.7 ns.

Global routing
~~~~~~~~~~~~~~

``runs/egf_split_congestion.png`` (``make layout-congestion-picture
LAYOUT=egf_split``) is the release layout's demand on M6 over the lower band
from the route guides, with ``runs/egf_split_placed.png`` the placed layout
beside it. Both were made from run closure-split41 after it was routed: every
candidate of this release ran from placement to the ECO stage in one script,
so no congestion picture was committed before a detailed route. The stack
columns that release 4.0's edges lay on (x = 100.98 and 154.98 um) and the
columns beside them keep no stacks, and the lower 40 um of the inner halves
keeps every other stack, so the edges there keep their 8 M6 tracks, or
lose two only at every other pin. The demand moved: with the cut alone,
runs split41-3 and split41-4 ended with edges over at the next columns
inward; with the band thinned, runs split41-5 to split41-10 ended with 0 to 3
edges over, at changing places (a column over a half, or the stream-out just
above the banks, where M2 to M4 carry the read select's inputs), and detailed
routing was clean on every routed run. Three different attempts at the cause
are recorded (the columns cut, the lower band thinned, the read-data bands
thinned on six halves), and a fourth that routes every net again (run
split41-8). The best figure is 0 edges (run split41-6), on a layout that
missed the plan's SRAM lead at bank 3, and the release layout ends with 1
edge one track over, on M6 over bank 2's lower half at the column x = 163.08
um, y = 75.2 um, where bank 3's read data crosses it (7 nets on 6 tracks, run
closure-split41), which stays listed in ``signoff/pending`` with that figure
and cause.

Static drop of each routed candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - ``VDD``
     - ``VSS``
     - nodes that set it, and the fix
   * - split41-4
     - 2.25%
     - 1.73%
     - ``VDD``: ``clkbuf_4_1__f_clk`` (``BUFx12f``) and the cells beside it
       at (85.5 to 86.2, 35.4) um, the east end of a row of channel 1, and
       ``sram_clock_buffer_7_1`` at (85.8, 85.1) um, the top of the same
       channel; ``VSS``: ``clkbuf_4_0__f_clk`` at (33.9, 34.6) um, the east
       end of a row of channel 0. Each row ends 1.7 um before the macro, so
       the last VDD (or VSS) strap over the row stands 3.8 um away and the
       rail beyond it is fed from one side. Fix: such buffers move, as the
       roots did (``CLOCK_SUPPLY_ROW_ENDS``)
   * - split41-6
     - 1.33%
     - 1.61%
     - ``VDD``: ``rebuffer6513`` and cells at (85.6, 84.0) um, the same row
       end, now without a clock buffer; ``VSS``: ``_070399_`` at (34.3,
       30.2) um, the row end in channel 0
   * - closure-split41
     - 1.52%
     - 1.62%
     - ``VDD``: ``_076769_`` at (85.9, 85.1) um, the top row end of channel
       1, within release 2.0's 1.55%; ``VSS``: ``_070399_`` at (34.3, 30.2)
       um, the row end in channel 0, within 1.71%

Path groups of the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column is ``make layout-group-slack`` on the named layout: placed with
ideal clocks on placement estimates, global route on its estimates after the
tree and its repairs, routed on the flow's extraction of the ECO'd layout.
The placed columns of releases 2.0 and 4.0 are those of runs closure-833 and
closure-split. With the update regions on the pairs alone the compensation
chain places 3 to 20 ps better than in release 4.0 (cycles 1 to 10) and the
bank update units' cycle 14 at -54.7 ps (-60.3), while the queues, the
ingress and the stream-out with ``grid_tready`` place worse (-53.4, -42.8
and -51.5 ps); the repair after the tree closes them all.

.. list-table:: Worst setup slack by path group (ps)
   :header-rows: 1

   * - group
     - release 2.0 placed (closure-833)
     - release 4.0 placed (closure-split)
     - release 4.1 placed
     - release 4.1 global route
     - release 4.1 routed
   * - unit ingress
     - -20.8
     - -31.6
     - -42.8
     - +23.6
     - +23.8
   * - unit queues
     - -24.0
     - -13.1
     - -53.4
     - +25.2
     - +35.8
   * - unit merger
     - +34.2
     - -1.3
     - -1.5
     - +4.6
     - +15.8
   * - unit register file
     - +245.9
     - +286.5
     - +373.2
     - +202.5
     - +197.3
   * - unit stream-out
     - -33.0
     - -37.2
     - -51.5
     - +11.0
     - +17.1
   * - unit grid clear
     - +327.9
     - +420.4
     - +420.1
     - +421.6
     - +421.5
   * - unit latency counter
     - +80.8
     - +67.5
     - +61.8
     - +59.3
     - +62.6
   * - cycle 1 compensation
     - -36.9
     - -22.9
     - -18.6
     - +28.0
     - +56.4
   * - cycle 2 compensation
     - -17.0
     - -36.5
     - -27.2
     - +17.8
     - +28.6
   * - cycle 3 compensation
     - -38.5
     - -40.2
     - -25.6
     - +36.7
     - +40.5
   * - cycle 4 compensation
     - -29.8
     - -48.7
     - -33.5
     - +25.0
     - +31.1
   * - cycle 5 compensation
     - -30.2
     - -42.7
     - -25.4
     - +19.0
     - +22.0
   * - cycle 6 compensation
     - -27.5
     - -51.1
     - -36.7
     - +36.2
     - +46.8
   * - cycle 7 compensation
     - -22.7
     - -38.6
     - -21.1
     - +12.7
     - +15.6
   * - cycle 8 compensation
     - +8.5
     - -43.6
     - -30.8
     - +79.2
     - +86.3
   * - cycle 9 compensation
     - -1.5
     - -32.3
     - -19.9
     - +38.7
     - +33.6
   * - cycle 10 compensation
     - +22.2
     - -12.4
     - +35.0
     - +38.2
     - +51.3
   * - cycle 11 compensation
     - +28.6
     - +42.4
     - +53.9
     - +40.8
     - +35.6
   * - cycle 12 sensor model
     - -6.6
     - -33.6
     - -16.5
     - +9.9
     - +15.0
   * - cycle 13 lanes
     - -21.6
     - -39.5
     - -20.1
     - +23.9
     - +29.6
   * - cycle 13 bank update units
     - +100.0
     - +4.4
     - +28.2
     - +33.1
     - +82.4
   * - cycle 13 row scheduler
     - +381.8
     - +328.8
     - +398.0
     - +410.7
     - +416.1
   * - cycle 14 bank update units
     - -42.5
     - -60.3
     - -54.7
     - +17.6
     - +20.2
   * - cycle 14 grid banks
     - +177.1
     - +110.5
     - +126.9
     - +173.5
     - +201.5
   * - cycle 14 row scheduler
     - +492.8
     - +425.2
     - +460.4
     - +466.3
     - +479.0
   * - cycle 15 bank update units
     - +312.0
     - +346.7
     - +383.6
     - +342.1
     - +356.6
   * - cycle 15 grid banks
     - +489.8
     - +465.2
     - +497.0
     - +339.6
     - +364.1
   * - cycle 15 row scheduler
     - +492.9
     - +525.3
     - +453.2
     - +459.7
     - +475.6
   * - cycle 16 row scheduler
     - +435.2
     - +525.1
     - +462.7
     - +472.4
     - +485.7
   * - crossing ``clk_cfg`` to ``clk``
     - -5.2
     - -30.6
     - -16.5
     - +4.6
     - +15.8
   * - crossing ``clk`` to ``clk_cfg``
     - +245.9
     - +286.5
     - +370.0
     - +202.5
     - +197.3
   * - port ``det_`` inputs
     - +80.1
     - +91.7
     - +6.2
     - +47.8
     - +72.4
   * - port ``det_tready``
     - +224.2
     - +190.5
     - +132.2
     - +158.8
     - +168.4
   * - port ``grid_tready``
     - -33.0
     - -37.2
     - -51.5
     - +22.6
     - +19.7
   * - port ``grid_`` outputs
     - +128.6
     - +95.5
     - +82.9
     - +68.8
     - +57.8
   * - port ``cfg_`` inputs
     - +302.2
     - +486.3
     - +437.0
     - +292.0
     - +289.1
   * - port ``cfg_`` outputs
     - +583.7
     - +510.4
     - +525.7
     - +572.1
     - +579.0
   * - all paths
     - -42.5
     - -60.3
     - -54.7
     - +4.6
     - +15.0

Cells, power and SRAM leads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make layout-cell-kinds LAYOUT=egf_split`` on the final database of run
closure-split41 counts 64,611 cells beside the physical and spare cells,
8,963 more than the 55,648 synthesized.

.. list-table:: Cells that the layout adds, by kind
   :header-rows: 1

   * - kind
     - release 4.1 (closure-split41)
     - release 4.0 (closure-split)
     - release 2.0 (closure-833)
   * - synthesized cells still in place
     - 53,350
     - 51,904
     - 53,520
   * - logic rebuilt by timing repair
     - 2,969
     - 5,808
     - 2,639
   * - timing and slew repair buffers
     - 4,124
     - 4,689
     - 3,543
   * - hold buffers on data inputs
     - 1,112
     - 2,234
     - 1,973
   * - hold buffers on SRAM inputs
     - 60
     - 1,013
     - 70
   * - hold buffers on scan inputs
     - 446
     - 76
     - 86
   * - clock tree, root delay, SRAM clock and write delay buffers
     - 1,075
     - 1,062
     - 1,063
   * - ``scan_en`` buffer tree
     - 688
     - 748
     - 681
   * - port buffers
     - 453
     - 453
     - 456
   * - register copies and their buffers
     - 177
     - 173
     - 133
   * - cells added, spares aside
     - 8,963
     - 12,669
     - 8,815

Sign-off's power check on the workload at TT (``make power-table``), logic
without the SRAMs:

.. list-table:: Logic power by kind (mW, 1.2 GHz)
   :header-rows: 1

   * - kind
     - release 4.1 (release-4.1-split)
     - release 4.0 (release-4.0-split)
     - release 2.0 (release-2.0-1200)
   * - registers
     - 6.14
     - 6.27
     - 6.27
   * - clock tree buffers
     - 3.51
     - 3.34
     - 2.96
   * - combinational cells and inverters
     - 4.45
     - 4.97
     - 4.54
   * - hold buffers
     - 0.05
     - 0.43
     - 0.13
   * - other buffers and clock gates
     - 0.42
     - 0.56
     - 0.63
   * - logic without the SRAMs
     - 14.57
     - 15.58
     - 14.54

.. list-table:: Logic power by unit, SRAMs aside (mW, 1.2 GHz)
   :header-rows: 1

   * - unit
     - release 4.1 (release-4.1-split)
     - release 4.0 (release-4.0-split)
     - release 2.0 (release-2.0-1200)
   * - ingress
     - 1.03
     - 1.07
     - 1.09
   * - queues
     - 0.47
     - 0.46
     - 0.45
   * - merger
     - 0.41
     - 0.38
     - 0.39
   * - compensation
     - 0.73
     - 0.74
     - 0.70
   * - sensor model
     - 0.06
     - 0.06
     - 0.06
   * - grid
     - 9.63
     - 10.50
     - 9.78
   * - register file
     - 0.42
     - 0.44
     - 0.45
   * - latency counter, reset synchronizers, top level and ports
     - 0.39
     - 0.37
     - 0.33
   * - clock trunks
     - 1.43
     - 1.54
     - 1.30

The clock tree draws more than in release 2.0 for the ten SRAM clock chains,
of ``BUFx12f`` where they are three stages and longer, and the 42 write delay
buffers; the hold buffers draw a tenth of release 4.0's, as most are the
platform's hold buffers, and the grid's combinational logic 3.92 mW (release
4.0: 4.44, release 2.0: 4.03). Release 4.0's figures by unit are from its
sign-off run's instance table (``make power-table``), read before this
release's run replaced it.

``make layout-sram-lead LAYOUT=egf_split`` on the release layout, at FF
(ps); the least lead is over every register that launches into the SRAM's
inputs, the plan's figure 35 ps:

.. list-table:: SRAM leads at FF
   :header-rows: 1

   * - SRAM
     - clock
     - least lead, release 4.1
     - mean lead, release 4.1
     - mean lead, release 4.0
   * - bank 0, lower half
     - 78.3
     - 79.1
     - 82.7
     - 29.9
   * - bank 0, upper half
     - 81.0
     - 76.4
     - 79.7
     - 26.4
   * - bank 1, lower half
     - 106.4
     - 49.8
     - 53.5
     - 41.4
   * - bank 1, upper half
     - 101.5
     - 54.2
     - 58.5
     - 44.5
   * - bank 2, lower half
     - 104.2
     - 50.2
     - 58.4
     - 35.7
   * - bank 2, upper half
     - 115.6
     - 36.1
     - 45.7
     - 32.7
   * - bank 3, lower half
     - 142.9
     - 39.5
     - 45.0
     - -5.9
   * - bank 3, upper half
     - 141.7
     - 42.6
     - 46.4
     - -4.5
   * - queue 0
     - 106.9
     - 50.1
     - 51.3
     - 35.1
   * - queue 1
     - 112.3
     - 44.5
     - 45.2
     - 49.3

Release 2.0's six SRAMs led by 22.9 to 52.3 ps at least (bank 3 the least).
The hold buffers on SRAM inputs are 60 (release 2.0: 70, release 4.0:
1,013).

Figures of the release layout (run release-4.1-split)
-----------------------------------------------------

``signoff run signoff/egf_split.toml --record`` on the layout of run
closure-split41 gave SIGNOFF PASS with 29 checks and wrote the derivative's
rows of ``runs/signoff.csv``:

.. code-block:: text

   slack setup/func/SS 0.020509 ns (at least 0), u_comp.cm_inc[2]$_DFF_P_/QN to u_sensor.sm_rowp[54]$_DFF_P_/D
   slack hold/shift/FF 0.008289 ns (at least 0), scan_in[2] to u_comp.u_y_sin.part_product[1][16]$_DFF_P_/SI
   ir drop/VDD 1.5174 % (at most 3), 10.6 mV at _076769_ (85.914, 85.05)
   ir drop/VSS 1.622 % (at most 3), 11.4 mV at _070399_ (34.317, 30.24)
   goals logic_power_mw 14.571 (at most 14.7)
   SIGNOFF PASS egf_split: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - target
     - release 4.1 (run release-4.1-split)
     - release 4.0 (run release-4.0-split)
   * - setup at SS in ``func``, at least +10 ps
     - +20.5 ps
     - +22.8 ps
   * - hold at every corner, at least +5 ps
     - +8.3 ps (FF, ``shift``), +11.0 ps (FF, ``func``)
     - +7.6 ps
   * - logic power at 1.2 GHz, at most 14.7 mW
     - 14.57 mW (goal of ``signoff/egf_split.toml``)
     - missed: 15.58 mW
   * - ``power_mw`` with the SRAMs
     - 95.08 mW (SRAMs 80.51 mW)
     - 95.98 mW
   * - cells that the layout adds, at most 9,500, spares aside
     - 8,963, and 1,475 spares (own check)
     - missed: 12,669
   * - cell area, at most 9,800 um2, spares aside
     - 9,326.1 um2 (sign-off's 9,502.4 less 176.3 of spares, own check)
     - 9,687.4 um2
   * - SLVT share, at most 28%
     - 0.8% (own check)
     - 2.9%
   * - ``clk`` against ``clk_cfg`` at SS, within 5 ps
     - +0.6 ps (own check)
     - -1.1 ps
   * - clock-pin slew at TT, at most 60 ps
     - 39.0 ps
     - 27.5 ps
   * - static drop, at most 3% a rail and no more than release 2.0's
     - 1.52% ``VDD``, 1.62% ``VSS`` (own check and goal)
     - 1.45% ``VDD``, 1.69% ``VSS``
   * - global routing without overflow
     - **missed**: 1 gcell edge one track over (M6, over bank 2's lower
       half); detailed routing clean
     - missed: 10 edges (7 on M6)
   * - SRAM leads at FF, at least the plan's 35 ps
     - 36.1 ps and more
     - -5.9 ps at bank 3
   * - register copies
     - 22 copies of 8 registers, traced and proven
     - 24 copies of 8 registers
   * - latency, lane use, cycle check
     - 17 on the RTL and the routed netlist, 1.000, all 13 runs equal
     - 17, 1.000, 13 runs equal
   * - utilization at placement
     - 53.9% with the spares
     - 53.9%

Not run on this layout: the four-lane configuration, and the DRC deck's other
windows (sign-off samples 104 of 520).

