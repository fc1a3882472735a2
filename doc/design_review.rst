Alshain-XHCI design review
==========================

The plan was reviewed against the requirements by reviewers who had no part in it. They worked concrete cases
through it step by step, recomputed its budgets and reported only faults they could show, and the plan was then
fixed. R1 to R16 come from that review. R17 to R22 come from a second review of the fixed plan, and each became a
rule of the design. R23 to R26 were found by the models and the bench, R27 to R31 while the RTL was reworked
for timing, R32 and R33 by the first sign-off runs of a routed database, and R34 and R35 by the first full sign-off run. The fixes are described in the Alshain-XHCI specification, and what they mean at the ports in the
Alshain-XHCI interface. Nothing in the requirements was eased by any fix.

Bench runs are named as ``+test=NAME``. "Message model" and "pipeline model" are the two Murphi models run by
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset lands between the two W beats of a context write-back. The interconnect still owes the burst its
       last beat, so the next one-beat event write completes the old burst at the wrong address. An old B on a reused
       ID is taken for a new write, and dropping a valid before its ready breaks AXI4.
     - high
     - On a core reset alone the AXI port finishes started handshakes, sends owed W beats with WSTRB = 0, accepts R
       and B, and resets only with nothing outstanding.
     - ``+test=reset_core``, AXI monitor
   * - R2
     - A fabric reset alone closed the core ports and flushed doorbells already answered OKAY, cutting a
       ``desc_valid`` handshake in the middle.
     - high
     - A fabric reset holds only the FIFO. Entries accepted before it are delivered, and the handshake clears the
       pointers.
     - ``+test=reset_fabric``, with ``desc_ready`` low and an AHB access in the first cycle after reset
   * - R3
     - A descheduled guest stops moving ERDP, its event ring fills, the completion waits, ``cpl_ready`` falls for all
       functions, and the guest's ERDP write waits behind the stuck event in the FIFO. Deadlock.
     - high
     - Each granted descriptor reserves an event place, rings of a full interrupter are not granted, and register
       writes never wait on ring space.
     - ``+test=event_full``
   * - R4
     - The interrupter row needed 305 bits, 325 with segment state, against 256.
     - high
     - Message address and data moved to a table in host memory read when a message is sent, and the enqueue state
       to flops. The row holds 148 bits.
     - ``+test=interrupts`` checks message address and data
   * - R5
     - A doorbell coalesces into a pending ring while a refill of the old TRB is in flight. The stale TRB marks the
       ring empty and the new TRB is never fetched.
     - high
     - Per-ring doorbell-seen flag, set by a doorbell and cleared at fetch issue. A mismatch after a later doorbell is
       fetched again.
     - ``+test=ring_order``, message model
   * - R6
     - SRAM contents survive reset. From an all-ones start every tag is valid and dirty and every slot is mapped, and
       after a core reset old dirty lines hit and are written back over rebuilt memory. Gated flops miss the reset
       edge.
     - high
     - A 256-cycle clear walk after core reset with the ports closed, and the clock gate wrapper ORs reset into its
       enable.
     - ``+test=reset_core`` in mid-traffic with a doorbell right after, gate-level run from all ones, four-state
       reset simulation
   * - R7
     - A remap change invalidated the function's dirty lines and lost an advanced dequeue pointer, so TRBs ran twice.
       A fill issued before the change installed a line read under the old mapping.
     - high
     - A remap change flushes only that guest slot, writing back and then invalidating. Fills in flight are marked
       stale and dropped.
     - ``+test=remap``
   * - R8
     - The single-port data ways are read every cycle, so a fill or victim read never gets a cycle and the missing
       ring starves.
     - high
     - The arbiter leaves a cycle with no grant for each fill write, victim read and write-back read, and a fill
       register holds the line so R is never held.
     - ``+test=miss``
   * - R9
     - A ring granted in three back-to-back cycles misses on the first. The two younger grants are dropped too, but
       its count has already fallen and a refill has overwritten the three unsent TRBs.
     - high
     - Slots are released for refill only on a hit. Younger grants to a missing ring are cancelled and its count and
       pointer restored.
     - ``+test=miss``, with fill and refill returning in both orders, pipeline model
   * - R10
     - With slot-parity banks and arbitrated refill, 16 or more rings in step read one bank for a whole round, the
       write buffer fills with the other parity, R stalls, and ``trb_fetch_rate`` is about 0.5.
     - high
     - The banks are scheduled by cycle parity (even cycles read bank 0 and write bank 1, odd the reverse), and the
       arbiter follows the schedule.
     - ``+test=virus``, every ring starting at slot 0
   * - R11
     - With a round trip of about 72 cycles, 16 four-beat reads give 0.93 beats a cycle at best, and one ring gives
       at most 4/72 descriptors a cycle.
     - high
     - Two-beat pair refills, a read tracker of 40 with 6-bit IDs, and at least 24 busy rings in the throughput run.
     - ``+test=virus``, ``trb_fetch_rate`` and ``descriptor_rate`` at 64-cycle memory latency
   * - R12
     - Software publishes a multi-TRB TD with its first TRB last. A refill gets a stale first TRB with valid later
       ones, which then slip through the hole.
     - high
     - The first mismatch is a barrier. It and every later beat of that ring are dropped, told apart by a per-ring
       epoch bit, and the pointer stays on it.
     - ``+test=ring_order``
   * - R13
     - A transfer event needs the completed TRB's address, which neither the descriptor nor the completion carried,
       and 115 bits would not fit a 96-bit completion.
     - high
     - A 6-bit tag in the descriptor indexes a 64-entry outstanding-descriptor table holding the TRB address and the
       interrupter.
     - ``+test=basic`` and every run, each event's TRB pointer checked against the model
   * - R14
     - With 16 functions busy at weight 1, a doorbell arriving just after its function's turn is granted in cycle 18,
       22 cycles to the descriptor against the limit of 10.
     - high
     - A newly pending ring gets the next grant of its bank ahead of the round-robin order, charged to its function's
       credit.
     - ``+test=virus``, ``hit_latency`` with every function busy
   * - R15
     - The bump array fixed 25 um from the origin left the AXI band and the north corners up to 91 um from a bump of
       their rail, and the estimated drop was about 2.6% against 2.4%.
     - medium
     - The array is centred on the outline, which the integration notes require of the SoC, with a VDD and a VSS
       strap under every bump column and row.
     - IR analysis at the virus load, IR maps per rail
   * - R16
     - About 16,000 scan flops take 5,830 um2, 78% of the cell estimate of 7,500 um2, before the SRAM hold buffers,
       so the 204 x 170 um core was too small.
     - medium
     - The cell area is re-estimated from a flop count by unit (now about 28,500 flops), and the outline is fixed at
       RTL freeze from the first routed pass.
     - first synthesis cell count, utilization check after placement
   * - R17
     - At power-up both resets are asserted, but the AXI read tracker holds random state. The deferred reset waits
       for responses to reads that were never sent, and the block never leaves reset.
     - high
     - When both resets are asserted together the AXI port and its tracker reset at once. The deferred reset applies
       to a core reset alone.
     - ``+test=power_up``
   * - R18
     - A ring has two pair fetches in flight and a doorbell arrives after the first was issued. Issuing the second
       clears the flag. The first then returns a TRB that does not match, the ring is let go, and the TRB that the
       doorbell announced is never delivered.
     - high
     - Issuing a fetch clears the doorbell-seen flag only when the ring has no other fetch outstanding.
     - ``+test=ring_order``, message model
   * - R19
     - Completions for alternating interrupters each read and then write back a row of the single-port interrupter
       SRAM. Events run at 0.5 a cycle, ``cpl_ready`` falls, and ``descriptor_rate`` drops to about 0.5.
     - high
     - Each interrupter's enqueue index, free places and producer cycle state are flops, so an event only reads its
       row. The row is written only by a register write.
     - ``+test=virus``, ``descriptor_rate`` with completions spread over all interrupters
   * - R20
     - A pair read starting at the last TRB of a 4 KB page reads past the page, which may be unmapped when that TRB is
       a Link. The error response faults a function whose ring was valid.
     - high
     - Fetches end at a 4 KB boundary, and the block fetches beyond it only after the TRB before the boundary returned
       valid and not a Link. A fetch starting at offset 0xFF0 is one beat.
     - ``+test=ring_order``
   * - R21
     - An interrupt message overtakes the event write it announces and the guest finds no new event. A context fill
       overtakes the write-back of the same line and reads an old dequeue pointer.
     - high
     - A message waits for the B responses of the event writes it announces, and a fill waits for the B response of
       any write-back of its line.
     - ``+test=interrupts`` for messages, ``+test=miss`` for fills
   * - R22
     - A ring made pending by a doorbell waits behind fill writes, victim reads and write-back reads for other rings'
       misses, and its hit takes more than 10 cycles.
     - medium
     - In a cycle that serves its bank, a waiting doorbell grant has priority over fill writes, victim reads and
       write-back reads.
     - ``+test=miss``, ``hit_latency`` under misses of other rings
   * - R23
     - A refetch that meets the barrier again flips the ring's single epoch bit back, and a late beat of the first
       fetch is then taken into a dropped slot.
     - high
     - No fetch is sent while a fetch of the previous epoch is still outstanding.
     - Message model (``ring-epoch-old``), ``+test=ring_order``
   * - R24
     - A ring-release write-back and a later eviction write-back of the same line complete in reverse order, and the
       older context stays in memory.
     - high
     - A write-back of a line waits for the B response of an earlier write-back of the same line.
     - Message model (``context-write-old``), ``+test=miss``
   * - R25
     - Two newly pending rings that still wait for their fetches take the fast path ahead of a ring holding its TRB,
       and that hit's descriptor comes 11 cycles after the FIFO. Rings served in ring-index order leave no margin.
     - medium
     - Only a doorbell whose ring already holds its next TRB takes the fast path, and the oldest doorbell goes first.
     - Pipeline model (a one-off run at 3 rings and 2 ways, 506 s), ``+test=virus`` ``hit_latency``
   * - R26
     - A write in the first fabric cycles after ``rst_fabric_n`` rises, while the synchronized reset is still
       asserted, was answered OKAY and then dropped, so a port accepted a transfer with its logic in reset.
     - high
     - Every transfer from the rise of ``rst_fabric_n`` until the handshake ends gets ERROR.
     - ``+test=reset_fabric``, ``+test=power_up``
   * - R27
     - The slot-table word register of the remap unit moved to a new word and still forwarded the data of the old
       one, so a lookup right after could see the wrong physical slot and fault its function.
     - high
     - The forwarding valid bit is cleared whenever the register moves to another word.
     - ``+test=remap``
   * - R28
     - A Link TRB at a page end returns on R ahead of the older pair of its ring. Taken as a barrier, it drops the
       older TRBs on arrival, the ring fetches both pairs again, and a doorbell that counted as a hit waits 173
       cycles.
     - medium
     - A Link that is the newest slot fetched drops only itself, with no epoch flip, and is fetched again once the
       ring has drained.
     - ``+test=virus`` ``hit_latency`` (seeds 1 to 11, 28 and 30)
   * - R29
     - With the refill path registered, a beat takes three cycles from R to its bank, and a doorbell whose next TRB
       is still landing waits for its bank's turn behind other fast-path rings. The worst hit takes 11 cycles.
     - medium
     - In a cycle without an ordered fast-path pick every fast-path ring is offered as urgent, which brought the
       worst case from 173 to 11 cycles. The last cycle came from round-robin grants in the other bank that took
       the tag a rung ring was waiting for. Round-robin grants now leave the last two free tags to fast-path
       rings, and the worst hit is 9 cycles on the sign-off seed and 8 to 9 over seeds 1 to 20. The refill path
       keeps its three cycles.
     - ``+test=virus`` ``hit_latency``, and its phase at odd offsets with a limit of 10
   * - R30
     - A ring whose interrupter had no event space still joined the four-entry fast-path queue on a doorbell. In
       ``+test=miss`` the blocked victim rings filled the queue, and a doorbell of a busy ring that found it full
       waited for the round-robin: 16 cycles from the FIFO to ``desc_valid``.
     - medium
     - A ring joins the fast path only while its interrupter has event space, since it cannot be granted without.
     - ``+test=miss`` (hit latency under misses)
   * - R31
     - The fence and flush-hold flops masked every ring request at the head of the one-cycle grant. Placed, the
       fence bit of one function reached its pick through a mask gate and four wire buffers, and the grant loop
       missed by 803 ps, about 150 ps of it before the first pick gate.
     - medium
     - The arbiter hands the next state of both to the prefetch unit, which masks each ring's eligibility flop
       with it, so a fence or fault still stops the function's grants from the next cycle.
     - ``+test=fence``, ``+test=remap``; runs/packed_placement.rst
   * - R32
     - Synthesis recodes the fabric side's reset state machine of the clock-crossing FIFO. The request to the core
       side, one state bit in the RTL, becomes an OR of two state bits in the netlist and can glitch into the
       core's synchronizer during a state change.
     - high
     - The request has its own flop, set from the next state with the state register's reset value, so it changes
       in the same cycle as before. In the synthesized netlist the first stage's D input is that flop's output
       through the inverter of its QN pin, and no gate of the state register lies between.
     - sign-off ``crossings``, with the crossing listed on ``u_cdc_fifo.fabric_request``; ``+test=reset_fabric``,
       ``+test=power_up``
   * - R33
     - In shift mode both resets carried the shift budget of 2.5 ns as ports and also the bound of one core period
       from the common constraints, so the path into each reset synchronizer could never pass (-2,039 ps at SS on
       ``rst_core_n``, whatever the layout).
     - low
     - The shift constraints hold both resets inactive by case analysis, as the tester does while the chains
       shift. The reset crossings keep their bound in ``func``.
     - sign-off ``sdc``, ``constrained`` and ``exceptions`` (early run on a placed database); ``slack`` in shift
   * - R34
     - The plan's 2 x 2 block of data ways enclosed the way-select channel between two columns of SRAMs, which block
       M2 to M4. The channel's logic reached the lookup unit to the west and the prefetch and event units to the
       east across a column, on M6 alone: 904 and 1,122 nets crossed the two columns, and global routing overflowed
       by 23,218, mostly over them.
     - high
     - The four data ways stand in one column on the west edge, pins east, and the tag file faces them across an
       open way-select band. Overflow fell to 741 on the same netlist.
     - runs/west_column_floorplan.rst; floorplan check in CI
   * - R35
     - After repair buffered an output port, the internal net kept the port bit's name, and the final netlist wrote
       it as the port bit: two drivers and a loop on ``axi_wstrb[8]`` and ``axi_wstrb[12]``.
     - high
     - The final stage renames such nets before the netlist is written.
     - sign-off ``structure`` and ``equiv`` on the final database (runs/full_signoff_run.rst)
