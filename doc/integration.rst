Kowloon-LDS integration notes
=============================

Kowloon-LDS is delivered as one hard block, ``lds_top``, with the eight
``lds_partition`` instances inside it. You place one block per compute-unit
pair. The near unit connects on the west edge, the far unit's link on the
east edge, and the register port and the test ports on the south edge, with
``clk`` and ``rst_n`` at the south centre. The block routes its signals on M1
to M7 and carries its power mesh on M8 and M9, fed from package bumps over
its whole outline.

The ports, registers and transfer rules are given in *Kowloon-LDS interface*.
These notes cover what you must provide around the block and how the views
are built. The figures below come from the hand-off of the final databases
of the build of ddfabaa (``make handoff`` and ``make handoff-check`` at
3c2a9cf, see Views and how to rebuild them), whose partition views were
written for no clock slew. The top was closed on those views, and
``make handoff`` does not deliver the partition's present views with it:
it stops where they differ from the views that the top's final stage read. Every file of
the hand-off is listed with its hash in ``build/handoff/manifest.tsv``.

Outline and pins
----------------

The block is 558.144 x 315.090 um, with its origin at the lower left corner.
The top's LEF in the hand-off has the final outline, every signal pin and the
supply pins. It covers every layer from M1 to M9 over the whole outline, so
no chip wire may cross the block.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Edge
     - Ports
     - Layers
     - Order
   * - West
     - ``near_*``, 727 pins
     - M4 and M6, alternating
     - From south to north: lanes 0 to 3, then the request, response and
       barrier controls, then lanes 4 to 7, each lane with its valid,
       address, data, byte enables, opcode and response data
   * - East
     - ``far_*``, 727 pins
     - M4 and M6, alternating
     - As the west edge
   * - South
     - ``reg_*``, 73 pins
     - M5
     - West of the centre line
   * - South
     - ``clk``, ``rst_n``
     - M5
     - Within 1 um of the centre line (x = 279.072 um), in the channel
       between the second and third partition columns
   * - South
     - ``test_*``, 100 pins
     - M5
     - East of the centre line

The pins are placed by ``flow/lds_top/floorplan.tcl``. The near unit's port
registers stand in a column along the west edge and the far unit's along the
east edge, so keep the units' wires to those edges short and straight.

Clocks
------

``clk`` enters at the south centre. It runs at 850 MHz in functional use and
memory BIST and at 100 MHz in scan shift. ``reg_clk`` runs at 100 MHz,
asynchronous to ``clk``. It must run whenever you use the register port or
reset its front end, and during scan shift.

The block's clock tree reaches its own registers and the eight partitions'
clock pins. Each partition then adds its own tree. The Liberty views give the
range of arrival at the clock pins as ``min_clock_tree_path`` and
``max_clock_tree_path``, and the hand-off lists the mean arrival at the
top's own registers for each clock and corner
(``lds_top_CORNER_insertion.txt``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk``, mean at the top's registers
     - ``clk``, earliest to latest register
     - ``reg_clk``, mean
   * - SS
     - 586.0 ps
     - 560.8 to 629.2 ps
     - 114.0 ps
   * - TT
     - 445.2 ps
     - 424.4 to 485.7 ps
     - 84.7 ps
   * - FF
     - 365.3 ps
     - 346.7 to 403.6 ps
     - 68.2 ps

The port budgets below count from this mean arrival. Balance the clock of
the far link's retiming registers and of the units' port registers to it, so
that the block's budgets hold at the pins.

Port timing
-----------

Each budget is the delay outside the block, counted from the clock edge at
the block's port registers. The time left inside is one period less the
budget and the 35 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 18 18

   * - Ports
     - Modes
     - Clock
     - Outside
     - Inside
   * - ``near_*``
     - ``func``, ``bist``
     - ``clk``, 1.176 ns
     - 410 ps
     - 731 ps
   * - ``far_*``
     - ``func``, ``bist``
     - ``clk``, 1.176 ns
     - 590 ps
     - 551 ps
   * - ``reg_*``
     - every mode
     - ``reg_clk``, 10 ns
     - 4 ns
     - 5,965 ps
   * - ``test_*``, ``rst_n``
     - ``shift``
     - ``clk`` and ``reg_clk``, 10 ns
     - 40% (4 ns)
     - 5,965 ps
   * - ``test_*``, ``rst_n``
     - ``func``, ``bist``
     - ``clk``, 1.176 ns
     - 35% (412 ps)
     - 729 ps

``rst_n`` and ``reg_rst_n`` reach only their two-flop synchronisers, and
``test_mode`` its synchroniser and, gated by the test access controller's
``granted``, the partitions. Each is bounded by one core period beyond its
budget, the path of ``test_mode`` through the partitions by two (see the
specification, section Memory BIST and test access controller), and none
has a hold check, so their values in the Liberty views are bounds of those
exceptions and not setup times. ``test_scan_in[47]`` and
``test_scan_out[47]`` are timed against ``reg_clk``, with 35% of its period
outside in ``func`` and ``bist``, and every other scan port against ``clk``.

Each corner has two Liberty views, a late one (``lds_top_SS.lib``) and an
early one (``lds_top_SS_early.lib``), each written in a session of its own
from an SDC without port drivers, so the arcs start at the pins and leave
the drivers to you. The early view has the same cell, pins and checks as
the late view. Only the values of its clock to output tables differ, and
these are timed from the block's earliest path to each output. Read it as
the minimum library of its corner, so that hold at your receiving
registers takes the early arcs and setup the late ones. In OpenSTA:

.. code-block:: tcl

   read_liberty lds_top_SS.lib
   read_liberty -min lds_top_SS_early.lib

In PrimeTime, compile both and pair them with ``set_min_library
lds_top_SS.db -min_version lds_top_SS_early.db``. Only the OpenSTA form has
been run. Never read the early view as an ordinary library, because it
defines the same cell again. The views follow these rules:

* Input setup and hold checks include the block's own 5% derate (10% on the
  SRAMs). Apply no further derate to them. Both views carry the same checks.
