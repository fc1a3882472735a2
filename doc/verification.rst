Alshain-XHCI verification
=========================

The top-level testbench drives ``alshain_xhci`` from its ports alone and checks it against a reference model written
from the Alshain-XHCI interface note. It runs on Verilator (``--binary --timing``), needs no DPI and writes no file.
Each run is chosen with ``+test=NAME`` and an optional ``+seed=N``. ``+period_ns`` sets the core clock period, and
the fabric clock is fixed at 2.5 ns. A run passes when its last line is ``BENCH PASS``. Every failed check prints a
line that starts with ``BENCH FAIL`` and says what was expected and what was seen. A watchdog ends any run that is
still going after 300 us of simulated time.

Testbench
---------

The bench is plain SystemVerilog, one package or module a file.

=============================  ===============================================================================
File                           Contents
=============================  ===============================================================================
``tb/xhci_tb_pkg.sv``          host memory (sparse, 16-byte words), address layout, TRB and context helpers,
                               memory and stream knobs, the time base, ``fail`` and ``note``
``tb/xhci_model_pkg.sv``       reference model: rings, slot mapping, register mirror, tags, event rings,
                               interrupters, fence and fault state
``tb/xhci_runs_pkg.sv``        guest software (contexts, rings, event rings, message table, register
                               programming, ERDP updates) and the twelve runs
``tb/ahb_master.sv``           AHB-Lite master: back-to-back transfers, IDLE and BUSY cycles, a second slave
                               that inserts wait states, response checks
``tb/host_memory.sv``          AXI4 memory: 64-cycle read latency, responses reordered across IDs, B delays
                               (B responses of one ID in write order), error injection, DECERR pages, stalls
                               on W
``tb/axi_checker.sv``          AXI4 protocol checks on every channel
``tb/protocol_engine.sv``      descriptor sink with ``desc_ready`` stalls, completions returned out of order
``tb/alshain_xhci_tb.sv``      clocks, pins, the block, the components above, watchdog
=============================  ===============================================================================

The guest and the runs live in a class, and the runs act at the falling edge of each clock, so everything they
drive is sampled by the block at the next rising edge. Every bench variable is set where it is declared, because the
gate-level runs start from random and all-ones states.

Host memory regions are placed high in the 64-bit space, so that a lost or stuck upper address bit shows up as a
wrong fetch, a wrong write address or a wrong TRB pointer in an event.

==================  =========================  ===============================================
Region              Base                       Layout
==================  =========================  ===============================================
Contexts            ``0x5A3C_C3A5_8000_0000``  1 MB a function, DCBA of function ``f``
Transfer rings      ``0xFFFF_FFFF_FE00_0000``  8 KB a ring, so bits 63:25 are 1 in every ring
Event rings         ``0xA5C3_3C5A_4000_0000``  64 KB an interrupter
Message table       ``0xC35A_A53C_0000_0000``  16 bytes an interrupter
Message targets     ``0x3CA5_5AC3_C000_0000``  64 bytes an interrupter
==================  =========================  ===============================================

Reference model
---------------

The guest writes contexts, rings and tables into host memory and tells the model, and the model then predicts what
the block must do from memory and from the register writes that were answered OKAY, in bus order.

- Descriptors. A descriptor is mapped to its ring by function, physical slot, root port and DCI through the slot table
  the guest programmed. Its TRB must be the next valid transfer TRB of that ring, following valid Link TRBs and
  toggling the cycle state where they say. The header must carry the physical slot and root port of the mapping, the
  function, a tag that no outstanding descriptor holds, and CErr and EP type from the context. No descriptor may
  leave while 64 are outstanding, for an endpoint that is not Running, or past a TRB that is not valid.
- Completions and events. Each completion accepted on ``cpl_*`` gives one event on the interrupter that the
  context names, in acceptance order, at ERBA + 16 times the enqueue index, with the producer cycle state. The
  event carries the TRB address, length and code, type 32, DCI and the guest slot from the reverse map. The code
  becomes 5, and CPL_ERRORS counts one, when slot or DCI differ from the descriptor, a reserved bit is set, or the
  reverse map entry is not valid or belongs to another function. A completion whose tag is not outstanding writes
  nothing and counts one.
- Event ring space. A descriptor reserves a place on its interrupter's ring. The model fails the block when reserved
  places and unconsumed events would exceed ERSTSZ - 1.
- Messages. A message must use the table entry of its interrupter (address, data, one beat, the four strobes at the
  address), must follow a read of that entry, must come only when IE is 1 and only after the B of at least one event
  that no earlier message announced. Two messages of one interrupter are at least (IMODI - 1) x 213 core cycles apart.
  When the block is idle, every event written with IE set has been announced.
- Context write-backs. A write to a context line is two beats with all strobes, changes no bits other than TR dequeue
  and DCS, and carries a dequeue pointer that the ring can stand at, no more than a few TRBs ahead of the last
  descriptor. A pointer at a valid Link TRB counts as the position that the Link leads to, because a ring let go for
  another endpoint can stand on a Link that it has not followed. When the block is idle, every ring that was rung has its context written back with TR dequeue at the
  first TRB not delivered and the matching DCS. A context write-back of a fenced function whose AW valid
  first appears more than 16 core cycles after the fence is an error, which leaves room for write-backs issued
  before it.
- Let-gos. A function may let a ring go for another endpoint only while each of its rings holds an endpoint and another
  endpoint waits for a ring. Neither the yield nor the restart pool shows at the ports, so for each function the model
  counts the endpoints that can hold a ring or wait for one. An endpoint counts while it holds a ring, from the context
  read that starts it to its write-back or a fence, after a doorbell until a context read that comes more than 16 core
  cycles later, and, when its context is Running, while it has TRBs written and not delivered, after a scan read of its
  slot until its next context read, and after a let-go that may have left it in the restart pool. A let-go counts as
  such unless the ring had read the TRB at the written TR dequeue since its start and found it invalid, which is how a
  ring goes idle. It stays counted until a context read that follows no doorbell of the endpoint and no scan of its
  slot, because an endpoint started from elsewhere can still wait in the pool. A write-back that leaves TRBs written and
  rung, of a ring that did not go idle, fails when no more endpoints of the function than it has rings were counted at
  any time from the ring's context read on. The let-go is not judged when a fence or a reset of its function falls in
  that time, or a SLOT_MAP write of it from 300 core cycles before the context read on. Nor is it judged when, from
  2,000 core cycles before the context read on, a doorbell of the function came to an endpoint whose ring had not been
  active for 16 cycles. Such a doorbell can leave an entry in the allocation queue that asks for a yield until the
  engine finds the endpoint's ring already active, a wait that no endpoint stands for.
- Registers. Every read is compared with the mirror, over the bits that are predictable (IP and IMODC are read and
  checked by the runs that drive them). Reset values, field widths, read-only registers, ignored offsets and the
  ERROR cases of the address map are all predicted.
- Fence and faults. After a fence takes effect the interface note lets up to seven descriptors of the function
  leave. The model allows only four (``FENCE_LEFTOVER``), which holds in our runs because every run that fences a
  function keeps ``desc_ready`` high. A fenced function writes no event, its doorbells are counted in FN_DROPPED,
  and FN_STATUS shows FENCED and the cause. An error response to a read or a write faults the function
  that owns the address, with cause 1.
