Kowloon-LDS integration notes
=============================

Kowloon-LDS is delivered as one hard block, ``lds_top``, with the eight
``lds_partition`` instances inside it. You place one block per compute-unit
pair. The near unit connects on the west edge, the far unit's link on the east
edge, and the register port and test ports on the south edge, with ``clk``
and ``rst_n`` at the south centre. The flow's placement of the top gives a die
of 558.144 x 315.090 um. The LEF that comes with the views has the final
outline.

The ports, registers and transfer rules are given in *Kowloon-LDS interface*.
These notes cover what you must provide around the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - What you provide
   * - ``clk``
     - 850 MHz in functional use and memory BIST, 100 MHz in scan shift.
       The port budgets count from the mean clock arrival at the block's
       port registers, so balance the clock of the far link's retiming
       registers and of the units' port registers to the insertion delay in
       the block's Liberty.
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``. It must run whenever you use the
       register port or reset its front end, and during scan shift.
   * - ``rst_n``
     - Active low. You may assert it asynchronously, and the block
       synchronises it. Keep it low for at least 16 ``clk`` cycles with
       ``clk`` running, so that the partitions can drain before their own
       reset. A shorter pulse can reset the top without the partitions and
       is not supported.
   * - ``reg_rst_n``
     - Active low, asserted asynchronously, with ``reg_clk`` running. Hold it
       low for at least 4 ``reg_clk`` cycles, which covers its two-flop
       synchroniser.

Each reset acts on its own domain alone. A core reset discards the requests
in flight without a response, and each of their lanes may or may not have
taken effect, so your units must issue them again. Every access answered
before the reset keeps its effect, and SRAM contents survive. A reset of the
register port alone leaves the core untouched.

Unit ports
----------

The near unit connects directly. ``near_req_ready`` does not depend on
``near_req_valid``, and at most 8 requests of one unit are in flight. The
block lowers ready rather than exceed this.

The response port has no backpressure. ``*_rsp_valid`` is high for one cycle
per response, in program order, and your unit must take every response in the
cycle it is presented. The same holds for ``*_bar_release``.

Far link
~~~~~~~~

You place one retiming register on every ``far_*`` signal in the chip
channel, in each direction, clocked by ``clk``. The far unit's budget at the
block's pins is 590 ps of the 1.176 ns period, which covers the wire between
a retiming register and the block.

The far unit may present a request at the block's pin at edge t only if
``far_req_ready`` was high at the pin at edge t-2. Seen from the unit, it
acts on ready as its retiming register shows it, and its request passes the
other register. The block holds the requests that arrive in the two cycles
after ready falls in a 2-entry skid buffer. The same rule holds for
``far_bar_valid`` and ``far_bar_ready``. A request sent against a ready that
was low two cycles before is a protocol error, and its outcome is not
defined.

Through the link the far unit sees a load answered 2 cycles later than the
near unit would, because of the two retiming registers. The far barrier
release is driven one cycle early, so both units see a release in the same
cycle.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk`` with a 4 ns budget
at the pins. If you have no register host, tie ``reg_req`` low, but still run
``reg_clk`` and pulse ``reg_rst_n`` at power-up, because the front end has no
asynchronous reset and its request level would otherwise start unknown. The
register defaults suit normal use (swizzle off, alternating priority, every
partition enabled for BIST).

Write ``LDS_CONTROL`` only while both units are idle, with no request in
flight, none presented and none in the far link. ``NEAR_IDLE`` and
``FAR_IDLE`` in ``UNIT_STATUS`` show when this holds. A write of ``SWIZZLE``
changes which word each address names, so treat memory contents as lost. A
core reset returns the swizzle to off. If you use the swizzle, write it on
again after every core reset, before any access, to find the words where they
were written.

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

Scan
----

