Two Murphi models check the offer, retry and ordering protocol and the bank
pipeline at the smallest size at which requests collide. The messages model,
``model/murphi/lds_messages.m``, holds the two units, the top and two banks,
and treats every message that its receiver does not expect as an error. The
bank-pipeline model, ``model/murphi/lds_bank_pipeline.m``, steps one bank
cycle by cycle with its write buffer, adder stages, waiting bits and
reservation, and only the stalls and bypasses of the section Bank pipeline.

Running the models
~~~~~~~~~~~~~~~~~~

You run both models with ``make model`` from the top of the repository. They
are not part of CI. Each run copies a model into ``build/murphi`` with its
``PROFILE`` and ``FAULT`` constants set, generates the verifier with
``rumur --threads 4``, compiles it with ``cc -O2 -mcx16`` and runs it. A run
passes only when the verifier reports no error, which includes every
``cover`` statement of the model being reached. ``make -C model/murphi
model-faults`` runs each planted fault, described below, and passes only when
the verifier fails with the expected message. It keeps each error trace in
``build/murphi/NAME.trace``.

The figures below were measured with ``make model`` on the project's
15-core build machine while other jobs were running, so the times vary by
up to a factor of two between runs.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 14

   * - Run
     - States
     - Rules fired
     - Time
   * - ``lds_messages``
     - 868,291
     - 4,475,680
     - 135 s
   * - ``lds_bank_pipeline`` control
     - 2,213,252
     - 6,864,772
     - 59 s
   * - ``lds_bank_pipeline`` data
     - 906,264
     - 4,781,448
     - 41 s
   * - ``lds_bank_pipeline`` pairs
     - 1,013,043
     - 3,537,297
     - 63 s
   * - ``lds_bank_pipeline`` streams
     - 2,009
     - 2,009
     - below 1 s

Generating and compiling each verifier adds 10 to 20 s. The messages model
takes about 2.5 minutes and the four bank-pipeline runs about 4 minutes
together, and ``make model`` took 6 minutes 9 seconds in all.

Messages model
~~~~~~~~~~~~~~

The model steps the whole block one clock cycle at a time. Every register on
the request path is a message slot that is read before it is written: the
port queue, the offer register and the three offer stages behind it, each
bank's grant and return registers, the top's grant and merge registers, the
reorder buffer and the response register. Tags are renamed after every
allocation, so one state stands for every run of tags.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Size
   * - Near unit
     - One lane a request (load, atomic or store), two requests in flight
   * - Far unit
     - Two lanes a request (lane 0 a load or atomic, lane 1 none, a load to
       the other bank or an atomic that meets lane 0), one request in
       flight, a request at the pin only when ready was high two edges
       earlier
   * - Banks and words
     - Two banks, one word each, so every word has exactly one owning bank
   * - Reorder buffer
     - Two entries a unit, four tags, a tag older than another when it is 1
       ahead of it modulo 4
   * - Port queue
     - Two requests a unit, counted in the requests in flight
   * - Bank pick
     - The rules of the section Pick, without the write buffer. Bank 0 may
       refuse every lane in any cycle, which stands for a full write buffer,
       the hazard and the reservation.

The model checks the following on every step.

* Messages. An offer of a lane that is not in flight, a grant without an
  offer, a grant of a lane that was not offered, a grant of one lane by both
  banks, data for a request that is not in flight, a second grant of one lane,
  a response that no unit waits for and a request that arrives when the
  queue or the reorder buffer has no room are errors.
* Ownership. Every lane takes effect exactly once, at the bank that owns its
  word, before its request is answered.
* Data. Every lane of a response carries the read data of its own word, and
  zero for a store and an empty lane. Read data is a token of the word read,
  since the values are the bank-pipeline model's part.
* Order. No access takes effect while an older request of its unit still has
  a lane to the same word. The reorder buffer answers only its oldest entry,
  so the response order follows from the model's structure and is not
  checked separately.
