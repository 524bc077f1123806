Sabaean-EGF specification
=========================

Sabaean-EGF fuses the detections of four radars into an evidence grid of 256
rows by 128 columns of 0.4 m cells. Detections arrive on a 128-bit
AXI4-Stream, are corrected to a common time base, queued per radar, merged in
corrected-time order, moved to the epoch end by ego motion and written into
the grid as an 8-by-8 footprint of log-odds increments. At each epoch close
the grid leaves on a 256-bit AXI4-Stream and is aged in the same pass. The
block is one flat ASAP7 macro, ``egf``, with six SRAM macros. It is clocked at
1.067 GHz, or at 1.2 GHz in the speed grade of release 2.0, and behaves the
same in every cycle at either clock. Two instances sit in the zonal radar
fusion SoC, one for the front radars and one for the rear.

The ports, formats, registers and the exact arithmetic are given in the
Interface document. This document gives the structure, the clocking, the
floorplan and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ingress
     - ``clk``
     - input buffer of two beats, SNR filter, time correction, watermark check
       and update, timeout counters
   * - queues
     - ``clk``
     - four queues of 128 entries, radars 0 and 1 in SRAM ``Q0``, radars 2 and
       3 in ``Q1``, and two head entries per radar in flip-flops
   * - merger
     - ``clk``
     - four-way minimum of the heads, release and close rules, release floor,
       epoch state, arming, drain and pass pauses
   * - compensation
     - ``clk``
     - polar to vehicle coordinates, motion to the epoch end, rotation to the
       epoch frame, grid row and column, increment look-up
   * - sensor model
     - ``clk``
     - footprint anchor, row clipping and the eight row products
   * - rasterizer
     - ``clk``
     - row scheduler, eight lanes and four bank update units
   * - stream-out
     - ``clk``
     - grid pass with aging, skid buffer and the ``grid_`` stream
   * - registers
     - ``clk_cfg``
     - AXI4-Lite slave, control registers, time corrections, poses, ego set
       and tables

Data flow
---------

A beat enters the input buffer, whose ``det_tready`` is a register. The beat at
the head of the buffer moves on when its radar's queue has room. Ingress
corrects its time with the radar's committed offset and drift, compares it
with the radar's watermark and writes it into the radar's queue. The queue
keeps the two oldest entries of each radar in registers, so the merger sees
every radar's head without an SRAM read. A head refill wins the SRAM port
over an ingress write, which then waits one cycle. A refill needs at most one
SRAM slot in eight, because the merger releases at most one detection every
eight cycles.

The merger releases the oldest head once no other radar can still deliver an
older detection, and closes the epoch once every radar has passed its end or
timed out. Its first stage orders the heads by their pairwise signed
differences and, in parallel, compares each head with the release floor. A
head before the floor is taken ahead of that order, the lowest radar's first,
and dropped, so the heads that remain lie within 2^31 us after the floor,
where the pairwise order holds. The released detection enters a pipeline of fixed length with no
stall. Its first footprint row is written 17 cycles after the release.

The grid is held in four single-port banks, row ``r`` in bank ``r mod 4``.
The row scheduler issues one footprint row a cycle and rotates through the
banks, so each bank receives a row every four cycles. Inside that period the
row owns two read slots and two write slots at fixed offsets, and the next
read of the bank follows both writes of the row before. The SRAM always
returns the newest copy of a word, so no forwarding is needed at eight lanes.

Forwarding
~~~~~~~~~~

Back-to-back updates of one grid word are met by the bank schedule at eight
lanes and by the forwarding loop at four.

At eight lanes no read of a word is issued while a write of that word is
outstanding. A write is outstanding from the read that starts the word's
update until the word is written back. Every later update of the word
therefore reads it from the SRAM after the earlier one has written it. The
testbench holds each grid bank to this rule at the macro pins with the checker
``egf_bank_schedule``, which fails a run on a second read of a word before
that word is written. The grid pass reads and writes back each word as a row
does and is held to the same rule.

At four lanes a row takes two passes on consecutive cycles, the first with
kernel columns 0 to 3 and the second with columns 4 to 7, and both passes can
update the same word. The second pass does not read the SRAM. Its lane results
are added to the first pass's result in the update register, which is also
the write data, so the two updates of the word run in consecutive cycles
through the forwarding loop and the word is written once. The first footprint
row of a detection takes these cycles after its release:

.. list-table::
   :header-rows: 1

   * - cycle
     - eight lanes
     - four lanes
   * - 13
     - row issued
     - row issued, first pass at the lanes
   * - 14
     - read A
     - read A, second pass at the lanes
   * - 15
     - read B, word A updated
     - word A updated by the first pass
   * - 16
     - write A, word B updated
     - read B, word A updated by the second pass
   * - 17
     - write B
     - write A, word B updated by the first pass
   * - 18
     -
     - word B updated by the second pass
   * - 19
     -
     - write B

A bank receives a row every eight cycles at four lanes, so its next read
follows both writes and the eight-lane rule holds as well. The checker runs in
both configurations. The first footprint row is written 19 cycles after the
release, which is the value of ``LATENCY`` at four lanes. A saturated epoch
writes a row every two cycles, and ``UPDATE_CYCLES`` starts at write B of the
first row, so it reads ``2 * UPDATE_ROWS - 1``. The ``forward`` run of the
testbench puts both passes on one word at every column offset, releases
footprints on one word back to back and drives sums through the clamp.

Pipeline
--------

The release register is loaded at the end of cycle 0. The stages below are
those of the RTL, balanced from the planned table by synthesis at the slow
corner.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - release decision, release register loaded
   * - 1
     - pose of the radar selected, angle sum, time to epoch end ``dt``, range bin
   * - 2
     - sine table look-up and interpolation step for the detection angle,
       partial products of ``VX * dt``, ``VY * dt`` and ``YAW_RATE * dt``
   * - 3
     - ``dx``, ``dy`` and ``psi`` summed and rounded, partial products of the
       angle interpolation
   * - 4
     - sine and cosine of the detection angle, mounting offset less
       displacement, table look-up for ``psi``
   * - 5
     - partial products of range times sine and cosine, interpolation of ``psi``
   * - 6
     - ``xr`` and ``yr``, sine and cosine of ``psi``
   * - 7
     - partial products of the rotation
   * - 8
     - the four rotation terms, each rounded
   * - 9
     - sum of the rotation terms, offset from the grid corner, clamp
   * - 10
     - partial products of the multiply by the exact reciprocal of 80
   * - 11
     - grid row and column, increment read
   * - 12
     - footprint anchor, row clipping, the eight row products
   * - 13
     - first row issued to its bank, lane products
   * - 14
     - read slot A, lane results at the bank
   * - 15
     - read slot B, select and saturating add of word A
   * - 16
     - write slot A, select and saturating add of word B
   * - 17
     - write slot B, first footprint row written

Every multiplier wider than 8 by 8 bits takes two stages. In the first, the
partial products are formed and any addend and the rounding bias join the
lowest of them, so the second stage is one sum of partial products. Where a
result feeds two multipliers far apart, each gets its own copy of the
register. The latency target
is 20 cycles at most, so three cycles remain for stages that placement shows
to be too long. The division by 80 is a shift right by 4 bits followed by
an exact division by 5. The shifted offset ``w`` is clamped to 0 to 2239 and
multiplied by 1639, which is ``(2^13 + 3) / 5``, and the product is shifted
right by 13 bits. Since ``3 w`` stays below ``2^13`` for every ``w`` up to 2239,
the quotient equals ``floor(w / 5)`` over the whole clamped range.

Speed grades
------------

``clk`` is shared with the SoC's NoC and runs at one eighth of its memory's
data rate. The block is made in two speed grades, which differ in their clocks
alone.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - ``clk_cfg``
     - SoC memory
     - design file
     - constraints
     - sign-off configuration
   * - 1.067 GHz
     - 937 ps
     - 1874 ps
     - LPDDR5X-8533
     - ``design.json``
     - ``egf_func.sdc``, ``egf_shift.sdc``
     - ``signoff/egf.toml``
   * - 1.2 GHz
     - 833 ps
     - 1666 ps
     - LPDDR5X-9600
     - ``design_1200.json``
     - ``egf_1200_func.sdc``, ``egf_1200_shift.sdc``
     - ``signoff/egf_1200.toml``

Release 2.0 is synthesized, placed and routed at 833 ps, and its one final
layout is signed off under both configurations. Releases 1.0 to 1.2 are the
1.067 GHz grade only.

The constraints of both grades are written by ``scripts/constraints.py`` from
one template a mode (``constraints/templates``), with the two periods as the
only fields. Port delays, uncertainty, derates, driving cells and loads are
the same in picoseconds in both grades, because they are the neighbours' own
timing. The reset bounds follow the period: the wire from each reset port to
its synchronizer is bounded to one period of the clock whose synchronizer it
enters, so ``rst_n`` to 937 or 833 ps and ``rst_cfg_n`` to 1874 or 1666 ps.
Each design file gives its grade's periods, so the testbench and the power
run of each configuration run at that grade's clock.

