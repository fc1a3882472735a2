Lookup side micro-architecture
==============================

The lookup side turns doorbells into descriptors. It holds the ring table, the two TRB prefetch banks, the context
cache, the slot table and reverse map, and the arbiter that grants one ring a core cycle. Seven units make it up:
``doorbell``, ``arbiter``, ``lookup``, ``remap``, ``ctx_cache``, ``trb_prefetch`` and ``desc_out``. Every unit is
built for ``NUM_FUNCTIONS`` of 8 or 16, and every function owns 128/N rings, so the function of ring ``r`` is
``r / (128/N)`` and is never stored.

Lookup pipeline
---------------

Cycles are counted from the one in which a config entry is readable at the clock-crossing FIFO output.

=====  ==============  ==================================================================================
Cycle  Unit            Work
=====  ==============  ==================================================================================
1      ``regs``        FIFO pop, config bus registered
2      ``doorbell``    decode, ring match against the function's rings, fast-path and doorbell-seen flags set
3      ``arbiter``     one grant among 128 rings, or a bubble for a maintenance operation
4      all SRAM units  addresses registered: tags, four data ways, slot table word, prefetch bank row
5      all SRAM units  SRAM read, tag compare and 256-bit way select, slot entry select, TRB address subtract
6      ``lookup``      hit or miss, descriptor assembly, ``issue_valid`` to the event unit
7      ``desc_out``    descriptor register at ``desc_data``
=====  ==============  ==================================================================================

The cycle 3 operation is one bus from the arbiter (``grant_valid``, ``engine_grant``, ``cache_grant``,
``remap_grant`` and the ``op_*`` key), and each SRAM owner registers its own address from it. A bubble is a cycle in
which no ring is granted and the SRAM port belongs to the unit that asked for it.

A grant takes a credit of the descriptor port (seven entries) and counts against the free tags. The arbiter grants
only while a credit is left and ``tag_free_count`` exceeds the lookups between cycles 4 and 6. A credit comes back
one cycle after its descriptor leaves, or at cycle 6 when the lookup sends nothing. With ``desc_ready`` high a
credit is back six cycles after its grant, so seven credits keep one grant a cycle with one to spare.

A round-robin grant also needs more than two tags free beyond those lookups (``TAG_RESERVE``), so the last tags are
kept for the fast path. When the protocol engine holds nearly all 64 tags, tags come back at most one a cycle, and a
round-robin grant would otherwise take the tag that a fast-path ring of the other bank waits for, which costs that
ring two cycles for each turn of its bank. The reserve is the number of fast-path rings that can wait for a tag at
once. They are granted in doorbell order, each in a cycle of its own bank, and the banks alternate, so the next two
cycles serve at most one waiting ring of each bank. Both find a tag at their next turn after any round-robin grant,
and a later fast-path ring waits only for the rings ahead of it and for returned tags.

``lookup`` registers the round-robin enable from the next cycle's count: free tags, plus the tag released in this
cycle, less the lookups in flight and this cycle's grant. A miss or a dropped lookup at cycle 6 is left out of that
count, because the tag hit arrives late, so round-robin grants can stay off for one cycle more than needed.

A miss at cycle 6 cancels the lookup and every younger lookup of the same ring at cycles 4 and 5, drops a grant to
that ring in the same cycle, restores the ring's read slot to the missing TRB, turns its granted slots back to
filled, and sets the ring's wait-for-fill flag. The cache engine fills the line and clears the flag. The arbiter
does not mask the missing ring ahead of its picks, because the tag hit arrives late in the cycle. When the pick
falls on that ring, no ring is granted in that cycle, and the function's weight credit and the rotation still
advance.

Arbiter
-------

The grant is one cycle. Per-ring eligibility is computed by ``trb_prefetch`` in the cycle before and registered:

