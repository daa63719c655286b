Flat IR drop of the top's clock tree database with the final partition
=======================================================================

``scripts/flat_ir/run.sh build/lds_top/4_cts.odb build/lds_partition/6_final.odb``
at 513877c, with 4 threads: the top's clock tree database of 9b7b900 and the
ECO'd partition's final database of 7c4dcf1, all eight placements in one
flat database, each rail fed at its 33 bumps.

The first try stopped in verilation: the partition's final netlist lists its
decap, filler and tap cells, which have no Liberty function, and a clock gate
that repair had sized to ICGx4, which the script's own models left out. The
script now leaves the physical cells out of the simulation and uses the scan
shift check's clock gate models of every size (513877c).

Its own lines::

    flat_ir: top             63062 instances, logic 22.03 mW, 0 SRAMs at workload
    flat_ir: u_partition_0   94003 instances, logic 10.36 mW, 8 SRAMs at workload
    flat_ir: u_partition_1   94003 instances, logic 10.28 mW, 8 SRAMs at workload
    flat_ir: u_partition_2   94003 instances, logic 10.80 mW, 8 SRAMs at workload
    flat_ir: u_partition_3   94003 instances, logic 10.76 mW, 8 SRAMs at workload
    flat_ir: u_partition_4   94003 instances, logic 10.22 mW, 8 SRAMs at workload
    flat_ir: u_partition_5   94003 instances, logic 10.11 mW, 8 SRAMs at workload
    flat_ir: u_partition_6   94003 instances, logic 10.64 mW, 8 SRAMs at workload
    flat_ir: u_partition_7   94003 instances, logic 10.62 mW, 8 SRAMs at workload
    flat_ir: 64 SRAMs at 1.60 mW, logic 105.82 mW, analysed at 1.25 x: 260.27 mW, 371.8 mA
    placement          VDD mV    VDD %     VSS mV    VSS %  result
    top                  4.74    0.678       5.91    0.845  PASS
    u_partition_0        4.88    0.697       5.31    0.758  PASS
    u_partition_1        4.94    0.705       5.29    0.755  PASS
    u_partition_2        4.46    0.637       5.19    0.742  PASS
    u_partition_3        5.12    0.731       5.33    0.761  PASS
    u_partition_4        4.98    0.711       5.11    0.730  PASS
    u_partition_5        4.98    0.711       5.27    0.753  PASS
    u_partition_6        5.03    0.719       5.27    0.752  PASS
    u_partition_7        5.10    0.729       5.20    0.743  PASS
    flat_ir: results in build/flat_ir_cts/flat_ir.csv, limit 3.0% of 0.7 V on each rail
    power: lds_tb/dut/u_partition_0: 1406 pins read by the timer (1406 ports), 39163 of 39163 driven nets (100.0%) set from the trace
    power: lds_tb/dut/u_partition_1: 1406 pins read by the timer (1406 ports), 39163 of 39163 driven nets (100.0%) set from the trace
    power: lds_tb/dut/u_partition_2: 1406 pins read by the timer (1406 ports), 39163 of 39163 driven nets (100.0%) set from the trace
    power: lds_tb/dut/u_partition_3: 1406 pins read by the timer (1406 ports), 39163 of 39163 driven nets (100.0%) set from the trace
    power: lds_tb/dut/u_partition_4: 1406 pins read by the timer (1406 ports), 39163 of 39163 driven nets (100.0%) set from the trace
    power: lds_tb/dut/u_partition_5: 1406 pins read by the timer (1406 ports), 39163 of 39163 driven nets (100.0%) set from the trace
    power: lds_tb/dut/u_partition_6: 1406 pins read by the timer (1406 ports), 39163 of 39163 driven nets (100.0%) set from the trace
    power: lds_tb/dut/u_partition_7: 1406 pins read by the timer (1406 ports), 39163 of 39163 driven nets (100.0%) set from the trace
    power: lds_tb/dut: 8621 pins read by the timer (1629 ports), 6290 of 59986 driven nets (10.5%) set from the trace

Every placement stays within 3% on each rail: the worst drop is 0.731% on
VDD (u_partition_3) and 0.845% on VSS (a top input buffer at the east
edge), at 1.25 times
the workload's power with 1.6 mW for each SRAM. The previous run, on the
placed pair of 4f1c0a0, read 0.79% and 1.08%.

Limits of this run: the top has its clock tree but no routing, fill or
decap; the partition's cells are the routed ones with their fill and decap.
Of the top's own driven nets only 10.5% take their activity from the
workload's trace; the others are not set from it, and the ports are taken
at an activity of 0.5, so the top's 22.0 mW is an estimate.

