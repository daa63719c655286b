Kowloon-LDS
===========

Kowloon-LDS is the shared local memory and barrier block of a GPU
compute-unit pair: 64 KB in 32 banks and 16 barrier slots, reached by a near
unit and, over a retimed link, a far unit, each with one 8-lane request port.
It is built in ASAP7 for 850 MHz at the SS corner and handed over as two hard
levels. `lds_partition` holds four banks with eight `fakeram7_256x32` macros
and is placed eight times. `lds_top` holds the two port sections, the return
merge, the barrier, the register port, the test access controller and the
power grid from the package bumps.

![lds_top routed](runs/lds_top_final.png)

The routed top with the 52 um spine (558 x 315 um, final database of
ad88e36 on the route of 7a07551): the eight partitions facing the spine,
whose two ends hold the reorder buffers and retry storage, and the port
columns at the west and east edges, drawn by `scripts/layout_picture.py`.
Cell density is in grey. Its GDS, every layer drawn by
`scripts/gds_picture.py`, is in `runs/lds_top_gds.png`; there the M8 and
M9 mesh covers the die. The same top after global routing on 360d15a is in
`runs/lds_top_grt.png`, and with the plan's 40 um spine, placed, in
`runs/lds_top_placed.png` (766df22).

![Routed lds_partition](runs/lds_partition_gds.png)

The routed partition's GDS (125 x 125 um, built at 7c4dcf1): the eight SRAMs
along the north edge, which the kit ships as empty cells, the top's M6 bands
free of the partition's wires, and the cells and their wiring below. The
placement density of the same run is in `runs/lds_partition_grt.png`.

Status
------

The design is not signed off as a whole. `lds_partition` is: its full
sign-off run ends in SIGNOFF PASS. `lds_top` is routed and has its
GDS, SPEF and netlist from make (final of ad88e36), but does not sign
off: its first full sign-off run fails on setup (-3.0 ps), hold (-22.2 ps
at SS, -17.8 ps at FF), slew and the route's last 31 markers, each listed
in `signoff/pending`. The figures below name their commits; the README
text is at the commit that adds `runs/top_signoff.rst`. This is the first full pass from RTL towards GDS,
run to find the misses. The RTL is frozen at f9f5299 (the specification,
RTL freeze).

- `lds_partition` is routed with no violation left by the router, and has
  its final database, SPEF, netlist, GDS and views from the final database,
  all from make. Its ECO swapped 283 LVT cells on its setup paths to their
  SLVT flavour, which has the same footprint, so no wire changed: setup at
  SS went from -19.3 to +7.0 ps (run record "Partition ECO").
  `signoff run signoff/lds_partition.toml --record` at 2c00013: SIGNOFF
  PASS, 27 checks pass, among them DRC, LVS, the bench on the final
  netlist, equivalence, crossings, slack (setup +9.7 ps, hold +6.4 ps), IR
  (0.265%), power (14.82 mW) and clocks; `runs/signoff.csv` holds its
  figures (9e73273). That database was built by the branch partition-eco
  (7c4dcf1, merged at f23b0f0). On a machine whose build folder was empty,
  HEAD's flow (a069bab) rebuilt the partition from its sources through the
  same detailed route passes (11,824 violations after the first, none after
  the eighth, 89 minutes at 8 threads) to the same final figures: setup
  +7.0 ps at SS, hold +14.9 ps at SS and +6.1 ps at FF, 39,146 cells (run
  record "Partition ECO"). `signoff run signoff/lds_partition.toml -j 3` on
  that rebuild at bcd9e12:
  SIGNOFF PASS, 28 checks, setup +9.7 ps, hold +6.4 ps, power 14.82 mW,
  the figures of 2c00013; it was not recorded again. On a new machine at
  7a07551 the partition was built again from an empty folder at 14 threads
  (detailed route 23 minutes, the same eight passes to none) to the same
  final figures, and `signoff run signoff/lds_partition.toml -j 3` gave
  SIGNOFF PASS with 28 checks, setup +9.7 ps and hold +6.4 ps.