Every cycle behaves as in release 1.2 at either grade. The stage count, and so
the latency of 17 cycles at eight lanes and 19 at four, the spacing of
releases and closes, the interval by which the close trails the last
detection, every register with its address, access and reset value, every
format and every rule stay as they are. One software driver and one SoC
verification therefore serve both grades. ``TIMEOUT`` counts ``clk`` cycles,
so the time that a value stands for depends on the grade, and software sets
it from the clock rate (the interface's Timeout by grade section).

The targets of the 1.2 GHz grade are given below. The 1.067 GHz
configuration keeps the targets of release 1.2, and the layout of release 2.0
must also pass it.

.. list-table:: Targets of the 1.2 GHz grade
   :header-rows: 1

   * - target
     - limit
   * - setup in ``func`` at SS, 0.63 V, 100 C, with 5% OCV and 28 ps of
       uncertainty
     - at least +10 ps, so that a metal-only change on the spares has room
   * - hold with 8 ps of uncertainty, at every corner in both modes
     - at least +5 ps
   * - scan shift
     - 100 MHz on both clocks
   * - SLVT cells
     - at most 28% of the cells
   * - logic power, sign-off's instances without the SRAMs, TT, workload
     - at most 14.7 mW at 1.2 GHz and at most 13.0 mW at 1.067 GHz
   * - cells that the layout adds, spares aside
     - at most 9,500, with the spares' count beside
   * - cell area, spares aside
     - at most 9,800 um2, with the spares' area beside
   * - ``clk`` against ``clk_cfg`` insertion at SS
     - within 5 ps
   * - clock-pin slew at TT
     - at most 60 ps
   * - static drop, with 9.0 mW for each 256x256 and 4.5 mW for each 256x128
       SRAM
     - within 3% per rail
   * - global routing
     - no overflow
   * - register copies
     - made from placed timing at 833 ps, traced to their originals and
       proven
   * - latency and lane use at eight lanes
     - 17 cycles on the RTL and on the routed netlist, lane use 1.000
   * - latency and lane use at four lanes
     - 19 cycles and lane use 1.000 on the RTL testbench; the four-lane
       configuration is not laid out at 833 ps
   * - outline
     - frozen as in Floorplan, with the utilization over the L-shaped core
       given with and without the spares

Clocking
--------

``clk`` runs at 1.067 GHz (937 ps) or 1.2 GHz (833 ps), by grade.
``clk_cfg`` is the same source divided by two outside the block (1874 or
1666 ps). Both clocks are defined on their ports with a common
origin, so every path between them is timed as synchronous: a ``clk_cfg`` to
``clk`` path has one ``clk`` period, and a ``clk`` to ``clk_cfg`` path has one
``clk`` period as well, from the ``clk`` edge that precedes the ``clk_cfg``
edge. The port-to-port skew that the SoC may add, 15 ps either way, is given
in the Integration notes and is in the constraints as source latency on
``clk_cfg``. A path between the clocks therefore has one ``clk`` period less
15 ps at setup (see Timing budgets), and must arrive 15 ps later at hold, at
either grade.

The two trees are built to the same insertion delay, so that the skew between
the ports is all that paths between the clocks see. The tree builder's
result is matched first on placement estimates by delay buffers at the root
of the earlier tree, and then on the extracted routed layout, where the ECO
stage takes one such buffer off or puts one on, and then sizes or swaps in Vt
one buffer of the root chains at a time, so that the mean insertion delays at
SS differ by at most 5 ps. The tree's leaves span 25 um at most, so that no
leaf reaches registers far from the rest of its cluster.

The SRAM clock pins are kept off the tree while it is built and are then
driven from it, each through a short chain of buffers from the tree net that
clocks the SRAM early enough to meet the 50 ps of input hold at FF without
hold buffers. Its write paths, which keep hundreds of ps of setup slack at
SS, bound how early, and its read paths only gain. The SRAMs lead the mean
register arrival by 66 to 108 ps at SS and 40 to 66 ps at FF in run recovery.

Hold repair before routing works on estimated wires, and the sizing for area
before routing slows some of the paths that it padded after the tree. The
ECO stage reads every hold buffer whose chain reaches only register data
inputs on the extracted layout in both modes, and takes it out where the
worst of those inputs keeps 15 ps of hold, three times the flow's margin,
without it and every other hold buffer on its path. It then repairs setup on
the extracted layout with a margin of 15 ps, because the flow's extraction
reads setup more than 10 ps worse than sign-off's on the paths that bind.

A request from ``clk_cfg`` to ``clk`` (start, drain) is a level that stays high
until the ``clk`` side answers with a level. Counters and status that the
``clk`` side sets stay in ``clk`` registers and are read as levels. So a
``clk_cfg`` strobe is never taken twice by ``clk`` logic, and a ``clk`` event of
one cycle is never missed.

Each clock has a reset port. Each reset passes through a two-stage
synchronizer in its own domain and is then applied as a synchronous reset,
because the kit's scan flip-flops have no asynchronous reset. A ``clk_cfg``
reset is also applied to the whole ``clk`` side, since the configuration that
the ``clk`` side runs on is gone. The ``clk`` side's reset is read by the
register block, which takes no write while it lasts. Clock gates are the
kit's integrated clock gate behind a wrapper. The wrapper opens the gate while
its domain is in reset, so every register behind it is reset, and its test
enable is ``scan_en``.

Clock scheduling
~~~~~~~~~~~~~~~~

The tree is built balanced, within its skew bound of 30 ps. At 833 ps a leaf
may then be made later on purpose where its registers end paths that miss and
start paths with slack to spare. The delay is a buffer put on the leaf net
(``insert_buffer``) after the tree is built, chosen from timing with the
propagated clocks. The following limits apply:

- Only leaves of ``clk`` are delayed. The ``clk_cfg`` tree stays balanced.
- Every path that starts at the leaf's registers keeps at least the +10 ps of
  setup at SS with the delay added.
- Every hold path into the leaf's registers keeps at least +5 ps at FF with
  the delay in. A leaf buffer that adds ``d`` at SS adds about ``0.6 d`` at FF
  (``BUFx4f``, 20 ps of slew, 5.76 fF), so a delay that gains ``d`` of setup
  costs about ``0.6 d`` of hold.
- The leaves of the ``det_`` and ``grid_`` port registers and the SRAM clock
  chains are not delayed, because the port budgets count from the mean clock
  arrival and the SRAMs are clocked by their own slack.
- A delay moves the mean insertion of ``clk`` by its share of the registers.
  The two trees must stay matched within 5 ps at SS, which the root matching
  of the ECO stage restores on the extracted layout.

Every delayed leaf is listed with its delay at SS and FF in the run record of
the closure that made it. The RTL, placement, thresholds and sizing come
first, and scheduling closes only what they leave.

Clock gating of the detection path
----------------------------------

The data registers of ingress, the queues, the merger, compensation and the
sensor model are clocked through ``egf_clock_gate`` only in the cycles that
load them. As at the register file, the row scheduler, the bank update units
and the stream-out, each gate has its test enable on ``scan_en`` and is forced
open while the unit's reset is high. At eight lanes a detection takes eight
cycles of the rasterizer, so in a saturated epoch a stage's data is new in at
most one cycle of eight. In the per-instance power of release 1.0 (TT, workload
activity) registers took 9.65 of the logic's 18.4 mW, almost all of it at
their clock pins, and every register of these units was clocked in every
cycle.

Two kinds of register are gated. Registers that already held their value when
not loaded take their former load condition as the gate enable, so they hold
the same value in every cycle as before. Pipeline registers that loaded in
every cycle take the valid of the stage before, with the stall in ingress.
Between tokens they keep stale data, which nothing reads, because each stage's
data is read only with that stage's valid. No output changes in any cycle, and
the first-row latency stays at 17 cycles.

.. list-table:: Gated registers
   :header-rows: 1

   * - unit
     - registers
     - count
     - enable
     - why the enable is safe
   * - ingress
     - ``slot_head``
     - 75
     - ``take_incoming | leave``
     - former load condition
   * - ingress
     - ``slot_next``
     - 75
     - ``accept & (slot_count == 1) & ~leave``
     - former load condition
   * - ingress
     - stage 1 (``s1_radar`` to ``s1_shifted``)
     - 132
     - ``leave``
     - read only with ``s1_valid``, and ``leave`` excludes a stall
   * - ingress
     - stages 2, 3 and 4
     - 274, 166, 68
     - ``s1_valid & ~stall``, ``s2_valid & ~stall``, ``s3_valid & ~stall``
     - read only with the stage's valid, which loads under the same stall
   * - ingress
     - ``wr_radar``, ``wr_time``, ``wr_azimuth``, ``wr_range``
     - 67
     - ``s4_valid & ~stall`` (``move``)
     - former load condition of ``wr_radar``, and the queues read the
       others only with ``wr_valid``
   * - ingress
     - ``watermark``, one gate a radar
     - 4 by 32
     - ``move & mine & ~old``
     - former load condition
   * - queues
     - first head entry, one gate a radar
     - 4 by 65
     - a pop, or an arrival into an empty first slot
     - former load condition
   * - queues
     - second head entry, one gate a radar
     - 4 by 65
     - an arrival behind the first entry
     - former load condition
   * - queues
     - SRAM address, one gate a port
     - 2 by 8
     - a refill or a stored write
     - former load condition
   * - queues
     - SRAM write data, one gate a port
     - 2 by 65
     - a stored write without a refill
     - former load condition
   * - merger
     - ``rel_radar``, ``rel_time``, ``rel_range``, ``rel_azimuth``
     - 55
     - ``release_now``
     - former load condition
   * - merger
     - ``rel_epoch_end``
     - 20
     - ``release_now | close_now``
     - former load condition
   * - merger
     - ``epoch_end``, ``timeout_cycles``
     - 56
     - ``arm | close_now``
     - former load condition
   * - merger
     - ``floor_time``
     - 32
     - ``arm | close_now | release_now``
     - former load condition
   * - merger
     - ``next_vx``, ``next_vy``, ``next_yaw_rate``
     - 48
     - ``close_now``
     - former load condition
   * - merger
     - ``epoch_vx``, ``epoch_vy``, ``epoch_yaw_rate``
     - 48
     - ``arm | (pass_done & passing)``
     - former load condition
   * - compensation
     - data loaded at the end of cycle ``k`` (1 to 11): pose, products, sine
       look-ups, offsets, grid index, radar, range bin and increment
     - 138, 348, 177, 153, 176, 156, 214, 86, 30, 74, 28
     - the token in cycle ``k``: ``rel_valid`` for cycle 1, otherwise
       ``valid_stage[k-1]``
     - the pipeline never stalls, and each stage is read only as its token
       moves on. The ego set and the grid origin are sampled in the same
       cycle of the token as before
   * - sensor model
     - ``sm_row0``, ``sm_col0``, ``sm_rowp``, ``sm_row_in``
     - 90
     - ``cm_valid``
     - the row scheduler reads them only in the cycle that starts a
       detection (``sm_valid & ~sm_close``)

Each compensation product, sine and grid index takes one clock for each of its
register stages. Synthesis keeps the 20 low bits of ``rel_time`` and
``rel_epoch_end``, which are all that compensation reads. The counts are those
of the synthesized netlist.

Registers that must load in every cycle stay on the free-running clock.

.. list-table:: Registers on the free-running clock
   :header-rows: 1

   * - unit
     - registers
     - count
     - reason
   * - ingress
     - ``s1_valid`` to ``s4_valid``, ``wr_valid``, ``slot_count``,
       ``det_tready``
     - 8
     - valid bits and buffer state must load zeros, or a beat is repeated
       or the latency moves
   * - ingress
     - ``occupancy``, ``silence``, ``timed_out``, ``watermark_valid``
     - 136
     - counters, the radars' silence and timeout, and a valid bit that a
       timeout or a disarm clears
   * - ingress
     - ``drop_old``, ``drop_weak``
     - 128
     - counters
   * - queues
     - ``slot_valid``, ``read_issued``, ``read_returning``
     - 16
     - valid bits
   * - queues
     - ``stored_count``, ``read_pointer``, ``write_pointer``, ``pending``,
       ``favour_odd``
     - 122
     - counters, pointers and the port arbiter
   * - queues
     - ``ram_ce``, ``ram_we``
     - 4
     - SRAM enables, which must fall in every cycle without an access
   * - merger
     - stages A and B (``a_*``, ``b_*``)
     - 94
     - the evaluation looks at the heads, watermarks and floor in every
       cycle for a release, a close and the drain
   * - merger
     - ``rel_valid``, ``rel_close``, ``spacing``, ``idle``, ``armed``,
       ``passing``, ``draining``, ``drain_ack``, ``start_ack``,
       ``all_silent``
     - 16
     - tokens, pacing and drain counts, and state
   * - merger
     - ``epoch_count``, ``release_count``, ``drop_late``
     - 96
     - counters
   * - compensation
     - ``valid_stage``, ``close_stage``
     - 22
     - tokens
   * - sensor model
     - ``sm_valid``, ``sm_close``
     - 2
     - tokens

The table below counts clock gates and the registers whose clock pins they
drive in the synthesized netlist, before (synthesis at commit ``e3a7a14``) and
after (synthesis at commit ``e1ebca0``), with ``scripts/clock_gates.py``.

.. list-table:: Clock gates and gated registers
   :header-rows: 1

   * - unit
     - registers
     - gated before
     - gated after
     - gates before
     - gates after
   * - ingress
     - 1,257
     - 0
     - 985
     - 0
     - 11
   * - queues
     - 808
     - 0
     - 666
     - 0
     - 12
   * - merger
     - 465
     - 0
     - 259
     - 0
     - 6
   * - compensation
     - 1,602
     - 0
     - 1,580
     - 0
     - 11
   * - sensor model
     - 92
     - 0
     - 90
     - 0
     - 1
   * - latency record
     - 55
     - 0
     - 0
     - 0
     - 0
   * - rasterizer and stream-out
     - 3,458
     - 1,980
     - 1,980
     - 15
     - 15
   * - registers
     - 2,172
     - 1,920
     - 1,920
     - 50
     - 50
   * - reset synchronizers
     - 5
     - 0
     - 0
     - 0
     - 0
   * - block
     - 9,914
     - 3,900
     - 7,480
     - 65
     - 106

The standard cells went from 55,220 to 54,880 with the six macros apart, since
the load multiplexers of the gated registers are gone. Synthesis estimates that
the clock is met with 4 ps to spare after the change and with 2 ps before.
Before repair, with ideal clocks and wires by fan-out, the worst path is now
a rotation product of compensation at -265 ps, against a displacement product
at -177 ps before.

Wrong enables
~~~~~~~~~~~~~

``make bench-gates`` gives each gated group a wrong enable from a patch in
``tests/patches`` and requires every patch to fail at least one run of the
testbench. The runs below failed in ``make bench-gates``, in Verilator.

.. list-table:: Runs that catch a wrong enable
   :header-rows: 1

   * - patch
     - wrong enable
     - runs that fail
   * - ``gate_ingress_buffer``
     - ``slot_next`` loaded as a beat enters an empty buffer
     - all but ``random``
   * - ``gate_ingress_stage``
     - stage 4 on stage 3's enable
     - all
   * - ``gate_ingress_stall``
     - stage 4 without the stall
     - all but ``random`` and ``forward``
   * - ``gate_ingress_watermark``
     - a watermark moved by old beats too
     - ``columns``, ``regs``
   * - ``gate_queues_heads``
     - first head entry without the pop
     - all
   * - ``gate_queues_port``
     - SRAM write data loaded in refill cycles
     - all
   * - ``gate_merger_release``
     - release registers loaded at a close
     - all
   * - ``gate_merger_epoch``
     - epoch end and timeout loaded at arming only
     - all
   * - ``gate_merger_floor``
     - floor without the release
     - ``late``
   * - ``gate_merger_floor_close``
     - floor without the close
     - ``late``
   * - ``gate_merger_ego``
     - epoch ego set loaded at arming only
     - ``epochs``
   * - ``gate_merger_next_ego``
     - next epoch's ego set loaded at each release instead of at the close
     - ``epochs``
   * - ``gate_compensation_stage``
     - first stage of the ``xr`` and ``yr`` products on cycle 6's enable
     - all
   * - ``gate_compensation_bias``
     - grid origin terms on cycle 7's enable
     - ``columns``
   * - ``gate_sensor_model``
     - outputs on ``sm_valid``
     - all

Four situations were looked at in particular. A checker bound into the block
for this count, and not kept, counted them in each run of the testbench.

.. list-table:: Situations and the runs that catch a wrong enable in them
   :header-rows: 1

   * - situation
     - runs in which it occurs
     - wrong enables that it shows
     - runs that fail
   * - a radar timed out with an empty queue at a close
     - ``wrap`` (4 closes), ``late`` (1)
     - floor without the release, floor without the close
     - ``late``
   * - a drained table write between detections
     - every run (``regs`` 155 drains, ``resets`` 72, ``tables`` 7 during
       saturated traffic)
     - grid origin terms one stage late
     - ``columns``
   * - a close with every queue empty
     - ``epochs`` (2 closes, after a ``clk`` reset)
     - next ego set loaded at each release
     - ``epochs``
   * - back-pressure on both streams (``det_tready`` and ``grid_tready``
       low while their valid is high)
     - ``epochs`` (6,273 cycles), ``late`` (4)
     - stage 4 without the stall, second buffer entry loaded at the wrong
       time
     - both in ``epochs`` and ``late``. Of the other runs, all but
       ``random``, which never fills the input buffer, fail the buffer
       patch, and all but ``random`` and ``forward`` the stall patch

The ``tables`` run accepts a drained write at any split point of the
detections, so a lag of one detection behind a ``GRID_ORIGIN_X`` write looks
like a later split, and only the epochs of ``columns``, which change the
origin between epochs, catch it. The registers that a close loads are caught
through closes with entries queued, the epoch end in every run and the floor in
``late``, and through the two closes of ``epochs`` with every queue empty. Those
follow a ``clk`` reset: the first epoch ends without a detection, and a later
one after its last release, each closed by weak beats of every radar and each
with an ego set committed before the close. The next ego set loaded at each
release instead of at the close (``gate_merger_next_ego``) then keeps the set
loaded while the reset held its gate open, or the set of the last release, and
both following passes fail. No run of release 1.1 caught it, because no run
committed an ego set that only a close with no release after the commit would
take.

The target was seen to fail once on a correct enable, stage 4 of ingress on
the stall alone, which is the load condition of those registers before they
were gated (``FAIL gate_ingress_stall_alone: no run fails``). It takes about
seven minutes, most of it in the fifteen Verilator builds.

The gated RTL was also run in lockstep with the RTL of commit ``e3a7a14`` on
the twelve runs of the testbench and ``forward``, with every output compared at
every edge after the first reset: no difference in 313,556 ``clk`` edges in
Verilator and 313,172 in the four-state simulator. The equivalence checker
cannot prove this pair, since the boxed queue SRAMs are compared at their pins
in every cycle. It stops at the queue SRAM address while the reset is still
high, where the gated address register is loaded through its open gate and the
ungated one held its power-up value, with the chip enable low.

Sign-off's mutant check at commit ``691a469`` passed, with one survivor among
the control mutants: ``force_open`` stuck at 0 at the gate of radar 2's second
head entry (mutant 109 of the default draw). It changes no output, because
that entry has no reset and is read only after the arrival that loads it, but
the proof did not settle it within its time.

Modes
-----

``func`` is the mission mode. ``shift`` is scan shift at 100 MHz on both
clocks with ``scan_en`` high. Full scan uses eight chains. Each chain stays in
one clock domain, so no lockup latch is needed, and the lengths are balanced
within each domain. The chains are stitched by location after the first
placement and stitched again once the clock tree is built, walking each
domain's tree from its root, so that neighbours on a chain share a leaf or
hang on leaves of nearly the same insertion and need no hold buffers. The
flow times shift with the scan enable pin of every scan flop held high and
the clock gates' test enables free, because a gate whose test enable is
held passes no edge in the flow's timer and would leave the registers behind
it untimed. Each SRAM wrapper holds its chip enable low in reset and while
``scan_en`` is high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - words by bits
     - use
   * - ``Q0``, ``Q1``
     - ``fakeram_256x128``
     - 16.72 by 84.0
     - 256 by 128
     - detection queues, two radars each, 128 entries a radar
   * - ``B0`` to ``B3``
     - ``fakeram7_256x256``
     - 33.25 by 84.0
     - 256 by 256
     - grid banks, row ``r`` in bank ``r mod 4`` at word ``(r div 4) * 4 + w``

Both macros are single-port, with every pin on the west edge in M4. Their
Liberty views are typical only, so timing derates them by 10%, and every
figure that rests on them is an estimate. The read data is valid 218 ps after
the clock edge (240 ps with the derate) and an input needs 50 ps of setup and
50 ps of hold.

Floorplan
---------

The outline is a rectangle of about 4:3 whose northeast corner, a quarter of
the width by a third of the height, is left to the radar-link Ethernet MAC.
With width ``W`` and height ``H`` the core has ``11 W H / 12`` of area. The
macros take 13,981 um2 (two of 1,404 and four of 2,793). The standard cells
were planned at 10,500 um2 with hold buffers, so at 53% utilization the core
needs 46,190 um2, which gives ``W = 259`` um and ``H = 194`` um with a notch of
65 by 65 um.

The outline was recomputed from the first placed netlist (run place-frozen).
The cells and taps took 8,833 um2, the planned hold buffers 488 um2 and the
clock tree and setup repair 203 um2 on a trial tree, so with the macros the
block needs 23,505 um2, and 44,349 um2 of L-shaped core at 53%. The die is
256.392 by 192.78 um with a notch of 64.098 by 64.26 um, a core of 44,343 um2,
and the placed utilization is 53.1%.

Release 2.1 plan
~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0's netlist, outline, signal pins, M9 straps, grades
and spare rule laid out again so that global routing ends without overflow on
release 2.0's capacity (M2 0.4, M3 0.25, M4 0.2, M5 0.25, M6 0.1 and M7 0.25
kept back over the whole core), with every target that release 2.0 met kept
and the static drop no larger than release 2.0's on either rail at either
grade. This plan was written from release 2.0's routed layout (run
closure-833: its congestion report, route guides, final DEF, tree log and
sign-off reports) and from run route-turned-banks, before any layout of
release 2.1 was run. The closure record at 833 ps shows what each part gave.
The RTL is not changed, and the synthesized netlist keeps release 2.0's
digest. The figures of this section were read by ``flow/lower_band.py`` and
from the logs named.

