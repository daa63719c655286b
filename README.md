Kowloon-LDS
===========

Kowloon-LDS is the shared local memory and barrier block of a GPU
compute-unit pair: 64 KB in 32 banks and 16 barrier slots, reached by a near
unit and, over a retimed link, a far unit, each with one 8-lane request port.
It is built in ASAP7 for 850 MHz at the SS corner and handed over as two
hard levels. `lds_partition` holds four banks with eight `fakeram7_256x32`
macros and is placed eight times. `lds_top` holds the two port sections, the
return merge, the barrier, the register port, the test access controller and
the power grid from the package bumps.

<img src="runs/lds_top_final.png" width="420" alt="lds_top routed">

The routed top, 558 x 315 um, from the final database of the build of 3d901d5:
the eight partitions facing the 52 um spine and the port columns at the west
and east edges, with cell density in grey (`scripts/layout_picture.py`).
Every layer of its GDS is drawn in `runs/lds_top_gds.png`, and the
partition's in `runs/lds_partition_gds.png`.

Status
------

Latest (build of b42508d, one full `signoff run signoff/lds_top.toml -j 6`):
SIGNOFF FAIL, 26 checks passed; routing (no marker) and clocks pass, their
old pending rows are now removed; open are slack (setup -5.1 ps at SS on one
offer endpoint, hold met) and electrical (9 pins over 320 ps, worst 360.3
ps), and the record. `lds_partition` passed again on its rebuild (28
checks). Flat timing fails (func SS setup +9.2, bist SS -67.7 ps on
`test_mode`, port registers 33.4 ps from the mean); flat IR passes (worst
0.775% VDD). The rows below are older where they name older builds.

