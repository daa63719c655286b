Partition detailed routing
==========================

These runs route ``lds_partition`` in detail through ``make route``, from
the global route of the clock tree that run cts3 describes in the record
"Partition clock tree and global route". Each ran with 8 threads beside
other jobs on the 15 cores.

droute3: three passes at a placement density of 0.62
-----------------------------------------------------

The router's first pass ended at 15,111 violations in 33 minutes, as in
droute2. The next two passes took 39 and 34 minutes and left almost as
many::

    [INFO DRT-0199]   Number of violations = 15111.
    [INFO DRT-0199]   Number of violations = 3851.
    [INFO DRT-0199]   Number of violations = 3741.

.. list-table:: Violations after the third pass
   :header-rows: 1

   * - Type
     - M1
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - V5
     - M6
   * - Cut spacing
     - 0
     - 0
     - 0
     - 0
     - 136
     - 0
     - 74
     - 0
     - 10
     - 0
   * - End of line
     - 0
     - 161
     - 0
     - 105
     - 0
     - 79
     - 0
     - 15
     - 0
     - 2
   * - Metal spacing
     - 80
     - 91
     - 0
     - 485
     - 0
     - 70
     - 0
     - 13
     - 0
     - 2
   * - Short
     - 0
     - 224
     - 11
     - 194
     - 1
     - 130
     - 4
     - 32
     - 1
     - 4
   * - End-of-line keep-out
     - 0
     - 828
     - 0
     - 336
     - 0
     - 444
     - 0
     - 96
     - 0
     - 12

A pass that removes under 3% of the violations will not converge in the
router's 64 passes at half an hour each, so the run was stopped in its
fourth pass.

Diagnosis. Global routing saw no overflow and at most 39.4% use on M3, so
the layers have room on average. The placement picture of run P6 shows where
they may not: at a target density of 0.62 the global placer packed the cells
into one block below the SRAMs and left strips along the east and west edges
and the channels between the SRAMs nearly empty. The partition's start
utilization is 46%, so the block is about a third denser than the area
needs. The markers' places were not read, because this run wrote its marker
file only every fifth pass, so the link between the block and the markers is
inferred from their kinds (end-of-line, spacing and shorts on M2 to M4), not
measured. The SRAMs' M4 pins, at a 0.528 um pitch, were checked and are not
crowded.

Fix. The partition places at a density of 0.50, which spreads the cells over
nearly all of the free area, and detailed routing stops after 12 passes, so
that a run that does not converge still reaches the ECO and final stages
with its violations reported.

droute4: at a placement density of 0.50
---------------------------------------

The partition was placed again at 0.50 (placed func WNS -4.5 ps, TNS -16.6
ps, hold +18.5 ps, 35,770 cells), built its tree (setup -3.1 ps at SS, hold
+14.4 ps at SS and +7.5 ps at FF) and routed globally with no overflow and
at most 42.5% use on M3 (setup -3.0 ps, hold +9.1 ps at FF, 39,146 cells).
The layout picture shows the cells spread over the whole width below the
SRAMs. Detailed routing with 8 threads::

    [INFO DRT-0199]   Number of violations = 11824.
    [INFO DRT-0199]   Number of violations = 2282.

The first two passes took 22 and 29 minutes and left 40% fewer violations
than droute3's. The third pass stood at 2,042 at 80% of the die and ended
at 2,020, and then the router converged::

    [INFO DRT-0199]   Number of violations = 2020.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Eight passes took 98 minutes (5,853 s for the stage) at 8 threads beside
other jobs, with 286,779 um of wire.

The marker file of the second pass (2,282 markers) shows where they lie.
Counted in 12.5 um squares, rows from the north edge down:

.. code-block:: text

       0    0    0    0    0    0    0    0    0    0
       0    0    0    0    0    4    4    0    3    3
       0    0    7   14    0    0    4    0    0    0
       3    2    7   23    5    6    8    7    1    0
      18   14   28   25   10   13   13   11   19    9
       6   25    9   29   37   18   30   17    8    0
       1    9  102   39   72   40   30   15    9    0
       5    9   29    6   39   31   88  172   18    0
       1  117   76   30    9   24   56  170    7    0
       1  112   95  104   23   45  155   76   20    7

Four fifths of them lie in the southern 50 um, between the 1,406 pins on the
south edge (703 on M3 and 703 on M5) and the 1,923 registers on port paths,
and 501 involve a supply net. The SRAM row and the channels between the
SRAMs are nearly clean. So the crowding is at the pin edge, where the
partition's whole port count enters 125 um of edge, and the global router's
uniform adjustment of 0.25 does not see it. It costs the first three passes
most of the stage's time. Not yet tried, to shorten them: a higher
adjustment on M2 to M4 over the southern band alone, routability-driven
global placement, padding on the port registers, and pins on a second
edge or more layers.

final and sign-off
------------------

The ECO's repair (setup -19.3 ps at SS, hold +6.1 ps at FF before it)
touched 926 nets. Their incremental global route stopped on congestion
(``GRT-0116``), and with congestion allowed their detailed route had 1,037
violations 30% into its first pass, so it was stopped and the partition's
ECO file makes no change in this pass. The final stage wrote the database,
DEF, netlist, SPEF and merged GDS at a9cd85f. ``signoff run
signoff/lds_partition.toml -j 11`` on them (ff75fa5, 24 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  macros       7 of 7 items passed, 68 s
    PASS  structure    6 of 6 items passed, 78 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 221 s
    PASS  electrical   19 of 19 items passed, 224 s
    FAIL  slack        49 of 51 items passed, 230 s
            fail setup/func/SS: -0.019329 ns (at least 0), g_bank[2].u_bank.reserved_far_reg/QN to bank_atomic_operand[11]_reg/D; 22 of 6321 endpoints miss, by 0.1223 ns in all
            fail setup/bist/SS: -0.019329 ns (at least 0), g_bank[2].u_bank.reserved_far_reg/QN to bank_atomic_operand[11]_reg/D; 22 of 6321 endpoints miss, by 0.1223 ns in all
    PASS  corners      14 of 14 items passed, 231 s
    PASS  crossings    4 of 4 items passed, 306 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  bench        15 of 15 items passed, 671 s
    PASS  routing      6 of 6 items passed, 811 s
    PASS  coverage     3 of 3 items passed, 932 s
    PASS  gatesim      24 of 24 items passed, 1131 s
    PASS  rtl          6 of 6 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 1174 s
    PASS  power        3 of 3 items passed, 1195 s
    PASS  ir           2 of 2 items passed, 1295 s
    PASS  mutants      2 of 2 items passed, 1300 s
    PASS  exceptions   3 of 3 items passed, 1426 s
    PASS  clocks       15 of 15 items passed, 1426 s
    PASS  constrained  26 of 26 items passed, 1426 s
    PASS  sdc          29 of 29 items passed, 1431 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lds_partition (not signed off): 26 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The two misses stand in ``signoff/pending``. The record check fails because
``runs/signoff.csv`` has no row yet.
