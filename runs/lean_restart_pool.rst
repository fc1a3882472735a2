Lean restart pool
=================

The restart pool of 38aa538 served every endpoint of a function in turn, but it cost about 100,000 cells and took
the placement of the fixed core to 73% with -300.9 ps (runs/restart_pool.rst). Every let-go, every doorbell and
every head pick compared the function and guest slot of all 288 words, the doorbell's search read a 31-bit mask
through a 288-way multiplexer in the ring-match cycle, the picker read a 37-bit word through a second one and
picked among 288 words in one cycle, and the used words were counted over all 288 for the room check.

The rework
----------

The store stays a DCI mask per guest slot with endpoints let go, because that is what the rules ask for: a let-go
endpoint starts again only by its own guest slot and DCI, so its place must be kept exactly, and with no bound on the
endpoints that take turns every endpoint of every mapped guest slot can be waiting at once. That is 256 x 31 bits at
least, and none of the ten SRAMs has room for them, so they stay in flops. What changed is everything around them:

- 256 + N + 3 words (275). Free words are taken lowest first, so one of the top N + 3 is in use only after more
  than 256 were in use at once, and the room check is that those words are all free. The popcount is gone.
- One owner comparator per word, shared in priority order by the let-go, the removal of a queued endpoint, the
  fence clear and the picker's search. The let-go's word is chosen in the cycle of the push and written in the
  next (23f803d), and the fence clear starts from a registered pick (86c0703).
- A function takes a whole word out of the pool into a taken word of its own (16 x 37 flops), and its head is the
  lowest DCI there. The pool's masks are therefore only ever set, and a word is freed when taken, so the per-bit
  update is one gate and the mask and owner of a word share one clock gate.
- The picker searches one group of sixteen words a cycle after the last word taken, wrapping round, and reads the
  word found from registered selects.
- The doorbell's coalescing search reads only its function's taken word, through a 16-way select. A doorbell to
  an endpoint in an untaken word is queued as any other, and removes the endpoint from its word a cycle later, so
  the endpoint waits once. Without the removal, seed 3 of ``ring_order`` let two rings of function 13 go for one
  ninth endpoint::

    BENCH FAIL 21955.469 ns [ring_order]: ninth endpoint of function 13 rung late: 2 busy rings sent nothing from
    600 to 1600 core cycles after the doorbell, at most one may be let go: 0 0 12 5 11 15 15 11

  A word left empty by removals stays in use until its function takes it, so only a non-empty taken word counts
  as work waiting for a yield.

Synthesis
---------

=============================  ========  ==========  ======  =================================================
Synthesis                      Cells     Registers   um2     Note
=============================  ========  ==========  ======  =================================================
87e0a84, before the pool       217,685   38,967      --      runs/ring_sharing.rst
38aa538                        301,109   49,830      50,362  runs/restart_pool.rst
f2c1860                        262,702   49,727      46,160  lean pool
86c0703                        262,706   50,039      46,200  write and fence clear registered
Pool of f2c1860 alone          56,544    12,688      7,620   synthesized as its own top
Pool of d275fd4 alone          118,817   12,547      14,286  runs/restart_pool.rst
=============================  ========  ==========  ======  =================================================

The pool's own flops are 3,700 um2 of its 7,620, and an inverter on each flop's QN output another 560. Its logic
shrank from about 106,000 cells to about 44,000, but the flops did not, so the design stays about 45,000 cells and
11,000 registers above 87e0a84. Areas are Yosys's at the slow corner, macros included.

Placement
---------

``make place`` of f2c1860 (8 threads) filled 65% of the fixed core, against 73% for 38aa538 and 56.1% for 87e0a84.
From the flow's report::

    Design area 55259 um^2 65% utilization.
    clock            wns_ps       tns_ps    failing
    clk_core         -267.8   -1788403.7      13976
    cells 306403 (no taps or macros): LVT 137510, RVT 153229, SLVT 15664 (5.1%)

    u_trb_prefetch   u_trb_prefetch   1572   -267.8  ring_eligible[56] -> slot_state[607]
    u_lookup         u_trb_prefetch    192   -251.2  stage4_valid -> stage4_onehot[31]
    u_arbiter        u_doorbell       9289   -231.8  fenced[4] -> u_restart_pool.word_count[103]
    u_arbiter        u_trb_prefetch   1479   -227.8  fenced[4] -> bank_write[1]

