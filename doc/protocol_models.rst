Protocol models
===============

We check two parts of the block with explicit-state models written in Murphi and checked with rumur. The message
model covers the AXI traffic of TRB prefetch, the endpoint-context cache and the event path, and treats every response
as a message that may arrive in any order across IDs. The pipeline model covers the lookup pipeline cycle by cycle,
with the ring table, the prefetch slots, the tags and the arbiter. Each rule under test is a constant in the model,
so the same source checks the rule as specified and the rule it replaced.

The sources are ``model/message.m`` and ``model/pipeline.m``. ``make model`` runs every check below outside CI and
fails if any verdict differs from the expected one. It needs the Debian package ``rumur``, compiles the generated
checker with ``-O2 -mcx16`` and runs it on four threads. A check that must fail runs on one thread, so it finds the same
shortest counterexample on every run. Each check writes its trace to ``build/model/NAME.log``, and the verdicts go to
``build/model/summary.txt``.

Message model
-------------

The ring side has one ring and its guest. The guest writes TRBs with its cycle bit, may write the second TRB of a TD
before the first, passes the Link by writing its cycle bit, and rings the doorbell after each TD. The controller keeps
the doorbell-seen flag, the epoch bit, the consumer cycle state, a read and a fetch pointer and four prefetch slots. It
sends pair fetches of two beats, at most two per ring. Beats of different fetches return in any order. A beat carries
memory as it stood at any instant between AR and R. The cycle check runs in ring order from the read pointer, so the
barrier is the first mismatch in ring order, and it applies the barrier, Link and page rules of the specification.

The context side has one cache line used by two contexts, X and Y. A hit advances the context and dirties the line.
A line is written back when it is evicted and when its ring is released, and B returns in any order. A remap of X's
guest slot writes back and invalidates X, marks a fill of X in flight as stale, and ends when every write-back to the
old address has its B. The hypervisor then moves the context and gives the old physical slot to another guest, so a
stale fill that reads it later returns another guest's data. The event side writes two event TRBs and sends interrupt
messages, and the guest reads the event ring when a message lands.

Checks:

- A TRB is delivered only in ring order and exactly once (position and lap against a ghost counter).
- When the guest has rung after its last write and the ring is idle, every published TRB has been delivered.
- A fill installs only the newest version of a context, and a hit never sees an old copy.
- A remap loses no context update.
- Every event that an interrupt message announces has landed before the message.
- A beat for a slot that is not waiting, or fill data for a line that is not filling, is an error.
- Liveness: every TRB is eventually delivered, and every event is eventually announced.

The ring side and the context side share no state. Checked together they take 20.3 million states and 592 s,
past the five-minute limit, so ``make model`` checks them one at a time (constant ``PART``).

Pipeline model
--------------

One rule is one core cycle. Its inputs are free choices of a doorbell for an idle ring, the memory burst that starts
on R, and a ring event (ring goes idle, ring released, or a write-back read for a context outside the model). A
doorbell is popped in cycle 1, matched in cycle 2 and can be granted from cycle 3. A grant in cycle g reads the SRAM
in g + 2, where the tag compare decides hit or miss, and reaches the descriptor register in g + 4.

- Arbiter: one grant a cycle. Even cycles grant only rings whose next TRB is in bank 0 and write refills to bank 1, and
  odd cycles the reverse. The newly pending rings are queued oldest first and granted ahead of the round-robin.
- A grant decrements the ring's TRB count and advances its read pointer in the same cycle.
- A hit releases the slot. A pair refill is requested as soon as both slots of the pair are free.
- A miss cancels the grant in stage 4 and the grant of the same cycle when they are for that ring, adds the cancelled
  grants back to the count, returns the pointer to the missing slot, and skips the ring until its fill is written.
- A fill line lands in the fill register and picks its victim then. A victim read, a fill write or a write-back read
  takes a cycle with no grant, in that order. A waiting doorbell grant goes first in a cycle that serves its bank.
