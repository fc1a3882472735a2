Alshain-XHCI specification
==========================

Alshain-XHCI is the virtualized xHCI host controller core of a server SoC, and the same block goes into an automotive
SoC. Up to 16 virtual functions share it, each with its own doorbells, transfer rings and interrupters. Guest
doorbells and register writes arrive on a 32-bit AHB-Lite slave in the fabric domain and cross into the core domain
through one clock-crossing FIFO. The core maps guest slots and root ports to physical ones, finds the endpoint
context in a 4-way cache, takes the next prefetched TRB and hands a 160-bit descriptor to the protocol engine next
door. Completions come back on a 96-bit stream and become event TRBs and interrupt messages, written to host memory
over a 128-bit AXI4 master. We build the block flat in ASAP7 as one level, ``alshain_xhci``, with ten SRAMs and a
core clock of 850 MHz. A partition would add views, flat timing and a share of the IR budget without relieving any
path, so we keep one level. What is seen at the ports and registers is specified in the Alshain-XHCI interface.

Clocks, resets and modes
------------------------

==============  ====================  ==============  ===========  =====================================
Clock           Period in ``func``    In ``shift``    Setup/hold   Drives
==============  ====================  ==============  ===========  =====================================
``clk_core``    1.176 ns (850 MHz)    10 ns           35 / 8 ps    everything behind the FIFO read side
``clk_fabric``  2.5 ns (400 MHz)      10 ns           75 / 8 ps    AHB slave and the FIFO write side
==============  ====================  ==============  ===========  =====================================

The two clocks are asynchronous. The core period of 1.176 ns is 850.3 MHz, a hair faster than the target.

========  =============  ===========  ======================================================
Mode      ``test_mode``  ``scan_en``  Use
========  =============  ===========  ======================================================
func      0              0            operation at full speed
shift     1              1            scan load and unload at 100 MHz, every clock gate open
========  =============  ===========  ======================================================

``rst_core_n`` and ``rst_fabric_n`` are asynchronous, active-low inputs. Each is synchronized in its own domain and
used as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. ``test_mode`` holds the
synchronized resets inactive, so that shifting does not clear the chains. The clock gate wrapper ORs the synchronized
reset into its enable, so every gated register sees the reset edge.

A reset of one domain alone reaches the other through a request and acknowledge handshake over two synchronizers,
and that handshake, not either reset, clears the FIFO pointers. The design rules behind the outcomes listed in the
Alshain-XHCI interface (section Resets) are these:

- Both resets asserted together, as at power-up. Every register of both domains resets at once, the AXI port and its
  read tracker included. A random power-up state in the tracker must never make the block wait for responses that
  will never come, so the deferred AXI reset below does not apply.
- Core reset alone. The AXI port finishes every handshake it has started, sends the W beats it still owes with
  WSTRB = 0, accepts R and B beats, and takes the reset only once nothing is outstanding. The interconnect still
  expects the rest of a started burst, and an old B on a reused ID would otherwise be taken for a new write.
- Fabric reset alone. The FIFO is held, and the core side reads up to the last write pointer it saw before it
  acknowledges, so writes already answered OKAY are still applied. The core ports keep running.
- After a core reset a clear walk of 256 core cycles writes every tag, slot table word, reverse map word and
  interrupter row to its empty value, because SRAM contents survive a reset. The walk holds its last row until the
  AXI port has taken its deferred reset, and the ports stay closed until the walk ends. A write from before the
  reset that landed after the block opened could overwrite what software has set up again.

Sizing parameter
----------------

``NUM_FUNCTIONS`` (N) is 8 to 16, and we build at 16. The shares of rings, interrupters and guest slots follow N as
the Alshain-XHCI interface gives them. In hardware, only the per-function state scales: two allocation queue
entries, a taken word and one word of the restart pool, FN_DROPPED, DCBA, weight, credit, fence and fault, and
four port remap entries. The SRAMs, the ring table, the outstanding-descriptor table and the interrupter flops do not.
Going from 16 to 8 saves about 1,800 flops (about 650 um2), so N is not a lever on the outline, which we size at 16.

Units and data flow
-------------------

==================  =======  ======================================  =============================================
Instance            Domain   Storage                                 Work
==================  =======  ======================================  =============================================
``u_ahb_slave``     fabric   port and phase registers                decode, range errors, zero-wait writes
``u_cdc_fifo``      both     16 x 54 flops, Gray pointers            doorbells, writes and read requests in order
``u_regs``          core     configuration bus register              FIFO pop, register reads and their return
``u_doorbell``      core     allocation queues, slot-scan bitmap     ring match, pending bits, coalescing
``u_arbiter``       core     weights, credits, fence state           one grant a cycle, fence and fault
``u_lookup``        core     pipeline registers, DCBA                lookup, allocation, release, assembly
``u_remap``         core     slot table 256x64, reverse map 256x32,  guest to physical slot and port, and back
                             port remap flops
