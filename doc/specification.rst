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
serves 16 lanes of loads and stores a cycle across both units. Each pair of
banks in a partition shares one atomic unit, which can start one atomic every
cycle, so atomic adds without bank conflict are served at a rate of at least 8
lanes a cycle, and of 16 when the two banks of each pair take atomics in
alternate cycles (see Atomic units).

What you see at the pins is given in *Kowloon-LDS interface*: the ports, the
register map, the transfer timing and the outcome wherever two accesses meet
on one word, bank, slot or resource. This guide explains how the block reaches
those outcomes and how it is built. Figures marked as estimates come from the
plan or rest on the SRAM's typical-only model. Cell counts and floorplan sizes
come from the flow, and the section Status of the figures says which.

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
     - Request queue of 2 entries (input and hold registers), bank decode
       with swizzle, request tags, retry storage and select, offer register,
       grant collection, reorder buffer and response register for the near
       unit
   * - Far port section
     - top, east end
     - 1
     - The same for the far unit, with a request queue of 4 entries that
       adds the 2-entry skid buffer of the link
   * - Return merge
     - top, spine
     - 1
     - ORs the eight partitions' grants, and their read data column by
       column along the spine: the near lanes' sum runs west from the east
       column and the far lanes' sum east from the west column, so one
       256-bit sum crosses each gap between columns each way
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
       forwarding, byte merge of stores, and the partial-store merge stage
   * - Atomic unit
     - partition
     - 2
     - Integer add and FP32 add, in two pipelined stages from the SRAM's read
       data, shared by banks 0 and 1 or by banks 2 and 3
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
one access, and any other store is a read-merge-write through the bank's
read-modify-write stages.

Requests, conflicts and ordering
--------------------------------

Offers and retries
~~~~~~~~~~~~~~~~~~

Each unit numbers its requests with a 4-bit tag in program order and has at
most 8 in flight. The port section writes each accepted request straight from
the pins into the next free entry of its request queue, whose entries are the
input registers. It decodes the bank of every lane of the oldest entry with
the swizzle as it stands, and places one request a cycle in its offer
register. A request that finds the queue empty is offered at the next edge, so
the queue adds no cycle. Every partition sees all 16 lanes of both offer
registers with their tags. A partition takes the lanes whose bank lies in it
and reports a grant for each lane that its bank picked.

In each offer cycle a unit offers the lanes of one request only. The losers of
the request offered 4 cycles earlier go first, and a new request is offered
only in a cycle without such losers. A lane that loses is therefore offered
again exactly 4 cycles after its previous offer. The offer register and three
retry slots hold each unit's last 4 offers. The slots advance every cycle,
whether or not an offer was made, so the offer that returns is always the one
made 4 cycles before.

A request that cannot be offered in the cycle after its capture, because
losers are offered again, stays in the queue, and each re-offer delays the
unit's later requests by one cycle. A request is in flight from the edge
that accepts it to the edge that registers its response. The port's ready is
registered and follows two limits, so that the queue never overflows and at
most 8 requests are in flight at the pins. The reorder buffer then always has
a free entry, and a request is never held back for one. Both readies are low
during a core reset and while BIST holds them (see Memory BIST and test access
controller). Otherwise each follows the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Ready is high in the cycle after edge e exactly when
   * - Near
     - After the request accepted at e and the one offered at e are counted,
       at most 1 request is left in the queue, and at most 7 are in flight.
   * - Far
     - The far ready reaches the pins as a request 2 edges later, so the
       two readies already given count as requests still in the link. The
       queue after e plus the number of those two readies that were high is
       below 4 entries, and the requests in flight after e plus the number
       of those two readies that were high are at most 7, or 8 when the
       reorder buffer will register a response at edge e+1.

The far port's look-ahead is exact, because a request is marked done at edge
N+5 and its response is registered at N+6. Without it the far port could
not take one request a cycle with 8 in flight. While a unit presents a
request in every cycle, each re-offer of its losers costs it one transfer.

The reorder buffer collects each lane's word as it is granted and answers a
request once all its lanes are granted and every earlier request of the unit
has been answered. A lane without valid is answered with zero and never
offered. A store lane is granted like any other lane and is answered with
zero. A request with no valid lane still takes an offer cycle and is answered
after the same 7 cycles as a load.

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

The pick prefers a lane of the priority unit, then the lowest lane number.
With ``PRIORITY_FIXED`` low the priority alternates between the units at each
bank. A lane that is refused because the other unit won, because the write
buffer was full or because of the hazard described below reserves the bank for
its request, and the other unit cannot take the bank until that request's
lanes there are granted. This keeps a stream from one unit from refusing the
other unit's lane at every re-offer.

Byte merge, write buffer and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stores of one request to one word are merged byte by byte, each byte from the
highest lane that enables it. A merged word that covers all four bytes goes
into the write buffer at once and needs no read. A partial word is read, merged
in the bank's own first stage, beside the atomic unit's, and written back
through the buffer. It does not use the atomic unit.

Each bank has a write buffer of 3 entries, kept in the order of the picks. An
atomic or a partial store takes its entry when it is picked, and the second
stage fills it two cycles later (edge N+5). Entries leave oldest first,
and only once filled.

