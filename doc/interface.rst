Kowloon-LDS interface
=====================

Kowloon-LDS is seen by two compute units, a register host and a tester. This
guide gives every port and register of the two hardened levels, the timing of
each transfer at the pins, and the outcome wherever two requests can meet on
one word, bank, barrier slot or resource. Cycle numbers count rising edges of
``clk``. Edge N is the edge that samples a transfer at the input pins.

Top-level ports (``lds_top``)
-----------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ==============================================================
Port               Dir   Width Description
================== ===== ===== ==============================================================
clk                in    1     Core clock, 850 MHz in ``func`` and ``bist``, 100 MHz in ``shift``
rst_n              in    1     Core reset, active low, asynchronous assertion
reg_clk            in    1     Register port clock, 100 MHz, asynchronous to ``clk``
reg_rst_n          in    1     Register port reset, active low, asynchronous assertion
test_mode          in    1     Test mode; low in ``func``, high in ``shift`` and ``bist``
test_scan_enable   in    1     Scan shift enable; also the test enable of every clock gate
test_scan_in       in    48    Scan chain inputs (see below)
test_scan_out      out   48    Scan chain outputs (low until scan is stitched)
test_bist_done     out   1     Last BIST run has finished
test_bist_fail     out   1     Last BIST run found a fault in an enabled partition
================== ===== ===== ==============================================================

Bits ``[4i+3:4i]`` of ``test_scan_in`` and ``test_scan_out`` carry the four
chains of ``u_partition_i``. Bits 46:32 carry the top's chains on ``clk`` and
bit 47 its chain on ``reg_clk``.

Unit request, response and barrier ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both units have the same ports, with the prefix ``near_`` (west edge) or
``far_`` (east edge). Lane *i* uses bits ``[16i+15:16i]`` of the address,
``[32i+31:32i]`` of the data, ``[4i+3:4i]`` of the byte enables and
``[2i+1:2i]`` of the opcode.

==================== ===== ===== ============================================================
Port                 Dir   Width Description
==================== ===== ===== ============================================================
\*_req_valid         in    1     A request is presented
\*_req_ready         out   1     The block can take a request
\*_req_lane_valid    in    8     Lane carries an access
\*_req_addr          in    128   Byte address per lane; bits 1:0 are ignored
\*_req_data          in    256   Store data or atomic operand per lane
\*_req_be            in    32    Byte enables per lane; used by stores only
\*_req_op            in    16    Opcode per lane (see below)
\*_rsp_valid         out   1     A response is presented (one cycle)
\*_rsp_data          out   256   Returned data per lane
\*_bar_valid         in    1     A wave arrives at a barrier
\*_bar_ready         out   1     The block can take an arrival
\*_bar_slot          in    4     Barrier slot
\*_bar_count         in    6     Waves expected at the slot, 1 to 32
\*_bar_release       out   16    One bit per slot, high for one cycle on release
==================== ===== ===== ============================================================

==== ===================== ============================================
op   Access                Returned value
==== ===================== ============================================
0    load                  the word before the access
1    store                 zero
2    integer atomic add    the word before the access
3    FP32 atomic add       the word before the access
==== ===================== ============================================

A lane whose ``lane_valid`` bit is low returns zero and has no effect. A
request with no valid lane still gets one response, of all zeros. Loads and
atomics act on the whole 32-bit word and ignore the byte enables. A store
writes the enabled bytes only. A store with no byte enabled leaves memory
unchanged.

The integer atomic adds the lane's data to the word, modulo 2^32. The FP32
atomic adds the lane's data to the word as IEEE 754 single precision, rounding
to nearest even, with these exceptions:

* a subnormal operand is taken as a zero of the same sign;
* a result below the smallest normal magnitude is written as a zero with the
  sign of the exact sum;
* an exact zero sum of operands of opposite sign is +0, and (-0) + (-0) is -0;
* any NaN result is written as the canonical NaN 0x7FC00000, including
  infinity plus infinity of opposite sign;
* a sum that overflows is written as infinity of its sign.

Register port
~~~~~~~~~~~~~