- End state. When a run drains, every TRB that was written before a doorbell of its ring has been delivered, every
  predicted event has been written, and no descriptor is left without a completion.

Remap changes allow either mapping for 300 core cycles after the data phase of the SLOT_MAP write, as the interface
note permits, and the new one after that.

The block reads the context from memory whenever it starts working on an endpoint. After a fence is lifted, and after
the guest has changed the context of an idle ring, the model therefore takes TR dequeue, DCS, EP state, CErr and EP
type from the line in memory, and a context fill or write-back is matched to its ring by the line at which the ring's
context stands under the present DCBA.

The interface note promises that a fence holds up no other function, and gives no descriptor rate for a function.
We check the promise as a wait. A function holds a TRB when the TRB that one of its rings owes next has come back on
R with the contents that memory holds, and no beat of that ring without a valid TRB for its lap has come back since
the TRB was read. Such a beat is a barrier, and the block drops every beat of the ring still in flight when it
arrives, earlier ones in ring order too. While a function holds a TRB it must send a descriptor within
10 + 2 x (sum of w + 1 over the other open functions) core cycles. The 10 cycles are the hit latency of the interface
note, and the sum is one round of the other functions in each of the two prefetch banks. In the ``fence`` run the
four other open functions have weight 0, so the limit is 18 cycles.

The ``fence`` run ends with fences beside a function that shares its rings. A fence clears the restart pool words
of its function, and a cleared word keeps the number of its last owner. A let-go of another function that is
written into such a word in the cycle of a clear must keep its word, or its endpoint is never started again.
Functions 6 and 7 keep 24 endpoints busy each, one a guest slot, each on a ring of two 128-TRB segments. An endpoint
gets 150 TRBs with its first doorbell, at most two of a function ahead of their first context read, and 60 to 100
more whenever it has delivered them all. Memory answers reads after 2 to 19 core cycles and writes with B 1 to 40
cycles after the last W beat, and takes AR, AW and W in 70% of cycles. ``desc_ready`` is high in 80% of cycles,
and completions follow descriptors within 60 cycles.

- Free words are taken lowest first. Function 6 starts first, so its waiting endpoints hold the lowest words.
- Function 7 is started next. When it holds all eight of its rings, before it lets one go, the guest stops
  writing for function 6 and fences it, which clears its words. For the next 2,000 core cycles the guest writes
  FN_FENCE of function 6 as 1, 1, 0 whenever fewer than four AHB writes wait, so a clear comes every six core
  cycles or so. Function 7's let-gos take the cleared words one after another, and each write of a word meets a
  clear in about a third of the cases.
- Completions of the fenced function are held across these writes. At the end the guest fences it once more, waits
  for its completions and write-backs, moves TR dequeue of its contexts past the TRBs written and lifts the fence.
- Every endpoint of function 7 must then deliver another TRB within 6,000 core cycles. It waits for at most the 16
  others of its function and its own turn, about 200 cycles each at these latencies.
- The same follows with the roles swapped, since function 7's endpoints now wait in the lowest words. At the end
  the guest stops writing, and every endpoint must deliver every TRB written and rung within 10,000 core cycles.
  The run fails at once for the endpoints still owing when the block has been idle for 2,000 cycles.

On the RTL of 86c0703 the clear did not wait for the write of a let-go's word, so it took the word from its new
owner. The run fails there without a seed argument and with ``+verilator+seed+1`` to ``+verilator+seed+3`` (with
``+verilator+rand+reset+2``), with 3 to 8 endpoints never started again, at least one in each round. For
example, without a seed argument::

    BENCH FAIL 28611.404 ns [fence]: fences of function 6 beside function 7: ring 45 (function 7 slot 37 DCI 9) delivered 0 of 1 TRBs in the 6008 core cycles after the fences, limit 6000

The interface note also promises that a doorbell is never lost, whatever the load of other functions or of its own,
and gives no time for it either. We check it as a wait under a doorbell load in which the other endpoints of each
function keep the allocation engine busy:

- Guest slots 0 to 6 of every function are mapped. Three endpoints on guest slots 0 to 2 deliver two TRBs each and
  are let go, and we wait for their write-backs. A fourth endpoint, on one of guest slots 3 to 6 that holds no other
  Running context, gets four TRBs that are not rung.
- The AHB master then writes a doorbell in every fabric cycle, to the 64 endpoints in turn (the four of function 0,
  then those of function 1, and so on), until every fourth endpoint has delivered its four TRBs.
- Memory answers reads after 64 core cycles and writes with B 8 cycles after the last W beat, ``desc_ready`` is
  high, and completions follow descriptors after 4 to 6 cycles.

Each fourth endpoint must deliver its TRBs within 40,000 core cycles of the first doorbell. Its guest slot has at
most three set bits ahead of it in the function's slot-scan bitmap (slots 0 to 2), and functions take turns, each
alternating between its queued doorbells and its bitmap, so the scan of that slot is taken within eight turns of
its function, 128 engine requests. Requests take about 240 core cycles each in this load, some 31,000 cycles for
128, and the bound leaves room for slower ones. The drain after each load may take up to 30,000 core cycles,
because each of the 48 let-go rings may then need an allocation of its own. The load is run once on empty rings
and once with short transfers, where the guest writes one TRB on each let-go ring just before its doorbell.

On the RTL of 921415c the ``virus`` run fails this check on empty rings, with 10, 7 and 11 of the 16 fourth
endpoints not served within the bound without a seed argument and with ``+seed=1`` and ``+seed=2``.

The ``ring_order`` run ends with endpoints that wait for a ring while every ring of their function is kept busy.
Memory answers reads after 2 to 340 core cycles and writes with B 1 to 120 cycles after the last W beat, and AR, AW
and W are taken in 70% of cycles. A busy endpoint gets four more TRBs and a doorbell whenever fewer than six of its
TRBs are not yet delivered, checked every 16 core cycles, with at most 16 AHB writes queued.

- Ninth endpoint. Eight endpoints of a function stream on its eight rings, and a ninth, on a guest slot of its own,
  gets three TRBs and a doorbell 500 core cycles after them (function 12) or once each of the eight has sent eight
  TRBs (function 13). Both forms run side by side.
- Scan without a ring. Five endpoints of function 14 stream. Then a sixth endpoint and two endpoints of guest slot 7
  get six TRBs, two more endpoints of slot 7 with higher DCIs get three, and the five doorbells go out back to back,
  so that the allocation queue fills and the scan of slot 7 finds no free ring for an endpoint. The sixth endpoint
  and the first two of slot 7 are then kept busy too. 2,000 core cycles later an idle endpoint of function 15 gets
  three TRBs and a doorbell.

Each waiting endpoint must deliver its TRBs within 10,000 core cycles of its doorbell. That allows eight rounds of
about 1,200 cycles, each a busy ring sending what it holds and the reads in flight (340 cycles), its context
write-back (B within 120), and the waiting endpoint's context read and TRB fetch (340 each). The endpoint of
function 15 must deliver within 2,000 cycles, one operation in the engine plus a context read and a TRB fetch. Every
busy endpoint must deliver within 10,000 cycles of the doorbell, and in the late form at most one of the rings that
were streaming at the doorbell may send nothing from 600 cycles after it to the end of the wait. On the RTL of
6279c9d both ninth endpoints and both short endpoints of slot 7 deliver nothing in 10,000 cycles, without a seed
argument and with seeds 1 to 8, and the endpoint of function 15 misses its 2,000 cycles on six of those nine runs.