- the ring is active and not waiting for a fill,
- its next TRB slot is filled and lies in the bank that the next cycle reads,
- its interrupter has event space (below), and its function is neither fenced nor held by the remap unit (section
  Remap) in the cycle of the grant. The arbiter supplies that from the next state of its fence flops and of the
  remap unit's hold flops, so a fence or a fault takes effect in the first cycle after it, but the fence vector does
  not enter the one-cycle grant.

If the ring is granted in the cycle that computes its eligibility, the next slot is used instead of the current
one. That choice is a final 2:1 multiplexer, so the grant reaches the eligibility flops through one gate. A refill
write counts only when it goes into the bank that the next cycle reads, which no grant reads in this cycle, so the
grant is not part of that term.

A descriptor reserves its event place at issue (cycle 6), and the eligibility flops see the reservation six cycles
after the grant, so up to five grants are not yet counted. An interrupter with eight free places or more has event
space for any number of grants. One with one to seven free places has it only in every seventh cycle, when every
earlier grant has been counted. The arbiter grants one ring a cycle, so that cycle takes at most one of the last
places, and the last place of a small event ring is still used. The period is odd so that both banks get the turn.

In cycle 3 the arbiter runs three levels in parallel: a rotating pick among the rings of each function, a fixed pick among
each function's fast-path rings, and three rotating picks among functions (fast path, functions with weight credit
left, any function). The ring key (guest slot, DCI, read slot) is selected inside each function while the function
level decides, then by the one-hot function grant. All picks use log-depth prefix ORs.

==================================  =========================================================================
Priority                            Rule
==================================  =========================================================================
Fast path                           the oldest waiting doorbell ring (below), charged to its function's credit
Bubble                              remap, then cache engine, then allocation engine, then refill drain
Weighted round-robin                ``w + 1`` grants a round, rotating among functions with credit left, while
                                    more than ``TAG_RESERVE`` tags are free beyond the lookups in flight
New round                           no eligible function has credit: credits reset, rotation past the last
==================================  =========================================================================

Only a doorbell from the FIFO that finds its ring active, not waiting for a fill and holding its next TRB puts the
ring on the fast path. In a cycle with no ordered fast-path pick, every ring on the fast path is offered as urgent,
so a ring whose TRB reached its bank a cycle after the pick takes the next turn of that bank. The next TRB counts as held when it is in its slot, in the refill buffer or on R in the
matching cycle. A TRB counts as prefetched from its R beat on, and its bank write follows within two cycles, so a
doorbell that races the bank write is still granted ahead of the round-robin. ``trb_prefetch`` keeps the fast-path rings in a four-entry queue, oldest first, and in each
cycle registers a one-hot pick for the next cycle: the oldest ring whose next TRB is in the next cycle's bank and
that has event space. A ring whose doorbell was matched in the last cycle is not in that pick yet, and is offered
when the pick is empty. The arbiter sees at most one fast-path ring a cycle, so fast-path rings are granted in
doorbell order, each in the first cycle that serves its bank. A ring leaves the queue at its grant, at a miss or when
it stops being active.

The queue fills when grants pause, for want of a descriptor credit or once the reserve of free tags is used up. A
doorbell that finds it full still puts its ring on the fast path, without an entry, and the ring is offered as urgent
whenever the pick is empty. It is then granted ahead of the round-robin and of bubbles, but rings that join the queue
later can pass it.