Every load and every read-modify-write works on the youngest value of its
word. That value comes from the youngest matching buffer entry, from the
second stage when the matching access was picked in the previous cycle,
or else from the SRAM. The return register takes the same word, so an atomic
returns the value before its own add even when the word was forwarded. A load
picked one cycle after an atomic to its word is served without a retry. An
atomic or partial store to the word of a read-modify-write picked in the
previous cycle meets the hazard and is refused, because its first stage would
need a sum that is not ready. It reserves the bank like a lane that lost to
the other unit.

A bank that picks an atomic every second cycle, which is the most its one
access a cycle allows, writes each sum back in the free cycle after it is
filled, so at most two entries are in use. The third entry leaves room for
stores in the same stream.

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
       atomic to that word is offered one cycle after each. The far lane
       meets the hazard and is refused, comes back exactly 4 cycles later and
       meets the next near atomic's hazard again, forever. A near atomic
       stream to other words of one bank, with far loads to that bank, can
       likewise meet a full write buffer at every re-offer.
     - A lane that is refused because it met the hazard, because the write
       buffer was full or because the other unit won reserves the bank for
       its request. Lanes of the other unit are not eligible until that
       request has had all its lanes at the bank granted. When both units
       would reserve in one cycle, the unit that did not take the bank's
       previous reservation gets it.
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

To keep the pick within one cycle, the partition works out several of its
inputs a cycle early from the offer pins and registers them at N+2 with the
offer. These are the bank that each lane names, the store groups with their
merged byte enables, each unit's ordering check and each lane's match with the
row of the read-modify-write being picked. Each registered result equals what
the rules below give in the pick cycle, so the rules are stated for that
cycle.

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
   * - ``far_first``
     - The unit that wins a pick between lanes of both units (high for the
       far unit). It resets to the near unit.
   * - Last reservation unit
     - The unit that took the bank's most recent reservation. It decides a
       tie between both units for the next one.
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

Only these two rules make a lane not eligible. A lane that is not eligible is
refused and reserves nothing.

Hazard
~~~~~~

A read-modify-write is an atomic, or a store whose merged enables do not cover
the word. The merged enables belong to the store group, so every store lane of
a group is a read-modify-write or none is, whatever its own enables. A group
without any enabled byte is not one. An eligible read-modify-write lane to the
row of the read-modify-write picked in the previous cycle meets the hazard,
because its first stage would need a sum that stage 2 has not yet produced. A
lane that meets the hazard stays eligible, but it cannot win. It is refused
and reserves the bank as the section Reservation states. A load to that row
does not meet the hazard, since it takes stage 2's result.

The winner is granted together with its share of the access (step 3 of
Pick), and that share never holds a lane that meets the hazard. Loads never
meet it, and an atomic is granted alone. All the stores of one unit at one row
of a bank belong to one request and one word, because a unit offers one request
a cycle, so they form one store group. Whether a lane meets the hazard
depends only on its row, on whether it is a read-modify-write and on whether
it is eligible, which follows its unit. All three are the same for every lane
of a group, so a group meets the hazard whole or not at all. For example, one
cycle after an atomic to a word, a request whose byte stores to that word merge
to all four bytes is granted at its first offer, even when its winning lane
enables only some of them. A request whose byte stores merge to some but not
all of the bytes is refused whole and granted 4 cycles later.

Pick
~~~~

The candidates are the eligible lanes that do not meet the hazard. In each
cycle the bank works through these steps:

1. If all 3 write buffer entries are allocated, the bank drains the oldest
   entry, which is always filled then, and refuses every lane.
2. Otherwise the winner is the candidate of the priority unit with the lowest
   lane number, else the candidate of the other unit with the lowest lane
   number. If there is no candidate, no lane is granted.
3. A load winner grants every eligible load lane to the same word, of both
   units. A store winner grants every eligible store lane of its own request
   to the same word, and their bytes are merged, each byte from the highest
   lane that enables it. An atomic winner is granted alone.
4. A granted full-word store allocates a filled write buffer entry and makes
   no SRAM access. A store with no merged enables is granted and allocates
   nothing. Every other winner reads the SRAM. A read-modify-write allocates
   an entry that stage 2 fills at edge N+5.
5. In a cycle without a read, the oldest entry drains to the SRAM if it is
   filled. Only an entry allocated in an earlier cycle drains, so a full-word
   store's own entry never drains in the cycle of its pick.
6. When ``priority_fixed`` is low, ``far_first`` flips after every cycle in
   which both units had an eligible lane at the bank, counting lanes that
   meet the hazard and lanes refused for a full buffer or for a shared
   atomic unit. When
   ``priority_fixed`` is high, ``far_first`` follows ``priority_far``.

Reservation
~~~~~~~~~~~

An eligible lane that is refused reserves the bank for its unit and request
tag, if the bank holds no reservation, when one of these is the cause:

* The write buffer was full.
* The lane met the hazard.
* A lane of the other unit won.
* With a shared atomic unit, the unit was given to the partner bank (see
  Atomic units).

