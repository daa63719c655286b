Kowloon-LDS specification
=========================

Kowloon-LDS holds the 64 KB of shared local memory and the 16 barrier slots of
a GPU compute-unit pair. A workgroup spans both units of the pair, so both
units reach every word and every slot. The GPU has 48 pairs, each with one of
these blocks. The block is built in ASAP7 for 850 MHz at the SS corner
(0.63 V, 100 C) and is handed to chip integration as two hardened levels.
``lds_partition`` holds four banks and is placed eight times. ``lds_top``
holds the two unit ports, the arbiter, the barrier, the register port, the
test access controller and the power grid from the package bumps.

Each unit can send one request a cycle on its own port, 8 lanes wide, and
gets one response per request, in program order. With no bank conflict the block
serves 16 lanes a cycle across both units, and the same rate for FP32 atomic
adds.

What you see at the pins is given in *Kowloon-LDS interface*: the ports, the
register map, the transfer timing and the outcome wherever two accesses meet
on one word, bank, slot or resource. This guide explains how the block reaches
those outcomes and how it is built. Figures marked as estimates come from the
plan or rest on the SRAM's typical-only model. They are replaced as trial
synthesis and the flow measure them.

Design
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - Unit
     - Level
     - Count
     - Function
   * - Near port section
     - top, west end
     - 1
     - Input registers, bank decode with swizzle, request tags, retry
       storage and select, offer register, grant collection, reorder buffer
       and response register for the near unit
   * - Far port section
     - top, east end
     - 1
     - The same for the far unit, behind a 2-entry skid buffer for requests
       and one for barrier arrivals
   * - Return merge
     - top, spine
     - 1
     - ORs the eight partitions' grants and read data and carries the near
       lanes west and the far lanes east
   * - Barrier
     - top, spine centre
     - 1
     - 16 slots that count arrivals from both units and release both units
       together
   * - Register port
     - top, spine centre
     - 1
     - Four-phase front end on ``reg_clk`` and the register file on ``clk``
   * - Test access controller
     - top, spine centre
     - 1
     - Test-mode decode, BIST request and drain, BIST start and mask to the
       partitions, BIST result collection
   * - Bank
     - partition
     - 4
     - Conflict pick, two SRAM wrappers, a write buffer of 3 entries with
       forwarding, byte merge
   * - Atomic unit
     - partition
     - 4
     - Integer add, FP32 add and the partial-store merge, in two pipelined
       stages from the SRAM's read data
   * - Lane return
     - partition
     - 1
     - Selects each lane's word from its bank into the partition's 16-lane
       return register
   * - Memory BIST
     - partition
     - 1
     - March C- over the partition's eight SRAMs in parallel at the core
       clock

Memory organisation
-------------------

The 64 KB are 16,384 words of 32 bits in 32 banks of 512 words. A byte
address names a word by its bits 15:2, and the word address splits into a
5-bit bank and a 9-bit row, as the interface guide states under "Memory map
and addressing". Bank bits 4:2 select one of the eight partitions and bits 1:0
one of its four banks.

With the swizzle on, word address bits 9:5 are XORed into the bank. A stride
of 32 words, which maps every access to one bank when the swizzle is off, then
spreads over 32 banks. The swizzle changes which word each address names, so
memory contents are lost when it is written, and it may only be written while
both units are idle.

Each bank is built from two ``fakeram7_256x32`` macros stacked in depth. Row
bit 8 selects the macro and row bits 7:0 the word in it. The SRAM has no write
mask, so a store whose merged byte enables cover the whole word is written in
one access, and any other store is a read-merge-write through the atomic
unit's stages.

Requests, conflicts and ordering
--------------------------------

Offers and retries
~~~~~~~~~~~~~~~~~~

Each unit numbers its requests with a 4-bit tag in program order and has at
most 8 in flight. The port section decodes the bank of every lane and places
one request a cycle in its offer register. Every partition sees all 16 lanes
of both offer registers with their tags. A partition takes the lanes whose
bank lies in it and reports a grant for each lane that its bank picked.