``u_ctx_cache``     core     4 ways of 64x256, tags 64x64            endpoint contexts, fills, write-backs
``u_trb_prefetch``  core     2 banks of 256x128, ring table          four TRBs for each of 128 rings, refill
``u_event``         core     interrupter rows 64x256, tag table      completions to events and messages
``u_axi_master``    core     read tracker, write path                AXI requests, IDs, deferred reset
``u_desc_out``      core     register and skid buffer                descriptor port
``u_cpl_in``        core     register and skid buffer                completion port
``u_clear_walk``    core     row counter                             SRAM clear after core reset
==================  =======  ======================================  =============================================

A doorbell enters the FIFO in its AHB data phase. The core pops one entry a cycle onto the configuration bus, where
``u_doorbell`` matches it against the function's active rings. The arbiter grants one ring a cycle, and the lookup
reads the tags, all four data ways, the slot table and one prefetch bank together, then assembles the descriptor.
Each descriptor takes a 6-bit tag. A completion brings the tag back, the event unit finds the TRB address and the
interrupter in the tag table, maps the physical slot back to the guest slot, and writes the event TRB over AXI.

Hit path
~~~~~~~~

A doorbell whose ring hits in the context cache and the prefetch buffer takes seven core cycles, against the limit
of ten. Cycle 1 is the cycle in which the entry is at the FIFO output. Each row names the register loaded at the end
of the cycle.

=====  ===============================  =======================================================================
Cycle  Register                         Work
=====  ===============================  =======================================================================
1      configuration bus                FIFO pop
2      ring pending bit                 decode of function, guest slot and DCI, ring match
3      grant                            arbiter pick, newly pending ring first, TRB count updated
4      SRAM inputs                      addresses to tags, four data ways, slot table, the ring's prefetch bank
5      context line, TRB, slot word     SRAM read, tag compare, hit vector, 256-bit way select
6      descriptor                       TRB, physical slot and root port, function, tag, CErr, EP type
7      ``desc_data``, ``desc_valid``    descriptor register at the port
=====  ===============================  =======================================================================

The prefetch banks serve alternate cycles, so a newly pending ring may wait one cycle for its bank's turn. Doorbells
leave the FIFO at 0.47 a core cycle at most, but a synchronizer step can present two back to back, and the second
then waits one more turn. The bound is 7 + 1 + 2 = 10 cycles, so the margin is smaller than the seven cycles
suggest. It holds while ``desc_ready`` is high, a tag is free and the ring's interrupter has event space. The context
cache is keyed by function, guest slot and DCI, so the slot table read runs beside the tag read rather than ahead of
it. Neither the way select nor the grant can be split over two cycles.

Design notes
------------

Doorbell intake
~~~~~~~~~~~~~~~

- A doorbell whose guest slot and DCI match an active ring of its function sets that ring's pending bit, so repeated
  doorbells coalesce. A ring whose release is requested or starting does not count, because the release could free
  the ring with the doorbell.
- Otherwise it enters the function's two-entry allocation queue. When that queue is full, the doorbell sets the guest
  slot's bit in the function's slot-scan bitmap, and the slot's endpoints are checked later.
- While all eight rings of a function are active and work of the function waits for a ring, one of them yields in
  turn: it fetches no more, delivers what it holds and is released with TR dequeue at its next TRB, and its endpoint
  waits in the restart pool to be started again by its own guest slot and DCI. The pool keeps a DCI mask for each
  guest slot with endpoints in it, 256 + N + 3 words for the 256 physical slots, so every endpoint of a function with
  work takes its turn on the function's rings, however many there are.
- The core side never blocks on one function, so a slow or fenced function cannot stop the FIFO and no doorbell is
  lost.

Arbiter and fence
~~~~~~~~~~~~~~~~~

- Weighted round-robin among functions, with ``w + 1`` grants a round for a 4-bit weight ``w``. Only rings that hold a
  prefetched TRB in the bank of the current cycle, whose function is not fenced and whose interrupter has event space
  are eligible.
- A ring made pending by a doorbell gets the next grant of its bank ahead of the round-robin order, charged to its
  function's credit.
- The ring's TRB count is updated in the cycle of the grant, so the next grant sees it.
- The data ways are single-port and every lookup reads all four, so a fill write, a victim read or a write-back read
  takes one cycle with no grant. In a cycle that serves its bank, a waiting doorbell grant has priority over fill
  writes, victim reads and write-back reads, so misses of other rings never push a hit past ten cycles.
- On a miss the grant is dropped, the younger grants to the same ring still in the pipeline (two at most) are
  cancelled, the ring's count and read pointer go back to the oldest cancelled grant, and the ring is skipped until
  its fill is written. A grant to that ring in the cycle of the miss is dropped too, and that cycle grants nothing.