The design is not signed off. `lds_partition` signs off (SIGNOFF PASS).
`lds_top` is routed and has its GDS, SPEF and netlist from make. On the
build of 8a7845b its timing, slew, routing and clock checks are open, each
listed with its figure in `signoff/pending`. A full sign-off run of the top
was not made on this build. The RTL is frozen at f9f5299. The README's
figures come from the commits named in the table. Rows that name the build
of 3d901d5 were not run again on this build.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off, `lds_partition` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/lds_partition.toml -j 4 --record`, e17929a (same final database as 7a07551) |
| Sign-off, `lds_top` | SIGNOFF PASS | not run in full on this build. `signoff run --only` slack, clocks, electrical, parasitics, corners, routing, placement, ir, power and goals: see the rows below; the last full run (build of 3d901d5, 4be7d40) passed 24 checks | `signoff run signoff/lds_top.toml --only ... -j 6`, build of 8a7845b |
| Setup and hold, `lds_partition`, every mode at SS and FF | no negative slack | setup +9.7 ps, hold +6.4 ps | partition sign-off, e17929a |
| Setup, `lds_top`, func and bist at SS | no negative slack | -7.7 ps on 6 endpoints (TNS -26.2 ps; offer address into u_partition_3 and 7), after 567 swaps to SLVT | top sign-off subset, build of 8a7845b |
| Hold, `lds_top`, every mode | no negative slack | -12.7 ps at SS (15 endpoints), -8.1 ps at TT, -10.9 ps at FF (75 endpoints), all from the near and far request inputs into their queues | top sign-off subset, build of 8a7845b |
| Flat timing through both levels, every mode at SS and FF | no negative slack; port registers within 30 ps of the mean; the top's view at most 5 ps kinder | fails: func setup +1.1 ps at SS (through the boundary), hold -4.8 ps at SS and -0.6 ps at FF; bist setup -62.1 ps (`test_mode`); port registers 39.1 ps from the mean at SS; the top's view within 5.7 ps of flat timing in func (setup) and 3.3 ps (hold), 111.5 ps kinder in bist | `make flat-timing`, build of 8a7845b; run record Sign-off of the routed top |
| Near port budget | 410 ps outside | timed by the top's SDC in func and bist; hold -12.7 ps at SS from `near_req_addr` into the near queue | top sign-off subset, build of 8a7845b |
| Far port budget | 590 ps outside | timed by the top's SDC; hold at the request inputs is in the hold row above | top sign-off subset, build of 8a7845b |
| Register port budget | 4 ns of 10 ns | `reg_clk` paths meet: setup +5,053.9 ps and hold +25.2 ps at SS | final stage's reports (flow mode), build of 3d901d5 |
| Load latency | at most 8 cycles | 7 at both ports | bench `test=latency`, 2c568ce |
| Barrier release | at most 4 cycles after the last arrival | 4, every release checked against the bench's model | bench, every run, cfb8129 |
| Re-offer of a losing lane | at most 4 cycles | 4: a group refused for the hazard is granted 4 cycles later (latency 11 against 7) | bench `test=ordering`, 008c7cc |
| Conflict-free load and store rate | 16 lanes a cycle | 16.0 | bench `test=throughput`, f9f5299 |
| FP32 atomic rate | 8 lanes a cycle with 2 atomic units | 8.0 | bench `test=workload`, f9f5299 |
| Bench, coverage | every run passes; 90% of lines and branches | 16 of 16 at the top; `lds_top` 99.5% and 99.1%, `lds_partition` 99.2% and 98.7% | top sign-off, 4be7d40 (build of 3d901d5); `make coverage`, f9f5299 and fadff80 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | `lds_top` 29 of 30 (2 more proved equivalent) and 18 of 20; `lds_partition` 30 of 30 (4 more proved equivalent) and 16 of 20 | top sign-off, 4be7d40 (build of 3d901d5); partition `signoff run --only mutants`, cfb8129 |
| SLVT share | at most 28% of the cells | partition 6.0%, top 7.3%, whole design 6.2% | `make design-figures`, build of 8a7845b |
| Partition start utilization | 46% | 45.8% | `make design-figures`, 6cfaa82 |
| Flat IR at 1.25 times the peak workload | 3% a rail | every placement passes; worst 0.783% on VDD (u_partition_3) and 0.924% on VSS (top), at 274.7 mW with every driven net of both levels traced from the workload | `make flat-ir` with 4696fd6's scripts on the build of 3d901d5; run record Flat IR, fifth run |
| Top IR in sign-off | 1.8% a rail | 0.68% on VDD and 0.70% on VSS; power 144 mW | top sign-off subset, build of 8a7845b |
| Cells at synthesis | partition about 25,000, top 32,000 at most | partition 33,382, top 32,319 | flow synthesis, 914f8a6 and f9f5299 |
| Cells as placed and final | none | partition 39,146 (final); top 43,977 placed, 48,659 after the tree, 49,373 final | place and final, 7a07551, build of 8a7845b |
| Outline | partition 15,700 um2, top 176,000 um2 | 124.848 x 125.280 um (15,641 um2), 558.144 x 315.090 um (175,865 um2) | floorplan, 94a57db; goals in top sign-off |
| Detailed route, `lds_top` | no marker | 2 M6 shorts at the east edges of u_partition_3 and 7 after 8 passes; the ECO's routes of them did not converge | route of e17929a; run record Top detailed routing |
| Scan chains on the final netlists | at most 1,000 flops; no SRAM access in shift | 48 chains at the top, 4 in the partition, shifting through the final netlists; no SRAM access in shift | `make scan-shift`, 4be7d40 (build of 3d901d5) |
| Memory BIST on the final netlists | every planted fault found | 5 of 5 at both levels | `make bist-netlist`, 4be7d40 (build of 3d901d5) and 7a07551 |
| Hand-off views | every view of both levels from make; the top's Liberty within 5 ps of its own timing at the ports | 36 files in the manifest, with a late and an early Liberty a corner for each level; input setup and hold within 0.1 ps, late arcs within 1.2 ps and early arcs within 1.1 ps of the top's own timing at SS, TT and FF (early arcs +29.4 ps at SS with the late view alone) | `make handoff`, `make handoff-check`, build of 3d901d5; run record Early timing views |

What is closed and what is open
-------------------------------

Closed:

- The top's clock tree is a structure built by script: a trunk, a
  partition branch and register taps, with the scan chains ordered along
  it. The tree stage ends with 48,659 cells against 62,069 on the stock
  tree, and 2,879 hold buffers against about 18,000 (run records Top clock
  structure and Top global routing). The port registers lie within 30 ps
  of their mean at global route.
- Slew at partition inputs. The global route keeps the slew repair's
  buffers through its setup repair and repairs slew again after it, and no
  pin is over its limit after the stage, against 140 partition inputs over
  80 ps before (e17929a). After detailed routing, sign-off finds 59 pins
  over at SS on long offer and return nets, which the ECO could not route
  a repair for (open, below).
- The ECO stage can insert and route cells: the clock tree's double-spacing
  rule is taken off the kept clock nets while it routes, and the unchanged
  cells are locked while new ones are legalized. On the partition a repair
  of 283 swaps and 112 hold buffers routes to no marker (run record "Routed
  ECO with repair"). On the top it does not yet converge, as listed below.

- `lds_partition` signs off: SIGNOFF PASS in a full run, with its figures
  in `runs/signoff.csv` (2c00013, and again on a rebuild at 7a07551).
- The partition's timing views are exact at the pins' limits. They were
  kind to the top: their input checks were timed at no input slew and
  without the derates, while the top drove partition pins at up to 800 ps,
  so the top read -3.0 ps where flat timing read -98.9 ps. The views are
  now written for 80 ps of input slew with their derates, and each input
  carries that slew as its maximum transition, which the top repairs to
  (b677d24, 3d901d5; run record "Flat timing against the top's view").
  Flat timing now sets the top's own view against itself on the worst
  partition pins.
- The top's M7 straps run on over the partitions instead of ending at each
  partition's pin edges, where 27 of the last route's 31 markers lay
  (b677d24).
- The hazard rule of store groups. The specification said that a lane
  meeting the hazard is not granted with a winner, while the RTL grants the
  winner's whole group. No input reaches a difference, because a store
  group's row and merged enables decide the hazard for every lane of it. The
  specification now states the RTL's rule with that reason, and the ordering
  run checks 11 cases by their latency of 7 or 11 cycles (008c7cc).
- Clock gating. The specification gives the cycles in which each gate may
  open, and `make clock-gates` holds every gate to it in all 12 bench runs
  (cfb8129).
- SRAMs in scan. The specification states what holds the SRAMs off in shift
  and in capture, and the scan shift simulation checks it on both final
  netlists (cfb8129; run record "SRAMs in scan shift and capture").
- The hand-off: `make handoff` writes every view of both levels with a
  manifest, one corner a session, and `make handoff-check` sets the top's
  Liberty against its own timing (75f774e, d5855d6). The integration notes
  are a user guide for the chip team (28db894).
- The views' early arcs. `write_timing_model` writes each output's arcs
  from the late path alone, so the top's Liberty's early arcs lay up to
  29.4 ps above the top's own timing at SS. Each level now has an early
  view a corner, read as the minimum library, and the check holds it to
  the late view and its arcs to the early timing, within 1.1 ps (run record
  "Early timing views").
- Scan shift and the netlist BIST pass on both levels' final netlists.
- Activity for power and IR is traced from the peak workload on both
  levels' final netlists, with every driven net of both levels set from the
  trace (475a114), and the flat IR table gives each placement and rail with
  its worst cell and the partition's and the top's share (23ec446).

Open:

- Top timing. See the table for this build's figures. The worst setup
  paths are the `test_mode` port into the partitions under the flow's
  maximum delay and the offer paths into the far partitions. The offer
  registers stand at their own port's end, so a lane's offer travels up to
  about 450 um to the farthest partition, where the specification's offer
  budget assumed about 250 um from the spine's centre. Placing them by the
  data flow has not been tried.
- The ECO with repair. The ECO stage can now insert cells and route them
  on the partition (run record "Routed ECO with repair"), but on the top a
  repair of 76 slew buffers, 28 hold buffers and 9 resized cells meant
  routing 218 nets again through the full spine, and its route stood at
  943 markers after eight passes (run record Top detailed routing, "ECO
  with repair"). The top's ECO swaps cells to SLVT and routes only the
  detailed route's last marker nets.
- Routing and clock slew. The detailed route leaves 2 M6 shorts at the
  east edges of u_partition_3 and u_partition_7, and clock slew at TT is
  81.1 ps against 60 at 18 of the return merge's gate enable registers,
  behind the buffers that the tree script adds for far registers (run
  record Sign-off of the routed top, "Sign-off subset").
- `test_mode` reaches the partitions as `test_mode & (test_scan_enable |
  granted)`, so its fall reaches them without a synchroniser, under the
  flow's maximum delay. Passing the synchronised `test_mode` instead would
  remove the path; the RTL is frozen and has not been changed.
- Early arcs in sign-off. The top's ECO reads the partition's early views
  as the minimum library, but its other flow stages and its sign-off
  configuration read the late views alone, whose arcs are up to 17.8 ps
  later than the early views' at SS, so the top's own hold at the
  partition's outputs reads kind by up to that much there. Flat timing
  reads the partition's netlist and is the judge across the boundary.
- Placement at the die's ends. In the placed top the west 20 um hold the
  near port's queue (309 of its 311 um2) and half its reorder buffer, and
  the east 20 um the far port's queue (509 of 622 um2) and half its
  reorder buffer, beside the port registers. The spine's middle is nearly
  empty. The queues belong at their ports; the reorder buffers and the
  offer registers could follow the data flow toward the partitions.
- Release 1.0 has not been made: `make signoff` from a clean checkout and
  `signoff run --release` need the top to pass first.
- Unchanged: the partition's cell count above the plan (33,382 at
  synthesis); the FP32 adder's unreachable underflow branch; mutants that
  only keep a clock gate open, which sign-off's bench cannot observe and
  `make clock-gates` catches; the protocol models' omission of the shared
  atomic units; two-state, zero-delay netlist simulations; ATPG must load
  `granted` with 1 and every BIST `active` with 0, or the partitions'
  reset with 1, to keep the SRAMs off at capture.

Own checks
----------

The sign-off command judges each level on its own. These scripts measure
what it does not, and each is seen to fail on a damaged input in
`tests/cases/`.

| Check | Command | Damaged input, which must fail |
|---|---|---|
| Four-state simulation of each level's RTL in Icarus: no control output unknown after reset | `make four-state` | a bank and a barrier, each with one register's reset removed |
| Scan shift through every chain of a netlist, lengths and inversion against the stitched record; no SRAM access in shift, and the SRAMs at a capture edge after patterns that load `granted`, the partitions' reset and BIST `active` | `make scan-shift LEVEL=x` | a cut link and two swapped flops in the partition's chains, and a partition with one SRAM's chip enable and clock gate tied high |
| Clock gates: every bench run with a rule bound to each gate, which must not open in a cycle in which the specification keeps it closed | `make clock-gates` | a lane return gate, a bank's operand and entry gates, and a lane input gate, each held open (`make clock-gates-bad`) |
| Hazard of store groups in the bench's ordering run | `make bench` | a lane decode that takes each store lane's own enables (`make hazard-bad`) |
| Memory BIST on a netlist: a good memory passes, five planted SRAM faults are found | `make bist-netlist LEVEL=x` | a partition netlist blind to one SRAM bit |
| SLVT share, at most 28% of the cells | `make design-figures` | a partition at 29% SLVT |
| Partition start utilization, 46% | `make design-figures` | a floorplan with a quarter of the cells removed |
| Flat timing through both levels, every mode at SS and FF | no negative slack; port registers within 30 ps of the mean; the top's view at most 5 ps kinder | fails: func setup +1.1 ps at SS (through the boundary), hold -4.8 ps at SS and -0.6 ps at FF; bist setup -62.1 ps (`test_mode`); port registers 39.1 ps from the mean at SS; the top's view within 5.7 ps of flat timing in func (setup) and 3.3 ps (hold), 111.5 ps kinder in bist | `make flat-timing`, build of 8a7845b; run record Sign-off of the routed top |
| Flat IR drop of the eight partition placements from the bumps, 3% a rail at 1.25 times the peak workload | `make flat-ir` | one bump a rail |
| The top's late and early Liberty against its own timing at every port, every mode at SS, TT and FF, within 5 ps, and the early view equal to the late one but for its clock to output values | `make handoff-check` | views with every setup 30 ps smaller, an early view with every clock to output arc 20 ps later, an early view with one hold check unlike the late view's (`make handoff-check-bad`) |

The netlist simulations run in Verilator with cell models made from the
kit's typical Liberty, their own clock gate models and an SRAM model of
their own, since the kit's model ORs the write data into the old word. They
are two-state and zero-delay. Flat timing reads the top's netlist with the
partition's in all eight places and each level's SPEF, one `sta` session
for each mode and corner, and then the top's own netlist with the
partition's views. Flat IR builds one flat database with each partition's
cells and grid moved to its placement and feeds each rail at the bump
sites.

Using the repository
--------------------

The project needs the `signoff` command, OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and Debian's rumur for the protocol
models. Only SIGNOFF PASS from `signoff run` counts as signed off.

The test command is `make ci`. It runs the bench, coverage and mutants of
both levels, the clock gate check and the bench's damaged inputs, the
partition's flow to its placed views with the damaged inputs of the flow
checks, the scan shift and netlist BIST on the placed partition with their
damaged inputs, the top's synthesis, the floorplan check with its damaged
copy, `signoff run --early` on each level, and the four-state simulation.
`.ci/run` installs what it needs and calls it. On a clean clone of efb5d61 with an empty HOME it passed in about 16 minutes on 15 cores beside other runs.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make bench`, `make coverage`, `make mutants` | sign-off's bench, coverage and mutants at both levels |
| `make clock-gates`, `make clock-gates-bad`, `make hazard-bad` | the bench with the clock gate rules, and the bench on damaged RTL, which must fail |
| `make place LEVEL=x` | the flow through placement of one level |
| `make cts`, `grt`, `route`, `eco`, `final LEVEL=x` | the clock tree, global and detailed routing, the ECO on the routed level, and the final database with its SPEF and GDS |
| `make abstract LEVEL=lds_partition ABSTRACT_SOURCE=6_final` | the partition's LEF and late and early timing views from its final database, one corner and side a session |
| `make signoff` | both levels from the sources to GDS, the partition's views from its final database, `signoff run` at both levels, then the own checks and their damaged inputs |
| `make own-checks`, `make own-checks-bad` | the own checks on the final databases, and on their damaged inputs |
| `make handoff`, `make handoff-check` | every hand-off view of both levels in `build/handoff/` with a manifest, and the top's Liberty against its own timing |
| `make model` | the Murphi protocol models (outside CI) |

Make `build/` a link to a folder outside the repository before a long run.
Each flow stage reruns when the content of its inputs changes. A build of
both levels from an empty folder takes about three hours at 14 threads.