*The lower band.* The four banks stand on the south edge, 33.25 by 84 um
each, with their pins on one 84 um edge. Each bank's read data pins lie in the
lower 37 um of that edge and its write data above them.

.. list-table:: Banks and channels of release 2.0 (run closure-833)
   :header-rows: 1

   * - place
     - x (um)
     - orientation
     - holds
   * - bank 0
     - 1.08 to 34.33
     - MY, pins east
     -
   * - bank pair A channel
     - 34.33 to 71.48
     - 37.15 um wide
     - banks 0 and 1's pins, their update logic, spares
   * - bank 1
     - 71.48 to 104.73
     - R0, pins west
     -
   * - stream-out channel
     - 104.73 to 151.66
     - 46.93 um wide
     - read select, aging, skid buffers, the ``grid_`` pins above, and the
       update logic that timing draws from both pairs
   * - bank 2
     - 151.66 to 184.91
     - MY, pins east
     -
   * - bank pair B channel
     - 184.91 to 222.06
     - 37.15 um wide
     - banks 2 and 3's pins, spares
   * - bank 3
     - 222.06 to 255.31
     - R0, pins west
     -

.. list-table:: Fit of the channels under the banks' tops (y 1.08 to 84.5 um), cells without fill and taps
   :header-rows: 1

   * - channel
     - row area (um2)
     - release 2.0 cells, area (um2), share
     - route-turned-banks cells, area (um2), share
   * - bank pair A
     - 3,099
     - 7,896, 986, 31.8%
     - 3,105, 417, 13.4%
   * - stream-out
     - 3,915
     - 14,597, 2,076, 53.0%
     - 15,961, 2,110, 53.9%
   * - bank pair B
     - 3,099
     - 1,597, 222, 7.2%
     - 701, 115, 3.7%

Every wide bus that leaves a bank toward the stream-out crosses an inner bank
on M6, the only horizontal layer over a macro. The write data of each bank
and the lane outputs stay in the bank's own channel, and the stream-out's
buses stay in its channel, so the crossing is set by the read data and by the
update logic that sits on the far side of a bank.

.. list-table:: Nets on M6 across each inner bank's middle in its lower 37 um, routed
   :header-rows: 1

   * - bus
     - release 2.0, bank 1
     - release 2.0, bank 2
     - route-turned-banks, bank 1
     - route-turned-banks, bank 2
   * - read data of the outer bank (with the gates behind it)
     - 209
     - 186
     - 234
     - 242
   * - read data of the inner bank
     - 8
     - 91
     - 0
     - 0
   * - update unit of the outer bank
     - 10
     - 92
     - 84
     - 83
   * - update unit of the inner bank
     - 7
     - 20
     - 2
     - 0
   * - stream-out and ports
     - 118
     - 1
     - 107
     - 40
   * - other
     - 22
     - 0
     - 9
     - 3
   * - all
     - 374
     - 390
     - 436
     - 368

The band holds 579 M6 tracks, 521 after release 2.0's reserve. Over each
inner bank 13 strap columns cross the band, and each column's stacks from the
bank's M4 supply pins leave an M6 pad every 0.768 um, 54 to 70 tracks of the
band at the column's own x. The router takes such a pad off every gcell edge
beside it: release 2.0's 172 edges over capacity are all on the columns,
165 over bank 2 (x = 151.6 to 184.1 um) and 7 over bank 1 (x = 73.5 to
100.3 um). 111 of them keep 4 tracks and carry 5 nets, and the other 61 keep
3 or 5 to 8. 148 lie in the lower 40 um, and 24 between 40 and 73 um, where
bank 2's write data crosses the bank from the update logic in the stream-out
channel to its pins on the east edge. The demand itself is about 390 nets on
521 tracks: the band is short only where the pads stand. The guides of release 2.0's global route leave a mean of 1.6
free M6 tracks a gcell edge over bank 1 and 1.3 over bank 2, with 1,858 and
2,091 of 3,828 edges at one free track or none (an estimate that counts each
pad against both gcells beside it).

The turned banks of run route-turned-banks do not lower the demand: one bank's
read data crosses each inner bank, but bank 3's read data reaches the
stream-out whole (242 nets against 186) and the outer banks' update units
follow it, so bank 1 carries 436 nets and bank 2 368. That layout routed
clean only with every M6 track counted, not on release 2.0's capacity.

The plan therefore takes the room back where the pads take it, in three steps,
each judged at global route on release 2.0's capacity before the next:

1. Every other stack in the lower 40 um of bank 1 and the lower 75 um of bank
   2 (``SRAM_STACK_THIN``, as on the split-bank derivative's release 4.1),
   the columns of a net taking
   turns, so that every M4 supply pin keeps a stack and each column's pads
   stand 1.536 um apart. The floorplan, orientations, channels and netlist stay
   release 2.0's, so the stream-out channel, ``grid_tready``, the tree and the
   power stay where release 2.0 had them.
2. If edges stay over: the strap column at each end of both inner banks'
   bands keeps no stack to the M4 pins (``SRAM_STACK_CUTS``), which the split
   used beside its stream-out, where release 2.0's edges gather (x = 151.6 to
   154.5 and 181.3 to 184.7 um).
3. If edges stay over: the demand is taken down, with the update logic of
   banks 2 and 3 held to pair B's channel during global placement (update
   regions), which holds 7% of its rows on release 2.0's layout, so that update
   unit 3's 92 nets leave bank 2's band.

*``grid_tready`` and the skid gates.* On release 2.0's layout the port group
read -33.0 ps placed, +13.5 ps at global route and +33.5 ps routed (run m2),
and sign-off +20.4 ps for the worst path of the design. Steps 1 and 2 change
no cell's place in the plan, so the stream-out's port logic keeps its rows
under the ``grid_`` pins at the stream-out channel's 53% share. In run
route-turned-banks the update units of banks 1 and 2 moved into the stream-out
channel (15,961 cells there against 14,597), and sign-off read +9.5 ps on
``grid_tready`` into a skid gate: that layout is not a step of this plan. The
port group is read placed, at global route and routed on every candidate,
against the goal of +10 ps at sign-off.

*The clock tree.* Release 2.0's tree has 1,063 buffers (762 on ``clk`` and
281 on ``clk_cfg``, seven levels each, tree log of run closure-833). Run
route-turned-banks had 1,351 (902 and 433, nine and eight levels): its update
units moved into the stream-out channel and pair A's channel lost 58% of its
cells, so the sinks that release 2.0 clusters within one channel spread over
two, and the ``clk_cfg`` registers of the update units (their offsets and
weights) took a tree of their own across the inner banks. The plan keeps
release 2.0's placement of the sinks, so the tree stays at release 2.0's size.
The SRAM clocks keep release 2.0's plan: each SRAM's clock pin is taken off
the tree while it is built and joined to the latest tap that meets its input
hold at FF.

.. list-table:: SRAM clocks of release 2.0 (run closure-833)
   :header-rows: 1

   * - SRAM
     - tree net, stages
     - least lead at FF (ps)
     - setup at the inputs, read path at SS (ps)
   * - bank 0
     - ``clknet_1_0__f_clk``, 2
     - 43.9
     - +193.2, +139.4
   * - bank 1
     - ``clknet_leaf_0_clk``, 1
     - 35.9
     - +237.7, +136.6
   * - bank 2
     - ``clknet_0_clk``, 3
     - 52.3
     - +97.0, +86.5
   * - bank 3
     - ``clknet_1_0__f_clk``, 3
     - 22.9
     - +101.4, +41.5
   * - queue 0
     - ``clknet_0_clk``, 4
     - 44.7
     - placement estimate +193.5, +476.3
   * - queue 1
     - ``clknet_0_clk``, 4
     - 47.1
     - placement estimate +190.8, +477.2

The plan's figure is a least lead of 20 ps at FF over every register that
writes each SRAM on the final layout (``make layout-sram-lead``, least column),
which release 2.0 met at every SRAM; before routing the leads come from the
SRAM clock report in each candidate's tree log. The chip enable and write data
keep over +90 ps of setup at SS, and the SRAM hold buffers are counted against
release 2.0's 70.

*Logic power.* Release 2.0's logic drew 14.54 mW at 1.2 GHz and 12.93 mW at
1.067 GHz (runs release-2.0-1200 and release-2.0-937): registers 6.27 and
5.58, clock tree buffers 2.96 and 2.63, combinational cells 4.54 and 4.05,
other buffers 0.57 and 0.51, hold buffers 0.13 and 0.12, clock gates 0.06 and
0.05. The tree is the lever: release 2.0's 1,063 buffers take 2.8 uW each at
1.2 GHz, and the 288 more of run route-turned-banks put its logic at 13.06 mW
at 1.067 GHz. Of the split-bank recovery's means, hold repair of missing ends
only with the platform's hold buffers can save at most the hold buffers'
0.12 mW here, and the SRAM clock chains at most the 70 SRAM hold buffers, so
neither is taken unless a candidate's tree or repair grows. The bounds, 14.7
and 13.0 mW, are goals of both configurations.

*Hold margins.* The flow keeps release 2.0's margins: 5 ps in every repair
before routing and in the ECO stage, which gave +7.6 ps at FF at sign-off
(run release-2.0-1200) with 86 hold buffers on scan inputs, 70 on SRAM inputs
and 1,973 on data inputs. Release 4.1's wider margins (12 ps at scan inputs,
15 ps at data inputs) were set from that layout's own sign-off figures, and are
not carried over; a margin is changed only with a sign-off figure of a release
2.1 candidate that shows the need.