- A fenced function is masked at once. Its pending state is cleared, its later doorbells are dropped and counted, and
  responses to its AXI transactions are accepted and discarded. No other function stalls.

TRB prefetch
~~~~~~~~~~~~

- Bank 0 holds even TRB slots and bank 1 odd ones, at row {ring, slot[1]}. In even cycles the arbiter grants only
  rings whose next TRB is in bank 0 and refill writes go to bank 1, and in odd cycles the reverse.
- Refill beats wait in a four-entry write buffer, and each bank writes its oldest entry first. With pair reads only,
  a beat waits at most one cycle, because the two beats of a pair come back to back and go to different banks, so
  no bank receives beats in consecutive cycles. Single-beat reads (an odd slot after a Link, the last TRB of a page)
  can bring beats of one bank in consecutive cycles, and a bank takes a write for certain only every other cycle, so
  a beat behind ``k`` older beats of its bank waits at most ``2k + 1`` cycles, 7 with four entries. A beat that finds
  the buffer full is dropped and fetched again, so AXI R is never held.
- A TRB slot is released for refill only when its lookup hits. A ring refills a pair of slots with one two-beat read
  once both slots of the pair have been read and hit.
- A doorbell sets the ring's doorbell-seen flag. Issuing a fetch clears it only when the ring has no other fetch
  outstanding, because with two pair fetches in flight the second must not clear a flag that the first still needs.
- The first fetched TRB whose cycle bit differs from the ring's cycle state is a barrier. It and every later beat for
  that ring, in flight or not, are dropped (a per-ring epoch bit in the tracker tells them apart), and the fetch
  pointer stays on that TRB. The ring is let go only if no doorbell was seen since that fetch was issued. Otherwise the
  TRB is fetched again.
- Fetches end at a 4 KB boundary. The block fetches beyond it only after the TRB just before the boundary has
  returned valid and is not a Link TRB, so a pair read never crosses 4 KB and a fetch that starts at offset 0xFF0 is
  one beat.
- Link TRBs are followed inside the unit and give no descriptor. A Link TRB is followed only when the ring holds no
  TRB ahead of it, so the address of a granted TRB, which the outstanding-descriptor table needs, is the fetch pointer
  less 16 bytes for each TRB held or in flight, and no address is kept per slot.

Context cache
~~~~~~~~~~~~~

- A 256-bit line holds one 32-byte endpoint context, four ways of 64 sets. A tag entry is 16 bits (valid, dirty and
  the tag), four to a 64-bit word of the tag file. Replacement is pseudo-LRU in flops.
- Both ports of the tag file run on ``clk_core``, so a lookup read and a fill or invalidate write share a cycle with
  no crossing.
- A returning line waits in a 256-bit fill register.
- Every allocation reads its context from memory, even when the line is cached, and a dirty copy is written back
  first. Lookups of an active ring read the cached line.
- A let-go writes TR dequeue and DCS into the cached line, which is written back from a four-entry clean queue, on
  eviction, by a remap flush, or before the endpoint's next allocation.
- A fill for a line is held until the B response of any write-back of that line, so it never reads the context
  before the write-back lands.
- A SLOT_MAP write flushes every cached line of its function. The function is masked from the queueing of the write
  until the flush ends, each dirty line is written back and then invalidated, and a fill in flight for the function
  is marked stale and dropped on return.
- A fence or a DCBA write discards every cached line of the function, dirty or clean, with no write-back, and a fill
  in flight for the function is dropped on return.

Events and interrupters
~~~~~~~~~~~~~~~~~~~~~~~

- A descriptor's tag indexes a 64-entry outstanding-descriptor table in flops holding the TRB address (bits 63:4),
  the interrupter and the ring. The table is sized from the protocol engine's 64 outstanding descriptors.
  Round-robin grants stop with two tags free, which are kept for rings that a doorbell has just made pending, and
  every grant stops when no tag is free.
- Each interrupter's enqueue index, free places and producer cycle state are in flops, so an event only reads its row
  and the row is written only by a register write. This keeps events at one a core cycle for alternating
  interrupters.
- Every granted descriptor reserves a place on its interrupter's event ring, and the arbiter skips rings whose
  interrupter has fewer than eight places left. A completion therefore always finds room, and ERDP writes never wait
  on ring space.
- Interrupt message address and data sit in a table in host memory, read over AXI when a message is sent. A message is
  sent only after the B responses of the event writes it announces.
- Sixty-four 16-bit moderation counters in flops count down in steps of 213 core cycles (250 ns).

The interrupter row holds only what registers write:

==============================  ====
Field                           Bits
==============================  ====
ERBA, bits 63:6                 58
ERSTSZ                          13
ERDP, bits 63:4                 60
IE                              1
IMODI                           16
Used of 256                     148
==============================  ====

