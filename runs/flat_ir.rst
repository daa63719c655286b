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

Fourth run: both levels traced on their final netlists
------------------------------------------------------

The third run took the top's activity from its RTL, whose names match only
9.9% of the gate netlist's driven nets, and set the request ports at an
activity of 0.5. The flat IR script now simulates the peak workload
(``+test=workload``) on both final netlists: the top's netlist with the
partition's netlist in all eight places, decap, filler and tap cells left
out, the scan shift check's clock gate models and the script's own SRAM
model. The scan shift check's SRAM model is not used because it drives an
unknown output in every cycle without an access, which the two-state
simulation replaces by values of its own, while the macro holds its last
word. The testbench
instantiates ``lds_top`` by its ports and reads nothing inside it, so it
runs unchanged on the netlist.

The gate-level trace showed a second fault. The trace records no change of
a signal that the testbench's class writes through its interface, nor of
the logic between such an input and the first register, although the
simulation computes both correctly. In the third run's trace
``near_req_valid`` read 0 for the whole window, which is why the ports had
been set at 0.5. The activity module now copies every data input in a
process of its own and forces the copy onto the design's port. In the new
trace ``near_req_data[100]`` toggles 282 times in the window of 1,056
cycles, and so does each of the four hold buffers behind it. The
workload's figures are the same as on RTL: ``BENCH PASS``, 8.000 atomic
lanes a cycle, steady from 662.1 to 1903.9 ns.

The power step sets each net's activity on its driving pin, or on its input
port, and counts the pins on those nets. It no longer calls the timer's own
SAIF reader, which stops on the divider in escaped netlist names
(``u_return_merge.g_column[3].u_column/net13302``). It fails when fewer
than 95% of the driven nets or of the signal pins take their activity from
the trace, or when a data input is missing, and it writes the untraced
driven nets to ``build/flat_ir/power/NAME.untraced.txt``.

``make flat-ir FLAT_IR_THREADS=3`` at d0cdc2a, on the development copies
of the third run's databases (the same routed top, 63,757 driven nets, and
the partition of 7a07551), with each level's SPEF. Its own lines::

    flat_ir: bench built in 499 s
    flat_ir: 8.000 atomic lanes a cycle, traced from 662.1 to 1903.9 ns
    power: lds_tb/dut/u_partition_0: 869 of 869 data inputs, 39163 of 39163 driven nets (100.0%) and 131084 of 131086 pins (100.0%) set from the trace
    power: lds_tb/dut: 994 of 994 data inputs, 63757 of 63757 driven nets (100.0%) and 195406 of 195410 pins (100.0%) set from the trace
    power: lds_tb/dut 27.279 mW in 204621 instances, written to build/flat_ir/power/top.tsv
    flat_ir: 64 SRAMs at 1.60 mW, logic 114.69 mW, analysed at 1.25 x: 271.37 mW, 387.7 mA
    FLAT IR PASS: every placement within 3.0% on VDD and VSS

Every placement of the partition gives the same counts. No driven net is
left out at either level. The only pins not set from the trace are those on
the clock input nets (2 in the partition, ``clk``, and 4 at the top,
``clk`` and ``reg_clk``), because the timer keeps the activity of a clock
port from its clock. The trace gives the same two transitions a cycle.

.. list-table:: Power of the peak workload, typical corner, before scaling
   :header-rows: 1

   * - Run
     - Top's logic mW
     - Partition's logic mW
     - Analysed at 1.25 times, mW
   * - third run: top from RTL, ports at 0.5, estimated parasitics
     - 23.36
     - 10.11 to 10.80
     - 261.94
   * - both levels traced, estimated parasitics
     - 25.28
     - 10.11 to 10.80
     - 264.34
   * - both levels traced, each level's SPEF (this run)
     - 27.28
     - 10.55 to 11.28
     - 271.37

Flat drop table
~~~~~~~~~~~~~~~

``build/flat_ir/flat_ir.csv`` has a row for each placement and rail: the
worst drop, its place (x and y in um, the layer of the node and the
instance), the partition's share and the top's share, in mV and as a share
of the 0.7 V supply. The partition's share is the same cell's drop in the
partition solved alone with that placement's power at 1.25 times, fed at
its own pins. Its pins are the V6 arrays that join the top's M7 straps to
the partition's M6 straps in that placement (368 a rail), found in the
top's database and mapped back into the partition, each a 0.5 um source.
The top's share is the rest, the drop from the bumps to those pins. The
top's own cells have no partition share.

