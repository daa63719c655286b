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

Balancing on the 52 um floorplan
--------------------------------

With the 52 um spine the tree spread the port registers from 524.0 to
697.5 ps at SS (94a57db, run record Top global routing). The runs below
were made on a machine whose build folder was empty, so the top was placed
again on the partition's clock tree views (``make abstract
LEVEL=lds_partition ABSTRACT_SOURCE=4_cts``, insertion 230.2 ps at SS and
134.6 ps at FF) while the partition routed. Trials t1 to t5 ran the tree
stage up to the legalised tree in a scratch folder at 3 or 6 threads and
listed every leaf with its registers' mean arrival, its port registers and
its chain of drivers; the canonical run ran ``make cts LEVEL=lds_top
THREADS=6``.

Diagnosis. Before balancing, the builder's tree spread the registers from
489.6 to 642.3 ps. After the four balance rounds of 94a57db's script the
latest leaves still read 617 to 628 ps (t1)::

    clkbuf_leaf_17_clk_regs(495,155)@592 <- wire21017(381,138)@505
      <- clkbuf_balance_53(381,137)@481 <- clkbuf_balance_52(381,138)@456
      <- clkbuf_balance_27(381,137)@414 <- clkbuf_1_1_1_clk_regs(282,161)@350

``wire21017`` is a repeater that the clock net repair put on a long tree
wire; it drives four leaf buffers and one register. The balance step took
it for an early leaf of one register and put three BUFx12 ahead of it,
which delayed the four leaves behind it by about 67 ps. Separately, the
registers' mean moved from 531.8 ps after balancing to 559.5 ps once the
partitions' drivers were hung on the tree: with no delay buffer, a
partition's driver hangs straight on a tree net (``clknet_1_1_1_clk`` for
u_partition_3 and u_partition_7), and its wire slows every branch below
(t3). Isolating each driver with a buffer beside its tree buffer (t4) kept
the mean at 533.3 ps but left the partitions 8 to 120 ps late at SS, since
no earlier tree buffer lies within reach of the eastern pins.

Fix (efffb48). A delay chain now follows its leaf, placed at its registers'
centroid, and takes over only the leaf's registers. The tree is legalised
before it is measured and after each balance round. After the partitions
are hung, the leaves are balanced again with the partitions' wires in
place and the chains adjusted to the new mean. The top's tree buffers are
then fixed in place (2,068 of them), so that the hold repair's buffers and
their legalisation cannot move them.

Result of t5 and the canonical run::

    Balance: 11603 registers, target 561.7 ps, 512.5 to 601.6 ps
    Balance: 1 delay buffers taken out, 202 added before early leaves
    ...
    Balance: 11603 registers, target 564.9 ps, 542.6 to 602.0 ps
    Clock: 2068 tree buffers and inverters fixed in place
    Hold: round 6, 36 endpoints under the 10 ps margin, worst -10.5 ps
    Hold: 4773 buffers on the endpoints that repair left
    Timing: setup_worst_slack_SS_ps    5.0
    Timing: hold_worst_slack_SS_ps     8.6
    Timing: hold_worst_slack_FF_ps     0.0
    Timing: insertion_range_SS_ps      542.4 600.4
    Timing: port_skew_SS_ps            52.1
    Timing: port_range_SS_ps           544.0 596.1

The registers now lie within 542.4 to 600.4 ps at SS around a mean of
566.0 ps, with the port registers within -22.0 and +30.1 ps of it; the
partitions land within -6.9 to +12.9 ps of the mean at SS and -15.7 to
+5.4 ps at FF. The second balance costs 228 BUFx12 and 35 ps of insertion.
The tree stage still adds 18,021 cells (40,701 after the tree to 58,722),
most of them hold buffers on scan inputs one hop from another leaf.