The run ends with a function far beyond its rings. Function 9 keeps 18 endpoints busy, with reads answered after 64
core cycles, so that doorbells meeting a let-go overflow its queue and scans of its busy slots find no free ring.
Once sixteen of them have sent, two new endpoints of function 9 and three on a new guest slot are rung back to back,
and five doorbells of function 15 on five guest slots follow, overflowing its queue. Each endpoint of function 15
must deliver within 4,000 core cycles, which allows each of its three scans to wait about 750 cycles behind a scan
of function 9 that waits for a yield, plus two allocations. While software keeps writing, each of the 23 endpoints
of function 9 must also deliver, within 8,000 core cycles of the new doorbells, what it owed at them. Fifteen of
them wait for the eight rings, a turn costs about 300 cycles at this latency, and the work of function 15 holds the
engine for about 1,300 more. On a copy of the RTL of 9921416 with the scan's stop taken out by hand (the stop
condition tied low), four of the five endpoints of function 15 deliver nothing in 4,000 cycles, without a seed
argument and with seeds 1 to 8. On the RTL of 87e0a84 all five new endpoints of function 9 and ten of its busy ones
deliver nothing in 8,000 cycles without a seed argument, for example::

    BENCH FAIL 52876.436 ns [ring_order]: function 9 overloaded: ring 80 (function 9 slot 20 DCI 3) delivered 0 of 3 TRBs in the 8008 core cycles after the new doorbells, limit 8000

The ``ring_order`` run then checks the sharing itself, in four phases after a power-up of their own. The fourth phase
has a power-up of its own as well, because the 256 physical slots cannot hold the mappings of all four. With
``+phase=NAME`` (``sixteen``, ``21``, ``every`` or ``slots``) the run does only that phase after its power-up. While
more endpoints of a function have work than it has rings, each of them must be served while software keeps writing and
ringing, and the function must keep sending. Every 16 core cycles the guest writes more TRBs on each busy ring that has
too few not yet delivered and rings it, with at most 16 AHB writes queued. Every function of the run has four
interrupters with event rings of 4,096 TRBs, which the guest keeps consuming, and completions follow descriptors after 4
to 20 core cycles. In the first two phases memory answers reads after 2 to 340 core cycles and writes with B 1 to 120
cycles after the last W beat, and takes AR, AW and W in 70% of cycles.

==================  ======================================================================================  =======
Phase               Load                                                                                    Limit
==================  ======================================================================================  =======
Sixteen endpoints   Functions 9 and 12 side by side. On each, fifteen endpoints on guest slots 0 to 15      19,000
                    (four on slot 0, three on slot 3, two on slots 7, 13 and 15) stream on rings of one to
                    three segments, with six TRBs written and rung, then four more whenever fewer than six
                    are not yet delivered. 500 core cycles later a sixteenth endpoint on slot 15 gets
                    three TRBs and one doorbell. ``desc_ready`` is high in 80% of cycles.
21 endpoints        Function 3. Twenty endpoints, each on a guest slot of its own, stream on rings of one   20,000
                    64-TRB segment, with 24 TRBs written and rung, then eight more whenever fewer than 24
                    are not yet delivered. 500 core cycles later a 21st endpoint gets three TRBs and one
                    doorbell.
Every function      Every function keeps 9 or 10 endpoints busy on guest slots 48 to 55, 152 in all, on     29,200
                    rings of one 16-TRB segment, refilled as in the first phase, with DCIs that put at
                    most four of the contexts in one cache set. At most two endpoints of a function are
                    rung ahead of their first context read. Memory answers reads after 24 to 40 core
                    cycles and B after 4 to 12, and AR, AW and W are always ready.
Many guest slots    Functions 1 to 15 keep 22 endpoints busy each, DCI 15 and DCI 31 on each of eleven      43,000
                    guest slots, 330 in all, on rings of one 64-TRB segment, started as in the phase above,
                    DCI 15 first. Six TRBs are written at the start and four more whenever fewer than six
                    are not yet delivered, but only while the endpoint holds a ring whose context read
                    returned at least 16 core cycles before. Function 0 has eight endpoints, one a guest
                    slot, with 240 TRBs each and one doorbell. Memory answers reads after 2 to 4 core
                    cycles and B after 1 to 3, and AR, AW and W are always ready.
==================  ======================================================================================  =======

Each endpoint must deliver, within the limit in core cycles, the TRBs written before the last doorbell of its phase. In
the every-function phase the limit counts from the point at which every endpoint has had its first context read or
descriptor, and in the phase of many guest slots from the point at which the guest stops writing. In the every-function
phase every endpoint must also have been let go, its context written back, at least once between its first doorbell and
25,700 core cycles after the point, which shows that each function's rings are taken in turn. In the first three phases
no function may go more than 1,000 core cycles without a descriptor while one of its endpoints has TRBs written and not
delivered, because a ring that keeps its endpoint sends a TRB at least that often. Each phase ends with a drain and the
end-state checks.

The limits count the turns that an endpoint can wait behind, and then the fetches of what it owes. At the random
latencies a turn costs about 1,200 core cycles, as for the ninth endpoint above. With sixteen endpoints, eight wait,
and in each turn the other function's release or allocation (about 460 cycles) and a scan step of the other function
that waits for a ring (one drain and release, about 500) can come first, so eight turns take about 17,300 cycles.
With 21 endpoints, thirteen wait, about 15,600 cycles, and up to 31 owed TRBs need eight fetches.

In the last phase the endpoints are started before the point, so the limit counts turns after it. A turn is a
release and an allocation, and the engine does one operation at a time for the whole block. At these latencies the
release takes about 36 cycles: its line read in a bubble, which hits because no set holds more than four of the
phase's contexts, and a write-back that the next operation waits for, queued behind event writes on W. The
allocation takes about 140: offer and match, two bubbles, and a fill whose two beats can queue on R behind the other
39 reads of the tracker. We count 175 cycles a turn. An endpoint that is let go at the point before it has sent what
it owes can find every other endpoint of its function started ahead of it from the restart pool, so it needs a full
rotation of its function, 10 turns. Each other function takes at most one turn between two turns of one function,
which gives 160 turns, 28,000 cycles, and the owed TRBs then take about 1,200 more at a descriptor port that 128
rings share. A ring that holds an endpoint at the point is let go within the turn under way and eight more, 144
turns, plus about 500 cycles in which it sends the four TRBs it holds. The start is bounded by the same 29,200
cycles.

Ringing all the endpoints of the last phase at once would overflow each function's two-entry allocation queue, and
the remaining doorbells would each start a slot scan. Scans run one at a time for the whole block, so the phase
would then measure the scans instead of the sharing. The guest therefore rings at most two endpoints of a function
ahead of their first context read.