In each offer cycle a unit offers the lanes of one request only. The losers of
the request offered 4 cycles earlier go first, and a new request is offered
only in a cycle without such losers. A lane that loses is therefore offered
again exactly 4 cycles after its previous offer. The top keeps the payload of
each unit's last 4 offers for these retries.

The reorder buffer collects each lane's word as it is granted and answers a
request once all its lanes are granted and every earlier request of the unit
has been answered. A lane without valid is answered with zero and never
offered.

Conflicts at a bank
~~~~~~~~~~~~~~~~~~~

A bank makes one SRAM access a cycle, a read or a write. In each cycle its
pick chooses one winner among the lanes offered to it and grants the lanes
that can share the winner's access. Loads of one word share a read, from both
units. Stores of one request to one word share a write. Every atomic lane is
an access of its own. Every other lane is refused and is offered again 4
cycles later.

Reads go first. A write leaves the write buffer in a cycle without a read, or
ahead of every lane when the buffer is full. A loaded bank therefore keeps
serving reads at one a cycle while its writes wait in the buffer.

The pick prefers the eligible lane of the priority unit, then the lowest lane
number. With ``PRIORITY_FIXED`` low the priority alternates between the units
at each bank. A reservation keeps the other unit from taking the bank again
while a refused lane waits, so no lane is refused without bound.

Byte merge, write buffer and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stores of one request to one word are merged byte by byte, each byte from the
highest lane that enables it. A merged word that covers all four bytes goes
into the write buffer at once and needs no read. A partial word is read, merged
in the first stage of the atomic unit and written back through the buffer.

Each bank has a write buffer of 3 entries, kept in the order of the picks. An
atomic or a partial store takes its entry when it is picked, and the second
adder stage fills it two cycles later (edge N+5). Entries leave oldest first,
and only once filled.

Every load and every read-modify-write works on the youngest value of its
word. That value comes from the youngest matching buffer entry, from the
second adder stage when the matching access was picked in the previous cycle,
or else from the SRAM. The return register takes the same word, so an atomic
returns the value before its own add even when the word was forwarded. A load
picked one cycle after an atomic to its word is served without a retry. An
atomic or partial store to the word of a read-modify-write picked in the
previous cycle is refused, because its first stage would need a sum that is
not ready.

At the peak workload a bank picks an atomic every second cycle and writes each
sum back in the free cycle after it is filled, so at most two entries are in
use. The third entry leaves room for stores in the same stream.

Ordering
~~~~~~~~

Program order per unit and word is kept at the bank. A lane is not eligible
while an older request of its unit has a lane waiting at the same bank (a lane
that was refused and not yet granted). Responses then leave in program order
from the reorder buffer.

The lanes of one request are not ordered against each other. When several of
them meet on one word, they take effect one at a time in an order the bank
chooses, except that the stores among them merge into one access as above.
Accesses of the near and the far unit to one word are also taken in an order
the bank chooses. The interface guide lists every such case and its outcome.

Settled cases
~~~~~~~~~~~~~

A second review of the plan worked four cases to a failure. The design now
follows the rules below, and the design review table keeps each case with its
test.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Rule
     - Failing case without the rule
     - Rule now
   * - Bounded refusal
     - The near unit sends atomics to one word every 4 cycles, and a far
       atomic to that word is offered one cycle after each. The far lane is
       refused by the hazard rule, comes back exactly 4 cycles later and
       meets the next near atomic's hazard again, forever. A near atomic
       stream to other words of one bank, with far loads to that bank, can
       likewise meet a full write buffer at every re-offer.
     - A bank reserves itself for the unit of a lane that it refused for a
       full buffer, by the hazard rule or because the other unit won. Lanes
       of the other unit are not eligible until the reserving request has had
       all its lanes at this bank granted.
   * - Answered stores survive a core reset
     - A near store is answered while its entry waits in the write buffer,
       because far loads keep the bank reading every cycle. A core reset
       clears the buffer, and the answered store is lost although SRAM
       contents survive a reset.
     - On a core reset the top stops offering lanes at once, and each
       partition's own reset follows 12 cycles later, so that the adders
       finish and the write buffers drain.
   * - Pick order on one word
     - An atomic to a word is picked in one cycle and a full-word store to
       it in the next. If buffer entries were taken when filled, the store's
       entry would be older than the atomic's, the atomic's sum would be
       written last, and the word would end with a value that ignores the
       later store.
     - Entries are taken in pick order. An atomic's entry is taken when it
       is picked and filled at N+5, and the oldest entry leaves only when
       filled. The store wins, and later loads see its value.
   * - Lane order within a request
     - One request loads a word in lane 0, stores it in lane 1 and loads it
       again in lane 2. Lane 0 wins, the load broadcast grants lane 2 with it,
       and lane 2 returns the word from before lane 1's store. A rule that
       lanes act in lane order forbids this, and would cost the broadcast.
     - Lanes of one request on one word take effect in any serial order,
       except the merge of its stores. Each returned value and the final word
       agree with that order.

