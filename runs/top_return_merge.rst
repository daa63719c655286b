Top return merge and global routing
===================================

These runs route the placed ``lds_top`` globally in a scratch session
(``global_route -congestion_iterations 3 -allow_congestion``, M2 to M7, the
route stage's layer adjustment of 0.25, 4 threads), to judge routability
before the clock tree. Both placements use the partition's placed views.

flat merge
----------

On the netlist of run canonical2, whose return merge ORs the eight
partitions' 512-bit read data in one expression, global routing overflowed
everywhere::

    Total 7277474 2989162 41.07% 52 / 27 / 493056

The overflow was 127,492 on M2, 163,501 on M4 and 135,892 on M6, over both
partition rows and in the spine, and the wire length 1,876,104 um. Of the
nets named in the first 20,000 congested cells of the report, 45,558 were
``partition_rdata``. Synthesis builds one OR tree for each bit, and the
placer puts each tree where its eight inputs pull it, so each partition's
512 data wires run to trees spread along the spine. Up to 2,048 such wires
then cross the gap between the middle columns, where the specification's
track budget allows 528 for the returns.

column merge
------------

The RTL now ORs each column's two partitions in ``lds_return_column`` and
chains the columns: the near lanes' sum runs west from the east column and
the far lanes' sum east from the west one. Synthesis keeps each column's
module whole (``keep_modules`` in the top's setup), so that ABC keeps the
chains. One 256-bit sum then crosses each gap each way. The top's synthesis
grew from 31,293 to 32,319 cells, most of it the chains' 2,048 OR gates.
On the new placement (func WNS +93.9 ps at SS with ideal clocks), with the
same three congestion passes::

    Total 7277409 2075381 28.52% 8 / 3 / 4004

The wire length fell to 1,290,119 um and the overflow to 4,004, of which
2,750 is on M7 at 0.75% use, so it sits in a few blocked places rather than
across the die. The route stage runs 50 congestion passes.

M7 over the partitions
----------------------

Probes on a copy of the placed top of 766df22 (3 threads, adjustment 0.25)
looked into what the column merge left. With M7 as the top signal layer the
global router gives M7 no capacity over a partition wherever the partition's
abstract blocks M6, which is 83.6 of its 125.3 um of height, although the
abstract has no M7 blockage. Of the 4,004 overflows above, 3,410 were such
cells with no capacity and one wire, from 22 nets such as
``test_scan_in[24..27]`` that run from the south edge over ``u_partition_5``
and ``u_partition_6`` to the spine. Removing every M7 strap did not change
it. Letting the router see M8, with M8's own capacity set to zero by an
adjustment of 1.0, gave M7 its capacity back:

.. list-table::
   :header-rows: 1

   * - Probe
     - Passes
     - Overflow M2 / M3 / M4 / M5 / M6 / M7
     - Total
     - Time (s)
   * - flow as committed
     - 3
     - 142 / 20 / 247 / 490 / 171 / 2,977
     - 4,047
     - 211
   * - M8 seen, closed to signals
     - 3
     - 159 / 0 / 232 / 1 / 185 / 0
     - 577
     - 203
   * - flow as committed
     - 10
     - 41 / 1 / 55 / 17 / 23 / 73
     - 210
     - 1,034
   * - M8 seen, closed to signals
     - 10
     - 32 / 0 / 51 / 1 / 56 / 0
     - 140
     - 823

No signal used M8 in any probe. What remains, about 110 to 120 horizontal
overflows, sits in the spine's centre (x 240 to 290 um, y 130 to 175 um),
where about 1,000 cells stand in each 20 um of spine against about 300
elsewhere, mostly the return merge, the barrier and buffers; that spot also
makes each pass grow from about 40 to 110 seconds. The M8 change is written
as a diff of the route and ECO stages but not yet run through make, and the
spine's centre has not been spread.