Each function's pick carries the whole cycle-4 word: context set, function, guest slot, DCI, read slot and ring.
The set (guest slot, DCI and the function's scramble, XORed) is formed beside the per-function picks, in parallel
with the longer pick across functions, so the one-hot function grant only selects the finished word (``op_set``
and the rest of the operation bus) in one AND-OR level. The ring key that the set comes from changes only at
allocation, while the ring cannot be granted.

The arbiter also holds FN_WEIGHT, FN_FENCE and FN_STATUS. A fault keeps the first cause. A fence write of 0 clears
FENCED and the cause.

Ring table
----------

The ring table is in flops in ``trb_prefetch``. The fetch pointer and the ring key sit behind one clock gate per
ring each.

=================  ======  ==================================================================================
Field              Bits    Meaning
=================  ======  ==================================================================================
state              2       free, allocating, active, releasing
guest slot, DCI    6+5     endpoint key (7+5 at N = 8)
fetch pointer      60      address bits 63:4 of the next TRB to fetch, before the rollback count
rollback           3       TRBs to step back at the next fetch, after a barrier dropped reserved slots
cycle state        1       ring cycle state at the fetch pointer
interrupter        2       the function's own interrupter number (3 at N = 8)
read slot          2       next slot to grant
slot state         4 x 2   empty, in flight, filled, granted
fast path          1       set by a doorbell that finds the next TRB held, cleared by the next grant or a miss
doorbell seen      1       set by a doorbell, cleared when a fetch issues with no other fetch outstanding
epoch              1       flips when in-flight beats of the ring must be dropped
empty              1       a barrier was read with no doorbell seen
link wait          1       a Link TRB arrived with older TRBs still buffered
page wait          1       a fetch ended at a 4 KB boundary and its last TRB has not returned valid
order wait         1       a mismatch overtook an earlier beat, so one fetch at a time until the next barrier
wait fill          1       the context line missed
fetches            2+2     outstanding fetches of the current epoch, and of the previous one
=================  ======  ==================================================================================

A TRB occupies slot ``address[5:4]``, so the slot parity is address bit 4 and the bank row is
``{ring, address[5]}``. A granted TRB's address is the effective fetch pointer minus its distance in slots, so no
address is stored per slot.

TRB prefetch
------------

Fetches are pairs at a 32-byte aligned address, or single TRBs at an odd slot; a pair never crosses 4 KB. A fetch
issues when its slots are empty, so a pair refill follows as soon as both slots of the pair have been read and hit.
The AXI label is ``{0, ring, slot[1], epoch}`` and the beat's slot is ``{slot[1], RLAST}``.

==================  =====================================================================================
Beat                Action
==================  =====================================================================================
cycle matches       into the refill buffer, written to its bank when the bank is free, then marked filled
cycle differs       barrier: later reserved slots are dropped, the epoch flips, the pointer steps back to the
                    first dropped TRB; with no doorbell seen since the fetch the ring is marked empty
early mismatch      cycle differs while a slot ahead in ring order has not arrived: the same rollback, but the
                    ring is not marked empty and sets order wait, because that slot may hold a valid TRB
Link TRB            followed only when it is the next TRB to grant and nothing older is buffered; when it is
                    the newest slot fetched it drops only itself, with no epoch flip, and is fetched again
                    once the ring has drained; otherwise treated as a barrier and fetched again likewise
other type          malformed: the function faults with cause 2 when the beat is in ring order. Out of order it is
                    an early mismatch, because a fetch may run past a Link that has not yet returned
error response      dropped like a barrier; the AXI port faults the function
old epoch           dropped
==================  =====================================================================================

A valid beat still in the refill buffer is older than any barrier behind it, so the barrier keeps it and moves it to
the new epoch. The cycle check runs in ring order. Pair fetches of one ring can return in either order, and a
mismatch that overtakes an earlier valid TRB is no barrier for that TRB. Marking the ring empty there would write
TR dequeue back in front of TRBs that software wrote before its doorbell. The ring therefore refetches from the first
dropped slot, one fetch at a time while order wait is set, so its next barrier is seen in order. Order wait clears
at that barrier, at a fetch whose last beat returns valid, at a Link that is followed, and at activation. An empty ring that has drained is released: the allocation engine writes TR dequeue and DCS into the
cached context line and frees the ring.

Timing sets three rules here. The R beat is registered with the state of its ring and acts one cycle later, with
a fetch commit or release of the same ring, a doorbell, and the beat ahead of it forwarded into that state, and a
beat ahead that flips the epoch, or a fence, kills it. A fetch takes three cycles: pick, registered pointer read,
commit. The staged fetch is dropped when its ring rolls back or follows a Link in between, and a commit waits while
the beat register holds a beat of its ring or any Link, or an activation uses the pointer bus. Each ring's fetch
pointer loads from one shared write bus under the ring's own clock gate (activation first, then a followed Link,
then the fetch commit), so the ring table needs no source multiplexer per bit.

