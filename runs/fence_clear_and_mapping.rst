Fence clear, flop-output mapping and the pool's placed paths
=============================================================

Two faults of the lean restart pool (runs/lean_restart_pool.rst) are mended here, one in function and one in cost.
The function fault lost a let-go endpoint of one function when another function's fence clear ran. The cost of
the pool was mostly its flops, and we found that synthesis had left an inverter on the output of nearly every flop
of the design, the pool's 13,000 among them.

The fence clear and a let-go's write
------------------------------------

Since 23f803d a let-go's word is chosen in the cycle of the push and written in the next. The removal of a queued
endpoint, the search and the take waited in that write cycle, but the fence clear did not. A clear that ran in
the write cycle compared each word's owner as it stood before the write. When the word had last belonged to the
fenced function, the clear freed it while another function's let-go was written into it, and that endpoint was
then in no word, so its TRBs, written and rung, were never delivered. Since f2c1860 the clear runs once per fence,
so nothing cleared the word later. By the same stale owner, a let-go of the fenced function itself, pushed in the
fence's first cycle into a free word last owned by another function, survived the clear.

5cff6b0 makes the clear wait while the word is written, and an assertion holds every comparator user off the
write cycle. ``+test=fence`` now fences one function over and over while another takes its last free ring and
lets its endpoints go into the words that the fenced function left. With the bench of c79bfd0:

=====================  ======================================================  ======================
RTL                    Runs                                                    Result
=====================  ======================================================  ======================
86c0703                no seed, simulator seeds 1 to 3                         fails, 3 to 8 endpoints
                                                                               never started again
5cff6b0                the same four                                           passes
24265ec                no seed, simulator seeds 1 to 3 (with ``--assert``)     passes
=====================  ======================================================  ======================

Mapping of the flops' inverted outputs
--------------------------------------

Every flop of the kit that has a scan twin has only a QN output, and the old ABC script (``map -B 0.9``) left an
INVx1 on almost every flop output: 46,564 of them in the netlist of 5cff6b0, with 50,039 flops. ABC's ``&nf``
mapper takes the inverted output into the logic it feeds. Synthesis of each RTL with each script, same flow
otherwise:

===========================  =========  ========  =========  ======  ==========================================
RTL                          Script     Cells     Registers  um2     Note
===========================  =========  ========  =========  ======  ==========================================
87e0a84, before the pool     map        217,685   38,967     --      runs/ring_sharing.rst
87e0a84                      &nf        182,519   38,967     38,336  10,585 INVx1
5cff6b0                      map        263,846   50,039     46,335  46,564 INVx1
5cff6b0                      &nf        216,182   50,039     44,255  11,992 INVx1
208dc88                      &nf        217,144   50,039     44,360  counters of FN_DROPPED each add to their own
9c9ee3f                      &nf        216,494   50,039     44,281  new words counted in the write cycle
24265ec                      &nf        215,668   50,055     44,234  search matches registered
87b79c6                      &nf        215,989   50,055     44,261  no take beside a doorbell's search
Pool of 5cff6b0 alone        map        58,243    13,000     7,774   13,472 INVx1
Pool of 5cff6b0 alone        &nf        41,984    13,000     7,215   1,394 INVx1
===========================  =========  ========  =========  ======  ==========================================

The new script cuts 47,664 cells and 2,080 um2 from the present RTL and takes ABC 301 s instead of about 14
minutes. It does the same for the RTL before the pool, so the pool still costs about 34,000 cells and 5,900 um2
(15%) against 87e0a84 under one script. The cells after synthesis are now fewer than the figure stated for 87e0a84
under the old script, but the design is not smaller than 87e0a84 under the same script.

The pool's cost that remains is its store. With no bound on the endpoints that take turns, every endpoint of every
mapped guest slot can wait at once, which is 256 x 31 bits at least, and none of the ten SRAMs has room for them.
At about 0.29 um2 a flop that store alone is about 2,300 um2 before scan, and it keeps the placement above 56%.

Placed paths
------------

The placement of 5cff6b0 with the new script failed worst on paths that begin at the arbiter's fence flags and
end in the pool::

    Design area 52410 um^2 62% utilization.
    clk_core         -223.3    -126596.6       2673
    u_arbiter  u_doorbell   702  -223.3  u_arbiter.fenced[5] -> u_doorbell.u_restart_pool.word_count[149]

The path ran from the fence flags through the clear's valid, the select of the 275 owner comparators, the
comparators and the OR of the let-go's search into the function word counts. Three RTL changes followed, each
from the worst path of the placement before it:

- 208dc88: each FN_DROPPED counter adds one to its own count, so the doorbell's function number reaches only the
  gate enables (this path was the worst of 86c0703 at -213.7 ps). The clear takes the comparator while its own
  registers hold a fenced function not yet cleared, and the fence flags decide only whether it frees words.
- 9c9ee3f: a new word is counted for its function in the write cycle, from the registered let-go.
- 24265ec: the picker registers a group's matches and picks among them in the next cycle, two cycles a group.
- 87b79c6 is a functional change, below, placed with the others.

