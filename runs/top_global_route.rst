Top global routing on the ECO'd partition views
===============================================

These runs take ``lds_top`` from its placement to global routing on the
views of the ECO'd partition (record "Partition ECO"). The probes ran a
copy of ``flow/lib/route.tcl``'s first global route on a placed database,
with 4 threads, 10 congestion passes and ``-allow_congestion``; the flow
ran ``make cts`` and then ``make final`` with 8 threads. All ran beside
other jobs on the 15 cores.

Before
------

The previous pass's probes (record "Top return merge and global
routing") found that the global router gives M7, the top signal layer, no
capacity over a partition wherever the partition blocks M6, and that
naming M8 to the router with all of its capacity taken away opens M7 there.
That change went into the flow at c31a582: M8 stays closed to signals, as
the requirements keep it for power.

Probes at placement (c31a582)
-----------------------------

Each top was placed from floorplan to ``3_place.odb`` in a separate tree,
on the partition views of that morning (before the ECO), and routed
globally with M8 named and closed.

.. list-table::
   :header-rows: 1

   * - Probe
     - Placement density
     - Adjustment
     - Overflow after 10 passes (M2 / M4 / M6 / other)
     - Wire (um)
     - Time
     - Placed setup at SS
   * - a
     - 0.60
     - 0.25 on M2 to M7
     - 140 (40 / 37 / 60 / 3)
     - 1,331,388
     - 1,188 s
     - +108.0 ps
   * - b
     - 0.48
     - 0.25 on M2 to M7
     - 129 (41 / 35 / 51 / 2)
     - 1,389,580
     - 1,382 s
     - +52.7 ps
   * - c
     - 0.60
     - 0.45 M2, 0.30 M3, 0.10 M4 to M7
     - 179 (39 / 71 / 66 / 3)
     - 1,326,147
     - 920 s
     - +108.0 ps

Probe a's congestion report holds 114 markers, 93 of them horizontal
within x 240 to 290 um and y 120 to 180 um: the 40 um spine between the
middle columns and the partitions' edges beside it. The markers name the
far return chain, the column merge's nets and the partition grants. There
only M2, M4 and M6 run east-west. A lower density spread the cells but
left the same wires crossing the same cut, for 4% more wire and 55 ps of
setup; lower adjustments left more overflow on M4 and M6. Neither removes
the cause, so the flow keeps density 0.60 and adjustment 0.25, and the top
ends its global route after 20 passes with the rest for the detailed
router (flow/lds_top/route.tcl, 9b7b900).

Flow: clock tree (9b7b900)
--------------------------

``make cts LEVEL=lds_top THREADS=8`` on the ECO'd partition's views::

    Timing: setup_worst_slack_SS_ps    24.3
    Timing: hold_worst_slack_SS_ps     7.5
    Timing: hold_worst_slack_FF_ps     5.8
    Timing: insertion_mean_SS_ps       511.5
    Timing: port_range_SS_ps           487.0 554.7
    Timing: cells                      56153

