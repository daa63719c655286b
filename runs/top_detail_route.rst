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


droute3: 14 threads from the same global route (started at e3c55bc)
--------------------------------------------------------------------

``make final LEVEL=lds_top THREADS=14`` began again at the detailed route
from d3117e1's global route, first thing in a working session, with only
scratch scripts at one thread beside it. The router gave the same counts
as droute2 pass for pass, faster at 14 threads, until the ninth pass::

    [INFO DRT-0199]   Number of violations = 33675.
    [INFO DRT-0267] cpu time = 09:58:01, elapsed time = 00:47:07, memory = 18207.50 (MB), peak = 21704.26 (MB)
    [INFO DRT-0199]   Number of violations = 6729.
    [INFO DRT-0267] cpu time = 13:22:55, elapsed time = 01:04:14, memory = 20174.81 (MB), peak = 24353.65 (MB)
    [INFO DRT-0199]   Number of violations = 6212.
    [INFO DRT-0267] cpu time = 09:31:29, elapsed time = 00:47:19, memory = 19664.43 (MB), peak = 24353.65 (MB)
    [INFO DRT-0199]   Number of violations = 607.
    [INFO DRT-0267] cpu time = 05:52:40, elapsed time = 00:29:54, memory = 19234.73 (MB), peak = 24353.65 (MB)
    [INFO DRT-0199]   Number of violations = 148.
    [INFO DRT-0267] cpu time = 02:58:19, elapsed time = 00:18:42, memory = 19234.73 (MB), peak = 24353.65 (MB)
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0267] cpu time = 00:54:18, elapsed time = 00:09:56, memory = 19171.29 (MB), peak = 24353.65 (MB)
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0267] cpu time = 00:20:41, elapsed time = 00:06:00, memory = 19043.14 (MB), peak = 30164.95 (MB)
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0267] cpu time = 00:17:54, elapsed time = 00:04:18, memory = 19043.14 (MB), peak = 30207.32 (MB)
        Completing 30% with 60 violations.
        elapsed time = 00:10:03, memory = 33681.91 (MB).
    /bin/bash: line 1: 24491 Killed ... openroad -no_init -no_splash -threads 14 -exit flow/lib/detail_route.tcl

and the kernel's log::

    Out of memory: Killed process 24491 (openroad.bin) total-vm:50121000kB, anon-rss:48980784kB

Pin access took 5 minutes and the eight passes 3 hours 47 minutes. In its
ninth pass the router grew from 19 GB to 49 GB in 13 minutes on a machine
of 47 GB, and was killed before it wrote a database. The seventh and
eighth passes had both left 60 violations, so the ninth would not have
been likely to clear them either. The stage now stops after eight passes
(``flow/lib/detail_route.tcl``); the partition routes clean in eight.

What the 60 are
~~~~~~~~~~~~~~~

The marker file of the eighth pass (``5_2_route_drc.rpt-7.rpt``) holds 33
markers on M3 (20 metal spacing, 13 shorts), 12 on M5 and M6, 11 on M7 and
4 end-of-line markers on M5. Two causes, read from the markers and from
the grid's shapes on the global route's database (a scratch script):

- All 33 M3 markers pair a signal net with VSS or VDD, 30 of them in the
  two crowded ends (x under 75 um or over 465 um). At each of them the grid has
  a via stack (VIA23, VIA34, VIA45 to M5 and M6 pads) from a row's M2 rail
  up to an M7 strap, which the top's grid puts at every strap crossing, one
  every 5.4 um along every row. Where the cells stand at 80 to 95% of a
  bin, the router finds no M3 track round those stacks.
- The 27 markers on M5, M6 and M7 lie at the north and south edges of
  u_partition_5 and u_partition_6 (y 131.49 to 131.56 um and 6.07 to 6.18
  um), on six nets, 24 of them on four (net20934, net18609, net20866,
  net5564): the net climbs to M7 beside the partition's M6 pins at the
  very end of an M7 VDD strap that stops at the partition's edge (on the
  global route's database, 168.128 to 168.672 um wide from y 131.562 um
  north), and shorts with it.

Neither kind is one that more passes clear. The first is the density of
the ends again, now against the grid's via stacks; the second needs the
M7 straps to end clear of the partitions' pin edges, or those nets to be
kept off M7 there. Neither has been tried.

First pass on the scan-reorder branch's global route (95673fe)
---------------------------------------------------------------

To learn whether thinning the ends speeds the route, ``make route
LEVEL=lds_top THREADS=14`` ran on the branch scan-reorder's global route
(run record Top clock tree, "Scan chains ordered by clock leaf"), right
after droute3 was killed, alone on the machine, and was stopped 6 minutes
into its second pass for the end of the working session::

    [INFO DRT-0267] cpu time = 00:36:43, elapsed time = 00:02:47, memory = 1348.65 (MB), peak = 1450.69 (MB)
    [INFO DRT-0199]   Number of violations = 33737.
    [INFO DRT-0267] cpu time = 09:46:57, elapsed time = 00:45:33, memory = 18230.92 (MB), peak = 22041.21 (MB)
        Completing 10% with 30711 violations.
        elapsed time = 00:05:44, memory = 21809.63 (MB).

.. list-table:: The first pass at 14 threads on the two global routes
   :header-rows: 1

   * - Global route
     - Pin access
     - First pass
     - Violations after it
     - Second pass at 10%
   * - d3117e1 (droute3)
     - 5 min 4 s
     - 47 min 7 s
     - 33,675
     - 7 min 19 s
   * - scan-reorder, 95673fe
     - 2 min 47 s
     - 45 min 33 s
     - 33,737
     - 5 min 44 s