The phase of many guest slots is there for the restart pool itself. Free words are taken lowest first, so word 100 is
used only while endpoints of at least 101 (function, guest slot) pairs wait at once. Here each of functions 1 to 15 has
14 endpoints waiting once all are started, on some eight of its eleven slots. The guest writes only for endpoints that
hold a ring, because a doorbell to an endpoint in the pool takes it out of its word, so every endpoint keeps TRBs while
it waits. The two endpoints of a slot often wait together, and the let-go of the second then joins the word that holds
the first. 1,000 core cycles after the last start the guest stops writing (the point), and every endpoint must deliver
what it owes within 43,000 core cycles. An endpoint waits for at most the 13 other waiting endpoints of its function and
its own turn, with one turn of each other function between two of its function, which gives 240 turns of 175 cycles, and
the owed TRBs take about 1,000 more. The start must end within 66,000 core cycles. It is 330 first allocations, with a
restart from the pool between two of them in each function, up to 660 turns of the block at about 100 cycles a turn at
these latencies. Within ``ring_order`` it took 35,300 to 48,800 cycles without a seed argument and with
``+verilator+seed+1`` and ``2``. Descriptor gaps are not bounded in this phase, because after the point a function can
have all its rings waiting for turns of the engine.

On a copy of the RTL that prints the restart pool's words in use (not part of the bench), the phase holds up to 111
words at once without a seed argument, and a let-go joins a word that holds DCI 15 at each of words 96 to 108, word
100 once. On a copy whose word 100 drops DCI 15 whenever it is written, the phase fails with::

    BENCH FAIL 103808.757 ns [ring_order]: many guest slots: ring 280 (function 13 slot 61 DCI 15) delivered 0 of 8 TRBs in the 43008 core cycles after the point, limit 43000

Function 0 has no more endpoints than rings in this phase, so the model's let-go check judges every let-go of its
rings that leaves TRBs (Reference model). On a copy of the RTL in which function 0 asks for a yield whenever one
of its rings is active (the start term of its yield pick, ``g_yield`` in the prefetch unit), the phase fails with
fourteen such let-gos, the first::

    BENCH FAIL 13654.677 ns [ring_order]: ring 331 (function 0 slot 17 DCI 8) let go with 188 TRBs written and rung left (TR dequeue fffffffffe296340), while at most 8 endpoints of its function had work, a ring or a wait for one since its context read at core edge 4014

On the present RTL the check judges 61 let-gos in ``ring_order`` without a seed argument (81 with
``+verilator+seed+1``), 28 in ``fence`` and none in the other runs.

On the RTL of 87e0a84 the first two phases fail without a seed argument and with seeds 1 to 3, run on their own.
In the first phase one to three endpoints on slot 0 of functions 9 and 12 deliver nothing, and in the second four
to six endpoints of function 3 deliver none of their 24 TRBs. Within ``ring_order`` the same happened without a
seed argument and with seed 1, and the run then outlasted the watchdog, at that time 150 us. For example, without
a seed argument::

    BENCH FAIL 79812.081 ns [ring_order]: sixteen endpoints of function 9: ring 91 (function 9 slot 0 DCI 25) delivered 0 of 6 TRBs in the 19008 core cycles after the sixteenth doorbell, limit 19000
    BENCH FAIL 109984.476 ns [ring_order]: 21 endpoints of function 3: ring 134 (function 3 slot 29 DCI 4) delivered 0 of 24 TRBs in the 20008 core cycles after the 21st doorbell, limit 20000

The every-function phase passes on that RTL on the same four runs, because no function has more than 128/N + 8
endpoints with work, the most among which the rings of 87e0a84 are shared. The last endpoint is served 6,048 to
8,696 core cycles after the point and the last one let go 10,648 to 12,936 cycles after it. The phase of many guest
slots, with 22 endpoints with work in each function, fails there: run alone without a seed argument, the two
endpoints on slot 61 of every one of functions 1 to 15 are not started within the 66,000 cycles, for example::

    BENCH FAIL 80019.233 ns [ring_order]: many guest slots: ring 16 (function 1 slot 61 DCI 15) was rung and not started in the 66004 core cycles after the first doorbell, limit 66000

Each phase run alone with ``+phase`` and no seed argument, on the present bench:

=============  ================================================  ===============================
``+phase``     RTL of 87e0a84                                    RTL of 5cff6b0
=============  ================================================  ===============================
``sixteen``    fails, one endpoint of function 9 sends nothing   passes (24 us, 13.2 s)
``21``         fails, five endpoints of function 3 send nothing  passes (28 us, 12.3 s)
``every``      passes                                            passes (40 us, 21.2 s)
``slots``      fails, 30 endpoints not started in time           passes (69 us, 37.8 s)
=============  ================================================  ===============================

The times in brackets are simulated time and wall time on this machine, each with one other simulation running.

On the RTL of 38aa538 the first three phases pass without a seed argument and with seeds 1 to 3, and no function of
the first two went more than 480 core cycles without a descriptor. In the every-function phase the start sent at
most three slot scans, and the block needed 80 to 86 core cycles for each write-back after the point, about half the
175 counted for a turn. The three phases took 37 to 38 s of wall time on this machine as a run of their own.

=====  ===========================  ============  ==================  ===========  ===========  ===========
Seed   Sixteen endpoints, 9 and 12  21 endpoints  Start (slot scans)  Last served  Last let go  Write-backs
=====  ===========================  ============  ==================  ===========  ===========  ===========
none   14,024 and 12,456            15,272        16,164 (0)          7,640        9,824        89
1      13,824 and 12,208            11,368        16,440 (3)          8,248        8,880        103
2      12,408 and 14,424            11,936        15,058 (0)          9,488        10,896       116
3      12,800 and 14,776            12,720        15,082 (0)          7,808        10,760       97
=====  ===========================  ============  ==================  ===========  ===========  ===========

The first two columns give the core cycles from the last doorbell to the last endpoint served. The start is counted
from the first doorbell of the every-function phase, and the last three columns from its point.

The frontend micro-architecture note bounds the IMODC reload at 130 core cycles after the message write. Normally a
reload rides on a completion of its own interrupter or is queued behind an empty register queue, and only a slot
that has waited 108 cycles in SLOT_LOAD forces its reload. The ``interrupts`` run builds the case in which only that
forced reload can act:

- Four interrupters of function 4 (IE 1, IMODI 16) each have one descriptor out with its completion held, and eight
  rings of functions 8 and 9 (interrupters with IE 0) take the other 60 tags with their completions held too.
- Memory answers reads after 16 core cycles and takes AW and W in 30% of cycles, so the blockers' descriptors
  outrun the event writes and their completions queue at the port.
- Register writes to idle interrupters start, one in every fabric cycle, and the four held completions are let go,
  then 16 core cycles later the 60 others. The four messages come close together, so all four message slots wait
  in SLOT_LOAD at once.
- The writes and the completions of functions 8 and 9 go on until IMOD of the four interrupters has been read, at
  least 769 core cycles after the last message. The run fails if ``cpl_valid`` was low in any cycle of that time.

A reload at edge L gives IMODC = IMODI minus the ticks after L, so with L between the message edge and 130 cycles
later, the value read is bounded on both sides from the edges at which the read was issued and answered. A slot
whose reload is never forced keeps IMODC at 0 until the load stops.