.. list-table:: Flat drop at 1.25 times peak, development copies, d0cdc2a
   :header-rows: 1

   * - Placement
     - Rail
     - Drop mV
     - Drop %
     - x, y um
     - Worst instance (layer M1)
     - Partition mV
     - Top mV
   * - top
     - VDD
     - 5.28
     - 0.755
     - 526.9, 179.8
     - ``hold28022``
     - 0
     - 5.28
   * - top
     - VSS
     - 5.88
     - 0.840
     - 17.1, 128.8
     - ``clkbuf_leaf_1_clk``
     - 0
     - 5.88
   * - u_partition_0
     - VDD
     - 5.11
     - 0.729
     - 123.5, 286.8
     - SRAM of bank 3, macro 0
     - 2.46
     - 2.65
   * - u_partition_0
     - VSS
     - 5.51
     - 0.788
     - 74.6, 286.5
     - SRAM of bank 1, macro 1
     - 2.61
     - 2.91
   * - u_partition_1
     - VDD
     - 5.16
     - 0.737
     - 221.7, 286.8
     - SRAM of bank 2, macro 0
     - 2.50
     - 2.66
   * - u_partition_1
     - VSS
     - 5.48
     - 0.782
     - 189.1, 286.5
     - SRAM of bank 1, macro 0
     - 2.74
     - 2.73
   * - u_partition_2
     - VDD
     - 4.73
     - 0.676
     - 352.0, 263.3
     - ``clkbuf_leaf_34_clk_regs``
     - 2.83
     - 1.90
   * - u_partition_2
     - VSS
     - 5.38
     - 0.769
     - 369.0, 286.5
     - SRAM of bank 2, macro 1
     - 2.61
     - 2.77
   * - u_partition_3
     - VDD
     - 5.33
     - 0.761
     - 532.6, 286.8
     - SRAM of bank 3, macro 1
     - 2.33
     - 3.00
   * - u_partition_3
     - VSS
     - 5.50
     - 0.786
     - 483.5, 286.5
     - SRAM of bank 2, macro 0
     - 2.58
     - 2.93
   * - u_partition_4
     - VDD
     - 5.15
     - 0.736
     - 90.9, 28.2
     - SRAM of bank 2, macro 0
     - 2.50
     - 2.65
   * - u_partition_4
     - VSS
     - 5.38
     - 0.769
     - 123.5, 28.6
     - SRAM of bank 3, macro 0
     - 2.48
     - 2.90
   * - u_partition_5
     - VDD
     - 5.18
     - 0.740
     - 270.8, 28.2
     - SRAM of bank 3, macro 1
     - 2.33
     - 2.85
   * - u_partition_5
     - VSS
     - 5.55
     - 0.792
     - 221.7, 28.6
     - SRAM of bank 2, macro 0
     - 2.58
     - 2.97
   * - u_partition_6
     - VDD
     - 5.25
     - 0.750
     - 369.0, 28.2
     - SRAM of bank 2, macro 1
     - 2.40
     - 2.85
   * - u_partition_6
     - VSS
     - 5.54
     - 0.791
     - 336.4, 28.6
     - SRAM of bank 1, macro 1
     - 2.61
     - 2.93
   * - u_partition_7
     - VDD
     - 5.28
     - 0.754
     - 483.5, 28.2
     - SRAM of bank 2, macro 0
     - 2.50
     - 2.78
   * - u_partition_7
     - VSS
     - 5.41
     - 0.773
     - 532.6, 28.6
     - SRAM of bank 3, macro 1
     - 2.39
     - 3.02

Every placement stays within 3% on each rail. Against the third run on the
same databases, the top's worst drops fall from 0.791% to 0.755% on VDD and
from 0.908% to 0.840% on VSS, although the top's power rises by 3.9 mW. The
third run's worst top cells were a filler and an output buffer at the east
edge, where the far unit's ports enter, and those ports were then taken at
0.5. The partitions' worst drops move by at most 0.02 points. Alone, fed at its pins, the partition
reads at most 2.83 mV (0.404%) on VDD and 2.78 mV (0.397%) on VSS, against
its 0.75% at 1.25 times peak. The top's share reaches 3.02 mV (0.432%)
under a partition and 5.88 mV (0.840%) at its own cells, against its
2.25%.