*Static drop.* Release 2.0's worst nodes are the root clock buffer
``clkbuf_0_clk`` at (1.78, 87.75) um on ``VDD``, 1.55% at 1.2 GHz and 1.38%
at 1.067 GHz, at a row end that one strap feeds, and ``remap7478`` at
(188.68, 84.78) um on ``VSS`` in pair B's channel under the bank tops, 1.71%
and 1.52%. The thinned stacks carry the SRAMs' own current only, so the cells'
nodes are not moved by them; the SRAMs' supply nodes are read from sign-off's
tables on each routed candidate. A node over release 2.0's figure is fixed
where it stands: a large clock buffer at a one-sided row end is moved inward
(``CLOCK_SUPPLY_ROW_ENDS``, as on the split-bank derivative), and cells that
share a stack are moved to another. A candidate is not set aside for its drop
alone.

*Room for a metal-only change.* The figure that a metal-only change needs is
the free M6 tracks over the inner banks' lower band at global route, on
release 2.0's capacity. It is read from each candidate's guides with the same
estimate as above, and a metal-only change that crosses bank 1 or 2 from a
spare in an outer pair's channel to the stream-out is laid out on the routed
base as a trial.

Release 2.1 layout
~~~~~~~~~~~~~~~~~~

The runs (closure record at 833 ps, Release 2.1) took steps 1 and 2 further
than planned and found step 3 too costly. Taken off after the grid, the
stacks also steered global placement, so they are taken off before global
routing (``SRAM_STACK_BEFORE_ROUTE``), and release 2.1's placement and tree
are release 2.0's by sha256. Every other stack left 32 edges over, 24 of them
in bank 2's upper half, where bank 2's write data crosses the bank from the
update logic in the stream-out channel, so bank 2 is thinned over its whole
height. One pin in four with both end columns cut left 2 or 3 edges, but put
12.3 mV on the banks' own supply nodes (1.76%), over the cells' worst node,
so the release keeps the stacks of one pin in three over bank 2 and over bank
1's lower 40 um, with bank 2's two end columns cut: bank 2's node reads
9.1 mV on ``VDD`` at 1.2 GHz, and the worst nodes stay release 2.0's
(``clkbuf_0_clk`` and ``remap7478``). The update regions of step 3 cleared
bank 2's band but put the edges in pair A's channel and cost 30 to 70 ps of
setup at global route in every unit, and turning the banks gave 1,335 clock
buffers, so neither was routed. Global routing of release 2.1 ends with 2
edges over release 2.0's capacity, both over bank 2, against 172: with the
pads gone the router takes 172 of bank 2's own read data across the bank,
where release 2.0 took 91, and the band keeps a mean of 0.6 free M6 tracks a
gcell edge over bank 2 and 1.7 over bank 1.

RTL freeze
----------

The RTL is frozen at commit ``1eee43d``, after the compensation products were
shortened from placed timing. The frozen outline is the die above, an L of
45,308 um2 (256.392 by 192.78 um less the 64.098 by 64.26 um notch) with an
L-shaped core of 44,343 um2 at 53% utilization. A later RTL change needs a
reason from a report, a review or a failing test.

The data flow runs east to west along the upper band and back east along the
lower band. Detections enter at the notch, the queues and the merger sit at
its inner corner, the compensation pipeline runs west along the upper band,
the sensor model and the lanes turn down at the west end, and the grid banks
and the stream-out fill the lower band along the south edge.

.. list-table::
   :header-rows: 1

   * - region
     - place (um, nominal 256 by 192 box)
     - contents
   * - ingress strip
     - x 175 to 192, y 128 to 192
     - ``det_`` pins on the notch's inner vertical edge, ingress
   * - queue pair
     - x 120 to 175, y 106 to 190
     - ``Q0`` mirrored with pins east and ``Q1`` unmirrored with pins west,
       the queue control, heads and merger in the channel between them
   * - upper band
     - x 30 to 120, y 128 to 192
     - compensation pipeline
   * - west strip
     - x 0 to 30, y 106 to 192
     - ``cfg_``, clock, reset and scan pins, registers
   * - lane band
     - x 30 to 120, y 88 to 128, and x 120 to 200, y 88 to 106
     - sensor model, row scheduler and lanes, drawn around the queue pair
   * - bank pair A
     - x 8 to 110, y 0 to 84
     - ``B0`` mirrored and ``B1`` unmirrored facing a 35 um channel with their
       update units and hold buffers
   * - stream-out
     - x 110 to 140, y 0 to 84
     - read multiplexer, aging, skid buffer, ``grid_`` pins on the south edge
   * - bank pair B
     - x 140 to 242, y 0 to 84
     - ``B2`` and ``B3`` as pair A, ``B3`` under the notch

Macros keep their pins toward the logic that they serve and are never rotated
by 90 degrees. Only the lane outputs (eight increments, a column offset and
masks) cross from the lane band into the bank channels, and only the
stream-out's read and write-back buses cross between the pairs. Those buses
cross the inner bank of each pair on M5 to M7. The 1.1 um strip between the
south edge and each bank is blocked on M2 to M4, the layers that the bank
itself blocks, because its 22 tracks would otherwise take the lowest bits of
the buses and overflow.

Every bank's read data pins lie in the lower 37 um of its pin edge, so the
read data of two banks, the outer bank's and the inner bank's own, crosses
each inner bank there on M6, the only horizontal layer over a macro, to the
stream-out's read select in the middle channel. At 833 ps that is about 600
nets over about 580 tracks. Detailed routing then needs a tenth of M6 kept
free in global routing, and global routing ends with tracks over the
capacity that it keeps, all on edges with free tracks (the run record of the
closure at 833 ps). With the inner banks turned so that their pins face the
stream-out, one bank's read data crosses each inner bank, and both routers
ended clean with every M6 track counted. That floorplan moves the inner
banks' update units into the stream-out's channel, and on the release's
netlist it missed the setup goal by 0.5 ps and the power bound at 1.067 GHz
by 0.06 mW, with a larger clock tree, so the release keeps the banks as they
are.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - edge length (um)
   * - ``det_``
     - 133
     - inner vertical edge of the notch
     - 65
   * - ``grid_``
     - 260
     - south
     - 259
   * - ``cfg_``, clocks, resets, scan
     - 106, 4, 17
     - west
     - 194

The densest edge is the notch, at one pin in 0.49 um, which the horizontal
pin layers take with room to spare.

Power
-----

Signals use M1 to M7. Power uses M8 and M9 straps above the M1 followpins,
joined by via stacks at the strap crossings and to the macros' M4 supply pins.
The grid is fed from its M9 straps. The static drop budget is 3% of the
supply per rail. The SRAMs' power is estimated, and scales with the clock:
8 mW for each grid bank and 4 mW for each queue SRAM at 1.067 GHz, and 9.0 and
4.5 mW at 1.2 GHz.

Release 1.2 measured 1.87% on ``VSS`` and 1.48% on ``VDD`` at 1.067 GHz, with
12.53 mW of logic power (run base-1.2). A static drop is linear in the
currents drawn. At 1.2 GHz the SRAMs draw 12.5% more and the logic at most
17.3% more, its bound of 14.7 mW, so the same grid under the same cells would
drop at most 2.19% on ``VSS`` and 1.74% on ``VDD``. That leaves the grid as
it is. The cells of release 2.0 move with its closure, so its drop is measured
again on its final layout, and both figures rest on the estimated SRAM power.

Timing budgets
--------------

Setup closes at SS, 0.63 V, 100 C, with 28 ps of setup uncertainty and 5%
on-chip variation (cell and net delays 5% late on the data path), and hold
closes at SS, TT and FF with 8 ps of hold uncertainty. The figures are the
same at both grades, so the budgets below differ by the period alone. Every
input and output of the block is driven straight from or into a register.

Registers
~~~~~~~~~

