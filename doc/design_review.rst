Kowloon-LDS design review
=========================

The plan of Kowloon-LDS was reviewed against the requirements before any
design work, and findings R1 to R13 come from that review, each with its
failing case. The plan was then fixed.

A second review, made by reading the plan and the requirements, found four
further cases. They follow R13, each under the rule that it breaks, and each
was then given a test and run on the design.

A finding is critical when it loses or corrupts data or stops a unit, major
when it misses a target or breaks a stated rule, and minor when it is an error
in the plan that would have been found later at a cost. The column Covered by
names the bench run (``test=NAME``, a plusarg of the top-level testbench), the
protocol model or the flow run that covers the case, and what it checks. The
last column says whether that cover has run and what it gave, with the commit
of the run.

The protocol models are ``model/murphi/lds_bank_pipeline.m`` and
``model/murphi/lds_messages.m``, run by ``make model``. The bank-pipeline
model has four traffic profiles (free, data, pairs and streams), and the rows
below name the check in it that covers a case. The message model checks the
tags, the retries, the far ready and the responses of the offer loop and the
reorder buffer. It is not cited by a row.

Every bench run named below is in the sign-off configuration of both levels.
The bench passed all 12 of its runs at both levels at cfb8129, in sign-off's
bench check and in its mutants check, whose runs without a mutant must all
pass, and in the clock gate check (``make clock-gates``). The protocol models last ran at cc13520
(``make model``), and the figures of the flow runs come from the run records
named.