Its global route (``make grt LEVEL=lds_top THREADS=6``, efffb48, same
views) ended with no overflow after 10 congestion passes, and before
repair read::

    Timing: setup_worst_slack_SS_ps    -98.8
    Timing: hold_worst_slack_FF_ps     -58.0
    Timing: insertion_range_SS_ps      562.8 673.4
    Timing: port_range_SS_ps           567.5 621.7

against setup -227.2 ps and port registers spread over 206.4 ps on the
tree of 94a57db. The run was stopped during repair, when the partition's
final views were ready, and the top's flow started again from its
floorplan on them.

On the partition's final views
------------------------------

The partition's final views (insertion 224.4 ps at SS, 132.3 ps at FF)
left the top's floorplan byte for byte the same, and since only the
floorplan listed the views, the first try went from it straight to the
global route on the tree balanced to 230.2 ps. 360d15a makes every stage
that reads the views list them; ``make final LEVEL=lds_top THREADS=8`` then
placed the top again (setup +65.1 ps, hold +19.1 ps, as on the earlier
final views) and built its tree in 1,355 s::

    Clock: 2043 tree buffers and inverters fixed in place
    Timing: setup_worst_slack_SS_ps    -8.1    (before repair)
    Timing: hold_worst_slack_FF_ps     -79.8   (before repair)
    Hold: round 6, 35 endpoints under the 10 ps margin, worst -21.7 ps
    Hold: 5401 buffers on the endpoints that repair left
    Timing: setup_worst_slack_SS_ps    4.2
    Timing: hold_worst_slack_SS_ps     8.5
    Timing: hold_worst_slack_FF_ps     -10.2
    Timing: insertion_mean_SS_ps       565.6
    Timing: port_range_SS_ps           545.5 586.2
    Timing: port_range_FF_ps           329.3 370.1
    Timing: cells                      58998

The port registers lie within -20.1 and +20.6 ps of the mean at SS (40.7
ps apart, against 173.5 ps on 94a57db's tree), and the partitions within
-9.0 to +22.0 ps at SS and -12.0 to +11.8 ps at FF: u_partition_0 and
u_partition_4 stay 20 to 22 ps late at SS, outside the 15 ps window, with
no delay buffer left to take out. Hold at FF is -10.2 ps on the 35
endpoints that six leftover rounds did not reach; the global route stage
repairs hold again.

Net names after the tree
------------------------

``make scan-shift LEVEL=lds_top`` on a netlist written from the global
route's database (360d15a's flow) stopped in Verilator before simulating::

    %Error: .../lds_top_5_1_grt.v:132329:21: Unsupported in C: Instance has
    the same name as variable: 'clkbuf_balance_143'

The tree stage gave each balance buffer, each partition delay buffer and
each partition clock driver a net of the instance's own name. A script
over that netlist found 288 such pairs (260 ``clkbuf_balance_N``, 20
``macro_clock_u_partition_N_delay_N``, 8 ``macro_clock_u_partition_N``),
all from the tree stage; Verilog gives nets and instances one name space.
The same names were in every top tree since the delay chains came in; the
top's scan shift and BIST had run only on its placed netlists, before the
tree. The stage now names each such net ``clknet_`` and the instance's
name. The top's databases from the tree on, including the detailed route
that was running, were built before the fix.

After the fix, ``make grt LEVEL=lds_top THREADS=8`` (d3117e1) built the
tree again in 1,363 s, with the partitions at the same offsets and::

    Clock: 2043 tree buffers and inverters fixed in place
    Timing: port_range_SS_ps           545.5 586.2
    Timing: hold_worst_slack_FF_ps     -10.2
    Timing: cells                      58998

Its global route read setup -71.4 ps at SS and hold -24.7 ps at FF before
repair (against -69.0 and -37.2 ps on 360d15a's tree, whose nets had other
names), and was repairing at the stop.

Scan chains ordered by clock leaf (branch scan-reorder, 95673fe)
----------------------------------------------------------------

