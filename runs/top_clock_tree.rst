Top clock tree
==============

The top's tree must clock each partition's ``clk`` pin early by the
partition's own insertion (220.2 ps at SS, 129.1 ps at FF, from the
partition's clock-tree views), so that the partitions' registers land at
the mean of the top's own. Runs cts1 to cts9 ran ``flow/lib/cts.tcl`` with
the top's settings at 4 threads in a scratch build on the netlist before the
column merge, and the canonical runs ran ``make cts LEVEL=lds_top THREADS=4``.
Timing is at SS and FF with placement parasitics.

Hanging the partitions
----------------------

The stock builder gave the top's registers a mean of 525.9 ps at SS, and its
tree buffers near the partitions' pins arrived at 370 ps and later, where the
pins need about 306. Each partition pin now gets a driver of its own, taken
off the builder's sinks, and after the tree the driver hangs on the latest
early tree buffer within 40 um with a chain of BUFx2 delay cells, adjusted
at both corners. The driver's delay is measured on its nearest tree buffer:
on the clock root, eight drivers up to 370 um apart saw one long wire's slew
and read about 135 ps. The partitions then landed within -3.4 to +18.9 ps of
the registers' mean at SS and -14.2 to +10.1 ps at FF in every later run.

Balancing the leaves
--------------------

The builder balanced gated against free branches by its own model and
missed by up to 130 ps: registers spread from 478 to 639 ps at SS, and cts5
ended at hold -126.5 ps after 6,762 hold buffers::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After the tree, a balancing step now takes the builder's delay buffers out
above late leaves and puts BUFx12 stages before early ones, in up to four
rounds::

    Balance: 11603 registers, target 511.7 ps, 477.9 to 639.1 ps

That took the registers to 483.6 to 561.9 ps at SS (cts6), and the port
registers to 482.4 to 556.0 ps, within 5% of the period of their mean at
both corners.

Hold
----

Most hold misses are scan inputs one hop from a flop on another leaf, with
75 ps of spread and 5% of derate on about 500 ps of clock. With OpenROAD's
default budget the repair stopped the stage (``RSZ-0060 Max buffer count
reached`` after 9,478 buffers, cts7), and with a budget of 40% it left about
1,800 scan inputs at -48 ps, each already behind one hold buffer (cts8).
A step in the tree stage now buffers each endpoint that the repair leaves,
one BUFx2 a round for up to six rounds. cts9 closed hold at both corners::

    Hold: round 1, 1759 endpoints under the 10 ps margin, worst -48.1 ps
    Hold: 2510 buffers on the endpoints that repair left

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Notes
   * - cts5
     - -195.3 flow, +1.8 func
     - -126.5 / -81.6
     - 51,522
     - stock tree, 6,762 hold buffers
   * - cts6
     - -1.7 func
     - -46.0 / -47.2
     - 52,529
     - leaf balancing
   * - cts8
     - +8.1
     - -45.9 / -47.6
     - 52,497
     - shift clock in the flow mode, hold budget 40%
   * - cts9
     - +8.1
     - +6.6 / +6.2
     - 55,007
     - leftover hold step, 8,270.2 um2
   * - canonical1
     - +11.1
     - -67.4 / -70.2
     - 53,768
     - column merge netlist, before the leftover step, 9,340 hold buffers
   * - canonical2
     - +11.1
     - +3.1 / -12.2
     - 58,574
     - column merge netlist with the leftover step, 4,806 leftover buffers, 8,531.0 um2

On the column merge netlist (canonical2) six rounds of the leftover step
ended 53 endpoints short, at -25.0 ps, and hold at FF stayed at -12.2 ps
(TNS -45.4 ps)::

    Hold: round 6, 53 endpoints under the 10 ps margin, worst -25.0 ps
    Hold: 4806 buffers on the endpoints that repair left

Its registers arrive at 561.6 ps at SS (523.1 to 601.0) and 346.9 ps at FF,
and the 3,143 port registers at 523.1 to 584.5 ps at SS, 38.5 ps below and
22.9 ps above the mean. The tree took the placed top from 38,546 cells and
6,770.6 um2 to 58,574 cells and 8,531.0 um2, most of it hold buffers on
scan paths. Reordering the chains by clock leaf after the
tree would remove most of them and was not tried.
