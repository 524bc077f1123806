Design review
=============

The plan and the specification were reviewed before the RTL was written, by
reading them against the requirements and working concrete cases through
them. Each fault found is listed with its failing case, its severity, the fix
now in the specification and the test or run that covers it. Bench runs are
named by their ``+test`` argument (see the testbench's run list).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A footprint row that straddles two words of one bank wrote its second
       word only after the next row's reads, at cycle 20, so the latency
       depended on the column.
     - serious
     - Each row owns read A, read B, write A and write B at fixed offsets in
       its bank's four-cycle period, with the SRAM output fed straight into
       the select and add. The first row is written at cycle 17 at any column.
     - ``columns``
   * - 2
     - A write deferred behind two reads landed after the next update of the
       same word had read the SRAM, so an increment was lost when two
       straddling footprints overlapped.
     - serious
     - No write is deferred, and the next read of a bank follows both writes
       of the row before.
     - ``overlap``, ``forward``, the bank schedule checker
       (``bench-schedule-check``)
   * - 3
     - With 5, 6 or 7 lanes a row of eight cells takes two passes, so the
       throughput falls to 0.80, 0.67 or 0.57 cells per lane per cycle.
     - serious
     - ``LANES`` is 4 or 8.
     - ``workload`` (``lane_cells_per_cycle``)
   * - 4
     - The merger could release every cycle while the rasterizer takes eight
       cycles a detection, and the pipeline had no stall.
     - serious
     - One release or close token every ``64 / LANES`` cycles at most.
     - ``workload``, grid checked against the model
   * - 5
     - Corrected times wrap every 71.6 minutes, so plain comparisons dropped
       later detections, ordered post-wrap heads first and closed thousands
       of epochs. The drift term also stepped at each radar's own wrap.
     - serious
     - Every comparison uses the sign of the 32-bit difference, and the drift
       applies to the time since a committed per-radar reference.
     - ``wrap``
   * - 6
     - A reset of one domain left the epoch state stale: after a ``clk``
       reset the merger restarted at the first epoch end, and after a
       ``clk_cfg`` reset the ``clk`` side ran on with a zero epoch length.
     - serious
     - After any reset the ``clk`` side is disarmed until ``START``, a
       ``clk_cfg`` reset resets the ``clk`` side too, and a zero epoch length
       is refused.
     - ``resets``, ``regs``
   * - 7
     - A detection from a radar that had timed out arrived older than the last
       release and was released out of order.
     - serious
     - A release floor, raised to the epoch end at each close; a head below it
       is dropped and counted.
     - ``late``
   * - 8
     - Back-pressure on ``grid_tready`` froze the macro's enable while a read
       word was on its output, so an unknown word was sent and written back.
     - serious
     - Every word read is captured in the next cycle, and the skid buffer
       holds every word in flight.
     - ``backpressure``, also on the netlist
   * - 9
     - A kernel or pose write in mid-traffic gave one footprint old weights on
       some rows and new ones on others.
     - serious
     - Table and pose writes are drained: applied between detections after
       the merger pauses and the pipeline empties.
     - ``tables``
   * - 10
     - A clock gate whose enable is low in reset kept its registers from being
       reset.
     - minor
     - The gate wrapper opens the gate while its domain is in reset.
     - four-state reset check, random-start gate simulation
   * - 11
     - One-cycle ``clk`` events were missed by ``clk_cfg`` status registers,
       and ``clk_cfg`` strobes acted twice in ``clk``.
     - minor
     - Status stays in ``clk`` registers and is read as levels; requests to
       ``clk`` are levels answered by levels.
     - ``regs``
   * - 12
     - A scan chain that crosses from one clock to the other shifts wrongly if
       ``clk_cfg`` keeps its divider in shift.
     - minor
     - Each chain stays in one domain, and the integration notes require both
       clocks at 100 MHz in shift.
     - scan shift simulation
   * - 13
     - The queue pair, 84 um tall, reached 22 um into the lane band.
     - minor
     - The lane band is drawn around the queue pair.
     - floorplan check, placement picture
   * - 14
     - Hold repair on 1,340 macro inputs adds about 6,700 buffers, which no
       budget held.
     - minor
     - The estimate and the bank channels allow for them.
     - first routed cell count and utilization
   * - 15
     - Stage 12 put a weight select in front of an 8-by-8 multiply in the same
       cycle as the anchor.
     - minor
     - The eight row products are computed in parallel in stage 12, and the
       scheduler only selects.
     - placed timing of the sensor model
   * - 16
     - Nothing ordered a head refill against an ingress write on a queue SRAM,
       so a long burst from one radar could starve another's heads.
     - minor
     - A head refill wins the port. A radar counts as having a head whenever
       its queue holds an entry.
     - ``order``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The watermark overtook detections still on their way to the head
       registers: with radar 0's head at 150 and radar 1 sending 100 and 200,
       the watermark passed 150 before 100 reached its head, 150 was released
       and 100 was then dropped below the floor.
     - serious
     - The merger uses a radar's watermark only when nothing of that radar is
       between ingress and its heads (``pending`` zero).
     - ``order``
   * - 18
     - A radar that returned after more than 2^31 us of silence had every
       detection dropped as older than its watermark for up to half an hour.
     - serious
     - A radar's watermark valid bit clears when it is timed out with an empty
       queue, and whenever the block is disarmed.
     - ``wrap``
   * - 19
     - A ``clk`` reset alone lost a ``START`` (the block stayed disarmed
       although the write was answered) or a drain request (the write response
       never came).
     - serious
     - The ``clk`` reset is read by the register block, which takes no write
       during it. ``START`` and drain requests are levels held until the
       ``clk`` side answers, so a pending request is seen after the reset.
     - ``resets``
   * - 20
     - Equal corrected times from two radars were applied in an order that
       depended on arrival cycles, so one input gave two grids.
     - serious
     - Equal times are released in radar-number order: a lower radar without a
       head must have its watermark after the candidate's time.
     - ``order``
   * - 21
     - The skew between the ``clk`` and ``clk_cfg`` ports was taken as zero, so
       a crossing that signs off with 0 ps of hold slack fails with 30 ps of
       SoC skew.
     - serious
     - A port-to-port skew of 15 ps each way is a requirement in the
       integration notes and is in the constraints as source latency on
       ``clk_cfg``.
     - sign-off timing of both modes

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - A radar that sends only detections below its ``SNR_MIN`` kept its
       timeout counter running but never moved its watermark, so the merger
       waited on it at every release and the queues filled.
     - serious
     - A weak detection is corrected and moves the watermark before it is
       dropped.
     - ``order``
   * - 23
     - The rules were written for eight lanes only: at four lanes a release
       every eight cycles collides with the two-pass rows, and the lane-use
       formula does not give 1.0.
     - serious
     - Releases are ``64 / LANES`` cycles apart, ``STATUS`` shows ``LANES``,
       and ``UPDATE_CYCLES`` counts the cycles from the first to the last row
       pass that does its last write. A saturated four-lane epoch of ``R`` rows
       then gives ``2R / (2R - 1)``, which rounds to 1.000.
     - ``workload``, ``bench-lanes4``
   * - 24
     - ``EPOCH_LEN`` and ``TIMEOUT`` written while armed had no stated time of
       effect, so a model and the RTL could place every later epoch boundary
       differently.
     - serious
     - Both are taken at arming and at each close, and ``EPOCH_END0`` only at
       arming.
     - ``epochs``
   * - 25
     - The ego set was said to be taken at the start write and at arming, which
       differ when ``START`` waits for the grid clear.
     - minor
     - It is taken at arming and at each close.
     - ``epochs``
   * - 26
     - A footprint wholly outside the grid had no stated count in
       ``UPDATE_ROWS`` or ``LATENCY``, and a row of -2 could alias to row 254.
     - minor
     - Every footprint row counts and takes its slots; a row outside the grid
       writes nothing.
     - ``columns``
   * - 27
     - ``UPDATE_ROWS`` and ``UPDATE_CYCLES`` taken at the close missed the last
       rows, and two reads could mix two epochs.
     - minor
     - Both are taken at the start of each pass and held until the next.
     - ``workload``
   * - 28
     - A held drained write blocked every read, so the drain status could never
       be read, and its outcome under a ``clk`` reset was open.
     - minor
     - Reads are served while a drained write is held, and a drained write
       whose drain has not completed when a ``clk`` reset takes effect is
       answered after it.
     - ``tables``, ``resets``
   * - 29
     - A ``START`` or a beat in the cycles between ``rst_n`` falling and the
       reset taking effect had an open outcome.
     - minor
     - The reset's latency is stated, both outcomes of such a ``START`` are
       allowed, and software writes ``START`` after the reset.
     - ``resets``
   * - 30
     - ``SNR_MIN``, ``COMMIT_TIME``, ``COMMIT_EGO`` and ``AGING`` had no
       sampling point.
     - minor
     - Each has one, and a change close to it may apply either side.
     - ``tables``, ``epochs``
   * - 31
     - The cycle at which a timeout counter restarts was unstated, and a
       ``TIMEOUT`` of 2 timed a radar out with its entry still in ingress.
     - minor
     - The restart point is stated, and ``TIMEOUT`` below 64 is refused.
     - ``regs``, ``late``
   * - 32
     - After a silence of every radar while armed, each epoch boundary since
       closes back to back, and beyond 2^31 us nothing can close.
     - minor
     - The behaviour is stated, ``STATUS`` shows that every radar is silent,
       and software re-arms after a long silence.
     - ``wrap``
   * - 33
     - A read and a write of one register some cycles apart had no defined
       order.
     - minor
     - A write lands at the edge of its response, and a read taken after that
       edge sees it.
     - ``regs``

Review of the release 1.0 layout for power and area
----------------------------------------------------

The routed layout of release 1.0 was read for power and area: the power of
each instance from sign-off's power check, grouped by unit and kind
(``make power-table``), and the cells that the layout added, grouped by the
step that added them (``make layout-cell-kinds``). Runs are named as in the
run list of the layout runs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - The layout held 5,582 hold buffers, counted only as on SRAM inputs
       (1,239) or elsewhere. By what their chains drive, 2,517 stood in front
       of scan inputs, 1,237 in front of SRAM inputs and 1,828 in front of
       data inputs.
     - major
     - Hold buffers are counted by class. The chains are ordered along the
       clock tree, each SRAM is clocked early by its slack, and the ECO
       takes out the hold buffers that the extracted wires do not need.
     - run recovery (``make layout-cell-kinds``, ``make power-table``,
       ``make layout-hold-causes``)
   * - 35
     - 4,147 registers of ingress, the queues, the merger and compensation
       were clocked in every cycle, though their data is new in at most one
       cycle of eight in a saturated epoch. Registers took 9.65 of the
       logic's 18.4 mW.
     - major
     - The data registers of these units and of the sensor model are gated
       by their load condition or their stage's valid (the specification's
       clock gating of the detection path).
     - ``make bench-gates``, ``make power-table`` on run recovery
   * - 36
     - A gate on a valid bit, a close token, a counter, a timeout counter or
       the merger's evaluation stages would hold a value that must load a
       zero or be looked at in every cycle, and the latency or the close
       would move.
     - major
     - These registers stay on the free-running clock, listed in the
       specification.
     - every bench run (latency 17, lane use 1.000), own latency check on
       run recovery
   * - 37
     - A register copy made from placed timing behind a clock gate takes the
       gated clock of its original, and from an arbitrary power-up a closed
       gate keeps the copy apart from its original, so the proof of the
       copies after one tick of each clock had no answer. A proof from the
       reset held beyond the synchronizers, on netlists cut at the
       synchronized resets, had no answer either: the checker's reset sets
       only the registers one step from the held inputs and found no partner
       for the copies.
     - major
     - Only registers on the free-running clocks are copied, and the copy
       rule of the specification says why. A copy behind a gate stays open
       in the README.
     - ``make copies-equivalence`` on run recovery; runs copies-gated
       and copies-cut
   * - 38
     - In the flow's timer a clock gate whose test enable is held at 1
       passes no rising edge, so with ``scan_en`` held at the port the
       registers behind the gates went untimed in shift in the flow while
       sign-off timed them.
     - major
     - The flow holds the scan enable pin of each scan flop in shift and
       leaves the port and the gates free. The chain reorder counts the scan
       inputs timed in shift against the scan flops and stops if they
       differ.
     - run scan-order, run recovery (sign-off slack in shift)
   * - 39
     - Two slews of release 1.0 were not traced: the clock-pin slew that
       rose from 23.2 to 34.1 ps at TT, and 275 ps at the scan enable of a
       register copy against the limit of 320 ps.
     - minor
     - Traced: a leaf buffer of the stream-out drove two registers 45 um
       from the rest of its leaf, and the copy and its moved original hung
       on a ``scan_en`` branch buffered for the original's old place 80 um
       away. Leaves span 25 um at most, and the ``scan_en`` branches are
       repaired after the copies.
     - run recovery (sign-off clocks and electrical)
   * - 40
     - The hold buffers on the SRAM inputs fell from 1,893 in run
       route-strips to 1,239 in run closure without a traced cause.
     - minor
     - Traced on both layouts rebuilt: at FF each SRAM clock led the mean of
       the registers that launch into its inputs by 5.3 to 13.2 ps in
       route-strips and by 11.2 to 18.0 ps in closure, whose ``clk`` tree
       ended about 5 ps later at those registers. Each SRAM is now clocked
       from the tree by its slack, 41 to 68 ps ahead of the registers that write it at FF,
       and its inputs keep their hold without buffers.
     - runs route-strips-rebuilt and sram-clock, run recovery (SRAM clock
       report of the ECO)

