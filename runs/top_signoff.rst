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