When lanes of both units would reserve in one cycle, the reservation goes to
the unit that did not take the bank's previous reservation. Each bank keeps
the unit of its last reservation for this, and it resets to the near unit, so
the far unit wins the first such tie. The tie does not follow the priority
unit, so the refusals stay bounded with ``PRIORITY_FIXED`` set as well. An
eligible lane that is refused only because another lane of its own request
won reserves nothing. A lane that meets the hazard of its own unit's
read-modify-write does reserve. While the bank is reserved, the other unit's
lanes are not eligible, and the reservation is not replaced.

The reservation ends at the end of a cycle in which the reserving request is
offered and none of its lanes at this bank is refused. A lane refused in that
cycle reserves nothing, so the next reservation can start one cycle later.
Only losers are offered again, so this is the first offer of that request
after its last lane at the bank was granted. A request that has several lanes
at the bank keeps the reservation until the last of them is granted, which
takes one offer for each separate access, 4 cycles apart.

The bound on refusals is set for three cases of one unit streaming atomics to
a bank while the other unit offers a single lane there. With atomics to one
word every 4 cycles, or to different words every 2 cycles, the lane is
refused at most 4 times and is answered within 7 + 4 x 4 = 23 cycles. The
bound comes from counting the reservations of those streams cycle by cycle. A
stream that reserves the bank again by itself, because each atomic is offered
in the cycle after the previous one is granted and meets its hazard, leaves
the bank free of a reservation in one cycle of every 5. Against such a stream
the lane is refused at most 6 times and is answered within 7 + 4 x 6 = 31
cycles, which the bank-pipeline model found and bounds. Each bound counts from
the offer at which the lane is its unit's only lane waiting at the bank. A
lane that first waits behind an older lane of its own unit, which the ordering
rule holds back, is answered that much later.

A request with several separate accesses at one bank needs one free cycle for
each, so its bound grows with the number of accesses. The model found 11
refusals for a request with a load and a store to one word against a
self-reserving stream, about 5 for each access. No bound has been derived for
every mix of traffic, but the model finds no refusal without bound.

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

The partition's reset takes effect 12 cycles after the top's, and no lane is
offered after the readies fall, 2 cycles before the top's reset. In those 14
cycles the read-modify-write stages finish and the write buffers drain.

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
     - A request queue entry captures the request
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
     - Return register (read or forwarded word), stage 1
   * - N+5
     - Merge register, losers offered again, request marked done when it has
       none
     - Stage 2 fills the write buffer entry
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
after N, if no earlier request of its unit is still waiting. A request that
waits in the queue behind re-offers of earlier losers is answered one cycle
later for each cycle it waits.

The far port's queue, which holds the skid buffer's entries, adds no cycle
when it is empty. Latency at the far port is measured at the pins of
``lds_top``, not at the far unit.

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

A slot counts down the waves it still expects. An arrival that reaches a slot
in the cycle of its release, which is an arrival captured one cycle after the
last one of the round, starts the next round with its own count. When the
first arrivals of a round come from both units in one cycle, the near
arrival's count is taken. The interface guide makes an arrival beyond the
count, or a count outside 1 to 32, a protocol error. The block does not
detect it. An extra arrival after the release simply starts a new round, but
two arrivals in one cycle that exceed the count, or a count of 0, take the
count below zero, and the slot then never releases until a core reset.

Far arrivals pass no skid buffer. The slots take one arrival from each unit
in every cycle, and ``far_bar_ready`` falls only for a core reset or a BIST
run, so a far arrival is taken whenever it is presented, including the two
cycles after the ready falls that the link rule allows.

At a core reset, a round completed by an arrival taken at edge S+1 or earlier
(see Resets for edge S) releases both units in the same cycle. The near
release register has no reset and follows the far one, so it repeats the far
release one cycle later even when the reset clears the far register at S+4.
A far arrival taken at S+2 or S+3 is lost with the slots' state and releases
neither unit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - N
     - Port register captures the last arrival
   * - N+1
     - The slot counts it
   * - N+2
     - The slot releases, and the far release register drives
       ``far_bar_release``
   * - N+3
     - The near release register, loaded from the far one, drives
       ``near_bar_release``, and the far link's retiming register passes the
       far release on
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

The front end captures ``reg_write``, ``reg_addr`` and bits 8:0 of
``reg_wdata`` when it starts an access, and only those bits are used. It
starts an access only when the previous handshake is complete on both sides,
so a new access never meets the acknowledge of an old one. The core performs
the access once, when the synchronised request level arrives, and registers
the read value with it. The value read is the register as it
was before the access, so a write returns the old contents in ``reg_rdata``.
A write of ``START`` runs the partitions named in ``PARTITION_MASK`` of the
same write, which is also stored.

``LDS_CONTROL`` may only be written while both units are idle. A core reset
alone does not reset the front end. The core performs no access from the
first cycle of the synchronised core reset to its end, so an access started
during the core reset is performed and answered after it ends.

A core reset can also cut an access that the core has already performed, if
it clears the acknowledge level before the front end has caught it. The front
end then still holds the request, and the core performs the access a second
time after the reset. A write cut in this way takes effect before the reset,
is undone by it, and takes effect again afterwards. A cut write of ``START``
can therefore request a BIST run after the reset. A read cut in this way
returns the value after the reset.

Atomic units
------------