============ ===== ===== ===================================================
Port         Dir   Width Description
============ ===== ===== ===================================================
reg_req      in    1     Access request, four-phase, on ``reg_clk``
reg_ack      out   1     Access done, four-phase
reg_write    in    1     High for a write
reg_addr     in    4     Register address (word)
reg_wdata    in    32    Write data
reg_rdata    out   32    Read data, valid while ``reg_ack`` is high
============ ===== ===== ===================================================

Every register port signal is sampled or driven on the rising edge of
``reg_clk``.

Memory map and addressing
-------------------------

The 16-bit byte address names a 32-bit word by bits 15:2. The word address
``w`` splits into a bank and a row:

* bank = ``w[4:0]`` with the swizzle off, ``w[4:0] ^ w[9:5]`` with it on;
* row = ``w[13:5]``.

Bank bits 4:2 select the partition (``u_partition_0`` to ``_7``) and bits 1:0
the bank in it. Row bit 8 selects one of the bank's two SRAMs and row bits
7:0 the word in it.

Request transfers
-----------------

Near port
~~~~~~~~~

A request transfers at every rising edge at which ``near_req_valid`` and
``near_req_ready`` are both high. ``near_req_ready`` does not depend on
``near_req_valid`` in the same cycle. At most 8 requests of one unit are in
flight, counted from the edge that takes a request to the edge that drives its
response, and the block lowers ready rather than exceed this. This allows one
request a cycle without contention.

Far link
~~~~~~~~

The far unit sits behind one retiming register in each direction of the chip
channel. At the pins of ``lds_top`` a far request transfers at every edge at
which ``far_req_valid`` is high. The far unit may present a request at the
pin at edge t only if ``far_req_ready`` was high at the pin at edge t-2
(that is, the unit saw ready through its retiming register and its request
passes through the other one). The block holds requests that arrive in the
two cycles after ready falls in a 2-entry skid buffer. The same rule applies
to ``far_bar_valid`` and ``far_bar_ready``. A request presented against a low
ready two cycles earlier is a protocol error and its outcome is not defined.

Responses
~~~~~~~~~

Each request gets exactly one response, and each unit's responses come in the
order of its requests. ``*_rsp_valid`` is high for exactly one cycle for each
response. There is no response ready, so the unit must take every response.
Lane *i* of ``*_rsp_data`` answers lane *i* of the request.

Latency
~~~~~~~

Latency is counted from the edge that samples the request at the input pins
(edge N) to the first edge at which the unit can sample ``*_rsp_valid`` high
at the output pins. A load with no contention takes 7 cycles (the response is
driven from edge N+6), within the limit of 8. A request with no valid lane,
and a request of stores only, take the same 7 cycles. Each loss at a bank
adds 4 cycles to the lane. A request also waits one cycle for each cycle in
which its unit re-offers the losers of an earlier request, since re-offers go
first. This holds at both ports, measured at the pins of ``lds_top``.

A lane that loses a pick at its bank is offered again exactly 4 cycles after
its earlier offer. A request is answered once all its lanes are granted, and
then after every earlier request of the same unit has been answered.

A read-modify-write is an atomic, or the stores of one request to one word
when their enables together cover some but not all of the four bytes. It
loses when it is offered one cycle after the offer in which a
read-modify-write to the same word, of either unit, was granted. The stores of
one request to one word lose or are granted together, so a request whose byte
stores to the word together cover all four bytes is not held back, and loads
are never held back.

The banks of a partition share their atomic units in pairs, banks 0 and 1
and banks 2 and 3. When both banks of a pair would start an atomic in the same
cycle, one of them is refused as at a conflict. A request with one atomic at each
bank of a pair, and nothing else running, is therefore answered in 11 cycles,
and a request with atomics at two banks of different pairs in 7.

Throughput
~~~~~~~~~~

With no bank conflict the block serves 16 lanes of loads and stores a cycle
across both units, 8 from each. A shared atomic unit can start one atomic
every cycle, so atomic adds without bank conflict are served at a rate of at
least 8 lanes a cycle across both units, and of 16 when the two banks of each
pair take atomics in alternate cycles.

Barriers
--------

