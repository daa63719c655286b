Top clock structure
===================

The top's clock tree is now a structure built by script
(``flow/lds_top/clock_structure.tcl``), with the tree builder used only for
the leaves. A trunk of BUFx12 runs from ``clk`` at the south edge up the
clock channel to the spine's centre. There it splits in two. The partition
branch runs along the spine's centre line through BUFx24 to one buffer at
each partition column, which drives the two partition clock drivers north
and south of it. The register branch runs to a tap at the registers of each
part of the die: the west third, the east third, and the middle third's
spine and south edge. Each tap's sinks are split into tiers (the registers
on the tap, the clock gates of up to 64 registers and those of more), each
tier gets a buffer, and ``clock_tree_synthesis -clk_nets`` then builds the
trees below the tiers and below every clock gate. The tiers are aligned by
BUFx12 ahead of their buffers, the leaves are balanced as before, and the
partitions are hung on their column buffers. Every object is found by
query: the clock port, the spine between the partition rows, the partition
columns and the registers' parts.

After the tree the scan chains of the top's core domain are ordered along
it (``flow/lds_top/scan_order.tcl``): the registers of the 15 chains are
taken depth first from the clock port, nearest first within a leaf, and cut
back into the same ports at the same lengths, so ``scan_chains.json`` and
``settings.json`` stay valid. No chain ends on a synchroniser's first
stage, and each chain is traced again from its port. Scan inputs that still
miss hold get BUFx2 at their own pins before the general hold repair. The
partition's flow is unchanged, since every new step in ``flow/lib/cts.tcl``
runs only where the top's clock settings ask for it.

All runs below start from the same placed database (the ``3_place.odb`` of
7a07551's flow) with the partition views of b677d24 (insertion 224.4 ps at
SS and 132.3 ps at FF), ran ``flow/lib/cts.tcl`` and ``flow/lib/route.tcl``
directly with 3 threads in a build folder of their own, and are timed with
the flow's parasitics: placement after the tree, global route at
``5_1_grt``. The stock tree is b677d24's, run the same way.

Before
------

The builder splits the top's registers from its clock gates at the clock
port: ungated registers hang behind ten delay buffers on a tree of their own
(``clkbuf_regs_0_clk``), gated ones behind the macro tree, and 11,000 of
the 11,603 registers are gated. A scan hop between two gate groups then has
no common clock path but the port::

    -82.5 slack  u_far_port.allocate_tag[3]_reg -> u_far_port.u_offer_loop.g_slot[0].slot_q[70]_reg/SI
      common point clk (29.9 ps), launch 492.9 ps and capture 582.5 ps after it
      0.0   clock reconvergence pessimism

With 5% derate each way on about 550 ps that is about 55 ps of hold
before any skew. The stage found 11,084 hold endpoints, and
``repair_timing -hold`` and the leftover rounds put 18,419 buffers in the
top, about 13,500 of them on the nets from a register's output to the next
scan input. The
placed top's 40,672 cells became 65,523 (6,423 of the new cells are
``repair_design`` buffers on the partition inputs, whose views now state an
80 ps slew limit).

Steps
-----

Structure alone (d5ce5e4 with the scan order switched off). The worst scan
hops now share the trunk and tap, and the worst ones turn inside the middle
part, where the register file's and the test controller's registers sit on
different tiers::

    -40.6 slack  u_reg_file.u_sync.first_stage_reg -> u_reg_file.partition_mask[5]_reg/SI
      common point clkbuf_register_root/Y (163.9 ps), launch 394.5 ps, capture 482.4 ps, CRPR -21.1 ps

Over the 636 worst scan hops the clock path after the common point fell
from 212 and 302 ps (launch and capture) to 197 and 246 ps at SS, and from
156 and 216 ps to 115 and 146 ps at FF. The stage
still found 11,023 endpoints under the 10 ps margin, most of them by a few
picoseconds, and added 12,735 hold buffers (59,632 cells).

Scan chains ordered along the tree (0fbc5a3; lines of the final run,
d265de0)::

    Scan: hops between clock leaves 10054 before, 987 after; hop length 24708 um before, 41366 um after
    Scan: 31 buffers that drove only scan inputs removed
    Scan hold: round 1, 150 scan inputs under the 10 ps margin, worst -14.6 ps, 153 buffers
    Scan hold: round 2, 5 scan inputs under the 10 ps margin, worst 6.7 ps, 5 buffers
    [INFO RSZ-0046] Found 2442 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3569 hold buffers.
    Hold: 0 buffers on the endpoints that repair left

Nine hops in ten now join registers on one leaf, which share their whole
clock path. The worst hops left are the few between two tiers of the middle
part, and a hop between two leaves of one tier shares its path down to the
tier's tree (final tree, before repair)::

    -10.9 slack  u_barrier.far_count[1]_reg -> bist_start[2]_reg/SI (SS)
      common point clkbuf_tap_middle/Y (206.7 ps), launch 330.2 ps, capture 382.3 ps after it, CRPR -26.5 ps
     +9.6 slack  u_near_port.u_reorder_buffer.entry_data[1664]_reg -> ...entry_data[906]_reg/SI
      common point clkbuf_3_7__f_clknet_clkbuf_tier_west_small/Y (436.9 ps), 76.5 and 111.2 ps after it, CRPR -58.5 ps