The leftover hold step added 4,212 buffers in six rounds. Hold at FF
(-12.2 ps in the previous pass's tree) is met, with 5.8 ps.

Flow: global route (9b7b900)
----------------------------

The first route and its 20 congestion passes took 75 minutes, the later
passes 3 to 6 minutes each, and ended with::

    Total          7800669       2215037           28.40%             6 /  4 / 160
    [WARNING GRT-0115] Global routing finished with congestion.

147 of the 150 markers are horizontal, in the same spine region as in the
probes, and spread east along the spine to x 400 um. Timed on the global
route's parasitics before repair::

    Timing: setup_worst_slack_SS_ps    -423.0
    Timing: hold_worst_slack_SS_ps     -113.8
    Timing: hold_worst_slack_FF_ps     -179.5
    Timing: insertion_range_SS_ps      492.6 762.4
    Timing: port_skew_SS_ps            147.2

against 474.0 to 554.7 ps of insertion after the tree. The worst paths end
at partition pins behind single nets with hundreds of picoseconds of wire::

    1    8.9   14.1   20.8 1026.5 ^ wire5423/Y (BUFx12f_ASAP7_75t_L)
              2588.4  859.2 1994.3 ^ u_partition_4/test_scan_in[2] (lds_partition)
    6  140.6   47.4   63.0  810.1 ^ place17398/Y (BUFx10_ASAP7_75t_L)
              3115.8 1035.2 1845.3 ^ u_partition_4/offer_data[483] (lds_partition)

Diagnosis. The clock tree's arrivals spread by 270 ps on the routed
estimate where the tree had balanced them within 81 ps, so the setup and
hold misses come largely from clock nets, and partly from long data nets,
that the router took far round the crowded spine or onto thin layers. Which
of the two it was, net by net, was not read. The router also took the
non-default rule off the clock roots (``GRT-0273`` for ``clknet_0_clk``
and ``clknet_0_u_reg_file.read_clk``), each time starting its passes again.
The root cause is the crowding of the spine's east-west tracks: the plan's
track budget for each cut between columns (about 1,490 wires against 2,600
tracks, 57%) leaves out the spine's own cells and repeaters, and the column
merge's chains carry more wires than the plan's 528 where they cross the
middle.

The stage's ``repair_design`` put 118 buffers on 167 nets (183 slew misses
found), its incremental global route took about 50 minutes, and
``repair_timing`` had brought setup at SS to -175.5 ps (TNS -135.2 ns) after
830 iterations when the run was stopped for the fix below. No 5_1_grt.odb
was written.

Probe spine52: a 52 um spine (9b7b900 with the spine changed)
-------------------------------------------------------------

The top placed again with a spine of 52.110 um in place of 40.230 um, which
makes the die 558.144 x 315.090 um (placed setup +65.1 ps, hold +19.1 ps),
and the probe of run a (10 passes allowed, M8 named and closed)::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/10
    [INFO GRT-0102] Start extra iteration 2/10
    M4             1368816        537192           39.25%             0 /  0 /  0
    M6             1281672        218485           17.05%             0 /  0 /  0
    Total          8725197       2157020           24.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1327216 um
    probe: global_route took 87 s

No overflow after 2 passes, in 87 s, against 140 after 10 passes and 1,188 s
at 40 um, with the same wire length. The placed setup slack falls from
+106.1 to +65.1 ps, since the partitions' pins lie 12 um further apart.

Fix. The top's floorplan sets the spine at 52 um (flow/lds_top/floorplan.tcl),
the specification records the change and its reason (Floorplan), and the
bump feed points of the taller die are generated again into
signoff/lds_top.power.toml. The top's flow was started again from its
floorplan. Still to do: route the clock nets ahead of the signals, if the
clock arrivals still spread at global route.

Flow at 52 um: clock tree (94a57db)
-----------------------------------

``make final LEVEL=lds_top THREADS=8`` from the new floorplan placed the top
as the probe had (setup +65.1 ps, hold +19.1 ps) and built its tree::

    Timing: setup_worst_slack_SS_ps    2.3
    Timing: hold_worst_slack_SS_ps     -53.9
    Timing: hold_tns_SS_ps             -1255.3
    Timing: hold_worst_slack_FF_ps     -78.8
    Timing: hold_tns_FF_ps             -3103.8
    Timing: insertion_mean_SS_ps       562.8
    Timing: insertion_range_SS_ps      508.3 697.5
    Timing: port_skew_SS_ps            173.5