The parameter ``ATOMIC_UNITS`` of ``lds_partition`` sets the number of atomic
units in a partition, from 2 to 4. The top instantiates the partition without
an override, so the parameter's default is the value that is built. The
default is 2. With 4, one unit per bank, a unit completes one read-add-write
every two cycles, and 32 banks give 16 atomic lanes a cycle.

The value was chosen from the partition's cell count in the flow's synthesis
(Yosys with ABC, ASAP7 LVT and SLVT cells) of the settled RTL at each legal
value.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - ``ATOMIC_UNITS``
     - Cells of ``lds_partition``
     - Atomic lanes a cycle
   * - 2 (built)
     - 33,382
     - 8
   * - 3
     - 36,897
     - 12
   * - 4
     - 39,106
     - 16

Two units give the count nearest the planned 25,000 cells, and the
requirements accept their atomic rate of 8 lanes a cycle. Loads and stores
without a conflict are still served at 16 lanes a cycle. No function was
removed and no logic was added to reach a size. The partition stays about a
third above its planned size, and the section Size records this.

With 2 units, banks 0 and 1 share one unit and banks 2 and 3 the other. With
3, only banks 2 and 3 share a unit. A bank asks for its
shared unit in every cycle in which its write buffer has room and it has an
eligible atomic that does not meet the hazard. Partial stores merge in the
bank and do not ask. When both banks ask, the unit goes to the bank that holds
the turn, and the turn passes to the other bank after every such cycle. The
turn resets to the even bank of the pair. In the bank that does not get the
unit, atomic lanes cannot win, and they reserve the bank as the section
Reservation states. A request with atomics to both banks
of a pair therefore has one of them granted 4 cycles after the other, and is
answered in 11 cycles when nothing else runs. The protocol models have one
unit per bank, so the bound on refusals has not been model-checked for shared
units. The bench's starvation run checks the bound of 23 cycles with the built
partition's shared units.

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
becomes 0x7FC00000. The integer add is done in stage 1 and passed on by stage
2. The bank merges a partial store in a stage of its own with the same
timing, and its second stage selects the merged word or the atomic unit's
result.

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
on the SRAMs, which have a typical view only. A script times both levels
flat.

The top's clock tree is built as a structure. A trunk runs from ``clk`` to
the spine's centre and splits there into a partition branch and a register
branch. The partition branch ends in one buffer for each partition column,
and each partition's clock pin is driven so that its own registers are
clocked after the top's registers. The tree stage aims them 35 ps after the
registers' mean arrival at SS, because routing moves that mean later than
the partition branch, and the offer paths into the far partitions are the
longest while the return paths have setup slack to spare. The register
branch ends in taps at the west, middle and east of the die, with the
clock gates' trees below them. On the routed top, the ECO measures every
partition and every port register against the mean arrival of all
registers, the partitions' included, from which flat timing counts the
port budgets. It brings each partition within 4 ps of the others' median
by the flavour of its chain buffers, and delays each clock leaf whose port
registers lie more than 20 ps before that mean.
The top's scan chains are ordered along this tree, so that most scan hops
join two registers on one leaf and keep their clock path common.

Every register group of 8 bits or more with a common load enable is clocked
through ``lds_clock_gate`` (an ICGx1 whose test enable is
``test_scan_enable``). Each SRAM's clock is gated by its chip enable.

Clock gating
~~~~~~~~~~~~

In ``shift`` every gate is open through its test enable. In ``func`` and
``bist`` a gate opens only for an edge that must load its registers, and it
must be closed in every other cycle, in which its registers keep their value.
The table gives, for each gate, the cycles in which it may open.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Unit, gates
     - Registers
     - Opens only when
   * - Partition, one a lane (16)
     - Lane input register: row, data, byte selects, merged enables and
       opcode flags
     - The lane is offered
   * - Bank, one an entry (3)
     - Write buffer entry's row and data
     - Stage 2 fills the entry, or the entry is the next free one and a lane
       is offered to the bank
   * - Bank (1)
     - Stage 1 operand: entry number, FP32 flag, operand and merged enables
     - A lane is offered to the bank
   * - Bank (1)
     - Stage 2 merged word of a partial store
     - Stage 1 holds a partial store
   * - Bank, one an SRAM (2)
     - The macro's clock
     - Its chip enable is high
   * - Atomic unit (2)
     - First add stage
     - An atomic starts
   * - Lane return, one a lane (16)
     - Returned word
     - In reset, at the edge that loads a granted load or atomic lane's word,
       and at the next edge, which clears it
   * - Memory BIST (1)
     - Element, address, second access and active
     - In reset, at a start, and while the run is active
   * - Offer loop, each unit (1)
     - Offer tag and payload
     - A request is offered or offered again
   * - Offer loop, one a retry slot (3)
     - The slot's copy of an offer
     - It is the slot's turn and the offer register holds an offer
   * - Request queue, one an entry (2 near, 4 far)
     - The request as captured at the pins
     - A request is written into the entry
   * - Reorder buffer, one an entry (8)
     - Lane mask
     - The entry is allocated
   * - Reorder buffer, one an entry and lane (64)
     - Lane word
     - That lane of that entry returns with a grant
   * - Reorder buffer (1)
     - Response data
     - A response is registered
   * - Return merge, one a lane (16)
     - Merged word
     - The top grant register holds the lane's grant
   * - Barrier, each unit (1)
     - Arrival slot and count
     - An arrival is taken (at the far port, whenever one is presented)
   * - Register file (2)
     - Partition mask, and the read data
     - In reset or at a write of ``BIST_CONTROL``, and at a register access
   * - Register front end, on ``reg_clk`` (2)
     - Access address, data and write, and ``reg_rdata``
     - An access starts, and an access finishes
   * - Test access controller (2)
     - Run mask, and ``PARTITION_FAIL``
     - A BIST request is taken, and in reset, at a request or when a run
       finishes