* Clock to output arcs carry no derate in either view. Apply your on-chip
  variation to them as cell delays, as the block's own SDC does to the
  partitions' arcs (5% each way).
* Each output has one arc per edge in each view, from the latest path in
  the late view and from the earliest path, at no input slew, in the early
  view. The late arcs alone are optimistic for hold at your receiving
  registers, by up to 31 ps at SS.
* ``test_scan_enable`` has checks against both clocks and keeps the values
  that the timing model gave, without the derate.

``make handoff-check`` sets each corner's views against the top's own timing
(its netlist, SPEF and mode SDCs without the port drivers, with the
partitions' late views and their early views as the minimum library), port
by port in every mode. It sets the late arcs against the late timing and
the early view's arcs against the early timing, and fails where the two lie
more than 5 ps apart, or where the early view differs from the late one in
anything but its clock to output values. Its largest differences, view
minus the top's own timing:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Input setup
     - Input hold
     - Clock to output, late
     - Clock to output, early
   * - SS
     - -0.0 ps
     - -0.0 ps
     - -1.2 ps
     - -1.1 ps
   * - TT
     - -0.0 ps
     - -0.0 ps
     - -1.1 ps
     - -1.0 ps
   * - FF
     - -0.0 ps
     - -0.0 ps
     - -1.0 ps
     - -0.9 ps

Inside the block
~~~~~~~~~~~~~~~~

You only need this to time both levels flat. Every partition port is
registered on the partition side, and each path across the boundary runs
register to register in one period less the setup uncertainty (1,141 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition ports
     - Outside the partition
     - Inside
   * - ``offer_*``, ``rst``, ``priority_*``, ``bist_start``, ``part_id``
     - 40% (470 ps)
     - 671 ps
   * - ``grant``, ``rdata``, ``idle``, ``bist_*`` outputs
     - 45% (529 ps)
     - 612 ps
   * - ``test_scan_in``, ``test_scan_out``
     - 50% each way
     -
   * - ``test_mode``, ``test_scan_enable``
     - held constant in each mode
     -

The partition's views are written for an input slew of 80 ps on the late
side and none on the early side, and each of its data inputs carries a
maximum transition of 80 ps. They are written for a slew of 20 ps at SS,
14 ps at TT and 12 ps at FF at the clock pin, which carries that maximum
transition. The top's early views, ``make handoff-check``
and the top's view in ``make flat-timing`` read the partition's early views
as the minimum library, while the top's own flow stages read its late views
alone. For a flat run, read each level's netlist and SPEF, the partition's
once for each instance, as the project's flat timing script does (``make
flat-timing``).

Resets and the first access
---------------------------

Each reset acts on its own domain alone. Both are asserted asynchronously
and synchronised by two flops.

.. list-table::
   :header-rows: 1
   :widths: 14 24 30 32

   * - Reset
     - Hold it low for
     - Effect
     - First access after it
   * - ``rst_n``
     - at least 16 ``clk`` cycles, with ``clk`` running
     - Every ready falls and the register port stops acknowledging.
       Requests in flight are discarded without a response, and each of
       their lanes may or may not have taken effect. Answered accesses keep
       their effect, SRAM contents survive, and the registers, the barrier
       slots and the swizzle return to their reset values.
     - The readies rise at the second edge after the synchronised reset
       ends, about 4 edges after ``rst_n`` rises. A request or arrival
       presented while ready is high in that cycle is taken. A register
       access started during the reset is acknowledged after it ends and
       then performed.
   * - ``reg_rst_n``
     - at least 4 ``reg_clk`` cycles, with ``reg_clk`` running
     - The handshake returns to idle with ``reg_ack`` low. An access cut by
       the reset may or may not take effect. The core is not affected.
     - Start it once ``reg_rst_n`` is high. It may wait until the core has
       finished an access that it had already started.

A shorter ``rst_n`` pulse can reset the top without the partitions and is
not supported. Your units must issue the requests discarded by a core reset
again. A core reset returns the swizzle to off, so if you use the swizzle,
write it on again after every core reset and before any access.

The far readies fall 2 cycles before the far section's reset takes effect,
so that the requests already in the link are taken, and rise only after it
ends. The bench's ``test=core_reset`` run makes a request and a barrier
arrival at each unit in the first cycle after each of four core resets in
mid-traffic, and ``test=registers`` makes a register access right after each
of five register port resets.

If you have no register host, tie ``reg_req`` low, but still run ``reg_clk``
and pulse ``reg_rst_n`` at power-up, because the front end has no
asynchronous reset and its request level would otherwise start unknown.

Unit ports
----------

The near unit connects directly. ``near_req_ready`` does not depend on
``near_req_valid``, and at most 8 requests of one unit are in flight. The
block lowers ready rather than exceed this. The response port has no
backpressure. ``*_rsp_valid`` is high for one cycle per response, in program
order, and your unit must take every response in the cycle it is presented.
The same holds for ``*_bar_release``.

You place one retiming register on every ``far_*`` signal in the chip
channel, in each direction, clocked by ``clk``. The far unit may present a
request at the block's pin at edge t only if ``far_req_ready`` was high at
the pin at edge t-2. The block holds the requests that arrive in the two
cycles after ready falls in a 2-entry skid buffer. The same rule holds for
``far_bar_valid`` and ``far_bar_ready``. Through the link the far unit sees
a load answered 2 cycles later than the near unit. The far barrier release
is driven one cycle early, so both units see a release in the same cycle.

Write ``LDS_CONTROL`` only while both units are idle, with no request in
flight, none presented and none in the far link. ``NEAR_IDLE`` and
``FAR_IDLE`` in ``UNIT_STATUS`` show when this holds. A write of ``SWIZZLE``
changes which word each address names, so treat memory contents as lost.

Power, bumps and IR drop
------------------------

The block has two supplies, ``VDD`` and ``VSS``. Their pins in the LEF are
the M9 straps under each bump pad of the net.

The bumps lie on a 50 um pitch in a VDD and VSS checkerboard over the whole
outline, 6 rows of 11, centred on the block: 66 bumps, 33 of each net, with
16 um square pads. The first bump, ``bump_0_0``, is VDD at (29.072, 32.545)
um, and a bump is VDD where its row and column add up to an even number.
The hand-off gives the placement as ``lds_top_bumps.csv`` (name, net, x and y
of the centre in um from the block's origin) and the feed points on the M9
straps under each pad as ``lds_top_power_sources.toml``. Both are written
from the final database and must equal the floorplan's, from which the grid
and the IR checks were built.

The grid is built by three scripts:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Script
     - Grid
   * - ``flow/lds_top/bumps.tcl``
     - The bump sites, the supply pins on each pad's M9 straps and the feed
       points for the drop analysis
   * - ``flow/lds_top/pdn.tcl``
     - M1 and M2 rails in the spine and the end columns, and M7 straps
       0.544 um wide at a 5.4 um pitch, which run on over the partitions and
       join their M6 straps by V6 arrays. The M8 and M9 mesh has 2 um straps
       at a 6.25 um pitch (an eighth of the bump pitch), offset so that each
       bump centre falls between a VDD and a VSS strap.
   * - ``flow/lds_partition/pdn.tcl``
     - M1 and M2 rails, M5 straps at a 5.4 um pitch, and M6 straps between
       the top's reserved bands, at the same pitch and offset in every gap,
       so that the top's M7 straps meet the same pattern in all eight
       placements

The static drop is limited to 3% of the supply on each rail at 1.25 times
the peak workload's power, measured flat through all partitions from the
bumps. The peak workload is both units issuing conflict-free FP32 atomic adds
every cycle, with 1.6 mW for each of the 64 SRAMs. At the peak workload's own
power the limit is shared as 1.8% for the top (bumps to partition pins) and
0.6% for the partition (its pins to its cells), and each level's sign-off
checks its own share. The project's flat IR script (``make flat-ir``) checks
every partition placement, with activity traced on both final netlists, and
splits each worst drop into the partition's share, from the partition alone
fed at its pins, and the top's share, from the bumps to those pins:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Placement
     - VDD mV
     - VDD %
     - VSS mV
     - VSS %
   * - top's own cells
     - 7.11
     - 1.016
     - 5.85
     - 0.835
   * - ``u_partition_0`` to ``_7``, worst
     - 5.48
     - 0.783
     - 5.60
     - 0.800

These are the final databases of the build of ddfabaa, at 274.2 mW with
every driven net of both levels traced from the workload (run record Flat
IR drop, "The build of ddfabaa"; ``build/flat_ir/flat_ir.csv`` gives every
placement and rail).

Memory BIST through the register port
-------------------------------------

Each register access is a four-phase handshake on ``reg_clk``. Drive
``reg_addr``, ``reg_write`` and ``reg_wdata``, raise ``reg_req``, wait for
``reg_ack`` to rise, take ``reg_rdata``, lower ``reg_req`` and wait for
``reg_ack`` to fall before the next access.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Access
     - What happens
   * - 1
     - Write ``BIST_CONTROL`` (0x1) with ``PARTITION_MASK`` in bits 7:0 and
       ``START`` (bit 8) set, 0x1FF for all eight partitions
     - Every ready falls, ``BUSY`` is set and ``DONE``, ``FAIL`` and
       ``PARTITION_FAIL`` are cleared. The requests in flight are answered
       and the block drains.
   * - 2
     - Read ``BIST_STATUS`` (0x2) until ``DONE`` (bit 1) is set
     - After the drain, each enabled partition runs March C- over its
       eight SRAMs for about 2,560 cycles of ``clk``, 3.0 us at 850 MHz.
       The bench measures 2,568 cycles on an idle block.
   * - 3
     - Read ``FAIL`` (bit 2) and ``PARTITION_FAIL`` (bits 15:8) from the
       same word
     - ``BUSY`` is clear and the readies are high again.

The contents of every SRAM in an enabled partition are lost, so run BIST
only when the memory holds nothing you need. A request while ``BUSY`` is set
is ignored, and a core reset ends a run without a result.

A tester runs BIST without the register port. Raise ``test_mode`` with
``test_scan_enable`` low, which requests one run of every partition, wait for
``test_bist_done`` and read ``test_bist_fail``. The readies stay low until
``test_mode`` falls again. To enter scan shift without a run, raise
``test_scan_enable`` at least 2 ``clk`` cycles before ``test_mode``.

Scan
----

The block has 48 scan chains of at most 1,000 flops. For shift, hold
``test_mode`` and ``test_scan_enable`` high and run both clocks at 100 MHz.
Every scan flop feeds QN to the next scan input, so a chain of odd length
inverts.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 32

   * - Scan ports
     - Clock
     - Chains
     - Flops a chain
   * - ``[4i+3:4i]``, i = 0 to 7
     - ``clk``
     - the 4 chains of ``u_partition_i``
     - 740 or 741
   * - ``[46:32]``
     - ``clk``
     - the top's core domain, 15 chains
     - 773 or 774
   * - ``[47]``
     - ``reg_clk``
     - the register front end
     - 37

The chain lengths are those stitched at ad88e36. ``make scan-shift`` shifts
a random stream through every chain of a final netlist and checks each
chain's length and inversion. The SRAM chip enables are held low during
shift, so shifting leaves the memory contents in place. In capture cycles
they are held low only if the pattern loads the test access controller's
``granted`` flop with 1, so treat the contents as lost after a scan test
unless your patterns do that.

Tie-offs
--------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Input
     - Tie
     - When
   * - ``test_mode``
     - 0
     - Functional use
   * - ``test_scan_enable``
     - 0
     - Functional use and BIST
   * - ``test_scan_in[47:0]``
     - 0
     - If the chip's scan network does not drive them
   * - ``*_req_valid``, ``*_bar_valid``
     - 0
     - If that unit is absent
   * - ``reg_req``
     - 0
     - If you have no register host

Unused outputs (``test_scan_out``, ``test_bist_done``, ``test_bist_fail``) may
be left open.

Views and how to rebuild them
-----------------------------

Every view is built by make from a clean checkout. ``make signoff-build``
builds both levels from their sources to GDS, the partition first, then its
views from its final database, then the top on those views. ``make handoff``
then writes every view of both levels from their final databases into
``build/handoff/lds_partition/`` and ``build/handoff/lds_top/``.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - File
     - Corner or mode
     - Content
   * - ``LEVEL.gds``
     - all
     - Layout, the top's with the partitions merged. The kit's SRAMs are
       empty cells.
   * - ``LEVEL.lef``
     - all
     - Abstract, written in the SS session
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - Timing view, one corner a session
   * - ``LEVEL_SS_early.lib``, ``_TT_early.lib``, ``_FF_early.lib``
     - SS, TT, FF
     - Early timing view, the minimum library of its corner's timing view,
       written from it in a session of its own
   * - ``LEVEL_CORNER_insertion.txt``
     - SS, TT, FF
     - Mean, earliest and latest clock arrival at the level's own registers
   * - ``LEVEL.v``
     - all
     - Final netlist, scan chains stitched
   * - ``LEVEL.spef``
     - all
     - Parasitics. The kit's extraction rules hold one process corner, so
       one SPEF serves every corner.
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - each mode
     - The mode's constraints written flat by the timer, each port budget
       referred to the register nearest the mean clock arrival. Each is read
       back and must write out to the same text.
   * - ``LEVEL.odb``
     - all
     - Final database
   * - ``lds_top_bumps.csv``, ``lds_top_power_sources.toml``
     - all
     - Bump placement and feed points

The manifest lists each early view as ``liberty, early`` with its corner.

The hand-off stops unless the partition's views that it delivers are the
ones from which the top's views were written and on which the top's final
stage ran.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Command
     - What it builds or checks
   * - ``make signoff-build``
     - Both levels from the sources to their final databases and GDS
   * - ``make abstract LEVEL=lds_partition ABSTRACT_SOURCE=6_final``
     - The partition's LEF and its late and early Liberty from its final
       database, which the top reads
   * - ``make handoff``
     - Every view above and ``build/handoff/manifest.tsv``
   * - ``make handoff-bumps``
     - The bump placement and feed points alone
   * - ``make handoff-check``
     - The top's late and early Liberty against its own timing at the
       ports, at SS, TT and FF in every mode
   * - ``make flat-timing``, ``make flat-ir``
     - Flat timing through both levels, and the flat IR drop of every
       partition placement
   * - ``make scan-shift LEVEL=x``, ``make bist-netlist LEVEL=x``
     - Scan shift through every chain, and memory BIST against planted
       SRAM faults, on a final netlist

``BUILD_DIR``, ``HANDOFF_DIR``, ``HANDOFF_BUILD_lds_partition``,
``HANDOFF_BUILD_lds_top`` and ``THREADS`` point a run at other folders. On
the final databases of the build of ddfabaa, ``make handoff`` took 15
minutes at 8 threads, with the early views, and ``make handoff-check``
about 5.

Known limits
------------

* Both levels pass sign-off on the databases of this hand-off, but the
  full rebuild from a clean checkout (``make signoff``) has not been run on
  these flow files.
* The SRAMs have a typical-only timing model, derated by 10%, so every path
  through an SRAM is an estimate.
* Each partition has 2 atomic units, each shared by two banks. Atomic adds
  that reach both banks of a pair in the same cycle are therefore served at
  8 lanes a cycle, half the rate of loads and stores, and a request with
  atomics at both banks of a pair is answered in 11 cycles.
* The FP32 atomic flushes subnormal operands and results to zero and returns
  the canonical NaN 0x7FC00000 for any NaN result.
* Lanes of one request on one word, and near and far accesses to one word,
  take effect in an order the block chooses.
* A register access cut by a core reset can be performed again after the
  reset. Avoid register accesses around a core reset if that matters.
* The memory has no parity or ECC.
* A barrier arrival carries no memory ordering. An arrival that exceeds the
  slot's count, or a count outside 1 to 32, is a protocol error.