The first pass's progress lines match within a minute at every tenth
(90% at 38 min 2 s against 38 min 28 s, with the same slow tenth from 70
to 80%). With a fifth fewer cells, under half the hold buffers and one bin
over 80% instead of 15, the first pass is no faster and leaves as many
violations. Pin access halves and the second pass starts faster, but the
hold buffers in the ends are not what makes the first pass slow. What is
has not been found: the router's progress lines give fractions of its
work, not places, and this flow writes no marker file for the first pass.

The grid's via stacks on the lower layers
-----------------------------------------

The 33 M3 markers of droute3 all sit on a via stack of the top's grid,
read from the global route's database by a scratch script that lists the
supply shapes within 0.3 um of each marker::

    m00 M3 VSS via VIA23_1_2_80_340   73.716 171.976 74.084 172.004 STRIPE
    m00 M3 VSS via VIA34_1_2_80_340   73.710 171.973 74.090 172.007 STRIPE
    m00 M3 VSS via VIA45_1_2_80_340   73.707 171.967 74.093 172.013 STRIPE
    m00 M3 VSS rect M5                73.718 171.963 74.082 172.017 DRCFILL
    m00 M3 VSS via via5_6_24_32_1_1_340_80 73.877 171.963 73.923 172.017 STRIPE
    m00 M3 VSS via via6_7_544_54_1_2_340_80 73.628 171.963 74.172 172.017 STRIPE

The grid joins every row's M2 rail to each M7 strap of its supply with a
stack of two cuts a level, 0.34 um apart (``add_pdn_connect -layers {M2
M7} -cut_pitch {0.34 0.08}``). Its pads on M3 are 0.37 um wide across
the vertical M3 tracks, so each stack closes about ten of them, on every
rail of the supply, all the way along the strap. On M5 the pads close as
many.

A probe at one thread on the clock tree's database (4_cts.odb of
d3117e1) ran the global router once without congestion passes, first on
the grid as built, then on the same grid rebuilt with one cut a level
(``-max_columns 1`` on that connect, the rest of the grid unchanged):

.. list-table:: Global router's resources and overflow after its first route
   :header-rows: 1

   * - Layer
     - Resources, two cuts
     - Resources, one cut
     - Overflow, two cuts
     - Overflow, one cut
   * - M3
     - 2,190,281
     - 2,450,823 (+11.9%)
     - 1,325
     - 338
   * - M5
     - 1,632,701
     - 1,820,388 (+11.5%)
     - 1,280
     - 859
   * - M6
     - 1,817,393
     - 1,826,515
     - 79,378
     - 78,383

M2, M4 and M7 keep their resources. The stacks take a ninth of M3 and M5
over the whole die, and M3 is the layer that holds most of the
violations after every pass (droute2's table). The grid with one cut a
level has not been built through the flow, routed, or judged for IR
drop; it changes the floorplan stage, so the top reruns from there.

droute4: the eight-pass bound gave nine passes (started at 7ed9232)
-------------------------------------------------------------------

``make final LEVEL=lds_top THREADS=14`` began again at the detailed route
from d3117e1's global route, with ``-droute_end_iter 8``. The counts
matched droute3 pass for pass (33,675 after the first, 6,729, 6,212, then
60 after the seventh and eighth), but the passes ran slower, 56 min 40 s
and 75 min 12 s for the first two against 47 and 64, because scratch
probes and the bench's mutant runs shared the cores for the first hour.
From then on the router was held to 14 cores and the other jobs to the
fifteenth. The router then started a ninth pass::

    [INFO DRT-0195] Start 8th stubborn tiles iteration.
        Completing 30% with 60 violations.
        elapsed time = 00:12:33, memory = 33689.83 (MB).

and the kernel killed it again (``Out of memory: Killed process 9177
(openroad.bin) ... anon-rss:36744192kB``), before it wrote a database.
A scratch probe of the ECO's route on the partition held 12 GB beside
it at that moment, so the router died at 37 GB, not 49.

Diagnosis. The router numbers its passes from zero and runs the pass
that ``-droute_end_iter`` names, so 8 gives nine passes. The stage and
the ECO's route now pass 7, which ends after the eighth. The top still
has no routed database. The ECO changes of 3edf97f (grid stacks under
the M3 markers and closed M7 columns at the strap ends) have not run.

droute5: one cut a level in the grid's stacks (7a07551)
-------------------------------------------------------

``make final LEVEL=lds_top THREADS=14`` from an empty build folder on the
grid whose rail-to-M7 stacks have one cut a level (run record Top global
routing, "Global route with one cut a level in the grid's stacks"), alone
on the machine but for a one-thread flat IR run on the fifteenth core.
The router's own lines::

    [INFO DRT-0267] cpu time = 00:25:50, elapsed time = 00:01:55, ...   (pin access)
    [INFO DRT-0199]   Number of violations = 38590.
    [INFO DRT-0267] cpu time = 03:44:17, elapsed time = 00:17:51, memory = 18755.10 (MB), peak = 21946.43 (MB)
    [INFO DRT-0199]   Number of violations = 8508.
    [INFO DRT-0267] cpu time = 05:08:50, elapsed time = 00:24:56, ...
    [INFO DRT-0199]   Number of violations = 5079.
    [INFO DRT-0199]   Number of violations = 326.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0267] cpu time = 15:44:20, elapsed time = 01:25:02, memory = 17983.94 (MB), peak = 33226.01 (MB)