Second run: the 52 um spine with one cut a level in the grid's stacks (7a07551)
--------------------------------------------------------------------------------

``THREADS=1 scripts/flat_ir/run.sh build/lds_top/4_cts.odb
build/lds_partition/6_final.odb build/flat_ir_cts`` at 7a07551, on the
top's clock tree database with the 52 um spine and the grid whose
rail-to-M7 stacks have one cut a level, and the partition's final
database, both rebuilt from an empty build folder at that commit. Its own
lines::

    flat_ir: top             66479 instances, logic 23.18 mW, 0 SRAMs at workload
    flat_ir: 64 SRAMs at 1.60 mW, logic 106.97 mW, analysed at 1.25 x: 261.72 mW, 373.9 mA
    placement          VDD mV    VDD %     VSS mV    VSS %  result
    top                  5.43    0.776       6.23    0.890  PASS
    u_partition_0        5.09    0.727       5.49    0.784  PASS
    u_partition_1        5.15    0.735       5.46    0.780  PASS
    u_partition_2        4.59    0.656       5.37    0.767  PASS
    u_partition_3        5.42    0.774       5.50    0.786  PASS
    u_partition_4        5.13    0.733       5.37    0.766  PASS
    u_partition_5        5.17    0.738       5.53    0.789  PASS
    u_partition_6        5.24    0.748       5.52    0.788  PASS
    u_partition_7        5.27    0.753       5.52    0.788  PASS
    FLAT IR PASS: every placement within 3.0% on VDD and VSS
    power: lds_tb/dut: 8621 pins read by the timer (1629 ports), 6290 of 62831 driven nets (10.0%) set from the trace

The worst drops rise from 0.731% to 0.776% on VDD and from 0.845% to
0.890% on VSS, both now at the top's own cells, and stay under a third of
the 3% limit. This is not a comparison of the grid alone: the first run
had the 40 um spine and two cuts a level, this one the 52 um spine and
one cut. The same limits hold as for the first run: no routing, fill or
decap at the top, and the top's activity only 10% traced.

Third run: both final databases (ad88e36)
-----------------------------------------

``make flat-ir`` (4 threads) on the routed top's final database and the
partition's, both from this machine's rebuild. Its own lines::

    flat_ir: 64 SRAMs at 1.60 mW, logic 107.15 mW, analysed at 1.25 x: 261.94 mW, 374.2 mA
    top                  5.53    0.791       6.36    0.908  PASS
    u_partition_3        5.42    0.775       5.50    0.786  PASS
    FLAT IR PASS: every placement within 3.0% on VDD and VSS
    power: lds_tb/dut: 8621 pins read by the timer (1629 ports), 6290 of 63757 driven nets (9.9%) set from the trace

With the top's routing, fill and decap the worst drops rise by 0.015 and
0.018 points over the clock tree database's. The top's activity is still
only 9.9% traced.

Final databases with the M7 straps over the partitions (route of 3d901d5)
--------------------------------------------------------------------------

``make flat-ir`` on the final top of this build and the partition of
7a07551, with the top's M7 straps running on over the partitions and joined
to their M6 straps by V6 arrays (b677d24). Its own lines::

    flat_ir: 64 SRAMs at 1.60 mW, logic 109.42 mW, analysed at 1.25 x: 264.77 mW, 378.2 mA
    placement          VDD mV    VDD %     VSS mV    VSS %  result
    top                  5.95    0.850       7.01    1.002  PASS
    u_partition_0        4.94    0.706       5.41    0.772  PASS
    u_partition_1        4.89    0.699       5.45    0.779  PASS
    u_partition_2        4.69    0.670       5.17    0.739  PASS
    u_partition_3        5.57    0.796       4.89    0.699  PASS
    u_partition_4        4.99    0.713       5.34    0.763  PASS
    u_partition_5        5.10    0.729       5.56    0.794  PASS
    u_partition_6        5.36    0.766       5.31    0.758  PASS
    u_partition_7        5.42    0.775       4.92    0.703  PASS
    power: lds_tb/dut: 8621 pins read by the timer (1629 ports), 6290 of 67139 driven nets (9.4%) set from the trace

Every placement stays within 3% on each rail. The worst drop rose from
0.791% to 0.850% on VDD and from 0.908% to 1.002% on VSS, both at the top's
own cells, with 3,385 more cells in the top. The partitions read 0.67% to
0.80%, as before. The top's activity is still taken from its RTL for only
9.4% of its driven nets, so its 25.6 mW is an estimate.