The model is reset when ``rst_core_n`` is seen low, not when a run asks for the reset, because the block may still
send an event, a message or a descriptor at the clock edge in between. A ring set up with DCS 0 starts with every
unproduced slot holding cycle bit 1, as software leaves a ring on its second lap, so a zero word is never taken for
a valid TRB.

The runs ``reset_core``, ``reset_fabric`` and ``power_up`` check the first access after their reset in the same way.
From the first fabric cycle after the reset, we write IMOD of the last interrupter of each function in turn and read
it back after every write answered OKAY, until a read is served. These interrupters carry no traffic in the three
runs, so the writes disturb nothing the block is working on. DCBA is not used for this step because software may not
write it while the function has an active ring. Every write answered OKAY must take effect and every write answered
ERROR must not, so the write of the first cycle is either refused or applied, never answered OKAY and lost. DCBA_LO
of every function is then read, which shows that it was kept through a fabric reset and cleared by a core or power-up
reset.

AXI and stream checks
---------------------

- AR, AW and W hold valid and payload until ready, across a core reset as well. ``desc_valid`` does the same until
  ``desc_ready``.
- Bursts are one or two beats, reads are 16-byte aligned, writes are 4-byte aligned, and nothing crosses 4 KB.
- W beats follow the AW order and WLAST marks the last beat. A beat owed across a core reset and first driven more
  than eight core cycles after ``rst_core_n`` falls must have WSTRB = 0.
- Each outstanding read has its own ARID, and no more than 40 reads are outstanding.
- A context fill is not issued while a write-back of that line has no B. The one-beat reads of a slot scan are
  exempt, because they take only EP state, which the write-back carries as it was read.
- A TRB fetch of the first TRB of a 4 KB page follows the return of a valid transfer TRB at the end of the previous
  page of that ring, and never follows a Link TRB there. A fetch at the TR dequeue pointer that the model expects
  next is exempt from the first rule, because the block starts a ring at TR dequeue from the context (after a core
  reset, for example) and owes no TRB before it.
- From eight core cycles after ``rst_core_n`` falls until 256 cycles after it rises, no new AR or AW valid,
  ``desc_valid`` or ``cpl_ready`` may appear.
- AHB: ERROR is the two-cycle response, and the slave is ready and OKAY whenever it owns no data phase.

Runs
----