Of the 3,727 hold buffers after the final tree, 158 sit at scan inputs and
3,560 on input ports, most of them the near and far request inputs, whose
minimum input delay of zero counts from the registers' mean. Nine drive
functional logic right behind a register, against 548 on the stock tree,
and none is on an ``offer_addr`` output, where three hold buffers had cost
an earlier global route 72.6 ps of setup.

First global route (0fbc5a3, with the partitions at the registers' mean)::

    Timing: setup_worst_slack_SS_ps    -160.1   (before repair)
    Timing: setup_worst_slack_SS_ps    -56.2
    -56.2 slack  offer_addr[93]_reg -> u_partition_3  launch 659.4 ps, partition clk 335.0 ps (early)

The tree's estimate (M5 resistance for every clock wire) reads the
partitions' branch, a few long wires, about as the router does, but the
registers' trees, many short wires with their vias, about 25 ps fast. At
global route the registers' mean rose by 25 ps (588.0 to 613.7 ps here,
567.0 to 592.3 ps on 6a44456) while the partitions' pins rose by a few
picoseconds, so partitions aimed at the mean landed 1 to 30 ps before it,
and the offer paths from the top's offer registers into the far
partitions, which cross the die, missed setup.

Fixes in 6a44456, d5ce5e4 and d265de0:

