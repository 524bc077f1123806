SRAM clocks by their slack
==========================

Every input of the six SRAMs needs 50 ps of hold after the SRAM clock edge,
at every corner. In release 1.0 each SRAM clock pin hung on a copy of the
nearest leaf buffer, fed one level above that leaf, which clocked the SRAMs
13 to 22 ps ahead of the mean register arrival at SS and 9 to 14 ps at FF.
Hold at the inputs was then met by 1,239 hold buffers, while the same inputs
kept 362 to 435 ps of setup slack at SS. The SRAMs could therefore be clocked
much earlier.

Method
------

``flow/sram_clock.tcl`` replaces the copy of the leaf buffer and is sourced
from ``flow/post_cts.tcl`` at the same point, after the tree is built and
before setup and hold repair. The clock pin of each macro is found by the use
that its LEF gives it (``CLOCK``), in ``flow/pre_cts.tcl`` and in the reports
alike. For each SRAM the script takes, on every net of its tree but the root
net, the pin nearest to the SRAM as a tap. It drives the clock pin from a tap
through a chain of buffers: one beside the pin, and for a tap more than 15 um
away one at the tap as well, with more between them so that no stage spans
more than 60 um. Taps that would need more than four buffers are left out.
Each buffer starts at
``BUFx4f`` and is sized up through the tree's own buffer list until the slew
at its load is 35 ps or less at SS.

Each chain is built and timed on placement estimates. The first trial is the
nearest tap, and each later one is the tap that the stage delay of the trial
before predicts to meet the goals:

- hold at the inputs at FF of at least 20 ps, four times the repair margin,
  to cover routing;
- setup at the inputs (write) of at least 100 ps at SS;
- setup from the clock pin (read) of at least 20 ps at SS.

Among the trials that meet them, the latest clock is kept. An earlier clock
only helps the read paths, so they and hold bound the clock from above and the
write paths bound it from below. Where no trial meets them, the one that
missed least is kept with a warning, and an SRAM with no tap in reach stops
the flow. The script reports each SRAM's latency
against the mean register arrival, its worst write and read setup at SS and
its worst input hold at FF after it is built, and ``flow/routed_report.tcl``
and ``flow/eco.tcl`` report the same on the extracted layout.

Result
------

Run sram-clock took the placement of release 1.0, rebuilt from the same
netlist, through the tree, routing and the ECO. The hook-up log of the clock
tree stage gives the trials, for example for bank 2:

.. code-block:: text

   sram clock: trial u_grid.u_bank2.u_ram at +47.7 ps (slow) and +26.3 ps (fast) from the mean of clk,
     setup +423.4 ps at the inputs and -76.6 ps on the read path (slow), hold -47.3 ps at the inputs (fast),
     clock pin slew 30.9 ps, from clknet_leaf_117_clk in 1 stages
   sram clock: trial u_grid.u_bank2.u_ram at -100.2 ps (slow) and -59.2 ps (fast) from the mean of clk,
     setup +279.0 ps at the inputs and +59.4 ps on the read path (slow), hold +36.5 ps at the inputs (fast),
     clock pin slew 30.7 ps, from clknet_0_clk in 3 stages
   sram clock: u_grid.u_bank2.u_ram from clknet_0_clk in 3 stages (BUFx6f_ASAP7_75t_L, BUFx6f_ASAP7_75t_L,
     BUFx10_ASAP7_75t_L)

Every SRAM met the goals at its second trial. Bank 1 was then tried once
more on a later tap, which met them too and was kept. For the others no later
tap was predicted to meet them. The table gives the figures after the ECO, read by the flow on
its own extraction, against those of release 1.0 read by the same report on
its final database.

.. list-table::
   :header-rows: 1

   * - SRAM
     - tap net, buffers
     - latency SS / FF (ps), 1.0
     - latency SS / FF (ps)
     - write setup SS (ps)
     - read setup SS (ps)
     - hold FF (ps), 1.0
     - hold FF (ps)
     - hold buffers, 1.0
     - hold buffers
   * - ``u_bank0``
     - ``clknet_1_0__f_clk``, 2
     - -19.5 / -12.6
     - -85.4 / -51.8
     - +375.2
     - +188.7
     - +11.4
     - +29.9
     - 255
     - 0
   * - ``u_bank1``
     - ``clknet_1_0__f_clk``, 2
     - -21.4 / -13.9
     - -85.5 / -51.8
     - +365.2
     - +213.6
     - +12.2
     - +28.9
     - 469
     - 0
   * - ``u_bank2``
     - ``clknet_0_clk``, 3
     - -17.2 / -13.2
     - -97.7 / -59.0
     - +298.7
     - +82.1
     - +13.0
     - +35.2
     - 176
     - 0
   * - ``u_bank3``
     - ``clknet_1_0__f_clk``, 3
     - -13.0 / -8.9
     - -59.9 / -37.3
     - +348.4
     - +98.7
     - +11.0
     - +23.9
     - 83
     - 0
   * - ``u_q0``
     - ``clknet_0_clk``, 3
     - -21.0 / -12.0
     - -98.8 / -59.5
     - +293.0
     - +569.7
     - +13.5
     - +30.2
     - 157
     - 0
   * - ``u_q1``
     - ``clknet_1_0__f_clk``, 3
     - -21.5 / -12.4
     - -61.7 / -38.1
     - +345.9
     - +518.7
     - +12.7
     - +17.1
     - 99
     - 0

