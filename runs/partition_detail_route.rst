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