The block has 48 scan chains of at most 1,000 flops each. For shift, hold
``test_mode`` and ``test_scan_enable`` high and run both clocks at 100 MHz.
Every ``test_*`` port has 40% of the 10 ns period outside the block in shift.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Scan ports
     - Clock
     - Chains
   * - ``[4i+3:4i]``, i = 0 to 7
     - ``clk``
     - The 4 chains of ``u_partition_i``
   * - ``[46:32]``
     - ``clk``
     - The top's core domain, up to 15 chains
   * - ``[47]``
     - ``reg_clk``
     - The register front end

The chain lengths are given with the scan-stitched netlist. The SRAM chip
enables are held low during shift, so shifting leaves the memory contents in
place. In capture cycles they are held low only if the pattern loads the test
access controller's ``granted`` flop with 1, so treat the contents as lost
after a scan test unless your patterns do that.

Memory BIST
-----------

You can run BIST in two ways.

* From the register port, in functional mode. Write ``PARTITION_MASK`` and
  ``START`` in ``BIST_CONTROL``, then read ``BIST_STATUS`` until ``DONE`` is
  set. ``FAIL`` and ``PARTITION_FAIL`` give the result.
* From the tester, in ``bist`` mode. Raise ``test_mode`` with
  ``test_scan_enable`` low. This requests one run with every partition.
  Wait for ``test_bist_done`` and read ``test_bist_fail``. Lower
  ``test_mode`` and raise it again for another run. The readies stay low
  until ``test_mode`` is low again, because the SRAMs stay disabled while it
  is high. To enter scan shift
  without starting a run, raise ``test_scan_enable`` at least 2 ``clk``
  cycles before ``test_mode``.

Every ready falls as soon as BIST is requested. The requests in flight are
answered first, the block drains, and then March C- runs for about 2,560
cycles (estimate). The readies rise after the run. The contents of every SRAM
in an enabled partition are lost, so run BIST only when the memory holds
nothing you need.

Power and routing
-----------------

The block expects package bumps on a 50 um pitch in a VDD and VSS checkerboard
over its whole outline. It uses M1 to M7 for signals and M8 and M9 for its
power mesh, so route no chip signal over it. The static drop of the block is
held to 3% of the supply at 1.25 times its peak workload's power, from the
bumps to its cells.

Views delivered
---------------

The project's Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - ``lds_top``
     - ``lds_partition``
   * - GDS
     - Full layout, partitions merged
     - Full layout
   * - LEF
     - Abstract for chip placement and routing
     - Placed abstract, read by the top
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF, read by the top
   * - Netlist
     - Final
     - Final
   * - SPEF
     - Extracted at each corner
     - Extracted at each corner
   * - SDC
     - ``func``, ``shift`` and ``bist``
     - ``func``, ``shift`` and ``bist``

Each Liberty view is written with one corner per session, from an SDC without
a driving cell on the clock. The top is timed with the partition's Liberty,
which leaves out the paths inside the partition, so the project also times
both levels flat with its own script. If you time the block flat, read each
level's netlist and SPEF. The bump placement, the grid scripts and the IR
results for each partition placement come with the views.

Known limits
------------

* The block is not signed off yet. Power and timing figures are estimates
  until the flow measures them on a routed database.
* The SRAMs have a typical-only timing model, derated by 10%, so every path
  through an SRAM is an estimate.
* Each partition has 2 atomic units, each shared by two banks. Atomic adds
  are therefore served at 8 lanes a cycle, half the rate of loads and stores,
  and a request with atomics at both banks of a pair is answered in 11
  cycles.
* The FP32 atomic flushes subnormal operands and results to zero and returns
  the canonical NaN 0x7FC00000 for any NaN result.
* Lanes of one request on one word, and near and far accesses to one word,
  take effect in an order the block chooses.
* A register access cut by a core reset can be performed again after the
  reset. Avoid register accesses around a core reset if that matters.
* The memory has no parity or ECC.
* A barrier arrival carries no memory ordering. An arrival that exceeds the
  slot's count, or a count outside 1 to 32, is a protocol error.