Each of the 16 slots counts wave arrivals from both units. An arrival
transfers at an edge at which ``*_bar_valid`` is high and ``*_bar_ready`` is
high (near), or by the far link rule above (far). The first arrival at an idle
slot sets its expected count from ``*_bar_count``. Later arrivals at that slot
before it releases must carry the same count. When the number of arrivals
reaches the expected count, the slot releases. Bit *slot* of
``near_bar_release`` is high for one cycle, starting 3 edges after the edge N
that sampled the last arrival, and bit *slot* of ``far_bar_release`` is high
for one cycle starting 2 edges after it. Through the far link's retiming
register both units therefore see the release in the same cycle, 4 cycles
after the last arrival entered either port. The slot is then idle again.

Arrivals at one slot from both units in the same cycle both count. If they
are the first of a round, the near arrival's count is taken. An arrival
sampled one edge after the last arrival of a round already starts the next
round. Several slots may release in the same cycle. An arrival that would
exceed the expected count, or a count outside 1 to 32, is a protocol error.
The block does not detect it, and the slot may then never release until a
core reset.

The far link rule holds for arrivals as for requests, but the block takes a
far arrival at every edge at which ``far_bar_valid`` is high. ``*_bar_ready``
falls only for a core reset, while BIST is requested or running, and after a
run made while ``test_mode`` is high (see Memory BIST).

A barrier arrival carries no memory ordering. A wave must have received the
responses of all its earlier requests before it arrives.

Registers
---------

Register accesses use a four-phase handshake on ``reg_clk``. The host drives
``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises ``reg_req``,
holding them until ``reg_ack`` rises. The block performs the access in the
core clock domain and raises ``reg_ack``. ``reg_rdata`` is valid while
``reg_ack`` is high. It holds the register's value from before the access, so
a write returns the old contents. The host then lowers ``reg_req``, and the
block lowers ``reg_ack``. The host starts the next access only after
``reg_ack`` is low.

======= ============== ====== ====== ===================================================
Address Name           Bits   Reset  Description
======= ============== ====== ====== ===================================================
0x0     LDS_CONTROL    0      0      SWIZZLE: bank swizzle on
\                      1      0      PRIORITY_FIXED: fixed unit priority at every bank
\                      2      0      PRIORITY_FAR: with PRIORITY_FIXED, the far unit wins
0x1     BIST_CONTROL   7:0    0xFF   PARTITION_MASK: partitions that take part in BIST
\                      8      0      START: write 1 to request a BIST run; reads 0
0x2     BIST_STATUS    0      0      BUSY: a BIST run is requested or running
\                      1      0      DONE: the last BIST run has finished
\                      2      0      FAIL: the last BIST run found a fault
\                      15:8   0      PARTITION_FAIL: fault found, one bit per partition
0x3     UNIT_STATUS    0      \-     NEAR_IDLE: no near request in flight
\                      1      \-     FAR_IDLE: no far request in flight
======= ============== ====== ====== ===================================================

BIST_STATUS and UNIT_STATUS are read only, and writes to them are ignored.
Other addresses and unlisted bits read zero and ignore writes. A write with
START set runs the partitions named in PARTITION_MASK by the same write, and
that mask is also stored.

LDS_CONTROL may only be written while both units are idle (no request in
flight and none presented, and for the far unit none in the link). UNIT_STATUS
covers the far request queue but not the link's retiming register. Writes during
a BIST run are allowed. A write of SWIZZLE changes which word each address
names, so memory contents must be taken as lost. With PRIORITY_FIXED low, each
bank alternates its unit priority. It flips after every cycle in which
eligible lanes of both units met at that bank (the specification, Bank
pipeline, defines eligible). With PRIORITY_FIXED high, PRIORITY_FAR decides
every pick between lanes of both units. In both settings a lane that loses to
the other unit, or is refused for a full write buffer or a pending
read-modify-write of its word, reserves the bank for its request, so that the
other unit cannot keep taking the bank from it.

Meeting on one word, bank, slot or resource
-------------------------------------------

