Testbench of the release 1.2 base
=================================

The base of release 1.2 keeps the RTL of release 1.1, and its testbench gains
a close with every queue empty. In release 1.1 the wrong enable of the
merger's next ego set, loaded at each release instead of at the close, passed
every run, because no run committed an ego set that only a close without a
release after the commit would take. An empty first epoch is such a close:
nothing is released in it, so the next ego set of that wrong enable keeps the
value that it took while the reset held its gate open.

Cause and fix
-------------

The ``epochs`` run now ends with a ``clk`` reset and two epochs that close
with every queue empty. After the reset an ego set is committed, the block is
armed, and a second ego set is committed while the first epoch is still
empty. One weak beat of every radar just after the epoch end moves the
watermarks beyond it and queues nothing, so the epoch closes without a
detection and the second epoch must take the second set. Thirty detections
then fill the second epoch, and weak beats 60 us before its end release all of
them before a third set is committed. Weak beats after the end close it, and
the third epoch must take the third set. The new phase follows every earlier
phase of the run and draws from the same generator after them, so the earlier
passes are unchanged. The wrong enable is ``tests/patches/gate_merger_next_ego.patch``.

Before the new phase, the patched RTL passed all thirteen runs of
``make bench-gates`` against the case files of release 1.1. With the new
phase it fails ``epochs`` at both new closes:

.. code-block:: text

   ERROR at clk cycle 31788: pass 14 row 6 word 0: expected 0000000000000000000000000000010202020201000000000000000000000000, seen 0000000000000000000000000000000000000000000000000000000000000000
   ERROR at clk cycle 33076: pass 15 row 6 word 0: expected 0000000000000000000000000000010101010101000000000000000000000000, seen 0000000000000000000000000000000000000000000000000000000000000000

Expected grids of release 1.1
-----------------------------

``python3 tests/compare_cases.py rev:e52646d tests/cases`` compares every
pass of the case files of release 1.1 with the regenerated ones. Only
``epochs`` changed, and it gained three passes after its thirteen:

.. code-block:: text

   run            old passes  equal new passes
   backpressure            6      6          6
   columns                23     23         23
   epochs                 13     13         16
   forward                 1      1          1
   late                    5      5          5
   order                   2      2          2
   overlap                 2      2          2
   random_1                5      5          5
   regs                    3      3          3
   resets                 16     16         16
   tables                  6      6          6
   workload                4      4          4
   wrap                   10     10         10
   every pass of the old cases expects the same grids

The comparison was seen to fail on a copy of the new case files with one word
of the first ``epochs`` slot changed (``FAIL epochs: pass 0 expects other
grids``).

Results
-------

Run bench-base, at commit ``512cab0`` with four threads. The column of release
1.1's cases was run on commit ``d6735c5``, which has the RTL and cases of
release 1.1:

.. list-table::
   :header-rows: 1

   * - command
     - release 1.1 cases
     - with the new phase
   * - ``make bench``
     - 24 of 24 pass
     - 24 of 24 pass (12 s with the builds)
   * - ``make bench-lanes4``
     - not run again (26 of 26 in release 1.1)
     - 26 of 26 pass, lane use 1.000, latency 19 (22 s)
   * - ``make bench-gates``
     - only ``gate_merger_next_ego`` run, which passed all 13 runs
     - 15 of 15 caught, ``gate_merger_next_ego`` by ``epochs`` (400 s)
   * - sign-off ``design``, ``bench``
     - pass, 12 runs
     - pass, 12 runs, lane use 1, latency 17
   * - sign-off ``coverage``
     - lines 99.28%, branches 98.76%
     - lines 99.28%, branches 98.76%
   * - sign-off ``mutants``
     - 30 of 30, control 19 of 20
     - 30 of 30, control 19 of 20

The sign-off lines of ``signoff run signoff/egf.toml --only
design,bench,coverage,mutants --out build/so_function``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  mutants      2 of 2 items passed, 224 s
         note: survivor 109 (control): rtl/egf_clock_gate.sv:12: u_grid.g_update[0].u_update.g_one_pass_delta.u_delta_gate.force_open stuck at 0 in 'enable | force_open', in the logic of u_queues.g_queue[2].u_second_gate.gate_enable
   figures: bench_lane_cells_per_cycle=1 bench_release_latency_cycles=17

What is left
------------

Mutant 109 survives as before: the forced opening of the gate of radar 2's
second head entry stuck at 0. That entry has no reset and is read only after
the arrival that loads it, so no output shows the mutant (review finding 42),
and the design is not changed for it. Coverage, the mutants and the bench were
run on the RTL only; gate-level simulation of the base is part of its whole
sign-off. A ``COMMIT_EGO`` within a few cycles of a close is still not
exercised, since the Interface lets it apply to either epoch.