Bank pipeline
-------------

Each bank makes one single-port access a cycle to its two SRAMs. Row bit 8
selects the SRAM. The pick for a lane offered at edge N+1 is made in the cycle
before edge N+3, from the partition's input register. Edge N+3 registers the
grants, presents the SRAM address and registers the bank's pipeline state.

State of a bank
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Meaning
   * - ``waiting[unit][tag]``
     - The unit's request with this tag has a lane at this bank that was
       refused and not yet granted. It is updated every time the request is
       offered. It is set if any of the request's lanes at this bank is
       refused and cleared otherwise.
   * - Reservation
     - Valid, unit and request tag.
   * - ``priority_far``
     - The unit that wins a pick between both units, while
       ``priority_fixed`` is low.
   * - Write buffer
     - 3 entries, kept in pick order, each with valid, filled, row and data.
   * - Adder pipeline
     - Stage 1 (edge N+3 to N+4) and stage 2 (edge N+4 to N+5).

Eligibility
~~~~~~~~~~~

A valid lane whose bank field names this bank is eligible unless one of these
holds:

1. Ordering. An older request of the same unit is waiting at this bank. Tag w
   is older than tag t when ``(t - w) mod 16`` is 1 to 7. Lanes of the same
   request are never older than each other.
2. Reservation. The bank is reserved for the other unit.
3. Hazard. The lane is a read-modify-write (an atomic, or a store whose merged
   enables do not cover the word) to the row of the read-modify-write picked
   in the previous cycle.

Pick
~~~~

1. If all 3 write buffer entries are allocated, the bank drains the oldest
   entry, which is always filled then, and refuses every lane.
2. Otherwise the winner is the eligible lane of the priority unit with the
   lowest lane number, else the eligible lane of the other unit with the
   lowest lane number.
3. A load winner grants every eligible load lane to the same row, of both
   units. A store winner grants every eligible store lane of its own request
   to the same row, and their bytes are merged, each byte from the highest
   lane that enables it. An atomic winner is granted alone.
4. A granted full-word store allocates a filled write buffer entry and makes
   no SRAM access. A store with no merged enables is granted and allocates
   nothing. Every other winner reads the SRAM. A read-modify-write allocates
   an entry that stage 2 fills at edge N+5.
5. In a cycle without a read, the oldest entry drains to the SRAM if it is
   filled.
6. When ``priority_fixed`` is low, ``priority_far`` flips after every cycle in
   which both units had an eligible lane. When it is high, ``priority_far``
   follows the register.

Reservation
~~~~~~~~~~~

A lane that was eligible and is refused because the buffer was full, because
a lane of the other unit won, or by the hazard rule, reserves the bank for its
unit and request tag if the bank holds no reservation. When lanes of both
units are refused in this way in one cycle, the priority unit takes the
reservation. The reservation ends at the end of a cycle in which the
reserving request is offered and all its lanes at this bank are granted. A
lane that loses to another lane of its own unit reserves nothing.

Data and forwarding
~~~~~~~~~~~~~~~~~~~