========================================================= ====================================================================
Case                                                      Outcome
========================================================= ====================================================================
Loads of one request to one word                          All return the same word
Stores of one request to one word                         Merged; each byte comes from the highest lane that enables it
Load and store of one request to one word                 Order is free: the load returns the word before or after the store
Atomics, or an atomic and another access, of one request  Order is free: the accesses take effect one at a time in some order,
to one word                                               and each returned value is the word before its own access
Accesses of different requests of one unit to one word    Program order: each takes effect after all earlier requests' accesses
Near and far accesses to one word                         Order is free, one at a time; loads picked together return one value
Two arrivals at one barrier slot in one cycle             Both count
Register write of LDS_CONTROL during traffic              Not allowed; outcome not defined
BIST request during traffic                               Readies fall, the block drains, then BIST runs (see below)
========================================================= ====================================================================

"Order is free" means that the result is that of some serial order of the
accesses, in which each access reads the value left by the one before it. It
does not mean that a value can be lost or mixed: a store either is or is not
ordered before a given atomic, and the atomic's returned value and the final
word agree with that order.

Resets
------

``rst_n`` is synchronised to ``clk`` by two flops. From the first edge after
the synchronised core reset is asserted, every ready (``near_req_ready``,
``near_bar_ready``, ``far_req_ready``, ``far_bar_ready``) is low and the
register port starts no access. A response may still be driven from that
edge, and none follows it. The far readies fall 2 cycles before the far port
logic is reset, so that requests already in the link are taken into the far
request queue, and rise only after the reset ends. Requests in flight are
discarded without a response, and each of their lanes may or may not have
taken effect. Every access that was answered before the reset keeps its
effect, because no lane is offered once the readies have fallen, and the
partitions drain their adders and write buffers before their own reset takes
effect, 12 cycles after the top's. ``rst_n`` must stay low for at least 16
``clk`` cycles. A shorter pulse is not supported, because it can reset the
top without the partitions, or stop responses without a reset. The readies
rise at the second edge after the synchronised reset ends, about 4 edges
after ``rst_n`` rises. A request presented before that is not taken.

After a core reset the registers hold their reset values. SRAM contents
survive. The swizzle returns to off, so words written with the swizzle on stay
at their swizzled places until the swizzle is written on again. A BIST run in
progress ends without a result, and BUSY, DONE and FAIL read zero. A core
reset clears ``test_bist_done`` and ``test_bist_fail`` with DONE and FAIL.

Barrier slots return to idle, and the arrivals of a round that has not
released are lost. A round completed by an arrival taken up to and including
the first edge after the synchronised core reset is asserted releases both
units in the same cycle. A far arrival taken at a later edge, which the link
rule allows for two edges after the ready falls, is lost and releases neither
unit.

``reg_rst_n`` resets only the register port's front end on ``reg_clk``. It
must stay low for at least 4 ``reg_clk`` cycles. The handshake returns to
idle with ``reg_ack`` low. An access whose handshake was cut by the reset may
or may not take effect. The core is not affected. The first access after the
reset may wait until the core has finished an access that it had already
started, so the two never mix.

A core reset alone leaves the front end in its state. An access started
during a core reset is not acknowledged until the core reset ends, and is
then performed. An access that the core performed just before a core reset,
but whose acknowledge the reset cut, is performed a second time after the
reset ends. A write then takes effect again after the reset, and a read
returns the value after the reset.

Memory BIST
-----------

A BIST run is requested by writing START in BIST_CONTROL, or by a rising edge
of the synchronised ``test_mode`` while the synchronised ``test_scan_enable``
is low. A ``test_mode`` request runs every partition, whatever PARTITION_MASK
holds. If a START write and a rise of ``test_mode`` arrive in the same cycle,
the START write's partitions are run. Lower ``test_mode`` and raise it again
for another run. A rise of ``test_mode`` during a core reset requests no run.
To enter scan test without a BIST run, raise ``test_scan_enable`` at least 2
``clk`` cycles before ``test_mode``. ``test_scan_enable`` must stay low while
a run is requested or running. A request while BUSY is high is ignored. A
START write ignored in this way still stores PARTITION_MASK.