The review items are those of the Alshain-XHCI design review.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - Run
     - Drives
     - Checks and review items
   * - ``basic``
     - Reset values of every register kind, three write patterns (all ones, random, zero), each function's
       FN_WEIGHT written with f and then 15 - f, wrong sizes, interrupters and doorbells beyond the function's share, IDLE, BUSY and SEQ transfers, a second slave with wait states in front of a transfer, then
       a smoke transfer on two rings (one of three short segments) with messages, IP cleared by writing 1, and a
       second round that starts from the written-back contexts
     - Register mirror, AHB responses, FN_DROPPED counting only real transfers, every model check; R4, R13
   * - ``virus``
     - All 16 functions, four rings each on two guest slots, every ring starting at slot 0 and half of them ending
       with a Link at a 4 KB boundary, 64 interrupters with IE set (IMODI 1 while priming, 40 from just before the
       window), a doorbell in every fabric cycle for 2,400 fabric cycles, TRBs with random payload refilled as they
       are delivered, 64-cycle memory latency. After the figures, the doorbell load described above, on empty rings
       and then with short transfers, each followed by a drain. Last, 64 new rings on the same slots, two of each
       function with four 64-TRB segments starting 16, 32 or 48 bytes past a 64-byte boundary and two with one
       255-TRB segment at 32-byte alignment, so that single-beat refills load the banks unevenly, with a doorbell in
       every fabric cycle for 800 fabric cycles
     - The figures below, every moderation counter running through the window and reading back close to the value
       its last message predicts, every model check; in the doorbell load every fourth endpoint served within
       40,000 core cycles; on the new rings a hit latency of at most 10; R10, R11, R14, R19
   * - ``reset_core``
     - Short TDs on eight rings, four of them running over the end of a 4 KB page, so that rings go idle often; W
       held after the first beat of a context write-back and
       ``rst_core_n`` asserted there, an AHB read in flight; writes from the first fabric cycle after reset; the same
       rings started again from memory. Then all eight rings of function 14 hold four TRBs each on an interrupter
       without an event ring, a SLOT_MAP write flushes their contexts, and the event ring is set up with context
       reads answering 120 cycles late, so that every first grant misses; a second core reset one cycle after the
       last fill read; registers programmed again and the same endpoints rung, with those of functions 0 to 3. Last,
       the same traffic with every B returned 600 to 1,500 core cycles late, a third core reset of 3 to 30 cycles
       while event writes and context write-backs wait for their B, and FN_STATUS polled from the first fabric cycle
       after it
     - Owed beat with WSTRB = 0, ports closed during the walk, AHB ERROR until the walk ends, registers and slot table
       back to 0, the first access served normally, events after the reset, a context fill for every flushed ring
       within 4,000 core cycles, the reads outstanding at the second reset answered, delivery from the contexts in
       memory after it; at the third reset at least one write-back without B, no OKAY while a write from before the
       reset lacks its B or a read its R, an OKAY within 6,000 core cycles; R1, R6
   * - ``reset_fabric``
     - Last TRBs and doorbells of eight rings, and register writes, streaming when ``rst_fabric_n`` falls, with
       ``desc_ready`` low; ``desc_ready`` raised during the reset; a write in the first fabric cycle after it; then
       all eight rings of functions 2, 5, 11 and 12 at once, with weights 4, 12, 13 and 10, at most two doorbells
       of a function waiting for allocation, then 600 cycles with ``desc_ready`` high half the time. Then twelve
       fabric resets of 6, 14 or 22 cycles, each 1 or 6 fabric cycles after a SLOT_MAP read of one function was
       issued behind 6 or 10 SLOT_MAP writes of another, so that the read waits in the remap queue
     - Slave ready and OKAY in reset, descriptors keep leaving during it, writes answered OKAY before it take effect,
       the first access either ERROR or applied, no doorbell lost, each of the 32 rings delivering in an 800-cycle
       window, no function granted more than ``w + 1`` times in a row while another holds TRBs in both banks; after
       each of the twelve resets FN_STATUS answering OKAY within 400 fabric cycles, then FN_STATUS, PORT_MAP 0 to 3
       and the SLOT_MAP entry each returning its own value, and at least one reset cutting a read in its wait
       states; R2
   * - ``power_up``
     - Twelve rings with 150-cycle memory latency and W stalls, both resets asserted together with at least ten reads
       outstanding, the interconnect reset with them
     - AXI valids, ``desc_valid`` and ``cpl_ready`` low six cycles into the reset, the first access after it, normal
       operation afterwards with no response to the old reads; R17
   * - ``fence``
     - Six functions busy; FN_FENCE written for one of them with its reads in flight and its completions held; five
       doorbells to it; SLVERR on a TRB fetch of another; both released. Then three endpoints whose contexts the
       guest changes while their functions are fenced: TR dequeue moved past three written TRBs of an idle ring;
       DCBA moved to a base whose line holds another TR dequeue, CErr and EP type; TR dequeue moved past the TRBs
       left on a ring that was active at the fence. Last, functions 6 and 7 with 24 endpoints each sharing their
       rings, function 6 fenced over and over while function 7's let-gos take the pool words it left, then the
       roles swapped
     - At most four descriptors after the fence (``desc_ready`` high), no event for it and no write-back started
       after it, FN_STATUS, FN_FENCE, FN_DROPPED, every other function sending a descriptor within 18 cycles while
       it holds a TRB, restart after release from
       the context in memory; on each changed endpoint a context read at its line before the first descriptor,
       exactly the TRBs after the new TR dequeue with the new CErr and EP type, and no write to the line at the
       old base; beside the fences every endpoint of the other function started again within 6,000 core cycles,
       and at the end every TRB written and rung delivered
   * - ``remap``
     - A ring run once to idle, then busy again with its completions held, a fill of a second ring of the slot in
       flight (94-cycle fill latency), the SLOT_MAP write to a new physical slot and port, then a second guest slot
       mapped to the same physical slot; a ring of function 0 run to idle, its CErr and EP type changed in memory,
       its slot remapped and the ring started again. Then three bursts of back-to-back writes on an idle block:
       SLOT_MAP writes of two or three functions that hold no cached context (once with an FN_WEIGHT write
       between), the SLOT_MAP write of an unmapped guest slot of another function, and one or four doorbells to
       that slot
     - Either mapping within 300 cycles and the new one after, completions with the old slot get code 5, the
       advanced dequeue pointer kept, the later write owns the reverse map, the remapped idle context read again
       and its new CErr and EP type in the descriptors; R7. Every doorbell behind the queued SLOT_MAP writes
       served, and FN_STATUS 0
   * - ``event_full``
     - Eight functions busy, one interrupter with ERSTSZ 8 that the guest does not consume, then ERDP writes
     - Exactly seven descriptors for the full ring, the others above 0.5 descriptors a cycle, ERDP writes without wait
       states free the ring; R3
   * - ``miss``
     - Eight functions of hot rings and four victim rings blocked by full event rings, each victim in a context set
       that holds no hot context. In each of two rounds (fills answered first, then TRB reads first) four other
       functions ring 32 new endpoints once each, eight in the set of every victim, with at most two doorbells of a
       function waiting for allocation. The victims are freed by ERDP once every churn ring has delivered
     - A victim context filled again in each round, each victim TRB once and in order, every churn ring delivered
       within 20,000 core cycles, hit latency under misses at most 10; R8, R9, R22
   * - ``ring_order``
     - Doorbells 0 to 60 cycles after the refill of the same TRB was issued (read held 150 cycles); the first TRB of
       a TD published last, with and without a refill in flight; a Link at the end of a page whose next page answers
       DECERR; a ring across a 4 KB boundary; on both, the read that ends the page held 150 cycles; three segments
       starting mid-segment with DCS 0; DCI 0; a Stopped endpoint; twenty coalescing doorbells; doorbells while
       rings are let go. Then two idle endpoints whose contexts the guest changes: EP state set to Running after a
       doorbell to the Stopped endpoint was discarded, and TR dequeue moved past three written TRBs after the
       let-go's B. Last, 24 rounds on one ring with reads answered 20 cycles after AR with the data as at AR: TRB k
       written and rung, and TRB k + 1 written and rung 16 to 27 cycles (in turn) after the read of its slot was
       issued, so that the doorbell meets the stale beat and the let-go. Then endpoints waiting for a ring while
       every ring of their function is busy: a ninth endpoint of two functions, a slot scan that finds no free
       ring followed by a doorbell of another function, and a function with 18 busy endpoints and five more rung
       while software keeps writing. After a power-up, sixteen endpoints with work on each of functions 9 and 12,
       21 on function 3, then 9 or 10 on every function at once, started at most two ahead of their allocation,
       software writing and ringing throughout (Reference model). After another power-up, 22 endpoints on eleven
       guest slots of each of functions 1 to 15, written only while they hold a ring, and eight endpoints of
       function 0. ``+phase=NAME`` runs one of these phases alone
     - Every TRB once and in order, no read of the unmapped page, no fault; on each changed endpoint a context read
       before the first descriptor and exactly the TRBs after the new TR dequeue; TRB k + 1 sent within 400 cycles
       in every round; waiting endpoints served within 10,000 cycles and the other function's within 2,000, while
       the busy ones keep sending; in the overloaded function every endpoint served within 8,000 cycles while
       software keeps writing, and the other function's within 4,000; in the sharing phases every endpoint
       delivers what it owed within 19,000, 20,000, 29,200 and 43,000 cycles, in the third one every endpoint let
       go at least once, in the first three every function sends a descriptor at least every 1,000 cycles; no
       let-go of function 0 with TRBs left; R5, R12, R18, R20
   * - ``faults``
     - Completions with wrong slot, wrong DCI, a reserved bit, another function's slot and an unknown tag; a doorbell
       to an unmapped guest slot; a malformed TRB after five valid ones; a context naming interrupter 4; DECERR on a
       context fill; SLVERR on a context write-back of function 8; all released and rung again
     - CPL_ERRORS and code 5, FN_STATUS causes 3, 2, 2, 1 and 1 read for every function, FN_DROPPED, nothing
       delivered from or after the malformed TRB, other functions unaffected, restart after release
   * - ``interrupts``
     - Event B held 300 cycles, an interrupter with IE 0, continuous events at IMODI 3, IP cleared by writing 1,
       write-back B held 400 cycles while the same rings are rung again. Beside them, functions 11 and 14 each
       hold five rings on an interrupter without an event ring, so a sixth endpoint takes the sixth ring of the
       function and holds four TRBs on its own such interrupter. Function 11 then gets its event ring, after a
       wait of 200 core cycles so that the cache bubbles of function 0's let-go write-backs and context reads have
       ended, and function 14 gets a SLOT_MAP write first. Then the reload under load described above. Last, all
       eight rings of function 13 activated on its interrupter 0 and held with ``desc_ready`` low while a ring of
       function 12 is activated on interrupter 1
     - Message only after the B of its event, none with IE 0, spacing, IMODC at or below IMODI, IP, fills after the
       write-back B, the four held TRBs of function 11 leaving within six cycles, the four of function 14
       delivered after the flush; under load every IMODC loaded within 130 core cycles of its message; the held
       TRBs of function 13 giving their events on interrupter 0; R4, R21

Figures
-------

The ``virus`` run prints six figures. Its window starts 40 fabric cycles after a queue of 2,700 doorbell writes has
begun to stream and lasts 2,400 fabric cycles (6 us, about 5,100 core cycles). ``virus_start_ns`` and
``virus_end_ns`` are the ends of that window, and the power analysis takes its activity from it.

=====================  ==========================================================================================
FIGURE                 Measured as
=====================  ==========================================================================================
``doorbell_rate``      doorbell writes answered OKAY in the window, over fabric cycles in the window
``descriptor_rate``    descriptor handshakes in the window, over core cycles in the window, with ``desc_ready``
                       held high. The log gives the number of context fills in the window, which is 0 when every
                       lookup hits.
``trb_fetch_rate``     TRB beats accepted on R, over the core cycles in which the memory offered a TRB beat. The
                       memory sends beats back to back whenever a read is due, so this is the share of offered
                       beats that the block took at once. The log also gives R beats per core cycle.