The write setup of release 1.0 was 362 to 435 ps and its read setup 50 to
503 ps. Bank 2 and queue 0 went furthest ahead, to the net below the root
buffer. On its nearest leaf, bank 2 was 67 ps short of the hold goal and
97 ps short of the read floor, and queue 0 was 75 ps short of the hold goal.
The SRAM clock pins read 30.5 to 31.2 ps of slew at SS.

Insertion match
---------------

The mean register arrival that ``flow/post_cts.tcl`` and ``flow/eco.tcl``
match counts the SRAM clock pins in the router's session, where the sign-off
helper does not see them as macros. Their lead moves that mean of ``clk`` by
0.06 ps at SS and 0.04 ps at FF (250.096 against 250.159 ps without them on
the ECO result), so the match is not upset. The register figures of
``report_clock_tree`` leave the SRAM pins out, because they would otherwise
set its minimum and skew.

The new loads on ``clknet_0_clk`` and ``clknet_1_0__f_clk`` made the ``clk``
tree about 5 ps slower on placement estimates (mean 258.7 against 263.8 ps at SS
after the tree). The match after the tree then left three delay buffers at
the root of ``clk_cfg``, and routing brought the gap to -0.3 ps at SS, so the
ECO made no step. With three delay buffers the gap at FF is wider than in
release 1.0, where the own check read 6.0 ps at FF. Sign-off's clock
arrivals now give ``clk`` 1.6 ps after ``clk_cfg`` at SS, 6.8 ps at TT and
10.4 ps at FF.

The first sign-off run then failed the scan input of ``wdata[24]``. Shift
times it from ``clk_cfg`` into a ``clk`` register late in its tree, so the
wider gap at FF counts against it. The ECO had given it one buffer, which
the flow read at +1.8 ps:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 315 s
           fail hold/shift/FF: -0.000478 ns (at least 0), scan_in[0] to
           u_grid.g_update[0].u_update.wdata[24]$_DFF_P_/SI; 1 of 21116 endpoints miss, by 0.000478 ns in all

The ECO now buffers a scan input again while it stays within its margin of
10 ps. Its second round took ``wdata[24]`` and ``wdata[38]``, and the flow
then read +11.7 ps on the first.

Sign-off
--------

``signoff run signoff/egf.toml -j 4 --only timing`` on the ECO result:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 306 s
   PASS  electrical   13 of 13 items passed, 306 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  corners      11 of 11 items passed, 306 s
   PASS  clocks       16 of 16 items passed, 662 s
   PASS  constrained  19 of 19 items passed, 662 s
   PASS  exceptions   3 of 3 items passed, 662 s
   PASS  sdc          21 of 21 items passed, 662 s
   figures: period_ns=0.937 setup_slack_ns=0.026504 hold_slack_ns=0.007597 timed_endpoints=42848

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps), 1.0
     - setup (ps)
     - hold (ps), 1.0
     - hold (ps)
   * - func, SS
     - +25.1
     - +26.5
     - +18.6
     - +20.4
   * - func, TT
     - +158.0
     - +147.1
     - +10.9
     - +13.0
   * - func, FF
     - +216.9
     - +209.6
     - +7.2
     - +7.6
   * - shift, SS
     - +784.3
     - +772.8
     - +18.6
     - +20.4
   * - shift, TT
     - +829.8
     - +820.8
     - +10.9
     - +13.0
   * - shift, FF
     - +855.9
     - +849.1
     - +7.2
     - +7.6

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - sram-clock
   * - hold buffers on SRAM inputs
     - 1,239
     - 0
   * - hold buffers elsewhere
     - 4,343
     - 4,570
   * - clock tree buffers and root delay buffers
     - 617
     - 628
   * - logic rebuilt by timing repair
     - 1,153
     - 1,787
   * - cells, physical cells aside
     - 66,072
     - 65,357
   * - clock pin slew at TT, sign-off
     - 34.1 ps
     - 27.4 ps
   * - port skew, sign-off
     - 9.4 ps
     - 7.8 ps
   * - global routing overflow, router markers
     - none, 0
     - none, 0

The worst setup path at SS is a register path of the sensor model
(``u_regs.g_weight[1].u_row_weight.data_out[19]`` to ``u_sensor.sm_rowp[55]``),
and the worst hold is +7.6 ps at FF in both modes
(``u_grid.update_rows[14]`` to the scan input of ``u_merger.release_count[14]``).
Both touch no SRAM. The cell counts of both layouts come from ``make
layout-cell-kinds`` as it stands, which counts the six SRAMs with the
synthesized cells, so release 1.0 reads 6 more than in its own record.

What was not checked
--------------------

- Only the timing group of sign-off was run. The whole sign-off, the own
  checks (among them the insertion check of ``make own-clock``), the views and
  the proof of the register copies were not run on this layout, and
  ``runs/signoff.csv`` was not rewritten, so its record check would now read
  setup and hold about 6% off.
- The 227 more hold buffers elsewhere and the 634 more cells of logic rebuilt
  by setup repair were not traced.
- The hold goal of four times the repair margin was not tuned. After routing
  the SRAM inputs kept 17 to 35 ps of hold at FF.
- Every SRAM figure rests on the typical-only SRAM views and is an estimate.
