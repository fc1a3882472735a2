Restart pool
============

Tests at the ports found two ways in which endpoints of a function got nothing for as long as software kept other
endpoints of the same function streaming, on the RTL of 87e0a84. Both came from the nine-entry restart list in which
a function's endpoints let go for others waited.

- The list took endpoints that already waited elsewhere. A doorbell that arrives while its endpoint's yielding ring
  is being released finds no matchable ring, so it enters the allocation queue, or sets its guest slot's bit when
  the queue is full. The release then put the endpoint into the list as well, since a push was checked against
  nothing. The queue entry started the endpoint, and its list entry stayed. With sixteen endpoints of one function
  with work, the list filled with such entries, and a full list stopped every yield and every offer of a set bit,
  so endpoints whose slot bits were set waited while software wrote.
- The list size bounded the turns. With eight endpoints on rings and nine in the list no ring yielded, so any
  further endpoint with work waited until a ring holder read a TRB whose cycle bit did not match, which does not
  happen while software keeps it fed. The interface note and the specification stated that bound (16 endpoints
  with work at N = 16), which neither the requirements nor xHCI give.

The mend
--------

A function's let-go endpoints now wait in a restart pool shared by all functions: one 31-bit DCI mask per guest
slot with endpoints in it, tagged with the function and guest slot, in 256 + 2N words (288 at N = 16). Every guest
slot with work is mapped, and no two mapped guest slots share one of the 256 physical slots, so the pool holds every
endpoint of every function that can be let go, and the number of endpoints that take turns has no bound of its own.
A yield starts only while N + 3 words are free, which the 2N spare words keep true. Each function has a head, the
next endpoint to start, picked in word and DCI order after the last head, so each endpoint in the pool becomes head
in turn. The head is started by its own guest slot and DCI, as the list head was, so no scan reads a context that no
doorbell asked for, and a doorbell to an endpoint in the pool coalesces with it.

A let-go endpoint joins the pool only when it waits nowhere else: not in its function's allocation queue, not under
its slot's bitmap bit, not in the pending doorbell register, and not at or after the step of a running scan of its
slot. The stopped scan, which existed only for a full list, is gone, since a scan step now always finds its function
able to yield.

Tests
-----

The end of ``ring_order`` checks the sharing while software keeps writing and ringing (doc/verification.rst).
Function 9 keeps 18 endpoints busy and gets five more, each of which must deliver what it owes within 8,000 core
cycles. After a power-up of their own, three phases follow: sixteen endpoints with work on each of functions 9 and
12, 21 on function 3, and 9 or 10 on every function at once, each endpoint of which must also be let go at least
once. The sign-off command takes at most twelve runs, so these phases are part of ``ring_order``; as a run of their
own the design check failed with "13 runs (at most 12)".

==========================  =========================================  ==========================================
Check                       RTL of 87e0a84                             RTL of 38aa538
==========================  =========================================  ==========================================
Overloaded function         all five new endpoints of function 9 and   every endpoint served within 8,000 cycles
                            ten busy ones deliver nothing in 8,000
Sixteen endpoints           one to three endpoints on slot 0 of        last endpoint served 12,208 to 14,776
                            functions 9 and 12 deliver nothing in      cycles after the sixteenth doorbell
                            19,000 cycles
21 endpoints                four to six endpoints of function 3        last endpoint served 11,368 to 15,272
                            deliver none of their 24 TRBs in 20,000    cycles after the 21st doorbell
Every function at once      passes (no function beyond 16 endpoints)   passes, every endpoint let go in turn
==========================  =========================================  ==========================================

The old RTL's figures are from runs without a seed argument and with seeds 1 to 3, the sharing phases then run on
their own. The new RTL passes the whole ``ring_order`` run without a seed and with seeds 1 to 3 (54 to 59 s of wall
time each while other jobs shared the machine). A first form of the last phase rang all 175 endpoints at once, so
the two-entry queues overflowed into about 128 slot scans, which run one at a time for the whole block, and the last
endpoint was served about 55,700 cycles after the point. The phase now rings at most two endpoints of a function
ahead of their allocation.

The first form of the pool (d275fd4) also let a doorbell that met the let-go of a yielded ring enter the allocation
queue, and in the sharing loads such doorbells overflowed the queue into slot scans. Since e358a79 that doorbell
coalesces with the restart which the release queues, and the ninth-endpoint phase, whose check allows one busy ring
to stop, passes again with seed 1, which it failed on d275fd4 with two stopped rings.