A closed gate on a lane input register, a write buffer entry or the bank's
operand leaves old fields in place, which nothing reads, since each use is
qualified by a valid bit that is reset. The lane return register is the
exception that opens for two edges. It clears the word in the cycle after it
is loaded, because the return merge ORs the eight partitions' words, so a lane
must read zero at every partition that did not grant it.

The gates are checked by ``make clock-gates``, which runs every bench run
with a rule bound to each gate. A gated clock must not rise after a cycle in
which its rule keeps the gate closed. Every gate is held to its own enable and
test enable, and the partition lanes, the bank operand and entries and the
lane return are held to the rules in the table, which the checks follow from
the unit's inputs. The sign-off bench sees only the pins and cannot make these
checks. A gate that opens in more cycles only reloads the value that it holds
and changes no output, so its mutants survive sign-off's mutants check.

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

A core reset runs in the steps below. Edge S is the edge at which the
synchroniser's output asserts.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step
   * - S+1
     - Every ready falls, for requests and barrier arrivals of both units.
       The offer registers are cleared and no lane is offered again. The
       register file starts no access. The last response is driven from
       this edge, and none follows.
   * - S+3
     - The top's reset register rises, so the top's state is cleared at S+4.
       The last far request that the link can still deliver, against the
       ready seen at S+1, arrives at S+3 and is taken into the queue first.
   * - S+15
     - The partitions' reset register rises, 12 cycles after the top's.
   * - Release
     - All three reset registers fall at the same edge, the first after the
       synchroniser's output releases. The readies rise one edge later.

Requests in flight at S+1 are discarded. No lane is offered after S, so the
partitions' adders finish and their write buffers drain before their own
reset. The last offer, registered at S, is picked before S+2, its
read-modify-write fills its entry at S+4, and with no reads left the entries
drain in the next cycles. A partition is therefore idle by about S+5, well
before S+15. The SRAM chip enables are held low while a partition is in
reset.

The delays come from a 14-stage shift register on the synchronised reset. It
has no reset of its own, so that it settles from any power-up state, and a
full-length reset fills it. The top's reset is asserted once the synchronised
reset has lasted 3 cycles and the partitions' reset once it has lasted 15.
``rst_n`` must therefore stay low for at least 16 cycles of ``clk``, which
leaves one cycle for the synchroniser's uncertainty. The readies are high
again about 4 edges after ``rst_n`` rises.

A shorter ``rst_n`` pulse is not supported. With 1 or 2 cycles of
synchronised reset, offers and responses stop but nothing is reset, so
requests in flight can be left without a response. From 3 to 14 cycles, the
top is reset but the partitions are not, and their waiting bits and
reservations, left from the discarded requests, can then hold back new
requests indefinitely.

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
``BIST_CONTROL``, with the partitions named in the same write, or from a rise
of the synchronised ``test_mode`` while the synchronised ``test_scan_enable``
is low, with every partition. A request while a run is requested or running
is ignored. The controller then works through these steps:

1. Every ready falls, and ``BUSY`` is set. ``DONE``, ``FAIL`` and
   ``PARTITION_FAIL`` are cleared.
2. It waits at least 3 cycles, so that requests still in the far link arrive,
   and then until both port sections are empty (request queue and reorder
   buffer) and every partition's ``idle`` is high. No traffic and no write
   is then left to meet the BIST on a single-port SRAM.
3. It pulses ``bist_start`` to each partition in the mask.
4. It waits until each of them has been seen busy and reports done, and
   collects ``bist_fail`` into ``PARTITION_FAIL`` and ``FAIL``.
5. It sets ``DONE``, ``test_bist_done`` and ``test_bist_fail``, clears
   ``BUSY`` and raises the readies, unless ``granted`` holds them low (see
   below).

A request with an empty mask drains the block and then ends at once, with
``DONE`` set and ``FAIL`` low. A core reset ends a run. It clears ``BUSY``,
``DONE`` and ``FAIL``, and each partition's engine stops at the partition's
own reset. A core reset while ``test_mode`` stays high requests no new run,
because only a rise of ``test_mode`` does. The contents of every SRAM in an
enabled partition are lost after BIST.

