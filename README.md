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

<img src="runs/lds_top_final.png" width="360" alt="lds_top routed">

The routed top, 558 x 315 um (`scripts/layout_picture.py`, final database of
the build of ddfabaa): the eight partitions facing the 52 um spine, the
port columns at the west and east edges, cell density in grey. Every layer
of the GDS is drawn in `runs/lds_top_gds.png` (build of 3d901d5), and the
partition's in `runs/lds_partition_gds.png`.

Status
------

Both levels give SIGNOFF PASS on their current databases, with the
partition's timing views written again at 094c639, but the design is not
yet signed off by a full rebuild (`make signoff` from a clean checkout),
which has not been run on these flow files. Both levels were built from an
empty folder at eef248a, and the top's ECO and final stages were then run
again at ddfabaa on that route. The ECO aims the partitions' clock and the
port registers' clock leaves at the mean arrival of all registers, the
partitions' included, and buffers the long one-load nets between the south
edge's pins and the spine again through the clock channel. The partition's
views are now written for the clock slew that the top delivers at their
clk pins. `lds_partition` signs off (SIGNOFF PASS, 28 checks), and so does
`lds_top` on the new views (SIGNOFF PASS, 30 checks), with setup and hold
met in every mode at SS, TT and FF, no pin over its slew limit and nothing
pending. Flat timing through both levels passes (`make flat-timing`): no
negative slack in any mode at SS or FF, the port registers 28.8 ps from the
mean at SS and 26.2 ps at FF, and the top's view at most 2.6 ps kinder than
flat timing. The top's layout was closed on the views of before 094c639,
and its ECO and final stages have not run on the new ones, so `make
handoff` stops on its check that the delivered partition views are those
that the top's final stage read. Release 1.0 has not been made.

The top's stages read the partition's views, so at this commit `make`
builds the top again from its floorplan. That rebuild ran at 8 threads up
to the top's ECO, which fails: its detailed route leaves 66 markers, where
the ECO allows none. Two mends of the ECO's route were run on it this far
(1e7de6c, a17ba9e), and each ended with the same 66 markers; a third
(742c1fb) has not been run on the top (run record Top detailed routing,
"The ECO's markers on the rebuilt top"). None of the rebuild's figures
stands in the table below, which gives the layout of the build of
ddfabaa.

The RTL is frozen at eef248a, whose barrier mend is the only change since
f9f5299. Each figure below names the run and the build that made it;
"build of X" means the flow files of commit X built from an empty folder,
here the partition at 8 threads and the top at 12. "Build of ddfabaa" is
the build of eef248a with the top's ECO and final stages run again at
ddfabaa (`make final LEVEL=lds_top THREADS=12`); the stages before them
have the same inputs at both commits. Later commits add rounds to the
ECO's route that run only when its route ends with markers, which the
route of ddfabaa's ECO did not (1,428 markers to 0 in six passes); the
ECO has not been run again at those commits on that route. "On the views
of 094c639" means that build with the partition's views written again
from its final database at 094c639 (`make abstract LEVEL=lds_partition
ABSTRACT_SOURCE=6_final`), the layouts of both levels unchanged. The
history of the runs is in `runs/` (one record a topic, `runs/runs.csv` a
row a run).