The tree that the level's clock file builds, with its delay chains and leaf
balancing, was balanced on the 40 um floorplan, where the port registers lay
within 487.0 to 554.7 ps. On the taller die they spread from 524.0 to
697.5 ps, and the leftover hold step ended with 81 endpoints still under its
margin after 5,581 buffers. Its global route then ended with no overflow after 10 congestion passes,
about 12 minutes from the tree's database (against 160 overflows after 20
passes and 75 minutes at 40 um)::

    Total          8725060       2243909           25.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1391396 um
    Timing: setup_worst_slack_SS_ps    -227.2
    Timing: hold_worst_slack_FF_ps     -122.7
    Timing: insertion_range_SS_ps      543.5 754.3
    Timing: port_skew_SS_ps            206.4

So the spine no longer crowds, and the clock arrivals' spread on the global
route (211 ps) is close to the tree's own (189 ps): the misses now come from
the tree. The worst setup path (offer_valid[11]_reg into u_partition_0)
launches at 795.7 ps, behind a repeater that repair put on the tree::

     6   39.8   15.3   20.4  599.3 ^ wire21028/Y (BUFx16f_ASAP7_75t_SL)
               336.9  112.1  711.4 ^ clkbuf_leaf_18_clk_regs/A (BUFx12_ASAP7_75t_L)

with 112 ps and 337 ps of slew on one clock wire, after 11 balance and
delay buffers. The stage was still repairing when the stop ended it. The
clock file's sink clusters (40 um across) and the partition drivers' reach
(40 um) were both chosen on the 40 um floorplan, which makes them the first
suspects, but that was not checked. Next:
read the arrivals by branch and set the tree's delay chains for the new
distances, then judge the global route's clock arrivals.

Flow on the balanced tree and the final views (360d15a)
-------------------------------------------------------

``make final LEVEL=lds_top THREADS=8`` went on from the tree of run record
Top clock tree ("On the partition's final views"). The global route ended
with no overflow after 6 congestion passes, and the stage took 2,660 s
with its repairs, beside other jobs::

    Total          8725060       2241598           25.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1388412 um
    Timing: setup_worst_slack_SS_ps    -69.0   (before repair)
    Timing: hold_worst_slack_FF_ps     -37.2   (before repair)
    Timing: setup_worst_slack_SS_ps    -4.3
    Timing: hold_worst_slack_SS_ps     10.6
    Timing: hold_worst_slack_FF_ps     9.2
    Timing: insertion_mean_SS_ps       587.6
    Timing: insertion_range_SS_ps      543.3 641.8
    Timing: port_skew_SS_ps            67.9
    Timing: cells                      60230