The banks are scheduled by parity. In a cycle of phase ``p`` the arbiter grants only rings whose next slot is in bank
``p``, so bank ``1 - p`` always takes a refill write and bank ``p`` takes one when nothing is granted. The refill
buffer has four entries, and each bank writes its oldest entry first, by a 4x4 age matrix (``buffer_older``), so a
beat waits only for older beats of its own bank. The bound on that wait is given in the specification, section TRB
prefetch. At three entries the buffer asks for a drain bubble, and a beat that finds it full is dropped and fetched
again, so the R channel is never held.

Context cache
-------------

=================  ======================================================================================
Item               Value
=================  ======================================================================================
Key                slot table entry ``e = f * 1024/N + g`` (10 bits) and DCI (5 bits)
Set                ``e[5:0] ^ {dci, 0} ^ s(f)``, with the scramble ``s(f) = 39 * f mod 64``
Tag                ``{e[9:6], dci}``, 9 bits
Tag entry          16 bits: 15 valid, 14 dirty, 8:0 tag; four entries a row of ``u_tags``
Replacement        invalid way first, else tree pseudo-LRU (3 bits a set, in flops)
Line address       ``{DCBA(f)[63:10] + g, dci, 00000}``
=================  ======================================================================================

The set mixes the DCI in, so the 31 endpoint contexts of one guest slot fall in 31 different sets. The scramble is a
Fibonacci multiple of the function number, so that equal guest slots and DCIs of different functions, which are the
common case when guests are set up alike, land in sets far apart. The tag holds the function, so a victim's entry is
rebuilt from tag and set. Lookups read the tags and all four ways every grant. The cache engine does one job at a
time, each step in a bubble. It takes them in this order:

1. line write: a released context goes into its way, marked dirty, and into a four-entry clean queue;
2. clean, when the clean queue is full;
3. flush or discard of a function;
4. fill for the allocation engine;
5. fill for a ring that missed;
6. clean, when nothing else waits.

The allocation engine in ``lookup`` holds the cache engine between its probe and its line write, so the probed way
cannot be replaced in between, and only jobs 1 and 2 run during the hold. The jobs do this:

- fill: probe the set, read a dirty victim and write it back, wait for the B response of any write-back of the
  same line, read the line into the fill register, write it with its tag. A fill for a ring that missed ends at a
  probe that hits. A fill for the allocation engine reads memory even when the line is cached, and the cached way
  takes the victim's place, so a dirty copy is written back and its B awaited before the read;
- every write-back waits for the B response of an earlier write-back of the same line, because memory may complete
  two writes of one address in either order;
- clean: read the line, write it back if it is still dirty and still the same tag, then clear the dirty bit;
- flush: walk the 64 sets, write back the dirty lines of the function, then invalidate its lines;
- discard: the same walk, with dirty lines dropped instead of written back.

The rising edge of a function's fence (a FN_FENCE write or a fault) and every write of its DCBA_LO or DCBA_HI set
the function's discard request (``discard_request``). Until the discard walk starts, the function gets no
allocation offer, slot-scan step or release, and its allocation fills wait. A write-back of a line whose function
is fenced or has a discard pending is dropped before it is issued, whatever job it belongs to. A write-back already
handed to the AXI port still goes out, at most four in all, the depth of the write-back tracker. A fill that returns
for a function flushed, fenced or with a discard pending since it was issued writes its way invalid, because the
way may still hold the copy that the fill was to replace.

Allocation and release
----------------------