IP, IMODC, the enqueue index (12 bits), the free places (13 bits) and the producer cycle state are flops.

AXI master
~~~~~~~~~~

Each outstanding read has its own ID, and the read tracker holds 40 reads with 6-bit IDs. R data is never held. An
error response faults the function that made the transaction, and the data or write completion still goes back to
the unit that asked for it.

Sizes and margins
-----------------

Flops
~~~~~

We count flops by unit at N = 16. Every flop is a scan flop.

==================  ==================================================================  ======
Unit                Contents                                                            Flops
==================  ==================================================================  ======
FIFO, write side    16 x 54 storage, pointers and synchronizers                         885
AHB slave           54 input, 34 output, phase and handshake registers                  130
FIFO read, regs     configuration bus 49, pointers, read data return                    110
Doorbell            queues 16 x 2 x 12, bitmap 1,024, its start 16 x 6, FN_DROPPED      1,900
Restart pool        275 x (DCI mask 31, function and guest slot 10, valid), chosen      13,000
                    word 275, taken words 16 x 37, word counts, search and head state
Arbiter             16 x 12 weight, credit, fence and fault, pick state                 240
Ring table          128 x (fetch address 60, key 11, state 19), yield turn 16 x 8       11,650
Prefetch, other     write buffer 4 x 137, fetch issue                                   630
Lookup              DCBA 16 x 54, stages 5 x 25, line, TRB and slot word 400, assembly  1,710
Descriptor port     2 x 161                                                             320
Remap               port remap 16 x 4 x 4, pipelines                                    350
Context cache       pseudo-LRU 64 x 3, fill and write-back registers, miss state        900
Event               tag table 64 x 73, free tags, interrupters 64 x 26,                 8,410
                    counters 64 x 16, flags, MSI base, pipeline
Completion port     2 x 97                                                              195
AXI master          port registers 453, tracker 40 x 17, write path                     1,610
Resets, walk        synchronizers, handshake, row counter                               30
Total                                                                                   42,060
==================  ==================================================================  ======

That is about 42,100 flops, 1,015 of them on ``clk_fabric``. The ring state is the cycle state for fetch and for
delivery, the TRB count, read pointer, four slot flags, pending, doorbell-seen, epoch, active, fetches outstanding,
fill wait and yield. No address is kept per prefetched TRB, because the Link rule under TRB prefetch lets the fetch
pointer give it. A second 60-bit pointer a ring would have added 7,680 flops (2,800 um2).

Cell area
~~~~~~~~~

The cell area and the first outline were planned on the 28,500 flops counted before the restart lists and the
restart pool. The outline has since been fixed from the routed area (Status).

==========================================================  =========
Item                                                        um2
==========================================================  =========
Scan flops, 28,500 x 0.3645 (SDFHx1)                        10,390
Logic, about 55,000 cells at 0.08                           4,400
Synthesized                                                 14,800
Repair and fanout buffers, 8%                               1,180
Hold buffers at SRAM inputs, 1,854 pins x 2 x 0.102 (HB4)   380
Clock tree, about 1,900 buffers x 0.117                     220
Taps, 770 rows x 12 x 0.029                                 270
Placed and routed                                           16,850
==========================================================  =========

The logic is mostly the read multiplexers and update logic of the flop arrays, so we take it at 40% of the flop
area. The SRAM models ask for 50 ps of hold on every input, against about 30 ps of clock-to-output from a flop at the
fast corner. We allow two HB4 cells (about 30 ps each at FF) on each input pin, which also covers the skew between a
macro's clock pin and its driving registers. That is about 90,000 cells in all, taps aside, against the
requirements' estimate of 50,000. The synthesized logic, about 83,500 cells, is within the planned size in the
specification's limits.

Macros
~~~~~~

=======================  ===================  =====  ======  ==========
Macro                    Size (um)            Count  um2     Use
=======================  ===================  =====  ======  ==========
``fakeram7_64x256``      33.25 x 46.8         5      7,780   data ways, interrupter rows
``fakeram_256x128``      16.72 x 84.0         2      2,809   prefetch banks
``fakeram_256x64``       16.72 x 42.0         1      702     slot table
``fakeram7_256x32``      8.36 x 42.0          1      351     reverse map
``fakeregfile_64x64``    8.36 x 28.0          1      234     tags
Total                                         10     11,877
=======================  ===================  =====  ======  ==========

Every signal pin of all five macros lies on the west edge of the macro (x = 0, M4), which is its long edge. R0
leaves the pins facing west and MY turns them east, so only those two orientations are used.

Outline
~~~~~~~

Utilization counts cells with taps, buffers and the clock tree, not fill or decap, and the macros, over the core.