Synthesis maps every register to ``DFFHQNx1``, and the flow swaps each for
its scan twin ``SDFHx1`` before placement, so the layout's budgets are those
of ``SDFHx1``. The figures below are read from the kit's SS Liberty tables at
40 ps of clock slew (above release 1.1's worst clock pin at SS, 32.8 ps),
20 ps of data slew and 2.88 fF of load, as the worse of rise and fall. The setup of
``SDFHx1`` is its ``D`` pin's with ``SE`` low.

.. list-table:: Registers at SS (ps)
   :header-rows: 1

   * - register
     - clock to ``QN``, LVT
     - clock to ``QN``, SLVT
     - setup, LVT
     - setup, SLVT
   * - ``DFFHQNx1``
     - 75.9
     - 60.8
     - 8.2
     - 10.0
   * - ``SDFHx1``
     - 77.5
     - 62.1
     - 23.0
     - 16.5

Pipeline stages
~~~~~~~~~~~~~~~

A stage has ``(T - 28 - setup) / 1.05 - clock to output`` of nominal delay
for its logic and wires, where ``T`` is the period. The clock skew and the
derate of the clock branches below their common point come out of the same
figure, and the tree bounds the skew to 30 ps.

.. list-table:: Logic and wire of one stage (ps)
   :header-rows: 1

   * - registers at both ends
     - at 937 ps
     - at 833 ps
   * - ``SDFHx1``, LVT
     - 766
     - 667
   * - ``SDFHx1``, SLVT
     - 788
     - 689
   * - ``DFFHQNx1``, LVT (synthesis)
     - 782
     - 683
   * - ``DFFHQNx1``, SLVT (synthesis)
     - 795
     - 696

At 833 ps every stage has 99 ps less for its logic, 13% of its budget at
937 ps, and no stage is added. SLVT registers at both ends give back 22 ps.
Release 1.2's worst routed slack of each stage at 937 ps (the duplication
record, ECO'd layout) less 104 ps puts cycles 2 to 9 at -76 to -60 ps, cycle
12 at -70 ps, the lanes of cycle 13 and the bank update units of cycle 14 at
-58 ps, and cycles 1 and 10 at -26 and -29 ps. Only cycle 11 (+42 ps) and the
bank update units of cycle 13 (+34 ps) keep slack. Against the +10 ps goal the
stages are 36 to 86 ps short, while logic moved across a stage boundary can
recover only the 32 and 24 ps that those two neighbours hold above the goal.
The threshold plan (Vt use) is therefore the first means, before the logic
of the stages is restructured.

Ports and crossings
~~~~~~~~~~~~~~~~~~~

The port delays outside the block stay in picoseconds at both grades, so a
port path loses the whole 104 ps at 833 ps. Inside is the period less the
outside delay and the 28 ps of uncertainty. The last column takes off the
clock to output or the setup of an LVT ``SDFHx1`` and the 5% derate, which
leaves the input cell, the wires, the logic and the register's distance from
the mean clock arrival.

.. list-table:: Port and crossing budgets (ps)
   :header-rows: 1

   * - path
     - outside
     - inside at 937 ps
     - inside at 833 ps
     - logic and wire at 833 ps
   * - ``det_`` inputs to their registers
     - 330
     - 579
     - 475
     - 431
   * - register to ``det_tready``
     - 330
     - 579
     - 475
     - 375
   * - ``grid_tready`` to its registers
     - 470
     - 439
     - 335
     - 297
   * - registers to the ``grid_`` outputs
     - 470
     - 439
     - 335
     - 242
   * - ``cfg_`` inputs to their registers, at 1874 or 1666 ps
     - 840
     - 1006
     - 798
     - 738
   * - registers to the ``cfg_`` outputs, at 1874 or 1666 ps
     - 840
     - 1006
     - 798
     - 683
   * - ``clk_cfg`` to ``clk`` and ``clk`` to ``clk_cfg``, one ``clk``
       period
     - 15 of port skew
     - 894
     - 790
     - 653
   * - SRAM read to the update register
     - 240 of read with the derate
     - about 640
     - about 540
     - about 515 for the select and saturating add

``grid_tready`` is the tightest. Its path into the skid control and the clock
gate enables kept +56.7 ps at SS at 937 ps (the views record), and would fall
to about -47 ps, so at 833 ps it must reach those registers through the last
select before them. The paths before the merger are in no stage of the
pipeline and lose the same 104 ps. The timeout compare in ingress, whose cone
takes in the occupancy, the input buffer's leave and the timeout restart, kept
about +20 ps at 937 ps and falls to about -85 ps, with the radar enable's terms
on the leave and the restart. Every path group is therefore read at each step
of the closure, not the stages alone.

The crossings between the clocks carry the tables, poses and epoch
parameters that fan out to every multiplier and lane. Like every crossing
they are timed in one ``clk`` period at either grade, with no multicycle
exception, so at 833 ps their fan-out is closed by placement and sizing as
that of any stage. At hold a ``clk_cfg`` to ``clk`` path must arrive 33 ps
after the capturing edge at FF (15 ps of port skew, 8 ps of uncertainty, 5 ps
of register hold and the flow's 5 ps), which does not depend on the period.

Register copies
---------------

The RTL keeps one copy of the ``dt``, ``xr`` and ``yr`` registers for each
multiplier that they feed. Further copies are made from placed timing, in the
clock tree stage before the tree is built. A register is copied when its
output is within 5% of the period of failing, its loads are 16 or more or
span 30 um or more, and its worst path takes more than a tenth of the period
to reach its first logic cell, so that the fan-out and not the logic sets it.
The limits follow the period of the layout: 41.7 and 83.3 ps at 833 ps, where
release 2.0 makes its copies, and 46.9 and 93.7 ps at 937 ps.
Each copy takes the original's data, clock and scan enable nets and its name
with the suffix ``_dup1``, ``_dup2`` and so on, drives one cluster of the
loads, and stands on a scan chain of its own clock domain. Only registers on
the free-running clocks are copied. A copy of a register behind a clock gate
would take the gated clock of its original, and from power-up it would hold
another value than its original until the gate first opens, which the reset
does by forcing every gate open. The equivalence checker's reset sets only
the registers one step from the held reset inputs and cannot reach that
state beyond the synchronizers, so such a copy could not be proven and is
not made. The netlist with the copies is proven equal to the placed netlist,
which is proven equal to the RTL, after one tick of each clock.

Spare cells
-----------

The base layers hold spare cells, so that a change of function after
tape-out can be made on the metal layers alone. They stand in groups of equal
contents spread over the core, with every input tied to a constant and every
output open, and they take no part in the function, the scan chains or the
timing of the block. A change reconnects the inputs of the spares that it
takes from their tie nets to its own signals, and their outputs to its loads.
The inputs that it leaves unused stay on the tie nets, which carry both
constants through every group.

Groups
~~~~~~

Every group holds the 25 cells below, all of the LVT flavour that the block
uses, with 2.99 um2 of area.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - use
   * - ``SDFHx1_ASAP7_75t_L``
     - 3
     - 1.094
     - register on either clock
   * - ``INVx1_ASAP7_75t_L``
     - 3
     - 0.131
     - inversion, and the inverted inputs of a four-input NOR
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 0.146
     - hold delay at FF, fan-out
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - 0.175 each
     - two-input logic
   * - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 2 each
     - 0.175 each
     - two-input logic with a stronger output
   * - ``AND4x1_ASAP7_75t_L``
     - 1
     - 0.102
     - four-input AND, or a four-input NOR on inverted inputs
   * - ``AO21x1_ASAP7_75t_L``
     - 2
     - 0.175
     - select and hold terms
   * - ``AO22x1_ASAP7_75t_L``, ``AOI22x1_ASAP7_75t_L``
     - 1 each
     - 0.131, 0.146
     - two-way select
   * - ``AO32x1_ASAP7_75t_L``
     - 1
     - 0.117
     - enable and select terms of the control logic
   * - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 0.160
     - compare, toggle
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - 0.044 each
     - the group's constants

The contents are sized for a change of the scale of a new control register
with its synchronization and its use in ingress and the merger, about 8
registers and 70 gates near the register block and ingress. Their kinds
follow the control logic of the synthesized netlist. The fan-in cones of the
registers of ``u_regs``, ``u_ingress``, ``u_merger`` and ``u_queues`` hold 13,235
gates, of which 34% are ``INVx1``, 10% ``AND2x2``, 10% ``AO32x1``, 5% ``AO332x1``,
4% each ``OR2x2`` and ``AO221x1``, 3% ``AO21x1`` and 3% ``NOR2x1`` (the 6% of full
adders are counters and time arithmetic). ``AO32x1`` is therefore added to the
basic kinds, and the rarer ``AO332x1`` and ``AO221x1`` are left to be built from
an ``AO32x1`` or ``AO22x1`` and an ``AO21x1``. The four-input NOR of the kit
exists only at the barred xp25 and xp75 drives, so it is built as an
``AND4x1`` on three inverters and the gate's own inverted input, which is why
a group holds three inverters. ``AOI22x1`` is the smallest AOI22 that the
flow allows.

Place and pitch
~~~~~~~~~~~~~~~

Every standard-cell row site must lie within 20 um of a group, so that a
spare gate can be spliced into a net with a detour of at most 40 um (below).
On a square grid of pitch ``p`` the site farthest from every group lies at
the centre of a grid square, ``p / sqrt(2)`` from its corners, so ``p`` must
not exceed 28.3 um, and the grid pitch is 28 um. On the L-shaped core the
grid is laid over the core's bounding box, centred, in 10 columns and 7
lines. Of its 70 points 6 fall in the notch and are dropped and 43 fall on
rows. A point on a macro, its halo or a channel without rows moves to the
nearest row site when that site lies within half a pitch of it and no group
stands within half a pitch of that site. This moves 9 points to row sites
beside the macros and drops 12, and gives 52 groups. The sites of
every other row, one micron apart, are then read against the groups. The
farthest lies 19.8 um from a group point (19.7 um from the centre of a
legalized group), so no group is added for the reach, and a point would be
added at the farthest site were one over.

The pitch holds at 833 ps. The reach is set by the cost of a splice into an
existing path, which does not depend on the period, a path of spares still
affords about 53 um of wire a stage (below), more than the 40 um detour at the
reach, and hold at FF does not depend on the period either. The 52 groups
therefore stay as they are in release 2.0.

The grid places a group, and so three registers and 20 gates, in every
28 um square, and 15 groups (45 registers, 300 gates) stand over the
register block, the per-radar ingress control and the merger (x 30 to 150,
y 80 to 175 um). The registers of 14 of them are on ``clk`` (below).

Timing of a spare path
~~~~~~~~~~~~~~~~~~~~~~

The flow prices signal wires at 32.3 ohm and 0.173 fF a micron
(``set_wire_rc -signal`` of the platform). At SS an x1 gate of the kit adds
about 5 ps for each fF of load and an x2 gate about 2.3 ps, so a micron of
wire costs an x1 driver 0.88 ps and an x2 driver 0.4 ps, and the wire's own
delay, ``r c L^2 / 2``, adds 1.1 ps at 20 um and 4.5 ps at 40 um.

A path that runs from a spare register through spare gates into a register
has the period less 28 ps of setup uncertainty, 25 ps of setup at SS and 30
ps of skew, the tree's bound, which is 813 ps of delay before the 5% late
derate at 937 ps and 714 ps at 833 ps. A spare register and six spare gates (``INVx1``, ``AND4x1``,
``AO21x1``, ``NOR2x1``, ``AO22x1``, ``AND2x2``) into a register take, from the
Liberty tables at SS with slews carried from stage to stage:

.. list-table::
   :header-rows: 1

   * - wire between stages (um)
     - 0
     - 10
     - 20
     - 28
     - 40
     - 60
   * - path delay at SS (ps)
     - 189
     - 287
     - 380
     - 457
     - 570
     - 780

Such a path meets 937 ps with up to 60 um of wire a stage, about 420 um in
all, and 833 ps with up to about 53 um a stage, about 370 um in all, so a
change built of spares from neighbouring groups is bound by the existing
paths that it joins, not by its own. A spare gate spliced into an
existing net, with a group ``L`` away, adds its own delay, the delay of the
detour of ``2 L`` and the extra load on the net's driver. At SS this is 37 to
39 ps at 5 um, 45 to 48 ps at 10 um and 55 to 66 ps at 20 um, the reach. A
spare gate is therefore put only on a path that keeps 70 ps of setup slack at
SS, the cost at the reach with the 5% late derate, at either grade. The
worst setup slack at SS was 31.5 ps in release 1.1, and the 1.2 GHz grade
keeps at least 10 ps, so a change that must alter a path with less than 70 ps
moves its new term into the cycle before, through a spare register.

Hold at FF is met by delay from the spare buffers and the detour. The
fastest path, from one register into another, starts at 34 ps (clock to
output of ``SDFHx1`` at FF with the 5% early derate), and a ``BUFx2`` adds
14 ps. A path from ``clk_cfg`` into ``clk`` must arrive 15 ps of source
latency allowance, 8 ps of hold uncertainty and 5 ps of register hold after
the capturing edge, and the flow keeps a further 5 ps, 33 ps in all, which
the register meets by 1 ps with both leaves at the same insertion. Against a
capturing leaf later by up to the tree's 30 ps bound, two ``BUFx2`` a bit
meet it, so a four-bit crossing needs at most eight, the buffers of the four
groups nearest its capturing registers. Paths within one clock need none
while the leaves differ by less than 16 ps. A leaf delayed by clock
scheduling adds its delay at FF to the difference, and a crossing into it
takes one more ``BUFx2`` a bit for each 14 ps of that delay.

Area
~~~~

The spare cells take between 1% and 3% of the cell area. The 52 groups hold
1,300 cells of 155.4 um2, 1.7% of the 9,038.5 um2 of cells of release 1.1,
and raise the placed utilization over the L-shaped core from 52.9% to 53.2%.

Connections and names
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - object
     - name
     - connections
   * - spare cell
     - ``spare_gNN_KIND_K``
     - ``NN`` the group from ``00``, ``KIND`` the master's name before its drive
       in lower case (``sdfh``, ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``,
       ``or2``, ``and4``, ``ao21``, ``ao22``, ``aoi22``, ``ao32``, ``xor2``,
       ``tielo``, ``tiehi``), ``K`` from 0
   * - tie nets
     - ``spare_gNN_tie_lo``, ``spare_gNN_tie_hi``
     - driven by the group's ``TIELOx1`` and ``TIEHIx1``, and loaded only by
       the group's own cells
   * - gate inputs
     -
     - ``NAND2``, ``AND2`` and ``AND4`` inputs high, every other input low
   * - register
     -
     - ``CLK`` on the free-running ``clk`` tree or low (below), ``D``, ``SI``
       and ``SE`` low, ``QN`` open

The registers of a group go on ``clk`` where a free-running ``clk`` register
stands within 25 um of the group's point, the span of a leaf of the tree.
That holds for 32 groups (96 registers). They are taken off ``clk`` before
the tree is built, and each is then hung on the leaf of the free-running
register nearest to it, at most 18.8 um away. Given to the tree builder, the
spare registers drew branches of their own and every leaf was balanced to
the latest, and the ``clk`` tree came out 32 ps longer at SS with 99 more
buffers. In the other 20 groups, in the corners of the core that only gated
registers or none reach, the registers have ``CLK`` on the group's low tie
net, since a leaf reaching them would draw such a branch. A change that
takes a register with a tied clock moves its ``CLK`` pin to a leaf of the
clock that it needs, and one that takes a register for ``clk_cfg`` moves it
from its ``clk`` leaf to the nearest ``clk_cfg`` leaf, which over the
register block lies a few microns away.

The gates, the tie cells and the tie nets are marked dont_touch from their
insertion on, and the registers once they hang on the built tree, since a
register marked dont_touch stops the clock tree builder. No later step
resizes, buffers, removes or copies them.

The spares are inserted after global placement, once the scan chains are
stitched and the placement-stage repair has run, and before detailed
placement. Each group is laid as a block four rows high around its point and
legalized with the rest of the block. Every cell stays within 3 um of its
group's centre (2.1 um after placement, 2.6 um on the final layout). The
re-stitch of the chains along the clock tree and the register copies leave
cells named ``spare_`` out, and sign-off and the
equivalence proof need no entry for them. The proof of the placed netlist
reads the spare registers with the others and passes, since no output and
no compared point depends on them.

The floorplan check counts the groups and their cells against the flow's
settings, and fails where a spare is missing, resized, connected outside its
group or on a chain. The same holds, with the reach from the groups'
centres, for the report of every spare after placement and on the final
layout, and a digest of the base layers (every instance's master, place and
orientation, fill included, and the die) is compared with the committed one
after each rebuild of the base.

The plan was tried on the radar enable of release 1.2 before that base was
frozen. Each of the 70 gates and 8 flops of its first logic list found a
spare of its kind on a placed base, at most 39.7 um and on average 18.1 um
from the place that its connections give, so the plan was kept as it is.
Release 1.2 made that change on 90 spares. From release 2.0 the radar enable
is in the RTL, and every spare of the base layers is free for the next
metal-only change. The integration notes list them by group.

Metal-only change
~~~~~~~~~~~~~~~~~

A change of function after tape-out leaves the released RTL and scripts as
they are, so that ``make`` rebuilds the frozen database, and is a script run
on that database. Its RTL, model and testbench changes are kept as patches
in ``eco/`` and applied to a copy of the project, and its sign-off
configuration has the same limits, a ``frozen`` table and its own targets.
The patched RTL's synthesis differs from the base's in whole cones, so the
change is written by hand as a logic list on named nets of the base
(register outputs, the ``D`` pins whose next state changes and the loads
that it takes over), in the kinds that a group holds. Base registers have
only ``QN`` outputs, so the list reads their complements. The list is proven
in two steps before any layout work: the patched RTL's synthesis against the
patched RTL, and the list applied to the base's synthesized netlist
(``eco/apply_netlist.py``) against that synthesis, register by register
(``tools/eco_list.yaml``). Release 1.2 ran both steps from make targets of
its own, which left the tree with its radar enable; the next change adds
targets of the same form for its list.

``make eco-trial`` maps a list onto the spares of a placed base, and
``make eco-layout`` makes the change on the routed base (``eco/metal_eco.tcl``
with ``eco/spare_map.tcl``). Each cell of the list is given a place, the mean
of the places of what it connects to, where a new load on a base net and a
rewired load count three times, and is mapped onto the nearest free spare of
its master. A spare flop keeps its ``clk`` leaf or moves to the nearest leaf
of the clock that it needs, and the new flops are stitched into a chain of
their clock. Only the nets whose pins changed are routed again, in an
incremental pass, and no cell is added, moved, removed or resized. Release
1.2 showed two rules for such a change. A term that must join a register's
next state on a path with little slack is a register of its own, ORed on
that register's loads. A ``clk_cfg`` signal crosses into ``clk`` registers
alone, each behind a spare buffer, which holds its hold at FF.

Vt use
------

LVT cells are used throughout. SLVT cells are allowed on at most 28% of the
cells. At 937 ps they were given out only after the clock tree, by a bounded
swap on the paths that still missed, and release 1.0 used them on less than
1% of the cells. At 833 ps most stages of the compensation chain, the sensor
model, the lanes and the bank update units fall 36 to 86 ps short of the
+10 ps goal (Timing budgets), so the thresholds are planned by unit before
placement.

Threshold plan
~~~~~~~~~~~~~~

The kit's SLVT cells are 15 to 20% faster than their LVT twins at SS and leak
about ten times as much at TT. The table reads the SS delay as the worst arc
at 20 ps of input slew and 2.88 fF of load (clock to ``QN`` at 40 ps of clock
slew for the registers), and the leakage as the TT Liberty's default
leakage (0.7 V, 25 C).

.. list-table:: Threshold twins
   :header-rows: 1

   * - cell
     - delay at SS, LVT (ps)
     - delay at SS, SLVT (ps)
     - leakage at TT, LVT (nW)
     - leakage at TT, SLVT (nW)
     - added by SLVT (nW)
   * - ``INVx1``
     - 23.7
     - 20.0
     - 0.50
     - 5.10
     - 4.60
   * - ``BUFx2``
     - 29.2
     - 24.2
     - 1.34
     - 13.62
     - 12.27
   * - ``NAND2x1``
     - 27.9
     - 23.7
     - 0.85
     - 8.54
     - 7.69
   * - ``AND2x2``
     - 31.1
     - 26.0
     - 1.46
     - 14.87
     - 13.41
   * - ``AO21x1``
     - 36.1
     - 30.1
     - 1.17
     - 11.86
     - 10.69
   * - ``XOR2x2``
     - 45.6
     - 37.7
     - 2.33
     - 23.70
     - 21.37
   * - ``FAx1``
     - 93.9
     - 75.0
     - 2.01
     - 20.38
     - 18.37
   * - ``DFFHQNx1``
     - 75.9
     - 60.8
     - 2.22
     - 22.54
     - 20.32
   * - ``SDFHx1``
     - 77.5
     - 62.1
     - 2.61
     - 26.41
     - 23.81

A path of about 600 ps of cells therefore gains about 100 ps when every cell
on it takes SLVT, which covers the shortfall of any stage. The SLVT twins also
have about 20% more internal energy a transition and about 4% more input
capacitance (``NAND2x1``, ``XOR2x2`` and ``FAx1`` at TT), so a swapped cell that
switches often costs dynamic power as well as leakage.

SLVT is given to these units, whose stages miss at 833 ps (Timing
budgets):

- the compensation chain ``u_comp`` with its sine and product units,
- the sensor model ``u_sensor``,
- the lanes ``u_grid.g_lane`` and the bank update units ``u_grid.g_update``.

Ingress, the queues, the merger, the register file, the row scheduler, the
grid clear and the stream-out stay LVT, unless the closure shows a path there
that restructuring, placement and sizing cannot close. Such a unit is then
added to this list with its reason. Within the listed units SLVT goes only to
the cells of paths that miss, and not to whole units. The lanes and the bank
update units switch in every cycle of a saturated epoch, and the grid
unit's combinational cells drew 3.53 mW of release 1.1's logic power, so SLVT on all
of them would cost up to about 0.7 mW of internal power alone, more than the
room below. The flow applies the plan in three steps. Synthesis may give a
cell its SLVT twin where its estimate finds the path late. The placement
repair is held to LVT, so that no SLVT is spent on paths that placement and
sizing close. After the clock tree, a bounded swap gives SLVT to the cells of
the paths that still miss, the worst endpoints first, up to 26% of the cells,
which leaves two points of the limit for a later repair. The swap follows the
failing paths and not the unit list. The share is counted over all the cells
of the final layout. At 833 ps the first placement came within 5% of the
period with LVT sizing alone, and the release layout holds 2.2% SLVT
(the run record of the closure at 833 ps).

``N`` SLVT cells add about ``N`` times 12.6 nW of leakage at TT, the mean of
the seven logic cells above, and at most ``N`` times 23.8 nW, that of a scan
flop. Release 1.2's layout holds about 63,700 cells with the spares, so the
28% is about 17,800 cells, which add about 0.22 mW, and at most 0.42 mW. The
power table of release 1.2 gives no split into switching, internal and
leakage power, so its leakage is taken from the Liberty: about 1.4 nW a logic
cell and 2.6 nW a register at TT, about 0.10 mW in all, which leaves 12.43 mW
of dynamic power at 1.067 GHz. The dynamic power scales with the clock, by
937 / 833, since every cycle does the same work at both grades.

.. list-table:: Logic power against the bounds (mW, TT, workload)
   :header-rows: 1

   * - part
     - at 1.067 GHz
     - at 1.2 GHz
   * - release 1.2's dynamic power
     - 12.43
     - 13.98
   * - LVT leakage (estimate)
     - 0.10
     - 0.10
   * - SLVT leakage at 28% of the cells
     - 0.22
     - 0.22
   * - sum
     - 12.75
     - 14.30
   * - bound
     - 13.0
     - 14.7
   * - left for the cells, sizing and internal power of the closure
     - 0.25
     - 0.40

The clock gates are the kit's RVT gate in the RTL, the one flavour that the
kit models for simulation, and the flow takes each to its LVT twin after the
floorplan. The twin has the same footprint and function and needs its enable
15 to 20 ps later at SS. A gate is the first cell of its branch and sees the
clock about 158 ps before the registers that the port budgets count from,
so ``grid_tready`` into the stream-out's gates needs that time.

The bound at 1.067 GHz is the tighter of the two. A layout at 14.7 mW at
1.2 GHz with 0.3 mW of leakage would draw about 13.1 mW at 1.067 GHz, so
the same layout is measured under both configurations. The share actually
used, its leakage and the power at both clocks are given in the run record of
the closure.

Sizing
------

``LANES`` is 8, as planned, or 4. Both are synthesized at the first synthesis
and the one nearer 50,000 cells is kept. Eight lanes give one footprint row a
cycle, and four lanes take two passes a row in consecutive cycles, where the
second pass takes the first's result from the update register, so that the
forwarding loop (select and saturating add across a 256-bit word) closes in
one cycle.

Radar enable
------------

``RADAR_ENABLE`` (the interface's Radar enable section) came with the ECO of
release 1.2, as a change of the metal layers on the spares of a frozen base,
and is in the RTL from release 2.0 in its own form. The spare cells stay in
the base layers for the next metal-only change.

The register block holds the four enable bits on ``clk_cfg``, reset to ones
by ``rst_cfg``. Ingress takes them into four registers on ``clk`` in every
cycle, and all its logic reads those registers, so the crossing is four paths
from one register to another. The input buffer's leave is split into a pass,
which needs the head's radar enabled, room in its queue and no stall, and a
discard, which takes a beat of a disabled radar with neither. Both empty the
buffer's head, and only the pass loads the first pipeline stage, opens its
clock gate and counts in the occupancy. A disabled radar's timeout counter is
restarted in every cycle, as while disarmed. A register of each radar is
loaded in every cycle with whether the block is armed and the radar is
disabled with an occupancy of zero, and the radar's timed-out output is that
register ORed with the counter's timed-out register.

The second register keeps the OR off the counter's compare, which is the
critical path into the timed-out register. On a trial base of release 1.2
the same term put in front of that register's ``D`` pin missed setup by 15 to
40 ps at SS at 937 ps, while the paths from the timed-out registers kept more
than 100 ps. At 833 ps the compare's cone, with the pass and the restart
term in it, is among the paths before the merger that fail by most (Timing
budgets).

Square derivative
-----------------

Release 3.0 (configuration ``egf_sq``) is a second layout of release 2.0's
netlist for the central compute SoC, where the block sits in a square slot of
199.962 by 199.8 um with the radar-link MAC to the north and the NoC to the
east. It synthesizes release 2.0's RTL with release 2.0's settings, so the
netlist is the same file, and runs at the 1.2 GHz grade with the same
constraints. Only the layout differs: the flow reads the outline, macro plan,
pin spans, placement, spares, routing capacity and floorplan targets from
``flow/egf_sq.mk``, where the L reads them from ``flow/egf.mk``, and every
script is shared. The L keeps its placed and final databases bit for bit.

The core keeps the L's 1.08 um margins, 197.80 by 197.64 um (39,094 um2).
The cells and macros of release 2.0 take about 23,700 um2 with the spares at
placement, so the utilization follows from the slot at about 60.7%.

Fit
~~~

The data flow fixes the order of the regions. Detections enter at the north
edge, the queues and the merger sit under them, the compensation chain, the
sensor model and the lanes fill the west region, the lanes feed the bank
update units in the bank channels, and the stream-out between the banks sends
the grid stream to the east edge. The register file sits at the west edge,
beside its pins, with its parameters fanning out into the west region.

The release's two facing bank pairs do not fit side by side. Four banks of
33.25 um and two channels of 37.15 um (the channel that the pin density of a
bank needs, Floorplan) take 207.3 um of a core width of 197.80 um. The banks
therefore stand in two tiers of 84 um, 168 of the 197.64 um of height, each
tier a facing pair with its own channel. A stream-out column at the east edge
beside both tiers, as in the L, would leave 197.80 - 30.0 - 2 x 33.25 - 37.15
= 64.2 um west of the banks, less the banks' row halo, for a queue pair of
52.45 um with its own halos and the register file, and each tier's west bank
would send its read data across the east bank's lower 37 um on M6, the L's
routing miss twice over. The stream-out takes the band between the tiers
instead, where both tiers' read data reaches it along the channels without
crossing a macro.

.. list-table:: Fit across the width (um)
   :header-rows: 1

   * - span
     - width
     - holds
   * - west region
     - 75.79, of which 3.24 is the west banks' row halo
     - register file, ingress, queue pair, merger, compensation, sensor
       model, row scheduler, lanes
   * - west banks (0, 2)
     - 33.25
     - pins facing east
   * - bank channel
     - 42.55
     - both banks' update units, the hold buffers of their inputs, and the
       buses between the tiers
   * - east banks (1, 3)
     - 33.25
     - pins facing west
   * - grid column
     - 12.96
     - escapes of the ``grid_`` pins beside the banks, output registers
   * - total
     - 197.80
     -

.. list-table:: Fit across the height (um)
   :header-rows: 1

   * - span
     - in the west region
     - in the bank block
   * - south
     - 100.44 of compensation, sensor model, lanes and register file
     - tier A, 84.00 (banks 0 and 1)
   * - middle
     - queue pair, 84.00
     - stream-out band, 29.40
   * - north
     - ingress band, 12.96, and 0.24 to the track grid
     - tier B, 84.00 (banks 2 and 3), and 0.24
   * - total
     - 197.64
     - 197.64

The channel of 37.15 um comes from the pin density of a bank (Floorplan). In
the square each channel also carries the buses that fan out to all four
update units, the stream-out's write-back data and the lane outputs, between
the tiers, so it is 5.40 um wider, which adds 260 vertical tracks with the
reserves below. The grid column holds the escapes of the grid pins that stand
beside the east banks, and the stream-out's output registers. Without it (run
floorplan-sq5), every grid pin must stand on the band's 27.5 um of the east
edge.

Regions and macros
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - place (um)
     - contents
   * - ingress band
     - x 1 to 74, y 186 to 199
     - ``det_`` pins above it, detection registers and time correction
   * - queue pair
     - x 10 to 62, y 102 to 186
     - ``Q0`` mirrored with pins east and ``Q1`` unmirrored with pins west,
       the queue control, heads and merger in the 19 um channel between them
   * - west region
     - x 1 to 74, y 1 to 102, and the strips beside the queue pair
     - register file along the west edge, compensation, sensor model, row
       scheduler, and the lanes toward the band
   * - tier A
     - x 77 to 186, y 1 to 85
     - bank 0 (R180) and bank 1 (MX) facing a 42.55 um channel with their
       update units
   * - stream-out band
     - x 77 to 199, y 85 to 114.5
     - read select, aging, write-back and skid buffer; the lane outputs enter
       it from the west
   * - tier B
     - x 77 to 186, y 114.5 to 198.5
     - bank 2 (MY) and bank 3 (R0) facing their channel
   * - grid column
     - x 186 to 199
     - ``grid_`` pin escapes and output registers

A bank's read data pins lie in the lower 37 um of its pin edge, its write
data above them and its address and clock pins at the top. Tier A is mirrored
top to bottom, so that the read data of all four banks faces the band. The
south tier stands on the core's lower edge and the north tier under its upper
edge, each on the M4 track grid, so that every macro pin is on a track. The
strip between each bank and the die edge is blocked on M2 to M4, as on the L.
No macro is turned by 90 degrees. The queue pair stands under the ingress
band, near the centre of the west region. The rows beside it end at its
halos, and the M1 rail between a row's end and the last M9 strap of its net
feeds the cells there alone, so the pair is moved by up to half a strap pitch
to where the longest such tail at its four row ends is shortest (3.58 um,
1.242 um west of the centre). At the centre, a leaf buffer and an SRAM clock
buffer at the end of a 4.7 um tail read a static drop of 2.80%, against 2.07%
after the move (the closure record of the square).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge and span (um)
     - density (pins per um)
     - layers
   * - ``det_``
     - 133
     - north, x 4 to 78, over the ingress band
     - 1.8
     - M5, M7
   * - ``grid_``
     - 260
     - east, y 70 to 130 around the stream-out band; placed at y 85.5 to
       120.1
     - 7.5 where placed
     - M4, M6
   * - ``cfg_``, clocks, resets, scan
     - 127
     - west, y 20 to 180
     - 0.8
     - M4, M6
   * - none
     - 0
     - south
     -
     -

The grid stream's span was 40 to 160 um in the first floorplans, where the
register of ``grid_tready`` and the output registers were spread along 90 um
of the column and ``grid_tready`` missed by 52.7 ps at placement (run
floorplan-sq2). Held to 60 um around the band it kept +11.1 ps (run
floorplan-sq3), and the IO placer put the pins on 34.6 um of it in the
release layout, against 46.85 um of the L's south edge (x 104.75 to 151.60 um). The pin order along each edge is in the pin table of the
square (Integration notes).

Wide buses
~~~~~~~~~~

No wide bus crosses a macro in the square. The vertical tracks of a bank
channel (42.55 um) are 1,182 on M3, 886 on M5 and 665 on M7, 2,050 with the
reserves below; the band (29.40 um) holds 817 tracks on M2, 612 on M4 and 459
on M6.

.. list-table::
   :header-rows: 1

   * - bus
     - nets
     - route
     - crosses a macro
   * - banks' read data
     - 4 x 256
     - from each bank's lower 37 um along its channel into the band, 512
       nets a channel on M3 to M7
     - no
   * - banks' write data
     - 4 x 256
     - from the update unit to the write pins 40 to 76 um from the band,
       along the pin edge in the channel
     - no
   * - stream-out read and write-back buses
     - 11 and 267
     - from the band into both channels, on M3 to M7
     - no
   * - lane outputs
     - 94 (64 deltas, row, bank and pass controls)
     - from the lanes at the west region's east edge along the band into both
       channels, on M2 to M6
     - no
   * - grid stream
     - 260
     - from the output registers in the band and the column to the east pins
       on M4 and M6
     - no
   * - detection path
     - 128 (65 read)
     - from the north pins into the ingress band, then 128 bits a queue into
       the queue channel
     - no
   * - parameter fan-out
     - several hundred register bits
     - from the register file along the west edge into the compensation and
       lane logic of the west region, and the aging value along the band
     - no

Release 2.0's routing miss came from read data crossing a bank on M6, the one
horizontal layer over a macro. Here the buses run along the channels, so the
load falls on the vertical layers. Both tiers' traffic meets at the channel
mouths, and the east half of each channel, between the stream-out and the
east banks' pins, is the most crowded region (the congestion picture of run
closure-sq).

Power and clock
~~~~~~~~~~~~~~~

The grid is the L's (Power): M1 rails under M9 straps of 0.96 um at 5.4 um
pitch over the whole core, 36 of ``VDD`` and 37 of ``VSS``, M8 straps across
each macro with stacks from its M4 supply pins, fed from the M9 straps. The
static drop of the release layout is 2.07% on ``VDD``, at the clock root
buffer beside the ``clk`` pin, whose row starts 5.4 um before the first
``VDD`` strap, and 1.31% on ``VSS`` (run release-3.0-sq).

The clock plan is the L's (Clocking): both trees from the west edge, a root
buffer ``BUFx16f``, the larger buffers, 30 ps of skew and leaves of 25 um at
most, the SRAM clock pins hung on the tree after it is built, the insertion
delays of ``clk`` and ``clk_cfg`` matched within 5 ps at SS by the ECO stage,
and the register copies made from the square's own placed timing.

Spare cells, routing capacity and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups are the L's 25 cells on the same 28 um grid centred on the
core (Spare cells), which gives 56 groups of 167.4 um2, 1.9% of the other
cells at placement and 1.8% on the final layout, with every row site within
20 um of a group. The utilization over the core at placement is 60.7% with
the spares and 60.3% without (run closure-sq).

.. list-table:: Capacity that global routing keeps back
   :header-rows: 1

   * - layer
     - share
     - reason
   * - M2
     - 40%
     - cell pin access and the rails' vias, as on the L
   * - M3, M5, M7
     - 25%
     - the platform's reserve for the detailed router
   * - M4
     - 20%
     - the escapes of every macro pin into the channels, as on the L
   * - M6
     - 25%
     - the platform's reserve, since no bus crosses a macro; the L keeps a
       tenth there for its read data over the inner banks

The placement density is 0.70, above the L's 0.62. Each unit is then packed
closer, which took the global route's demand from 797,730 to 765,932 track
gcells and its overflow from 6 to 3 (runs floorplan-sq3 and floorplan-sq4). At
either density the placer puts some of the compensation chain's reciprocal
logic into the channel of tier A.

Closure of the square
~~~~~~~~~~~~~~~~~~~~~

The square is judged at placement by every path group, as release 2.0
(Timing budgets), and its fixes are made in the floorplan first. The grid
pins' span, the channels' width and the queue pair's place come from the
placed and routed reports above. The flow's steps after placement are the
L's: LVT sizing under a bar on SLVT, the bounded SLVT swap after the tree and
the ECO stage's repair on its extraction. The release layout placed at
-12.3 ps with ideal clocks, 1.5% of the period, and 1.9% of its cells are
SLVT. No leaf is delayed (Clock scheduling). The figures are in the closure
record of the square.

Split-bank derivative
---------------------

Release 4.0 (configuration ``egf_split``) is release 2.0's function in
release 2.0's L slot, for the front and rear SoCs of the next platform, whose
memory set offers the 256x128 macro of the queues but not the 256x256 macro
of the grid. Each grid bank of 256 words of 256 bits is built from two
256x128 macros at one address, ``u_ram_lo`` for cells 0 to 15 of the word and
``u_ram_hi`` for cells 16 to 31, behind the bank wrapper, which keeps the chip
enable low in reset and scan shift as before. The RTL differs from release
2.0's in that wrapper alone (``rtl/split/egf_sram_bank.sv``, which replaces
``rtl/egf_sram_bank.sv`` in the file list ``rtl/split/files.f``), so the macro
set is chosen at synthesis. The derivative has its own synthesized netlist
and digest, and release 2.0's netlist keeps its digest. The block holds ten
macros of one kind. Registers, cycle behaviour and software are release
2.0's, and so are the 1.2 GHz grade and its limits.