``hit_latency``        worst latency of a doorbell that hits, as defined below
``virus_start_ns``     start of the window
``virus_end_ns``       end of the window
=====================  ==========================================================================================

A doorbell counts as a hit when the TRB that its ring owes next had already come back on R, with the contents that
memory holds, at the data phase of the doorbell. The context side cannot be seen directly, and the log line of the
window shows whether any context was filled in it. Doorbells whose ring has not yet received its next TRB are skipped and counted in the log, as are samples
taken while ``desc_ready`` was low. The latency of a hit is the number of core rising edges from the fabric edge
that ends the doorbell's data phase up to the edge at which ``desc_valid`` first shows the next descriptor of that
ring, minus 2.

A hit in the interface note's sense also needs that TRB to stay in the prefetch buffer, so a doorbell whose next TRB
came back on R but was dropped and fetched again before its descriptor is no hit. The block drops a beat that finds
the refill buffer full, as the lookup note describes. At the ports such a drop shows as a second read of the TRB
on AR, so the bench skips a doorbell when the latest read of its next TRB had not returned at the data phase, or
when that TRB is read again before its descriptor. The log of the ``virus`` run gives their number among the
skipped doorbells.

The FIFO crossing cannot be seen from the ports, so we bound it. The write enters the FIFO at the earliest at the
fabric edge that ends its data phase, and its write pointer must pass the two synchronizer flops of ``clk_core``
before the entry can be read. The entry therefore cannot leave the FIFO before the second core edge after that
fabric edge, and those two edges are subtracted. Any register stage on the fabric side in front of the FIFO stays in
the figure, so it is an upper bound on the latency from the FIFO output. The ``miss`` run measures the same way
under misses of other rings and fails above 10.

Running the bench
-----------------

The bench is built with the RTL file list, the SRAM models in ``models/`` and the kit's models of
``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_256x32``, which must write the word rather than OR it into the
array (sign-off corrects this, and local runs use a corrected copy under ``build/``). Local runs also need a model of
``ICGx1_ASAP7_75t_L``. The time unit is 1 ns with 1 ps precision (``--timescale 1ns/1ps``).

::

    verilator --binary --timing -j 4 --timescale 1ns/1ps --top alshain_xhci_tb <models> <rtl files> <tb files>
    obj_dir/Valshain_xhci_tb +test=virus +period_ns=1.176

``+trace`` prints every AHB transfer, AXI address, write burst, descriptor and completion, which is the quickest way
to follow a failure. With ``+test=ring_order``, ``+phase=NAME`` runs one sharing phase alone after its power-up.

Limits
------

- The let-go check of the model counts every endpoint that might hold a ring or wait for one, so it can only fail
  a function that has at most as many endpoints busy as rings, and it does not judge a function's let-gos near
  doorbells that may have been queued behind an allocation. In the sharing phases the guest rings busy endpoints
  all the time, so most let-gos there are not judged. Function 0 of the phase of many guest slots is the case
  built for it.
- The fences beside a sharing function do not aim at single let-gos, whose pool writes the ports do not show. They
  rely on the fenced function's cleared words lying lowest in the pool and on a clear every six core cycles or so,
  which meets about a third of the let-gos that take such a word. On the copy of the RTL of 86c0703 that prints
  the pool's words, 14 and 13 let-gos took a cleared word in the two rounds without a seed argument, and five of
  them met a clear.
- The bench cannot see how many restart pool words are in use. The figure for the phase of many guest slots comes
  from a copy of the RTL that prints it, and from a copy whose word 100 drops DCI 15, which the phase catches.
- The bench takes far longer than the 40 s of runs that the sign-off command asks for. On this machine, with the
  local build and two simulations at a time, the twelve runs took 263 s, against 224 s before the fences beside a
  sharing function and the phase of many guest slots. ``fence`` took 18.0 s against 8.0 s (33 us of simulated
  time against 14 us) and ``ring_order`` 110.1 s against 83.7 s (191 us against 131 us). Every word of the pool
  needs a let-go of its own, and the engine takes about 100 core cycles for each start with its let-go, so the
  phase of many guest slots cannot reach 100 words much faster.
- Values are two-state. Unknowns after reset are the subject of the four-state reset simulation and the gate-level
  runs from random and all-ones starts.
- PORT_MAP is not changed while traffic runs, and FN_DROPPED and CPL_ERRORS are not driven to saturation.
- The ``virus`` window opens 40 fabric cycles after the doorbells resume from a pause, while the prefetch still
  holds the TRBs that it fetched in the pause. Its ``descriptor_rate`` therefore counts TRBs fetched before the
  window and is higher than the rate that the block sustains on the same rings: 0.9821 in sign-off of c85549d,
  against 0.956 sustained at IMODI 16 to 31 (runs/descriptor_rate.rst). In that measurement the first 3,000 cycles
  after the doorbells resume give 0.982 to 0.983, and the rate settles about 7,000 cycles in.
- Grant shares by weight are not checked, because the block does not keep them. In the 800-cycle window of
  ``reset_fabric`` the four functions send about the same number of descriptors whatever their weights (179, 188,
  191 and 200 for weights 4, 12, 13 and 10 with ``+verilator+seed+1``). R carries at most one TRB a cycle, so the
  prefetch buffers are refilled no faster than grants empty them. A ring is granted slot by slot across the two
  prefetch banks, so all rings of a function can end up waiting for the same bank. When every other function waits
  for the bank that a cycle does not serve, a new round starts and the function whose rings suit that bank is
  granted again.

  We check the bound on runs that the interface note states instead. In a second window of 600 cycles,
  ``desc_ready`` is high half the time, so the buffers fill and grants set the pace. A grant counts as contested when
  another of the four functions held TRBs in both banks at every descriptor from the seventh before it on, because
  the descriptor port has seven credits and a descriptor was granted after the seventh one before it had left. A
  run of contested grants of one function may not exceed ``w + 1``. On the RTL of d6291cc the longest contested runs
  reach exactly 5, 13, 14 and 11 for most seeds, and never more, without a seed argument, with seeds 1 to 20 and
  from a start of all ones.
- The case of R9 needs the block to evict the context of a ring that still holds prefetched TRBs. The ``miss`` run
  fails when no victim's context is filled a second time in a round, rather than passing without the case.
- Allocation throughput is not specified, and the block serves one context fill at a time, so churn spread over all
  64 sets does not evict a victim within the run. The ``miss`` run therefore picks its endpoints with the set mapping
  of the lookup micro-architecture note (entry bits 5:0, the DCI shifted up by one and 39 times the function, XORed).
  If that mapping changes, the run fails its coverage check.
- ``ring_order`` fails with ``+verilator+seed+3 +verilator+rand+reset+2`` on the RTL of 24265ec and later, at the
  late ninth endpoint of function 13::

    BENCH FAIL 21974.301 ns [ring_order]: ninth endpoint of function 13 rung late: 2 busy rings sent nothing from
    600 to 1600 core cycles after the doorbell, at most one may be let go: 0 0 - - 5 15 21 11

  The run's trace shows three let-gos of function 13 in that time, with context write-backs 340, 632 and 912 core
  cycles after the doorbell, each for the endpoint that the let-go before it had left waiting. Nine endpoints with
  work on eight rings ask for exactly that rotation. The check assumes that a turn takes about 1,200 cycles, so that
  at most one busy ring stops in its window, and these turns took about 300, with reads answered early. We keep the
  check as it stands and list the seed as a miss. The run passes without a seed argument, the sign-off
  configuration, and with seeds 1 and 4, and the RTL of 9c9ee3f passes seed 3.