- `lds_top` is synthesized with the column merge and floorplanned with a
  52 um spine (die 558.144 x 315.090 um, 94a57db), since with the plan's 40
  um spine its global route left 160 overflows in the spine's middle (run
  record "Top global routing on the ECO'd partition views"). Two defects
  of the tree stage's balancing were found and fixed (efffb48), the tree's
  buffers are fixed in place before the hold repair, and the tree's nets
  are named apart from its instances (d3117e1). The tree puts the port
  registers within 545.5 to 586.2 ps at SS around 565.6 ps, with setup
  +4.2 ps, hold +8.5 ps at SS and -10.2 ps at FF (run record "Top clock
  tree").
- The top's grid joined each row's rail to each M7 strap with two cuts a
  level, whose 0.37 um pads on M3 and M5 closed a ninth of those layers,
  and its detailed route took 3 hours 47 minutes for eight passes, left 60
  markers, 33 of them on M3 against those stacks, and ran out of memory in
  a ninth pass (d3117e1's global route, run record "Top detailed
  routing"). With one cut a level (7a07551) the global route reaches no
  overflow after 3 passes instead of 6 and reads setup -41.5 ps at SS after
  repair (-9.8 ps with two cuts), and the detailed route takes 85 minutes
  at 14 threads and ends after its eighth pass with 31 markers, none on
  M3: 22 at the pin edges of u_partition_4, 5 and 6 where an M7 VDD strap
  ends at the partition's edge, 4 at the east edge of u_partition_7, 2
  between clock nets and the grid in the east end (run record "Top
  detailed routing", droute5). Flat IR on the clock tree database with
  this grid reads 0.776% on VDD and 0.890% on VSS against 3%.
- The top's ECO. The full repair on the routed top (setup -63.0 ps at SS
  to +0.1 ps, then 720 hold buffers) left its route at 7,150 markers and
  stopped twice on a scan pin without an access point (DRT-1231); it was
  stopped after 58 minutes. The ECO now takes the partition's swaps to
  SLVT flavours of the same footprint, which keep every wire: 179 cells
  take setup at SS from -63.0 to -3.0 ps; hold at FF stays at -8.0 ps. It
  then closes 6 M7 columns over the partitions at the marked strap ends,
  takes out the grid's stacks under 2 supply markers and routes the 10
  marked nets again (run record "Top detailed routing", "ECO on the routed
  top").
- The project's own checks on the final databases of both levels
  (after_final runs at ad88e36, partition of 7a07551): scan shift passes
  through all 48 chains of the top's final netlist and the partition's 4,
  and the netlist BIST finds all 5 planted faults at both levels; the SLVT
  share is 3.2% at the top and 5.6% over the design. Flat timing through
  both routed levels fails: func at SS setup -98.9 ps on the boundary
  paths into u_partition_0, 3, 4 and 7 (TNS -4,953.6 ps), hold -30.7 ps
  inside the top (TNS -1,530.1 ps), and at FF hold -27.1 ps; the port
  registers lie up to 59.8 ps from the mean clock arrival at SS, against
  the script's 30 ps. Flat IR on both final databases passes: 0.791% on
  VDD and 0.908% on VSS at worst, against 3%.
- `signoff run signoff/lds_top.toml -j 6` on the routed top (run record
  "Sign-off of the routed top"): SIGNOFF FAIL at ad88e36,
  7 checks passed: lock, rebuilt, size, design, bench (16 of 16),
  coverage and mutants. Fourteen more (placement, grid, macros, equiv,
  rtl, gatesim, parasitics, corners, power at 143.1 mW, IR at 0.60% on VDD
  and 0.63% on VSS against 1.8%, exceptions, constrained, sdc and levels;
  antenna has no rules in the kit) failed only because their pending rows,
  written while the top had no routed database, now matched nothing; those
  rows are gone. Structure and crossings failed on the configuration,
  mended in 9691924 and passed in runs of their own but for those old
  rows. Open on rows of `signoff/pending`, each with its figure: slack
  (setup -3.0 ps, hold -22.2 ps at SS and -17.8 ps at FF), electrical (13
  pins over the slew limit), clocks (clock slew at TT 71.5 ps against 60),
  routing, DRC and LVS (the route's last markers and 5 M7 shorts), the
  atomic rate goal and the record row. The full run has not been repeated
  with the new pending list.

Figures are from the commits named in the table. `runs/runs.csv` lists every
run that decided something, and the run records beside it give the tool's
own lines.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench at both levels | every run passes | 12 of 12 runs pass at each level | `make bench`, f9f5299 |
| Conflict-free load and store rate | 16 lanes a cycle | 16.0 | bench `test=throughput`, f9f5299 |
| FP32 atomic rate | 16 lanes a cycle (8 accepted with 2 atomic units) | 8.0 | bench `test=workload`, f9f5299 |
| Load latency | at most 8 cycles, 7 expected | exactly 7 at both ports | bench `test=latency`, 2c568ce |
| Coverage | 90% of lines and branches | `lds_top` 99.5% and 99.1%, `lds_partition` 99.2% and 98.7% | `make coverage`, f9f5299 and fadff80 |
| Mutants caught, `lds_top` | 26 of 30, 14 of 20 in control logic | 29 of 30 (2 more proved equivalent), 18 of 20 (28 of 30 and 17 of 20 before the bench's BIST run-length check and store groups) | `signoff run --only mutants -j 1`, a3e6990 (before: `make mutants`, f9f5299) |
| Mutants caught, `lds_partition` | 26 of 30, 14 of 20 in control logic | 29 of 30 (3 more proved equivalent), 16 of 20 | `signoff run --only mutants -j 1`, a3e6990 (the full run at 2c00013 gave 30 of 30 and 15 of 20) |
| Four-state simulation | no control output unknown after reset | none at either level | `make four-state`, fadff80 |
| Protocol models | each under 5 minutes, no error | both pass, no refusal without bound | `make model`, cc13520 |
| Partition cells at synthesis | about 25,000 | 33,382 (2 atomic units) | flow synthesis, 914f8a6 |
| Top cells at synthesis | 32,000 at most | 32,319 | flow synthesis, f9f5299 |
| Partition start utilization | 46% | 45.8% | `scripts/start_utilization.tcl`, 6cfaa82 |
| SLVT share | at most 28% of the cells | partition 6.0%, top 3.2% (final, after the ECO's 179 swaps), whole design 5.6% | `make design-figures` on the final databases, ad88e36 (partition rebuilt at 7a07551) |
| Partition placed WNS at SS | -59 ps or better | -4.5 ps (TNS -16.6 ps, hold +18.5 ps) | place at density 0.50, 766df22 |
| Partition after its tree, SS | no negative slack | setup -3.1 ps, hold +14.4 ps (FF +7.5 ps) | cts, 766df22 |
| Partition at global route, SS | no negative slack, no overflow | setup -3.0 ps, hold +17.3 ps (FF +9.1 ps), no overflow | grt, 766df22 |
| Partition insertion and port registers at SS | registers at ports within 5% of the period of their mean | insertion 230.2 ps, port registers 206.0 to 250.1 ps | cts, 766df22 |
| Partition detailed route | no violation | 0 after 8 passes (98 minutes at 8 threads) | route, 766df22 |
| Partition routed and extracted, SS and FF | no negative slack | setup +7.0 ps at SS after the ECO (-19.3 ps before it); hold +14.9 ps at SS, +6.1 ps at FF | final, 7c4dcf1 |
| Partition insertion and port registers, routed, SS | registers at ports within 5% of the period of their mean | insertion 224.4 ps, port registers 204.4 to 252.3 ps | final, 7c4dcf1 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +9.7 ps, hold +6.4 ps, IR 0.265% against 0.6%, power 14.82 mW, port register skew 27.8 ps at SS against 58.8 ps | `signoff run signoff/lds_partition.toml --record`, 2c00013 |
| Top placed WNS at SS, 40 um spine | -59 ps or better | +106.1 ps (hold +18.8 ps) on the ECO'd partition views | place, 9b7b900 |
| Top placed WNS at SS, 52 um spine | -59 ps or better | +65.1 ps (hold +19.1 ps) on the final partition views | place, 360d15a (equal to the probe spine52 on 9b7b900) |
| Top after its tree, SS and FF, 40 um spine | no negative slack | setup +24.3 ps; hold +7.5 ps at SS, +5.8 ps at FF | cts, 9b7b900 |
| Top port registers at SS, 40 um spine | within 5% of the period of their mean | 487.0 to 554.7 ps around 511.5 ps | cts, 9b7b900 |
| Top after its tree, 52 um spine | no negative slack; port registers within 5% of the period of their mean | setup +4.2 ps; hold +8.5 ps at SS, -10.2 ps at FF; port registers 545.5 to 586.2 ps around 565.6 ps (524.0 to 697.5 ps before the balancing fixes, 94a57db) | cts, 360d15a |
| Top global route | no overflow | one cut a level in the grid's stacks: none after 3 congestion passes; after repair setup -41.5 ps at SS (TNS -137.5 ps), hold +10.9 ps at SS and +9.6 ps at FF, port registers 551.1 to 609.9 ps around 588.7 ps (grt, 7a07551). Two cuts a level: none after 6 passes, setup -9.8 ps, hold +7.6 ps at FF (grt, d3117e1). Earlier: 40 um spine, 160 after 20 passes (9b7b900); 52 um spine on the unbalanced tree, none after 10 passes with setup -227.2 ps before repair (94a57db) | run record Top global routing |
| Top detailed route | no violation | one cut a level: 38,590, 8,508, 5,079, 326, 48, 34, 31 and 31 violations after its eight passes, 85 minutes at 14 threads, none on M3 (route, 7a07551). Two cuts a level: 60 after eight passes in 3 hours 47 minutes, and a ninth pass ran out of memory (d3117e1's global route, at e3c55bc and 7ed9232) | run record Top detailed routing, droute5 and droute3 |
| Top routed, after the ECO, SS and FF | no negative slack | setup -3.0 ps at SS (TNS -3.0 ps) after 179 swaps to SLVT (-63.0 ps before); hold +3.0 ps at SS, -8.0 ps at FF (TNS -59.0 ps), not repaired; 59,924 cells; the route's 31 markers kept | final, ad88e36 (route of 7a07551); run record Top detailed routing, "ECO on the routed top" |
| Top port registers, routed, SS | within 5% of the period (58.8 ps) of their mean; the flat timing script holds 30 ps | 521.8 to 608.7 ps around 552.5 ps: 50.9 ps from the mean at worst; at FF 311.0 to 382.6 ps, 40.5 ps | `make design-figures` (scripts/clock_ports.tcl), ad88e36 |
| Flat IR drop at 1.25 times peak | 3% a rail | final databases: VDD at most 0.791%, VSS at most 0.908% (both at the top's cells), every placement passing, at 261.9 mW; on the top's clock tree database 0.776% and 0.890% (7a07551) | `make flat-ir` at ad88e36 on both final databases; run record Flat IR |
| Scan chains | at most 1,000 flops, one domain | partition 4 of 740 or 741; top 15 of 773 or 774 on `clk`, 1 of 37 on `reg_clk`; all 48 shifting through the top's final netlist with the partition's | `make scan-shift`, ad88e36 (top final) and 7a07551 (partition final) |
| Memory BIST on the netlist | every planted fault found | 5 of 5 on the partition's final netlist and on the top's final netlist | `make bist-netlist`, ad88e36 and 7a07551 |
| Flat timing through both routed levels | no negative slack in any mode at SS or FF; port registers within 30 ps of the mean | fails: func at SS setup -98.9 ps (boundary paths into u_partition_0, 3, 4, 7), hold -30.7 ps at SS and -27.1 ps at FF inside the top; port registers 59.8 ps from the mean at SS | `make flat-timing`, ad88e36 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 7 checks pass, 14 failed only on pending rows that matched nothing (now removed), structure and crossings mended in the configuration; open: slack (setup -3.0 ps, hold -22.2 ps), electrical, clocks, routing, DRC, LVS, the atomic goal and the record row; IR 0.60% and 0.63% against 1.8%, power 143.1 mW | `signoff run signoff/lds_top.toml -j 6`, ad88e36 and 9691924; run record Sign-off of the routed top |

What is closed and what is open
-------------------------------

Closed in this pass:

- `lds_partition` signs off: SIGNOFF PASS in a full run, with its figures
  in `runs/signoff.csv`. Its setup miss of 19.3 ps was repaired by swapping
  283 cells to SLVT on the routed database, with no wire touched (run
  record "Partition ECO").
- RTL freeze at f9f5299. Its last change merges the return data column by
  column, after the top's global route overflowed on the flat merge (run
  record "Top return merge and global routing").
- The four-state simulation, the scan shift simulation, the netlist BIST
  against planted faults, the SLVT share, the start utilization, flat timing
  and flat IR, each as a script with its damaged inputs (see Own checks).
- Coverage in CI, through sign-off's own check.
- The flow's stages to the final database and GDS, each with a content
  stamp, and `make signoff` over both levels. The ECO stage keeps the wires
  of cells swapped to a master of the same footprint, and stops on any
  signal net without wires (seen failing on a placed database).
- The top's flow-only multicycle on `test_scan_enable` is gone. The flow
  mode launches the enable from a 10 ns shift clock on the `clk` pin,
  physically exclusive with `clk`.
- The top's tree on the 52 um floorplan: its port registers lie within
  545.5 to 586.2 ps at SS around 565.6 ps (524.0 to 697.5 ps before), after
  two defects of the balancing were fixed (efffb48), and the tree's buffers
  stay where they were balanced. Its global route has no overflow
  (360d15a).
- The flow reruns every stage that reads a hardened level's views when the
  views change (360d15a); before, only the top's floorplan listed them.
- `lds_partition` rebuilt by HEAD's flow from an empty build folder gives
  the branch build's figures and signs off again (bcd9e12, and on a new
  machine at 7a07551).
- The top is routed in detail and has its final database, GDS, SPEF,
  netlist and pictures from make (route of 7a07551, final of ad88e36). The
  grid's rail-to-M7 stacks have one cut a level, which cut the detailed
  route from 3 hours 47 minutes to 85 minutes and its last markers from
  60 to 31, none on M3.
- Scan shift and the netlist BIST pass on both levels' final netlists.
- The top's sign-off configuration names the netlist's registers in its
  crossing entries and allows the port bits that the interface leaves
  unused; structure and crossings pass but for their old pending rows
  (9691924).

Open:

- The top's detailed route. With one cut a level in the grid's
  rail-to-M7 stacks (7a07551) it takes 85 minutes at 14 threads and ends
  after its eighth pass with 31 markers, none on M3 (run record "Top
  detailed routing", droute5); with two cuts it took 3 hours 47 minutes
  and left 60, 33 of them on M3 against those stacks. 22 of the 31 lie at
  the north and south pin edges of u_partition_4, 5 and 6, where a net
  leaving a partition pin meets an M7 VDD strap that ends at the
  partition's edge; 4 at the east edge of u_partition_7; 2 pair a clock net
  with a supply in the east end. The ECO stage closes the M7 columns over
  those strap ends (6 columns), takes out the grid's stacks under the two
  supply markers on M4 and M6, and routes the marked nets again.
  The ECO's own route of those nets could not finish: on the routed top a
  second detailed route met about 450 M1 and 760 M2 spacing markers that
  the route stage had not, and stopped on DRT-1231 at one scan pin, with
  full repair and again with swaps only. The ECO now keeps the 31 markers
  (ad88e36), and sign-off's routing and LVS checks list them: 30 rule
  markers and 5 shorts of M7 VDD straps with signal nets at the partition
  edges.
- The top's ECO with full repair and a route. The ECO route's M1 and M2
  spacing markers come from the clock tree's double-spacing rule: a second
  route of the unchanged partition finds 377 of them, every one on a clock
  net with the rule, and none with the rule taken off. The ECO stage now
  takes the rule off the clock nets that keep their wires while it routes,
  and locks the other cells while it legalizes the new ones; on the
  partition a repair of 283 swaps and 112 hold buffers then routes to no
  marker in 19 minutes at 4 threads, where the stage's former steps
  stopped on DRT-1231 (run record "Routed ECO with repair"). The top's
  stage still swaps only and routes nothing; its route with repair, which
  needs about 25 to 33 GB, has not been run.
- The cells crowd at the die's two ends beside the spine, up to 95% of a
  10 um bin at the east end and 82% at the west, where the port columns,
  the reorder buffers and the retry storage stand, against a placement
  target of 60% (run record "Top detailed routing"). A lower density there
  has not been tried. Ordering the scan chains by clock leaf after the tree
  (branch scan-reorder, 95673fe) thins them: 10 um bins over 80% fall from
  15 to 1 at the tree, hold buffers from 18,314 to 7,488 and the tree
  stage's cells from 58,998 to 48,160. Its global route misses setup by
  65.2 ps, on offer address registers whose output carries four hold
  buffers; it is not in main (run record "Top clock tree").
- The tree stage's hold repair puts buffers on the shared part of a port
  register's output net. On 7a07551 the offer address registers into
  u_partition_0, 3, 4 and 7 carry up to three of them (72.6 ps on
  `offer_addr[119]_reg`) while their paths still had setup slack on the
  placement's estimate; the global route then reads setup -41.5 ps after
  its own repair (run record "Top global routing").
- The top's tree was balanced on an estimate that gives every clock wire
  M5's resistance. On the global route's parasitics (d3117e1) its port
  registers lie from 33.8 ps before to 23.5 ps after the mean arrival of
  587.2 ps at SS. Sign-off's clocks check allows 5% of the period (58.8 ps)
  from the mean; the flat timing script holds the tighter 30 ps, which the
  earliest registers miss by 3.8 ps on that estimate. (Earlier text
  compared the spread, 67.9 ps on 360d15a, with the 58.8 ps limit; the
  check reads the distance from the mean.) On the routed top (ad88e36)
  the flow's clock script reads them 50.9 ps from their mean at SS, and
  the flat timing script 59.8 ps from the mean of all registers, against
  its 30 ps; sign-off's clocks check passes its port register items.
- u_partition_0 and u_partition_4 land 20 to 22 ps after the top's mean
  register arrival at SS, outside the tree stage's 15 ps window, with no
  delay buffer left to take out.
- The 52 um spine costs 41 ps of setup at placement (+65.1 against +106.1
  ps) and makes the die 12 um taller than with the plan's 40 um.
- The partition's detailed routing takes 89 to 98 minutes, most of it in the first
  three passes at the south pin edge, where four fifths of the markers lie.
- The partition's hold at FF is +6.1 ps (+6.4 ps in sign-off). Flat timing
  in a similar block has read hold 4 to 6 ps worse than the block alone, so
  the margin is thin; flat timing on routed data has not run.
- The top's tree stage takes the top from 40,672 cells after the tree to
  58,998 after its repairs (360d15a), most of them hold buffers (5,401 in
  the leftover step alone) on scan inputs one hop from a flop on another
  clock leaf: 10,053 of the top's 11,624 scan hops join two leaves. The
  branch scan-reorder orders the chains by leaf (see above); it is not in
  main. The specification gives no figure of its own for the spread of
  the top's port registers; the flat timing script holds them to 30 ps of
  the mean.
- Flat timing through both routed levels fails (ad88e36): setup -98.9 ps
  at SS on the offer paths into u_partition_0, 3, 4 and 7, which the top's
  own view, with the partitions' timing models, reads at -3.0 ps; hold
  -30.7 ps at SS and -27.1 ps at FF inside the top. The partitions' own
  hold holds (+22.3 ps at SS, +6.4 ps at FF). The top's own view and the
  flat one disagree by about 96 ps on the offer paths; which part of that
  is the partitions' clock arrival against their models' has not been
  read.
- The flat IR figures (final databases, ad88e36) rest on a top whose activity is only
  partly traced: 9.9% of its driven nets take their activity from the
  workload, and its ports are taken at 0.5.
- The lock's goal for FP32 atomics is 16 lanes a cycle at the top; the
  requirements accept 8 with 2 atomic units, which the partition has. The
  goals check lists it as a miss.
- The partition's cell count stays above the plan's 25,000 (33,382 at
  synthesis). No function was cut.
- The FP32 adder's far path has an unreachable underflow branch, proved by
  SAT over both inputs; it is left in, since the RTL is frozen.
- Mutants that survive (runs at a3e6990). Five only keep a clock gate open
  in more cycles (partition 23, 97 and 103, top 13 and 106). The register
  then reloads the value that the closed gate holds, and the specification
  sets no rule on when a gate is closed, so the bench has no check for
  them. Partition 93 (BIST writes on every read) is equivalent at every
  port, since the SRAM model returns the old word during a write, which is
  the expected value. Partition 95 (the BIST fail flag set by reset) shows
  only at the partition's own `bist_fail` port, which the top reads after
  a start has cleared it; only a partition-level bench would catch it. Top
  99 ends partition 3's run one cycle early with the right result; the
  specification gives the run length only as about 2,560 cycles. The bench
  now fails a BIST run shorter than the 2,560 accesses of March C-, or more
  than 32 cycles longer on an idle block (an allowance of the bench's own,
  which the specification does not give), and merges store groups from
  every first lane at every partition. These catch partition 105 and top 9
  and 110. The design measures 2,568 cycles on an idle block.
- The specification's hazard rule says that a lane meeting the hazard is
  not granted with a winner, but the RTL grants the winner's whole group.
  It cannot show while the stores of a group all meet the hazard or none
  does; it was found by reading, not by a failing test.
- In scan capture the SRAMs are held off only when the pattern loads the test
  controller's `granted` flop with 1.
- The protocol models leave out the shared atomic units, which the bench's
  starvation run covers.
- The scan shift and BIST simulations are two-state and zero-delay.

Own checks
----------

The sign-off command judges each level on its own. These scripts measure
what it does not, and each is seen to fail on a damaged input in
`tests/cases/`.

| Check | Command | Damaged input, which must fail |
|---|---|---|
| Four-state simulation of each level's RTL in Icarus: no control output unknown after reset | `make four-state` | a bank and a barrier, each with one register's reset removed |
| Scan shift through every chain of a netlist, lengths and inversion against the stitched record | `make scan-shift LEVEL=x` | a cut link and two swapped flops in the partition's chains |
| Memory BIST on a netlist: a good memory passes, five planted SRAM faults are found | `make bist-netlist LEVEL=x` | a partition netlist blind to one SRAM bit |
| SLVT share, at most 28% of the cells | `make design-figures` | a partition at 29% SLVT |
| Partition start utilization, 46% | `make design-figures` | a floorplan with a quarter of the cells removed |
| Flat timing through both levels, every mode at SS and FF, and the port registers' clock within 30 ps of the mean | `make flat-timing` | a cell without a view, a net without parasitics, a missing netlist, a netlist without a tree, a late port register clock |
| Flat IR drop of the eight partition placements from the bumps, 3% a rail at 1.25 times the peak workload | `make flat-ir` | one bump a rail |

The scan shift and BIST scripts simulate the netlist in Verilator with cell
models made from the kit's typical Liberty, their own clock gate models and
an SRAM model of their own, since the kit's model ORs the write data into
the old word. They are two-state and zero-delay. Flat timing reads the top's
netlist with the partition's in all eight places and each level's SPEF, and
runs one `sta` session for each mode and corner, about an hour at 4 threads.
Flat IR builds one flat database with each partition's cells and grid moved
to its placement, feeds each rail at the bump sites, and takes each
instance's power from the bench's workload run, times 1.25, with 1.6 mW for
each SRAM. The run records say how each was measured.

Using the repository
--------------------

The project needs the `signoff` command, OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and Debian's rumur for the protocol
models.

The test command is `make ci`. It runs the bench, coverage and mutants of
both levels, the partition's flow to its placed views with the damaged
inputs of the flow checks, the scan shift and netlist BIST on the placed
partition with their damaged inputs, the top's synthesis, the floorplan
check with its damaged copy, `signoff run --early` on each level, and the
four-state simulation. `.ci/run` installs what it needs and calls it. On a
clean clone of 6b7e5ed with an empty HOME it passed in about 19 minutes 40
seconds on 15 cores, with nothing else running.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make bench`, `make coverage`, `make mutants` | sign-off's bench, coverage and mutants at both levels |
| `make place LEVEL=x` | the flow through placement of one level |
| `make cts`, `grt`, `route`, `eco`, `final LEVEL=x` | the clock tree, global and detailed routing, the ECO on the routed level, and the final database with its SPEF and GDS |
| `make abstract LEVEL=lds_partition` | the partition's LEF and timing views, from the placed database, or with `ABSTRACT_SOURCE=4_cts` or `6_final` from the clock tree's or the final one |
| `make signoff` | both levels from the sources to GDS, the partition's views from its final database, `signoff run` at both levels, then the own checks and their damaged inputs |
| `make own-checks`, `make own-checks-bad` | the own checks on the final databases, and on their damaged inputs |
| `make model` | the Murphi protocol models (outside CI) |

Make `build/` a link to a folder outside the repository before a long run.
Each flow stage reruns when the content of its inputs changes.