Against 94a57db's tree, setup before repair went from -227.2 to -69.0 ps
and the registers' spread at SS from 210.8 to 98.5 ps. On the global
route's parasitics the port registers spread over 67.9 ps at SS (543.3 to
611.2 ps around 587.6 ps), against 40.7 ps on the tree's estimate: the
tree is balanced on one wire model (M5's resistance for every clock wire),
and the router spreads the clock nets over M4 to M9.

Detailed route, first try (360d15a)
-----------------------------------

The detailed route of that global route started at 8 threads beside other
jobs. Pin access took 7 minutes 42 seconds; the first pass then reported::

    Completing 10% with 3797 violations.
    Completing 20% with 5862 violations.
    elapsed time = 00:08:17, memory = 14335.19 (MB).
    Completing 30% with 9923 violations.
    elapsed time = 00:18:04, memory = 14569.37 (MB).

at which pace the first pass alone would take about an hour. The run was
stopped at 30% of the first pass when the tree stage's net names were
found to clash with its instance names (run record Top clock tree, "Net
names after the tree"), since every database from the tree on had to be
built again. No detailed route of the top has finished.

Global route on the tree with its nets named apart (d3117e1)
------------------------------------------------------------

``make grt LEVEL=lds_top THREADS=8`` on the tree of run record Top clock
tree ("Net names after the tree"), alone on the machine but for the session's
own small jobs. The global route took the same 6 congestion passes to no
overflow, and the stage took 3,361 s with its repairs::

    Total          8725060       2241182           25.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1388355 um
    Timing: setup_worst_slack_SS_ps    -71.4   (before repair)
    Timing: hold_worst_slack_FF_ps     -24.7   (before repair)
    [INFO RSZ-0038] Inserted 29 buffers in 24 nets.
    [INFO RSZ-0040] Inserted 72 buffers.
    [INFO RSZ-0032] Inserted 638 hold buffers.
    Timing: setup_worst_slack_SS_ps    -9.8
    Timing: setup_tns_SS_ps            -12.3
    Timing: hold_worst_slack_SS_ps     10.1
    Timing: hold_worst_slack_FF_ps     7.6
    Timing: insertion_mean_SS_ps       587.2
    Timing: port_skew_SS_ps            57.3
    Timing: port_range_SS_ps           553.4 610.7
    Timing: cells                      60245

The flow's ``port_skew`` figure is the spread of the port registers
(latest less earliest). Sign-off's clocks check reads each port register's
distance from the mean arrival, against 5% of the period (58.8 ps): here
the earliest lies 33.8 ps before the mean of 587.2 ps and the latest 23.5 ps
after it. The project's flat timing script holds the same distance to
30 ps, the tighter reading, which the earliest registers miss by 3.8 ps on
this estimate. (The 360d15a route's 543.3 to 611.2 ps around 587.6 ps lay
44.3 ps from the mean at worst; earlier README text compared its 67.9 ps
spread with the 58.8 ps limit, which was the wrong reading.)

Global route with one cut a level in the grid's stacks (7a07551)
----------------------------------------------------------------

``make final LEVEL=lds_top THREADS=14`` from an empty build folder, after
the partition's own rebuild, alone on the machine. The grid's rail-to-M7
stacks now have one cut a level (run record Top detailed routing, "The
grid's via stacks on the lower layers"). Placement and the clock tree do
not see the grid's vias, and the tree stage gave the figures of d3117e1
to the tenth of a picosecond: setup +4.2 ps, hold +8.5 ps at SS and
-10.2 ps at FF, port registers 545.5 to 586.2 ps, 58,998 cells. The stages
from floorplan to global route took 33 minutes (floorplan 179 s,
placement 325 s, tree 602 s, global route 881 s). Its own lines::

    M3         Vertical      2450823       1829331          25.36%
    M5         Vertical      1820388       1357274          25.44%
    [INFO GRT-0102] Start extra iteration 3/20
    Total          9078139       2235070           24.62%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1381505 um
    Timing: setup_worst_slack_SS_ps    -102.3   (before repair)
    Timing: hold_worst_slack_FF_ps     -24.5    (before repair)
        final |      34 |     225 |       82 |      0 |     0 |    +0.0% |    0.353 | ...
    [INFO RSZ-0032] Inserted 849 hold buffers.
    Timing: setup_worst_slack_SS_ps    -41.5
    Timing: setup_tns_SS_ps            -137.5
    Timing: hold_worst_slack_SS_ps     10.9
    Timing: hold_worst_slack_FF_ps     9.6
    Timing: insertion_mean_SS_ps       588.7
    Timing: port_range_SS_ps           551.1 609.9
    Timing: cells                      59924

The route reaches no overflow after 3 congestion passes instead of 6, with
M3 and M5 resources as in the probe. The setup repair ended at +0.4 ps;
the hold repair's 849 buffers and the incremental route after them took
it to -41.5 ps on 9 endpoints, all offer address bits into u_partition_0,
3, 4 and 7 (d3117e1: -9.8 ps after 638 hold buffers). The worst path,
``offer_addr[119]_reg`` to ``u_partition_0``, carries three hold buffers
(``hold29062``, ``hold25362``, ``hold29063``, 72.6 ps) between the
register's QN and the inverter that fans out to the partitions; a
scratch script found all three already in the clock tree's database, so
the tree stage's hold repair put them on the shared part of the net, when
the path still had setup slack on the placement's estimate. They are left
for the ECO's setup repair on the extracted route, whose move list starts
with taking buffers out.

Global route on the partition views with slew limits and derated checks (3d901d5)
---------------------------------------------------------------------------------

``make build/lds_top/5_1_grt.odb LEVEL=lds_top THREADS=8`` from the
floorplan, after the partition's views were written for an input slew of
80 ps with their derates in every input check, and with the top's M7 straps
running on over the partitions (run record Flat timing against the top's
view). Other runs shared the machine. The stages took 55 minutes
(floorplan 180 s, global placement 153 s, placement 219 s, tree 916 s,
global route 1,853 s).

Placement now repairs every partition input to 80 ps. It inserted 1,447
buffers on 1,323 nets over the slew limit, and the placed top has 43,977
cells against 38,604, with setup +23.2 ps against +65.1 ps. The tree stage
gave setup +1.8 ps, hold +9.0 ps at SS and -17.4 ps at FF, port registers
552.5 to 607.9 ps around 575.8 ps at SS, and 62,069 cells (58,998 on
7a07551). Its own lines at global route::

    [INFO GRT-0102] Start extra iteration 2/20
    Total          9062984       2187427           24.14%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1356482 um
    Timing: setup_worst_slack_SS_ps    -111.8   (before repair)
    Timing: hold_worst_slack_FF_ps     -21.2    (before repair)
    [INFO RSZ-0038] Inserted 303 buffers in 278 nets.
        final |     265 |     732 |      182 |      0 |     0 |    +0.0% |  -42.430 |  -132740.7 |     -117.6 |      7 | u_partition_0/test_mode
    [INFO RSZ-0032] Inserted 1020 hold buffers.
    Timing: setup_worst_slack_SS_ps    -42.4
    Timing: setup_tns_SS_ps            -203.9
    Timing: hold_worst_slack_SS_ps     10.5
    Timing: hold_worst_slack_FF_ps     9.7
    Timing: port_range_SS_ps           568.0 630.0
    Timing: cells                      63309

No overflow after 2 passes. Before repair the top now sees the partitions
as flat timing does, and setup reads -111.8 ps against -102.3 ps on
7a07551's kinder views, with TNS of -9,993 ps. After repair, 7 endpoints
miss. The worst three are the ``test_mode`` port into u_partition_0, 3
and 7 (-42.4, -24.1 and -17.1 ps), held by the flow's ``set_max_delay``
of the test port's budget. The worst path between registers is
``offer_addr[64]_reg`` into u_partition_7 at -23.4 ps. The offer
registers stand at their own port's end (112 of the 224 address
registers west of x = 200 um and 112 east of 358 um), so a lane's offer
travels up to about 450 um to the farthest partition's pins. The
specification's offer budget assumed about 250 um from a register in the
spine's centre. The detailed route was started from this database.

Global route on the own clock structure, with the slew repair kept (e17929a)
-------------------------------------------------------------------------------

The top was rebuilt from its placed database of 3d901d5 (43,977 cells) with
the clock structure and scan order of run record "Top clock structure", now
in main, and with ``route_keep_design_repair``: the setup repair keeps the
slew repair's buffers (``-skip_buffer_removal``), and ``repair_design`` runs
again after the timing repairs. The tree stage ran at 7 threads, its repair
session and the global route at 8, beside the partition's rerun.

The tree stage first stopped in ``repair_design`` on ORD-2018 ("Pin is not
ITerm or BTerm or modITerm"). The scan order destroys the 30 buffers that
drove only scan inputs in the database, after the tree's ``insert_buffer``
calls, and the resizer still held one of their pins. The database written
just before the repair ran ``repair_design`` without error in a new
session. The stage now writes ``4_1_tree.odb`` after the scan order and
repairs in a session of its own (``cts_repair_session``, e17929a). Its tree
part ran once in a copy of ``cts.tcl`` that wrote the same database before
``repair_design``; the repair session ran on that database (342 s).

Tree stage::

    Clock: u_partition_0/clk at 376.3 ps, inside 224.4 ps, +28.7 ps from the mean of 572.0 ps at SS
    Scan: hops between clock leaves 9996 before, 987 after; hop length 24186 um before, 40384 um after
    Scan hold: 160 buffers at scan inputs
    [INFO RSZ-0032] Inserted 2719 hold buffers.
    Timing: setup_worst_slack_SS_ps    1.1
    Timing: hold_worst_slack_SS_ps     9.4
    Timing: hold_worst_slack_FF_ps     9.2
    Timing: port_range_SS_ps           552.8 608.8   (mean 571.4)
    Timing: cells                      48659

The tree stage ends with 48,659 cells, against 62,069 on the stock tree of
3d901d5, and 2,879 hold buffers in all against about 18,000.

Global route (768 s)::

    Total          9063190       2194745           24.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1353308 um
    Timing: setup_worst_slack_SS_ps    -122.9   (before repair)
    [INFO RSZ-0038] Inserted 280 buffers in 264 nets.
    [INFO RSZ-0040] Inserted 136 buffers.
    [INFO RSZ-0051] Resized 862 instances: 327 up, 0 up match, 0 down, 535 VT
    [INFO RSZ-0032] Inserted 288 hold buffers.
    [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
    Timing: setup_worst_slack_SS_ps    -8.9
    Timing: setup_tns_SS_ps            -51.4
    Timing: hold_worst_slack_SS_ps     10.0
    Timing: hold_worst_slack_FF_ps     7.7
    Timing: port_range_SS_ps           579.1 628.3   (mean 602.0)
    Timing: port_range_FF_ps           355.0 391.2   (mean 371.3)
    Timing: cells                      49373

No overflow after 3 passes. The setup repair removed no buffer, and the
electrical report after the stage lists no pin over its slew or
capacitance limit, against 140 partition inputs over 80 ps on 3d901d5.
The worst setup path is the ``test_mode`` port into u_partition_3 under
the test port's ``set_max_delay``. The port registers lie 22.9 ps before
and 26.3 ps after their mean at SS, and 16.3 ps before and 19.9 ps after
it at FF. The detailed route was started from this database at 12 threads.

The reference register
----------------------

The sign-off subset of the build of 8a7845b read hold -12.7 ps at SS from
``near_req_addr[14]`` into ``u_near_port.u_queue.entry_data[20]_reg``, where
the flow's final report read +4.9 ps on the same path. The two reports
differ only in the launch: the input delay counts from the register that
``at_mean_arrival`` chose when the constraints were read. Sign-off read
``u_far_port.u_reorder_buffer.entry_data[269]_reg/CLK`` at 552.3 ps (early,
SS), the flow ``u_near_port.allocate_tag[0]_reg/CLK`` at 569.9 ps: 17.6 ps
apart, the difference between the two slacks. Sign-off's registers' mean at
SS is 592.6 ps, as the flow's clock report gives.

Cause: the global route, the ECO and the final stage read the constraints
right after the database, before any parasitics (the tree's repair before
its placement estimate), so the register nearest the mean was chosen on
clock nets with no wire load. Sign-off reads the extraction first. A probe
(scratch script, 4 threads) timed the global route database of e17929a with
its own parasitics and the constraints read after them: hold at SS fell
from the stage's +10.0 ps to +0.7 ps, so the hold repair had worked to a
reference about 9 ps late.

Fix (62af262): ``flow/lib/cts_repair.tcl``, ``route.tcl``,
``eco.tcl`` and ``final.tcl`` read the constraints after the placement
estimate, the global route's parasitics and the extraction. The partition
keeps the old order (``constraints_before_parasitics`` in its clock
settings), because it was closed and signed off with it and its views feed
the top; its rebuild in the new order is open.

The same probe read the slews of sign-off's worst pins at global route.
The detailed route's extraction reads them much higher:

.. list-table:: Slew at SS, global route estimate and sign-off (build of 8a7845b)
   :header-rows: 1

   * - Pin
     - Global route (ps)
     - Sign-off (ps)
     - Limit (ps)
   * - ``wire37740/A`` (scan-out chain)
     - 279.7
     - 400.7
     - 320
   * - ``place34400/A``
     - 258.7
     - 386.5
     - 320
   * - ``output36454/A``
     - 186.0
     - 353.8
     - 320
   * - ``_42010_/A1``
     - 258.3
     - 350.6
     - 320
   * - ``u_partition_6/offer_data[104]``
     - 78.7
     - 88.3
     - 80
   * - ``u_partition_1/offer_data[47]``
     - 71.8
     - 87.9
     - 80

The top's global route now repairs slew and capacitance 20% inside their
limits (``route_slew_margin``, ``route_cap_margin``), which covers the
partition inputs (12 to 22% above their estimate); the long nets' gap, 36
to 90%, is not explained yet.

Run on the corrected reference (``make build/lds_top/5_1_grt.odb
LEVEL=lds_top THREADS=8`` from the placement of 3d901d5, beside the
partition's rebuild at 8 threads). The tree stage also gives registers
more than 40 um from their leaf driver a buffer of their own (record Top
clock structure): 11 such buffers against 2.

Tree stage (167 s, repair session 381 s)::

    Clock: 11 buffers for registers far from their leaf driver
    Clock: u_partition_0/clk at 376.3 ps, inside 224.4 ps, +28.9 ps from the mean of 571.8 ps at SS
    Scan hold: 164 buffers at scan inputs
    [INFO RSZ-0032] Inserted 3392 hold buffers.
    Timing: setup_worst_slack_SS_ps    1.6
    Timing: hold_worst_slack_SS_ps     8.6
    Timing: hold_worst_slack_FF_ps     9.3
    Timing: port_range_SS_ps           552.8 595.0   (mean 571.2)
    Timing: cells                      49346

The tree stage now adds 3,556 hold buffers against 2,879: the repair sees
the request inputs' hold against the register that sign-off chooses.

Global route (1,391 s, beside the partition's route)::

    Total          9063239       2192683           24.19%             0 /  0 /  0
    Timing: setup_worst_slack_SS_ps    -98.9   (before repair)
    Timing: hold_worst_slack_SS_ps     -21.2   (before repair)
    [INFO RSZ-0034] Found 862 slew violations.
    [INFO RSZ-0038] Inserted 1052 buffers in 862 nets.
    [INFO RSZ-0040] Inserted 143 buffers.
    [INFO RSZ-0051] Resized 888 instances: 351 up, 0 up match, 0 down, 537 VT
    [INFO RSZ-0032] Inserted 491 hold buffers.
    [INFO RSZ-0038] Inserted 36 buffers in 32 nets.
    Timing: setup_worst_slack_SS_ps    -15.2
    Timing: setup_tns_SS_ps            -43.1
    Timing: hold_worst_slack_SS_ps     10.3
    Timing: hold_worst_slack_FF_ps     9.7
    Timing: port_range_SS_ps           579.3 619.0   (mean 603.7)
    Timing: cells                      51068

No overflow. The 20% margin put in 1,052 slew buffers against 280, and
the stage ends with 51,068 cells against 49,373. Hold meets its 10 ps
margin at SS (+10.3 ps) and is within 0.3 ps of it at FF, now against the
register that sign-off chooses. Setup misses on the offer paths into the
far partitions: ``offer_op[2]_reg`` into u_partition_3 at -15.2 ps,
``offer_addr[104]_reg`` and ``offer_addr[89]_reg`` into u_partition_7 at
-9.0 and -5.2 ps, then nine endpoints between -3.2 and -0.5 ps; the
``test_mode`` paths under the flow mode's maximum delay meet (+0.2 ps into
u_partition_3). The detailed route was started from this database at 12
threads.