``doorbell`` keeps a two-entry allocation queue and a slot-scan bitmap per function, and the restart pool of
endpoints let go for others (below) with a head per function. It offers one request at a time from functions that have a free ring and are neither fenced, held by the remap unit nor
waiting for a discard walk. The offer passes round-robin among those functions and moves on only when the engine
takes a request, so the engine's pace cannot skip a function. Within a function the keyed requests (queue head and
restart head, which take turns) and the bitmap take turns while both hold work, and the bitmap pick rotates,
starting above the guest slot last taken. A set bit is therefore served within two turns of its function for every
other bit set, however often the function's other endpoints ring. The offered function is registered a cycle before
its queue head and bitmap are read, and nothing is offered in the two cycles after the engine takes a request, so a
taken entry is never offered again while the engine holds it.

The engine in ``lookup`` serves release requests first, then a running slot scan, then the offered request. While a
scan waits for its EP-state reads the engine serves other requests. The release pick takes the lowest ring, which
cannot hold a release back without bound: a released ring asks again only after the engine has allocated it again,
and the engine serves a waiting release before any allocation.

A doorbell from the FIFO joins a ring only when the ring is active and its release is neither requested nor
starting (``ring_matchable``). Every other doorbell enters its function's allocation queue (or the slot-scan bitmap
when the queue is full) one cycle after the match, from a pending register, and a repeat of the same endpoint in
that cycle coalesces there. That includes a doorbell for a ring still being allocated, so that its own allocation
reads the context after it, and a doorbell that meets a let-go, because the release can start in the cycle of the
match and would free the ring with the doorbell. A doorbell that meets the let-go of a yielded ring is the
exception: the release puts the endpoint into the restart pool, so the doorbell coalesces with that restart and
adds no queue entry or scan. Such a ring asks for release only once it has drained with no read outstanding, so it
cannot turn empty before the release.

The engine registers its candidate and matches it against the function's rings one cycle later. Here a ring whose
release is requested still holds the endpoint, so no second ring reads the context before the release has written
it. A candidate that finds its ring sends an engine doorbell to it a cycle later, and that doorbell takes back the
ring's release request in its own cycle. A candidate that finds no ring takes a free ring and is allocated. The
engine serves one operation at a time, so a doorbell queued behind an allocation of its endpoint finds the ring
active when the context was Running, and otherwise starts a new allocation with a new read. Fence, remap hold and
discard requests reach the engine one cycle late, since they only stop new work, and an operation already started
checks the current fence. A candidate whose function waits for a discard walk stays the candidate and is tried
again after any waiting release. A flush or discard of a function that has no line in the cache ends at once.

A queue or restart head taken by the engine stays in place, marked as the engine's candidate, and leaves once the
engine has found its ring or started its allocation. A keyed candidate finds neither its ring nor a free ring only
when an earlier operation of its function took the last free ring after the offer. It is then dropped from the
engine, so it cannot hold it, and its entry is offered again. A scan step that finds no free ring waits for one
while the engine serves other requests, and its function lets a ring go for it. The step takes the ring that the
yield frees ahead of any offered request, so the wait, and the time by which the scan holds up other functions'
scans, is one drain and release.

Rings of a function are shared in turn when more of its endpoints have work than it has rings. A function yields
one ring while work waits for a ring (a queued doorbell, a set bitmap bit, an endpoint in its taken word of the
restart pool or a waiting scan step), the pool has room, and each of its rings is being allocated or is active with no mismatch seen
and no yield, so no ring of it is free or about to be. ``trb_prefetch`` picks the ring in turn among
the function's active rings. A yielding ring issues no fetch, delivers what it holds, and asks for release once it
has drained with no read outstanding, as an idle ring does. The release writes the effective fetch pointer as TR
dequeue, which is then the first TRB not delivered, and the cycle state as DCS. When the ring yielded without a
mismatch seen since its last doorbell, the endpoint is put into the restart pool as the release ends, unless it
already waits elsewhere: in its function's allocation queue, under its slot's bitmap bit, in the pending register,
or at or after the step of a running scan of its slot. An endpoint with work therefore waits in one place.