.. list-table:: Detailed route at 14 threads, two cuts a level (droute3, d3117e1) and one (droute5, 7a07551)
   :header-rows: 1

   * - Pass
     - Violations, two cuts
     - Minutes, two cuts
     - Violations, one cut
     - Minutes, one cut
   * - pin access
     -
     - 5.1
     -
     - 1.9
   * - 1
     - 33,675
     - 47
     - 38,590
     - 17.9
   * - 2
     - 6,729
     - 64
     - 8,508
     - 24.9
   * - 3
     - 6,212
     - 47
     - 5,079
     - 19.1
   * - 4
     - 607
     - 30
     - 326
     - 13.0
   * - 5
     - 148
     - 19
     - 48
     - 4.3
   * - 6 to 8
     - 87, 60, 60
     - 20
     - 34, 31, 31
     - 5.8
   * - in all
     -
     - 227
     -
     - 85

The route takes 85 minutes instead of 3 hours 47, and ends with 31
markers instead of 60. The eighth pass ended the stage as intended
(``-droute_end_iter 7``); the router's peak was 33.2 GB, in its sixth pass.

What the 31 are (the marker file of the eighth pass): none is on M3.
22 lie at the north and south pin edges of u_partition_4, 5 and 6 (y 6.13
to 6.21 and 131.49 to 131.69 um), on five nets (net18609, net18606,
net20837, net5565, net16297): metal spacing and end-of-line markers on M5
and M6 where the net leaves the partition's pin, and shorts on M7 with a
VDD strap that ends at the partition's edge, as in droute3. One more M7
marker pairs ``_00465_`` with VDD at x 22.3 um, y 131.56 um. Four lie on M6
at the east edge of u_partition_7 (x 537.7 to 537.8 um), between the nets
``_16002_`` and ``_00671_`` and the partition's obstruction. Two pair a
clock net with a supply in the east end (M6 at x 495.1 um with VSS, M4 at
x 497.8 um with VDD). The ECO stage takes the grid's stacks out under the
two supply markers on M4 and M6, closes the M7 columns over the
partitions where a marked strap ends at a partition's edge, and routes
the marked nets again.

ECO on the routed top
---------------------

First try: the full repair (7a07551). The ECO stage read the route's
extraction at setup -63.0 ps at SS (TNS -361.1 ps) and hold -8.0 ps at FF,
then::

    [INFO RSZ-0038] Inserted 9 buffers in 11 nets.                        (repair_design)
        final | ... |    0.137 | ... | u_partition_3/offer_addr[103]       (setup repair)
    [INFO RSZ-0032] Inserted 720 hold buffers.
    max displacement           45.3 u
    ECO: grid via stacks taken out under 2 markers
    ECO: 6 strap columns over hardened blocks closed to signals on M7
    ECO: 12 nets named by the detailed route's markers, 10 of them signal nets still in the database
    ECO: 5134 nets to route again
    [INFO DRT-0199]   Number of violations = 7150.
    [INFO DRT-0199]   Number of violations = 1534.
    Metal Spacing      457    761      0      5      0      4 ...   (M1, M2, V2, M3, V3, M4)
    [ERROR DRT-1231] Pin u_far_port.u_reorder_buffer.entry_data\[316\]_reg/SI does not have access point
    ECO: DRT-1231 on attempt 1, 1 more nets to route again
    [INFO DRT-0199]   Number of violations = 8674.

The router stopped 4 minutes into its third pass on a scan pin of a
reorder buffer register at (547.2, 193.6) um in the east end, far from
the two stacks that the stage took out (x 495 and 498 um). The stage's
retry took the wires off that pin's net and routed again from the start;
its first pass ended with 8,674 markers, more than the first try's, and
the retry cannot give a pin an access point that it lacked, so the run
was stopped there, 58 minutes into the stage. The partition met a route
that did not converge after the same repairs on its routed database (run
record Partition ECO).

Second try: swaps only (c219155). The top's ECO file takes the
partition's rounds of swaps to SLVT flavours of the same footprint on the
setup paths at SS, which keep every wire, so that only the nets of the
route's last markers are routed again::

    ECO round 1: worst setup slack at SS -63.0 ps, 75 paths under 5.0 ps, 179 cells to swap
    ECO round 2: worst setup slack at SS -3.0 ps, 2 paths under 5.0 ps, 0 cells to swap
    ECO: 179 cells swapped to SLVT; setup at SS -3.0 ps, hold at FF -8.0 ps
    ECO: 10 nets to route again
    total displacement          0.0 u
    [INFO DPL-0001] Placed 137208 filler instances.
    [INFO DRT-0199]   Number of violations = 2100.
    [INFO DRT-0199]   Number of violations = 1310.
    Metal Spacing      456    757      1      2      0      8      0     23   (M1, M2, M3, M5, V5, M6, V6, M7)
    [ERROR DRT-1231] Pin u_far_port.u_reorder_buffer.entry_data\[316\]_reg/SI does not have access point
    ECO: DRT-1231 on attempt 1, 1 more nets to route again

With no cell moved and the route stage's 137,208 fillers, the route of 10
nets still found 456 M1 and 757 M2 spacing markers, nearly the first
try's 457 and 761, which its second pass did not change, and stopped in
its third pass on the same scan pin. So neither comes from the hold
buffers or from legalization; a second detailed route over the routed
top meets them, while the route stage ended with none on M1 or M2. Their
cause has not been found; the M6 and M7 markers of the first pass (about
800) came from the closed M7 columns over wires that the route stage had
put there. The run was stopped 55 minutes into the stage.