Every read returns, and every read-modify-write starts from, the youngest
value of its word. This is the youngest matching write buffer entry, or stage
2's result when the youngest matching entry is the read-modify-write picked in
the previous cycle, or the SRAM's read data when nothing matches. The returned
word is registered in the partition's return register at N+4.

Stage 1 takes the operand from the SRAM's read data or the forwarded entry.
For an integer atomic and a merging store, stage 1 computes the result and
stage 2 passes it on. For an FP32 atomic, stage 1 unpacks, compares exponents
and aligns, and stage 2 adds, normalises and rounds.

Core reset
~~~~~~~~~~

The partition's reset takes effect 12 cycles after the top's. In those cycles
no lane is offered, so the adders finish and the write buffers drain.

Pipeline and latency
--------------------

Edge N is the edge that samples a request at the input pins. Each row below is
a register stage.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Top
     - Partition
   * - N
     - Port input register captures the request
     -
   * - N+1
     - Offer register, after bank decode and retry select
     -
   * - N+2
     -
     - Input register
   * - N+3
     -
     - Grant register, SRAM samples the address, bank state
   * - N+4
     - Grant register
     - Return register (read or forwarded word), adder stage 1
   * - N+5
     - Merge register, losers offered again
     - Adder stage 2 fills the write buffer entry
   * - N+6
     - Response register drives ``*_rsp_valid`` and ``*_rsp_data``
     -

Latency is counted from edge N to the first edge at which the unit can sample
the response, which is N+7. A load without contention therefore takes 7
cycles, against the limit of 8, and one cycle is spare.

The spare cycle may only be spent on the return path, between the partition's
return register and the response register. The retry loop cannot take it. A
lane offered at N+1 is picked before N+3, its loss is seen by the top at N+4
and it is offered again at N+5, which is exactly the 4 cycles allowed. Each
loss adds 4 cycles, so a load that loses k times is answered 7 + 4k cycles
after N, if no earlier request of its unit is still waiting.

The far skid buffers are bypassed when empty and add no cycle. Latency at the
far port is measured at the pins of ``lds_top``, not at the far unit.

The read-add-write path of each bank is the critical one. The SRAM's read data
arrives about 240 ps after the clock at SS (estimate, with derate), and stage 1
must select the operand and align it within the rest of the period. The FP32
add is split so that neither stage exceeds about 700 ps of logic.

Barrier
-------

Each of the 16 slots counts the arrivals of both units against the expected
count that the first arrival carries (1 to 32 waves). Arrivals from both units
in one cycle both count. When the count is reached, the slot releases both
units so that they see the release in the same cycle, and returns to idle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - N
     - Port register captures the last arrival (near directly, far through a
       skid buffer that is bypassed when empty)
   * - N+1
     - The slot counts it
   * - N+2
     - The slot releases, and the far release register drives
       ``far_bar_release``
   * - N+3
     - The near release register drives ``near_bar_release``, and the far
       link's retiming register passes the far release on
   * - N+4
     - Both units sample the release

This is exactly the limit of 4 cycles, with nothing to spare, so no barrier
signal may take an added stage. The far release is driven one cycle earlier
because the link's retiming register delays it by one cycle.

A barrier arrival carries no memory ordering. A wave must have received the
responses of all its earlier requests before it arrives.

Registers
---------

The register map and the four-phase handshake are in the interface guide,
section "Registers". The front end on ``reg_clk`` holds the host's request.
Only the request and acknowledge levels cross between the clocks, each through
a two-flop ``lds_sync``. Address, write data and read data are held stable by
the handshake while the levels cross, so they need no synchroniser. The
constraints bound these held buses with a maximum delay, not with a false
path.

``LDS_CONTROL`` may only be written while both units are idle. A core reset
alone does not reset the front end, so an access started during the core
reset is answered after it ends.

Atomic units
------------

The parameter ``ATOMIC_UNITS`` of ``lds_partition`` sets the number of atomic
units in a partition. The hardened partition is built with the default of 4,
one unit per bank, and the top instantiates it without an override. A unit
completes one read-add-write every two cycles, so 32 banks give 16 atomic
lanes a cycle.