Setup repair began at -612.6 ps on the enable of a word's clock gate, the let-go's search reaching the gates
through the OR over 275 words. 23f803d registers the chosen word, and 86c0703 takes the fence off the comparators;
the fence flags' 9,289 paths into the pool were most of the failing endpoints. The other worst paths are the
prefetch unit's and the lookup's own, which placed at -62.5 ps on b396ebb and -85.9 ps on 87e0a84 in a core
filled to 53% and 56%; they lose most on wire length in the fuller core.

The two fixes, each placed from its own synthesis with the same flow:

======================  =========  ===========  =======  =======  ==============================================
RTL                     WNS (ps)   TNS (ns)     Failing  Util.    Worst path
======================  =========  ===========  =======  =======  ==============================================
f2c1860                 -267.8     -1,788.4     13,976   65%      prefetch ring_eligible to slot_state
23f803d                 -220.6     -235.2       4,596    65%      u_arbiter.fenced[3] to a pool word count
86c0703                 -213.7     -230.9       6,167    65.4%    u_regs.doorbell_cfg_address to FN_DROPPED
======================  =========  ===========  =======  =======  ==============================================

On 86c0703 the paths by unit pair begin::

    u_regs      -> u_doorbell   154   -213.7  doorbell_cfg_address[11] -> g_dropped[6].count[15]
    u_arbiter   -> u_doorbell   581   -169.8  fenced[4] -> u_restart_pool.read_position[11]
    u_cpl_in    -> u_event      107   -129.2  u_buffer.read_pointer[0] -> tag_free_count[4]
    u_lookup    -> u_lookup     107   -128.2  engine_doorbell_ring[0] -> alloc_start_guest_slot[4]

The fence still reaches the picker's registers through the search's abort, and the picker's read of the word
found into a taken word is at -95.0 ps. The floorplan check on the placed database of 86c0703 passes 8 of 9 items,
with the outline open at 65.4% and local density passing (57.5% in the 83 bins of padded registers against 62.7%
over the free core).

Clock tree and global routing of 86c0703
----------------------------------------

``make grt`` (8 threads) took the placed database of 86c0703 through the tree in 38 minutes (7.2 GB peak)::

    clock            wns_ps       tns_ps    failing
    clk_core         -186.9    -901006.5      13167
    clock        corner   sinks    min_ps   mean_ps    max_ps   skew_ps
    clk_core     slow     49173     385.7     491.1     549.2     163.5

Hold repair inserted 9,498 buffers and stopped short of its margin (RSZ-0064). Global routing left 6,812 overflow
(14 horizontal and 15 vertical at worst), against 695 for b396ebb and 617 for 87e0a84, with 57.3% of the routing
resources used; before its repair the routes gave -1,010.6 ps of setup and -215.7 ps of hold, with 2,955 slew and
capacitance violations. The repair was still running when these figures were taken, so the stage has no final
figure here, and detailed routing, the ECO stage, sign-off and the IR analysis were not run on this RTL. The extra
flops of the pool fill the core to 65% where the outline was sized for 56%, and the overflow shows that the fixed
outline cannot route them as the design stands.

Mutants
-------

``signoff run --only mutants`` of f2c1860 with the bench of 77de4df caught 25 of 30 over all modules (83.3%, against
85%) in 1,482 s. The survivors:

==================================================================  ==============================================
Mutant                                                              Why no run catches it
==================================================================  ==============================================
u_restart_pool keep_bits[14] inverted in word 100                   no run holds more than a few dozen words
g_yield[0].u_yield_pick lower grant bit 0 inverted                  a needless yield, which no check caught
lookup ring match, a ring-index bit; fetch pick prefix OR; the      those of b396ebb (doc/verification.rst)
interrupter SRAM's enable stuck at 1
==================================================================  ==============================================

Bench time
----------

The model runs at 2.5 to 3.2 us of simulated time a second on the new RTL, against 3.5 to 4.1 on 87e0a84 and 1.9
to 2.3 on 38aa538, in local builds of the bench with 4 to 8 runs side by side. ``+test=virus`` simulates 125 us
on every RTL, and took 47 to 51 s against 35.6 s on 87e0a84. Sign-off ``bench`` of 249ab8f (RTL of 86c0703)
passed 16 of 16 and reports 92 s for the twelve runs, against 182 s for 38aa538 and 79 s for 87e0a84, with
``+test=virus`` at doorbell_rate 1.0, descriptor_rate 0.9821, trb_fetch_rate 1.0 and hit_latency 9 on the
sign-off seed, as before the pool.