The run took 28 minutes at 3 threads from an empty ``build/flat_ir``:
8.3 minutes for the bench, 20 s for the workload and its two traces, 2.4
and 1.0 minutes for the partition's and the top's power, 2.3 minutes for
the partition solved alone in its eight placements, and 13.6 minutes for
the flat drop. Each step is kept when the hash of its inputs is unchanged,
so a second ``make flat-ir`` took 4 s and printed the same table. To rerun
it on other databases, set ``FLAT_IR_STAGE``, or the files one by one with
``FLAT_IR_TOP_SPEF``, ``FLAT_IR_PARTITION_SPEF`` (empty to estimate the
parasitics from placement), ``FLAT_IR_TOP_NETLIST``,
``FLAT_IR_PARTITION_NETLIST``, ``FLAT_IR_PARTITION_LIB`` and
``FLAT_IR_BUMPS``; ``FLAT_IR_SCALE``, ``FLAT_IR_SRAM_MW`` and
``FLAT_IR_LIMIT_PCT`` set the analysis.

``make flat-ir-bad`` now also gives the power step two damaged traces from
``tests/cases/flat_ir_trace_damaged.py``, and each stops it::

    POWER FAIL: lds_tb/dut: 97 inputs not in the trace, 90.0% of the driven nets, 89.9% of the pins from the trace, against 95.0% of each (untraced nets in build/tests/flat_ir_bad/top.untraced.txt)
    POWER FAIL: lds_tb/dut/u_partition_3: 869 inputs not in the trace, 0.0% of the driven nets, 0.0% of the pins from the trace, against 95.0% of each (untraced nets in build/tests/flat_ir_bad/u_partition_3.untraced.txt)
    FLAT IR FAIL: 18 of 18 placements and rails above 3.0%

The first trace lacks every tenth net of the top's own scope, as a trace
whose names partly stop matching the netlist would; the second lacks the
scope of ``u_partition_3``. The third line is the old damaged input, one
bump a rail, on the new table (62.2% on VDD at worst). The three cases took
15 minutes at 2 threads.

Limits of this run: the databases are development copies of the third
run's, not the closed ones. The SRAMs count the specification's 1.6 mW
each, so the partitions' worst drops, at SRAMs, rest on that figure. The
partition's share takes its pins at one voltage, so the split of a drop is
an estimate where the top's drop varies across a partition.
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

Fifth run: both levels traced on the final netlists of the build of 3d901d5
----------------------------------------------------------------------------