| Target | Limit | Measured | Run, build |
|---|---|---|---|
| Sign-off, `lds_partition` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/lds_partition.toml -j 10 --record` at 92cf518, build of eef248a |
| Sign-off, `lds_top` | SIGNOFF PASS | SIGNOFF PASS, 30 checks; power 145.1 mW | `signoff run signoff/lds_top.toml -j 6 --record` at 094c639, build of ddfabaa on the views of 094c639 |
| Setup and hold, `lds_partition`, func and bist at SS, TT and FF | no negative slack | setup +9.7 ps at SS, +203.0 ps at TT, +307.2 ps at FF; hold +20.4, +12.0 and +6.4 ps | partition sign-off, build of eef248a |
| Setup and hold, `lds_partition`, shift (every register behind a clock gate timed) | no negative slack | setup +4,806.6 ps at SS, +4,880.2 ps at FF; hold +20.4 ps at SS, +12.0 ps at TT, +6.4 ps at FF | partition sign-off, build of eef248a |
| Setup, `lds_top`, func and bist | no negative slack | +0.9 ps at SS (scan path to `test_scan_out[40]`; +4.8 ps on register paths, `far_req_valid` to `far_req_ready_reg`), +162.7 ps at TT, +249.0 ps at FF | top sign-off, build of ddfabaa on the views of 094c639 |
| Setup and hold, `lds_top`, shift (every register behind a clock gate timed) | no negative slack | setup +492.8 ps at SS, +754.4 ps at FF; hold +2.2 ps at SS, +4.7 ps at TT, +1.7 ps at FF | top sign-off, build of ddfabaa on the views of 094c639 |
| Hold, `lds_top`, func and bist | no negative slack | +2.2 ps at SS, +4.7 ps at TT, +1.7 ps at FF (`far_req_*` into the far queue) | top sign-off, build of ddfabaa on the views of 094c639 |
| Slew, `lds_top` | 320 ps | no pin over in any mode or corner; nearest its limit `u_partition_5/clk`, 17.9 ps of the views' 20 ps at SS | top sign-off, build of ddfabaa on the views of 094c639 |
| Port registers' clock, `lds_top` | within 30 ps of the top's mean | 26.1 ps at SS, 22.9 ps at FF | top sign-off, build of ddfabaa on the views of 094c639 |
| Flat timing through both levels, func and bist | no negative slack; port registers within 30 ps of the mean; the top's view at most 5 ps kinder | SS: setup +1.6 ps, hold +8.5 ps, port registers 28.8 ps from the mean of 595.0 ps; FF: setup +241.7 ps, hold +5.0 ps, port registers 26.2 ps; the view at most 0.5 ps kinder in setup and 2.6 ps in hold | `make flat-timing`, build of ddfabaa on the views of 094c639 |
| Flat timing, shift, every register clocked | as above | setup +492.1 ps at SS and +748.2 ps at FF, hold +8.6 and +5.0 ps; port registers as in func; the view never kinder in setup, at most 2.6 ps in hold | `make flat-timing`, build of ddfabaa on the views of 094c639 |
| Near port budget | 410 ps outside the block | met: timed by the top's SDC in func and bist, inside the top's setup and hold rows | top sign-off, build of ddfabaa on the views of 094c639 |
| Far port budget | 590 ps outside the block | met, as the near port | top sign-off, build of ddfabaa on the views of 094c639 |
| Register port budget | 4 ns of 10 ns | met: `reg_clk` paths setup +5,053.9 ps, hold +25.2 ps at SS | final stage's reports, build of 3d901d5 |
| Load latency | at most 8 cycles | 7 at both ports | bench `test=latency`, 2c568ce |
| Barrier release | at most 4 cycles after the last arrival | 4, every release checked against the bench's model | bench, every run, cfb8129 |
| Barrier release across a core reset | both units in the same cycle, or neither | both for a round completed up to S+1, neither from S+2, in all 24 cases; both releases compared in every cycle | bench `test=core_reset`, eef248a |
| Re-offer of a losing lane | at most 4 cycles | 4 (a group refused for the hazard is granted 4 cycles later: latency 11 against 7) | bench `test=ordering`, 008c7cc |
| Conflict-free load and store rate | 16 lanes a cycle | 16.0 | bench `test=throughput`, f9f5299 |
| FP32 atomic rate | 8 lanes a cycle with 2 atomic units | 8.0 | bench `test=workload`, f9f5299 |
| Bench and coverage | every run passes; 90% of lines and branches | 16 of 16 at the top, 15 of 15 in the partition's; top 99.5% of lines and 99.1% of branches; coverage passes at both levels | sign-off of both levels, build of eef248a and build of ddfabaa on the views of 094c639 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | partition 30 of 30 and 16 of 20; top 29 of 30 and 17 of 20 | sign-off's mutants check, build of eef248a and build of ddfabaa on the views of 094c639 |
| SLVT share | at most 28% of the cells | partition 6.0%, top 7.3%, design 6.2% | `make design-figures`, build of ddfabaa |
| Partition start utilization | 46% | 45.8% | `make design-figures`, build of ddfabaa |
| Flat IR at 1.25 times the peak workload | 3% a rail | every placement passes; worst 1.016% on VDD at the top's register clock root and 0.835% on VSS in the top, at 274.2 mW | `make flat-ir`, build of ddfabaa |
| Top IR in sign-off | 1.8% a rail | 0.744% on VDD, 0.642% on VSS | top sign-off, build of ddfabaa on the views of 094c639 |
| Cells at synthesis | partition about 25,000; top at most 32,000 | partition 33,382 (over the plan, open); top 32,304 | synthesis, build of eef248a |
| Cells placed and final | none | partition 39,146 final; top 51,815 final; 364,983 in the whole design | final stage and `make design-figures`, build of ddfabaa |
| Outline | partition 15,700 um2; top 176,000 um2 | 124.848 x 125.280 um (15,641 um2); 558.144 x 315.090 um (175,865 um2) | floorplan; goals in sign-off, build of ddfabaa |
| Scan chains | at most 1,000 flops; no SRAM access in shift | 48 chains and 35,328 flops through the final top with the partitions, 4 chains in the partition; no SRAM access in shift | `make scan-shift`, builds of eef248a (partition) and ddfabaa (top) |
| Memory BIST on the final netlists | every planted fault found | 5 of 5 at both levels | `make bist-netlist`, builds of eef248a (partition) and ddfabaa (top) |
| Hand-off views | every view of both levels from make; the top's Liberty within 5 ps of its own timing | 37 files; within 1.2 ps at SS, TT and FF, on the partition's views of before 094c639; at 094c639 `make handoff` stops (open) | `make handoff`, `make handoff-check` at 3c2a9cf, build of ddfabaa |

Closed and open
---------------

Closed:

- `lds_top` signs off (SIGNOFF PASS, 30 checks, at 92cf518 on the build of
  ddfabaa, and at 094c639 on the views of 094c639), with nothing pending.
- `lds_partition` signs off, and did again on each rebuild of the build
  folder, with its figures in `runs/signoff.csv`.
- The top routes to no marker. Its ECO swaps the setup paths' cells and
  registers to SLVT, aims the partitions and the port registers' clock at
  the whole design's mean, buffers the long one-load nets again, and
  repairs hold, all routed to no marker; the top meets setup and hold in
  every mode at SS, TT and FF in sign-off (run record Top detailed
  routing, "ECO against the whole design's mean, with channel repeaters").
- Slew at the top: no pin over its limit. The nets that ran 130 um over a
  bottom-row partition on M7 (up to 402.1 ps) now run through the clock
  channel with repeaters every 60 um (ddfabaa). A 0.16 um M7 wire was no
  cure, since the kit's extraction rules give it the resistance of a
  0.032 um one (same record).
- Flat timing passes (`make flat-timing` on the views of 094c639): no
  negative slack in any mode at SS or FF, the port registers within 30 ps
  of the whole design's mean at both corners (28.8 ps at SS, 26.2 ps at FF,
  against 35.7 and 28.6 before), and the top's view at most 2.6 ps kinder
  than flat timing on the 20 worst partition pins of each side. The ECO
  brings partitions 3 and 7 back to the other partitions by six SLVT chain
  buffers and delays 46 early port register leaves by a BUFx2 each.
- Both barrier releases reach the units in the same cycle through a core
  reset: a round completed up to S+1 releases both, one from S+2 neither
  (eef248a; run record Barrier release at a core reset; `make
  barrier-reset-bad`).
- Shift is timed on every register at both levels and flat. Each level's
  shift constraints hold every clock gate's SE at 0 after the scan enable's
  case analysis, since the timer passes no clock edge through a gate whose
  SE is 1 (3298f44), and flat timing stops on an unclocked register or an
  unconstrained endpoint in every mode (39a8742). Shift meets setup and
  hold at SS and FF at both levels and flat (table above).
- The crossing of `test_mode` into the partitions is listed as scheme
  `other`, with its reason: a fall reaches every bank unsynchronised while
  `granted` holds the banks idle, bounded in the test constraints and
  checked by `make test-mode-idle` (e63c864). The bound passes sign-off and
  flat timing in bist (+12.2 ps at SS across the boundary, build of
  ddfabaa).
- The top's clock tree is a structure built by script (trunk, partition
  branch, register taps), with the scan chains ordered along it (run
  record Top clock structure).
- The partition's timing views are written one corner a session, for 80 ps
  of input slew with their derates and without the clock port's driving
  cell, with an early view a corner (run records Flat timing against the
  top's view, Early timing views). Since 094c639 they are written for the
  clock slew that the top delivers at the clk pins (20 ps at SS, 14 at TT,
  12 at FF), which the clk pin carries as its maximum transition. Written
  for none, their clock to output arcs were 6 ps short at SS, and the top's
  view was 5.3 ps kinder than flat timing in shift at SS against the 5 ps
  that flat timing allows (same record, "The views' clock slew").
- The hazard rule of store groups, the clock gates' closed cycles and the
  SRAMs held off in scan are in the specification, each with its check
  (`make hazard-bad`, `make clock-gates`, `make scan-shift`).
- Sign-off's IR figures. The 0.714% and 0.537% that the README gave for
  the run at 92cf518 came from an earlier run at that commit, which failed
  its levels check and counted the partitions' power as zero (26.5 mW in
  all). The passing runs count each partition at 14.82 mW (run record Top
  sign-off, "Seventh full run").
- The hand-off views, the integration notes, the bump file and the flat IR
  table build from make (`make handoff`, `make flat-ir`); at this commit
  `make handoff` stops, as listed under Open.

Open:

- Thin margins on the build of ddfabaa, all positive: setup +0.9 ps at SS
  on the scan path to `test_scan_out[40]`, which the ECO's channel repair
  lengthened because its slack bar exempted the scan output ports, which
  func times at the core clock; hold +1.7 ps at FF and +2.2 ps at SS on
  `far_req_*` into the far queue, whose leaves the ECO delayed after its
  hold repair had timed the new clock nets without their wires.
- The tree stage reads each partition's insertion from the partition's
  final report, which counts its BUFx4 input driver (224.4 ps at SS
  against 211.0 in the views' figures), so it places the partitions about
  13 ps earlier than it aims. The ECO uses the views' figures and measures
  the partitions against the whole design's mean; the tree stage's source
  is not mended.
- ECO steps that the top no longer runs stay in `flow/lib/eco_repair.tcl`
  outside the build: the slew repair by the drivers' flavour and size
  (`eco_slew_steps {swap size}`, last run at fe40a48) and by twice the
  width (`{wide}`, at 8fd5b34).
- Placement by the data flow: the offer loops at the spine's centre gave
  +82.1 ps of placed setup, but the tree stage then lost one clock gate's
  clock pin (run record Top placement on the settled partition); not merged.
- The partition's cell count above the plan (33,382 at synthesis); the FP32
  adder's unreachable underflow branch; mutants that only keep a clock gate
  open, which sign-off's bench cannot observe and `make clock-gates`
  catches; the protocol models' omission of the shared atomic units;
  two-state, zero-delay netlist simulations. The bench accepts a release of
  both units or of neither for a round completed at S+1, so it would also
  pass a barrier that released neither there.
- The hand-off at this commit. `make handoff` on the build of ddfabaa with
  the views of 094c639 stops on its own consistency check: the partition's
  SS and FF views are not those that the top's final stage read. The top's
  layout was closed on the views of before 094c639, so a consistent
  hand-off needs the top's ECO and final stages, or the whole top, run
  again on the new views. The hand-off figures in the integration notes are
  those of the hand-off at 3c2a9cf, on the old views.
- The top rebuilt from its floorplan on the views of 094c639 does not
  pass its ECO stage. The ECO's detailed route of 746 nets, after a hold
  repair of 338 buffers (169 in the ECO of ddfabaa), ends with 66
  markers, 43 of them within 0.5 um of a new cell's pin, mostly on M2 in
  the spine's west end. A round that took the wires off the markers' 75
  nets gave the same 66 markers to the nanometre, and so did one that
  asked 31 cells to move one row up, of which the legalizer put 23 back.
  One moved cell kept its marker at its old pin's place, which is not
  explained. On the partition, a second `detailed_route` in one session
  reported its first call's markers again. The mend at 742c1fb, which
  keeps moved cells off their old places and keeps a database of a route
  with markers, was tried only on the database written before the route. The signed-off layout is
  therefore the build of ddfabaa, whose stages before the ECO ran on the
  views written before 094c639.
- `make signoff` from a clean checkout has not been run on these flow
  files, and release 1.0 (`signoff run --release`) has not been made.

Own checks
----------

`signoff` judges each level on its own. These scripts measure what it does
not; each is seen to fail on a damaged input in `tests/cases/`
(`make own-checks-bad`, which passed on the build of ddfabaa at 3c2a9cf).

| Check | Command | Damaged input, which must fail |
|---|---|---|
| Four-state simulation of each level's RTL: no control output unknown after reset | `make four-state` | a bank and a barrier, each with one register's reset removed |
| Scan shift through every chain of a final netlist: lengths and inversion against the stitched record, no SRAM access in shift, the SRAMs held off at a capture edge | `make scan-shift LEVEL=x` | a cut link and two swapped flops; a partition with one SRAM's chip enable and clock gate tied high |
| Clock gates closed in every cycle in which the specification keeps them closed, in every bench run | `make clock-gates` | four gates each held open (`make clock-gates-bad`) |
| Hazard of store groups in the bench's ordering run | `make bench` | a lane decode on each store lane's own enables (`make hazard-bad`) |
| Both barrier releases paired through a core reset, rounds completed at every edge from S-3 to S+4 | `make bench` | a barrier whose reset clears the near release register (`make barrier-reset-bad`) |
| No bank reads or drains within three cycles of a change of its `test_mode`, in every bench run | `make test-mode-idle` | a test access controller that passes `test_mode` before the drain (`make test-mode-idle-bad`) |
| Memory BIST on a final netlist: a good memory passes, five planted faults are found | `make bist-netlist LEVEL=x` | a partition netlist blind to one SRAM bit |
| SLVT share at most 28%; partition start utilization 46% | `make design-figures` | a partition at 29% SLVT; a floorplan with a quarter of its cells removed |
| Flat timing through both levels, every mode at SS and FF: every register clocked and every endpoint constrained, no negative slack, port registers within 30 ps of their mean, the top's own view at most 5 ps kinder than flat timing | `make flat-timing` | a top cell with no view, a partition net without parasitics, a port register clocked late, a partition view 100 ps kind, shift with the clock gates' SE left at 1 |
| Flat IR of the eight partition placements from the bumps at 1.25 times the peak workload, 3% a rail | `make flat-ir` | one bump a rail |
| The top's Liberty against its own timing at every port, within 5 ps | `make handoff-check` | views with setups 30 ps small, clock to output 20 ps late (`make handoff-check-bad`) |

The netlist simulations run in Verilator with cell models from the kit's
typical Liberty, their own clock gate models and an SRAM model of their own
(the kit's model ORs the write data into the old word); they are two-state
and zero-delay. Flat timing reads the top's netlist with the partition's in
all eight places and each level's SPEF, one `sta` session a mode and corner.

Using the repository
--------------------

The project needs the `signoff` command (only SIGNOFF PASS from
`signoff run` counts as signed off), OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and Debian's rumur for the protocol
models.

The test command is `make ci`: the bench, coverage and mutants of both
levels, the clock gate, hazard, barrier reset and `test_mode` checks with their damaged
inputs, the partition's flow to its placed views with the flow checks'
damaged inputs, scan shift and netlist BIST on the placed partition, the
top's synthesis, the floorplan check, `signoff run --early` at each level
and the four-state simulation. `.ci/run` installs what it needs and calls
it; on a clean clone of 5b6af1a with an empty HOME it passed in about 17
minutes, beside a routing run of the partition at 8 threads.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make bench`, `make coverage`, `make mutants` | sign-off's bench, coverage and mutants at both levels |
| `make final LEVEL=x THREADS=n` | one level from its sources to its final database, SPEF and GDS (stages `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`) |
| `make abstract LEVEL=lds_partition ABSTRACT_SOURCE=6_final` | the partition's LEF and late and early timing views, one corner a session |
| `make signoff THREADS=n` | both levels from the sources, `signoff run` at both levels, the own checks and their damaged inputs |
| `make own-checks`, `make own-checks-bad` | the own checks on the final databases, and on their damaged inputs |
| `make handoff`, `make handoff-check` | every hand-off view of both levels in `build/handoff/` with a manifest, and the top's Liberty against its own timing |
| `make model` | the Murphi protocol models (outside CI) |

Make `build/` a link to a folder outside the repository before a long run.
A stage reruns when the content of its inputs changes. Both levels from an
empty folder take about four hours: the partition 70 minutes at 8 threads
with its views, the top about 3 hours 40 minutes at 12, 136 minutes of it in
detailed routing and 36 in the ECO (build of eef248a; the ECO of ddfabaa
took 35 minutes). The integration notes are in
`doc/integration.rst`, the specification in `doc/specification.rst`.
