Testbench of the radar enable
=============================

Release 1.2 adds ``RADAR_ENABLE`` (0x03C) as an ECO, so the base's model,
case generator and testbench stay as they are and the ECO's versions are
patches in ``eco/``, applied with ``patch -p1 --fuzz=0`` to a copy of the
project beside the RTL patch. The cases of the copy are generated there by
``python3 tests/gen_cases.py``.

The runs below were made on the first RTL patch, in which the disabled radar's
timed-out term fed the timed-out register itself. The RTL patch of the release
keeps that term in a register of its own (see the ECO's run record); the same
bench, coverage and mutant checks and the gate-level runs passed on it in the
whole sign-off of run radar-enable (lines 99.29%, branches 98.78%, mutants
30 of 30 and 19 of 20), and at four lanes in ``make ci``.

.. list-table::
   :header-rows: 1

   * - patch
     - what it changes
   * - ``eco/model.patch``
     - ``RADAR_ENABLE`` read-write with reset 0xF; a beat of a disabled radar
       restarts its timeout counter and is dropped before the watermark, the
       ``SNR_MIN`` compare and every counter; a disabled radar is timed out
       exactly when its queue is empty, in the release and close rules, the
       watermark clear and ``STATUS`` bit 6; its counter never times out; a
       bit set again restarts the counter
   * - ``eco/cases.patch``
     - the new phases at the end of ``regs``, ``late``, ``order``, ``tables``
       and ``resets``; alternatives for a write whose order against beats is
       free; the testbench description of the phases
   * - ``eco/tb.patch``
     - ``readany`` (a read that may return any listed value), ``writedet``
       (a beat queued some ``clk`` cycles after a write presents its
       address), and the case folder as the define ``CASE_DIR``, by default
       ``tests/cases``, so that a bench run from the project's root can read
       the copy's cases

Where a write of ``RADAR_ENABLE`` and a beat of the same radar meet within the
few cycles that the Interface leaves open, the generator makes one model for
each order and the bench accepts the pass and counters of any of them. It
still requires in every order what the rules fix, which for the beat inside
ingress is that the beat is never dropped as late or old. Elsewhere every
beat of a radar is kept at least 20 cycles from the write that changes it.

Expected grids of the base
--------------------------

Every phase is added after the phases of its run, so the patched cases keep
every pass of the base's cases (``python3 tests/compare_cases.py tests/cases
build/eco_final/src/tests/cases``):

.. code-block:: text

   run            old passes  equal new passes
   late                    5      5          6
   order                   2      2          3
   resets                 16     16         48
   tables                  6      6         10
   (the other nine runs unchanged)
   every pass of the old cases expects the same grids

The ``regs`` run keeps its three passes, with the ``SLVERR`` case of 0x03C
taken out and the register's own checks added.

Results
-------

Run bench-eco, on the commit that adds this record's patches, with the RTL
patch of the ECO as committed on main, four threads:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make bench`` in the copy
     - 24 of 24 runs pass, Verilator and the four-state simulator (23 s with
       the builds); lane use 1.000, latency 17
   * - ``make bench-lanes4`` in the copy
     - 26 of 26 pass; lane use 1.000, latency 19
   * - sign-off ``design``, ``bench``
     - pass, 12 runs in 22 s
   * - sign-off ``coverage``
     - lines 99.29% (978 of 985), branches 98.77% (401 of 406)
   * - sign-off ``mutants``, default draw
     - 30 of 30, control 19 of 20; survivor 109 as in the base
   * - sign-off ``mutants``, ``--seed 2``
     - pass, 27 of 30 and 18 of 20 (the base with this draw: 26 of 30 and
       18 of 20)
   * - sign-off ``mutants``, ``--seed 3``
     - pass, 28 of 30 and 19 of 20 (the base: the same)

The default draw holds no mutant of the new logic. The two other draws hold
four, all caught: the discard term's ``slot_count != 2'd0`` inverted and
stuck at 1 (``order``), ``~radar_on[r]`` stuck at 1 in the timeout restart
(``wrap``), and ``slot_count != 2'd0`` inverted in the pass term
(``overlap``). The longest runs in Verilator are ``late`` (1.4 s) and ``regs``
(0.9 s).

Wrong variants of the RTL
-------------------------

Ten wrong variants of the patched RTL, each made in a scratch copy and not
kept, were run through every run and ``forward``:

.. list-table::
   :header-rows: 1

   * - variant
     - runs that fail
   * - a disabled radar timed out at once, whatever its queue
     - ``resets`` (``DROPS[1]`` reads 0x00010000: the beat inside ingress
       dropped as late, at ``writedet`` distances 0, 1 and 2)
   * - a disabled radar timed out with its queue empty but for the entries
       inside ingress
     - ``resets``, as above
   * - a disabled beat leaves only with room in its queue
     - ``order`` (the beat waiting at the head is never dropped)
   * - a disabled beat counted in the queue occupancy
     - ``late``, ``order``, ``resets``, ``tables``
   * - a disabled radar never timed out
     - ``late``, ``order``, ``resets``, ``tables``
   * - the timeout counter not held while disabled
     - ``late`` (radar 3 enabled after more than ``TIMEOUT`` releases at once)
   * - the enable ignored
     - ``late``, ``order``, ``resets``, ``tables``
   * - only bit 0 of the write kept
     - ``late``, ``order``, ``regs``, ``resets``, ``tables``
   * - reset value 0
     - all
   * - the ``clk`` side copy held while disarmed
     - none; no beat is taken while disarmed, so the ports cannot show it

The timeout variant passed until the ``late`` phase had radar 3 stay silent
for longer than ``TIMEOUT`` while disabled: its dropped beats had restarted
its counter. The ingress variants passed while every beat came before the
write (distances 0 to 16 cycles in ``resets``), because the beat had reached
its queue head before the disable arrived. The ``writedet`` trials, with the
beat queued 0 to 24 cycles after the write's address, reach the hazard at 0 to
2 cycles on this RTL.

What is left
------------

- Gate-level simulation of the patched bench was not run; it belongs to the
  ECO's whole sign-off.
- The bench does not see which order a racing beat took, so a distance that
  reaches ingress on another implementation is not known in advance; the
  sweep covers 0 to 24 cycles.
- The ECO's sign-off configuration reads ``build/eco/src/design.json``, whose
  paths are relative to the project's root. Its bench needs the copy's RTL
  and testbench in its file list and ``CASE_DIR`` set to the copy's case
  folder, the copy needs ``doc/`` (design's files check failed without it),
  and make must run the generator in the copy. This run used the copy's own
  root instead.
- The review draws ``--seed 2`` and ``--seed 3`` leave survivors in units
  that the ECO does not change, which the base has as well: the row
  scheduler's idle and reset terms, the stream-out index reset, a sine step
  register, a grid offset compare, a queue head select, the silence counter's
  saturation, and the grid's epoch start. They have no better test yet.
