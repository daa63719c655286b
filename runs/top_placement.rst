Top placement on the settled partition
======================================

top4 placed the top on the settled top RTL with an intermediate partition
view (133.488 x 133.92 um). canonical2 is the final
``make place LEVEL=lds_top THREADS=4`` from an empty ``build/lds_top``, on the
RTL of 914f8a6 and the partition views of run P5, whose netlist equals P6's
(124.848 x 125.28 um). Timing is at SS with placement parasitics and ideal
clocks.

Cause
-----

top4 met timing but had 91 slew violations in ``func``. The partition's scan
enable pin loaded each partition with 3.2 ns of slew until the partition
buffered its scan enable (see the partition's scan enable record). One
``TIELO`` cell drove the whole level, including 16 buffers left floating by
the top's scan stitch when it gave ``test_scan_out[46:32]`` new nets.
Repeaters on south-edge wires sat far from their ideal spots, because the
south edge channel had rows only under the pins.

Fix
---

The stitch now removes the buffer chain back to the tie, placement splits tie
fan-out after stitching, and rows fill the whole south edge channel::

    Synthesis: 31293 cells, 11640 flops, 8 macros
    bumps: 66 bumps, 396 VDD and 396 VSS feed points
    Check: 76406 supply pins on their nets, grid connected

.. list-table::
   :header-rows: 1

   * - Figure
     - top4
     - canonical2
   * - Die (um)
     - 592.704 x 320.490
     - 558.144 x 303.210
   * - Placed cells, cell area, SLVT
     - 40,935, 7,107.4 um2, 4.2%
     - 38,540, 6,825.4 um2, 4.4%
   * - func and bist WNS / TNS (ps)
     - +114.6 / 0
     - +86.2 / 0
   * - shift setup (ps)
     - +666.4
     - +644.7
   * - Hold, every mode (ps)
     - +18.9
     - +18.9
   * - Slew violations in func
     - 91
     - 9 (worst 357 ps against 320 ps)

The floorplan check passed on canonical2, with 15 chains of 773 or 774 flops
on ``clk`` and one of 37 on ``reg_clk``. ``signoff run --early`` passed lock,
placement, exceptions, constrained and sdc. The worst ``func`` endpoints are
``far_bar_ready`` and ``far_bar_release``, driven from the barrier in the
spine centre to the east edge, and the far reorder buffer's read.

Not run: clock tree, routing, extracted parasitics, the FF corner and flat
timing through the partitions. The 9 slew misses remain in the placed
database. The end columns are 19 to 25% used, and about 10 um would do by
area, but they keep the planned 20 um.

The offer loops at the spine's centre (trial, branch offer-regions, b703754)
---------------------------------------------------------------------------

Cause. Each offer bit drives the same pin of all eight partitions, and each
partition's grant returns to its port's re-offer select. The bus's
wirelength is the same wherever its register stands between the two end
columns, so the timing-driven placer left each port's offer register and
retry slots beside its own queue, at the die's end, about 450 um from the
farthest partition. The offer paths into u_partition_3 and 7 (near port)
and 0 and 4 (far port) were the top's worst setup paths at every stage
(record Top detailed routing, droute8).

Trial. ``flow/lds_top/place_regions.tcl`` on the branch puts each port's
offer loop (``u_*_port.u_offer_loop``) and its offer register (the
``offer_*`` registers, named by synthesis after the top's nets, each port's
half) into a region 90 um wide and 24 um high along the spine's middle, the
near port's west of the die's centre and the far port's east of it: 1,723
cells (628 um2) a port, 29% of the region. ``make grt LEVEL=lds_top
THREADS=4`` in a scratch checkout of the branch, beside the main build,
with the partition views of this session's build.

The first try gave the regions the spine's full height; the legalizer then
stopped (DPL-0036) on the placement's repair buffers, which may not stand
in a region and had nowhere near to go. The band of 24 um leaves the
spine's outer rows to them.

Placement against the main build's, same views, SS, ideal clocks
(scratch probe on each ``3_place.odb``, worst setup slack into each
partition's offer pins)::

                          main build   offer regions
    u_partition_0             28.6          82.1
    u_partition_1            104.5         180.5
    u_partition_2            104.1         275.0
    u_partition_3             23.5         135.8
    u_partition_4             27.5          95.3
    u_partition_5            109.5         231.8
    u_partition_6            104.3         223.0
    u_partition_7             23.2         126.9
    into the near loop       533.9         304.7
    into the far loop        577.7         353.6
    worst, every endpoint     23.2          82.1
    cells                   43,977        43,310

The queue's paths into the loop keep over 300 ps. In the picture
(``runs/lds_top_placed_offer_regions.png``, ``scripts/layout_picture.py``)
the legalizer has packed each loop along its region's edges, nearest to
where global placement had put the cells, which means that the global
placer did not hold the cells to the region; the ends are lighter than in
the main build.

The clock tree stage then stopped in the scan order's check: the tree
reached 11,175 of the 11,603 scan registers. The missed 428 are the far
port's retry slot 2, whose clock gate ``u_far_port.u_offer_loop.g_slot[2].
u_clock_gate.u_icg`` had no net on its CLK pin after
``clock_tree_synthesis``, while the other two slots' gates and the offer
gate sit on the tree of the middle tap's large tier. A second run with a
print before and after the builder (scratch lines, not kept) showed the
gate on the large tier's net before it, with the other seven offer-loop
gates, at (339.714, 153.360) um, and after it unconnected at (328.779,
157.539) um: the builder moved the gate 10.9 um west and 4.2 um north and left its clock pin
without a net. Why it does so has not been traced. The scan order now names the first
missed registers and their clock path (on the branch), which is how this
was found. The trial has not reached global routing, and the main build
does not use it.