- Core area: (16,850 + 11,877) / 0.56 = 51,300 um2.
- At 1.2:1, the width is the square root of 51,300 x 1.2, 248 um, and the height is 207 um.
- Standard-cell density outside the macros: 16,850 / (51,300 - 11,877) = 43%.

We planned the first floorplan at 250 x 208 um, provisional until the first routed pass. The outline fixed at RTL
freeze from the first full sign-off run is given under Status below.

Pins per edge
~~~~~~~~~~~~~

======  ====================================================  ====  ===========  ==========  =========
Edge    Ports                                                 Pins  Length (um)  um per pin  Layer
======  ====================================================  ====  ===========  ==========  =========
North   AXI4: AW 80, W 147, B 10, AR 80, R 139                456   269          0.59        M5
East    descriptor 162 (upper half), completion 98 (lower)    260   124, 124     0.77, 1.27  M4
West    AHB-Lite 89, clocks and resets 4, test 34             127   50           0.39        M4
South   none                                                  0     317
======  ====================================================  ====  ===========  ==========  =========

The lengths are those of the first outline (die 317.4 x 264.9 um). The fixed outline adds 3.6 um to the north
and south edges and 3.0 um to the east and west. The data ways stand along the west edge from
56 um up, so the west pins share the 50 um below them, and the AXI pins start 10 um east of the column. The densest
edge, the west, places a pin every 8 M4 tracks (0.048 um pitch), so pin room is not a constraint. The load is on
routing behind the north and east edges, which the floorplan keeps free of dense straps.

Bumps
~~~~~

The bump array is centred on the outline at 50 um pitch. The die of the fixed outline is 320.976 x 267.84 um.
Across its width, six columns span 250 um and leave 35.5 um at each side. Across its height, five rows span 200 um
and leave 33.9 um. That gives 30 bumps, 15 VDD and 15 VSS in a checkerboard, with VDD at the south-west bump.
The outer bumps stand less than one pitch from each edge of the die, so the array covers the whole outline.

- Inside the array, the farthest point from a bump of one rail is a bump of the other rail, 50 um away.
- At a corner of the die the nearest bump is 49 um away and the nearest bump of the other rail 91 um. The corners
  hold only the ends of the fabric and AXI bands. The cache block and the prefetch banks, where the current is
  drawn, lie under the array, within 50 um of a bump of each rail.

IR budget and SRAM power
~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times the power-virus power. Static drop scales with current, so it is 3 / 1.25 =
2.4% at the virus power itself, and that figure is checked. At the typical supply of 0.70 V that is 16.8 mV on VDD
and 16.8 mV on VSS. The SRAM models carry no power, so we assume 2.5 mW for each 64x256 and 256x128 and 1.5 mW for
the others, 22 mW in all (31 mA at 0.70 V), of which 11.5 mW sits in the cache block. Every IR figure rests on this
assumption and is an estimate.

Timing budgets
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, and every port is registered, so what is left
inside holds only a wire, a buffer and a register.

===================  ========  ===========  ============  =============  ==============
Interface            Period    Input (ps)   Left (ps)     Output (ps)    Left (ps)
===================  ========  ===========  ============  =============  ==============
AHB-Lite             2,500     1,100        1,325         1,000          1,425
AXI4                 1,176     650          491           600            541
Descriptor stream    1,176     470          671           470            671
Completion stream    1,176     470          671           470            671
===================  ========  ===========  ============  =============  ==============

"Left" is the period less the budget and the setup uncertainty. The tightest is the AXI input at 491 ps, so the AXI
port registers sit in the 25 um band under their pins. In ``func`` the resets, test and scan ports get 470 ps each
way, and in ``shift`` every port gets 2.5 ns of the 10 ns period. The resets are held inactive in ``shift``, as the
tester holds them while the chains shift, because their synchronizers allow one core period (R33).

The way select of cycle 5 is the path that cannot be split:

==================================================  ======
Item                                                ps
==================================================  ======
Core period                                         1,176
Setup uncertainty                                   -35
SRAM clock to output, 218 typical plus 10% derate   -240
Capture register setup at SS                        -25
Left for tag compare, hit vector and way select     876
==================================================  ======

With the 5% late derate, 876 ps is 834 ps of SS delay, about 23 gate levels at 35 ps. The path needs about 12 (an
XNOR, a four-level AND tree over tag and valid, four buffer levels to fan each hit bit out to 256 selectors, and an
AND-OR over the four ways), about 420 ps, so about half the budget is left for the band's wires and the skew
between the macro clock pins and the capture registers. The grant of cycle 3 is a 16-way pick of functions and an
8-way pick of rings (16-way at N = 8) from registered eligibility bits, about 15 levels or 550 ps. Crossings between the clocks are
bounded at one core period, 1.176 ns.

Throughput
~~~~~~~~~~