- The partition branch's inner buffers are BUFx24. With BUFx12 they drove
  130 to 260 um of wire slowly enough that the registers needed 22 ps of
  delay ahead of their branch to keep the partitions ahead of them; now
  they need none (registers' mean 567.7 ps at SS instead of 588.8).
- A register more than 80 um from its leaf driver gets a buffer of its own
  midway, fed from the driver's input where the driver is a buffer. The
  builder gives a small gate no leaf buffer, and the register file's read
  data, half in the spine and half at the south edge, saw 135.8 ps of clock
  slew at SS on one net. A buffer on the leaf's own net, at the group or
  midway, left its registers 52 to 100 ps after the mean, among them eight
  return merge registers. The builder's own repair of long clock wires
  (``repair_clock_nets``) was tried too and repeated the partition branch
  unevenly (column buffers 311 to 354 ps apart), so it is not used.
- The partitions are aimed 35 ps after the registers' mean at the tree
  stage (``macro_clock_offset``), so that they land about 10 ps after it at
  global route. Aimed at 0 and at +15 ps they landed at -1 to -30 ps and at
  -9 ps. The return paths from the partitions kept 173 ps of setup slack
  after the tree, so they can take it.

Tried and dropped: clocking the offer loop (the offer register and its
three retry slots, found as the registers that launch into the partitions
and those they load) 20 ps ahead of the other registers. With the offer
register alone ahead, 460 hold buffers went onto offer register outputs
into the slots; with the whole loop ahead, the registers needed 22 ps more
delay ahead of their branch, the request inputs took 690 more hold buffers,
and the global route ended at -50.9 ps.

Result
------

.. list-table:: Tree stage and global route, from one placed database
   :header-rows: 1

   * - Figure
     - Stock tree (b677d24)
     - Structure, no scan order (d5ce5e4)
     - Structure and scan order (d265de0)
   * - Cells after the tree / after repair
     - 40,672 / 65,523
     - 40,474 / 59,632
     - 40,443 / 50,630
   * - Hold buffers after the tree
     - 18,419
     - 12,735
     - 3,727 (158 at scan inputs)
   * - Scan hold endpoints under 10 ps before repair, SS / FF
     - 2,211 / 8,098
     - 622 / 8,568
     - 6 / 150
   * - Worst scan hop before repair, SS: slack, clock path after the common point, CRPR
     - -82.5 ps, 493 / 583 ps after ``clk``, 0
     - -40.6 ps, 395 / 482 ps, 21.1 ps
     - -10.9 ps, 330 / 382 ps, 26.5 ps
   * - 636 worst scan hops before repair, SS: mean clock path after the common point, mean slack
     - 212 / 302 ps, -46.8 ps
     - 197 / 246 ps, -2.5 ps
     - 64 / 76 ps, +31.3 ps
   * - Setup SS after the tree
     - +3.7 ps
     - +11.5 ps
     - +7.9 ps
   * - Hold SS / FF after the tree
     - +8.5 / -9.4 ps
     - +10.0 / +7.9 ps
     - +8.2 / +8.0 ps
   * - Registers at SS after the tree: mean, range
     - 565.6, 542.4 to 614.8 ps
     - 567.0
     - 567.0, 545.6 to 604.6 ps
   * - Port registers from the mean after the tree, SS / FF
     - -20.1 to +20.6 / -20.4 to +20.4 ps
     -
     - -11.7 to +26.0 / -10.0 to +18.3 ps
   * - Offer and return registers from the mean after the tree, SS / FF
     - -20.2 to +25.3 / -27.2 to +20.1 ps
     -
     - -21.1 to +28.5 / -13.5 to +27.2 ps
   * - Setup SS at global route, before / after repair
     - -90.9 / -12.4 ps (TNS -59.8 ps)
     -
     - -94.4 / -6.2 ps (TNS -18.4 ps)
   * - Hold SS / FF at global route
     - +10.3 / +7.5 ps
     -
     - +11.2 / +10.0 ps
   * - Cells and hold buffers at global route
     - 67,003 and 19,761
     -
     - 50,837 and 3,764
   * - Port registers from the mean at global route, SS / FF
     - -43.5 to +23.0 / -31.5 to +29.8 ps
     -
     - -12.5 to +17.5 / -10.8 to +12.4 ps
   * - Offer and return registers from the mean at global route, SS / FF
     - -36.5 to +25.8 / -36.3 to +21.4 ps
     -
     - -21.2 to +33.9 / -14.4 to +33.7 ps
   * - Register clock slew at TT, tree / global route
     - 125.7 / 76.6 ps, 10 pins over 60 at global route
     -
     - 52.3 / 59.5 ps, none over 60
   * - 10 um bins over 80% / 70% after the tree, densest
     - 21 / 51, 92.8%
     -
     - 0 / 9, 78.2%

Both global routes end without overflow (1,395,588 and 1,386,866 um of
wire). Port registers are those of the flow's ``port_registers``
(``near_*``, ``far_*``, ``reg_*`` and the test outputs), offer and return
registers the 1,418 top registers in the fan-in of the partitions' inputs
and the fan-out of their outputs. The slews at TT, the offer and return
registers' arrivals and the bin counts come from scratch sessions on the
stage databases (TT Liberty for the slews, the stage's own parasitics for
the rest), the scan hop figures from ``report_checks -format
full_clock_expanded`` on the tree before repair. On the final tree the
partitions land 32 to 35 ps after the mean at SS after the tree (26 to 28 ps
at FF).

``scripts/scan_shift/run.py`` on a netlist written from d265de0's tree
database, with the partition's final netlist in all eight places, shifted
all 48 chains (35,328 registers) and passed::

    Scan shift: 48 chains, 35328 flops measured, 35328 scan flops in the netlist
    SCAN SHIFT PASS

Placement at the die's ends
---------------------------

On the stock tree the dense bins at both ends hold the reorder buffers, the
offer loops and the merge registers, with 15 to 25 hold buffers in each
(densest: 92.8% at x 540 to 550 um, y 180 to 190 um, 33 reorder buffer
cells, 12 merge data registers, 14 hold buffers, 10 tree buffers). With the
new tree the hold buffers are gone from them and the densest bin is the
same one at 78.2%. The placement step asked for (padding, and regions that
keep each port's reorder buffer and retry storage at its own end and the
per-partition offer and return registers by their partition's pins) was
not tried. The offer registers are shared by all eight partitions (one
offer bus per unit, broadcast to every partition), and the return data is
merged along the spine before its registers, so there is no per-partition
offer or return register to move, and with no bin over 80% the case for
padding is weaker than before. The placement stage is unchanged.

Open
----

- Two return merge gate enable registers lie 33.5 and 33.9 ps after the
  registers' mean at global route, over the 30 ps that the flat timing
  script allows port registers (28.5 ps after the tree). They sit behind
  one of the five buffers for far registers.
- The request inputs' hold at a minimum input delay of zero still costs
  about 3,500 buffers, one chain on each input's own net.
- The global route's final setup varies by tens of picoseconds between
  runs that differ little: its hold repair and incremental route after the
  setup repair took a run with the partitions aimed at +25 ps from -20.6 to
  -55.4 ps, and the final run from +0.1 to -6.2 ps. The -6.2 ps is one run,
  and still negative.
- The tree stage took about 14 minutes and the global route about 35 at 3
  threads. No detailed route, extraction or sign-off was run on this tree,
  and the partition's own flow was not rerun with the changed
  ``flow/lib/cts.tcl``.

Far registers at 40 um
----------------------

On the build of 8a7845b sign-off read clock slew at TT of 81.1 ps against
60 at 18 register clock pins, all gate enable registers of the return
merge. One probe on the final database listed the leaf net of
``u_return_merge.g_lane[3].u_clock_gate.enable_reg``: its BUFx12 driver
stands at (100.7, 145.9) um and its four registers at x = 151 to 175 um,
56 to 78 um away, inside the 80 um beyond which the tree script gave far
registers a buffer of their own. A second probe on that build's tree
database counted the registers beyond a given distance from their leaf
driver: 25 on 10 nets beyond 40 um, 14 on 7 beyond 50 um, 7 on 3 beyond
60 um, none beyond 80 um. The limit is now 40 um, the sink clusters'
diameter (62af262); the tree stage of that commit's build added 11 far
register buffers against 2. Whether that meets the 60 ps at TT is read in
the sign-off of that build (record Sign-off of the routed top).
