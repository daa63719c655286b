Sign-off of the routed top
==========================

The first ``signoff run signoff/lds_top.toml -j 6`` on a routed top: the
route of 7a07551 (run record Top detailed routing, droute5), the ECO and
final stages of ad88e36 (swaps only, the route's 31 markers kept), and the
partition rebuilt and signed off at 7a07551. It was started at ad88e36
with the configuration of that commit; the structure and crossings checks
ran again with their own output folders after the configuration changes
of 9691924 (below).

First full run: checks and their items
--------------------------------------

Passed outright: lock, rebuilt, size, design, coverage, bench (16 of 16).
Failed only on the pending row written when the top had no routed
database, so the row goes (``fail pending/*: nothing fails under the
pending row``): antenna (the kit has no antenna rules), placement, grid,
macros, equiv, parasitics, corners, power, ir, rtl, gatesim, exceptions,
constrained and sdc. The IR check's own lines::

    Worstcase IR drop: 4.19e-03 V     (VDD, 0.60% of 0.7 V; limit 1.8%)
    Worstcase IR drop: 4.40e-03 V     (VSS, 0.63%)

Open, with the tool's own lines (shortened)::

    OPEN  slack        34 of 45 items passed
        fail setup/func/SS: -0.002989 ns (at least 0), offer_addr[140]_reg/QN to u_partition_0/offer_addr[140]; 1 of 30374 endpoints miss
        fail hold/func/SS: -0.022186 ns (at least 0), far_req_addr[8] to u_far_port.u_queue.entry_data[14]_reg/D; 79 of 30354 endpoints miss
        fail hold/func/TT: -0.017133 ns ..., 49 of 30354 endpoints miss
        fail hold/func/FF: -0.017812 ns (at least 0), far_req_valid to u_far_port.u_queue.write_pointer[0]_reg/D; 93 of 30354 endpoints miss
    OPEN  electrical   10 of 19 items passed
        fail slew/func/SS: 13 pins over; worst wire20996/A 0.4425 ns (at most 0.32), output20861/A 0.3983 ns (at most 0.32)
    OPEN  clocks       21 of 24 items passed
        fail slew/func/TT: 71.462 ps (at most 60), u_far_port.u_queue.write_pointer[0]_reg/CLK; 6 of 11640 pins over
    OPEN  routing      4 of 12 items passed
        fail shorts: 5 shorts: VDD to net16297 on M7 at 92.688 131.562 um, VDD to net18609 on M7 at 238.800 131.562 um, ...
    OPEN  lvs          6 of 7 items passed
        fail shorts: 1 shorts: VDD to net16297 to net18606 to net18609

The shift and bist modes repeat the func figures. Diagnosis: the hold
misses are on paths from the far request inputs into the far port's
queue, which the ECO no longer repairs; the slew misses are the
repair_design that the ECO left out with the rest of its repair; the
routing and LVS misses are the route's last markers at the partitions'
pin edges (run record Top detailed routing). Each stands on a row of
``signoff/pending`` with its figure.

Configuration found wrong by this run, and mended (9691924)
-----------------------------------------------------------

- structure: 16 constant outputs (``reg_rdata[31:16]``) and 55 unread
  inputs (``reg_wdata[31:9]`` and bits 1:0 of every lane's byte address
  at both ports). The interface document says that unlisted register bits
  read zero and ignore writes, and that bits 1:0 of each lane's address
  are ignored, so each is listed under ``[[allow]]`` with that reason.
  ``--only crossings,structure`` afterwards: structure 7 of 8, failing only
  on its old pending row.
- crossings: 229 crossings in func and 240 in bist had no entry, because
  the entries named the register port's registers by hierarchy
  (``u_reg_front.request_level``), while the synthesized netlist flattens
  them into the top's own names (``request_level_reg``). The entries now
  use the netlist's names, the reset entry covers bist as well as func,
  and ``test_mode`` into the partitions is listed as static (a mode pin,
  low in func and high in shift and bist). ``test_scan_enable`` came out of
  the synchroniser entry, which it did not match. ``--only crossings``
  afterwards: 9 of 10, failing only on its old pending row.

Flat timing through both routed levels (ad88e36)
------------------------------------------------

``make flat-timing`` on the top's and the partition's final netlists and
SPEF, every mode at SS and FF. Its own verdict lines::

    FLAT TIMING FAIL: func at SS: negative slack, port registers 59.8 ps off the mean clock arrival (limit 30.0 ps)
    FLAT TIMING FAIL: shift at SS: port registers 35.8 ps off the mean clock arrival (limit 30.0 ps)
    FLAT TIMING FAIL: bist at SS: negative slack, port registers 59.8 ps off the mean clock arrival (limit 30.0 ps)
    FLAT TIMING FAIL: func at FF: negative slack, port registers 41.5 ps off the mean clock arrival (limit 30.0 ps)
    FLAT TIMING FAIL: shift at FF: negative slack, port registers 46.6 ps off the mean clock arrival (limit 30.0 ps)
    FLAT TIMING FAIL: bist at FF: negative slack, port registers 41.5 ps off the mean clock arrival (limit 30.0 ps)

.. list-table:: Worst slack in ps, from the summaries
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func SS
     - -98.9 (into u_partition_0; u_partition_3, 4, 7 at -83.6 to -97.8)
     - -30.7 (inside the top)
   * - bist SS
     - -138.8
     - -30.7
   * - shift SS
     - +544.8
     - +24.1
   * - func FF
     - +266.4
     - -27.1
   * - shift FF
     - +788.1
     - -31.7

The top's own view reads setup -3.0 ps on the same offer paths, with the
partitions as timing models; the flat view is about 96 ps worse there.
That difference has not been traced; the partitions' own paths hold
(hold +22.3 ps at SS, +6.4 ps at FF inside every partition).

Second run: the build of 3d901d5
--------------------------------

``signoff run signoff/lds_top.toml -j 6`` on the top built from 3d901d5
(partition views with slew limits and derated checks, M7 straps over the
partitions), started at 4be7d40 beside the own checks. It took 64 minutes,
DRC the longest at 3,866 s. The verdict line::

    SIGNOFF FAIL lds_top (not signed off): 24 passed; failed: routing, drc, lvs; open: slack, clocks, electrical, record; not applicable: frozen, antenna, faults

Routing, DRC and LVS failed only on their pending rows, which matched
nothing: the route has no marker, DRC finds no violation in the judged
rules (``drc_violations 0`` on 359 of 1,792 windows), and LVS traces every
net. Those rows are removed (d06b31e, 1f4a3a8), so a run with this pending
list ends OPEN. Structure and crossings pass with the configuration of
9691924. Goals pass: 16 lanes a cycle, 8 atomic lanes with 2 units, and a
die of 175,865.6 um2 against 176,000.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ad88e36
     - Build of 3d901d5
   * - Setup at SS
     - -3.0 ps
     - -21.6 ps, 25 endpoints
   * - Hold at SS, TT, FF
     - -22.2, -17.1, -17.8 ps
     - -11.6, -9.5, -26.8 ps
   * - Slew, SS
     - 13 pins over 320 ps
     - 179 pins, nearly all partition inputs over 80 ps
   * - Clock slew at TT
     - 71.5 ps, 6 pins
     - 62.5 ps, 3 pins
   * - Port registers from the mean
     - 50.9 ps
     - 59.9 ps at FF, 1 register over 58.8
   * - Route markers, DRC, LVS shorts
     - 31, 18, 5
     - 0, 0, 0
   * - IR at the top
     - 0.60% and 0.63%
     - 0.68% and 0.66%
   * - Power
     - 143.1 mW
     - 145.4 mW
   * - Mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 13, 99 and 106)

The setup miss is larger because the top now sees the partition's input
checks with their derates and at 80 ps of slew (run record Flat timing
against the top's view). The slew items list the partition inputs that the
global route's setup repair left over the views' 80 ps.

Sign-off subset on the own clock structure (build of 8a7845b)
-------------------------------------------------------------

The top of e17929a's route (run record Top detailed routing, droute7) took
the ECO of 8a7845b, 567 swaps to SLVT and no route, then its final stage
(49,373 cells). Its final report reads setup -7.7 ps at SS (TNS -26.2 ps)
and hold +4.9 ps at SS and +5.8 ps at FF. A full sign-off run was not
made in this session. The checks that decide timing, slew, routing and
power ran with ``signoff run signoff/lds_top.toml -j 6 --only
slack,clocks,electrical,parasitics,corners,routing,placement,ir,power,goals
--out build/signoff-runs/top_final7``::

    PASS  placement    4 of 4 items passed, 35 s
    OPEN  electrical   10 of 19 items passed, 258 s
    PASS  parasitics   3 of 3 items passed, 259 s
    OPEN  slack        34 of 45 items passed, 260 s
    PASS  corners      14 of 14 items passed, 260 s
    PASS  power        4 of 4 items passed, 426 s
    FAIL  routing      5 of 6 items passed, 837 s
    PASS  ir           2 of 2 items passed, 854 s

    fail setup/func/SS: -0.007714 ns, offer_addr[103]_reg/QN to u_partition_3/offer_addr[103]; 6 of 30374 endpoints miss
    fail hold/func/SS: -0.0127 ns, near_req_addr[14] to u_near_port.u_queue.entry_data[20]_reg/D; 15 of 30354 endpoints miss
    fail hold/func/TT: -0.008137 ns, near_req_addr[14] to u_near_port.u_queue.entry_data[20]_reg/D; 10 of 30354 endpoints miss
    fail hold/func/FF: -0.010872 ns, near_req_data[254] to u_near_port.u_queue.entry_data[798]_reg/D; 75 of 30354 endpoints miss
    fail slew/func/SS: 59 pins over; worst wire37740/A 0.4007 ns (at most 0.32)
    fail rules/Short/M6: 2: _00820_ and inst:u_partition_3 at 537.779 185.104 um, _15848_ and inst:u_partition_7 at 537.746 128.976 um

Against the build of 3d901d5, setup at SS went from -21.6 to -7.7 ps (25
to 6 endpoints), hold at FF from -26.8 ps on 144 scan hops to -10.9 ps on
75 request inputs, and slew from 179 pins over at SS to 59. The hold
misses are now all at the request inputs into the port queues, where the
flow's own report reads +4.9 ps at SS: the flow times the inputs from the
mean clock arrival, and the misses are at queue registers whose clock
arrives late. IR reads 0.68% on VDD and 0.70% on VSS at 144 mW. The
clocks check then ended open on one item, clock slew at TT::

    OPEN  clocks       21 of 24 items passed, 1274 s
    fail slew/func/TT: 81.13 ps (at most 60), u_return_merge.g_lane[3].u_clock_gate.enable_reg/CLK; 18 of 11640 pins over
    ERROR goals        1 of 3 items passed, 0 s

The 18 pins are the return merge's gate enable registers, behind the
buffers that the tree script adds for registers more than 80 um from their
leaf driver; the port registers' arrival passes. The goals check errs
because the subset ran no bench, so the lane rates were not measured; the
die area goal passes.

Flat timing on the same build (``make flat-timing``, 4 threads)::

    mode   corner  setup WNS  setup TNS  hold WNS  hold TNS  boundary setup  boundary hold  port clock off  port limit  view kinder  view harsher  view kinder  view harsher  verdict
    func   SS            1.1        0.0      -4.8      -4.8             1.1           50.6            39.1        30.0         -5.7          17.4         -3.3           3.9  fail
    shift  SS          484.1        0.0      26.4       0.0          9021.9           50.6            36.4        30.0        -17.5         347.6          0.9           5.2  fail
    bist   SS          -62.1     -938.5      -4.8      -4.8           -62.1           50.6            39.1        30.0        111.5          17.4         -3.3           3.9  fail
    func   FF          235.9        0.0      -0.6      -0.6           300.4            9.8            32.6        30.0          1.7          11.5         -0.2           5.0  fail
    bist   FF          235.9        0.0      -0.6      -0.6           300.4            9.8            32.6        30.0         94.1           9.4         -0.2           5.0  fail

Through the boundary, func setup at SS now meets (+1.1 ps, against -45.4 ps
on 3d901d5), and the top's own view agrees with flat timing within 5.7 ps
on setup and 3.3 ps on hold on the 20 worst partition pins of each side,
the view being the harsher. Flat timing fails on hold inside the top
(-4.8 ps at SS), on the port registers' clock (39.1 ps from the mean at
SS, against 30), and in bist on ``test_mode`` into the partitions (-62.1
ps, where the view is 111.5 ps kinder, for the reason listed in the
README).

Third full run: the build of b42508d
------------------------------------

The build folder was made again from the flow files of 4d472a2 (run record
Top detailed routing, "ECO on the rebuilt top"), and the top's ECO of
b42508d swapped 782 cells to SLVT, registers of the setup paths included,
and routed 83 hold buffers (166 nets) to no marker. ``signoff run
signoff/lds_top.toml -j 6`` took 65 minutes and gave SIGNOFF FAIL with 26
checks passed, among them lvs, drc, hold, ir, power, mutants, bench,
gatesim, equiv, levels and goals. Routing and clocks failed only on their
pending rows, written for the earlier builds' markers and clock slew,
which now matched nothing; those rows were removed (e0b805a). Open:

- slack: setup -5.059 ps at SS in func and bist, one endpoint,
  ``offer_addr[104]_reg/QN`` to ``u_partition_7/offer_addr[104]``; hold
  +11.7 ps at SS and +7.5 ps at FF; setup at FF +259.7 ps.
- electrical: 9 pins over the 320 ps slew limit at SS, 8 at TT and FF, in
  func and shift; worst ``place34944/A`` 360.3 ps and ``place34906/A``
  353.9 ps, each at the end of a long net from a placement buffer.
- record: no ``--record`` run, since the run failed.

The final database had 51,151 cells. The log of this run was lost with the
build machine; the figures above are those read from it when it ran.

Own checks on the same build (``make own-checks``): SLVT share 6.0% in
the partition, 8.0% in the top and 6.3% over the design; partition start
utilization 45.8%; flat IR passes (worst VDD drop 0.775% in u_partition_7's
placement, VSS about 0.76%). Flat timing fails:

- func at SS: setup +9.2 ps, hold +14.0 ps; the top's own view 7.4 ps
  harsher than flat timing on the worst partition pins.
- bist at SS: setup -67.7 ps (TNS -1,696.4 ps) on ``test_mode`` into the
  partitions, where the view is 104.6 ps kinder.
- func at FF: setup +250.5 ps, hold +6.4 ps.
- port registers 33.4 ps from their mean clock arrival, against 30 ps.

Scan shift and the netlist BIST were not confirmed on this build.

Fourth full run: the build of db649af
-------------------------------------

Both levels were built from an empty folder on a new machine: the
partition at 8 threads (``make final LEVEL=lds_partition THREADS=8`` and
its views), the top at 12 (``make final LEVEL=lds_top THREADS=12``). The
partition, the top's tree, global route and detailed route gave the figures
of the build of b42508d pass for pass. The top's ECO (db649af) swaps 782
cells, sizes up 7 on the last offer path and routes 83 hold buffers; its
route went 117, 15, 3 and 0 markers (run record Top detailed routing).
The final stage's report: setup +4.4 ps at SS and +259.7 ps at FF, hold
+11.7 ps at SS and +7.5 ps at FF, 51,151 cells.

``signoff run signoff/lds_partition.toml -j 3 --record`` at 1dafaaa, with
the bench's new test_mode case: SIGNOFF PASS, 28 checks, bench 15 of 15,
mutants 30 of 30 and 16 of 20; ``runs/signoff.csv`` unchanged.

``signoff run signoff/lds_top.toml -j 6 --record`` at 803ec09 (sign-off
configuration and pending list of that commit) took 53 minutes (drc
3,077 s)::

    SIGNOFF OPEN lds_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, faults, record

Slack passed in every mode and corner: setup +4.4 ps at SS, +175.8 ps at
TT and +258.7 ps at FF (func and bist; shift +486.7 ps at SS), hold +11.0,
+11.8 and +6.5 ps. Mutants 29 of 30 and 17 of 20, bench 16 of 16, drc,
lvs, ir, power (144.3 mW), clocks (port skew 28.9 ps) and every other
check passed. Electrical, open on its pending row::

    fail slew/func/SS: 9 pins over; worst place34944/A 0.3603 ns (at most 0.32), place34906/A 0.3539 ns (at most 0.32)
    fail slew/func/TT: 8 pins over; worst place34944/A 0.354 ns (at most 0.32)
    fail slew/func/FF: 8 pins over; worst place34944/A 0.3509 ns (at most 0.32)

The run wrote the top's 25 figures to ``runs/signoff.csv`` (6fa4eb8).

Own checks on the same databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four-state, scan shift (48 chains and 35,328 flops at the top, 4 chains in
the partition) and netlist BIST (5 of 5 at both levels) pass; SLVT share
6.0% in the partition, 8.0% in the top, 6.3% in the design (22,868 of
364,319 cells); partition start utilization 45.8%. Flat IR passes: worst
0.796% on VDD and 0.921% on VSS, both in the top by the clock root, at
273.25 mW (1.25 times the workload's 116.2 mW of logic and 64 SRAMs at
1.6 mW). ``make flat-timing``::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS boundary setup  boundary hold port clock off  port limit  view kinder  view harsher view kinder view harsher  verdict
    func   SS           16.4          0.0       14.0          0.0           16.4           55.4          33.4        30.0         -7.4          15.4        -3.3          6.3  fail
    shift  SS          485.4          0.0       26.1          0.0         9045.3           56.4          30.0        30.0          7.8         335.3         0.8         14.8  fail
    bist   SS          -67.8      -1697.3       14.0          0.0          -67.8           55.4          33.4        30.0        104.6          12.9        -3.3          6.3  fail
    func   FF          250.5          0.0        6.4          0.0          293.2           16.3          33.5        30.0         -0.2           7.3        -1.0          4.4  fail
    shift  FF          739.5          0.0       10.1          0.0         9433.4           17.1          35.4        30.0          5.9         193.9        -0.3          7.3  fail
    bist   FF          250.5          0.0        6.4          0.0          293.2           16.3          33.5        30.0         89.1           5.8        -1.0          4.4  fail

Through the boundary every mode meets but bist at SS. The port registers'
clock (func SS)::

    registers 35291 mean_ps 602.1 min_ps 566.7 max_ps 637.5 port_registers 3223 port_mean_ps 588.5 port_min_ps 568.7 port_max_ps 627.4 port_spread_ps 58.7 port_off_mean_ps 33.4

The flat mean takes in the partitions' 32,000 registers as well as the
top's; the final stage's own view of the top (its 3,147 port registers
from 568.7 to 614.8 ps, mean of the top's registers 597.6 ps) is within
28.9 ps, which is why the top's sign-off passes its clocks check.

The bist miss is ``test_mode`` into the partitions. With the branch
constraint that bounds the paths through the partitions' ``test_mode``
pins to two core periods (0edde00), ``scripts/flat_timing.tcl`` with
``FLAT_MODES=bist FLAT_CORNERS=SS`` on the same databases read setup
+16.4 ps, hold +14.0 ps, the view 7.4 ps harsher than flat timing, and
failed only on the port registers (33.4 ps). Its premise is checked by
``make test-mode-idle``: in all 12 bench runs, 64 changes of the banks'
``test_mode`` and 192 cycles judged, no bank read or drained within three
cycles of a change, and a controller that passes ``test_mode`` before the
drain fails it.

With 0edde00's constraints on the same databases, ``signoff run
signoff/lds_top.toml --only exceptions,constrained,sdc,slack -j 4 --out
...`` passed all four (slack 45 of 45, exceptions 3 of 3, constrained 26
of 26, sdc 30 of 30). The top has not been rebuilt with them.

Fifth full run: the build of eef248a
------------------------------------

Both levels were built from an empty folder with the barrier mend
(eef248a), the shift constraints that hold every clock gate's SE at 0
(3298f44) and the bound on ``test_mode`` through the partitions (0edde00);
the route and ECO are in the run record Top detailed routing, "The build
of eef248a".

``signoff run signoff/lds_partition.toml -j 3 --record`` at 728707c:
SIGNOFF PASS, 28 checks. The shift constraints' case analysis on the clock
gates adds one exception (7, in ``runs/signoff.csv``). Shift now clocks
every register behind a gate and reads setup +4,806.6 ps at SS and
+4,880.2 ps at FF, hold +20.4 ps at SS and +6.4 ps at FF; func and bist
read setup +9.7 ps at SS and hold +6.4 ps at FF, as before.

The top's first full run at d83585a failed crossings (10 of 11)::

    shift	reg_rst_n	asynchronous	u_reg_front.u_reset_sync.first_stage_reg	reg_clk	UNLISTED

The reset entry named only func and bist. It now names shift too, and
``signoff run --only crossings`` passed 11 of 11; the full run was stopped
and started again at 500efed (``-j 8 --record``)::

    SIGNOFF OPEN lds_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, faults, record

It took 59 minutes (drc 3,423 s). Bench 16 of 16, coverage, mutants 29 of
30 and 17 of 20, drc, lvs, ir, power (145.0 mW), clocks (port skew 29.5
ps) and every other check passed, and the run wrote the top's 25 figures
to ``runs/signoff.csv``. Slack passed 45 of 45: setup +5.2 ps at SS, +163.2 ps at TT and +252.2 ps
at FF in func and bist, shift +494.3 ps at SS and +757.4 ps at FF; hold
+10.3, +12.1 and +10.0 ps in every mode. Crossings passed with the
``test_mode`` entry under scheme ``other``. Electrical, open on its
pending row, has 9 pins over 320 ps at SS::

    _45943_/A        0.320000    0.402064   -0.082064 (VIOLATED)
    place34948/A     0.320000    0.370244   -0.050244 (VIOLATED)
    place34951/A     0.320000    0.352707   -0.032707 (VIOLATED)

``_45943_`` is a NOR2 in the south edge channel on the register port's
read data into ``read_data[11]_reg``, driven by a BUFx3 at the spine 132
um away over partition 5; the others are scan nets of the same shape, as
in the earlier builds.

Own checks on the same databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan shift (48 chains and 35,328 flops at the top, 4 chains in the
partition) and netlist BIST (5 of 5 at both levels) pass; SLVT share 6.0%
in the partition, 7.1% in the top, 6.2% in the design (22,463 of 364,809
cells); partition start utilization 45.8%. Flat IR passes: worst 1.016% on VDD at the top's register clock root and 0.836% on VSS in the top, at 274.14 mW (1.25 times 116.91 mW of logic and 64 SRAMs at 1.6 mW). ``make flat-timing``::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS boundary setup  boundary hold port clock off  port limit  view kinder  view harsher view kinder view harsher  verdict
    func   SS           -0.3         -0.3       16.1          0.0           14.4           49.9          35.7        30.0         -5.4          14.9        -2.1          7.3  fail
    shift  SS          489.1          0.0       17.4          0.0         5360.9           49.9          35.7        30.0         -0.9          12.8        -2.1          7.3  fail
    bist   SS           -0.3         -0.3       16.1          0.0           14.4           49.9          35.7        30.0         -5.4          14.9        -2.1          7.3  fail
    func   FF          242.1          0.0        6.4          0.0          326.0           13.2          28.6        30.0         -1.5          12.5        -1.2          5.2  pass
    shift  FF          747.4          0.0        6.4          0.0         5561.5           13.2          28.6        30.0         -1.7           6.7        -1.2          5.2  pass
    bist   FF          242.1          0.0        6.4          0.0          326.0           13.2          28.6        30.0         -1.5          12.5        -1.2          5.2  pass
    FLAT TIMING FAIL: 3 of 6 sessions failed or missed timing

Shift now clocks every register (the session's check passes in every
mode), and its view is no longer kinder than flat timing. At FF every mode
passes. At SS func and bist miss setup by 0.3 ps on ``far_req_valid`` to
``far_req_ready_reg``, and the port registers are 35.7 ps from the mean::

    registers 35291 mean_ps 596.1 min_ps 560.4 max_ps 639.9 port_registers 3219 port_mean_ps 578.5 port_min_ps 560.4 port_max_ps 629.8 port_spread_ps 69.3 port_off_mean_ps 35.7 limit_ps 30.0

Both come from the mean: the far port's input budget is referred to the
whole design's mean arrival, 6.1 ps later than the top's own (590.0 ps),
and the top's port taps aim at the top's own mean. bist meets across the
boundary with the bound on ``test_mode`` (+14.4 ps). The flat check on
unclocked registers fails on the shift constraints from before 3298f44
(``tests/cases/shift_gates_closed.sdc`` on the placed netlists: "There
are 43959 unconstrained endpoints") and passes on the current ones.

Sixth full run: the ECO of ddfabaa
----------------------------------

The top's ECO and final stages ran again at ddfabaa on the route of the
build of eef248a (run record Top detailed routing, "ECO against the whole
design's mean, with channel repeaters"); the partition is the build of
eef248a. A rerun of the partition's extraction, ECO and final stage at the
new flow files in a scratch folder gave the same netlist and DEF, and a
SPEF that differs only in its date.

The first ``signoff run signoff/lds_top.toml -j 8 --record`` was stopped
after its electrical check::

    FAIL  electrical   19 of 20 items passed, 353 s
            fail pending/*: nothing fails under the pending row lds_top:electrical: remove the row

No pin is over its slew limit in any mode or corner any more, so the row
was removed (71a8d65) and the run started again.

That run ended with the levels check::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lds_partition: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL lds_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

The build folder held no partition run any more, and without it the power
check counted the top alone (26.5 mW). Every other check passed, drc and
lvs included. ``signoff run signoff/lds_partition.toml -j 10 --record`` at
92cf518 then gave SIGNOFF PASS with 28 checks and the partition's figures
of the build of eef248a unchanged in ``runs/signoff.csv``.

The top's slack in that run, which its next run repeats (func and bist
alike)::

    setup/func/SS         0.000931 ns  u_far_port.u_reorder_buffer.entry_data[1845]_reg/QN to test_scan_out[40]
    setup/func/SS (reg)   0.001806 ns  offer_valid[4]_reg/QN to u_partition_3/offer_valid[4]
    hold/func/SS          0.00215 ns   far_req_be[5] to u_far_port.u_queue.entry_data[1229]_reg/D
    hold/func/FF          0.001667 ns  far_req_addr[102] to u_far_port.u_queue.entry_data[96]_reg/D
    setup/shift/SS        0.49285 ns   rst_n to u_reset_ctrl.u_sync.first_stage_reg/D
    slew/func/SS          0 pins over; worst u_partition_2/offer_data[43] 0.0773 ns (at most 0.08)
    port_skew/func/SS/clk 0.026107 ns (at most 0.0588), near_req_ready_reg/CLK at 0.6175, mean 0.5914

The scan path to ``test_scan_out[40]`` runs through the channel repeaters
``channel_buffer_44`` to ``_50``: the channel repair exempted the scan
output ports from its slack bar, and func times them at the core clock.
The hold paths are the far port's inputs into the queue entries, whose
leaves the ECO delayed.

Own checks on the same databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan shift at the top (48 chains, 35,328 flops) and netlist BIST at the top
(5 of 5) pass; SLVT share 6.0% in the partition, 7.3% in the top, 6.2% in
the design (22,597 of 364,983 cells); partition start utilization 45.8%.
The top's own port registers lie 26.1 ps from its mean at SS and 22.9 ps at
FF (``scripts/clock_ports.tcl``). Flat IR passes (run record Flat IR).
``make flat-timing``::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS boundary setup  boundary hold port clock off  port limit  view kinder  view harsher view kinder view harsher  verdict
    func   SS            1.6          0.0        8.5          0.0           12.2           56.0          28.8        30.0         -5.2          14.6        -2.4          5.5  pass
    shift  SS          492.1          0.0        8.6          0.0         5310.1           56.0          28.8        30.0          5.3          19.1        -2.4          5.5  fail
    bist   SS            1.6          0.0        8.5          0.0           12.2           56.0          28.8        30.0         -5.2          14.6        -2.4          5.5  pass
    func   FF          241.7          0.0        5.0          0.0          332.3           16.3          26.2        30.0         -4.1          12.5        -1.2          5.0  pass
    shift  FF          748.2          0.0        5.0          0.0         5569.0           16.3          26.2        30.0         -2.9           7.9        -1.2          5.0  pass
    bist   FF          241.7          0.0        5.0          0.0          332.3           16.3          26.2        30.0         -4.1          12.5        -1.2          5.0  pass
    FLAT TIMING FAIL: 1 of 6 sessions failed or missed timing

No session has negative slack. The port registers at SS lie from 566.2 to
619.5 ps about a mean of 595.0 ps (28.8 ps, against 35.7 before), at FF
from 349.4 to 392.4 ps about 375.5 ps (26.2 ps, against 28.6)::

    Clock ports, flat func at SS: corner SS registers 35291 mean_ps 595.0 min_ps 566.2 max_ps 634.6 port_registers 3219 port_mean_ps 583.1 port_min_ps 566.2 port_max_ps 619.5 port_spread_ps 53.3 port_off_mean_ps 28.8 limit_ps 30.0
    Clock ports, flat func at FF: corner FF registers 35291 mean_ps 375.5 min_ps 349.4 max_ps 406.2 port_registers 3219 port_mean_ps 362.6 port_min_ps 349.4 port_max_ps 392.4 port_spread_ps 43.0 port_off_mean_ps 26.2 limit_ps 30.0

The one miss is the view bar in shift at SS. The 20 worst partition pins
in shift are scan pins with 5.3 to 5.5 ns of slack; on the partitions' scan
outputs the top's view reads 3.6 to 5.3 ps more slack than flat timing
(``u_partition_0/test_scan_out[3]``: 5,439.2 ps flat, 5,444.5 ps in the
view), and on their scan inputs 11.6 to 19.1 ps less. Flat timing counts
the output budgets from the whole design's mean, 3.6 ps after the top's own
(591.4 ps) now and 6.1 ps on the build of eef248a, when the same pins read
the view 0.9 ps harsher. The cause inside the view's arcs was not traced.

The top's full run, with the partition's run in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lds_top.toml -j 8 --record`` at 92cf518, after the
partition's run::

    PASS  power        4 of 4 items passed, 551 s
            note: each lds_partition counts with the 14.82 mW of its own run
    PASS  drc          3 of 3 items passed, 3445 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lds_top: 30 passed; not applicable: frozen, antenna, faults, record

It took 59 minutes and wrote the top's 25 figures to ``runs/signoff.csv``:
power 145.1 mW, setup +0.9 ps and hold +1.7 ps, the slack as in the run
before. Both levels now give SIGNOFF PASS on these databases. The rebuild
of both levels from a clean checkout (``make signoff``) has not been run on
these flow files.

``make own-checks-bad`` on the same databases first failed two of its own
cases. The shift case with the clock gates' SE left at 1 read the final
SPEF against the placed netlists and stopped on 30,698 drivers without
parasitics instead of on its unclocked registers; it now names no SPEF.
The late port clock case found no resistor of its net, because the SPEF's
resistor lines end in a space; its pattern now allows one. At 3c2a9cf every
damaged input failed for its own reason, and the late port clock read
498.7 ps off the mean.

Seventh full run: the views' clock slew, on the same layout
-----------------------------------------------------------

The partition's views were written again at 094c639 for the clock slew that
the top delivers at the partitions' clk pins (run record Flat timing against
the top's view, "The views' clock slew"); the partition's layout and the
top's databases are those of the build of ddfabaa.

``signoff run signoff/lds_top.toml -j 6 --record`` at 094c639 (75 minutes,
beside the top's rebuild)::

    PASS  electrical   ... slew/func/SS 0 pins over; worst u_partition_5/clk 0.01793 ns (at most 0.02)
    PASS  drc          3 of 3 items passed, 4481 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lds_top: 30 passed; not applicable: frozen, antenna, faults, record

The slack that the top's own paths bound is unchanged (output setup +0.9 ps
to ``test_scan_out[40]`` and hold +2.2 ps at SS, hold +1.7 ps at FF). Setup
into the partitions no longer binds: the worst register path at SS is now
``far_req_valid`` to ``far_req_ready_reg`` at +4.8 ps, where the path into
``u_partition_3`` read +1.8 ps on the old views. The clk pins now carry
their maximum transition, and the worst pin against its limit is
``u_partition_5/clk``, 17.9 ps against 20 at SS. Power (145.1 mW) and the
other figures in ``runs/signoff.csv`` are unchanged.

IR drop reads 0.744% on VDD and 0.642% on VSS. The README had given 0.714%
and 0.537% for the run at 92cf518. Those figures came from an earlier run
at that commit whose report was kept: it failed its levels check, because
the partition's sign-off run was not yet in the build folder, and without
that run the partitions' power counted as zero::

    note: the power of lds_partition is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    0.71357 % (at most 1.8), 4.99 mV at clkbuf_register_root (278.964, 157.68)
    0.53743 % (at most 1.8), 3.76 mV at clkbuf_1_0__f_u_near_port.u_offer_loop.offer_clk (32.076, 133.65)

That run's power was 26.5 mW. The passing run at 92cf518, like the one at
094c639, counted each partition at the 14.82 mW of its own run (145.1 mW
in all); its IR figures were not kept. At 094c639 the worst VSS drop lies
in ``u_partition_0``::

    0.74371 % (at most 1.8), 5.21 mV at clkbuf_register_root (278.964, 157.68)
    0.64171 % (at most 1.8), 4.49 mV at u_partition_0 (82.728, 245.904)

The flat timing script on the same databases, with the new views in the
top's view sessions (``FLAT_OUT=build/flat_timing_views_ddfabaa``, 37
minutes at 4 threads)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS boundary setup  boundary hold port clock off  port limit  view kinder  view harsher view kinder view harsher  verdict
    func   SS            1.6          0.0        8.5          0.0           12.2           56.0          28.8        30.0          0.5           8.8         2.6         11.8  pass
    shift  SS          492.1          0.0        8.6          0.0         5310.1           56.0          28.8        30.0         -1.0          13.4         2.6         11.8  pass
    bist   SS            1.6          0.0        8.5          0.0           12.2           56.0          28.8        30.0          0.5           8.8         2.6         11.8  pass
    func   FF          241.7          0.0        5.0          0.0          332.3           16.3          26.2        30.0         -1.6           9.8         1.5          7.9  pass
    shift  FF          748.2          0.0        5.0          0.0         5569.0           16.3          26.2        30.0         -1.6           7.3         1.5          7.9  pass
    bist   FF          241.7          0.0        5.0          0.0          332.3           16.3          26.2        30.0         -1.6           9.8         1.5          7.9  pass
    FLAT TIMING PASS

The flat sessions repeat those of the build of ddfabaa to the tenth of a
picosecond, as they read neither view. ``make flat-timing
FINAL_TOP=<kept copy of the build of ddfabaa>`` at 64cb0b0 then gave the
same table to the tenth of a picosecond and ``FLAT TIMING PASS`` (38
minutes, beside the top's rebuild).

``make handoff THREADS=3`` on the same databases (``HANDOFF_BUILD_lds_top``
set to the kept copy of the build of ddfabaa, 17 minutes) wrote every view
of both levels and then stopped on its own check of the partition's views::

    FAIL  lds_partition_SS.lib is not the view that the top's final stage read (/var/cache/kowloon-lds/keep/lds_top_ddfabaa/6_final.inputs)
    FAIL  lds_partition_FF.lib is not the view that the top's final stage read (/var/cache/kowloon-lds/keep/lds_top_ddfabaa/6_final.inputs)

The top's layout and its own views were made on the partition's views of
before 094c639, so the hand-off at this commit is not consistent until the
top's ECO and final stages, or the whole top, run again on the new views.
``make handoff-check`` was not run.