Values of 2 and 3 are legal. With 2, banks 0 and 1 share one unit and banks 2
and 3 the other, and the atomic rate falls to 8 lanes a cycle. With 3, banks 2
and 3 share a unit and the rate is 12 lanes a cycle. A read-modify-write lane
whose bank cannot have the shared unit in that cycle is refused and offered
again. Only the value 4 is built, simulated and model-checked, so the bound on
refusals has not been shown for the shared variants.

FP32 add
~~~~~~~~

The results of the FP32 atomic, with its rounding, flush and NaN rules, are
given in the interface guide under "Unit request, response and barrier
ports". The adder reaches them as follows.

Stage 1 takes the memory word and the lane's operand, flushes a subnormal
operand to a zero of its sign, compares the exponents, orders the operands by
magnitude and shifts the smaller significand right, keeping guard, round and
sticky bits. Stage 2 adds or subtracts the significands, normalises with a
leading-zero count, and rounds to nearest even. It then applies the special
cases: a result below the smallest normal becomes a zero with the sign of the
exact sum, an overflow becomes an infinity of its sign, and any NaN result
becomes 0x7FC00000. The integer add and the partial-store merge are done in
stage 1 and passed on by stage 2.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 20 20

   * - Clock
     - Port
     - ``func`` and ``bist``
     - ``shift``
     - Relation
   * - Core
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     -
   * - Register port
     - ``reg_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``

Setup and hold are met in every mode at SS and FF, with 35 ps of setup and
8 ps of hold uncertainty, 5% derate early and late on cells and nets, and 10%
on the SRAMs, which have a typical view only. The top's clock tree is balanced
to the partition's insertion delay, and a script times both levels flat.

Every register group of 8 bits or more with a common load enable is clocked
through ``lds_clock_gate`` (an ICGx1 whose test enable is
``test_scan_enable``). Each SRAM's clock is gated by its chip enable.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - Mode
     - ``test_mode``
     - ``test_scan_enable``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation. BIST can also be started here from the register
       port.
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz on both clocks
   * - ``bist``
     - 1
     - 0
     - Memory BIST at the core clock, started by ``test_mode``

Resets
~~~~~~

Both resets are asserted asynchronously and are synchronised by two flops into
synchronous resets, because ASAP7's scan flops have no reset pins. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Domain
     - Effect
   * - ``rst_n``
     - Core, top and partitions
     - Every ready falls and the register port stops acknowledging. Requests
       in flight are discarded without a response. Answered accesses keep
       their effect, SRAM contents survive, and the registers, the barrier
       slots and the swizzle return to their reset values.
   * - ``reg_rst_n``
     - Register front end on ``reg_clk``
     - The handshake returns to idle with ``reg_ack`` low. The core is not
       affected.

A core reset runs in three steps. From the first edge after the synchronised
reset, every ready is low. The top's core logic is reset 2 cycles later, so the
far readies are low 2 cycles before the far section's reset and the requests
already in the link are taken into the skid buffer first. Each partition's
reset follows 12 cycles after the top's. No lane is offered in those 12
cycles, so the adders finish and the write buffers drain.

The 12 cycles cover the drain with room to spare. The last offer reaches a
bank's pick one cycle after the top's reset, its read-modify-write fills its
entry two cycles later, and with no reads left the three entries drain in the
next three cycles. A partition is therefore idle about 6 cycles after the
top's reset. ``rst_n`` must stay low for at least 16 cycles, which are the
2 cycles of the synchroniser, the 2 cycles to the top's reset and the 12 to
the partitions' reset. All resets release together, and the readies rise
after that.

The swizzle resets to off. After a core reset, words written with the swizzle
on stay at their swizzled places until you write the swizzle on again.

Memory BIST and test access controller
--------------------------------------