Review of the release 1.1 testbench
-----------------------------------

The testbench of release 1.1 was read against its wrong clock gate enables and
the survivor of the mutant check, for situations that no run reaches.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 41
     - No run closed an epoch with every queue empty or committed an ego set
       that only a close with no release after the commit would take, so the
       merger's next ego set loaded at each release instead of at the close
       passed every run.
     - major
     - ``epochs`` ends with a ``clk`` reset, an empty first epoch and an
       epoch whose last release comes well before its close, each closed by
       weak beats with every queue empty and each with an ego set committed
       before the close. The wrong enable is in ``tests/patches``.
     - ``epochs``, ``make bench-gates`` (``gate_merger_next_ego``)
   * - 42
     - The forced opening of the clock gate of radar 2's second queue head
       entry stuck at 0 survives the mutant check. That entry has no reset
       and is read only after the arrival that loads it, so the value that it
       keeps while the reset is held never reaches an output, and no test can
       show the mutant.
     - minor
     - None. The design is not changed for it, and the mutant check passes
       with it.
     - sign-off's mutant check (survivor 109 of the default draw)

Review of release 1.2
---------------------

The base of release 1.2 and its ECO were read for what a metal-only change
needs: spare cells in the base layers, a patch that fits them, and a proof
and timing of the patch without new cells. Release 2.0 has the radar enable
in its RTL in the same form, so rows 47 and 51 hold for it too. The ECO's own
checks named in rows 46, 48 and 50 cover release 1.2 and are run from its
commit.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 43
     - Release 1.1 holds no spare cells, so any change to its function after
       tape-out needs every mask again.
     - major
     - 52 groups of 25 spare cells on a 28 um grid in the base layers (the
       specification's Spare cells section), checked after placement and on
       the final layout, and a digest of the base layers.
     - ``make layout-spares-final``, ``make base-digest``, run base-1.2
   * - 44
     - The stage slack table of the register duplication record was release
       1.0's, not that of the released layout.
     - minor
     - The table is given again for the base of release 1.2, with the
       columns after routing of the base and of the ECO.
     - the duplication record, runs base-1.2 and radar-enable
   * - 45
     - The DRC deck samples 104 of the 520 windows of the die, so one draw
       leaves most of the die unread.
     - minor
     - Four more draws on release 1.2's GDS, each with its own seed.
     - the release record, runs drc-seed-4 to drc-seed-7
   * - 46
     - A diff of netlists as the patch: the patched RTL's synthesis differs
       from the base's in whole cones (54,022 cells against 54,880), far
       more than the spares hold.
     - major
     - The patch is a hand-written list of 78 gates and 12 flops on named
       nets of the base, proven against the patched RTL's synthesis register
       by register and mapped onto spares alone.
     - ``make eco-list-proof``, the ECO's report, ``frozen`` with no cell
       added
   * - 47
     - A beat inside ingress when its radar is disabled: the merger passes
       that beat's time at once, and the beat is dropped as late or not by a
       few cycles.
     - major
     - A disabled radar is timed out only once its occupancy, which counts
       the entries inside ingress, is zero.
     - ``resets`` (the beat inside ingress, 29 trials)
   * - 48
     - ``clk_cfg`` paths straight into ``clk`` logic: dozens of crossing paths
       need hold at FF with 15 ps of source latency, and the ECO may add no
       cell.
     - major
     - The enable crosses into four ``clk`` registers alone, each behind a
       spare buffer, and all other logic reads those registers.
     - the ECO's report at FF, sign-off's hold on ``egf_eco``
   * - 49
     - New bench runs: the bench allows twelve runs at most, all under 40 s.
     - major
     - Every new check is a phase of an existing run.
     - ``design`` and ``bench`` on both configurations
   * - 50
     - RTL changed in place: the base could no longer be rebuilt as frozen,
       and its ``rtl`` check would read the new RTL.
     - major
     - The base's RTL and scripts stay as release 1.1's, and the ECO's
       changes are patches that make applies to a copy.
     - the base digest and both sign-offs from a clean checkout
   * - 51
     - The disabled radar's timed-out term put in front of the timed-out
       register's D pin lengthens the timeout counter's compare, the
       critical path into that register, and missed setup by 15 to 40 ps at
       SS on a trial base.
     - major
     - The term is a register of its own, ORed on the timed-out register's
       loads, whose paths have more than 100 ps to spare.
     - the ECO's report at SS, sign-off's setup on ``egf_eco``

Review of release 2.0
---------------------

The plan of the 1.2 GHz grade was read against its targets: the budgets at
833 ps with the port delays unchanged in picoseconds, the thresholds and their
power at both clocks, and what software and the SoC see at either grade.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 52
     - Port budgets at 833 ps taken as the period less the outside delay
       (503, 363 and 826 ps) leave out the 28 ps of setup uncertainty. With
       it they are 475, 335 and 798 ps, and ``grid_tready``, at +56.7 ps at
       SS at 937 ps, falls to about -47 ps.
     - major
     - The specification's Timing budgets derive the port budgets at both
       grades with the uncertainty, and ``grid_tready`` reaches its
       registers through the last select before them.
     - the port groups at SS in the 1.2 GHz closure record; sign-off's slack
       on ``egf_1200``
   * - 53
     - The timeout compare in ingress (occupancy, input buffer leave and
       timeout restart into the compare), at about +20 ps at 937 ps and
       loaded further by the radar enable's terms, is at about -85 ps at
       833 ps. It lies before the merger, in no stage table, so a closure
       judged by the stage table alone would not see it.
     - major
     - Every path group is read at each step of the closure: each stage
       after the merger, ingress, the queues, the merger, the register file,
       the stream-out, the crossings and every port group.
     - every path group in the 1.2 GHz closure record; sign-off's slack
   * - 54
     - Release 1.2's routed stage slacks less 104 ps leave the stages of
       cycles 1 to 10, 12, 13 (lanes) and 14 short of the +10 ps goal by 36
       to 86 ps, while moving logic across a stage boundary recovers at most
       the 32 and 24 ps that cycle 11 and the bank update units of cycle 13
       hold above it. With SLVT barred until after
       the clock tree, placement never nears the goal.
     - major
     - The threshold plan gives SLVT by unit (compensation, sensor model,
       lanes and bank update units), bounded by 28% of the cells and both
       power bounds, and the first placement at 833 ps is judged before any
       logic is restructured. The case was not borne out: the netlist
       synthesized for 833 ps came within 5% of the period at placement with
       LVT sizing (-35.2 ps), and the release layout closed with 2.2% SLVT.
     - the specification's threshold plan; runs place-833 and closure-833
       in the 1.2 GHz closure record
   * - 55
     - The same layout at 1.067 GHz: a logic power of 15.6 mW at 1.2 GHz
       allows about 13.9 mW at 1.067 GHz, over release 1.2's 13.0 mW, and
       ``signoff/egf.toml`` bounds no power. Even 14.7 mW at 1.2 GHz with
       0.3 mW of leakage is about 13.1 mW at 1.067 GHz.
     - major
     - Logic power is bounded at 14.7 mW at 1.2 GHz and at 13.0 mW at
       1.067 GHz, the tighter of the two, and the one layout's power is
       measured under both configurations.
     - the power table under both configurations
   * - 56
     - ``TIMEOUT`` counts ``clk`` cycles, so its reset value is 937 us at
       1.067 GHz and 833 us at 1.2 GHz. Under one driver a radar silent for
       900 us times out at 1.2 GHz and not at 1.067 GHz.
     - major
     - The interface and the integration notes give ``TIMEOUT`` by grade,
       and software sets it from the clock rate.
     - the interface's Timeout by grade section; the integration notes'
       Registers section
   * - 57
     - SLVT on every cell of the lanes and the bank update units, which
       switch in every cycle of a saturated epoch. The SLVT twins have about
       20% more internal energy and ten times the leakage, and the grid's
       combinational cells drew 3.53 mW in release 1.1, so the swap could
       add up to about 0.7 mW, against 0.47 mW of room under 13.0 mW at
       1.067 GHz.
     - major
     - Within the listed units SLVT goes only to the cells of paths that
       miss, and its leakage and internal power are counted against both
       bounds.
     - the power table under both configurations; the own SLVT share check
   * - 58
     - The 1.067 GHz design file and constraints used for the 1.2 GHz grade:
       the reset wires stay bounded to 937 and 1874 ps instead of one period
       of their synchronizer's clock, and the bench and power runs of the
       grade run at 937 ps, so its logic power reads about 11% low.
     - major
     - Each grade has its own design file and constraints, written from one
       template by the period, with the reset bounds following it.
     - ``scripts/constraints.py --check``; sign-off's ``sdc`` and ``power``
       checks on each configuration
   * - 59
     - A clock gate is the first cell of its branch, so its clock pin sees
       the edge about 158 ps before the registers that the port budgets
       count from, and the kit's RVT gate, which the RTL instantiates, needs
       its enable 57 to 67 ps before that edge at SS. ``grid_tready`` into
       the output register's gate was at +3.0 ps after routing, with the
       port already the last select.
     - major
     - The flow takes every clock gate to its LVT twin after the floorplan
       (enable setup 41 to 54 ps); the RTL keeps the RVT gate, the one that
       the kit models for simulation.
     - the ``grid_tready`` port group in the 1.2 GHz closure record (+33.5
       ps); sign-off's slack on ``egf_1200``
   * - 60
     - Every bank's read data leaves the lower 37 um of its pin edge, and
       the read data of two banks crosses each inner bank there on M6, the
       only horizontal layer over a macro. With every M6 track counted,
       detailed routing left 52 shorts over banks 1 and 2 at 833 ps.
     - major
     - Global routing keeps a tenth of M6, and detailed routing is clean.
       Global routing then ends 172 tracks over the capacity that it keeps,
       on edges with free tracks; that target is missed and listed. Turning
       the inner banks toward the stream-out cleared both routers but missed
       setup by 0.5 ps and the 1.067 GHz power bound by 0.06 mW.
     - the 1.2 GHz closure record; sign-off's ``routing`` check;
       ``signoff/pending``
   * - 61
     - The stream-out change that lets ``grid_tready`` select last leaves a
       mutant that the locked bench passes: without the direct path into the
       output register while the ready input is low, a beat leaves through
       the skid buffer one cycle later, and the bench checks the stream's
       timing only through the latency, the lane use and a full-rate pass.
     - minor
     - Every run is recorded port by port and cycle by cycle on the tree's
       RTL and on release 1.2's function, and the records must be equal.
     - ``make cycles-check`` and ``cycles-check-bad`` in ``make signoff``
   * - 62
     - The square's core is 197.8 um wide, and two facing bank pairs with
       the L's channels need 207.3 um. A 30 um stream-out column at the
       east edge beside two tiers leaves 61 um of rows west of the banks for
       a queue pair that takes 59 um with its halos, with no strip left for
       the register file, and puts each tier's west bank's read data over its
       east neighbour's lower 37 um on M6, the L's routing miss twice over.
     - serious
     - The banks stand in two tiers of facing pairs, and the stream-out takes
       the band between them, so the read data reaches it along the channels
       without crossing a macro.
     - the fit and wide-bus tables of the specification's Square derivative
       section; the congestion picture at global route of run closure-sq
   * - 63
     - A change of the RTL made for the square moves release 2.0's netlist,
       views and base digest, and its power at 1.067 GHz, 0.07 mW inside its
       bound, can fail.
     - serious
     - The square takes release 2.0's synthesized netlist, and only the
       layout's settings differ.
     - ``make synth-digest`` (the netlist against release 2.0's digest, in
       CI and ``make signoff``); release 2.0's base digest in ``make
       signoff``, and its final DEF by sha256 (run release-2.0-1200-clean2)
   * - 64
     - Release 2.0's configurations match ``views/egf_*.lib``, which takes
       ``views/egf_sq_ss.lib`` of the square and fails their views check.
     - major
     - The square's views are built in ``build/views_sq`` and kept in
       ``views/square``, where no pattern of release 2.0's reaches.
     - sign-off's ``rebuilt`` check under all three configurations;
       ``make views-check`` on each layout
   * - 65
     - The floorplan check holds 53% and an L, so the square at 60.7% fails
       CI.
     - major
     - The check takes the outline, macro plan, pin spans and utilization
       from each layout's settings.
     - CI's floorplan check on both placed layouts; ``make
       layout-check-bad`` (the square against the L's settings must fail)
   * - 66
     - The lock's pending list holds ``*``, so a pending row for ``egf_1200``
       or ``egf`` is accepted by the lock and that sign-off ends OPEN, not
       PASS.
     - major
     - ``signoff/pending`` holds no row keyed by a configuration, only the
       project's own rows for the global route overflow of each layout.
     - the verdicts of ``make signoff``, SIGNOFF PASS for all three
       configurations
   * - 67
     - The cycle check reads release 1.2's RTL from the repository's history,
       which CI's checkout may lack, so the stream-out mutant that holds a
       beat back one cycle passes CI.
     - major
     - The reference is committed as records of release 1.2's function,
       written by ``make cycles-records`` and held to it by ``make
       cycles-records-check``.
     - ``make cycles-check`` and ``cycles-check-bad`` in CI
   * - 68
     - With the grid pins on 120 um of the east edge, the registers that
       ``grid_tready`` reaches spread along the column and the port missed
       by 52.7 ps at placement.
     - major
     - The grid pins stand on 60 um of the east edge around the band.
     - the ``grid_tready`` group in the closure record of the square
   * - 69
     - Both tiers' read data, the write-back bus and the lane outputs run
       along the bank channels, whose vertical layers are near their
       capacity, and global routing ends a few tracks over on single edges.
     - minor
     - Channels 5.4 um wider and a placement density of 0.70 leave 3 edges
       one track over; detailed routing is clean. The target is missed and
       listed.
     - the closure record of the square (eight runs); ``signoff/pending``

Review of the split-bank derivative
-----------------------------------

The findings on the plan of release 4.0 (release 2.0's function in release
2.0's L slot at 1.2 GHz, each grid bank in two 256x128 macros, release 2.0's
pins and M9 straps, and the testbench out of the locked set) and on its first
runs are listed below, each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 70
     - Sign-off adds each macro's Liberty power to its estimate, and the
       kit's models charge both macros alike (1.345 pJ a clock edge and
       128.9 uW of leakage, about 3.2 mW at 1.2 GHz). Ten macros in place of
       six raise ``power_mw`` from 81.34 mW to about 94 mW, so a drop-in
       claim of equal power and a drop plan on equal current are wrong.
     - serious
     - The specification states the added current, the drop is read on the
       first routed layout and held to release 2.0's figures on both rails,
       and the integration notes give the measured total.
     - the power and drop figures of runs route-split1 and closure-split in
       the closure record of the split-bank derivative; the integration
       notes
   * - 71
     - Eight macros, four channels at the channel rule (19.01 um) and
       release 2.0's grid pin span of 46.85 um need 256.65 um of a core
       width of 254.23 um. With facing pairs and the stream-out between them,
       the outer bank's read data and the inner bank's own put 512 nets over
       an inner macro's lower 36.6 um, where M6 has 572 tracks.
     - serious
     - The channels give way (18.36 um, 3.4% under the rule) and the
       stream-out keeps release 2.0's width. The outer banks are mirrored
       top to bottom, so that their read data crosses the inner banks in the
       upper 36.6 um and the inner banks' own in the lower.
     - the fit and crossing tables of the specification's Split-bank
       derivative section; ``runs/egf_split_congestion.png``
   * - 72
     - Left free, the placer spread each bank's update logic over both sides
       of the inner halves and put the outer banks' update registers into
       the inner channels, and global routing ended 465 tracks over on M6.
     - serious
     - Each bank's update registers and their input cones are held to the
       bank's pair during global placement and set free after it.
     - runs floorplan-split2 to floorplan-split4 in the closure record
   * - 73
     - Ten SRAM clock chains and the narrow channels put two large clock
       buffers on one single-cut supply stack, and the clock root at a row
       start fed by one ``VDD`` strap, so the first routed layout dropped
       2.11% on ``VDD`` and 1.81% on ``VSS``, over release 2.0's 1.55% and
       1.71%.
     - serious
     - After the tree, each large clock buffer that shares a stack with
       another, or stands beyond reach of a strap at a row end, is moved to
       the nearest place where neither holds.
     - runs route-split1 and route-split3 in the closure record; sign-off's
       ``ir`` check on ``signoff/egf_split.toml``
   * - 74
     - The interface specification allowed back-pressure of any pattern and
       did not say in which cycle a waiting beat leaves, so a bench written
       from it passed mutant 25, a beat held back one cycle by the skid
       buffer while ``grid_tready`` is low.
     - serious
     - The interface specification gives the stream's cycle timing under
       back-pressure, as releases 2.0 and 3.0 behave, and the bench checks
       it in every run.
     - ``make bench-stream-check``; sign-off's mutant draw on
       ``signoff/egf_1200.toml`` (30 of 30 caught)
   * - 75
     - With the bench out of the locked set, the engineers who write the
       derivative's RTL could change the bench that judges it, and a
       loosened check would pass every configuration.
     - serious
     - The bench's changes are in commits of their own by an engineer who
       wrote none of the derivative's RTL, none loosens a check, and each is
       listed in the test notes.
     - the bench commits (``93e04f0``, ``19f54ef``, ``57a3776``,
       ``f0c498a``, ``e315c94``) and ``tests/README.rst``
   * - 76
     - The bank schedule check bound to the 256x256 macro, which the
       derivative does not have, so it would have passed the split RTL
       without checking a bank.
     - major
     - The check binds to the bank wrapper's chip enable under either macro
       set, and a run counts only with a checker in each of the four banks.
     - ``make bench-schedule-check`` under both file lists, with its broken
       RTL failing under both
   * - 77
     - The random ``grid_tready`` share drew from the simulator's one random
       stream in a second process, so release 2.0's routed netlist got other
       stimulus than the RTL in three runs.
     - major
     - The share comes from a generator of the bench's own, and the netlist
       cycle check compares all 13 runs.
     - ``make cycles-check-netlist`` on the routed netlists of releases 2.0,
       3.0 and 4.0
   * - 78
     - ``doc/pins.rst`` was written from release 1.1's layout, differed from
       release 2.0's abstract in 378 of its 520 pins, and gave the Square
       section a grid span of 43.9 um against the abstract's 46.85 um.
     - minor
     - The table is written from run closure-833, and every committed pin
       table is held to its committed abstract, the split-bank abstract to
       release 2.0's table as well.
     - ``make pins-check`` and ``make pins-check-bad`` in CI
   * - 79
     - The square's pending row gave 3 edges and seven attempts, against the
       released layout's 1 edge after eight runs.
     - minor
     - The row states release 3.0's figure.
     - ``signoff/pending`` and the README
   * - 80
     - The halves were said to share only the address, the enables and a
       forwarding compare, but both take the lane outputs (94 nets), and the
       bank update unit has no forwarding compare.
     - minor
     - The lane outputs to all eight halves are a row of the crossing table.
     - the crossing table of the Split-bank derivative section
   * - 81
     - The derivative's placed netlist had no proof in CI, and a second
       synthesis and a third placement run one after another would push CI
       past its 20-minute aim.
     - minor
     - CI synthesizes both netlists side by side, places the three layouts
       side by side at a pinned thread count each, and proves the placed
       netlists of releases 2.0 and 4.0 against their RTL.
     - CI's log and the README
   * - 82
     - ``place_pin`` centres a pin on a grid point, which made the
       abstract's 69 nm pins on M6 and M7 70 nm long, so 157 pins differed
       from release 2.0's abstract by 1 nm.
     - minor
     - The flow writes each pin's rectangle from the abstract directly, and
       the floorplan check holds every signal pin to the abstract in
       database units.
     - ``make layout-check LAYOUT=egf_split`` and ``make
       layout-check-pins-bad``

Review of release 4.1
---------------------

The findings on release 4.0's layout that release 4.1 answers (its closure
record, its missed targets and how they were signed), and those that release
4.1's own runs raised, are listed below, each with the run or test that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 83
     - The drop as a veto: a layout that nearly met the cells and the power
       was set aside for a drop over release 2.0's at a few nodes, which a
       move at those nodes fixes.
     - major
     - Each routed candidate's drop is read with the nodes that set it, and
       those nodes are fixed where they stand (large clock buffers off the
       channels' one-sided row ends).
     - the drop table of the closure record (runs split41-4, split41-6,
       closure-split41)
   * - 84
     - One change a run: release 4.0's two nearest runs removed different
       causes (the update regions' reach, the SRAM clocks' write floor) and
       were never run together.
     - major
     - Every run carries every fix of the runs before it, and its row says
       what it adds.
     - the runs table of the closure record
   * - 85
     - Late SRAM clocks: banks 0 and 3 took most of release 4.0's 1,013
       hold buffers on SRAM inputs; bank 3's SRAMs trailed their writing
       registers, and a mean lead can hide a farthest register.
     - major
     - Chains of up to six stages from the trunk, their own floor for the
       chip enable, and bank 3's writing registers clocked through two
       ``BUFx2`` a leaf; the least lead is read for every SRAM.
     - ``make layout-sram-lead LAYOUT=egf_split`` on the release layout
       (36.1 ps or more), the hold buffers by what they drive (60 on SRAM
       inputs)
   * - 86
     - The placement reserve: the update regions kept the pairs' channels
       and the strip above them, the compensation chain placed 10 to 20 ps
       worse, and the repair after the tree rebuilt 5,808 cells.
     - major
     - The update regions hold the pairs alone.
     - every path group at placement beside releases 2.0 and 4.0, the
       repair's start (693 endpoints, -18.1 ns) and the cells added by kind
       in the closure record
   * - 87
     - The stack columns: beside the last column of supply stacks before the
       stream-out M6 kept 6 tracks of 8, and edges ended one over.
     - major
     - Two columns off each inner half beside the stream-out, and every other
       stack in the inner halves' lower 40 um; the global route ends one edge
       over elsewhere, which stays listed.
     - the specification's Release 4.1 plan (tracks against nets), the
       global route's count in the closure record, ``signoff/pending``
   * - 88
     - Misses signed off: release 4.0's three missed targets were rows that
       no check held, so ``--release`` passed with nothing open.
     - major
     - Goals in ``signoff/egf_split.toml`` for the logic power and the drop,
       and ``make own-checks LAYOUT=egf_split`` for the cells added, the cell
       area without the spares, the global route's overflow and the drop of
       each rail.
     - ``make own-targets-bad LAYOUT=egf_split`` (four bad inputs), the goals
       failing on release 4.0's layout
   * - 89
     - The ``VSS`` margin: release 4.0's ``VSS`` drop was 1.69% against
       1.71%, so a change of stacks or clock buffers can push it over.
     - minor
     - The drop of each rail is read on every routed candidate and held by
       the own check and a goal.
     - the drop table of the closure record; ``make own-checks
       LAYOUT=egf_split``
   * - 90
     - Release 4.0's record and pending row gave 7 edges over at global
       route, the M6 share of its 10 (1 on M2, 2 on M4).
     - minor
     - The record gives all 10, and the own check counts every edge of the
       route that detailed routing follows.
     - the closure record; ``make own-checks LAYOUT=egf_split``
   * - 91
     - Taking a stack's vias off left its pads on M5 to M8 floating, which
       kept M6's loss and stopped the final report's connectivity check
       (PSM-0069, run split41-2).
     - major
     - The cut takes the pads with the vias, and keeps the M8 straps and
       their vias.
     - the final report of every later run; sign-off's grid and routing
       checks
   * - 92
     - A global route that stores no markers writes the earlier route's
       markers into its congestion report (GRT-1279), and a route without
       overflow writes no report at all, so a count of the report's entries
       reads a clean route as over, or a missing report as clean.
     - major
     - The own check reads the router's own count after the last incremental
       route, takes the report only where the log says this route wrote it,
       and fails where the log ends before the next step.
     - ``scripts/layout_targets.py``; ``make own-targets-bad
       LAYOUT=egf_split``
   * - 93
     - The global route's hold repair put 1,561 hold buffers on ends of which
       3 missed the margin (run split41-2), padding for wires to come.
     - major
     - Repairs before routing mend only missing ends, with the platform's
       hold buffers; the ECO stage mends hold on the extracted wires.
     - the cells added by kind in the closure record; sign-off's hold
   * - 94
     - With the padding gone, sign-off read a scan input's hold at +4.3 ps
       (run split41-4), a port path lost setup to a hold buffer that the ECO
       added after its setup repair, a path from ``clk_cfg`` into ``clk``
       read +3.7 ps at FF, and a delayed writing register at the head of a
       scan chain stood 44 ps after the mean, over the port skew bound (run
       split41-7).
     - major
     - The scan paths keep the tree's padding and 12 ps at the ECO, the
       data inputs 15 ps there; the ECO's hold repair runs before its setup
       repair, and no scan chain starts at a register whose clock is
       delayed.
     - sign-off's hold and setup on the release layout
   * - 95
     - The congestion pictures of release 4.1 were made after its candidates
       were routed, not before detailed routing.
     - minor
     - Listed; every candidate was judged by its global route's count before
       its routing was read.
     - the closure record
   * - 96
     - With the inner banks turned toward the stream-out (run
       route-turned-banks), the update units of banks 1 and 2 shared the
       stream-out's channel and ``grid_tready`` into a skid gate read +9.5 ps
       at SS against +10.
     - major
     - Release 2.1 keeps release 2.0's orientations and placement; the
       channels' fit table is in the specification's Release 2.1 plan, and
       turned banks were tried again only at global route (run r21-13).
     - the channel fit table; the port group at placement, global route and
       routed in the closure record at 833 ps (+32.5 ps routed)
   * - 97
     - The turned banks' tree had 1,351 buffers against 1,063, which put the
       logic at 13.06 mW at 1.067 GHz against 13.0.
     - major
     - The tree stays release 2.0's (1,063 buffers); a candidate whose tree
       grew (runs r21-13 and r21-15) was not routed.
     - the clock buffers by kind and the logic power by unit at both
       grades; the power goals of both configurations
   * - 98
     - A global route that is clean only with a layer's reserve lowered
       hides the demand that made release 2.0's detailed routing need a
       tenth of M6.
     - major
     - The own layout check reads each layer's reserve from the router's log
       and fails unless it is release 2.0's over the whole core.
     - ``make own-targets`` and ``make own-targets-bad`` (M6 at 0, and a
       count of 172)
   * - 99
     - Release 4.1's congestion pictures were made after its candidates were
       routed, so no route was judged at global route from a picture.
     - minor
     - Each release 2.1 candidate that was routed had its picture at global
       route committed first (``44fc139`` and ``49cd5f5``).
     - the commits of the pictures before those of the routed runs' records
   * - 100
     - A flow setting shared with the square and the split-bank L could move
       their final DEFs and their sign-off.
     - major
     - Every new setting is off by default; with the flow of ``d508dd9`` both
       rebuilt to their final DEFs by sha256 (b524df06, 7dd60d6a).
     - the DEFs by sha256 before the flow commit and in ``make signoff``
   * - 101
     - Release 2.0's logic at 1.067 GHz is 0.07 mW inside 13.0 mW, so a larger
       tree or more hold buffers fail it unseen.
     - major
     - A goal of ``signoff/egf.toml``, which failed on run
       route-turned-banks's layout (13.062 mW).
     - sign-off's goals under both configurations
   * - 102
     - Release 4.1's hold margins were set from its own sign-off figures, so a
       margin carried over, or dropped, without its figure costs cells or
       misses +5 ps.
     - major
     - Release 2.1 keeps release 2.0's 5 ps everywhere, which gave +7.6 ps at
       sign-off on release 2.0 and gives +7.9 ps on release 2.1.
     - the hold buffers by kind in the closure record; sign-off's hold
   * - 103
     - A base whose lower band has no free M6 cannot take a metal-only change
       that crosses it, and a mapping trial alone stops before the route.
     - major
     - The free M6 tracks over the inner banks are read at global route, and
       a trial change (``eco/cross_band.eco``) is laid out on the routed base.
     - ``make layout-lower-band``; ``make eco-layout`` and ``make
       eco-net-changes ECO_CROSS=u_grid.u_bank2.u_ram`` (DRC report empty,
       a new M6 wire across bank 2 at y 10.3 to 14.0 um)
   * - 104
     - ``make layout-sram-lead`` reads the ECO stage's final database, so a
       candidate judged at global route would be given another layout's
       leads.
     - minor
     - Before routing the leads come from each candidate's tree log; the
       lead report is read on routed layouts only.
     - the SRAM leads in the closure record
   * - 105
     - A deeper tree moves the mean insertion against which the SoC balances
       its interface registers, and no check of the block fails.
     - major
     - ``make own-clock`` holds the mean insertion of both clocks at SS, TT
       and FF within 5 ps of release 2.0's.
     - ``make own-clock`` and ``make own-clock-bad``
   * - 106
     - Thinning the stacks over a bank to one pin in four put 12.3 mV on the
       bank's own supply node (run r21-11, 1.76%), over the cells' worst.
     - major
     - One pin in three over bank 2 (9.1 mV) and only the lower 40 um of
       bank 1; the drop goals and the own drop check hold every node.
     - sign-off's drop and the goals; ``make own-targets``
   * - 107
     - Stacks taken off after the grid steer global placement, which moved
       the placement and the tree (run r21-1).
     - minor
     - The stacks are taken off before global routing
       (``SRAM_STACK_BEFORE_ROUTE``), so release 2.0's placement and tree
       stay.
     - the placed DEF equal by sha256 to release 2.0's (e2c61ffe)
   * - 108
     - With the stacks thinned, the router took more of bank 2's own read
       data across the bank (172 nets against 91), and global routing still
       ends 2 edges over release 2.0's capacity.
     - major
     - Listed as missed in ``signoff/pending`` and the README, with the
       attempts in the closure record; the own checks fail on it.
     - ``make own-targets``

Review of the hand-off views
----------------------------

The delivered views of releases 2.1, 3.0 and 4.1 were timed in OpenSTA as an
SoC reads them, with the netlist, the parasitics and the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 109
     - The shift constraints held ``scan_en`` at its port, so OpenSTA passed
       no clock edge through a clock gate and timed 2,447 of the L's 9,944
       scan inputs for hold (2,452 and 2,453 of 9,948 on the square and the
       split-bank L).
     - major
     - The shift files hold the scan enable pin of each scan flop on the
       ``scan_en`` tree and leave the port and the clock gates free.
     - ``make views-check`` on each layout (run views-shift) and ``make
       views-check-bad``

Review of the merger's order of heads
-------------------------------------

Heads of different radars far apart in corrected time were worked through
the merger's release, drop and close rules.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 110
     - With radar 3's head 0x758aa935 us after the epoch end and radar 2's
       first head 0x4ddb34d1 us before it, the pairwise order of the heads
       had no winner, radar 2's head was never dropped, and the merger closed
       an empty epoch after each pass and released nothing.
     - serious
     - The merger's first stage compares every head with the release floor
       and takes a head before it first, the lowest radar's first, so every
       such head is dropped before the next release or close.
     - ``far`` (in ``make bench``, the cycle checks and the bench targets
       beside ``forward``), sign-off's equivalence with the synthesized RTL
       on each ECO'd layout
