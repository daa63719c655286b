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

![Placed lds_top](runs/lds_top_placed.png)

The placed top (run canonical2, 558 x 303 um): the eight partitions facing
the spine, whose two ends hold the reorder buffers and retry storage, and the
port columns at the west and east edges. Cell density is in grey.

![Placed lds_partition](runs/lds_partition_placed.png)

The placed partition (run P6, 125 x 125 um): the eight SRAMs along the north
edge, the reserved M6 bands for the top's buses in yellow, cell density in
grey and the pins on the south edge.

Status
------

The design is not signed off. The RTL of both levels is complete and passes
its testbench at both levels. Both levels are placed on their floorplans.
Clock trees, routing, GDS, the power grid analysis and the full sign-off runs
have not been made yet, so every figure below rests on placement parasitics
and ideal clocks, and the partition's timing at the top rests on its placed
abstract.

Figures are from the commits named in the table. The table in `runs/`
lists every run that decided something.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench at both levels | every run passes | 12 of 12 runs pass at `lds_top` and at `lds_partition` | `make ci`, 2c568ce |
| Conflict-free load and store rate | 16 lanes a cycle | 16.0 | bench `test=throughput`, 2c568ce |
| FP32 atomic rate | 8 lanes a cycle with 2 atomic units | 8.0 | bench `test=workload`, 2c568ce |
| Load latency | at most 8 cycles, 7 expected | exactly 7 at both ports | bench `test=latency`, 2c568ce |
| Protocol models | each under 5 minutes, no error | both pass: messages model 868,291 states, bank-pipeline model 4 profiles up to 2,213,252 states; no refusal without bound | `make model`, cc13520 |
| Partition cells at synthesis | about 25,000 | 33,382 (2 atomic units) | flow synthesis, 914f8a6 |
| Partition placed WNS at SS | -59 ps or better | +8.1 ps (TNS 0, hold +16.2 ps) | P6, 6adb931 |
| Partition start utilization | 46% | 45.8% | P6, 6adb931 |
| Mutants caught, `lds_top` | 26 of 30, 14 of 20 in control logic | 28 of 30, 17 of 20 | `make ci`, 2c568ce |
| Mutants caught, `lds_partition` | 26 of 30, 14 of 20 in control logic | 29 of 30, 15 of 20 | `make ci`, 2c568ce |
| Top cells at synthesis | 32,000 at most (twice the plan) | 31,293 (11,640 flops, 184 clock gates) | top canonical2, 1c26507 |
| Top placed WNS at SS, with the partition's placed views | -59 ps or better | +86.2 ps (TNS 0, hold +18.9 ps) | top canonical2, 1c26507 |
| Scan chains | at most 1,000 flops, one domain | partition 4 of 740 or 741; top 15 of 773 or 774 on `clk`, 1 of 37 on `reg_clk` | floorplan check on P6 and canonical2 |

What is closed and what is open
-------------------------------

Closed for the trial netlist:

- Specification, interface guide, integration notes and the review table in
  `doc/`.
- The two Murphi protocol models, run by `make model`, and what they found,
  in the specification's Protocol models section.
- The RTL of both levels, the reference model and the testbench, passing at
  both levels.
- Constraints by mode, clock and interface for both levels, and the flow to
  placement with its checks, each seen to stop on a damaged input.

Open:

- Clock trees, routing, GDS and the full sign-off at both levels. The
  partition's clock tree and global route ran by hand in a scratch build
  (run record "Partition clock tree and global route": insertion 220 ps at SS, 36 ps spread at
  the port registers, setup -3.5 ps at SS after repair at global route, no
  overflow). Detailed routing left 15,111 violations after its first
  iteration, mostly on M2, and was stopped. The final stage and the ECO stage
  have not run, and the top has no clock tree or ECO file yet.
- The scan shift simulation, the four-state simulation, the flat IR and flat
  timing scripts.
- The partition's cell count stays above the plan's 25,000 at every atomic
  unit count (33,382 at 2, 36,897 at 3, 39,106 at 4). No function was cut.
- The flow's own placement constraints at the top give `test_scan_enable` a
  multicycle of 8 core periods, with a written reason but no proof or
  testbench assertion. Sign-off's modes do not read that file.
- Nine slew misses remain in the placed top (worst 357 ps against 320 ps).
- Mutants that survive: clock-gate enables that only save power, memory BIST
  internals that a fault-free SRAM model cannot show, and one merged byte
  enable bit of partition 0 that showed no difference at the pins.
- The protocol models leave out the shared atomic units, which the hardened
  default of 2 units uses; the bench's starvation run covers them.
- In scan capture the SRAMs are held off only when the pattern loads the test
  controller's `granted` flop with 1, so every pattern must constrain it.

Using the repository
--------------------

The project needs the `signoff` command, OpenROAD, Yosys with `read_slang`,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and
Debian's rumur for the protocol models.

The test command is `make ci`. It runs the bench and the mutants of both
levels, the partition's flow to its placed views with the damaged inputs of
the flow checks, the top's synthesis, the floorplan check with its damaged
copy, and `signoff run --early` on each level. `.ci/run` installs what it
needs and calls it. On a clean clone of 2c568ce with an empty HOME it passed
in 21 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make bench`, `make mutants` | sign-off's bench and mutants at both levels |
| `make place LEVEL=lds_partition` | the flow through placement of one level |
| `make abstract LEVEL=lds_partition` | the partition's LEF and timing views |
| `make model` | the Murphi protocol models (outside CI) |

Make `build/` a link to a folder outside the repository before a long run.
Each flow stage reruns when the content of its inputs changes.