The restart pool holds one 31-bit DCI mask per guest slot with endpoints in it, tagged with the function and guest
slot, in 256 + N + 3 words (275 at N = 16). An endpoint sets its DCI in its slot's word, or takes the lowest free
word. One owner comparator per word serves, in this order, the let-go's search for its slot's word, the removal
of a queued endpoint (below), the clearing of a fenced function's words and the picker's search. The let-go's word
is chosen in the cycle of the push and written in the next. The other three users wait in that cycle, because the
comparator still holds the word's earlier owner until the write, and a clear that took it would free a word that
has just passed to another function. A new word is counted for its function in that write cycle too. The clear
takes the comparator while its own registers hold a fenced function not yet cleared, and the fence flags decide
only whether it frees words, so they do not reach the comparators. Every guest slot
with work is mapped, and no two mapped guest slots share one of the 256 physical slots, so at most 256 words are in
use. Because free words are taken lowest first, one of the top N + 3 words is in use only after more than 256 were
in use at once. A yield starts only while all of them are free, which leaves a word for the let-go that each
function can have under way.

A function with words in the pool and no taken word has a small picker search its next word after the last one it
took, sixteen words every two cycles, wrapping round. A group's matches are registered in one cycle and picked
among in the next, so the comparators and the pick do not share a cycle. A match stays a word of the function until
it is taken, unless a fence of the function clears it, and that fence also ends the search. The word found is read
into the function's taken word and freed in the pool. The function's head is the lowest DCI of its taken word, and it stays there until the engine has found its
ring or started its allocation, so every DCI of the word is started once, in turn, before the function takes its
next word. Every endpoint in the pool thus becomes head in turn, whatever the number of endpoints that wait. The head
is started by its own guest slot and DCI, so no other context is read. A doorbell to an endpoint in its function's
taken word coalesces with it in the cycle of the ring match, and the pool entry is written a cycle after the
release ends, with a doorbell matched in between compared with the entry on its way. A doorbell to an endpoint
still in an untaken word is queued, or marks its slot's bitmap bit, as any other, and takes the endpoint out of its
word a cycle later, so the endpoint waits in one place and does not ask for a second yield. A word left empty stays
in use until its function takes it, so only a non-empty taken word counts as work waiting for a yield. A newer
doorbell replaces a removal still waiting for the comparator. The picker takes no word in a cycle in which a doorbell
of its function searches the taken word or asks for a removal, because the search would then miss an endpoint on
its way into the taken word and the removal would miss it in the pool. An endpoint whose removal was replaced
starts from both places. The later start finds its ring, or starts it from its context and lets it go again if it
has no TRBs.

The scan reads go through their own client of the AXI master (``scan_rd_req_*``), one beat each, labelled with the
DCI. The block writes EP state back as it read it, so memory holds the value the scan needs even when a dirty copy
of the line is cached. A new scan starts only when every read of the last one has returned.

============  ===============================================================================================
Operation     Steps
============  ===============================================================================================
Allocate      take a free ring, read slot table entry and context in one bubble; unmapped slot faults
              (cause 3); fill the line from memory, hit or miss, and read it again; EP state other than
              Running frees the ring; an interrupter of 64/N or more faults (cause 2); otherwise load TR
              dequeue, DCS and interrupter and activate. A fence between start and end aborts it
Release       read the context in one bubble (on a miss fill and retry), replace TR dequeue by the effective
              fetch pointer and DCS by the cycle state, hand the line to the cache engine as a dirty line
              write, free the ring, and put the endpoint of a ring that yielded with TRBs left into the
              restart pool unless it waits elsewhere
