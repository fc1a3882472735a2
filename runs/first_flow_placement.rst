First run of the committed flow
===============================

The committed flow (``make place``) was run from synthesis to detailed placement with 8 threads. A clean checkout of
commit c3cec5f, run later through ``make ci``, gave the same figures to the last digit. It is the first run with the outline sized by the flow itself,
and it set the provisional outline that the Makefile now holds.

.. image:: first_flow_placement.png
   :width: 600

What we saw
-----------

==================================  =============================================
Figure                              Measured
==================================  =============================================
Cells after synthesis               327,799 (49,518 um2 with 11,877 um2 of macros)
Core                                356.72 x 297.27 um, 1.2:1
Bumps                               7 x 6 at 50 um, 210 feed points on M9
Cells after placement               373,574 (no taps or macros)
SLVT share                          21.0%
Utilization after placement         55%
clk_core WNS / TNS                  -1,187.2 ps / -10,503 ns, 18,566 endpoints
clk_fabric WNS                      +1,045.7 ps
Scan chains                         14 of 2,538 or 2,539 flops on clk_core, 2 of 439 on clk_fabric
Run time                            synthesis about 35 min, power grid 7 min, placement about 40 min
==================================  =============================================

The worst paths by unit::

    clock     from            to              paths  worst_ps  worst start -> end
    clk_core  u_ctx_cache     u_trb_prefetch   1684   -1187.2  u_ctx_cache.pipe_hit -> u_trb_prefetch.ring_eligible[117]
    clk_core  u_ctx_cache     u_ctx_cache       308    -937.1  u_ctx_cache.pipe_hit -> u_ctx_cache.stage4_set[5]
    clk_core  u_arbiter       u_doorbell       1439    -900.5  u_arbiter.fenced[7] -> u_doorbell.queue_guest[30]
    clk_core  u_axi_master    u_trb_prefetch   8083    -871.1  u_axi_master.rd_resp_user[5] -> u_trb_prefetch.fetch_pointer[1193]
    clk_core  u_arbiter       u_lookup          179    -828.9  u_arbiter.fenced[12] -> u_lookup.engine_dci[3]
    clk_core  u_trb_prefetch  u_trb_prefetch   1685    -753.0  u_trb_prefetch.stage_onehot[108] -> u_trb_prefetch.fetch_pointer[6747]

Diagnosis
---------

The same paths as in the trial placement lead, about 150 ps worse, because the first bench fixes added state to the
prefetch unit and the event unit. The fixes that the trial placement called for (register the tag hit, the R-beat
decode and the fence vector before they reach the ring table) are still to be made, and repair at placement cannot
reach a path of twice the period.

Not checked
-----------

Clock tree, routing, hold and sign-off timing. The local placement density over the doorbell, port-remap and
moderation counter flops was not measured in this run.
