Timing rework placement
=======================

The placement of commit f812c01, made by ``make ci`` on a clean checkout with 8 threads, after the RTL was reworked
for timing and area (lookup, arbiter, doorbell, remap, context cache, event unit, AXI master, prefetch) and
synthesis stopped adding ABC's fanout buffers. The outline is still the provisional 356.7 x 297.3 um.

.. image:: timing_rework_placement.png
   :width: 600

Cause and fix
-------------

The worst paths of the previous placement ran from the stage-6 tag hit through the arbiter's eligibility mask and
the grant into 128 rings, and from the R beat, the fetch stage and the fence vector into every ring's fetch pointer.
The arbiter now drops a grant that falls on the missing ring instead of masking it ahead, the prefetch registers the
R beat and the selected fetch pointer before acting on them and loads every ring pointer from one shared write
bus, fence and remap hold reach the allocation engine a cycle late, and the event unit's wide state is cleared by
the walk from a local reset register. Each change and its effect on the bench is in the commit messages and the
micro-architecture notes.

==========================  ==================  ==================
Figure                      9d0be5c             f812c01
==========================  ==================  ==================
Cells after synthesis       329,856             249,699
Cell area after synthesis   49,692 um2          41,708 um2
Flops                       35,299              36,695
clk_core WNS (ps)           -1,518.0            -1,054.4
clk_core TNS (ns)           -11,055             -2,610
Failing endpoints           19,836              10,877
clk_fabric WNS (ps)         +1,080.5            +1,052.9
Placed cells, SLVT share    371,231, 22.6%      298,049, 17.6%
Design area, utilization    57,728 um2, 54%     50,172 um2, 47%
==========================  ==================  ==================

Worst groups now (``paths_by_unit.rpt``):

::

   clock     from            to              paths  worst_ps  worst start -> end
   clk_core  u_trb_prefetch  u_ctx_cache       324   -1054.4  u_trb_prefetch.fast_top_any -> u_ctx_cache.stage4_set[5]
   clk_core  u_trb_prefetch  u_trb_prefetch   1798    -862.1  u_trb_prefetch.fast_top_any -> u_trb_prefetch.ring_eligible[104]
   clk_core  u_regs          u_trb_prefetch    517    -726.8  u_regs.cfg_address[10] -> u_trb_prefetch.urgent[126]
   clk_core  u_trb_prefetch  u_remap            27    -604.9  u_trb_prefetch.fast_top_any -> u_remap.table_address[2]
   clk_core  u_arbiter       u_lookup          403    -529.5  u_arbiter.fenced[9] -> u_lookup.release_waiting_guest[4]
   clk_core  u_arbiter       u_event           724    -484.5  u_arbiter.fenced[13] -> u_event.p5_base[11]
   clk_core  u_event         u_event          2330    -483.7  u_event.moderation[24][1] -> u_event.slot_mark[2][4]
   clk_core  u_reset_core    u_trb_prefetch   2142    -460.0  u_reset_core.reset -> u_trb_prefetch.g_ring[80].u_rollback_gate

The tag hit no longer starts any failing path. What is left is the grant loop itself: the fast-path flags select
the urgent request of every ring, the arbiter picks in three levels, and the granted key goes through the set
scramble into the stage-4 SRAM address registers of the cache and the slot table in the same cycle. The next step is
to compute the stage-4 addresses of every ring ahead, so that the one-hot grant only selects them, and to register
the fence and the reset once more in each consumer.

Checks on this placement
------------------------

- The floorplan check passed its eight checks. The scan chains are 2,558 or 2,559 flops on clk_core and 439 on
  clk_fabric, and scripts/scan_shift.sh shifted a stream through all 16 and got it back after exactly each
  chain's length. scripts/reset_check.sh on the synthesized netlist found the 9 control outputs known after reset
  (473 of 577 data output bits stay unknown, which the check allows).
- The tree step of flow/cts.tcl alone (repair not run) gives clk_core 477 to 635 ps at SS, skew 157 ps, with the
  SRAM clock pins at 594 to 633 ps. The netlist now has 741 clock gates against 327, and the skew grew with them.

What was not checked
--------------------

- The outline was sized for the earlier netlist, so utilization is 47% against the 56% target. It stays until the
  RTL is frozen, so that the bump map and power sources do not move.