- A fault found at fetch time may stop earlier TRBs of the same ring that were fetched but not yet granted, as the
  interface note allows. The ``faults`` run therefore checks only that nothing from the malformed TRB onwards is
  delivered.
- With the bench of a426944, six mutants of the sign-off draw on the RTL of a426944 survived. With the bench of
  8b5f1ce, five survived (26 of 30 caught over all modules, 19 of 20 in control logic). The run bound of
  ``reset_fabric`` now catches the credit-count bit below, so four survive (27 of 30 and 19 of 20). They were
  judged, by reading the RTL and the interface note rather than by a proof, to change nothing that the interface
  bounds:

  - the interrupter SRAM's chip enable held at 1 adds reads whose data no stage takes, and during the clear walk
    writes zeros over rows that are already zero;
  - a ring offset of 6 read as 7 in the lookup's match of queued doorbells only makes the neighbouring ring fetch
    once more, because a doorbell queued before its ring existed is already covered by the ring's first fetch;
  - one inverted stage of the fetch pick's prefix OR moves where the fetch rotation starts, and the order of fetches
    between rings is free;
  - the fill request held at 0 in the context cache's job-ring logic only skips a load of the ring number that every
    ring fill repeats before using it. The ring number is loaded under the same conditions in the cycle that a ring
    fill starts, and it is read only when that fill ends, so no output changes. The mutant check of 8a5c6ea
    proved this mutant equivalent and drew another in its place (20 of 20 in control logic). In the check of
    921415c, on a loaded machine, the proof did not end within its time, and the mutant stayed a survivor (19 of
    20).

  The credit-count mutant holds bit 2 of the grant count of function 12 at 0 (rtl/arbiter.sv, line 321), so the
  count wraps from 3 to 0 and a function of weight 4 or more never runs out of grants in a round. No check of the
  grant shares caught it, for the reason in the item on weights above. On a copy of the RTL with that bit held at
  0 by hand, ``reset_fabric`` fails without a seed argument, with seeds 1 to 20 and from a start of all ones, with
  contested runs of function 12 (weight 10) of 12 to 28 grants, for example::

      BENCH FAIL 8633.006 ns [reset_fabric]: function 12 got 12 grants in a row while another function held TRBs in both banks, weight 10

  The mutant check on the bench of this change reports it as caught by ``reset_fabric`` with the same line.

  The mutant that ``reset_core`` now catches is reported at the reset branch of a ring's fill-wait flag in the
  prefetch unit (rtl/trb_prefetch.sv, line 1188 of a426944), but it does not remove the reset. It holds the flag's
  next value at 0 for ring 118, the seventh ring of function 14, so the flag is never set. A miss on that ring then
  never asks the context cache for its fill, and the ring is granted and misses again without end. No run had let
  that ring miss. The second part of ``reset_core`` makes every ring of function 14 miss and requires a fill for
  each before its second core reset. On a copy of the RTL with the flag of ring 118 held at 0 the run fails, from
  a start of zeros and of all ones, with::

      BENCH FAIL 12532.407 ns [reset_core]: ring 14 (function 14, DCI 8) got no context fill after its flush, 0 of 4 TRBs delivered in 4000 core cycles

  Ring 14 is the bench's number for that endpoint. The mutant check on 8b5f1ce reports the mutant as caught by
  ``reset_core`` with the same line at 12025.120 ns.

  A lost reset of the same flag, removed by hand on another copy, passes all twelve runs from a start of all ones
  with ``+verilator+seed+1``, and ``reset_core`` also from zeros. We take it to be equivalent at the ports. The
  ring state resets to free, so the flag clears in the first cycle after the reset, and in that cycle the clear
  walk holds the context cache idle and no ring is active to be granted.

  With the RTL that reads every context at its start, the check on 65faff3 found two more control mutants that no
  run caught (27 of 30 and 17 of 20, the job-ring mutant above being the third). Both are caught now:

  - The flag that marks a function as holding cached lines is cleared whenever no flush is taken, instead of when
    one is (rtl/ctx_cache.sv, line 944). A discard walk then ends at once and leaves the function's lines valid, so
    a let-go line that is still dirty is written back after a DCBA write, at the new base. The ``fence`` run now
    lets six rings of function 13 go together while context write-backs wait 400 cycles for their B, so the four
    write-back trackers are full and the last lines wait in the clean queue, and then writes DCBA. It fails if
    every write-back was issued before the DCBA write. With the mutant it fails with::

        BENCH FAIL 12290.534 ns [fence]: context write-back at 5a3cc3a580d094a0, which is the context line of no endpoint under the present DCBA

  - The cancel term is inverted in the eligibility that ring 93 keeps after a grant (rtl/trb_prefetch.sv, line
    1204), so the ring is not granted in the cycle after a grant. Ring 93 is the sixth ring of function 11, for
    which the ``interrupts`` run checks that four prefetched TRBs leave within five cycles. A doorbell queued
    behind an allocation can be served out of order, though, and the sixth endpoint had taken another ring. It is
    now rung once the other five hold their TRBs, which adds no time to the run, and with the mutant the run fails
    with::

        BENCH FAIL 3489.516 ns [interrupts]: four prefetched TRBs of one ring left over 10 core cycles

  Both lines come from the sign-off's mutated netlist of 65faff3, built with this bench. The mutant check of
  3e2cdf2 reports both as caught, with 27 of 30 and 19 of 20.
- The ``fence`` run used to require 40 descriptors from each open function while function 2 was fenced. That
  figure was the bench's own. It passed with ``+verilator+seed+1`` and ``+verilator+seed+2`` but failed without a
  seed argument (39 and 38 from functions 1 and 3) and for 11 of the seeds 1 to 20, down to 24. The count does not
  depend on the start state (zeros, ones and random starts give the same counts for a seed), only on the random
  memory latency, in three ways that the interface note leaves open:

  - The block serves one context fill at a time, and each takes a read of 90 to 150 cycles, so the second ring of
    a function may not be active when the fence is written. ``wait_running`` needs only eight descriptors of a
    function, which its first ring gives. With seed 16, the second ring of function 0 had its context read about
    420 core cycles after the fence write and sent 4 descriptors in the window.
  - A ring holds four TRBs and gives at most four descriptors a memory round trip, about 100 to 160 cycles here.
    The prefetch depth is not seen at the ports.
  - A ring of two 32-slot segments loses a round trip at each Link TRB, because the block drains it before it
    follows the link.

  The run now checks the wait above instead and prints the counts. On the RTL of d6291cc the longest wait is 9 to
  15 cycles without a seed argument and over seeds 1 to 80, and from starts of ones and of random values. On a copy
  of the RTL whose arbiter closes every function for 24 cycles after a fence, the run fails without a seed argument
  and with seeds 1 to 3, with waits of 20 to 32 cycles.