The memory model answers after 64 core cycles. From the grant that frees a slot to the grant that uses its refill
takes about 72 cycles: 3 to learn that the lookup hit, 2 to issue the pair read, 64 in memory, 1 in the R register,
and 2 for the bank turn and the write. A ring of four TRBs therefore gives at most 4/72 descriptors a cycle. A pair is
refetched only when both its slots have been read, so on average one slot a ring waits for its partner and three TRBs
a ring are in the loop. One descriptor a cycle needs 72 TRBs in the loop:

- at least 72 / 3 = 24 busy rings (the virus run keeps four in each of the 16 functions, 64),
- 72 beats in flight, 36 two-beat reads outstanding.

The read tracker holds 40, which leaves four for context fills and message entry reads. Busy rings above 24
also cover the round trip that a ring loses at each Link TRB, where it drains before following the link. They do not
give back the R beats that each Link costs and that give no descriptor:

- the Link itself, once when the ring has drained before it arrives, and twice when it arrives behind buffered
  TRBs and is fetched again after the drain, which is the usual case in a ring that software keeps written ahead,
- the second TRB of its pair when the Link is the first TRB of a 32-byte pair,
- the next pair, two beats, when the Link's pair does not end a 4 KB page and the ring has room to fetch on past the
  Link before it returns.

Four things set the descriptor rate that the block sustains while every lookup hits:

- The ring shape. With a Link every ``n`` ring slots that costs ``L`` beats, at most ``(n - 1) / (n - 1 + L)`` of
  the TRB beats give a descriptor. By the prices above a full 255-slot segment that ends a page at 32-byte alignment
  costs 3 beats a Link, about 254 / 257 = 0.988.
- Memory latency. R is busy in every cycle only while the 40 read tags, 80 beats, cover a read's round trip of the
  latency and about 8 cycles. Beyond that R carries about 80 / (latency + 8) beats a cycle.
- The interrupters' intervals. Each interrupt message reads its table entry, one beat of R, so the messages of 64
  interrupters take about 64 / (213 x IMODI) of the R cycles, with 1 / IMODI averaged over the interrupters.
- How far ahead software writes. A ring buffers four TRBs, so writing further ahead than that gains nothing once
  the ring runs. Fewer than eight TRBs ahead has not been measured.

The sustained rate is then about ``(R beats a cycle - message beats a cycle) x (n - 1) / (n - 1 + L)``. A rate taken
soon after doorbells resume from a time without them is higher: the block starts with TRBs fetched before and spends
them over the next several thousand cycles. The sustained rate was measured on 64 rings of one 64-slot segment, half
of them ending a 4 KB page, written 16 TRBs ahead, with reads answered after 64 core cycles and IMODI 16 to 31
(runs/descriptor_rate.rst):

- R carried a beat in every cycle, message table reads took 1.4% of them, and each Link cost exactly its two reads,
  where its segment ends a page and where it does not. The TRB beats that gave no descriptor were the Links' own,
  so no ring fetched past its Link.
- The block sustained 0.956 descriptors a core cycle (0.9558 to 0.9568 over eight seeds), (1 - 0.014) x 63 / 65.
- The rate was 0.969 with IE clear, 0.941 at IMODI 4 to 19 and 0.966 at IMODI 64 to 79. From 8 to 62 TRBs ahead, and
  with every Link or no Link ending a page, it stayed within 0.9553 to 0.9567. At 32 cycles of latency it was
  0.955, and at 128 cycles R was busy 58% of the cycles and the rate 0.552.
- The first 3,000 cycles after the doorbells resumed gave 0.982 to 0.983, and the rate settled about 7,000 cycles in.

So one descriptor a cycle is not reached with any Link TRB in the rings, or with interrupt messages.

Events
~~~~~~

At one descriptor a cycle, completions and events also run at one a cycle, and each event is one AW and one W beat.
The interrupter rows share one single-port 64x256. An event that read and then wrote its row would take two SRAM
cycles, and forwarding helps only a following event on the same interrupter, so alternating interrupters would run at
0.5 a cycle and ``cpl_ready`` would halve the descriptor rate. With the enqueue state in flops an event only reads,
and events keep up. The W channel is then full with event beats, and interrupt messages borrow from the slack of the
64 tags. With all 64 interrupters firing once per interval, messages take 64 / (213 x IMODI) of the W cycles, under
2% for an IMODI of 16 or more, which the virus run uses.

Doorbells and the FIFO
~~~~~~~~~~~~~~~~~~~~~~

Doorbells are written at 400 MHz at most and popped at 850 MHz, 2.125 times faster, so the FIFO drains whenever the
core pops. Its depth covers the pointer round trip: one fabric cycle to write, up to three core cycles (3.5 ns) to
synchronize the write pointer, one to pop, and up to three fabric cycles (7.5 ns) to synchronize the read pointer
back. That is 14.7 ns, about six fabric cycles, so at one write a fabric cycle the writer sees at most six entries of
16 in use and never waits.