Each partition has a March C- engine that runs over its eight SRAMs in
parallel at the core clock, one access per SRAM a cycle. The sequence is w0
up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 up, with all-zero and
all-one words. It makes 10 accesses to each of the 256 words of a macro, so a
run takes about 2,560 cycles, or 3.0 us at 850 MHz (estimate, before the drain
and the start).

The test access controller takes a BIST request from the ``START`` bit of
``BIST_CONTROL``, with the partitions in ``PARTITION_MASK``, or from a rise of
``test_mode`` while ``test_scan_enable`` is low, with every partition. It then
works through these steps:

1. Every ready falls, and ``BUSY`` is set.
2. The controller waits until both reorder buffers are empty and every
   partition's ``idle`` is high, so no traffic and no write is left to meet
   the BIST on a single-port SRAM.
3. It pulses ``bist_start`` to each partition in the mask.
4. It waits for ``bist_done`` from each of them, and collects
   ``bist_fail`` into ``PARTITION_FAIL`` and ``FAIL``.
5. It sets ``DONE``, ``test_bist_done`` and ``test_bist_fail``, clears
   ``BUSY`` and raises the readies.

The contents of every SRAM in an enabled partition are lost after BIST.
While ``test_mode`` is high and no BIST run is active, every SRAM chip enable
is held low, so scan testing leaves the contents in place.

Scan
----