``+test=virus`` gives the same figures as before on the sign-off seed: doorbell rate 1.0000, descriptor rate
0.9821, TRB fetch rate 1.0000 and hit latency 9 (sign-off ``bench`` of 680204f, whose RTL is that of 38aa538).
Sign-off ``coverage`` of 680204f gives 98.1% of lines and 97.7% of branches, with every line and branch of the
pool covered.

Mutants
-------

The new RTL changes the draw. ``make ci`` of ccf87d3 caught 23 of 30 over all modules (76.7%, against 85%) and 20
of 20 in control logic, in 1,540 s. The survivors:

==================================================================  ==============================================
Mutant                                                              Why no run catches it
==================================================================  ==============================================
u_restart_pool.u_word_pick.u_lower.prefix[154] stuck at 0           no run fills the pool past a few dozen words
u_restart_pool.u_read select of word 219 inverted, bit 22           the same
u_restart_pool.word_count of function 13, bit 6 stuck at 1          the function then yields with nothing waiting,
                                                                    a needless let-go that no check catches
g_yield[0].u_yield_pick lower grant bit 0 inverted                  as on 87e0a84, read from the RTL, not proved
lookup ring match, a ring-index bit; fetch pick prefix OR; the      those of b396ebb (doc/verification.rst)
interrupter SRAM's enable stuck at 1
==================================================================  ==============================================

A check that no ring of a function is let go while no other endpoint of it waits, and a run that lets endpoints
of more guest slots wait at once, would answer the first three. Neither is in the bench yet.

Size and timing
---------------

The pool is about 12,800 flops of masks, tags, heads and counts, against 1,920 in the lists and stopped scans. A
list per function of the same reach would need 1,976 entries of 11 bits, and a mask for each of the 1,024 guest
slots 31,744 flops. The words are sized from the physical slots, so a hypervisor error that maps two guest slots to
one physical slot, or guest slots unmapped while endpoints of them wait, can fill the pool, and yields then stop
(lookup note, Known limits).

==========================  ============  ==========  =========  ====================================================
Synthesis                   Cells         Registers   um2        Note
==========================  ============  ==========  =========  ====================================================
87e0a84                     217,685       38,967      --         runs/ring_sharing.rst
d275fd4                     319,115       49,588      52,103     owner decode on every word, one-cycle head pick
38aa538                     301,109       49,830      50,362     word counts, picker registers each word read
Pool of d275fd4 alone       118,817       12,547      14,286     synthesized as its own top
==========================  ============  ==========  =========  ====================================================

The pool's logic is mostly its two 288-word read paths (the doorbell's search and the picker's word read), the two
key searches, the per-bit update and the picks over 288 words. Shrinking them, for instance by sharing one read port
between the doorbell's search and the picker, is not yet done, and the size stays open.

The placement of d275fd4 was stopped after its repair: cells covered 70.2% of the fixed core, and setup repair left
-635.6 ps with 8,548 failing endpoints, the worst on the pool's head pick::

    0*  | ... | -1072.486 | ... | 18986 | u_doorbell.u_restart_pool.last_dci\[26\]$_SDFFE_PP0P_/D
    final | ... | -635.553 | ... |  8548 | u_doorbell.u_restart_pool.last_dci\[62\]$_SDFFE_PP0P_/D

38aa538 registers the function, the last head and each word read before searching it. Its first placement was
stopped too: the doorbell's registers are padded for sparse placement, and the pattern ``u_doorbell.*`` took in
the pool's 12,800 registers as well (16,108 padded registers in 345 capped bins). The patterns now name the
doorbell's own registers.

``make ci`` of ccf87d3 then placed 38aa538 with 3,318 padded registers in 106 bins: design area 61,833 um2, 73%
utilization, and 371,876 cells after repair with 4.6% SLVT. From the flow's report::

    clock            wns_ps       tns_ps    failing
    clk_core         -300.9    -228608.5       5723
    clk_fabric        936.0          0.0          0

    u_regs      -> u_doorbell   -300.9  u_regs.doorbell_cfg_address[5] -> u_doorbell.pending_listed
    u_doorbell  -> u_doorbell   -264.8  u_restart_pool.pick_function[1] -> u_restart_pool.read_index[3]
    u_event     -> u_event      -177.6  u_event.g_moderation[15].zero -> u_event.slot_interrupter[2][0]

The doorbell's search of the pool (key compare over 288 words, the mask read and the DCI select) lies in the
ring-match cycle, and the word pick over 288 words in one picker cycle. Both can take a register stage: the picker
is not on any latency path, and the search could move to the pending cycle. That is not yet done. 87e0a84 had placed
at -85.9 ps with 1,229 failing endpoints.