``make flat-ir`` with the scripts of 4696fd6 (the workload traced on both
levels' final netlists) on the final top of the build of 3d901d5 and the
partition of 7a07551. Every driven net of both levels takes its activity
from the trace::

    power: lds_tb/dut: 994 of 994 data inputs, 67139 of 67139 driven nets (100.0%) and 202173 of 202177 pins (100.0%) set from the trace
    power: lds_tb/dut 29.931 mW in 212087 instances, written to build/flat_ir/power/top.tsv
    flat_ir: 64 SRAMs at 1.60 mW, logic 117.35 mW, analysed at 1.25 x: 274.68 mW, 392.4 mA

::

    placement      rail  drop mV  drop %      x um      y um layer partition mV      % top mV      %  result
    top            VDD      4.70   0.671  494.7480  133.9200 M1            0.00  0.000   4.70  0.671  PASS  delaybuf_24_clk
    top            VSS      6.47   0.924   37.9080  137.4300 M1            0.00  0.000   6.47  0.924  PASS  clkbuf_1_0__f_u_near_port.u_offer_loop.offer_clk
    u_partition_0  VDD      4.96   0.709  123.5200  286.8480 M1            2.24  0.319   2.72  0.389  PASS  u_partition_0/g_bank\[3\].u_bank.g_sram\[0\].u_sram.u_ram
    u_partition_0  VSS      5.44   0.777   74.5960  286.4640 M1            2.41  0.345   3.02  0.432  PASS  u_partition_0/g_bank\[1\].u_bank.g_sram\[1\].u_sram.u_ram
    u_partition_1  VDD      4.91   0.701  221.7460  286.8480 M1            2.21  0.316   2.70  0.385  PASS  u_partition_1/g_bank\[2\].u_bank.g_sram\[0\].u_sram.u_ram
    u_partition_1  VSS      5.47   0.782  189.1300  286.4640 M1            2.74  0.392   2.73  0.390  PASS  u_partition_1/g_bank\[1\].u_bank.g_sram\[0\].u_sram.u_ram
    u_partition_2  VDD      4.78   0.683  352.0260  263.2500 M1            2.88  0.412   1.90  0.271  PASS  u_partition_2/clkbuf_leaf_34_clk_regs
    u_partition_2  VSS      5.18   0.741  369.0040  286.4640 M1            2.36  0.337   2.83  0.404  PASS  u_partition_2/g_bank\[2\].u_bank.g_sram\[1\].u_sram.u_ram
    u_partition_3  VDD      5.48   0.783  532.5700  286.8480 M1            2.44  0.349   3.04  0.434  PASS  u_partition_3/g_bank\[3\].u_bank.g_sram\[1\].u_sram.u_ram
    u_partition_3  VSS      4.89   0.699  483.5380  286.4640 M1            2.05  0.292   2.85  0.406  PASS  u_partition_3/g_bank\[2\].u_bank.g_sram\[0\].u_sram.u_ram
    u_partition_4  VDD      5.01   0.716   90.8500   28.2420 M1            2.23  0.319   2.78  0.397  PASS  u_partition_4/g_bank\[2\].u_bank.g_sram\[0\].u_sram.u_ram
    u_partition_4  VSS      5.36   0.766  123.5200   28.6260 M1            2.48  0.354   2.88  0.412  PASS  u_partition_4/g_bank\[3\].u_bank.g_sram\[0\].u_sram.u_ram
    u_partition_5  VDD      5.12   0.731  270.7780   28.2420 M1            2.05  0.292   3.07  0.439  PASS  u_partition_5/g_bank\[3\].u_bank.g_sram\[1\].u_sram.u_ram
    u_partition_5  VSS      5.58   0.797  221.7460   28.6260 M1            2.58  0.368   3.00  0.429  PASS  u_partition_5/g_bank\[2\].u_bank.g_sram\[0\].u_sram.u_ram
    u_partition_6  VDD      5.37   0.768  369.0040   28.2420 M1            2.59  0.371   2.78  0.397  PASS  u_partition_6/g_bank\[2\].u_bank.g_sram\[1\].u_sram.u_ram
    u_partition_6  VSS      5.33   0.762  336.3880   28.6260 M1            2.41  0.345   2.92  0.417  PASS  u_partition_6/g_bank\[1\].u_bank.g_sram\[1\].u_sram.u_ram
    u_partition_7  VDD      5.43   0.776  483.5380   28.2420 M1            2.62  0.374   2.81  0.402  PASS  u_partition_7/g_bank\[2\].u_bank.g_sram\[0\].u_sram.u_ram
    u_partition_7  VSS      4.82   0.689  532.5700   28.6260 M1            1.86  0.265   2.96  0.423  PASS  u_partition_7/g_bank\[3\].u_bank.g_sram\[1\].u_sram.u_ram
    flat_ir: results in build/flat_ir/flat_ir.csv, limit 3.0% of 0.7 V on each rail

Every placement stays within 3% on each rail. The worst drops are 0.783% on
VDD (u_partition_3, at an SRAM) and 0.924% on VSS (a clock buffer of the
near port's offer loop at the west end of the spine). The partition's own
share of a placement's drop is at most 0.41%, and the top's at most 0.92%.
The third run's estimate of the top, with 9.4% of its nets traced and its
ports at 0.5, read 0.850% and 1.002% on the same databases.

On the build of db649af
-----------------------

``make flat-ir`` on the final databases of the build of db649af, traced
from the workload on both final netlists: 116.20 mW of logic and 64 SRAMs
at 1.6 mW, analysed at 1.25 times, 273.25 mW and 390.4 mA. Every placement
passes on both rails; the worst drops are in the top, 0.796% on VDD at
``clkbuf_partition_0_278`` and 0.921% on VSS at ``clkbuf_register_root``,
both by the clock root at the spine's centre (``build/flat_ir/flat_ir.csv``).

The build of eef248a
--------------------

``make flat-ir`` on the final databases of the build of eef248a passed:
logic 116.91 mW and 64 SRAMs at 1.6 mW, analysed at 1.25 times, 274.14 mW.
The worst drop is 7.11 mV (1.016%) on VDD at the top's register clock root
(``clkbuf_register_root``) and 5.85 mV (0.836%) on VSS in the top; the worst
partition placement reads 0.800% on VSS (``u_partition_5``).

The build of ddfabaa
--------------------

``make flat-ir FLAT_IR_THREADS=3`` on the final databases after the top's
ECO of ddfabaa passed: logic 116.95 mW and 64 SRAMs at 1.6 mW, analysed at
1.25 times, 274.19 mW and 391.7 mA. The worst drops are unchanged, 7.11 mV
(1.016%) on VDD at ``clkbuf_register_root`` and 5.85 mV (0.835%) on VSS in
the top; the worst partition placement again reads 0.800% on VSS
(``u_partition_5``).
