Kowloon-LDS design review
=========================

The plan of Kowloon-LDS was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. Their
task was to break it. They worked concrete cases through the plan step by
step, covering area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans and the design's own
hazards. They recomputed its budgets and reported only the faults that they
could show, each with its failing case. The plan was then fixed.

Once the bank rules had been written, the plan was reviewed again in the same
way, and four further cases were found. They are listed after R13 under the
rule that each one breaks. Later work that changes the architecture gets the
same review, and its findings are added here.

A finding is critical when it loses or corrupts data or stops a unit, major
when it misses a target or breaks a stated rule, and minor when it is an error
in the plan that would have been found later at a cost. Each row names the
bench run (``+test=NAME``), protocol model or flow run that covers it. A cover
that does not exist yet is marked pending, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 24 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. A fixed write slot starves a unit
     - The write of a read-add-write was pinned 3 cycles after its read, and
       reads took alternate cycles. The near unit issues FP32 atomics every
       cycle, request k lane i to word 8k+i, and the far unit does the same
       two bank groups ahead and one cycle later. Every far lane meets a near
       write slot and loses, and since it returns exactly 4 cycles later,
       which is even, it meets a write slot again. The far unit stops and the
       atomic rate halves to 8 lanes a cycle. A load to another word of a
       bank under an atomic stream of period 4 starves the same way.
     - critical
     - Each bank has a write buffer of 3 entries with forwarding. Reads go
       first, writes drain in free cycles, and the adder is pipelined. The
       bank reservation, added after the second review, bounds the refusals.
     - Bank-pipeline model, with both atomic streams at all four phase
       offsets and a bound on refusals. ``+test=conflict`` for the four phase
       offsets with no starved unit, and ``+test=workload`` for 16 lanes a
       cycle. Pending: the model and the bench are being written.
   * - R2. Sub-word stores of one request lose bytes
     - Lanes 0 to 3 of one request store single bytes to 0x100 to 0x103
       (enables 0001, 0010, 0100, 1000). All four were granted, but only the
       highest lane's data was written.
     - critical
     - Stores of one request to one word merge byte by byte, each byte from
       the highest lane that enables it. A merged word that covers all four
       bytes is written without a read.
     - ``+test=merge`` with byte and halfword array stores, and the
       bank-pipeline model's store merge. Pending: the bench and the model
       are being written.
   * - R3. A forwarded atomic returns a stale value
     - The word holds 5, and two atomic adds of 1 reach it 2 cycles apart.
       Both returned 5, because the return register took the SRAM's data
       while the adder took the forwarded word.
     - critical
     - The return register takes the forwarded word.
     - Bank-pipeline model's data invariant, and ``+test=conflict`` with
       same-word atomics 2 cycles apart and every returned value checked.
       Pending: the model and the bench are being written.
   * - R4. A load after a write to its word is slow
     - With nothing else running, a load that follows an atomic or a partial
       store to the same word was refused for the pending write and retried,
       and took 10 to 11 cycles.
     - major
     - Loads read the forwarded word. The atomic adds from the SRAM's read
       data, so its sum is ready at N+5, in time for a load picked at N+4.
     - ``+test=latency`` asserts an answer within 8 cycles after an atomic
       and after a partial store. Pending: the bench is being written.
   * - R5. The latency count was one short
     - A load captured at N and driven from the response register at N+6 is
       sampled by the unit at N+7, so it takes 7 cycles, not 6, and the
       barrier release takes exactly 4. A far skid buffer in the path and a
       return retiming stage would have reached 9.
     - major
     - The budget is 7 cycles and 1 spare. The skid buffers are bypassed
       when empty, and no barrier signal takes an added stage.
     - ``+test=latency`` asserts the load latency and the barrier release at
       both ports, counted from the sampling edge. Pending: the bench is
       being written.
   * - R6. Ports took transfers during reset
     - Barrier arrivals had no ready, so an arrival sent during or just after
       a core reset was dropped and its workgroup was never released. On the
       far link, a request sent against the stale retimed ready reached the
       skid buffer while it was in reset.
     - critical
     - ``near_bar_ready`` and ``far_bar_ready`` are low during reset. The far
       readies fall 2 cycles before the far section's reset and rise after it
       ends.
     - ``+test=reset_core`` and ``+test=reset_reg``, each reset alone in
       mid-traffic, with arrivals during and right after reset and an access
       in the first cycle after it ends. Pending: the bench is being written.
   * - R7. BIST and traffic meet on one SRAM
     - A store accepted while March C- ran, or a BIST start while an atomic's
       write was pending, put two accesses on a single-port macro in one
       cycle.
     - major
     - Every ready is low while BIST runs. A start is taken only when the
       reorder buffers and the write buffers are empty. Contents are lost
       after BIST.
     - ``+test=bist`` requests BIST in mid-traffic and checks that no
       response is wrong and that BIST passes. Pending: the bench is being
       written.
   * - R8. Full scan could not be reached
     - About 33,000 flops in two clock domains, in chains of at most 1,000
       flops, need at least 34 chains, and the scan ports had no width.
     - major
     - 48 scan inputs and outputs at the top. Each partition has 4 chains,
       the top's core domain up to 15 and ``reg_clk`` 1.
     - Scan shift simulation through every chain of the final netlist, and
       the floorplan check of chain lengths. Pending: no scan-stitched
       netlist exists yet.
   * - R9. The swizzle reset moves memory contents
     - After a core reset alone the swizzle returns to off. With it on
       before the reset, a load of 0xA0 afterwards returned the word stored
       at 0xA4.
     - major
     - The specification states that contents stay at their swizzled places
       until the swizzle is written on again.
     - ``+test=swizzle_reset`` across a core reset with the swizzle on.
       Pending: the bench is being written.
   * - R10. The east-west buses did not fit
     - About 1,490 wires cross each cut between partition columns, against
       about 1,420 usable horizontal tracks with a 20 um spine.
     - major
     - The spine is 40 um high, giving 2,624 tracks (57% used), and the
       specification keeps the track budget per layer.
     - The top's global route with no overflow, and its congestion map in
       the run record. Pending: the top flow has not reached global routing.
   * - R11. The top was sized too small
     - The top's named registers are about 10,500 flops (reorder buffers
       4,096, retry payload 3,392, and the port, skid, response and merge
       registers), so the top will be 20,000 to 26,000 cells. End columns of
       15 um start near 63% utilization.
     - major
     - Reorder and retry storage move to the spine's ends, the end columns
       are 20 um wide, and the top's size is corrected at trial synthesis
       without cutting function.
     - Trial synthesis cell count and the placed utilization of the top's
       regions. Pending: the top has not been synthesised.
   * - R12. Setup at FF was dropped
     - The requirements ask for setup and hold at SS and FF, and the plan
       listed setup at SS only.
     - minor
     - Restored.
     - Sign-off timing in every mode at both corners. Pending: no routed
       database exists yet.
   * - R13. The far unit saw the release late
     - The link's retiming register delayed the far release, so the far unit
       saw it one cycle after the near unit.
     - minor
     - The far release is driven one cycle earlier, from N+2.
     - ``+test=latency`` asserts that both release outputs, shifted by the
       link's depth, agree cycle by cycle. Pending: the bench is being
       written.
   * - Bounded refusal
     - The near unit sends atomics to one word every 4 cycles, and a far
       atomic to that word is offered one cycle after each. The far lane is
       refused by the hazard rule, returns exactly 4 cycles later and meets
       the next near atomic's hazard, forever. A near atomic stream to other
       words of one bank, with far loads to that bank, can meet a full write
       buffer at every re-offer in the same way.
     - critical
     - A bank reserves itself for the unit of a lane that it refused for a
       full buffer, by the hazard rule or because the other unit won, until
       the reserving request's lanes at the bank are granted.
     - Bank-pipeline model's refusal bound and reservation cases, and
       ``+test=review_cases`` with both streams and a bound on the far
       answers. Pending: the model and the bench are being written.
   * - Answered stores survive a core reset
     - A near store is answered while its entry waits in the write buffer,
       because far loads keep the bank reading. A core reset then cleared the
       buffer, and the answered store was lost.
     - major
     - The top stops offering at the core reset, and each partition's reset
       follows 12 cycles later, so that the adders finish and the write
       buffers drain.
     - ``+test=reset_core`` with the other unit reading during the reset,
       and the bank-pipeline model's reset case. Pending: the bench and the
       model are being written.
   * - Pick order on one word
     - An atomic to a word is picked, and a full-word store to the same word
       is picked one cycle later. With buffer entries taken when filled, the
       atomic's sum was written after the store, and the word ended without
       the later store's value.
     - critical
     - Write buffer entries are taken in pick order. An atomic's entry is
       taken at its pick and filled at N+5, and the oldest entry drains only
       when filled.
     - ``+test=review_cases`` checks that the store wins and that later
       loads see it, and the bank-pipeline model has the case. Pending: the
       bench and the model are being written.
   * - Lane order within a request
     - One request loads a word in lane 0, stores it in lane 1 and loads it
       in lane 2. The load broadcast grants lanes 0 and 2 together, so lane 2
       returns the word from before lane 1's store, which a lane-order rule
       forbids.
     - major
     - Lanes of one request on one word take effect in any serial order,
       except that its stores merge. The interface guide lists the cases.
     - ``+test=review_cases`` with a checker that accepts every serial
       order, and ``+test=random``. Pending: the bench is being written.