Slot scan     read the slot table entry in one bubble (an unmapped slot faults, cause 3), then read the first
              beat of the 31 contexts of the slot back to back and keep their EP states, then step through
              DCI 1 to 31: an endpoint that already has a ring gets a doorbell, a Running one takes a free ring
              (waiting for one) and is allocated like a doorbell, any other is skipped
============  ===============================================================================================

Remap
-----

The slot table holds four 16-bit entries a word (15 valid, 9:8 guest root port, 7:0 physical slot); the reverse map
holds one 32-bit entry a physical slot (31 valid, 11:8 function, 6:0 guest slot). SLOT_MAP accesses go through a
four-entry queue and a one-word write-back register, so entries of one word need one SRAM read and one write. The
register is forwarded into the cycle 5 entry select. ``remap_config_hold`` asks the config path to stop popping
when two queue entries are used. A SLOT_MAP write then:

- clears the reverse map entry of the old physical slot if it still names this guest slot,
- writes the reverse map entry of the new physical slot,
- asks the cache engine to flush the function's lines.

The function is held from the cycle its SLOT_MAP write enters the queue, through the write's apply, until the flush
that the apply starts has ended, because a doorbell behind the write is matched at once and must not read the slot
table entry before the write is applied. The hold masks grants (in the arbiter, from the next state of the hold),
allocation offers and slot-scan bits (in ``doorbell``), and scan checks, scan steps and releases (in the engine, one
cycle late). SLOT_MAP reads in the queue hold nothing. PORT_MAP entries are flops without a queue, read at cycle 5.

Reverse map lookups from the event unit are answered two cycles after acceptance. They are refused while the
sequencer reads the reverse map, for the whole cycle of its check whether or not the check writes, and while it
writes the new entry.

Descriptor port
---------------

``desc_out`` registers ``desc_valid`` and ``desc_data``; ``desc_ready`` enables the output register directly, and a
four-entry skid queue sits behind it. The descriptor layout is the one of the interface specification.

Decisions where the interface specification is open
----------------------------------------------------

- A remap flush covers every cached line of the function, not only the remapped guest slot. It writes back dirty
  lines first, and the extra misses are the only visible effect.
- TR dequeue and DCS come only from the allocation read. CErr and EP type in a descriptor come from the lookup's own
  read of the cached line.
- A slot table entry that is invalid when a lookup reads it faults the function with cause 3, and the descriptor is
  not sent.
- A SLOT_MAP write clears the old physical slot's reverse map entry only when that entry still names the written
  guest slot.
- A doorbell that meets the let-go of its ring enters the allocation queue. When the engine takes it before the
  release has started, its engine doorbell keeps the ring. Otherwise the ring is taken again after the release has
  written the context. A doorbell that meets the let-go of a yielded ring waits with its endpoint in the restart
  pool instead.
- Dirty lines exist only between a release and its write-back, so an eviction writes back only such a line.

Known limits
------------

- One fill is in flight at a time. Allocations, each with its fill, and lookup misses are served one after another.
  Under the power-virus load the rings stay active and every context stays cached, so the steady state sees no
  fill.
- A set holds four contexts. Five busy contexts in one set miss on every lookup.
- A flush walks all 64 sets and holds the function for about 320 cycles plus its write-backs. A discard walks the
  same way without write-backs.
- Every allocation costs a memory round trip even when its line is cached, plus a write-back and its B when the line
  is dirty. A doorbell to an idle endpoint is therefore never a cache hit.
- Each turn of a shared ring costs a release with its write-back and an allocation with its read, and the engine
  does one operation at a time for the whole block. An endpoint of a function with E endpoints with work waits about
  E - 8 turns of that function.
- Two guest slots mapped to one physical slot (a hypervisor error), or guest slots unmapped while endpoints of them
  wait in the restart pool, can put more than 256 words in use. Until the top N + 3 words are free again no function
  yields, and an endpoint that waits for a ring waits until a ring of its function runs out of TRBs.
- The grant path (cycle 3) and the per-ring eligibility update have not yet been through timing analysis.
