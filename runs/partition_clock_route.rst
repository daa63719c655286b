Partition clock tree and global route
=====================================

These runs start the first full pass of ``lds_partition``. They ran the new
stages ``flow/lib/cts.tcl`` and ``flow/lib/route.tcl`` by hand with
``openroad -threads 4`` (tree) and ``-threads 8`` (route) on a copy of the
placed database of run P6, in a scratch build folder. Timing is at SS and FF
with the global route's parasitics.

cts1
----

The tree builder put every clock gate on its macro tree. With the SRAM clock
pins taken off before the tree, the eight SRAM gates had no sinks and were
delayed to the registers' full latency::

    [INFO CTS-0011] Clock net "clk" for macros has 63 sinks.
    [INFO CTS-0036] inserted 24 delay buffers

An SRAM was clocked at 624.9 ps, behind 12 delay buffers and an ``ICGx1``
with 318 ps of slew, against 223 to 271 ps at the registers, and hold missed
by 306 ps into the SRAMs. The SRAM gates' clock pins now come off before the
tree instead, the gates are sized to ``ICGx4``, and after the tree each gate
hangs on the tree buffer whose arrival plus the gate's own delay lands near
the registers' mean. cts2 aimed the gates about 60 ps late, because it
measured the mean with the gates loading the root. cts3 measures first.

route1 and route2
-----------------

Global routing has no overflow with the platform's layer adjustment of 0.25,
and the busiest layer is M3 at 39.4%::

    [INFO GRT-0096] Final congestion report

With the global route's parasitics, setup read -167.6 ps before repair, all
on ``test_scan_enable`` into SE pins in the flow's own mode. Repair at global
route brought it to -3.5 ps. route1 then stopped at fill
(``[ERROR DPL-0050] No fillers found for SLVTN.``), because the fill list held
LVT fillers only. The fill step now uses every flavour's filler and decap
cells. route2 stopped at detailed routing on a removed option
(``[ERROR DRT-0509] -bottom_routing_layer is deprecated``), so detailed
routing became a session of its own that starts from the saved global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts3, after repair
     - route2, after repair at global route
   * - Setup WNS / TNS at SS (ps)
     - +2.9 / 0
     - -3.5 / -32.9
   * - Setup WNS at FF (ps)
     - +186.4
     - +124.8
   * - Hold WNS at SS / FF (ps)
     - +20.2 / +9.4
     - +24.6 / +9.7
   * - Insertion delay, mean at SS / FF (ps)
     - 220.2 / 129.1
     - 231.0 / 135.7
   * - Spread at the 1,923 port registers, SS / FF (ps)
     - 36.0 / 22.9
     - 36.8 / 24.7
   * - Cells, cell area
     - 38,475, 4,678.3 um2
     - 38,723, 4,702.5 um2
   * - Hold buffers
     - 2,464
     -
   * - Global route overflow
     -
     - 0

Detailed routing from route2's global route left 15,111 violations after its
first iteration (24 minutes at 8 threads, 13.2 GB), most of them on M2
(4,227 end-of-line keep-outs, 1,584 shorts), and still had 12,193 at 30% of
the second. The run was stopped there. A trial global route with
adjustments of 0.5 on M2 and 0.35 on M3 overflowed (78, GRT-0116) with 10%
more wire, so the next try lies between the two. The final database, GDS,
sign-off and the ECO stage have not run.