The derivative is a drop-in for release 2.0. The die and the core are release
2.0's, the flow places every signal pin at the rectangle and on the layer
that release 2.0's abstract gives it, and the M9 straps keep release 2.0's
places and widths. The flow reads its settings from ``flow/egf_split.mk``.

Each 256x128 macro is 16.72 by 84.0 um with every pin on its west edge in
M4: 128 read data pins in the lower 36.6 um at 0.288 um pitch, the write data
from 39.2 to 75.8 um, and the address, enables and clock at the top. Each
half of a word is read, updated and aged by logic that touches no bit of the
other half, but both halves take the bank's address and enables and the lane
outputs (the 64-bit rotated deltas, the offset and the slot and pass
controls, 94 nets).

Sign-off adds each macro's Liberty power to its estimate, and the kit's models
give both macros 1.345 pJ a clock edge and 128.9 uW of leakage, about 3.2 mW
at 1.2 GHz whatever the width. The estimates stay at release 2.0's total of
45 mW (4.5 mW for each 256x128), but ten macros in place of six add about
13 mW to ``power_mw``, and the drop analysis carries that current. The static
drop must stay within 3% per rail and no larger than release 2.0's (1.71% on
``VSS``, 1.55% on ``VDD``, run release-2.0-1200), because the SoC's share of
the limit was set from those figures.