Each partition holds its SRAM chip enables low while its ``test_mode`` input
is high and its engine is idle, and whenever ``test_scan_enable`` is high. The
top drives the partitions' ``test_mode`` as ``test_mode & (test_scan_enable |
granted)``. ``granted`` rises when a BIST drain completes while the
synchronised ``test_mode`` is high, and falls with it. In ``shift`` the pin
therefore passes straight through, and shifting leaves the contents in place.
In ``bist`` the partitions see ``test_mode`` only once the block has drained,
so requests still in flight when ``test_mode`` rises complete normally. A
fall of ``test_mode`` reaches the partitions without a synchroniser, while
``granted`` still holds the readies low, so no bank reads or drains in the
cycles around it: ``test_mode`` then blocks nothing that is asked for. The
constraints bound the port's paths through the partitions' ``test_mode`` to
two core periods beyond the port's budget, and the bench checks in every run
that no bank reads or drains within three cycles of a change of its
``test_mode`` (``make test-mode-idle``). What holds the SRAMs off in a scan
test is given under Scan.

After a run in ``bist`` mode the partitions keep seeing ``test_mode`` and hold
their SRAMs off, so the readies stay low for as long as ``granted`` is high,
until the synchronised ``test_mode`` falls. ``BUSY``, ``DONE`` and
``test_bist_done`` still change at the end of the run. To enter scan test
without a BIST run, ``test_scan_enable`` must rise at least 2 cycles of
``clk`` before ``test_mode``, because both pass through two-flop
synchronisers.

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
     - Flops
   * - Each partition, ``clk``
     - 4
     - ``test_scan_in[4i+3:4i]`` for ``u_partition_i``
     - 2,961, in chains of 740 and 741
   * - Top, ``clk``
     - 15
     - ``test_scan_in[46:32]``
     - about 11,600, in chains of about 775
   * - Top, ``reg_clk``
     - 1
     - ``test_scan_in[47]``
     - the register front end, 37
   * - Total
     - 48
     -
     - about 35,300

The partition's figures come from the flow's placement of the settled RTL.
The top's come from its first placement, on the netlist of its first
synthesis (11,631 flops), where the 15 core chains held 772 or 773 flops
each. ``test_scan_out`` follows the same numbering. A full load of the
longest chain takes under 800 cycles, or 8 us at 100 MHz. The chains are
stitched in the placed netlists. A scan shift simulation of the netlists
(``make scan-shift``) shifts a random stream through every chain and checks
each chain's length and inversion. Every SDFHx1 feeds QN to the next SI, so
a chain of odd length inverts.

SRAMs in scan test
~~~~~~~~~~~~~~~~~~

The SRAMs are not in the chains. Each bank drives its two chip enables, which
also enable the macros' clock gates, from these terms in order:

1. Low while the partition's ``rst`` or ``test_scan_enable`` is high.
2. Otherwise high on both macros while the partition's BIST engine is active.
3. Otherwise low while the partition's ``test_mode`` is high.
4. Otherwise the bank's own access.

In shift, ``test_scan_enable`` holds every chip enable low, whatever the
chains hold. The macros' clock gates are then open through their test
enable, so the macros see the shift clock with the chip enable low, and their
contents stay in place. In a capture cycle ``test_scan_enable`` is low, and
the chip enables follow the flops that the scan load has set, as the table
shows for ``test_mode`` high at the pins. The partitions' ``test_mode`` is
then the test access controller's ``granted`` flop. The partitions' reset is
the reset sequencer's ``partition_reset`` flop, and the BIST engine's state
is its ``active`` flop in each partition.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Loaded by the pattern
     - SRAMs at the capture edge
   * - ``partition_reset`` 1
     - Every chip enable low
   * - ``partition_reset`` 0, ``granted`` 1, ``active`` 0
     - Every chip enable low
   * - ``partition_reset`` 0, ``active`` 1 in a partition
     - All 8 SRAMs of that partition make the BIST access that the engine's
       flops name, a write or a read, whatever ``granted`` holds
   * - ``partition_reset`` 0, ``granted`` 0, ``active`` 0
     - Each bank makes the access that its pick gives from the loaded lane
       and buffer flops, so some SRAMs can be read or written

A pattern keeps the SRAMs and their contents untouched in capture only if it
loads ``granted`` with 1 and every partition's ``active`` with 0, or loads
``partition_reset`` with 1. ATPG must be given that constraint. At the level
of one partition, ``test_mode`` and ``rst`` are pins, and the same terms hold
with ``test_mode`` high in place of ``granted`` 1.

The scan shift simulation checks these rules on a netlist. It counts every
rising edge of a macro clock with its chip enable high, which must not happen
in shift. It then finds the ``granted``, ``partition_reset`` and ``active``
flops in the chains, shifts in patterns that load them, gives one capture
edge, and checks the first three rows of the table. The last row is reported
only, since its outcome follows the rest of the pattern.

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
   :widths: 16 18 22 44

   * - Item
     - Planned
     - From the flow
     - Derivation of the plan
   * - Partition
     - 112 x 112 um
     - 124.848 x 125.280 um
     - 46% utilization, see below
   * - Spine
     - 40 um high
     - 52.110 um high
     - East-west track budget, see below; raised after the top's global
       route
   * - End columns
     - 20 um wide
     - 20.304 um wide
     - About 47% utilization, see below
   * - Channels
     - 6 um
     - 6.048 um between partitions, 6.210 um at the north and south edges
     - Limit 10 um, see below
   * - Die
     - 506 x 276 um
     - 558.144 x 315.090 um
     - 20 + 4 x 112 + 3 x 6 + 20 = 506 um wide, 6 + 112 + 40 + 112 + 6 =
       276 um high (0.140 mm²)

