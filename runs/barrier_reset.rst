Barrier release at a core reset
===============================

Cause
-----

With S the edge at which the synchronised core reset asserts, a round
completed by an arrival taken at S+1 is counted at S+2 and loads
``far_bar_release`` at S+3. ``near_bar_release`` followed it one edge later,
but both registers were cleared by the top's reset, which acts from S+4.
The far unit therefore passed the barrier and the near unit never did
(Specification, Barrier: the slot releases both units so that they see the
release in the same cycle).

Fix (eef248a)
-------------

``near_bar_release`` has no reset of its own and follows
``far_bar_release``, which the reset clears. A release that reaches the far
register reaches the near one a cycle later, and an arrival taken at S+2 or
S+3 releases neither. No other top output is loaded from another register
across the reset sequence: the readies of both units load from one enable at
one edge, each unit's responses and ready are its own, and the BIST outputs
are set in one block.

Run
---

The ``core_reset`` run now completes rounds of the near unit, the far unit
and both at every edge from S-3 to S+4 (24 cases, ``rst_n`` low for 20
cycles), and the bench compares ``near_bar_release`` with
``far_bar_release`` of the cycle before in every cycle, reset included.
``make barrier-reset-bad`` runs it on the barrier from before the fix
(``tests/cases/barrier_release_reset.sv``)::

    window 3023: near arrival at slot 4, edge S+1 of a core reset
    ERROR window 3036: release seen by the near unit 0000 and by the far unit 0010 differ
    ERROR window 3043: near arrival at edge S+1 of a core reset: 0 near and 1 far releases of slot 4

and ``scripts/bench_run.sh --out build/bench_barrier/rtl +test=core_reset``
on eef248a::

    window 3023: near arrival at slot 4, edge S+1 of a core reset
    window 3043: arrival at edge S+1 released both units
    BENCH PASS

.. list-table:: Releases of a round completed at S+1
   :header-rows: 1

   * - Arrivals
     - Before (near, far)
     - After (near, far)
   * - Near unit
     - 0, 1
     - 1, 1
   * - Far unit
     - 0, 1
     - 1, 1
   * - Both units
     - 0, 1
     - 1, 1

Every other edge gave both releases (S-3 to S) or neither (S+2 to S+4)
before and after. ``make bench-lds_top`` passed 16 of 16 runs, and
``make four-state`` passed with ``near_bar_release`` known from 53 ns,
during the reset. The bench accepts a release of both units or of neither
for S+1, so it would also pass a design that released neither there.