Fit
~~~

The data flow is release 2.0's (RTL freeze): detections enter at the notch,
the queues and the merger sit at its inner corner, the compensation pipeline
runs west along the upper band, the sensor model and the lanes turn down at
the west end, and the grid banks and the stream-out fill the lower band along
the south edge, with the grid pins between the inner banks.

Each bank's two halves face one channel that holds the bank's update unit and
the hold buffers of both macros' inputs. The channel rule of the floorplan
(Floorplan, ``flow/macros.tcl``) gives 19.01 um for two facing 256x128
macros, half release 2.0's pin density in half its width. Eight macros, four
such channels and release 2.0's grid pin span of 46.85 um (x 104.75 to
151.60 um in release 2.0's abstract) need 256.65 um of a core width of
254.23 um. The channels give way: the stream-out keeps release 2.0's width,
47.03 um, which holds the whole pin span, and the four channels take the rest,
18.36 um each (340 sites), 3.4% under the rule. The 256x128's pins need
1.62 um free beside the pin edge (half a micron for each pin per micron of
edge), half what the 256x256 needs, so the row halo beside the macros is
1.62 um rather than release 2.0's 3.24 um. A channel then holds 15.12 um of
rows for one bank, where release 2.0's 37.15 um channel held 30.67 um for two.

.. list-table:: Fit across the width of the lower band (um)
   :header-rows: 1

   * - span
     - x
     - width
     - holds
   * - bank 0, lower half (R180, pins east)
     - 1.08 to 17.80
     - 16.72
     -
   * - channel 0
     - 17.80 to 36.16
     - 18.36
     - bank 0's update unit and hold buffers
   * - bank 0, upper half (MX, pins west)
     - 36.16 to 52.88
     - 16.72
     -
   * - bank 1, lower half (MY, pins east)
     - 52.88 to 69.60
     - 16.72
     -
   * - channel 1
     - 69.60 to 87.96
     - 18.36
     - bank 1's update unit and hold buffers
   * - bank 1, upper half (R0, pins west)
     - 87.96 to 104.68
     - 16.72
     -
   * - stream-out
     - 104.68 to 151.71
     - 47.03
     - read select, aging, write-back, skid buffer and output registers, the
       ``grid_`` pins on the south edge
   * - bank 2, lower half (MY, pins east)
     - 151.71 to 168.43
     - 16.72
     -
   * - channel 2
     - 168.43 to 186.79
     - 18.36
     - bank 2's update unit and hold buffers
   * - bank 2, upper half (R0, pins west)
     - 186.79 to 203.51
     - 16.72
     -
   * - bank 3, lower half (R180, pins east)
     - 203.51 to 220.23
     - 16.72
     - under the notch
   * - channel 3
     - 220.23 to 238.59
     - 18.36
     - bank 3's update unit and hold buffers
   * - bank 3, upper half (MX, pins west)
     - 238.59 to 255.31
     - 16.72
     - under the notch
   * - total
     - 1.08 to 255.31
     - 254.23
     -

.. list-table:: Fit across the height (um)
   :header-rows: 1

   * - span
     - west of the notch (core 190.62)
     - under the notch (core 126.36)
   * - lower band
     - banks and channels, 84.00 on the M4 track grid, and the row halo of
       1.08
     - banks 2 and 3 and their channels, as west of the notch
   * - above the banks
     - 105.54: the sensor model, row scheduler and lanes over the channels,
       the compensation pipeline and the register file, and the queue pair,
       84.00 under the top edge from y 107.42, with 21.24 of rows under it
     - 41.26: the stream-out's register slices and the east ends of the lane
       band

Regions and macros
~~~~~~~~~~~~~~~~~~

The regions are release 2.0's (RTL freeze), with the lower band as in the
width table above. The queue pair is release 2.0's: ``Q0`` mirrored with pins
east at x 121.49 um and ``Q1`` unmirrored with pins west at x 157.21 um, both
at y 107.42 um, with the queue control, heads and merger in the 19.01 um
channel between them and the ingress strip of 17.28 um toward the notch.

Every bank half stands on the core's lower edge, each on the M4 track grid so
that every pin is on a track, its pins toward its bank's channel. No macro is
turned by 90 degrees. The outer banks (0 and 3) are mirrored top to bottom,
so their read data leaves the top of their pin edges and crosses the inner
banks in their upper 36.6 um, above the inner banks' own read data. The
strip between each macro and the die edge is blocked on M2 to M4, as in
release 2.0.

Left free, the placer spread a bank's update logic over both sides of the
inner banks, so that the nets between its parts crossed them, and put the
outer banks' update registers into the inner banks' channels. During global
placement, each bank's update registers and every cell whose outputs reach
only them are therefore held to the bank's pair and 8 um above it (4 regions
of 2,506 to 2,664 cells, 721 cells shared between units left free). The
regions are taken off after global placement, so that legalization, the
spares and the later buffers use every row.

Pins
~~~~

The pins are release 2.0's, placed by the flow from ``views/egf.lef`` at the
rectangle and layer of each, and the floorplan check holds every signal pin
of the placed layout to that abstract in database units: the ``det_`` pins on
the notch's inner vertical edge on M4, the ``grid_`` pins on the south edge
from x 104.75 to 151.60 um on M5 and M7, and the ``cfg_``, clock, reset and
scan pins on the west edge on M4 and M6. The pin order is in the L's pin
table (Integration notes).

Wide buses
~~~~~~~~~~

M6 is the one horizontal signal layer over a macro, since the macros block
M1 to M4. Over a 256x128 it has 1,312 tracks, 572 of them over the read data
pins and 572 over the upper 36.6 um, and the supply stacks from the macro's
M4 pins to the M9 straps, one column under each strap, take about a tenth of
them. The vertical layers over a channel of 18.36 um hold 510 tracks on M3,
382 on M5 and 286 on M7.

.. list-table:: Crossings of the wide buses (nets over the inner bank halves
   on M6, against the tracks of the band that they cross)
   :header-rows: 1

   * - bus
     - nets
     - route
     - crosses a macro
   * - each inner half-bank's read data (banks 1 and 2)
     - 2 x 128 a bank
     - from the channel to the stream-out over the upper half next to it,
       in the lower 36.6 um
     - yes: 256 over the upper half of bank 1 and the lower half of bank 2,
       against 572 tracks
   * - each outer half-bank's read data (banks 0 and 3)
     - 2 x 128 a bank
     - from the top of the mirrored pin edges over the three halves between
       the channel and the stream-out, in the upper 36.6 um
     - yes: 256 over each of those halves, against 572 tracks
   * - each half-bank's write data
     - 8 x 128
     - from the update unit in the channel to the facing pins
     - no
   * - stream-out read bus
     - 1,024 in, the read data above
     - into the stream-out from both sides
     - as the read data
   * - stream-out write-back
     - 256 data and 11 control
     - from the stream-out to all four channels, over the inner halves and,
       for the outer channels, the two halves beyond them
     - yes: 267 over each inner half, anywhere in its 84 um (1,312 tracks)
   * - lane outputs to all eight halves
     - 94
     - from the lanes in the lane band down into the four channels on the
       vertical layers
     - no
   * - grid stream
     - 260
     - from the output registers in the stream-out to the south pins on M5
       and M7
     - no
   * - detection path
     - 128, 65 of them read
     - from the notch pins into the ingress strip, and 128 bits a queue into
       the queue channel
     - no
   * - parameter fan-out
     - several hundred register bits
     - from the register file along the west edge into the compensation and
       lane logic of the upper band, and the aging value into the stream-out
     - no