======================  =========  ===========  =======  =======  =============================================
RTL and script          WNS (ps)   TNS (ns)     Failing  Util.    Worst path
======================  =========  ===========  =======  =======  =============================================
87e0a84, map            -85.9      -30.1        1,229    56.1%    runs/ring_sharing.rst
87e0a84, &nf            -82.4      -34.0        1,077    52%      prefetch ring_eligible to fast_ready
86c0703, map            -213.7     -230.9       6,167    65.4%    FN_DROPPED address decode
5cff6b0, &nf            -223.3     -126.6       2,673    61.9%    fence flags to the pool's word counts
9c9ee3f, &nf            -172.1     -119.0       2,527    62%      clear's registers to the picker's read group
87b79c6, &nf            -70.2      -58.2        2,564    61.9%    picker's read of the word found into a taken
                                                                   word
======================  =========  ===========  =======  =======  =============================================

The placement of 24265ec was stopped when 87b79c6 followed. runs/fence_clear_placement.png is the placement of
87b79c6. On 87b79c6 the paths by unit pair begin::

    u_doorbell      u_doorbell      676  -70.2  u_restart_pool.read_position[8] -> g_taken[13].function_mask[9]
    u_lookup        u_lookup         90  -70.0  engine_doorbell_ring[1] -> alloc_start_ring[6]
    u_trb_prefetch  u_trb_prefetch 1543  -64.6  ring_eligible[82] -> slot_state[712]
    u_lookup        u_trb_prefetch  214  -64.5  stage6_lookup -> fast_ready[93]

The worst slack is now better than that of 87e0a84 under either script, but more endpoints fail (2,564 against
1,077) and the core is fuller (61.9% against 52%). The worst path left in the pool is the 275-way read of the word
found into the function's taken word. The floorplan check on this placement passes 8 of 9 items, with the outline
open at 61.9%, local density passing (53.1% in the 88 bins of padded registers against 58.4% over the free core)
and SLVT at 1.2%.

A take beside a doorbell's search
---------------------------------

A doorbell searches its function's taken word in the cycle of the ring match and, when it misses, asks a cycle
later for its endpoint's removal from the pool. A take of the endpoint's word in either cycle let the search miss
the endpoint on its way into the taken word and the removal miss it in the pool, so the endpoint started from both
places and could ask for a second yield. 87b79c6 holds the take in those two cycles. No run showed this case; it
was found by reading the RTL while looking into the ring_order miss below, which it does not change.

With the bench of 87610cd, all twelve runs pass on 87b79c6 with ``--assert``, as do ring_order with simulator seed
1 and fence with seed 2 (both with ``+verilator+rand+reset+2``). ring_order with seed 3 fails at the late ninth
endpoint of function 13 on 24265ec and 87b79c6 and passes on 9c9ee3f. The trace of that run shows three let-gos of
function 13 within 912 core cycles of the doorbell, each for the endpoint that the one before had left waiting,
which is the rotation that nine endpoints on eight rings ask for, while the check assumes turns of about 1,200
cycles. It is listed as a miss in doc/verification.rst.

Clock tree and global routing
-----------------------------

``make grt`` (6 threads) took the placement of 5cff6b0 with the new script through the tree and global routing::

    clock            wns_ps       tns_ps    failing
    clk_core         -256.6    -329529.1       4753
    clock        corner   sinks    min_ps   mean_ps    max_ps   skew_ps
    clk_core     slow     49173     388.7     495.3     560.2     171.6
    [INFO RSZ-0032] Inserted 3830 hold buffers.
    Total         11602544       5368206           46.27%             0 /  0 /  0
    worst slack max -713.3
    worst slack min -73.8

Hold repair inserted 3,830 buffers (9,498 on 86c0703) and stopped short of its margin. Global routing ended with no
overflow, against 6,812 for 86c0703 with the old script and 617 for 87e0a84, with 46.3% of the resources used
(57.3% on 86c0703). Before its repair the routes gave -713.3 ps of setup and -73.8 ps of hold (-1,010.6 and
-215.7 ps on 86c0703). The repair was at -411.7 ps, in the prefetch unit's fast-path flags, when these figures were
taken, so the stage has no final figure here. The placement of 87b79c6 has not been taken through the tree.

Mutants and bench time
----------------------

``signoff run --only mutants`` drew the same 30 mutants over all modules on the RTL of 87b79c6 with two benches:

======================================  ========  ==============================================================
Bench                                   Caught    Survivors
======================================  ========  ==============================================================
fae044b (CI guard), before the phase    24 of 30  pool keep-mask bit 14 of word 100, pool read select of word 219,
of many guest slots                               function 0's yield pick (lower grant bit 0), and those of
                                                  b396ebb (lookup ring-index constant, fetch prefix OR, the
                                                  interrupter SRAM's enable)
acefd38, with that phase and the        25 of 30  the same less the keep-mask bit of word 100
model's let-go check
======================================  ========  ==============================================================

The phase of many guest slots holds up to about 111 words at once, so word 219 is not reached. The yield-pick
mutant lets ring 0 of function 0 go beside the ring that yields for a waiting endpoint, which happens only while
more endpoints of the function than it has rings have work, and there the let-go check does not judge. Both stay
open under the pending row, with 85% needed.

Sign-off ``bench`` of acefd38 passed 16 of 16 with the twelve runs at 177 s together on a loaded machine, and 111 s
in the CI guard of fae044b before the new phase, against 92 s for 86c0703 and 79 s for 87e0a84. The phase of many
guest slots adds about 60 us of simulated time to ``ring_order`` and the fence case about 19 us to ``fence``.

Not run
-------

Detailed routing, the ECO stage, sign-off and the IR analysis were not run on any of these RTLs. The last finished
layout is still that of b396ebb (runs/fair_offer_run.rst), which has no ring sharing.
