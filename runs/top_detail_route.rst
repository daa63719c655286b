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
    [INFO DRT-0199]   Number of violations = 6212.
    [INFO DRT-0267] cpu time = 10:30:33, elapsed time = 01:02:01, memory = 19018.47 (MB), peak = 23695.48 (MB)
    [INFO DRT-0199]   Number of violations = 607.
    [INFO DRT-0267] cpu time = 07:48:11, elapsed time = 00:46:59, memory = 18829.48 (MB), peak = 23695.48 (MB)

After the fourth pass (pass 3) the 607 violations lie mostly on M3:
245 shorts and 178 metal spacing markers, then 54 end-of-line keep-outs
on M2.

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
threads; the second took 86, the third 62 and the fourth 47, so the first
four passes took 4 hours 19 minutes. The partition's passes left 11,824,
2,282, 2,020 and 62; the top's follow the same course, with a third pass
that gains little and a fourth that clears nine tenths.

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

State at the stop
~~~~~~~~~~~~~~~~~

The route was in its fifth pass when the working session ended (``Completing
80% with 260 violations``, 19 minutes into the pass), and every
run ends with it, so no routed database of the top was written. What the
record leaves for the next run:

- Starting the route as the first run of a session leaves it the time it
  needs; at this pace the passes up to a few hundred violations take more
  than four hours at 12 threads.
- Thinning the ends is the change that the figures above point to: order
  the scan chains by clock leaf after the tree, so that fewer scan hops
  need hold buffers, or hold the ends' density down where the tree stage
  puts its buffers. Either has to be judged at the tree and global route
  before a detailed route is started.