- R carries one beat a cycle. Every refill is a pair whose two beats come back to back, so a refill beat waits at
  most one cycle for its write bank.

Checks:

- A grant takes a slot that holds a TRB, a refill lands only in a requested slot and is written in ring order, and the
  count always matches the held slots.
- Each TRB leaves the pipeline exactly once and in ring order.
- A doorbell that finds its ring idle, its next TRB held and its context cached reaches the descriptor register
  within the latency limit.
- Liveness: from every state the pipeline can drain (no ring skipped, no TRB held, no lookup in flight).

Sizes and what the models leave out
-----------------------------------

============  ==========================================================================================
Model         Size
============  ==========================================================================================
Ring side     one ring, a segment of four TRBs ending in a Link, pages of 2 or 4 TRBs (both layouts are
              start states), four slots, two fetches, four TRBs published (one lap and one more)
Context side  one line, two contexts, three addresses, two updates, one remap, two write-backs in flight,
              two events, one interrupter
Pipeline      two rings with four slots in two banks, one cache way, one fill register, at most one doorbell
              a cycle and never two one-cycle gaps in a row
============  ==========================================================================================

The message model leaves out the fence and AXI error responses, more than one ring, and a page crossing inside a
segment at the 4-TRB page (the 2-TRB layout covers it). It also leaves out interrupt moderation, the read of the
interrupt message table, and a full event ring. Its context side has no DCBA write and no allocation, so the discard
of a function's lines and the context read at every allocation are not modelled.

The pipeline model leaves out weights and functions (plain round-robin between rings), event-slot reservation and the
fence. It holds ``desc_ready`` high, so stages 6 and 7 are a fixed delay. It takes every refilled TRB as valid (cycle
bits belong to the message model), lets memory answer in any cycle, and returns a ring's refills in issue order
without interleaved R bursts. It has no single-beat refills and no write buffer, so it does not check the longer
wait of a beat behind single-beat reads. The slot-table read and the tag-port timing are not modelled. With one way
a second fill line can never land on a full fill register, so the model does not check that R is never held.

Results
-------

Measured with ``make model``. The 14 checks took between 67 s and 137 s of wall time in our runs, mostly compiling.

================================  ===================================================  ============  ========  =======
Check                             Rule changed                                         Verdict       States    Time (s)
================================  ===================================================  ============  ========  =======
``ring``                          none                                                 pass          4,721     0.1
``context``                       none                                                 pass          8,608     0.1
``ring-seen-old``                 every fetch clears doorbell-seen                     fails         1,795     0.0
``ring-page-old``                 no page rule                                         fails         1,725     0.0
``ring-epoch-old``                refetch while an old-epoch fetch is out              fails         2,205     0.0
``context-read-old``              read does not wait for B                             fails         307       0.0
``context-write-old``             write-back does not wait for B                       fails         2,663     0.0
``interrupt-old``                 message does not wait for B                          fails         58        0.0
``pipeline``                      none, limit 10                                       pass          60,035    8.3
``pipeline-nine``                 none, limit 9                                        pass          60,035    8.1
``pipeline-eight``                none, limit 8                                        fails         45,874    3.4
``pipeline-priority-old``         bubbles ahead of doorbell grants                     fails at 11   75,793    6.3
``pipeline-priority-old-twelve``  same, limit 11                                       fails at 12   80,970    5.4
``pipeline-release-old``          slot freed at grant, no cancel or restore            fails         18,374    1.2
================================  ===================================================  ============  ========  =======

The fixed pipeline's worst hit is therefore 9 cycles. A first version that served newly pending rings in ring-index
order passed at 10 and failed at 9, so that order leaves no margin. A one-off run at three rings and two ways (not in
``make model``, 14.1 million states and 506 s) found counterexample 9 below.

Counterexamples and bench cases
-------------------------------