The planned figures were derived before synthesis. The flow sizes each
partition from its synthesised cell area and then builds the top around it,
snapping every size to the placement grid. The figures from the flow come from
its floorplan and placement of both levels on the settled RTL, the top reading
the partition's own abstract. Every channel stays under the limit of 10 um.
Only the clock channel, between the second and third partition columns,
has rows through the south partition row (1.9 um wide), so the ECO runs a
long net with one load between the south edge's pins and the spine through
it, with repeaters every 60 um, wherever a partition lies between the ends.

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
area at the same utilization. For the settled RTL it took 4,110 um² of cells
and the 2,809 um² of macros to a core of 122.688 x 123.120 um at 45.8%, inside
a die of 124.848 x 125.280 um.

Inside a partition, the eight SRAMs stand in one row along the edge away from
the spine. Each bank's two macros are mirrored to face their pins into a
shared 8 um channel, with the bank's pick and atomic unit below them. The
input registers, return registers and pins lie along the spine edge.

The partition has 1,406 signal pins by the interface guide's port list, all
on the spine edge on M3 and M5. That edge has 3,111 M3 tracks (112 / 0.036)
and 2,333 M5 tracks (112 / 0.048), so the pins use 26% of them, or 23% of
the 124.848 um edge of the built partition.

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
than the buses need. This set the spine at 40 um in the plan.

The flow raises it to 52 um. With the column merge the chains carry more
than the plan's 528 return wires where they cross the middle of the spine,
and the spine's own cells take tracks that the budget left out. At 40 um the
top's global route left 150 to 160 overflows on M2, M4 and M6 between the
middle columns after 20 congestion passes, and on its parasitics the clock
arrivals spread from 474 to 762 ps. A lower placement density and lower
layer adjustments left as many. At 52 um a probe of the placed top routed
without overflow after 2 passes, for 41 ps less setup slack at placement
(run record "Top global routing on the ECO'd partition views"). M4 and M6
in a 52 um spine give 1,083 and 812 tracks, which with the bands' 1,166
make 3,061 at a cut, against 2,624 at 40 um.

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
whole die, about 50 sites on the planned die of 506 x 276 um and 66 on the
flow's die of 558 x 315 um. M9 (vertical) and M8 (horizontal) straps
form a dense mesh through the bump sites. M7 straps join that mesh to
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
     - Budget at 850 MHz
   * - ``offer_*``
     - The top's offer register in the spine, its fanout tree and repeated
       wire to all eight partitions, then the partition's input register
     - 40% of the period outside (470 ps), 671 ps inside
   * - ``grant``, ``rdata``
     - The partition's grant and return registers, then up to about 500 um of
       wire and the merge's OR chain along the spine into the top's grant
       and merge registers
     - 45% outside (529 ps), 612 ps inside
   * - ``rst``, ``priority_*``, ``bist_start``, ``part_id``
     - Registers in the top's spine centre, no farther than the offer
       register, then the partition's input registers. ``part_id`` is tied
       and is registered on entry.
     - As the offer, 40% outside
   * - ``idle``, ``bist_busy``, ``bist_done``, ``bist_fail``
     - The partition's status registers, then the test access controller
       and the reset and BIST collection in the spine centre
     - As the returns, 45% outside
   * - ``test_scan_in``, ``test_scan_out``
     - The top's scan pins, budgeted at 40% outside the top, and the
       partition's scan flops
     - 50% of the period each way
   * - ``test_mode``, ``test_scan_enable``
     - Held constant in each mode by case analysis
     - None

The partition's timing views give each input's setup and hold as one value,
not as a table on the pin's slew, so a view is exact only at the slew it
was written for. The views are written for an input slew of 80 ps on the
late side and none on the early side, with the partition's derates in
every input check, and each data input carries a maximum transition of
80 ps. The top must therefore drive every partition input within 80 ps at
each corner. A view is then conservative for every slew the top delivers
(setup at offer_addr[151] is 449.4 ps at 80 ps of slew and 429.0 ps at
none, at SS). Each output carries a maximum capacitance of 184.32 fF,
the last load of the view's tables and the limit of the partition's
output buffer. The clock to output arcs, the input checks and the
insertion are timed for one slew at the clock pin too: 20 ps at SS, 14 ps
at TT and 12 ps at FF, which the clk pin carries as its maximum
transition. The top's driver beside each partition's clk pin must
therefore deliver its edge within those slews.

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

The cell counts below come from the flow's synthesis (``make synth``, Yosys
with ABC on the ASAP7 LVT and SLVT cells), before scan insertion and
placement, except for the row after placement. The top is synthesised with the
partition as a black box, so its count leaves out the partitions' cells. The
first synthesis of the partition ran on the RTL before its pick was
restructured for timing, with 4 atomic units.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``lds_partition``
     - ``lds_top``
     - As placed
   * - Cells, first plan (estimate)
     - 25,000
     - 16,000
     - 216,000
   * - Cells at first synthesis
     - 41,564
     - 32,991
     - 365,503
   * - Cells at synthesis, settled RTL
     - 33,382
     - about 31,300
     - about 298,000
   * - Cells after placement, settled RTL
     - 35,341
     - 38,540
     - 321,268
   * - Flops at first synthesis
     - 2,918
     - 11,631
     - 34,975
   * - Clock gates at first synthesis
     - 61
     - 184
     - 672
   * - Macros
     - 8 SRAMs
     - 8 partitions
     - 64 SRAMs