Floorplan
---------

==============  ============================================================================================
Region          Contents
==============  ============================================================================================
North band      under the AXI pins, east of the data ways: AXI master and port registers, fill register,
                refill write buffer
West edge       the four data ways in one column (33.25 x 193.7 um, all MY), flush with the core's west edge
                from 12 um below its top, pins facing east into a way-select band of 40 um that holds tag
                compare, hit vector and way select. The tag file (R0) faces the column across the band at its
                middle, where the read data of the four ways meet. The band is open to the north, south and
                east, so no wire has to cross an SRAM to reach it
East            the two prefetch banks facing each other across a channel of about 20 um (west bank MY, east
                bank R0) that holds the TRB read path and descriptor assembly, descriptor pins above them and
                completion pins below
South           interrupter rows with the event unit and moderation counters, the reverse map (R0) by the
                completion pins, and the slot table (R0) with its pins toward the AHB side
South-west      fabric band below the data ways, with the AHB, reset, test and clock pins on the west edge under
                the column, then the FIFO, doorbell flops and port remap flops
==============  ============================================================================================

Placement density over the doorbell, port remap and moderation counter flops is held below the average over the free
core, because their clock buffers add local current peaks. Global placement is capped in every 10 um bin that holds
one of these flops, by a partial placement blockage at nine tenths of the average, and the flops are padded by 16
sites either side within their rows. The way-select band, the prefetch channel and the bus corridors to the north
and east edges are kept clear of dense straps.

Power grid
----------

Supply comes only from the bumps. Each rail has one block pin, made of its M9 straps within a 20 um square under
each of its bumps, and no supply pin reaches the die edge. The IR analysis feeds each bump as points on the same
straps.

======  ==========  ============================================================================================
Layer   Direction   Use
======  ==========  ============================================================================================
M1, M2  rows        standard-cell rails
M5      vertical    straps, and the connection to the macros' M4 supply pins
M6      horizontal  straps
M7      vertical    straps
M8      horizontal  power only, a VDD and a VSS strap pair under every bump row and three pairs between
M9      vertical    power only, a VDD and a VSS strap pair under every bump column and three pairs between
======  ==========  ============================================================================================

- Every bump column and row holds both rails, so each gets a strap of each net.
- M5, M6 and M7 straps run at two to three times their normal pitch over the way-select band, the prefetch channel and the AXI
  and descriptor bus corridors, with their via stacks placed outside those areas, and at full pitch over the flop
  arrays.
- The M6 to M7 vias use cuts at 0.078 um pitch and the M8 to M9 vias 0.040 um cuts at 0.114 um pitch, as the ASAP7
  rules require.
- Timing is signed off after the last grid change.

Clock plan
----------

==============  ===================================  ========  =========  =====================================
Clock           Sinks (estimate)                     Skew      Insertion  Root
==============  ===================================  ========  =========  =====================================
``clk_core``    27,500 flops, 10 SRAM clock pins     80 ps     350 ps     west pin, trunk across the core
``clk_fabric``  1,015 flops                          80 ps     none       west pin, fabric band only
==============  ===================================  ========  =========  =====================================

The requirements set no skew for ``clk_fabric``, and we hold it to the core's 80 ps.

- The SRAM clock pins are sinks of the register tree, balanced with the flops, with no separate branch and no skew
  exception. Each has its own leaf driver, because its pin load is 25 fF.
- About five buffer levels of 30 ps, a clock gate (ICGx1) of about 90 ps at a load of 16 flops and 30 ps of wire give
  about 270 ps of insertion at SS, within 350 ps. A clock gate driving more than about 16 flops gets a buffer after
  it.
- Port registers are held close to the mean arrival, as the port budgets count from it.
- Every clock gate is an ICG cell behind the wrapper, with its test enable on ``scan_en``.
- Crossings use ``set_max_delay -ignore_clock_latency`` of 1.176 ns with no hold check, and no clock groups, which
  would remove the bound.
- Derates are 5% early and late on cells and nets, and 10% on the SRAMs, whose models are typical only.

Test
----

- Full scan. Every flop is scanned, the synchronizer first stages included, but no chain ends on one, so that no scan
  output comes straight from a flop that samples an asynchronous signal.
- 16 chains, 14 on ``clk_core`` (``scan_in[13:0]``, ``scan_out[13:0]``) and 2 on ``clk_fabric`` (bits 15:14),
  balanced within each domain. No chain crosses domains, so no lockup latch is needed.
- With 27,515 core flops and 1,015 fabric flops, core chains hold about 1,965 flops and fabric chains about 508. A
  load at 100 MHz takes about 19.7 us.
