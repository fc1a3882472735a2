Trial placement of the first full-size netlist
==============================================

The first complete RTL was taken through synthesis, floorplan, power grid and timing-driven global and detailed
placement, to learn the size of the design and where its long paths are. The RTL was that of the commit that added
the lookup side. Its context cache then assigned five job registers from two processes, which yosys reports as 23
conflicting flop drivers, so this run used a copy of the generic netlist with those drivers removed. The RTL was
fixed afterwards. The figures are therefore those of a close relative of the committed RTL, not of any commit.

.. image:: trial_placement.png
   :width: 600

Settings: SS corner, ideal clocks, placement parasitics, 8 threads, target density 0.62, one timing-driven
reweighting pass.

What we saw
-----------

=============================  ==================  =================================================
Figure                         Plan                Measured
=============================  ==================  =================================================
Flops                          about 16,000        35,299
Cells after synthesis          about 50,000        310,200 (47,679 um2, 11,876 of them macros)
Cells after placement                              343,805
SLVT share after placement     32% at most         22.5%
Core                           220 x 183 um        349.9 x 291.6 um
Utilization after placement    56%                 53.6%
clk_core WNS / TNS             0                   -1,035.7 ps / -9,389 ns, 18,942 endpoints
clk_fabric WNS                 0                   +1,051.9 ps
=============================  ==================  =================================================

The worst paths, grouped by the units at their two ends::

    clock     from            to              paths  worst_ps  worst start -> end
    clk_core  u_ctx_cache     u_trb_prefetch   1355   -1035.7  u_ctx_cache.pipe_hit -> u_trb_prefetch.ring_eligible[116]
    clk_core  u_axi_master    u_trb_prefetch   9595    -827.7  u_axi_master.rd_resp_user[2] -> u_trb_prefetch.stale_out[224]
    clk_core  u_ctx_cache     u_ctx_cache       294    -764.0  u_ctx_cache.pipe_hit -> u_ctx_cache.stage4_set[3]
    clk_core  u_arbiter       u_doorbell       1436    -636.4  u_arbiter.fenced[8] -> u_doorbell.queue_guest[71]
    clk_core  u_trb_prefetch  u_trb_prefetch    165    -655.0  u_trb_prefetch.stage_onehot[127] -> u_trb_prefetch.fetch_pointer[5144]
    clk_core  u_event         u_event          2902    -584.5  u_event.s4_event[166] -> u_event.free_places[0][38]

Diagnosis
---------

- The hit signal of the tag compare, itself at the end of the SRAM read cycle, is used in the same cycle by every
  one of the 128 rings to update its slot state and its eligibility for the next grant. The path from the flop that
  holds ``pipe_hit`` to ``ring_eligible`` runs through more than 60 gates.
- Each returning R beat is decoded by ring in the cycle it arrives, and the per-ring fetch bookkeeping
  (``stale_out``, ``current_out``) is updated from that decode in the same cycle.
- The fence vector and the configuration address reach per-ring and per-entry logic across the whole design in one
  cycle.
- The area is dominated by state that the plan did not count: the ring table with its control flags and the fetch
  pointers (12,303 flops in the prefetch unit), the outstanding-descriptor table (5,312 flops) and the per-entry
  write multiplexers of both. The prefetch unit alone synthesizes to about 104,000 generic cells.

Fix that followed
-----------------

None yet. The RTL must register the hit result, the R-beat decode and the fence vector before they fan out to the
ring table, and restructure the ring table around one shared write port. Both change the pipeline that the protocol
models check, so they need the models run again. Building at ``NUM_FUNCTIONS`` = 8 saves about 1% of the cells
(269,612 against 272,431 generic cells), so the parameter is no way to reach the planned size.

Not checked
-----------

No clock tree, routing or sign-off timing. Hold was not looked at.