The "as placed" column is eight partitions and one top. Placement adds port
buffers, repeaters and the cells of timing repair to the synthesised netlist.
The top's first plan of 16,000 cells came before its registers were counted,
and its flops alone number 11,631. Its planned size is therefore corrected to
the synthesised count of the settled RTL, about 31,300 cells, with no function
cut. The partition stays above its plan of 25,000 at every legal
``ATOMIC_UNITS`` (see Atomic units), and its plan is not raised. Nothing was
removed or added to reach either size.

At the first placement of the top, made on a stand-in partition abstract, the
top's cells filled 21% of the west end column, 28% of the east end column
and 9% to 30% of the thirds of the spine.

The sign-off's cell limits were set at twice the first plan, 50,000 cells for
the partition and 32,000 for the top. LVT is the base flavour, and SLVT is
held to 28% of the cells.

Known limitations
-----------------

These weaknesses of the design are known and are kept as they are.

* The partition is built with 2 atomic units, so atomic adds that reach both
  banks of a pair in the same cycle are served at 8 lanes a cycle, half the
  rate of loads and stores. The requirements accept this for 2 units. With
  near request k sending lane i to word 8k+i and the far stream two bank
  groups (16 words) ahead, the block serves 8.0 lanes a cycle with the far
  stream 0, 1 or 3 cycles behind, and 4.0 (2.0 for each unit) with it 2
  cycles behind, where both units offer the same eight banks in every cycle
  (a directed simulation of the RTL outside the bench). That offset has bank
  conflicts, so no requirement is missed.
* The partition's 33,382 cells at synthesis are about a third above its
  planned 25,000 (see Size).
* With 4 atomic units, when both units stream atomics to the same banks in
  the same cycles (in the bench, the far stream two bank groups ahead and two
  cycles behind the near one), every loser meets the next pair of atomics at
  its re-offer. Each bank then serves one atomic in 4 cycles, and the two
  units share 8 lanes a cycle by the alternating priority, each taking at
  least 40% of them. The bench's phases run measured 16 lanes a cycle at the
  other three offsets with 4 units.
* A reservation lasts until the reserving request has had every lane at the
  bank granted, so a request with 8 atomics at one bank can hold the other
  unit off for 8 offers, or 32 cycles. A bound on refusals has been set only
  for the streams that the section Reservation names.
* A ``rst_n`` pulse shorter than 16 cycles can stop responses without a
  reset, or reset the top without the partitions, and leave requests
  unanswered until the next full reset.
* A register access cut by a core reset can be performed a second time after
  the reset.
* The barrier does not detect a count error. A slot whose count goes below
  zero stays unreleased until a core reset.
* The shared atomic units, which the built partition has, are not
  model-checked. The protocol models have one unit per bank.
* The scan chains are stitched in the netlists only. In the RTL every
  ``test_scan_out`` bit is tied low.
* In scan capture the SRAMs are held off only if the pattern loads
  ``granted`` with 1 and every partition's BIST ``active`` with 0, or loads
  the partitions' reset with 1 (see SRAMs in scan test). No pin-level rule
  yet keeps them off in capture while also letting a BIST requested by
  ``test_mode`` drain.
* The far port's ready depends, in one cycle, on the top's grant register,
  the loser detect, the reorder buffer's look-ahead and the ready compare.
  Its slack is not yet known.
* The far path of the FP32 adder's normalization has an underflow-to-zero
  branch that no pair of operands reaches, which a SAT proof over both
  inputs of the adder shows. Its few gates serve no function.
* A load or atomic of a word that has not been written since power-up or
  since a BIST run returns an undefined value.

Protocol models
---------------

.. include:: protocol_models.rst

RTL freeze
----------

The RTL is frozen at commit eef248a, whose last change gave the near barrier
release register no reset of its own, so that a round completed as a core
reset starts releases both units together (the bench's core_reset run). After
the freeze, an RTL change needs a reason from a report, a review or a failing
test, written in its commit message and in its run record.

Status of the figures
---------------------

The cell, flop and clock gate counts, the chain lengths and the floorplan
sizes from the flow come from its synthesis and placement. The top's region
utilization comes from a placement on a stand-in partition abstract and is an
estimate. The atomic rates come from the bench. The power, the BIST run
length and the SRAM's read delay are estimates from the plan. The track
budget, the pin count, the latency counts and the IR shares are derived from
the plan, the interface guide and the ASAP7 technology files. Timing figures
rest on the SRAM's typical-only model with a 10% derate and are estimates for
that reason. The partition has been routed and extracted, and its figures
after routing come from that run. The top has been routed in detail (route
of 7a07551, final database of ad88e36), and its figures after routing come
from its sign-off run record.