* Re-offer. When an offer is due again 4 cycles later, the top's grant
  register holds the grants of exactly that offer, and every lane that waits
  for its grant is in the offer loop exactly once.
* Deadlock. From every state, with traffic stopped and no refusal by bank 0,
  every request in flight is answered within 16 cycles, the smallest figure
  that passes. The rule that checks this ends in the idle state, which is
  reachable anyway, so it adds no states.

The model leaves out the values of the words, the write buffer and adder
stages, the reservation, requests of 8 lanes and 8 in flight, more than two
banks, the swizzle, the barrier, the register port, resets and BIST.

Bank-pipeline model
~~~~~~~~~~~~~~~~~~~

The model steps one bank. The bank state is that of the table in the section
State of a bank: the waiting bits of four tags a unit, the reservation with
its unit and tag, the last reservation unit, ``far_first``,
``priority_fixed``, the write buffer of 3 entries in pick order, stage 1 (the
read picked in the previous cycle) and stage 2. Words are two bytes of one
bit each, so byte merges show, and an atomic adds 1 modulo 4. The SRAM has 2
rows, 3 in the streams. Each unit offers through a ring of 4 slots, so a
refused request comes back exactly 4 cycles after its offer. A checker memory
takes every access at its pick, in pick order.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Profile
     - Traffic
     - In flight a unit
     - Priority
   * - control
     - One lane a unit, loads and atomics to either row, data not tracked
     - 2
     - alternating, fixed near, fixed far
   * - data
     - One lane a unit: near loads, atomics, full-word and single-byte
       stores, far loads and atomics, to either row, and core resets
     - 1
     - alternating
   * - pairs
     - Two near lanes of any kind against one far lane, all to one row
     - 1
     - alternating
   * - streams
     - Fixed scenarios: both units' atomic streams every 4 cycles at all four
       phase offsets and three row offsets; a near atomic stream to two other
       rows with far loads every 4 cycles at all four offsets; near atomics
       to one word every 4 cycles with a far atomic one cycle after each
     - 2
     - alternating, fixed near, fixed far

It checks the following.

* Data. Every load and atomic returns the youngest value of its word, the
  operand of a read-modify-write is never a sum that stage 2 has not yet
  produced, the youngest filled entry of a row holds the checker's value, and
  an idle bank's SRAM holds the checker's memory. A partition reset finds the
  bank idle and the SRAM equal to the checker's memory.
* Order. No lane is granted while an older request of its unit still has a
  lane to the same row.
* Structure. At most one SRAM access a cycle, no write buffer overflow, a
  full buffer's oldest entry is filled, and a reservation never outlives its
  request.
* Bounded refusal. A unit's oldest request at the bank is refused at most
  6 times in the control, data and streams profiles and 11 times in the
  pairs. Each bound is the largest count that the run reaches, and the run
  fails with a bound one lower. The control profile counts far requests only,
  because the rules treat both units alike and either unit can hold the
  priority.

The 4-cycle re-offer is built into the offer ring here and is checked in the
messages model. The model leaves out the shared atomic units (``ATOMIC_UNITS``
below 4, which includes the hardened default of 2) with their refusals for the
partner bank, FP32 arithmetic, requests of 8 lanes, full-word stores in the
control profile, the SRAM select by row bit 8, the swizzle and BIST.

What the models found
~~~~~~~~~~~~~~~~~~~~~

If a tie between both units goes to the priority unit, as an earlier form of
the rule had it, the streams profile finds a lane refused without bound. The
near unit sends atomics to one word every 4 cycles and the far unit sends
atomics to that word one cycle after each. A unit whose atomic is
granted offers its next atomic one cycle later, which meets the hazard of its
own unit and reserves the bank again at once, so the bank is free of a
reservation in one cycle of every 5. When both units meet the hazard in that
cycle, the tie goes to the priority unit every time, and the other unit's
lanes are never granted. Planted fault 4 keeps the tie with the priority unit
and shows this trace again, with the priority fixed on the near unit. Under
the rules now in the sections Hazard, Pick and Reservation no profile finds an
unbounded refusal.

