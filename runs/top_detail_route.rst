Top detailed routing
====================

These runs route ``lds_top`` in detail through ``make final LEVEL=lds_top``,
from the global route of run record Top global routing ("Global route on
the tree with its nets named apart", d3117e1). The first try, on 360d15a's
global route, is written up in that record; it was stopped in its first
pass.

droute2: 12 threads on the renamed tree (d3117e1, started at f2c4a56)
----------------------------------------------------------------------

``make final LEVEL=lds_top THREADS=12`` began at the detailed route, with
the top's 136,988 filler cells placed ahead of it. Nothing else ran beside
it but one ``signoff run --only`` of the function checks at 3 cores. Pin
access and track assignment took about 9 minutes. The passes::

    [INFO DRT-0199]   Number of violations = 33675.
    [INFO DRT-0267] cpu time = 11:35:21, elapsed time = 01:02:53, memory = 17866.32 (MB), peak = 21461.80 (MB)
    [INFO DRT-0199]   Number of violations = 6729.
    [INFO DRT-0267] cpu time = 15:37:43, elapsed time = 01:25:43, memory = 19672.79 (MB), peak = 23695.48 (MB)

.. list-table:: Violations after the first and second pass
   :header-rows: 1

   * - Type
     - After pass 0
     - After pass 1
     - Where most lie after pass 1
   * - Short
     - 8,244
     - 2,773
     - M3 (2,554)
   * - eolKeepOut
     - 8,415
     - 1,685
     - M2 (1,119)
   * - Metal spacing
     - 7,048
     - 1,095
     - M3 (818)
   * - Recheck
     - 7,123
     - 492
     - M2 and M3
   * - End of line
     - 1,730
     - 374
     - M2 (223)
   * - Cut spacing
     - 1,115
     - 312
     - V4 (222)

The first pass took 63 minutes, against 30 for the partition's at 8
threads; the second took 86. The partition's first pass left 11,824 and
its second 2,282, the same ratio of about five.

Where the cells crowd
~~~~~~~~~~~~~~~~~~~~~

A count of standard cell area in 10 um bins on the global route's database
(a scratch script; fill, decap and taps left out) gives 21 bins over 80%
and 48 over 70%, of 458 that hold cells. All of the densest lie at the
die's two ends beside the middle of the spine: x 480 to 550 um, y 100 to
200 um at the east end (up to 95%, 605 cells in one bin) and x 0 to 70 um,
y 110 to 200 um at the west end (up to 82%). These are the port columns,
whose 21 um strips lie between the die edge and the outer partitions, and
the reorder buffers and retry storage in the spine's ends. The rest of the
spine holds cells at well under 60%. The layout picture of the global
route (runs/lds_top_grt.png) shows the same two dark areas. The global
placement's target density is 0.60; the clock tree's hold buffers and the
repairs after it are added there without a density target of their own.
The M2 and M3 shorts and end-of-line keep-outs that remain are the kind
that crowded cell rows give; their places were not read out of the router,
since this flow writes its marker file only at the end of the stage.

The same count on the placed database (3_place.odb, before the tree)
gives at most 64% in any bin, in the same places: the end bin at 95% after
global route held 294 cells at placement and 605 after it. A count by
instance name over both ends (x at least 480 um or under 70 um, y 100 to
210 um) on the global route's database finds 10,790 cells named ``hold``
(787 um2) and 4,726 named ``cts`` (345 um2) among 6,733 um2 of cells, so
the tree stage's hold repair, which puts buffers on scan hops between
clock leaves, is what fills the ends. Ordering the scan chains by clock
leaf after the tree, the open item that would remove most of those
buffers, would also thin the ends; it has not been tried.