1. Doorbell-seen cleared by a second fetch (``ring-seen-old``, 4-TRB page).

   The guest writes TRB 0 and rings. Fetch A reads TRBs 0 and 1 and clears the flag. The guest writes TRB 1 and
   rings again. Fetch B reads TRBs 2 and 3 and clears the flag. A returns TRB 1 as read before the write, a barrier
   with the flag clear, so the ring is marked empty and TRB 1 is never fetched. With the fix, B leaves the flag set
   because A is still out, and TRB 1 is fetched again.

   Bench case ``ring_doorbell_between_fetches``. The memory model samples read data at AR and holds the first pair
   read until the guest has written the next TRB and rung. The descriptor for that TRB must follow with no further
   doorbell.

2. Prefetch past the segment end (``ring-page-old``).

   The segment ends with a Link in the last TRB of a page. Fetches A (TRBs 0 and 1) and B (TRBs 2 and 3) are out. A
   returns and both TRBs are delivered, freeing the pair. B has not returned, so the Link is unseen, and the old rule
   reads TRB 4 on the next page, which is unmapped. The error response fences a healthy function. With the fix, no
   read crosses the page until TRB 3 has returned as a valid non-Link TRB, and the Link moves the fetch to the
   segment start.

   Bench case ``ring_link_at_page_end``. The segment's Link is the last TRB of a page, the next page answers DECERR,
   and B of the last pair is delayed. No AR may cross the page, no fault may be raised, and the TRBs after the Link
   must be delivered.

3. One epoch bit aliases (``ring-epoch-old``, found by the model).

   Fetches A and B are out. A returns valid TRBs. B's first beat is a barrier, so the epoch goes from 0 to 1 while B's
   second beat is still out. The flag is set, so refetch C goes out and hits the barrier again, and the epoch goes
   back to 0. B's late beat then matches the epoch and lands in a dropped slot. The fix sends no fetch while a fetch
   of the previous epoch is out.

   Bench case ``ring_barrier_twice``. The memory model returns the second beat of the first barrier read last, after
   the refetch has also met the barrier. That beat must be discarded, and the TRBs must arrive once and in order after
   the guest writes and rings.

4. Context read overtakes its write-back (``context-read-old``).

   A hit dirties X. Eviction writes X back, and its B is still out. A miss on X reads it, memory answers the read
   first, and the old context is installed. The fix holds the read until that B.

   Bench case ``ctx_read_after_writeback``. Evict a dirty context and look it up again at once while the memory model
   delays the write's B. The AXI monitor must see no AR for the line before that B, and the descriptor must carry the
   advanced dequeue pointer.

5. Write-back overtakes write-back (``context-write-old``, found by the model).

   Releasing the ring writes X back and keeps the line clean. A hit dirties it again and eviction writes it back
   again. The second B returns first, memory ends with the older copy, and the next fill reads it. The fix holds a
   write-back to a line until the B of the earlier one.

   Bench case ``ctx_release_then_evict``. Release a ring, hit and evict its context while the memory model holds the
   first write's B. There must be no second AW to the line before that B, and memory must end with the newest copy.

6. Interrupt message overtakes its event (``interrupt-old``).

   A completion writes an event TRB. The message is sent once that write is issued, and it lands before the event
   write does, so the guest reads the ring without the event. The fix sends the message after the B of every event
   it announces.

   Bench case ``event_interrupt_after_b``. Delay B of the event write by 100 cycles. The message's AW must come after
   that B.

7. Doorbell behind bubbles (``pipeline-priority-old-twelve`` and ``pipeline-priority-old``).

   The ring's next TRB is in bank 0, its doorbell is popped in cycle 1, and it can be granted from cycle 3. Bank 0 is
   read in cycles 4, 6 and 8. Write-back reads are owed in cycles 4 and 6 and take both. The grant comes in cycle 8
   and the descriptor in cycle 12. The limit-10 run finds the same pattern one cycle earlier (bank served in 3 and 5,
   descriptor in 11). With the fix the grant comes in the first cycle that serves the ring's bank, unless an older
   fast-path ring takes it (case 10).

   Bench case ``lookup_doorbell_behind_bubbles``. Keep a remap flush or a ring release writing back dirty contexts
   while a doorbell arrives for an idle ring whose TRB and context are resident, with the doorbell swept over both
   bank phases. ``hit_latency`` must stay at 10 or less (9 in the model).