.. list-table::
   :header-rows: 1
   :widths: 11 24 7 19 24 15

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1. A fixed write slot starves a unit
     - The write of a read-add-write was pinned 3 cycles after its read, and
       reads took alternate cycles. The near unit issues FP32 atomics every
       cycle, request k lane i to word 8k+i, and the far unit does the same
       two bank groups ahead and one cycle later. Every far lane meets a near
       write slot, comes back after 4 cycles, which is even, and meets one
       again. The far unit stops and the rate halves to 8 lanes a cycle. A
       load to another word of a bank under a period-4 atomic stream starves
       the same way.
     - critical
     - Each bank has a write buffer of 3 entries with forwarding. Reads go
       first, writes drain in free cycles, and the adder is pipelined. The
       bank reservation from the second review bounds the refusals.
     - The bank-pipeline model's streams profile runs both atomic streams at
       all four phase offsets, and far loads under a near atomic stream, and
       asserts a bound on the refusals of each request.
       ``test=phases`` and ``test=workload`` find the number of atomic units
       at the pins and bound the rates by it. ``test=phases`` runs the two
       streams at offsets 0 to 3. It requires 4 lanes a cycle for each atomic
       unit of a partition at offsets 0, 1 and 3, and 2 at offset 2. Each
       compute unit must take 8 lanes a cycle where, with 4 atomic units,
       the streams do not meet, and at least 40% of the lanes elsewhere.
       ``test=workload`` requires 4 FP32 lanes a cycle for each atomic unit
       of a partition at the peak workload. With the 2 units built, both runs
       measure 8 lanes a cycle. In ``test=starvation`` a lone load to
       another word of a bank under an atomic stream must be answered within
       23 cycles at each of the four phases.
     - Passes: bench at cfb8129, streams profile at cc13520
   * - R2. Sub-word stores of one request lose bytes
     - Lanes 0 to 3 of one request store single bytes to 0x100 to 0x103
       (enables 0001, 0010, 0100, 1000). All four were granted, but only the
       highest lane's data was written.
     - critical
     - Stores of one request to one word merge byte by byte, each byte from
       the highest lane that enables it. A merged word that covers all four
       bytes is written without a read.
     - ``test=ordering`` checks every byte after byte and halfword array
       stores from one request and after stores with overlapping enables. It
       also merges a store group from each first lane to lane 7 at every
       partition for both units, with byte 1 enabled by the first lane alone.
       One cycle after an atomic or partial store to the word, stores whose
       enables merge to the whole word must be granted at their first offer,
       and stores that merge to part of it must all be refused once.
     - Passes: bench at cfb8129
   * - R3. A forwarded atomic returns a stale value
     - The word holds 5, and two atomic adds of 1 reach it 2 cycles apart.
       Both returned 5, because the return register took the SRAM's data
       while the adder took the forwarded word.
     - critical
     - The return register takes the forwarded word.
     - The bank-pipeline model's data profile asserts that every read
       returns the youngest value and that the youngest filled entry holds
       the reference value. ``test=ordering`` checks every value returned by
       same-word atomics 1 to 4 cycles apart, from one unit and from both.
     - Passes: bench at cfb8129, data profile at cc13520
   * - R4. A load after a write to its word is slow
     - With nothing else running, a load that follows an atomic or a partial
       store to the same word was refused for the pending write and retried,
       and took 10 to 11 cycles.
     - major
     - Loads read the forwarded word. The atomic adds from the SRAM's read
       data, so its sum is ready at N+5, in time for a load picked at N+4.
     - In ``test=latency`` a load 1 to 8 cycles after an integer atomic, an
       FP32 atomic or a partial store to its word must be answered in 7
       cycles.
     - Passes: bench at cfb8129
   * - R5. The latency count was one short
     - A load captured at N and driven from the response register at N+6 is
       sampled by the unit at N+7, so it takes 7 cycles, not 6, and the
       barrier release takes exactly 4. A far skid buffer in the path and a
       return retiming stage would have reached 9.
     - major
     - The budget is 7 cycles and 1 spare. The far request queue, which
       holds the skid buffer's entries, adds no cycle when it is empty, and
       no barrier signal takes an added stage.
     - In ``test=latency`` a load without contention, and a request with no
       valid lane, must be answered in exactly 7 cycles at both ports, a
       request with n accesses at one bank in 7 + 4(n - 1) cycles, and the
       two lanes of a contest in 7 and 11. Every run checks both release
       outputs in every cycle against the arrival that completed the slot,
       and ``test=barrier`` exercises them.
     - Passes: bench at cfb8129
   * - R6. Ports took transfers during reset
     - Barrier arrivals had no ready, so an arrival sent during or just after
       a core reset was dropped and its workgroup was never released. On the
       far link, a request sent against the stale retimed ready reached the
       skid buffer while it was in reset.
     - critical
     - ``near_bar_ready`` and ``far_bar_ready`` are low during reset. The far
       readies fall 2 cycles before the far section's reset and rise after it
       ends.
     - Every run checks that every ready is low and no response is given
       during a core reset. ``test=core_reset`` makes four core resets of 16
       to 40 cycles in mid-traffic. It requires a request and an arrival at
       each unit in the first cycle after each reset, requires an arrival
       counted just before a reset to be lost, and checks that a register
       write started during the reset is acknowledged only after it.
       ``test=registers`` asserts ``reg_rst_n`` at five points of an access
       while both units stream, checks that ``reg_ack`` stays low in that
       reset, and makes an access right after each one.
     - Passes: bench at cfb8129
   * - R7. BIST and traffic meet on one SRAM
     - A store accepted while March C- ran, or a BIST start while an atomic's
       write was pending, put two accesses on a single-port macro in one
       cycle.
     - major
     - Every ready is low while BIST runs. A start is taken only when the
       port sections and the write buffers are empty. Contents are lost
       after BIST.
     - ``test=bist`` requests a run of four partitions in mid-traffic. It
       checks that every ready is low and only ``BUSY`` is set while the run
       is requested or running, that no request is left unanswered and no
       fault reported, every response, and the words of the partitions left
       out. It then requests a run by ``test_mode``, after which every ready
       must stay low until ``test_mode`` falls, runs BIST with no partition
       and cuts a run with a core reset. Every finished run must last at
       least the 2,560 cycles of March C- from the fall of the readies, and
       a run on an idle block at most 32 cycles more.
     - Passes: bench at cfb8129
   * - R8. Full scan could not be reached
     - About 33,000 flops in two clock domains, in chains of at most 1,000
       flops, need at least 34 chains, and the scan ports had no width.
     - major
     - 48 scan inputs and outputs at the top. Each partition has 4 chains,
       the top's core domain up to 15 and ``reg_clk`` 1.
     - Scan shift simulation through every chain of the final netlists
       (``make scan-shift``), which checks each chain's length and
       inversion, that no SRAM is accessed in shift, and the SRAMs at a
       capture edge. The floorplan check traces each chain of a placed level
       for length, clock domain and end point.
     - Scan shift passes on the final netlists of the build of db649af,
       both levels: 48 chains, 35,328 flops, with the SRAM checks of
       cfb8129's script. The floorplan check passes on the placed partition
       in every CI run and passed on the top's placement canonical2
       (1c26507); it has not run on the routed top.
   * - R9. The swizzle reset moves memory contents
     - After a core reset alone the swizzle returns to off. With it on
       before the reset, a load of 0xA0 afterwards returned the word stored
       at 0xA4.
     - major
     - The specification states that contents stay at their swizzled places
       until the swizzle is written on again.
     - ``test=core_reset`` stores 32 words with the swizzle on and loads them
       after the resets, with the swizzle off and again with it on.
     - Passes: bench at cfb8129
   * - R10. The east-west buses did not fit
     - About 1,490 wires cross each cut between partition columns, against
       about 1,420 usable horizontal tracks with a 20 um spine.
     - major
     - The spine is 40 um high, giving 2,624 tracks (57% used), and the
       specification keeps the track budget per layer. The top's global
       route at 40 um left 160 overflows in the spine's middle, so the flow
       raised the spine to 52 um (3,061 tracks).
     - The top's global route without overflow, and its congestion map in
       the run record "Top global routing on the ECO'd partition views".
     - Passes: the flow's global route at 52 um ends with no overflow after
       3 congestion passes (7a07551, run record Top global routing), after
       6 with two cuts a level in the grid's stacks (d3117e1)
   * - R11. The top was sized too small
     - The top's named registers are about 10,500 flops (reorder buffers
       4,096, retry payload 3,392, and the port, skid, response and merge
       registers), so the top will be 20,000 to 26,000 cells. End columns of
       15 um start near 63% utilization.
     - major
     - Reorder and retry storage move to the spine's ends, the end columns
       are 20 um wide, and the top's size is corrected at trial synthesis
       without cutting function.
     - The trial synthesis cell count and the placed utilization of the
       top's regions.
     - Run, partly met. Synthesis gave 32,991 cells and 11,631 flops, and
       the settled RTL 32,319 (f9f5299), to which the planned size is
       corrected. The end columns were 19 to 25% used at placement
       (canonical2, 1c26507). After the tree's hold buffers the two ends
       reach 95% (east) and 82% (west) of a 10 um bin against a placement
       target of 60% (run record Top detailed routing, d3117e1). With the
       top's own clock structure the tree stage adds 2,879 hold buffers
       against about 18,000 (run record Top global routing on the ECO'd partition views), and the
       final top has 51,151 cells (builds of b42508d and db649af).
   * - R12. Setup at FF was dropped
     - The requirements ask for setup and hold at SS and FF, and the plan
       listed setup at SS only.
     - minor
     - Restored.
     - Sign-off timing in every mode at both corners.
     - Passes at both levels: the partition (setup +9.7 ps, hold +6.4 ps)
       and the top in every mode at SS and FF in sign-off's slack check,
       build of db649af (run record Sign-off of the routed top, "Fourth
       full run"). Flat timing across the boundary meets in func and shift
       at both corners and misses bist at SS on ``test_mode``
   * - R13. The far unit saw the release late
     - The link's retiming register delayed the far release, so the far unit
       saw it one cycle after the near unit.
     - minor
     - The far release is driven one cycle earlier, from N+2, and the near
       release register is loaded from it.
     - ``test=barrier`` checks in every cycle that ``near_bar_release``
       equals ``far_bar_release`` of the cycle before.
       ``test=random,seed=1`` makes the same check under random arrivals.
       ``test=core_reset`` completes rounds at every edge around a core
       reset and makes it through the reset; ``make barrier-reset-bad``
       fails on a near release register cleared by the reset.
     - Passes: bench at eef248a
   * - Bounded refusal
     - The near unit sends atomics to one word every 4 cycles, and a far
       atomic to that word is offered one cycle after each. The far lane
       meets the hazard, comes back 4 cycles later and meets the next near
       atomic's hazard, forever. A near atomic stream to other words of one
       bank, with far loads there, can meet a full write buffer at every
       re-offer in the same way.
     - critical
     - Fixed. A lane refused for the hazard, for a full buffer or because the
       other unit won reserves the bank for its request until that request's
       lanes there are granted, and a tie goes to the unit that did not take
       the previous reservation. The longest wait in ``test=starvation`` fell
       from 235 cycles to 19.
     - ``test=starvation`` runs both streams from each unit. A lone lane of
       the other unit, at each of the four phases against the stream, must
       be answered within 23 cycles, and the same-word atomics must match a
       serial order. The bank-pipeline model's counterexamples are cases of
       the same run: a lone lane against a stream that reserves the bank
       again by itself must be answered within 31 cycles, with fixed priority
       to either unit too. The bank-pipeline
       model's streams profile, with far atomics behind near atomics to one
       word, asserts the bound on refusals.
     - Passes: bench at cfb8129, streams profile at cc13520
   * - Answered stores survive a core reset
     - A near store is answered while its entry waits in the write buffer,
       because far loads keep the bank reading. A core reset then cleared the
       buffer, and the answered store was lost.
     - major
     - Fixed. The top stops offering at the core reset, and each partition's
       reset follows 12 cycles later, so that the adders finish and the write
       buffers drain.
     - ``test=core_reset`` resets the block after a full store, a partial
       store or an FP32 atomic is answered while the other unit reads the
       bank, then loads the word from both units. The bank-pipeline model's
       core reset rule asserts that no write is pending and no access is
       lost at the partition's reset.
     - Passes: bench at cfb8129, model at cc13520
   * - Pick order on one word
     - An atomic to a word is picked, and a full-word store to the same word
       is picked one cycle later. With buffer entries taken when filled, the
       atomic's sum was written after the store, and the word ended without
       the later store's value.
     - critical
     - Fixed. Write buffer entries are taken in pick order. An atomic's entry
       is taken at its pick and filled at N+5, and the oldest entry drains
       only when filled.
     - In ``test=ordering``, with the word at 10, an atomic adding 1 must
       return 10 and a full-word store of 100 taken one cycle later must be
       what every later load returns, from either unit. A near atomic with a
       far store one cycle later must match one of the two orders. In the
       bank-pipeline model's data and pairs profiles the memory must match
       the reference whenever the bank is idle.
     - Passes: bench at cfb8129, model at cc13520
   * - Lane order within a request
     - One request loads a word in lane 0, stores it in lane 1 and loads it
       in lane 2. The load broadcast grants lanes 0 and 2 together, so lane 2
       returns the word from before lane 1's store, which a lane-order rule
       forbids.
     - major
     - Already handled. The design was kept and the rule changed, so lanes
       of one request on one word take effect in any serial order, except
       that its stores merge. The interface guide lists the cases.
     - In ``test=ordering``, with the word at 0, one request adds 1 in lane 0
       and stores 100 in lane 1. The atomic must return 0 with the word
       ending at 100, or 100 with 101, also when the other unit's atomic
       meets the hazard with lane 0. Mixed requests of loads, stores and
       atomics on one word are accepted in every serial order, there and in
       ``test=random,seed=1`` and ``test=random,seed=2,swizzle=1``.
     - Passes: bench at cfb8129