- Every clock gate opens in ``shift`` through its test enable on ``scan_en``. SRAMs are not scanned.
- Scan flops are mapped in synthesis and stitched after global placement, in placement order. Once the clock tree
  is built, each chain keeps its flops but is ordered again leaf by leaf of the tree, so that only the links between
  leaves see clock skew on their scan paths. On the placement of 26b4415 that cut such links from 31,263 to 6,911
  and the scan-input hold misses at the fast corner from 15,742 to 3,015.

Targets
-------

==========================================  ==================================  ==========================================
Target                                      Requirement                         Checked by
==========================================  ==================================  ==========================================
Corners                                     SS with OCV, hold at FF as well     sign-off timing, every mode and corner
Core clock                                  850 MHz at SS, 0.63 V, 100 C        sign-off timing
Fabric clock                                400 MHz, asynchronous               sign-off timing, crossings
Scan shift                                  100 MHz on both clocks              sign-off timing in ``shift``
Setup uncertainty                           35 ps core, 75 ps fabric            SDC against the limits
Hold uncertainty                            8 ps                                SDC against the limits
AHB-Lite budgets                            input 1,100 ps, output 1,000 ps     sign-off port budgets
AXI4 budgets                                input 650 ps, output 600 ps         sign-off port budgets
Stream budgets                              470 ps each way                     sign-off port budgets
Modes                                       functional and scan shift           SDC per mode
Scan and clock gating                       full scan, gating throughout        scan shift simulation, own scan check
Outline                                     1.2:1, 56%, fixed at RTL freeze     own floorplan check
Edges                                       AXI north, streams east, rest west  own floorplan check
Layers                                      signals M1 to M7, M8 and M9 power   sign-off routing
Vt mix                                      SLVT at most 32% of cells           own check on the final netlist
Core clock tree                             skew 80 ps, insertion 350 ps        own check on the clock tree report
Supply                                      50 um bumps, checkerboard, no       own floorplan check (bump file and
                                            other feed                          supply pins)
Static IR drop                              3% at 1.25 x virus power            sign-off IR at 2.4%
SRAM power for IR                           2.5 mW and 1.5 mW as listed         the specification's limits
==========================================  ==================================  ==========================================

The bench run ``+test=virus`` prints the throughput figures, held to these goals:

=====================  ==================================================================  ===========
FIGURE                 Meaning                                                             Goal
=====================  ==================================================================  ===========
``doorbell_rate``      doorbell writes accepted per fabric cycle                           1.0 or more
``descriptor_rate``    descriptors per core cycle while every lookup hits                  1.0 or more
``trb_fetch_rate``     TRBs accepted on AXI R per core cycle, memory without gaps          1.0 or more
``hit_latency``        worst core cycles from the FIFO output to ``desc_valid``            10 at most
=====================  ==================================================================  ===========

Each rate is taken over at least 2,000 cycles.

Status
------

The RTL is frozen at 5f8cc21. Later RTL changes need a reason from a report, a review or a failing test.

The first synthesis of the full RTL gave 327,799 cells and 49,518 um2 with the macros, against the 9,000 um2 of
cells estimated above. The frozen RTL synthesizes flat to 199,050 cells with 36,290 flops, more than twice the
16,000 estimated, because the ring table with its per-ring control, the outstanding-descriptor table and the
per-interrupter state sit in flops with wide read multiplexers. The estimates above therefore do not hold for
this RTL.

The first full sign-off run (d976c83) routed the frozen RTL in the held core of 315.25 x 262.71 um. Its routed
database holds 35,547 um2 of cells with taps, the clock tree, repair and hold buffers, and 11,877 um2 of macros,
57.3% of that core. The outline is fixed from that run:

- Core area: (35,547 + 11,877) / 0.56 = 84,686 um2.
- At 1.2:1 on the row and site grid: 318.816 x 265.680 um (984 rows of 0.27 um), 55.99%.
- The die grows by 3.6 um in width and 3.0 um in height, so the bump array, centred on it, keeps six columns and
  five rows and moves by under 2 um.

Placed with the fixed outline, the same netlist fills 52.9% of the core before the clock tree, and the local
density of the padded registers is 41.9% against 47.4% over the free core (runs/fixed_outline_placement.rst).

Routed at the fixed outline in the sign-off run of eceb3e5 (runs/fixed_outline_signoff_run.rst), the same netlist
holds 35,291 um2 of cells with taps, the clock tree, repair and hold buffers, and 11,877 um2 of macros, 56.005% of
the core, 4.5 um2 over 56% before any repair after routing. The design is not yet routed clean; the open items
are listed in the README.

Synthesis since f852a5d keeps every register of the RTL under its own name, for the sign-off command's rtl check,
and gives 200,362 cells with 36,465 flops from the same RTL.