8. Slot freed at grant (``pipeline-release-old``).

   A ring is granted in two back-to-back cycles, and the old rule frees both slots and requests their refill. The
   first lookup misses, the second grant is dropped and nothing is restored. After the fill, the next descriptor
   carries TRB 2, and TRBs 0 and 1 are lost.

   Bench case ``lookup_miss_back_to_back``. The bench grants a ring three times back to back while its context
   misses, with fill and refill returning in both orders. Every TRB must arrive exactly once and in order.

9. Fast path kept by a ring without a TRB (one-off run).

   Two rings are rung while their TRBs are still being fetched, and both keep the fast-path status. Their refills land
   just as a third ring's hit doorbell becomes pending, and they take the two bank cycles 3 and 5 ahead of it. The
   hit is granted in cycle 7 and its descriptor comes out in 11. The fix gives the status only to a doorbell that finds
   the ring's next TRB in the buffer.

   Bench case ``lookup_fast_path_after_fetch``. Ring two rings with empty buffers, time their refills to land in the
   cycle after a third ring's hit doorbell is matched, and check ``hit_latency`` for the third.

10. Two doorbells one cycle apart (``pipeline-eight``, holds at 9).

    Two doorbells are popped one cycle apart for rings with their next TRBs in the same bank. The older takes the
    first bank cycle and the younger the next, so the younger is granted in its cycle 5 and its descriptor is out in
    9. This is the worst case of the fixed pipeline.

    Bench case ``lookup_doorbells_same_bank``. The bench rings two functions one core cycle apart (fabric and core
    phases swept), for rings whose next TRBs share a bank. Both must hit within 10.

Decisions the specification must state
--------------------------------------

- A read beat may carry memory from any instant between AR and R. The guest's TRB write is visible before its
  doorbell.
- The cycle check runs in ring order. A beat that returns ahead of an earlier one waits unchecked in its slot.
- Issuing a fetch clears doorbell-seen only when no other fetch of the ring is out. A redundant refetch can follow,
  but a doorbell is never lost.
- No fetch is issued while a fetch of the previous epoch is out, which keeps one epoch bit sufficient.
- A fetch that starts on the last TRB of a page is one beat. The next page is read only after that TRB has returned
  valid and is not a Link. A Link restarts fetching at its target.
- A context read or write-back waits for the B of any write-back to the same line.
- A remap flush ends only when every write-back to the old address has its B, and the specification must say how the
  hypervisor sees that end before it moves the context.
- An interrupt message waits for the B of every event it announces.
- Only a doorbell that finds its ring idle and holding its next TRB joins the fast path. Fast-path rings are granted
  oldest first, ahead of the round-robin and of bubbles, in a cycle that serves their bank.
- ``hit_latency`` counts from the FIFO pop (cycle 1) to the descriptor register. It is bounded for a doorbell that
  finds its ring idle, its next TRB held and its context cached. The bound of 9 in the model assumes at most one
  doorbell a cycle and never two one-cycle gaps in a row.
- A miss cancels at most the stage-4 grant and the grant of the same cycle. The count is restored by adding the
  cancelled grants back, because refills can land in the same cycles.
- The victim is chosen when a fill line lands, and lookups of the victim miss from then on. The victim read comes
  before the fill write, and write-back reads come last.
- A refill pair returns as two R beats with no other beat between them, so with pair reads only each waits at most
  one cycle for its bank. Single-beat reads can bring beats of one bank in consecutive cycles. Each bank writes its
  oldest buffered beat first, so a beat behind ``k`` older beats of its bank waits at most ``2k + 1`` cycles, 7 with
  the four-entry buffer.
- The specification must say whether a fill write deferred by a doorbell grant may hold R, and where a hit's
  updated dequeue pointer is kept until write-back.
