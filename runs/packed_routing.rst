Routing the packed placement
============================

The RTL of 47937ed was taken from synthesis through placement, the clock tree, global routing and into detailed
routing with the flow of ea13a7c, 8 threads, on one build machine. Placement and the tree repeat the earlier runs
to the last digit. Two changes in ea13a7c were needed to get this far, and detailed routing still ran out of
memory.

Clock tree
----------

flow/cts.tcl as committed (31 minutes, 5.9 GB peak):

::

   clock        corner   sinks    min_ps   mean_ps    max_ps   skew_ps
   clk_core     slow     35216     483.4     557.0     636.6     153.2
   clk_core     fast     35216     286.3     335.8     412.7     126.4
   clk_fabric   slow       878     145.3     154.4     173.2      27.9

   clk_core         -288.7    -589081.7       6458
   cells 254829 (no taps or macros): LVT 105397, RVT 132305, SLVT 17127 (6.7%)

Hold repair inserted 15,259 buffers (+2.4% area) and stopped 89.6 ps short of its 15 ps margin (TNS -10.7 ns),
on scan inputs such as ``u_trb_prefetch.fetch_column[5856]/SI``, where the chain links flops on leaves of
different clock gates.

Global routing
--------------

The first run did not end. After its 15 congestion iterations the router took the non-default rule off about
30 clock nets and started the 15 iterations again, four times in 40 minutes, with 1,857 clock nets carrying the
tree builder's double-spacing rule:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_trb_prefetch.g_ring\[11\].pointer_clock
   [INFO GRT-0102] Start extra iteration 1/15

It was stopped, and flow/global_route.tcl now takes the rule off every clock net before routing. The second run
took 59 minutes (9.2 GB) and ended with overflow on every layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1485016        847705           57.08%             6 /  1 / 8785
   M3             2441743       1402467           57.44%             1 /  4 / 1696
   M4             2114680       1104790           52.24%             7 /  1 / 13206
   M5             2137638        916860           42.89%             3 /  5 / 1580
   M6             1545759        657718           42.55%             5 /  1 / 12766
   M7             1513944        338118           22.33%             1 /  3 / 724
   Total         11238780       5267658           46.87%            23 / 15 / 38757
   [INFO GRT-0018] Total wirelength: 3667848 um

   worst slack max -1507.5
   tns max -3036262.2

Timing from the global routes is 1.2 ns worse than after the tree. The worst path (ring pick into a fetch
address) spends 1,284 ps in one BUFx5 driving 24 fF and 399 ps in an AND3 driving 1.9 fF: both nets detour
around congested cells on the resistive lower layers. Routing demand is only 47% of the derated supply on
average, so the overflow is local, in the packed prefetch and event logic.

Detailed routing
----------------

By default pdngen joins the M1 and M2 rails with V1 cuts at the minimum pitch along their whole length, 7.0
million cuts, and the router holds each as a shape of its own. The earlier memory probes (routing_memory.rst) had
shown that removing the M2 rails and their cuts cut the growth by a third. The rails are now joined by a cut
every 0.54 um. Cuts counted in the power-grid databases before and after:

====================================  =============  =============
Figure                                minimum pitch  0.54 um pitch
====================================  =============  =============
V1 rail cuts                          6,970,962      465,759
Pin access                            29 min         9 min
Memory at 10% of iteration 0          33.2 GB        18.6 GB
Time to 10% of iteration 0            10 min         2.5 min
====================================  =============  =============

The time and memory in the left column are from the f812c01 attempt (first_routing_attempt.rst), on a different
placement with more cells. This run was stopped by a watchdog about five minutes after the 10% mark, with the
router at about 32 GB and less than 6 GB left on the machine (two other 4-thread jobs held about 9 GB), and no
20% mark printed. The router's source creates its tiles in batches of up to 1,024 and deletes them only when a
batch ends, which would explain a peak that does not follow the thread count, but that was read, not measured.

A second run from the same global routes, with only a 6 GB job beside it, reached 10% of the first iteration in
2.5 minutes at 18.6 GB again, grew to 33.3 GB six minutes later and then fell back to 31.7 GB, which would fit the
end of a batch. Within seconds the router stopped with an error, before printing its 20% mark:

::

   [ERROR DRT-0255] Maze Route cannot find path of net axi_arlen[1] in worker of routeBox ( 167580 31920 ) ( 171570 35910 ).
   Failed to find a path between pin u_event.u_interrupter_state.u_macro/clk and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_583_clk_core_regs in worker of routeBox ( 167580 47880 ) ( 171570 51870 ).

Ten nets failed, all in tiles along two SRAM pin edges: six at x = 167.6 um, the pin column of the interrupter
SRAM (its read data, the register-tree leaf that its clock pin was joined to, and ``axi_arlen[1]``, a 159-pin
net), and four at x = 143.6 um, the pin column of the tag file (its read and write data and two more nets). The
placement packs logic against those pin edges, so the next attempt has to keep room for pin access there.

Not checked
-----------

Whether the router's memory levels off at a batch boundary, and any later iteration. The IR drop of the sparser
rail vias has not been analysed, and neither has DRC of the new via pattern.