The bound is higher than the section Reservation states for a lone lane. In
the control profile, with ``far_first`` fixed high and every access to one
word X, a lone far atomic is refused 6 times and is answered 7 + 4 x 6 = 31
cycles after it is accepted, not 23. The near unit offers an atomic to X one
cycle after each grant of its previous one, so every new near atomic meets the
hazard of its own unit and reserves the bank again, and the bank is free of a
reservation in only one cycle of every 5. The far lane is offered every 4
cycles and meets that cycle only every 20 cycles. The sequence in bank offer
cycles, where a request accepted at the pins at edge t is offered at t + 1:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 1, 2, 6
     - Far atomics F1 and F2 to X. F2 meets F1's hazard, reserves the bank
       for far and is granted at 6.
   * - 7
     - Near atomic N1 and the lone far atomic F3 both meet F2's hazard. The
       tie goes to near, since far took the last reservation. F3 is refused
       (1).
   * - 11, 12
     - N1 is granted. N2 meets N1's hazard and reserves the bank for near
       again. F3 is refused at 11 (2).
   * - 15 to 26
     - N3 and N4 are offered at 17 and 22 and do the same. F3 is refused at
       15, 19 and 23 (3 to 5). N4 is granted at 26.
   * - 27, 31
     - F3 meets N4's hazard, is refused (6) and reserves the bank for far.
       It is granted at 31.

The pairs profile shows that each separate access of one request needs its
own free cycle. A near request with a load and a full-word store to X, against
far atomics that reserve on their own hazard in the same way, is refused 11
times and is answered about 51 cycles after it is accepted. The load is
granted in a free cycle, and the store, which lost to its own request's load,
reserves nothing and waits for the next free cycle that meets its offers, 20
cycles later. A request with more separate accesses at one bank waits about 5
refusals longer for each. The specification states no bound for these
cases.

The planted faults of the messages model each show a rule that the block
needs:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Fault
     - Change
     - Error
   * - 1
     - Only as many tags as reorder buffer entries, so a waiting younger
       request looks older
     - An access overtakes an older request of its unit (4 cycles)
   * - 2
     - One more register stage on the grant path
     - No grant for the offer that is due again (3 cycles)
   * - 3
     - The far ready ignores the request that the previous ready still
       allows
     - A request arrives with no room (4 cycles)
   * - 4
     - A new request goes ahead of the losers of the offer due again
     - A lane waiting for its grant leaves the offer loop (7 cycles)

The bank-pipeline model's planted faults are: 1, no hazard rule, which gives a
read-modify-write operand that is not ready (3 cycles, streams); 2, no
reservation, which refuses a lane more than 6 times (26 cycles, streams); 3,
loads that ignore the write buffer, which return a stale value (4 cycles,
data); and 4, the tie to the priority unit described above (41 cycles,
streams).

Decisions taken in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing the models needed the following decisions. Each is stated so that the
specification can take it as it stands.

* Accesses to one word take effect in the order of their picks, and a load
  returns the value left by the last access picked before it.
* The return register takes stage 2's sum, but the first adder stage never
  does, so a read-modify-write never starts from a sum that is not ready.
* A store whose merged enables are all zero counts as a read-modify-write for
  the hazard, although it neither reads nor writes.
* The bound on refusals is counted for a unit's oldest request at a bank. A
  younger request is held by the ordering rule until the older one's lanes at
  that bank are granted, and its own count starts then.
* The tag space holds at least twice the requests that a unit can have in
  flight, so the waiting bit of a younger request is never taken for an older
  one.
* The far ready is low whenever the requests in flight, with the one that the
  previous ready still lets the far unit send, fill the limit.
* The grant of an offer reaches the top's grant register exactly 3 cycles
  after the offer, because the losers are offered again in the next cycle.