The design is fully scanned, with 48 chains of at most 1,000 flops each. Every
flop is a scan flop (``SDFHx1`` after replacement), with its scan enable on
``test_scan_enable``. A chain stays within one clock domain and never ends on
the first stage of a synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 26 12 28 34

   * - Domain
     - Chains
     - Ports
     - Flops (estimate)
   * - Each partition, ``clk``
     - 4
     - ``test_scan_in[4i+3:4i]`` for ``u_partition_i``
     - about 2,800 (the total less the top's), so 4,000 places are 70% used
   * - Top, ``clk``
     - up to 15
     - ``test_scan_in[46:32]``
     - about 10,500 in the named registers, so 15,000 places are 70% used
   * - Top, ``reg_clk``
     - 1
     - ``test_scan_in[47]``
     - the register front end, well under 1,000
   * - Total
     - 48
     -
     - about 33,000, which needs at least 34 chains

``test_scan_out`` follows the same numbering. A full load of the longest chain
takes 1,000 cycles, or 10 us at 100 MHz. The measured chain lengths come from
the scan-stitched netlists and are not yet known.

Floorplan
---------

The die is a rectangle. The four north partitions, ``u_partition_0`` to
``_3`` from west to east, are placed R0, and the four south ones,
``u_partition_4`` to ``_7``, are mirrored (MX). Both rows face a horizontal
spine, which is the top's own placement region. The near port registers stand
in a column at the west edge and the far ones at the east edge. The reorder
buffers and the retry storage are at the spine's two ends.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Size (planned)
     - Derivation
   * - Partition
     - 112 x 112 um
     - 46% utilization, see below
   * - Spine
     - 40 um high
     - East-west track budget, see below
   * - End columns
     - 20 um wide
     - About 47% utilization, see below
   * - Channels
     - 6 um
     - Limit 10 um, see below
   * - Die
     - 506 x 276 um
     - 20 + 4 x 112 + 3 x 6 + 20 = 506 um wide, 6 + 112 + 40 + 112 + 6 =
       276 um high (0.140 mm²)

These are first figures. The flow corrects them once trial synthesis gives
the real cell areas.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Orientation
     - Lower left (um, planned)
   * - ``u_partition_0`` to ``_3``
     - R0
     - (20 + 118k, 158) for k = 0 to 3
   * - ``u_partition_4`` to ``_7``
     - MX
     - (20 + 118k, 6) for k = 0 to 3

Partition size
~~~~~~~~~~~~~~

A ``fakeram7_256x32`` is 8.36 x 42 um (351 um²), so the eight macros take
2,809 um². At 46% the 112 x 112 um core (12,544 um²) holds 5,770 um² of macros
and cells, which leaves 2,961 um² for the 25,000 planned cells, or 0.118 um² a
cell on average. For scale, a scan flop (``SDFHx1``) is 0.365 um² and an
``INVx1`` 0.044 um². The flow sizes the real core from the synthesised cell
area at the same utilization.

Inside a partition, the eight SRAMs stand in one row along the edge away from
the spine. Each bank's two macros are mirrored to face their pins into a
shared 8 um channel, with the bank's pick and atomic unit below them. The
input registers, return registers and pins lie along the spine edge.

The partition has 1,406 signal pins by the interface guide's port list, all
on the spine edge on M3 and M5. That edge has 3,111 M3 tracks (112 / 0.036)
and 2,333 M5 tracks (112 / 0.048), so the pins use 26% of them.

East-west track budget
~~~~~~~~~~~~~~~~~~~~~~

The offer buses run from the port sections to every column, and the merged
return data runs back to the ends, so every cut between two partition columns
is crossed by the same buses.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires across a cut
     - Count
   * - Near offer, 8 lanes x 53 bits (valid, 14-bit word address, 32 data,
       4 enables, 2 opcode) and a 4-bit tag
     - 428
   * - Far offer, the same
     - 428
   * - ``priority_fixed`` and ``priority_far``
     - 2
   * - Near return going west, 8 lanes x 32 bits and 8 grants
     - 264
   * - Far return going east, the same
     - 264
   * - Barrier, reset, BIST, test and scan lines (estimate)
     - about 100
   * - Total
     - about 1,490

The partitions route M1 to M6 and leave a third of their M6 tracks free for
the top in fixed bands. The top routes east-west on those bands and on M4 and
M6 in the spine. M2 in the spine is left to the spine's cells, and M8 carries
power. The track pitches are those of the ASAP7 technology LEF and its track
script (M4 0.048 um, M6 0.064 um, both horizontal).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top's horizontal tracks at a cut
     - Arithmetic
     - Tracks
   * - M6 bands over the north partition
     - 112 / 0.064 / 3
     - 583
   * - M6 bands over the south partition
     - 112 / 0.064 / 3
     - 583
   * - M4 in the spine
     - 40 / 0.048
     - 833
   * - M6 in the spine
     - 40 / 0.064
     - 625
   * - Total
     -
     - 2,624

The buses take 1,490 of 2,624 tracks, or 57%, before the spine's own cells,
repeaters and grid vias. If 75% of the raw tracks are taken as usable, 1,968
tracks are usable and the buses fill 76% of them. A 20 um spine would give
416 M4 and 312 M6 tracks, 1,894 in all and about 1,420 usable, which is fewer
than the buses need. This sets the spine at 40 um.

Channels and end columns
~~~~~~~~~~~~~~~~~~~~~~~~

Every partition pin faces the spine, so the channels carry no partition bus.
The only signals that cross a channel are the 175 south-edge ports (73
``reg_*``, 100 ``test_*``, ``clk`` and ``rst_n``) on their way to the spine. A
6 um channel has 166 M3, 125 M5 and 93 M7 vertical tracks, 384 in all, and M7
over the partitions adds more. The channels are therefore kept at 6 um, under
the limit of 10 um.

The top's named registers are about 10,500 flops, most of them in the reorder
buffers (4,096) and the retry storage (3,392) at the two ends. End columns of
15 um would start near 63% utilization. At 20 um they start near
15 / 20 x 63% = 47%, in line with the partitions.

Power grid
----------

The package bumps sit on a 50 um pitch in a VDD and VSS checkerboard over the
whole die, about 50 sites on 506 x 276 um. M9 (vertical) and M8 (horizontal)
straps form a dense mesh through the bump sites. M7 straps join that mesh to
the top's cells and to the partitions' M6 straps. The spine and the end
columns have M1 and M2 rails.

The partition grid has M1 and M2 rails and M5 and M6 straps, with the M6
straps outside the reserved bands. It is uniform, so that it connects the same
way at any offset from the bumps. The bump pattern of one net repeats every
100 um, while the partitions step by 118 um across and 152 um between the
rows, so each of the eight placements sees the bumps at a different offset.

IR share
~~~~~~~~

The limit is a static drop of 3% on each rail at 1.25 times the peak
workload's power, measured flat through all partitions. The peak workload is
both units issuing conflict-free FP32 atomic adds with random data every
cycle, which keeps every bank busy. Static drop is proportional to current,
so the limit is 3% / 1.25 = 2.4% at the peak workload's own power. That drop
is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share
     - At peak
     - At 1.25 x peak
     - At peak, mV of 0.70 V
   * - Top, bumps to partition pins
     - 1.8%
     - 2.25%
     - 12.6
   * - Partition, its pins to its cells
     - 0.6%
     - 0.75%
     - 4.2
   * - Flat, bumps to cells
     - 2.4%
     - 3.0%
     - 16.8

The top takes three quarters because it carries the current of all eight
partitions from the bumps. A partition carries only its own, over less than
112 um. Each level's sign-off checks its own share at the workload's power at
the typical corner (0.70 V). The project's flat IR script checks all eight
partition placements from the bumps at 1.25 times peak against 3%.

At the peak workload every one of the 64 macros is enabled, which counts
1.6 mW each, or 102.4 mW (146 mA at 0.70 V). The logic's power comes from the
workload run on the final netlist and is not yet measured.

Partition port budgets
----------------------

The partition's port budgets are the project's own. Every partition port is
registered on the partition side, and every path through it runs register to
register across the two levels within one period less the setup uncertainty,
1,176 - 35 = 1,141 ps. The input delay at a partition pin is the top's part of
that path, and the partition keeps the rest for its pin to its input register.
The output delay is the top's part after the pin, and the partition keeps the
rest for its register's clock to output and its pin buffer.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Ports
     - Path across the levels
     - Budget
   * - ``offer_*``, ``priority_*``
     - The top's offer register at a spine end, its repeated wire of up to
       about 500 um, then the partition's input register
     - To be set by the constraints; see constraints/lds_partition
   * - ``grant``, ``rdata``
     - The partition's grant and return registers, then up to about 500 um of
       wire and the OR tree of the merge into the top's grant and merge
       registers
     - To be set by the constraints; see constraints/lds_partition
   * - ``rst``, ``bist_*``, ``idle``, ``test_*``
     - Registers in the top's spine centre and the partition's registers
     - To be set by the constraints; see constraints/lds_partition

The top's own ports have fixed budgets, given here as the time left inside
the block at 850 MHz after the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Modes
     - Outside delay
     - Left inside
   * - ``near_*``
     - ``func``, ``bist``
     - 410 ps
     - 731 ps
   * - ``far_*``
     - ``func``, ``bist``
     - 590 ps
     - 551 ps
   * - ``reg_*``
     - every mode
     - 4 ns of 10 ns
     - 5,965 ps
   * - Other ports
     - ``shift``
     - 40% of 10 ns
     - 5,965 ps
   * - Other ports
     - ``func``, ``bist``
     - 35% of 1.176 ns
     - 729 ps

Size
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``lds_partition``
     - ``lds_top``
     - As placed
   * - Cells, planned (estimate)
     - 25,000
     - 16,000
     - 216,000
   * - Cells, expected from the registers (estimate)
     - as planned
     - 20,000 to 26,000
     - 220,000 to 226,000
   * - Macros
     - 8 SRAMs
     - 8 partitions
     - 64 SRAMs
   * - Measured at trial synthesis
     - not yet measured
     - not yet measured
     - not yet measured

The sign-off's cell limits are twice the planned counts. LVT is the base
flavour, and SLVT is held to 28% of the cells. The top's planned size is
corrected at trial synthesis without cutting function.

Protocol models
---------------

.. include:: protocol_models.rst

Status of the figures
---------------------

No figure in this guide has been measured on the design yet. The sizes, the
flop counts, the power and the BIST run length are estimates from the plan.
The track budget, the pin count, the latency counts and the IR shares are
derived from the plan, the interface guide and the ASAP7 technology files.
Timing figures will rest on the SRAM's typical-only model with a 10% derate
and are estimates for that reason.
