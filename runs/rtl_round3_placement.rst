Flat synthesis and grant-loop placement
=======================================

The placement of the RTL of commit 2a925c3 with the flow of 1aa2de7 (flat synthesis), made by ``make place`` with 8
threads in a working tree. Commit 624554c changes one statement of the remap unit without changing its behaviour
and was not placed. The outline is still the provisional 356.7 x 297.3 um.

.. image:: rtl_round3_placement.png
   :width: 600

Cause and fix
-------------

The previous placement failed by 1,054 ps on the grant loop, which started at the prefetch's ``fast_top_any`` flag and
its fan-out to all 128 rings, ran through the three-level arbiter pick and the key scramble, and ended at the stage-4
SRAM addresses. The round made the prefetch's urgent request a register, carried the finished stage-4 word (set
included) in every function's pick so that the grant selects it in one AND-OR level, and registered the fence and
the reset once more where the interface allows a one-cycle later effect (event unit, lookup engine, per-ring clock
gates). Synthesis now flattens the design before mapping. Every change is in the commit messages.

==========================  ==================  ==================
Figure                      f812c01             2a925c3, flat
==========================  ==================  ==================
Cells after synthesis       249,699             189,167
Cell area after synthesis   41,708 um2          36,826 um2
clk_core WNS (ps)           -1,054.4            -815.8
clk_core TNS (ns)           -2,610              -2,620
Failing endpoints           10,877              8,182
clk_fabric WNS (ps)         +1,052.9            +930.5
Placed cells, SLVT share    298,049, 17.6%      236,698, 2.6%
Design area, utilization    50,172 um2, 47%     45,242 um2, 43%
==========================  ==================  ==================

Worst groups now (``paths_by_unit.rpt``):

::

   clock     from            to              paths  worst_ps  worst start -> end
   clk_core  u_arbiter       u_trb_prefetch   1782    -815.8  u_arbiter.fenced[13] -> u_trb_prefetch.arrive_column[1947]
   clk_core  u_arbiter       u_remap            26    -700.3  u_arbiter.fenced[12] -> u_remap.table_address[4]
   clk_core  u_arbiter       u_ctx_cache       580    -682.6  u_arbiter.fenced[12] -> u_ctx_cache.stage4_tag[4]
   clk_core  u_arbiter       u_lookup           56    -660.8  u_arbiter.fenced[10] -> u_lookup.stage4_dci[4]
   clk_core  u_arbiter       u_arbiter         240    -603.0  u_arbiter.fenced[12] -> u_arbiter.has_credit[14]
   clk_core  u_regs          u_trb_prefetch    352    -602.6  u_regs.cfg_address[10] -> u_trb_prefetch.ring_urgent[117]
   clk_core  u_trb_prefetch  u_trb_prefetch   2307    -563.2  u_trb_prefetch.scarce_count[1] -> u_trb_prefetch.ring_urgent[24]

The grant loop is still the worst path, now headed by the fence vector, which masks every ring's request ahead of
the pick. What remains is the pick itself: 128 requests, per-function urgent and round-robin picks, the pick across
functions with credits, and the one-hot grant into the ring table and the stage-4 registers, about 17 logic levels
before wires. The requirements keep the grant in one cycle, so the next step is a shallower pick (a registered
per-function eligibility summary and a fixed urgent level), and the fence folded into that summary a cycle ahead.

The SLVT share fell from 17.6% to 2.6% because ABC chose far fewer SLVT cells in the flat mapping (6,104 of the
synthesized cells against 52,499).

Checks on this placement
------------------------

- The floorplan check (scripts/check_floorplan.tcl) passed all eight checks, with chains of 2,514 or 2,515 flops on
  clk_core and 439 on clk_fabric.
- The tree step of flow/cts.tcl (4 threads, 10 minutes; stopped before its repair) and scripts/check_clock.tcl on
  its database gave 35,217 clk_core sinks (11 SRAM clock pins) with latencies of 511.2 to 683.6 ps, so the skew of
  172.4 ps and the insertion of 683.6 ps both fail, against 157 and 635 ps on the tree of f812c01.
- Not run on this placement: ``signoff run --early`` (CI runs it on a clean checkout), the scan shift and the reset
  simulation (``make signoff`` runs them), and every stage after the tree.
