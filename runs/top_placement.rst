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