The top's detailed route spends its passes at the die's two ends, where the
tree stage's hold buffers stand (run record Top detailed routing). A
scratch count over the tree's database (4_cts.odb of d3117e1) traced each
scan input back through buffers to the register that drives it: of the
11,624 scan hops in the top's own 16 chains, 1,571 join two registers on
one clock leaf and carry no buffer, and 10,053 join two leaves and carry
13,687 buffers. The chains are stitched at placement in 5 um bands across
a strip, before there are leaves; the tree then groups the registers by
place and by clock gate, so neighbours in a band mostly sit on different
leaves.

The branch scan-reorder adds a step to the tree stage, after the tree is
balanced and fixed and ahead of the repairs (``flow/lib/scan_reorder.tcl``,
switched on by the top's clock settings): each chain keeps its registers,
ports and length, and takes them leaf by leaf, the leaves in the order the
stitched chain first reached them, inside a leaf from the register nearest
the last one. ``make cts LEVEL=lds_top THREADS=1`` on that branch, from
the same placed database, gave::

    Scan: hops between leaves 10053 before, 1769 after; hop length 24756 um before, 38700 um after
    Scan: 82 buffers that drove only scan inputs removed
    [INFO RSZ-0046] Found 4287 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7488 hold buffers.
    Hold: 0 buffers on the endpoints that repair left
    Timing: setup_worst_slack_SS_ps    3.3
    Timing: hold_worst_slack_SS_ps     8.2
    Timing: hold_worst_slack_FF_ps     -0.7
    Timing: cells                      48160
    4_cts 1270 s

against, on d3117e1's tree without the step, 11,047 endpoints, 12,913
buffers and 5,401 more from the leftover rounds, setup +4.2 ps, hold
-10.2 ps at FF and 58,998 cells. The tree itself is the same: each
partition lands at the same offset from the same mean. The scratch count of
cell area in 10 um bins (fill, decap and taps left out) on the two tree
databases:

.. list-table::
   :header-rows: 1

   * - Tree database
     - Bins over 80%
     - Bins over 70%
     - Densest bin
   * - d3117e1, stitched at placement
     - 15
     - 47
     - 91% (540 to 550 um, 180 to 190 um)
   * - scan-reorder, ordered by leaf
     - 1
     - 17
     - 83% (the same bin)

``scripts/scan_shift/run.py`` on a netlist written from the branch's tree
database, with the partition's final netlist in all eight places, shifted
through all 48 chains (35,328 registers) and passed, in 10 minutes 39
seconds.

The global route on that tree (``make grt LEVEL=lds_top THREADS=1``, 5,407 s) has no overflow, 1,383,880
um of wire (1,388,355 on d3117e1), and after repair::

    Timing: setup_worst_slack_SS_ps    -65.2
    Timing: setup_tns_SS_ps            -194.8
    Timing: hold_worst_slack_SS_ps     10.7
    Timing: hold_worst_slack_FF_ps     8.9
    Timing: port_range_SS_ps           544.9 610.6
    Timing: cells                      48839

Setup is 55 ps worse than d3117e1's -9.8 ps. Eight paths miss, all from
offer address registers into partitions; the worst two run from
``offer_addr[125]_reg`` into u_partition_0 (-65.2 ps) and u_partition_4
(-61.0 ps), the two partitions whose clocks arrive 20 ps after the top's
mean. That register's output passes four BUFx2 hold buffers (89 ps at SS)
before it fans out to the partitions, the far port's offer loop and the
next scan input. The tree stage put them there for the offer loop's slot
registers; on the global route's estimate, timed at FF with placement
parasitics by a scratch script, every hold path through them has at least
23.7 ps of slack, so the buffers now only cost setup. The step is not
taken into main in this pass: its global route misses setup by more than
the tree it would replace, and the detailed route on d3117e1's global
route was running. Keeping hold buffers off the nets of the offer address
registers, whose setup into the late partitions is short, is what a next
try needs.
