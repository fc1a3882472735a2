Alshain-XHCI interface
======================

This note specifies what is seen at the ports and registers of ``alshain_xhci``, fully enough to verify the block
from it. The parameter ``NUM_FUNCTIONS`` (N, 8 to 16, built at 16) sets the share of each virtual function:

==========================  ============  ========
Quantity                    Formula       At N=16
==========================  ============  ========
Rings per function          128 / N       8
Interrupters per function   64 / N        4
Guest slots per function    1024 / N      64
Guest root ports            4             4
==========================  ============  ========

Function ``f`` owns rings ``f*128/N`` onwards, interrupters ``f*64/N`` onwards and slot table entries ``f*1024/N``
onwards, and can never use another function's share.

Ports
-----

Every input is registered at the port and every output comes from a register. No path runs from an input port to
an output port.

==================  ===  =====  ==========  ===================================================
Port                Dir  Width  Clock       Use
==================  ===  =====  ==========  ===================================================
``clk_core``        in   1                  core clock, 850 MHz
``rst_core_n``      in   1      async       core domain reset, active low
``clk_fabric``      in   1                  fabric clock, 400 MHz, asynchronous to ``clk_core``
``rst_fabric_n``    in   1      async       fabric domain reset, active low
``test_mode``       in   1      static      0 in functional mode, 1 in scan shift
``scan_en``         in   1      static      0 in functional mode, 1 in scan shift
``scan_in``         in   16     both        chains 0 to 13 on ``clk_core``, 14 and 15 on ``clk_fabric``
``scan_out``        out  16     both        as ``scan_in``
``ahb_hsel``        in   1      fabric      AHB-Lite slave select
``ahb_haddr``       in   15     fabric      byte address bits 16:2
``ahb_htrans``      in   2      fabric      bit 1 marks a transfer; bit 0 is not used
``ahb_hwrite``      in   1      fabric
``ahb_hsize``       in   3      fabric      only 2 (word) is accepted
``ahb_hwdata``      in   32     fabric
``ahb_hready``      in   1      fabric
``ahb_hreadyout``   out  1      fabric
``ahb_hresp``       out  1      fabric      1 is ERROR
``ahb_hrdata``      out  32     fabric
``axi_aw*``         out         core        ``awid[5:0]``, ``awaddr[63:0]``, ``awlen[7:0]``, ``awvalid``; in: ``awready``
``axi_w*``          out         core        ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``, ``wvalid``; in: ``wready``
``axi_b*``          in          core        ``bid[5:0]``, ``bresp[1:0]``, ``bvalid``; out: ``bready``
``axi_ar*``         out         core        ``arid[5:0]``, ``araddr[63:0]``, ``arlen[7:0]``, ``arvalid``; in: ``arready``
``axi_r*``          in          core        ``rid[5:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``; out: ``rready``
``desc_valid``      out  1      core        descriptor stream to the protocol engine
``desc_ready``      in   1      core
``desc_data``       out  160    core
``cpl_valid``       in   1      core        completion stream from the protocol engine
``cpl_ready``       out  1      core
``cpl_data``        in   96     core
==================  ===  =====  ==========  ===================================================

The AXI port has no AxSIZE and AxBURST signals. Every burst is INCR with 16-byte beats, and is one or two beats long,
so ``axi_awlen[7:1]`` and ``axi_arlen[7:1]`` are always 0. Read addresses are 16-byte aligned.

Address map
-----------

Byte address ``A`` is ``{ahb_haddr, 2'b00}``. Bit 16 selects the hypervisor window. Below it, bits 15:12 select the
function page. Only word transfers are accepted. A transfer with any other ``ahb_hsize`` gets an ERROR response at
every address and has no effect.

Function page
~~~~~~~~~~~~~

=====================  ==========  ======  ==============================================================
Offset                 Name        Access  Fields
=====================  ==========  ======  ==============================================================
0x000                  FN_STATUS   RO      0: FENCED. 3:1: FAULT cause (0 none, 1 AXI error response,
                                           2 malformed TRB or context, 3 unmapped guest slot, 4 fence write)
0x004                  FN_DROPPED  RO      15:0: doorbells dropped while fenced (saturates)
0x008                  DCBA_LO     RW      31:10: device context base, bits 31:10 (bits 9:0 read 0)
0x00C                  DCBA_HI     RW      31:0: device context base, bits 63:32
0x400 + 0x20*i         IMAN        RW      0: IP (write 1 to clear). 1: IE
0x404 + 0x20*i         IMOD        RW      15:0: IMODI, interval in 250 ns steps. 31:16: IMODC, the counter (RO)
0x408 + 0x20*i         ERSTSZ      RW      12:0: event ring size in TRBs (0 disables, at most 4096)
0x410 + 0x20*i         ERBA_LO     RW      31:6: event ring base, bits 31:6
0x414 + 0x20*i         ERBA_HI     RW      31:0: event ring base, bits 63:32
0x418 + 0x20*i         ERDP_LO     RW      31:4: event ring dequeue pointer, bits 31:4
0x41C + 0x20*i         ERDP_HI     RW      31:0: event ring dequeue pointer, bits 63:32
0x800 + 4*g            DOORBELL    WO      4:0: DB target, the DCI (1 to 31). Bits 31:5 are ignored.
                                           Reads return 0
=====================  ==========  ======  ==============================================================

``i`` is the function's own interrupter number (0 to 64/N - 1) and ``g`` its guest slot (0 to 1024/N - 1). A
function page above N - 1, an interrupter above 64/N - 1 or a doorbell above 1024/N - 1 gets an ERROR response, and
a write to it has no effect. Other offsets in the page read 0 and ignore writes.

Hypervisor window
~~~~~~~~~~~~~~~~~

=====================  ===========  ======  ==============================================================
Address                Name         Access  Fields
=====================  ===========  ======  ==============================================================
0x10000 + 4*e          SLOT_MAP     RW      7:0: physical slot. 9:8: guest root port. 31: VALID
0x11000 + 4*(4*f+p)    PORT_MAP     RW      3:0: physical root port for guest root port ``p`` of function ``f``
0x11400 + 4*f          FN_WEIGHT    RW      3:0: weight ``w``. The function gets ``w + 1`` grants a round
0x11440 + 4*f          FN_FENCE     RW      0: write 1 to fence, 0 to release the fence. Reads FENCED
0x11480                MSI_BASE_LO  RW      31:4: interrupt message table base, bits 31:4
0x11484                MSI_BASE_HI  RW      31:0: bits 63:32
0x11488                CPL_ERRORS   RO      15:0: completions discarded or marked as errors (saturates)
=====================  ===========  ======  ==============================================================

The slot table entry ``e`` is ``f*1024/N + g``. Entries for functions above N - 1, in every table of the window,
get an ERROR response. Other
addresses in the window read 0 and ignore writes.

Register access
~~~~~~~~~~~~~~~

- Writes have no wait state. A write is pushed into the clock-crossing FIFO in its data phase, and only a full FIFO
  inserts wait states, so writes are accepted at one per fabric cycle.
- Reads pass through the same FIFO and are answered from the core domain, so a read has wait states (about 12 fabric
  cycles). A read returns the value left by every write accepted before it, from any function, because the FIFO and
  the core side keep their order.
- ERROR is the two-cycle AHB-Lite response. A write that gets ERROR has no effect.
- The core applies FIFO entries in order, one per core cycle. Two writes to one register take effect in AHB order.

Reset values are 0 for every register, including SLOT_MAP VALID, ERSTSZ, IMAN, DCBA and MSI_BASE.

Host memory structures
----------------------

All structures are little endian, and a TRB is the 128-bit word at a 16-byte aligned address, dword 0 in bits 31:0.

Endpoint context
~~~~~~~~~~~~~~~~

The context of guest slot ``g``, endpoint ``d`` of function ``f`` is the 32-byte line at ``DCBA(f) + 1024*g + 32*d``.
The block reads and writes whole lines. It uses these fields and writes every other bit back as it read it:

==============  =======  ===============================================================
Field           Bits     Use
==============  =======  ===============================================================
EP state        2:0      1 is Running. A doorbell for any other state is discarded
CErr            34:33    copied into the descriptor flags
EP type         37:35    copied into the descriptor flags
DCS             64       dequeue cycle state
TR dequeue      127:68   TR dequeue pointer, bits 63:4
Interrupter     159:150  interrupter target, the function's own number; above 64/N - 1 is malformed
==============  =======  ===============================================================

The block reads the context from memory each time it starts working on the endpoint, whether or not it holds a
copy, and takes EP state, TR dequeue, DCS, CErr, EP type and the interrupter from that read. A doorbell that starts
an endpoint therefore always waits for a memory read. When the block lets the ring go, because it has gone idle or
because another endpoint of the function waits for a ring (Doorbells and rings), it writes TR dequeue and DCS back.
While the ring is active the context in memory is not updated.

Software may change a context only at these times:

- before the endpoint's first doorbell,
- while the function is fenced. Context write-backs that the block issued on AXI before the fence, at most four,
  can still land, up to the interconnect's write latency after the fence,
- after a doorbell that the block discarded for its EP state, until the next doorbell to its guest slot.

An EP state other than Running does not by itself free the context for change. A ring that is still active when
software writes the EP state writes the whole line back at its let-go, with the EP state that the block read.

The let-go's write-back has no time bound, and no register shows when it is in memory. It is issued at the latest
when one of these forces it: the endpoint's next start, whose read waits for the write-back's B, a SLOT_MAP write to
its guest slot, whose flush writes the slot's dirty lines back, or eviction from the cache. A fence or a DCBA write
of the function discards a write-back not yet issued.

Software writes DCBA only while the function has no active ring and no doorbell waiting (before its first
doorbell, or while it is fenced). A write of DCBA_LO or DCBA_HI discards every context of the function that the
block holds, without a write-back, and each endpoint's next start reads at the new base.

Transfer ring
~~~~~~~~~~~~~

=========================  ==================================================================
TRB field                  Use
=========================  ==================================================================
Cycle (bit 96)             the TRB is valid when it equals the ring's cycle state
TRB type (bits 111:106)    1 Normal, 2 Setup, 3 Data, 4 Status, 5 Isoch, 8 No Op: transfer TRBs.
                           6 Link. Any other type is malformed
Link pointer (bits 63:4)   Link TRB: address of the next TRB
Toggle cycle (bit 97)      Link TRB: 1 flips the ring's cycle state
=========================  ==================================================================

Each transfer TRB gives exactly one descriptor, in ring order for each ring. A Link TRB gives none and is followed.
Order between rings is free. A malformed TRB faults its function, and no descriptor is sent for it or any later TRB
of that function. TRBs ahead of it that have not yet been granted may be dropped with the fault.

Event ring
~~~~~~~~~~

Each interrupter has one event ring segment of ERSTSZ TRBs at ERBA. The block writes events at its enqueue index,
starting at 0 with producer cycle state 1 when ERSTSZ is written, and flips the cycle state when the index wraps. The
ring holds at most ERSTSZ - 1 events that software has not consumed. Software consumes events by writing ERDP, which
must point into the event ring segment, and the dequeue index is then ``(ERDP - ERBA) / 16``, taken from address
bits 15:4. Any other ERDP value is a software error. Writing ERSTSZ or ERBA while the interrupter has descriptors
outstanding is a software error, and the events then written are undefined. Rings whose interrupter has ERSTSZ = 0
get no grant until ERSTSZ is written.

A transfer event TRB:

=============  ========================================================================
Bits           Field
=============  ========================================================================
63:0           address of the TRB that the descriptor carried
87:64          transfer length, from the completion
95:88          completion code, from the completion, or 5 (TRB Error) as below
96             producer cycle state
111:106        type 32 (Transfer Event)
116:112        DCI
127:120        guest slot
=============  ========================================================================

Other bits are 0.

Interrupt message table
~~~~~~~~~~~~~~~~~~~~~~~

Entry ``k`` (the global interrupter number ``f*64/N + i``) is the 16-byte line at ``MSI_BASE + 16*k``: message
address in bits 63:0 (4-byte aligned) and message data in bits 95:64. The block reads the entry each time it sends a
message, and writes the 32-bit data with one beat whose WSTRB selects the four bytes at the address.

Descriptor and completion streams
---------------------------------

Both are valid/ready streams. ``desc_valid`` stays high with ``desc_data`` unchanged until ``desc_ready``. The block
may hold ``cpl_ready`` low for any time.

Descriptor (``desc_data``):

==========  ======================================================
Bits        Field
==========  ======================================================
127:0       the transfer TRB as read from memory
135:128     physical slot (SLOT_MAP)
140:136     DCI
144:141     physical root port (PORT_MAP of the slot's guest root port)
148:145     function
154:149     tag
156:155     CErr, from the context
159:157     EP type, from the context
==========  ======================================================

Completion (``cpl_data``):

==========  ======================================================
Bits        Field
==========  ======================================================
5:0         tag
13:6        physical slot
18:14       DCI
26:19       completion code
50:27       transfer length
95:51       reserved, 0
==========  ======================================================

Each descriptor takes a tag that no other outstanding descriptor holds, and the block sends no descriptor while 64
are outstanding. Round-robin grants stop with two tags free. Those two are kept for rings that a doorbell has just
made pending, so without such a doorbell at most 62 descriptors are outstanding. The protocol engine returns one completion for each descriptor, in any order. For each completion
the block writes one transfer event on the interrupter that the endpoint context names, with the guest slot from
the reverse map of the completion's physical slot. The completion code is replaced by 5 when the completion's
physical slot or DCI differ from its descriptor's, when the reverse map entry is not valid or names another
function, or when a reserved bit is set. Such completions are counted in CPL_ERRORS. The event's DCI is always the
descriptor's, and its guest slot is 0 when the reverse map entry is not valid or names another function. A completion
whose tag is not outstanding is discarded and counted.

Events on one interrupter are written in the order in which their completions were accepted. Each granted
descriptor reserves a place on its interrupter's event ring, and a ring with no free place gets no grant, so a
completion is never held for ring space.

Doorbells and rings
-------------------

A doorbell write for (function, guest slot, DCI) makes the block deliver, in order, every transfer TRB of that
endpoint's ring from the TR dequeue pointer onward whose cycle bit matches, until it reads a TRB that does not
match. A doorbell for DCI 0 is ignored in full. It starts nothing, never faults the function, even for an unmapped
guest slot, and is not counted in FN_DROPPED. Doorbells to an endpoint that is already being served coalesce. A TRB
that software writes before it rings is always delivered. A doorbell is never lost, whatever the load of its own or
other functions.

After the block reads a TRB whose cycle bit does not match and no doorbell for that endpoint has arrived since that
TRB was fetched, it writes TR dequeue (the address of that TRB) and DCS back to the context and lets the ring go.

While every ring of a function is active and another endpoint of the function waits for a ring, the block also lets
one of the active rings go, taking the function's rings in turn. That ring fetches no more TRBs and delivers the
ones it has fetched. The block then writes TR dequeue (the address of the first TRB not delivered, which can be a
Link TRB not yet followed) and DCS back, lets the ring go, and starts the endpoint again from its context once the
function has a free ring, as a doorbell to it would. The rings of a function are shared in this way among all of
its endpoints with TRBs waiting, each taking its turn. A ring let go for another endpoint gives software no time of
its own to change the context.

A doorbell to a guest slot whose SLOT_MAP entry is not valid faults the function, at the latest when the block first
reads that entry for the doorbell. A context whose interrupter is out of range faults the function too.

A doorbell may also start other endpoints of its guest slot. When the function's queue of endpoints waiting for a
ring is full, the doorbell is served by a scan of the slot, which starts every endpoint of the slot whose context is
Running. Every context of a mapped guest slot must therefore be either Running with a valid interrupter, or not
Running.

Interrupters and interrupt messages
-----------------------------------

When IE is 1, a written event makes the interrupter pending. A pending interrupter whose IMODC is 0 sends one
message, then sets IP and loads IMODC with IMODI. IMODC counts down by one at each tick of a free-running 250 ns
timer (213 core cycles) while it is above 0, so the block issues two messages of one interrupter at least
(IMODI - 1) x 250 ns apart. That spacing holds at the port while AW and W are ready. A message held there by
``axi_awready`` or ``axi_wready`` low leaves late, and the next one can follow it closer than the spacing. IP does not
hold back later messages. A message is sent only after the B responses of all event writes that it announces. When
IE is 0, events are written and no new message is started, but a message already selected when IE is cleared is
still sent.

The time from the B of an event to the message that announces it has no bound of its own. It includes what is left
of the moderation interval, a wait behind the messages of other interrupters, the read of the message table entry
and the B responses of the function's other event writes, so it depends on IMODI, on the message traffic and on the
response times of the AXI interconnect.

Arbitration and fence
---------------------

Rings with a prefetched TRB are granted one a core cycle, by weighted round-robin among functions. A ring that a
doorbell has just made pending gets the next grant for its bank, ahead of the round-robin order and ahead of context
fills, victim reads and write-back reads, and is charged to its function's weight. A doorbell that hits in the
context cache and prefetch buffer reaches ``desc_valid`` at most 10 core cycles after it leaves the clock-crossing
FIFO, while ``desc_ready`` is high.

The two prefetch banks serve alternate core cycles, and a ring can be granted only in the cycles of the bank that
holds its next TRB. A round ends at any grant for which no function with grants left in the round holds a TRB in
that cycle's bank, so rounds can be short, and the shares of busy functions need not follow their weights. What
the weights guarantee is a bound on runs: while another function holds prefetched TRBs in both banks, a function
gets at most ``w + 1`` round-robin grants in a row.

A function is fenced by a 1 written to FN_FENCE, or faults on an AXI error response to one of its transactions, a
malformed TRB or context, or a doorbell to an unmapped guest slot. A fenced function gets no grant, its active rings
are dropped without a context write-back, its queued doorbells are cleared, its later doorbells are dropped and
counted in FN_DROPPED (except those for DCI 0, which are ignored), and read data or responses for its transactions
are accepted and discarded. Every context of the function that the block holds is discarded, dirty or not, and no
write-back of the function is issued after the fence. Write-backs already issued on AXI, at most four, still
complete. Completions of its outstanding descriptors free their tags and write no event. Up to seven of its
descriptors already granted may still be sent, all seven when ``desc_ready`` is held low. Other functions are not
held up at any point. A 0 written to FN_FENCE clears FENCED and FAULT, and the function starts again with no active
ring. Each endpoint then starts again from its context in memory, so TRBs delivered since the last write-back that
reached memory are delivered again unless software moves TR dequeue while the function is fenced. A completion
that arrives after the release writes its event, even for a descriptor sent before the fence. A 0 written to
FN_FENCE of a function that is not fenced has no effect.

Remap change
~~~~~~~~~~~~

A SLOT_MAP write also rewrites the reverse map entries of the old and new physical slots, and flushes that guest
slot's cached contexts: dirty lines are written back, then invalidated, and a context fill in flight for it is
dropped. From the cycle the write enters the remap unit's four-entry queue until its flush has ended, the function
gets no grant and starts no endpoint, so a doorbell written after a SLOT_MAP write sees the new entry. Descriptors
that leave within 300 core cycles of the write's data phase may carry either mapping, when memory answers within
100 core cycles. Later ones carry the new mapping. Only cycles with ``desc_ready`` high count towards the 300,
because a descriptor built before the write and held at the port keeps the old mapping however late it leaves. Two
guest slots mapped to one physical slot are a hypervisor error, and the reverse map then holds the later write. With
many such slots, or many guest slots unmapped while endpoints of them were let go for others, an endpoint waiting for
a ring can wait until a ring of its function reads a TRB whose cycle bit does not match.

A PORT_MAP write takes effect in the same way, and descriptors carry either root port for the same 300 cycles.
A completion accepted within 300 core cycles of a SLOT_MAP write's data phase, before or after it, may find either
the old or the new reverse map entry. A completion of a slot that the write moved can therefore get guest slot 0 and
code 5 even when it was accepted before the write.

AXI master
----------

========================  =====  =========  ======================================================
Transaction               Dir    Beats      Notes
========================  =====  =========  ======================================================
Context fill              read   2          32-byte aligned
TRB fetch                 read   1 or 2     never crosses a 4 KB boundary
Interrupt message entry   read   1
Context write-back        write  2          all strobes set
Event TRB                 write  1          all strobes set
Interrupt message         write  1          four strobes set
========================  =====  =========  ======================================================

- AXI4 rules hold: a valid stays high with its payload unchanged until ready, W beats follow the order of their AW,
  and WLAST marks the last beat.
- Each outstanding read has its own ARID. At most 40 reads are outstanding. Responses may return in any order across
  IDs.
- A context fill for a line waits for the B response of any write-back of that line.
- Fetches end at a 4 KB boundary. The block fetches the TRB beyond a boundary only after the TRB before it has
  returned valid and is not a Link TRB. A ring whose TR dequeue pointer is the first TRB of a page starts there
  with no such wait.
- An error response (SLVERR or DECERR) to a transaction made for a function faults that function.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are synchronized in their own domains, and each must be held low for the minimum
width given in the Alshain-XHCI integration notes, section Reset sequencing. A reset of one domain alone is seen by
the other through a request and acknowledge handshake, and the FIFO pointers are cleared by that handshake.

- Both resets asserted together (power-up). Every register of both domains, the AXI port and its read tracker
  included, is reset at once, whatever it held.
- Fabric reset alone. The AHB slave takes ``rst_fabric_n`` through its synchronizer, so it enters reset about three
  fabric edges after the pin falls (four when the first sample is metastable). Until then a data phase in progress
  carries on, and a read keeps its wait states. From then until its synchronized reset is released, the slave drives
  ``ahb_hreadyout`` high and OKAY. A read or write whose data phase has not ended when the slave enters reset is
  ended there with OKAY, a read with data that is not its answer and a write possibly lost. A write can be caught so
  only while a full FIFO holds it in wait states. The FIFO fills under a long run of writes when the core clock is
  slower than the fabric clock, and at the rated clocks only behind a long run of SLOT_MAP writes, which the core
  applies more slowly than one a fabric cycle. Every transfer whose address phase comes later, before the handshake
  ends, gets ERROR. That includes a transfer in the first cycles after ``rst_fabric_n`` rises, while the
  synchronized reset is still asserted. Writes accepted before the reset are still applied. A read that the core
  took from the FIFO before the reset is answered, and the answer discarded, before the handshake ends, so the ERROR
  period is longer by the time such a read waits in a unit (behind queued SLOT_MAP writes, for example). The core
  ports keep running.
- Core reset alone. Everything behind the FIFO restarts and queued entries are discarded. The AXI port finishes
  every handshake it has started, sends the W beats it still owes with WSTRB = 0, accepts R and B beats, and takes
  the reset only when it has no read or write outstanding, that is when every read has had its last R beat and
  every write its B. An AHB read waiting for its data gets ERROR.
- After a core reset, a clear walk of 256 core cycles writes every tag, slot table, reverse map and interrupter row
  to its empty value, because SRAM contents survive a reset. Until the later of the walk's end and the AXI port
  taking its reset, the AHB slave answers ERROR, ``desc_valid`` and ``cpl_ready`` stay low, and the AXI port takes
  no new request. The handshake between the domains then takes a few fabric cycles more. The first OKAY therefore
  means that nothing issued before the reset is still outstanding. If the interconnect never answers, the block
  never opens. Requests already in the AR and AW stages when the synchronized reset acts, at most two on each
  channel, still go out after ``rst_core_n`` falls. Their W beats follow, and those that have not reached the W
  output register by then go out with WSTRB = 0.

A reset of the core clears all registers of the core domain. Host memory, and any context written back before the
reset, keep their contents. The first access after the ports open is served normally.

Conflicts on one address or resource
------------------------------------

======================================================  ===============================================================
Requests that meet                                      Outcome
======================================================  ===============================================================
Two doorbells for one endpoint                          coalesce; each TRB is delivered once
Doorbell while its ring is being let go                 either the ring stays or it is let go and taken again; each
                                                        valid TRB after TR dequeue is delivered once
Write then read of one register                         the read returns the written value
SLOT_MAP write and descriptors of that slot in flight   either mapping for 300 core cycles with ``desc_ready`` high,
                                                        then the new one
ERDP write and an event on that interrupter             order free; the ring never overflows
Completions on one interrupter                          events in completion order
FN_FENCE write and doorbells of that function           applied in FIFO order
Descriptors of different rings                          order free
Fault of one function and traffic of others             others continue without a stall
======================================================  ===============================================================
