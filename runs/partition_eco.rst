Partition ECO: threshold-voltage swap on the routed database
=============================================================

These runs repair the routed partition's setup miss through ``make eco`` and
``make final``, from the detailed route of run droute4 (record "Partition
detailed routing"). They ran from commits on the branch partition-eco, the
flow that routed the partition (a9cd85f) with main's ECO files applied; the
last of them, 7c4dcf1, built the partition's database, GDS and views that
the top now places. Each ran with 4 threads beside other jobs.

Before: the routed partition
----------------------------

The final stage of a9cd85f, with no ECO change, and its sign-off run::

    fail setup/func/SS: -0.019329 ns (at least 0), g_bank[2].u_bank.reserved_far_reg/QN
      to bank_atomic_operand[11]_reg/D; 22 of 6321 endpoints miss, by 0.1223 ns in all

The ECO's repair in the previous pass (``repair_timing`` setup and hold)
resized and added cells on 926 nets, whose incremental global route stopped
on congestion by the south pin edge and whose detailed route did not
converge.

Diagnosis. The miss is 19.3 ps on 22 endpoints, all on paths of LVT logic
between registers. ASAP7's SLVT cells have the footprint, pin shapes and
obstructions of their LVT ones (compared in the ECO stage, cell by cell,
from the database's masters), so a swap needs no new placement and no new
wire. The SLVT share was 5.3% against a limit of 28%.

eco1: swap inside the incremental route's marks
-----------------------------------------------

The partition's ECO file swapped every LVT logic cell on the data part of
the paths under +5 ps at SS, up to ten paths an endpoint, leaving registers
and the clock network as they were. Its own log::

    ECO round 1: worst setup slack at SS -19.3 ps, 187 paths under 5.0 ps, 283 cells to swap
    ECO round 2: worst setup slack at SS 7.0 ps, 0 paths under 5.0 ps, 0 cells to swap
    ECO: 283 cells swapped to SLVT; setup at SS 7.0 ps, hold at FF 6.1 ps
    ECO: 0 nets to route again

The final stage then read setup +13.3 ps at SS and hold -9.2 ps at SS and
-13.3 ps at FF (TNS -19.6 ps). One path, timed on both final databases
(offer_be[34] to g_bank[0].u_bank.lane_byte_select[30]_reg at FF)::

    before:  15.9   26.2   18.0  140.8 v input6487/Y (BUFx4_ASAP7_75t_L)
    after:    3.8    9.7   16.2  138.6 v input6487/Y (BUFx4_ASAP7_75t_L)

The net's load fell from 15.9 to 3.8 fF: its wire was gone. The final DEF
had 654 signal nets without a ROUTED statement, against none before.

Diagnosis. The ECO stage made the level's changes between
``global_route -start_incremental`` and ``-end_incremental``. While it
marks, the global router takes the wires off every net of a cell whose
master changes, and the stage routed in detail only the nets it had counted
as touched, which left out the swapped cells, so 654 nets stayed open. No
check in the stage looked for a net without wires.

Fix (ECO stage). A level's ECO file now defines ``eco_swaps``, changes that
keep every footprint, run ahead of the marks, and ``eco_changes``, run
inside them. The stage stops on any signal net of two or more pins without
a wire (flow/lib/wires.tcl); ``make flow-bad-inputs`` shows the check
failing on the placed database, with 36,896 nets without wires.

eco2: swap ahead of the marks (7c4dcf1)
---------------------------------------

The same 283 swaps, ahead of the marks::

    ECO: 283 cells swapped to SLVT; setup at SS 7.0 ps, hold at FF 6.1 ps
    ECO: 0 nets to route again
    Check: every signal net of two or more pins has a wire

The final stage (re-extracted)::

    Timing: setup_worst_slack_SS_ps    7.0
    Timing: hold_worst_slack_SS_ps     14.9
    Timing: setup_worst_slack_FF_ps    193.6
    Timing: hold_worst_slack_FF_ps     6.1
    Timing: insertion_mean_SS_ps       224.4
    Timing: port_skew_SS_ps            47.8
    Timing: cells                      39146
    Timing: cell_area_um2              4760.9

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Nets rerouted
   * - final of a9cd85f (no ECO change)
     - -19.3 (TNS -122.3)
     - +14.8 / +6.1
     - 39,146
     - 0
   * - eco1 (swaps inside the marks)
     - +13.3
     - -9.2 / -13.3
     - 39,146
     - 0, 654 nets left open
   * - eco2 (swaps ahead of the marks)
     - +7.0
     - +14.9 / +6.1
     - 39,146
     - 0

The ECO and final stages took 2 and 4 minutes, against 98 minutes for the
detailed route that repair with new cells would have needed again. The
views were written from this final database, each corner in a session of
its own. The LEF is byte for byte the one before; in the slow Liberty the
first three values that differ moved by 0.4 to 1.7 ps (the rest of the file
was not compared before the old views were replaced).

The partition's scan shift (4 chains, 2,961 flops) and netlist BIST (5 of 5
planted faults found) pass on its final netlist (``make scan-shift`` and
``make bist-netlist`` with LEVEL=lds_partition, on main after f23b0f0).

Not done: HEAD's flow was not run on the partition from its clock tree
onwards; its stage files differ from the branch's in settings that the
partition does not set (defaults equal to the branch's values) and in the
ECO check's move into its own file.

Sign-off
--------

The first ``signoff run signoff/lds_partition.toml -j 3`` on the ECO'd
partition (76 minutes beside other jobs) failed only on its stale pending
rows for setup, which nothing failed under any more, and left the record
open. With those rows removed, ``signoff run
signoff/lds_partition.toml -j 3 --record`` (2c00013) wrote runs/signoff.csv::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  macros       7 of 7 items passed, 646 s
    PASS  crossings    4 of 4 items passed, 712 s
    PASS  routing      6 of 6 items passed, 827 s
    PASS  parasitics   3 of 3 items passed, 1323 s
    PASS  electrical   19 of 19 items passed, 1323 s
    PASS  slack        51 of 51 items passed, 1324 s
    PASS  corners      14 of 14 items passed, 1324 s
    PASS  coverage     3 of 3 items passed, 1682 s
    PASS  power        3 of 3 items passed, 2060 s
    PASS  ir           2 of 2 items passed, 2176 s
    PASS  bench        15 of 15 items passed, 2241 s
    PASS  rtl          6 of 6 items passed, 2426 s
    PASS  drc          3 of 3 items passed, 2748 s
    PASS  gatesim      24 of 24 items passed, 2759 s
    PASS  mutants      2 of 2 items passed, 3115 s
    PASS  exceptions   3 of 3 items passed, 4527 s
    PASS  clocks       15 of 15 items passed, 4528 s
    PASS  constrained  26 of 26 items passed, 4528 s
    PASS  sdc          29 of 29 items passed, 4531 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lds_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup slack +9.7 ps and hold slack +6.4 ps over 20,227 timed
endpoints, 14.82 mW on the workload at TT, IR drop 0.258% on VDD and 0.265%
on VSS against 0.6% (ideal supplies on the M6 pin shapes), port register
skew 27.8 ps at SS against 58.8 ps, mutants 30 of 30 (4 proved equivalent)
and 15 of 20 in control logic, coverage 99.2% of lines and 98.7% of
branches. The DRC deck ran on 36 of the die's 169 windows (sign-off's own
sampling).

Rebuilt from an empty build folder
----------------------------------

On a machine whose build folder was empty, ``make final
LEVEL=lds_partition THREADS=8`` rebuilt the partition from the sources at
a069bab. Its detailed route took 89 minutes (5,366 s) through the same
violation counts as the branch build (11,824, 2,282, 2,020, 62, 5, 4, 4,
0), and the final stage read the same figures::

    Timing: setup_worst_slack_SS_ps    7.0
    Timing: hold_worst_slack_SS_ps     14.9
    Timing: hold_worst_slack_FF_ps     6.1
    Timing: cells                      39146

efffb48, and later the renaming of the nets that the tree stage makes,
changed the clock tree stage's script. Each change there is behind a level
setting that the partition's clock file does not make (leaf balancing,
delay chains, fixing the tree), or names nets of drivers that the
partition never creates (it hangs its SRAMs on their clock gates), so the
partition's tree is built as before; its stage stamp was therefore written
again each time
(``make build/lds_partition/4_cts.inputs``) and its database touched,
instead of running the stage and everything after it again. A build from
an empty folder runs every stage.