On a request, every ready falls and DONE, FAIL and PARTITION_FAIL are cleared.
The run starts once both units have no request in flight and every partition's
write buffers and adders are empty. Each enabled partition then runs March C-
over its eight SRAMs in parallel, for about 2,560 cycles. BUSY is high from
the request to the end of the run. DONE and ``test_bist_done`` rise at the end
of the run and stay high until the next request. FAIL and ``test_bist_fail``
are high if any enabled partition found a fault. A request with no partition
enabled ends as soon as the block has drained, with DONE high and FAIL low.

Unless ``granted`` holds them (see below), the readies rise one cycle after
``test_bist_done`` rises. At a new request ``test_bist_done`` falls one cycle
before the readies fall.

The contents of every SRAM of an enabled partition are lost after BIST.

A drain that ends while the synchronised ``test_mode`` is high sets
``granted``, which passes ``test_mode`` to the partitions. The SRAMs then stay
disabled after the run, and ``granted`` holds every ready low until
``test_mode`` falls. The readies rise 4 edges after ``test_mode`` falls, 5
with the synchroniser's uncertainty. A fall of ``test_mode`` during a run does
not end it, and the readies rise at its end. A core reset clears ``granted``,
so the readies rise after it even while ``test_mode`` stays high.

Partition ports (``lds_partition``)
-----------------------------------

The partition is placed eight times. The top ties ``part_id`` to the instance
number, and the partition registers it, so it holds the tied value after the
first clock edge, well inside the first reset. Lanes 0 to 7 of every lane bus are
the near unit's, and 8 to 15 the far unit's. Each lane's word address is
``{row[8:0], bank[4:0]}`` after the swizzle.

================== ===== ===== ================================================================
Port               Dir   Width Description
================== ===== ===== ================================================================
clk                in    1     Core clock
rst                in    1     Synchronous reset, active high, registered at the top. It clears
                               ``bist_busy``, ``bist_done`` and ``bist_fail``.
part_id            in    3     Instance number, tied at the top and registered on entry
offer_valid        in    16    Lane offered
offer_addr         in    224   Word address per lane, 14 bits
offer_data         in    512   Data per lane, 32 bits
offer_be           in    64    Byte enables per lane, 4 bits
offer_op           in    32    Opcode per lane, 2 bits
offer_tag          in    8     Request tag: [3:0] near, [7:4] far
priority_fixed     in    1     LDS_CONTROL.PRIORITY_FIXED
priority_far       in    1     LDS_CONTROL.PRIORITY_FAR
grant              out   16    Lane granted here, registered (edge N+3)
rdata              out   512   Returned word per lane, registered (edge N+4) for one cycle, zero otherwise
idle               out   1     Every write buffer and adder is empty in this cycle (registered from their next state)
bist_start         in    1     One-cycle pulse: run March C-
bist_busy          out   1     BIST running
bist_done          out   1     BIST finished since the last start
bist_fail          out   1     BIST found a fault since the last start
test_mode          in    1     Holds the SRAMs' chip enables low while BIST is idle, to keep contents in test
test_scan_enable   in    1     Scan shift enable and clock gate test enable
test_scan_in       in    4     Scan chain inputs
test_scan_out      out   4     Scan chain outputs (low until scan is stitched)
================== ===== ===== ================================================================

The offer for a lane is valid in the cycle after edge N+1 and is sampled by
the partition's input register at edge N+2. ``grant`` for it is registered at
N+3 and ``rdata`` at N+4. ``rdata`` carries a lane's word only in the cycle
after a load or atomic lane is granted, and is zero in every other cycle and
for store lanes, so that the top can OR the eight partitions' returns. The
partition registers ``priority_fixed``, ``priority_far`` and ``bist_start``
at its input, and ``bist_start`` takes effect one cycle after it arrives.
``priority_fixed`` and ``priority_far`` load each bank's ``far_first``
(*Kowloon-LDS specification*, State of a bank) one edge after the input
register, so an offer sampled with a new value is still picked with the old
one, and offers sampled one edge later use the new one. Every SRAM chip
enable is low while ``rst`` or ``test_scan_enable`` is high.

The top drives the partitions' ``test_mode`` as ``test_mode`` and
(``test_scan_enable`` or ``granted``, see Memory BIST). In ``shift`` the pin
passes straight through. In ``bist`` the partitions see it only after the
block has drained.