Third try: swaps, no route. The top's ECO file sets
``eco_route_markers 0``, so the stage keeps the detailed route's 31
markers and routes nothing; the swaps keep every wire. The markers stay
open for sign-off's layout checks.

Detailed route with the M7 straps over the partitions (droute6)
---------------------------------------------------------------

``make final LEVEL=lds_top THREADS=10`` from the global route of 3d901d5
(run record Top global routing, "Global route on the partition views with
slew limits and derated checks"), beside other runs whose priority was
lowered. The markers of droute5 were read first: 27 of its 31 were M7 signal
wires ending on the end of an M7 VDD or VSS strap at a partition's north or
south edge (``net18609`` on M7 from y 6.138 to 131.562 um, between the
core strap's two ends at x 238.33 um). The core's straps stopped at each
partition, whose own straps stood in other columns, and the router took
the free column over the partition up to the strap ends. The top's grid
now runs the core's M7 straps on over the partitions and joins them to the
partitions' M6 pin straps with V6 arrays (b677d24). A trial grid on the
floorplan put 368 V6 vias a rail into u_partition_5, as many as before.

Its own lines::

    [INFO DRT-0199]   Number of violations = 38392.
    [INFO DRT-0199]   Number of violations = 8641.
    [INFO DRT-0199]   Number of violations = 4997.
    [INFO DRT-0199]   Number of violations = 301.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    5_2_route 7201 s
    ECO round 1: worst setup slack at SS -42.7 ps, 370 paths under 5.0 ps, 649 cells to swap
    ECO round 2: worst setup slack at SS -21.6 ps, 40 paths under 5.0 ps, 0 cells to swap
    ECO: 649 cells swapped to SLVT; setup at SS -21.6 ps, hold at FF -26.8 ps

The route ends with no marker after its eighth pass, in 2 hours at 10
threads on a shared machine (85 minutes at 14 threads alone for droute5),
with at most 21.3 GB. The ECO's swaps take setup at SS from -42.7 to
-21.6 ps. The worst setup path is the ``test_mode`` port into
u_partition_0 under the flow's maximum delay; the worst between registers
is in the offer paths. Hold at FF is -26.8 ps (TNS -730.5 ps), on scan
hops between the port sections' registers, which the ECO does not repair.
The final database has 63,309 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed top
     - 7a07551 route, ad88e36 final
     - 3d901d5 route, final
   * - Markers after the eighth pass
     - 31
     - 0
   * - Setup at SS after the ECO
     - -3.0 ps, on kind partition views
     - -21.6 ps (TNS -215.7 ps)
   * - Hold at SS, FF
     - +3.0 ps, -8.0 ps
     - -1.1 ps, -26.8 ps
   * - Port registers at SS
     - 521.8 to 608.7 ps
     - 533.1 to 604.5 ps around 580.2 ps
   * - Cells
     - 59,924
     - 63,309

Detailed route on the own clock structure (droute7)
---------------------------------------------------

From the global route of e17929a (run record Top global routing, "Global
route on the own clock structure"), at 12 threads, 5,686 s with a peak of
22.9 GB. Markers after each of the eight passes::

    38012  8561  4984  224  7  3  3  2

The two that remain are M6 shorts at the east edge of u_partition_7 and
u_partition_3 (x = 537.8 um), each between a signal net and the
partition's obstruction.

ECO with repair
~~~~~~~~~~~~~~~

The ECO then ran with ``eco_repairs {vt_swap design setup hold}`` at 12
threads, reading the partition's early views as the minimum library::

    ECO round 1: worst setup slack at SS -36.4 ps, 284 paths under 5.0 ps, 567 cells to swap
    ECO round 2: worst setup slack at SS -7.7 ps, 6 paths under 5.0 ps, 0 cells to swap
    [INFO RSZ-0038] Inserted 76 buffers in 79 nets.
    [INFO RSZ-0051] Resized 9 instances: 7 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 28 hold buffers.
    ECO repair: setup at SS -7.7 ps, hold at SS 13.6 ps, hold at FF 10.0 ps
    ECO: 218 nets to route again
    ECO: double-spacing rules taken off 394 clock nets that keep their wires

Its route did not converge. Markers after each pass::

    2313  1004  973  944  944  944  944  943

The 943 lay along the spine between the partition rows (y = 120 to 180
um) from the west end to the east end, 544 of them shorts, on M2 to M6,
on offer and return nets and the new buffers' nets. The route stage fits
the spine's nets together from scratch; the ECO's route has to fit 218
nets into a spine already full of fixed wires. The run was stopped after
its eighth pass, and the top's ECO went back to swaps with a route of the
two marker nets alone. That route stopped first on DRT-1231 at
``u_near_port.u_offer_loop.g_slot[1].slot_q[26]_reg/SE``, took that pin's
net as well, and stood at 77, 29, 20, 19, 17, 17 and 17 markers after seven passes. It
was stopped at 13:28 so that the session could end with a final database,
and the ECO now swaps and routes nothing, which leaves the route's two M6
shorts in the final database. Leaving room in the spine for an ECO, by
placing the offer and return registers by the data flow, has not been
tried.

Detailed route and ECO on the corrected reference (droute8, 62af262)
---------------------------------------------------------------------

``make final LEVEL=lds_top THREADS=12`` from the global route of 62af262
(record Top global routing, "The reference register"). The route ran
beside the partition's rebuild at 8 threads for its first pass, then
beside the partition's sign-off at 3 and a CI run, and took 6,631 s
(5,686 s alone before). Markers after each pass::

    38831  8631  4899  213  8  4  4  0

The route ends with no marker after eight passes; the ECO routes nothing.

ECO (swaps only, as before)::

    Timing: setup_worst_slack_SS_ps    -40.2
    Timing: hold_worst_slack_SS_ps     -5.5
    Timing: hold_worst_slack_FF_ps     0.8
    ECO round 1: worst setup slack at SS -40.2 ps, 323 paths under 5.0 ps, 659 cells to swap
    ECO round 2: worst setup slack at SS -23.4 ps, 12 paths under 5.0 ps, 0 cells to swap
    ECO: 659 cells swapped to SLVT; setup at SS -23.4 ps, hold at FF 0.8 ps

Final stage: setup -23.4 ps at SS (TNS -32.0 ps) on five offer endpoints,
``offer_addr[104]_reg`` into u_partition_7 the worst, and hold -5.5 ps at
SS from ``far_req_addr[24]`` into ``u_far_port.u_queue.entry_data[452]_reg``
and -1.9 ps into ``entry_data[28]_reg``; +0.8 ps at FF.

The detailed route took 25 ps of setup from the global route's -15.2 ps
on the worst path. Its largest step is one wire: ``place26974/Y`` to
``place26972/A`` (net26974) takes 68.7 ps with 211 ps of slew at SS. In
the final DEF that net runs about 75 um on M4, about 50 um on M2 and 22
um on M3, from x = 313 to 438 um. On the hold side the registers' mean at
SS moved from 603.7 ps at global route to 597.5 ps, and the far request
inputs lost the rest of their 10 ps margin. The global route's estimate of
long nets is the open cause on both sides (record Top global routing, "The
reference register", slew table): it has not been traced whether the gap
is the global route's layer assignment, the detailed route's use of M2 and
M3 for long runs, or the platform's layer resistance against the
extraction rules.

The full sign-off run, flat timing, flat IR and the own checks on this
build were started, but the machine was replaced before they ended and the
build folder was lost with it; none of their results is recorded. The
build is remade from the committed files in the next run.

ECO on the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~

The build folder was made again from the flow files of 4d472a2: the
partition at 8 threads (``make final LEVEL=lds_partition THREADS=8``, its
views one corner a session), then ``make final LEVEL=lds_top THREADS=12``.
Every figure that the two builds share came out the same: the tree stage's
setup +1.6 ps and hold +8.6/+9.3 ps, the global route's -15.2 ps and
+10.3/+9.7 ps with 51,068 cells, the detailed route's markers pass for
pass (38831 8631 4899 213 8 4 4 0), and the final stage's setup -23.4 ps
and hold -5.5 ps at SS. The partition's sign-off on its rebuild
(``signoff run signoff/lds_partition.toml -j 3 --record``) gave SIGNOFF
PASS with 28 checks and wrote the same figures into ``runs/signoff.csv``.

After the swap of logic cells the offer paths into u_partition_3 and 7
had no LVT logic cell left, while their registers were LVT. Two ECO
variants ran at 4 threads on copies of the routed database, with the
stage's script and a scratch switch in the level file:

- Registers swapped too (``eco_swap_registers 1``: the registers that
  launch or capture a path below the target, never a clock gate, latch or
  clock buffer)::

      ECO round 1: worst setup slack at SS -40.2 ps, 323 paths under 5.0 ps, 782 cells to swap
      ECO round 2: worst setup slack at SS -5.0 ps, 2 paths under 5.0 ps, 0 cells to swap
      ECO repair: setup at SS -5.0 ps, hold at SS -5.5 ps, hold at FF 0.8 ps

- The same with hold repair to the 10 ps margin::

      [INFO RSZ-0046] Found 129 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 83 hold buffers.
      ECO repair: setup at SS -5.0 ps, hold at SS 11.6 ps, hold at FF 10.0 ps
      ECO: 166 nets to route again

  Its route reached 33 markers at half of its first pass after 17
  minutes, holding 19.5 GB. It was stopped there, because the stage
  itself had started with the same settings beside it and the two routes
  with the CI run left 6 GB of the machine's memory free.

The level's ECO now swaps registers as well and repairs hold
(``flow/lds_top/eco.tcl``), and ``make final LEVEL=lds_top THREADS=4``
ran the stage with it.

On the build of b42508d the stage ended with setup at SS -5.1 ps on one
endpoint and 9 pins over the slew limit (run record Sign-off of the routed
top, "Third full run"); hold at SS +11.7 ps and at FF +7.5 ps, and 51,151
cells.

Slew by the drivers, setup by sizing (fe40a48)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 9 slew pins are each at the end of a long net from a placement buffer.
The earlier repair with ``repair_design`` put 76 buffers on such nets and
its route through the spine did not converge, so the stage now repairs
slew without a new net: ``eco_fix_slew`` takes each pin over its limit in
the timer's own check report, finds the net's driver, and swaps it to its
SLVT flavour ahead of the incremental route's marks (the footprint and
wires stay), then, inside the marks, to the next larger drive of its
function and flavour that the level does not bar, whose nets are routed
again. Clock nets and sequential drivers are left alone, and each step
runs in rounds until no pin is over or no driver can change. Setup takes
``repair_timing -sequence sizeup -setup_margin 3``: no buffer, no
removal, only larger cells, to 3 ps inside the limit. The top's ECO is now
``{vt_swap slew setup hold}``. The partition's ECO (``vt_swap`` alone) gave
the same figures as before with the new scripts (283 swaps, setup +7.0 ps
at SS, hold +6.1 ps at FF).

The stage ran on the route of this build (``make final LEVEL=lds_top
THREADS=12``; the partition, tree, global route and detailed route gave
the same figures as the build of b42508d, pass for pass). Its lines::

    ECO round 1: worst setup slack at SS -40.2 ps, 323 paths under 5.0 ps, 782 cells to swap
    ECO round 2: worst setup slack at SS -5.0 ps, 2 paths under 5.0 ps, 0 cells to swap
    ECO slew swap round 1: 9 pins over their limit, 8 drivers to change, 1 pins left as they are
    ECO slew swap round 2: 9 pins over their limit, 0 drivers to change, 9 pins left as they are
    ECO slew size round 1: 9 pins over their limit, 8 drivers to change, 1 pins left as they are
    ECO slew size round 2: 9 pins over their limit, 2 drivers to change, 7 pins left as they are
    ECO slew size round 3: 9 pins over their limit, 1 drivers to change, 8 pins left as they are
    ECO slew size: 11 drivers changed, 9 pins over their limit
    [INFO RSZ-0100] Repair move sequence: SizeUpMove
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 83 hold buffers.
    ECO repair: setup at SS 4.8 ps, hold at SS 11.6 ps, hold at FF 10.0 ps
    ECO: 189 nets to route again

Setup sizing worked on the estimate. The drivers did nothing for slew: all
9 pins stayed over. A probe on the routed database with its extraction
(``report_check_types -max_slew`` and ``report_net`` at SS) shows why::

    place34944/A    360.3 ps  driver wire37857 BUFx12f at (383, 4), load at (423, 137), 34.7 fF
    place34906/A    353.9 ps  driver wire42615 BUFx16f at (391, 4), load at (428, 134), 36.5 fF
    place34915/A    346.7 ps  driver wire42610 BUFx16f at (389, 4), load at (429, 134), 34.7 fF
    place34580/A    346.0 ps  driver wire24704 BUFx10 at (293, 4), load at (309, 134), 35.6 fF
    wire37911/A     337.6 ps  driver wire42613 BUFx16f at (412, 4), load at (439, 134), 35.1 fF
    wire37915/A     336.0 ps  driver wire42611 BUFx16f at (386, 4), load at (415, 134), 31.7 fF
    output36454/A   335.9 ps  driver wire42594 BUFx16f at (282, 158), load at (287, 0), 33.3 fF
    place34909/A    335.6 ps  driver wire42608 BUFx16f at (390, 3), load at (430, 134), 34.3 fF
    place34402/A    324.0 ps  driver u_partition_5/test_scan_out[1] at (215, 131), load at (278, 15), 38.5 fF

Each is a net with one load that runs 115 to 157 um between the south
edge, where the test pins stand, and the spine, over a partition of the
bottom row. Over a partition the top routes on M7 alone, and no cell can
stand there, so the placement's buffers sit at the two ends and the wire
between them is one RC line whose far-end slew no driver can bring under
320 ps. The stage was stopped in its route, and the top's ECO now gives
those nets twice the width and spacing (``eco_slew_steps {wide}``,
8fd5b34), with the setup sizing kept and the driver steps dropped.

Wider scan nets (8fd5b34), and why not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran again with ``eco_slew_steps {wide}``: the same 782 swaps
and 7 setup sizings, then ``create_ndr -width {*2} -spacing {*2}`` given
to the 9 nets::

    ECO slew wide: 9 pins over their limit, 9 nets given twice the width and spacing, 0 pins left as they are
    ECO repair: setup at SS 4.8 ps, hold at SS 11.6 ps, hold at FF 10.0 ps
    ECO: 182 nets to route again

Its route went 1847, 258, 195, 106, 68, 62, 62 and 31 markers over its
eight passes and the stage stopped (``31 route markers left ..., 0
allowed``): 30 RectOnly markers on M5 along two of the widened nets
(``net42590``, ``net11033``) and one M6 spacing marker to VSS. The kit's
technology LEF gives M5 a width table of 0.024, 0.12, 0.216 um and up,
and M6 and M7 0.032, 0.16, 0.288 um and up, so twice the minimum width is
no legal width on any of them, and the 7 nets that routed without a marker
would still have failed the deck's width rules. A legal wide wire is 0.16
um on M7, five times the minimum. That, or moving the test pins or the
scan nets into the channels between partitions where buffers can stand,
is for a later build. The top's ECO now repairs setup and hold alone
(db649af).

The build of eef248a
~~~~~~~~~~~~~~~~~~~~

Both levels were built again from an empty folder, with the barrier mend
(eef248a), the shift constraints that hold every clock gate's SE at 0
(3298f44) and the bound on ``test_mode`` through the partitions (0edde00):
``make final LEVEL=lds_partition THREADS=8``, its views, then ``make final
LEVEL=lds_top THREADS=12``. The partition gave the figures of the build of
db649af (ECO 283 swaps, setup +7.0 ps at SS, hold +6.1 ps at FF). The
top's synthesis differs in the barrier's release registers, so its
placement and route differ too. Detailed routing took 136 minutes over
seven passes, 38,602, 9,140, 5,598, 300, 3, 3 and 0 markers. The ECO::

    ECO round 1: worst setup slack at SS -38.6 ps, 229 paths under 5.0 ps, 587 cells to swap
    ECO round 2: worst setup slack at SS 5.2 ps, 0 paths under 5.0 ps, 0 cells to swap
    [INFO RSZ-0032] Inserted 112 hold buffers.
    ECO repair: setup at SS 5.2 ps, hold at SS 10.3 ps, hold at FF 10.0 ps
    ECO: 223 nets to route again

Its route went 195, 17, 18 and 0 markers (36 minutes for the stage). The
final stage: setup +5.2 ps at SS and +250.2 ps at FF, hold +10.3 ps at SS
and +9.4 ps at FF, 51,641 cells.

ECO against the whole design's mean, with channel repeaters (ddfabaa)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the build of eef248a missed at SS by 0.3 ps from
``far_req_valid`` to ``far_req_ready_reg`` and put the port registers 35.7
ps from the mean arrival of all registers, and sign-off found 9 pins over
320 ps of slew. Both were traced on that build's routed databases.

The clock. A probe session of ``scripts/flat_timing.tcl`` in func at SS and
FF wrote every register's arrival with its clock leaf. At SS the top's
11,603 registers average 590.0 ps and the partitions' 23,688 average 599.1
ps, so the whole design's mean is 596.1 ps. Partitions 3 and 7 average
611.3 and 612.0 ps, the other six 591.2 to 598.6 ps: the tree stage's
chain adjustment had given those two a fourth delay buffer (about 17 ps)
for a miss of 13 ps against a window of 15. Their ``rdata[235]_reg``, which
a top port reaches through logic, are the latest port registers (629.0 and
629.8 ps). The earliest are the far port's response and queue leaves (560.4
to 570 ps). At FF the span is 347.0 to 395.2 ps about a mean of 375.7 ps
(28.7 ps).

The tree stage reads each partition's insertion from the partition's final
report (224.4 ps at SS), which counts the partition's BUFx4 input driver on
its clock net. The figures written with the views, whose constraints have
no driving cell, give 205.0 ps at SS and 124.0 ps at FF with 2,961
registers, and the flat design reads about 4 ps more inside each partition,
from the real slew at its clock pin. The tree stage therefore placed the
partitions about 15 ps earlier than it aimed. That stage is left as it is,
since a change there rebuilds the top from its clock tree.

The slew. Every pin over the limit ends a net with one load, and 8 of the 9
run about 130 um over a bottom-row partition on M7 between the south edge's
test and register pins (x 289 to 335 um) and the spine. The repeaters that
placement gave them stand at the two ends, because no cell can stand over
a partition; the one segment between them is 4,060 ohms and 34 fF in the
extraction. The ninth is a 160 um run along the spine from a BUFx3 into a
BUFx24. The only column of rows through the bottom partition row is the
clock channel (x 278.1 to 280.0 um).

A wider M7 wire was tried first on paper: the kit's width table allows
0.16 um, but a probe with a two-net DEF extracted by the flow's rules
(``rcx_patterns.rules``, one width entry a layer) gave a 130 um M7 wire
1,626.6 ohms and 10.83 fF at 0.032 um and 1,628.2 ohms and 10.84 fF at
0.16 um. The extraction would not see the gain, so no wide rule was used.

The ECO (``flow/lib/eco_repair.tcl``, ``flow/lds_top/eco.tcl``) now runs
three repairs ahead of the swaps:

- ``block_clock`` takes each partition's insertion and register count from
  its views' figures, measures each partition against the whole design's
  mean, and swaps the chain buffers of any partition more than 4 ps from
  the partitions' median to SLVT, which keeps every wire.
- ``port_clock`` delays each clock leaf whose port registers lie more than
  20 ps before the whole design's mean at SS or FF, by BUFx2 buffers ahead
  of the leaf's driver (18 ps at SS, 9 ps at FF each), as long as its
  latest port register stays inside the window. The count is taken from
  one measurement, since a changed net loses its extraction.
- ``channel`` buffers again every net with one load over 300 ps at SS,
  with BUFx6f repeaters every 60 um along an L-shaped path that passes no
  partition and stands on rows, or else through the clock channel. A net
  needs 300 ps of setup slack unless it only feeds scan inputs or the scan
  output ports.

Its log on the route of eef248a::

    ECO block clock: 6 buffers swapped; offsets from the design's mean of 591.7 ps at SS: u_partition_0 +0.0 u_partition_1 +2.9 u_partition_2 -4.5 u_partition_3 +5.4 u_partition_4 -1.1 u_partition_5 +2.7 u_partition_6 -4.3 u_partition_7 +6.0
    ECO block clock: 6 buffers swapped; offsets from the design's mean of 374.1 ps at FF: u_partition_0 +2.9 u_partition_1 +5.7 u_partition_2 -1.0 u_partition_3 +6.5 u_partition_4 +2.2 u_partition_5 +5.4 u_partition_6 -0.9 u_partition_7 +6.6
    ECO: 715 cells swapped to SLVT; setup at SS 3.3 ps, hold at FF -6.3 ps
    ECO port clock before at SS: design's mean 591.7 ps, port registers 560.4 to 617.3 ps (-31.4, +25.6)
    ECO port clock before at FF: design's mean 374.1 ps, port registers 347.0 to 390.7 ps (-27.1, +16.6)
    ECO port clock: 46 leaves delayed by 46 buffers, 0 early leaves without room to move
    ECO channels: 13 nets with one load over 300.0 ps at SS
    ECO channels: net34180 at 402.1 ps, 4 repeaters from (262, 136) to (262, 4) through the channel at 279.1 um
    ECO channels: net11233 at 321.3 ps, 6 repeaters from (215, 134) to (271, 4) through the channel at 279.1 um
    ECO channels: net38038 at 370.2 ps, 7 repeaters from (381, 4) to (422, 136) through the channel at 279.1 um
    ECO channels: 13 nets buffered again
    ECO repair: setup at SS 5.2 ps, hold at SS 10.2 ps, hold at FF 10.1 ps
    ECO: 0 nets named by the detailed route's markers, 0 of them signal nets still in the database
    ECO: 465 nets to route again

The route of the 465 nets went 1,428, 43, 36, 1, 1 and 0 markers (35
minutes for the stage at 12 threads, ``make final LEVEL=lds_top THREADS=12``
at ddfabaa), and the final stage read, in the flow mode::

    setup_worst_slack_SS_ps    1.1
    hold_worst_slack_SS_ps     2.0
    hold_worst_slack_FF_ps     1.5
    port_range_SS_ps           566.2 617.5
    cells                      51815

The setup figure is the scan path from
``u_far_port.u_reorder_buffer.entry_data[1845]_reg`` to ``test_scan_out[40]``.
The exemption of the scan output ports from the slack bar was a mistake:
sign-off times those ports in func and bist at the core clock too, and
this path kept only +0.9 ps at SS there (top sign-off, "Sixth full run").
The hold figures are ``far_req_*`` into
the far queue entries, whose leaves the ECO delayed: its hold repair read
+10.1 ps at FF, on new clock nets that had no extraction yet, so the
delay buffers' wires were missing from its view. The hold margin came out
8.6 ps thinner than the repair aimed.

The top rebuilt on the views of 094c639
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's new views change the inputs of every top stage from the
floorplan on, so ``make final LEVEL=lds_top THREADS=8`` at 094c639 (the ECO
stage at fdadab5, whose only change is a comment) rebuilt the top in
``build/lds_top``, its synthesis unchanged. A copy of the final databases
of the build of ddfabaa was kept outside the build folder, and the sign-off
and flat timing on the views of 094c639 read that layout. The stages'
figures against the build of eef248a, which ran at 12 threads:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - Build of eef248a
     - Rebuild on the views of 094c639
   * - Placement, setup at SS (ideal clocks)
     - +21.9 ps, 44,335 cells
     - +26.2 ps, 44,313 cells
   * - Tree, partitions' clock pins against the registers' mean at SS
     - +23.5 to +42.3 ps (partitions 3 and 7 a delay buffer late)
     - +24.7 to +27.4 ps
   * - Tree stage after repair, setup and hold at SS, hold at FF
     - hold +8.1 ps and +8.3 ps
     - setup +0.5 ps, hold +9.8 ps and +9.3 ps, 49,643 cells
   * - Global route after repair, setup at SS, hold at FF
     - -34.3 ps, +4.5 ps, 51,529 cells
     - -17.4 ps, +8.7 ps, 51,157 cells, no overflow
   * - Detailed route
     - 136 minutes, 38,602 to 0 markers in 7 passes
     - 151 minutes at 8 threads, 39,398, 9,089, 5,254, 276, 13, 8, 7 and 7
       markers in 8 passes

The ECO, from its log::

    ECO block clock: 0 buffers swapped; offsets from the design's mean of 590.6 ps at SS: u_partition_0 -2.2 u_partition_1 -2.7 u_partition_2 -4.4 u_partition_3 -4.9 u_partition_4 -5.2 u_partition_5 -2.5 u_partition_6 -4.9 u_partition_7 -3.7
    ECO round 1: worst setup slack at SS -60.3 ps, 542 paths under 5.0 ps, 1141 cells to swap
    ECO round 2: worst setup slack at SS -12.8 ps, 13 paths under 5.0 ps, 13 cells to swap
    ECO round 3: worst setup slack at SS -12.8 ps, 11 paths under 5.0 ps, 0 cells to swap
    ECO: 1154 cells swapped to SLVT; setup at SS -12.8 ps, hold at FF -1.6 ps
    ECO port clock before at SS: design's mean 590.6 ps, port registers 569.7 to 614.8 ps (-21.0, +24.1)
    ECO port clock: 4 leaves delayed by 4 buffers, 0 early leaves without room to move
    ECO channels: 9 nets with one load over 300.0 ps at SS
    ECO channels: 8 nets buffered again
    ECO repair: setup at SS 3.2 ps, hold at SS 11.2 ps, hold at FF 10.0 ps
    ECO: 8 nets named by the detailed route's markers, 6 of them signal nets still in the database
    ECO: 746 nets to route again

No partition is late against the whole design's mean any more, so the
block clock repair swapped nothing, and the port registers needed 4
delayed leaves where the build of ddfabaa needed 46. The ECO's detailed
route of the 746 nets went 1,674, 70 and 1,741 markers in its first three
passes, where the route of ddfabaa's ECO fell at every pass (1,428, 43, 36,
1, 1 and 0). It then went 136, 111, 68, 67, 67, 66 and 66, and the stage
stopped on its own check::

    Error: eco.tcl, 464 66 route markers left in build/lds_top/reports/5_3_eco_drc.rpt, 0 allowed

Of the 66 markers, 45 lie on M2, 10 on M6 and 6 on M3; 32 are shorts, 12
metal spacing and 12 end-of-line keep-outs. Most lie between x = 50 and 100
um and y = 150 and 200 um, among the west port column's offer nets
(``offer_addr[99]``, ``offer_be[16]``, ``offer_addr[65]``), and five are a
short of ``channel_net_35`` with VDD. The ECO's hold repair inserted 338
buffers against 169 in ddfabaa's, after a global route that left hold at
-16.0 ps at FF before its repair. Whether those buffers crowd the column
was not traced; the rebuild stops here, at 4 hours 33 minutes, and its
databases up to the detailed route stay in the build folder for the next
run of the ECO stage.