The inner halves next to the stream-out carry the most: 256 read nets in
their lower band, 256 in their upper band and the write-back, about 780 of
1,312 tracks. Release 2.0's inner banks each carried two banks' read data,
about 600 nets, in their lower 37 um.

Power and clock
~~~~~~~~~~~~~~~

The grid is release 2.0's (Power): M1 rails under M9 straps of 0.96 um at
5.4 um pitch over the whole core, fed from the M9 straps, with release 2.0's
places and widths, so that the SoC's grid meets the block where it meets
release 2.0. Over each macro, M8 straps of 0.96 um at 10.8 um pitch follow the
macro, and stacks join its M4 supply pins to the M9 straps.

The clock plan is release 2.0's (Clocking): both trees from the west edge, a
root buffer ``BUFx16f``, the larger buffers, 30 ps of skew and leaves of
25 um at most, the insertion delays of ``clk`` and ``clk_cfg`` matched within
5 ps at SS by the ECO stage, and the register copies made from the
derivative's own placed timing. The ten SRAM clock pins are kept off the tree
while it is built and are then driven from it, each through a short chain of
buffers from the tree net that clocks the SRAM early enough to meet its 50 ps
of input hold at FF with four times the flow's hold margin, while the write
paths keep 100 ps of setup at SS. The lead of each SRAM clock over the
registers that write it sets the hold buffers on the SRAM inputs. On the
release layout (run closure-split, ``make layout-sram-lead LAYOUT=egf_split``)
the inner banks' and the queues' SRAMs lead by 33 to 49 ps at FF (mean over
their launching registers), bank 0's by 26 to 30 ps, and bank 3's trail by 5
to 6 ps. The mirrored outer banks have their clock pins at the south edge,
far from the tree, and bank 3 stands under the notch, 200 um from the roots:
a chain from a tree net early enough for the lead is four stages long, and
the reset's path to its chip enable bounds how early it may be. Those two
banks take most of the 1,013 hold buffers on SRAM inputs (release 2.0: 70).

The single-cut stack from each M1 rail to the M9 strap above sets most of a
cell's static drop, and a large clock buffer draws 20 to 27 uW. After the
tree, every large clock buffer (``BUFx6f`` and up) that shares a stack of
either net with another, and each root that a row end leaves beyond reach of
a strap, is moved to the nearest place within a strap pitch and two rows
where neither holds (``flow/clock_supply.tcl``). The drop of the release
layout is 1.45% on ``VDD`` and 1.69% on ``VSS`` (run closure-split), within
release 2.0's on both rails.

Spare cells, routing capacity and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups are release 2.0's 25 cells on the same 28 um grid (Spare
cells). With the narrower halos more row sites lie in the channels, which
gives 59 groups of 176.3 um2, 2.0% of the other cells at placement, with every
row site within 20 um of a group.

.. list-table:: Capacity that global routing keeps back
   :header-rows: 1

   * - layer
     - share
     - reason
   * - M2
     - 40%
     - cell pin access and the rails' vias, as in release 2.0
   * - M3, M5, M7
     - 25%
     - the platform's reserve for the detailed router
   * - M4
     - 20%
     - the escapes of every macro pin into the channels, as in release 2.0
   * - M6
     - 10%
     - the read data and write-back over the inner halves, as in release 2.0

Over a macro, the columns of supply stacks under the M9 straps take a further
part of M6, so a gcell edge beside a column keeps 6 tracks where its
neighbours keep 8; a lower share kept on M6 does not change the global
router's capacity there (run grt-split-m6). The utilization over the core at
placement is 53.9% with the spares and 53.5% without them.

Closure of the split-bank derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is judged at placement by every path group, as release 2.0
(Timing budgets). Its first placements put each bank's update logic on both
sides of the inner halves, and global routing ended 465 tracks over on M6.
Holding each bank's update registers and their input cones to the bank's
pair during global placement took that to 7 gcell edges one track over, at
the columns of supply stacks next to the stream-out. The release layout
placed at -46.4 ps on the flow's placement report and -60.3 ps in the group
report (cycle 14 of the bank update units, the offset's fan-out over the
84 um of a channel, behind a clock gate and so not copied), and closed at
+22.8 ps at SS after the tree's repair, the bounded SLVT swap and the ECO
stage. Three targets are missed: global routing without overflow (7 edges),
the cells that the layout adds (12,669 against 9,500) and the logic power
(15.58 mW against 14.7 mW), the last two mostly from the repair of the
timing that the narrow channels and the late SRAM clocks of the mirrored
banks leave, and the hold buffers on those SRAMs' inputs. The runs are in
the closure record of the split-bank derivative.

Release 4.1 plan
~~~~~~~~~~~~~~~~

Release 4.1 is release 4.0's netlist, outline, pins, M9 straps and grade laid
out again to meet the three targets that release 4.0 missed, with every other
target of release 4.0 kept and the static drop no larger than release 2.0's on
either rail. This plan was written from release 4.0's routed layout (run
closure-split: its clock tree at FF, its write paths at SS, its congestion
report and its supply stacks) before any layout of release 4.1 was run; the
closure record of the split-bank derivative shows what each part gave. The RTL
is not changed: no report shows a cause that a layout change cannot remove, so
the synthesized netlist keeps release 4.0's digest.

*SRAM clocks.* On release 4.0's layout the registers that write the SRAMs are
clocked 144 to 160 ps after the ``clk`` port at FF. The tree's early nets are
its first trunk, ``clknet_0_clk``, whose far pin at (104.3, 93.2) um is
reached at 28.6 ps, and the first-level nets, reached at 56 to 61 ps. Bank 3's
clock pins at (220.2, 1.5) and (238.6, 1.5) um are about 210 and 224 um of
Manhattan distance from that trunk pin, and bank 0's at (17.8, 1.5) and (36.2,
1.5) um 160 to 180 um, while a chain reached at most four stages of 60 um:
bank 3 took a third-level net reached at 98 ps and trailed its registers, and
bank 0 a first-level net in four stages of the smallest buffer. In release 4.1
each chain may take up to six stages of 50 um, which brings the trunk within
reach of every SRAM. Its buffers stand along the tap's row to the SRAM's
channel and then down the channel, so that none falls on a macro, and each is
sized up from the smallest until its slew meets the chain's goal, as before. A
buffer of the tree's sizes with one 50 um stage of M5 takes about 13 ps at FF,
so a trunk tap clocks bank 3 at about 95 ps and bank 0 at about 80 ps. The
flow still takes, for each SRAM, the latest tap that meets its input hold at
FF with four times the flow's hold margin (20 ps) on placement estimates, so
the plan's figure is a least lead of 35 ps at FF over every register that
writes the SRAM on the final layout (``make layout-sram-lead``, least column),
for all ten SRAMs. The write paths bound the lead from the other side. On
release 4.0's routed layout the chip enable, which the ``rst`` register drives
through the bank wrapper's gates, keeps +279 to +316 ps at SS and the write
data +345 ps and more (banks 0, 1 and 3 read); from placement estimates to the
routed layout every write path gained over 200 ps (bank 3's upper half: +68.4
ps at its inputs after the tree, +316.4 ps at its chip enable routed), since
the repair after the tree buffers the reset's fan-out. The write floor that
the chain keeps at placement is therefore 50 ps, not 100, and a lead up to 50
ps larger than release 4.0's leaves the chip enable over +220 ps routed, so
the reset's path needs no register copy. The hold buffers on SRAM inputs are
counted against release 2.0's 70 and release 4.0's 1,013.

*Bank update logic and the compensation chain.* The update regions hold each
bank's update registers (cycles 13 to 15 of the bank update units) and the
cells whose outputs reach only them to the bank's pair, as before, but no
longer 8 um above it: the rows above the pairs stay free during global
placement for the compensation chain (cycles 1 to 11), the sensor model and
the lanes, which placed 10 to 20 ps worse in release 4.0 than on release 2.0's
layout because the regions kept that strip. The regions are still taken off
after global placement. The offset's fan-out in cycle 14 comes from a register
behind a clock gate, which is not copied (Register copies); with the update
registers held to their pair it stays within one channel and is driven by the
buffer tree that the repair builds along it.

*Supply stacks beside the stream-out.* Each stack from a macro's M4 supply pin
to an M9 strap leaves a 0.96 by 0.096 um pad on M6 every 0.768 um along the
strap, which takes two of the 8 M6 tracks of each 0.57 um gcell that it falls
in. Release 4.0's edges over capacity lie on the columns of bank 1's upper
half at x = 100.98 um and bank 2's lower half at x = 154.98 um, where 5 to 7
nets crossed gcells that kept 4 to 6 tracks; the column nearest the stream-out
on each (x = 103.68 and 152.28 um) has the same loss beside it. In release 4.1
those two columns of each inner half keep no stacks to the macro's M4 pins
(``flow/stack_cut.tcl``: 1,080 vias, 540 over each half; the M8 straps and
their vias stay), so every gcell edge there keeps 8 M6 tracks against the 5 to
7 nets that crossed it. The two halves keep four of their six strap columns,
two of each net. No stack is added, and no strap is moved. The cost falls on
those macros' own supply nodes, which in release 4.0 read 0.49% of drop on
``VDD`` at worst, well under the cells' worst; it is read from sign-off's node
tables on each routed candidate.

*Static drop.* On release 4.0's layout the worst ``VDD`` node is an SRAM clock
buffer under bank 3 (``sram_clock_buffer_6_2`` at (236.5, 1.9) um, 1.45%) and
the worst ``VSS`` node a fourth-level clock buffer in channel 0 (``clkbuf_4_3__f_clk``
at (33.9, 31.9) um, 1.69%, 0.02 points inside release 2.0's 1.71%). Large
clock buffers that share a stack are moved apart after the tree
(``flow/clock_supply.tcl``). On each routed candidate the nodes over release
2.0's figures are named from sign-off's tables, and a node that rises is fixed
where it stands: the cells that share its stack are moved to another, or a
rail stack is added in a channel and the global route's count read again. A
candidate is not set aside for its drop alone.

Release 4.1 layout
~~~~~~~~~~~~~~~~~~

The runs that followed the plan (closure record of the split-bank derivative,
Release 4.1) kept each part of it and added what their reports showed. The
release layout is run closure-split41, from the settings in
``flow/egf_split.mk``.

- *SRAM clocks.* The chip enable keeps a floor of its own, -40 ps at the tree
  on placement estimates, because its path from the ``rst`` register gained 90
  ps or more from there to the routed layout on every SRAM, while the write
  data and address keep the 50 ps floor. Chains of three stages and more are
  of ``BUFx12f``. The SRAMs are taken by name from the last, so that the
  queues and each bank's lower half come first, and a bank's upper half may
  tap its lower half's chain. Where no chain meets the hold goal, the earliest
  of those within 2 ps of the least miss is taken.
- *Bank 3's writing registers.* Bank 3's halves stand over 200 um of wire from
  the trunk, and their best chains led their writing registers by 18 to 31 ps
  at FF. Those 266 registers, whose outputs keep over 600 ps of setup at SS
  and whose data inputs over 20 ps of hold at FF, get their clock through two
  ``BUFx2`` in series on each of their 21 leaves, within the limits of Clock
  scheduling; no scan chain starts at one of them, since its scan input would
  make it a port register later than the tree's mean. Every SRAM then leads
  each register that writes it by 36.1 ps or more at FF on the release layout,
  over the plan's 35 ps, and 60 hold buffers stand on SRAM inputs (release
  2.0: 70, release 4.0: 1,013).
- *Hold repair.* The repairs before routing mend only the ends that miss the
  flow's 5 ps margin (``-hold_missed_only``), may use the platform's hold
  buffers ``HB1xp67`` to ``HB4xp67`` (30 ps at FF for ``HB4xp67``, where a
  ``BUFx2`` gives 13), and the ECO stage mends hold on the extracted wires to
  15 ps ahead of its setup repair, which keeps that margin, since sign-off
  read a path from ``clk_cfg`` into ``clk`` 6.3 ps short of the flow's
  extraction. The scan paths keep the tree's padding, and the ECO keeps 12 ps
  at the scan inputs, since sign-off reads their hold up to 6 ps short of the
  flow's extraction.
- *Supply stacks.* Besides the two columns off each inner half beside the
  stream-out, every column over the lower 40 um of the four inner halves keeps
  the stacks of every other supply pin, the columns of a net taking turns, so
  that each pin keeps one stack there (2,672 vias and pads taken off, 2,160
  for the columns). The macros' own nodes stay under the cells' worst drop.
- *Drop.* Large clock buffers that stand beyond reach of a strap on a rail
  that one strap feeds, at the row ends of the channels next to a macro, are
  moved like the roots (``flow/clock_supply.tcl``); those row ends set both
  rails' worst drop before.

Release 4.1 replaces release 4.0's layout and views in the tree. Where the
subsections above give figures of release 4.0's layout (run closure-split),
they describe release 4.0, which stays buildable from its commit.
