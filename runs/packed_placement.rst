Outline at 56%, packed placement and setup repair
=================================================

The placements up to 26b4415 ran in a 356.7 x 297.3 um core, sized from the first netlist, and spread the cells
evenly at a target density of the average plus five points (0.35). The worst path then had about two thirds of its
delay in wire buffers and in gates driving long wires, for example on the fence vector of the grant loop:

::

     1    7.5   29.6   36.4  214.4 ^ wire55451/Y (BUFx4f_ASAP7_75t_L)
     1    7.4   28.4   37.1  251.5 ^ wire55450/Y (BUFx4f_ASAP7_75t_L)
     1    7.5   28.9   36.7  288.2 ^ wire55449/Y (BUFx4f_ASAP7_75t_L)
     1    7.5   28.9   37.0  325.2 ^ wire55448/Y (BUFx4f_ASAP7_75t_L)
    ...
    13   38.2  246.4  112.1 1555.2 ^ place18080/Y (BUFx2_ASAP7_75t_L)

Placement repaired only slew, capacitance and fanout, so the function grant reached its 128 ring flops through a
tree of BUFx2 cells with 246 ps edges.

Changes
-------

- The core is 315.25 x 262.71 um, the 1.2:1 outline that gives 56% with the placed area of 26b4415 and 4% more for
  the tree and the hold buffers. The bump map becomes 6 x 5 and the power sources follow it.
- Global placement runs at a target density of 0.62, so that connected logic packs and the rest of the core stays
  free. The padded doorbell, port-remap and moderation registers keep their spacing through their padding.
- Placement repairs setup at the slow corner after repair_design, on the worst fifth of the failing endpoints and
  bounded at 400 iterations, before legalization.
- Separately, the fence vector and the flush hold were taken out of the grant (47937ed): the arbiter hands their
  next state to the prefetch unit, which masks the ring eligibility flops with it.

The runs below were made on an earlier build machine from commits that were rewritten before they landed. Their
RTL and scripts are those named in each row: the RTL of 26b4415 or 47937ed, and the flow of fe40835 with six
or sixteen sites of padding around the sparse registers. The clean-checkout CI of dcfe7e6 repeats the last row.

Results
-------

All runs at SS with the flow's SDC.

==========================================  ========  ========  =======  ========  ======  ===========
Run                                         WNS (ps)  TNS (ns)  Failing  Cells     SLVT    Utilization
==========================================  ========  ========  =======  ========  ======  ===========
CI of 59fb26d, old outline, density 0.35    -914.5    -2,672    8,297    237,313   2.5%    42.6%
56% outline, density 0.62, no repair        -803.1    -1,746    6,434    231,122   2.6%    54%
as above with setup repair (RTL 26b4415)    -313.7    -686      6,044    231,189   4.2%    54%
fence out of the grant (RTL 47937ed), CI     -256.0    -388      4,492    231,120   3.4%    53%
==========================================  ========  ========  =======  ========  ======  ===========

A first trial of the same repair on the unrepaired placement (-322.6 ps after legalization) took 11 minutes on 4
threads, nearly all of it in resizing and Vt swaps (4,013 instances, 90 buffers added, 24 removed, 16 gates
cloned), and the design area grew from 44,466 to 44,489 um2.

After the repair the worst groups were inside the prefetch unit (the scarce event-space count into the registered
fast-path flags, -313.7 ps) and the fence vector into the ring table (-312.2 ps). With the fence out of the grant
(RTL of 47937ed, synthesized to 190,635 cells) the clean-checkout CI placement gave:

::

   clock        from             to                 paths  worst_ps  worst start -> end
   clk_core     u_trb_prefetch   u_trb_prefetch      1753    -256.0  u_trb_prefetch.scarce_count[2] -> ring_urgent[39]
   clk_core     u_regs           u_trb_prefetch       353    -214.5  u_regs.cfg_address[10] -> u_trb_prefetch.empty[35]
   clk_core     u_trb_prefetch   u_arbiter             32    -214.5  ring_eligible[80] -> u_arbiter.has_credit[10]
   clk_core     u_doorbell       u_doorbell             7    -212.1  offer_last[0] -> alloc_request_guest_slot[2]

The fabric clock has +914.3 ps. The grant loop itself (ring eligibility through the picks into the credits and
the ring table) is now at -215 ps. That run's floorplan check failed one item, the local density around the
padded doorbell, port-remap and moderation registers: 47.9% in their 87 bins against 47.4% over the free core,
because the placer packs to the target density over the padded outlines. With the padding raised from 6 to 16
sites a side (the flow of fe40835, placed from the same synthesis on a clean checkout) all eight floorplan checks pass, the
local density only just (47.3% in 88 bins against 47.4%), and the timing is unchanged: WNS -256.0 ps, TNS -394 ns,
4,582 failing endpoints. The placer keeps packing the logic around the padded registers, so the padding buys
little. A density limit over their regions would hold them lower.

Clock tree and hold on the packed placement
-------------------------------------------

flow/cts.tcl ran on the packed placement before its setup repair, with the scan chains reordered leaf by leaf
after the tree:

::

   scan reorder: links between clock leaves 31812 before, 6993 after, 55 idle buffers removed

   clock        corner   sinks    min_ps   mean_ps    max_ps   skew_ps
   clk_core     slow     35216     484.8     547.8     627.8     143.0
   clk_core     fast     35216     286.5     328.2     395.8     109.3

Hold misses fell from 25,417 endpoints (tree of the old placement, chains in placement order) to 8,066. Hold
repair took TNS from -69.7 ns to -20.0 ns in about 35 minutes with 7,239 buffers and then stalled at -109 ps on
the AXI R data registers (``u_axi_master.r_data``), so it was stopped. The insertion delay and skew miss their
targets (350 and 80 ps) by more than before: the tree builder balances the register tree against the 868 clock
gates with five BUFx24 delay cells (120 ps) at its root, and the port sits on the west edge, 105 ps of wire
buffers from the root.

Global routing of the packed placement
--------------------------------------

flow/global_route.tcl ran on that tree (before setup and hold repair) with 6 threads. Pin access took about 50
minutes with other runs on the machine. The router then ran 66 overflow iterations in about three hours without
converging and was stopped, where the f812c01 placement at density 0.35 had routed in 15 minutes with no
overflow. The packing that bought the timing costs routing room, and the target density has to be judged at
global routing before the next detailed-routing attempt.

Clean-checkout CI of dcfe7e6
----------------------------

``make ci`` on a clean checkout of dcfe7e6 (RTL of 47937ed, flow of fe40835), on a new build machine with an
empty HOME, gave the same placement to the last digit: 190,635 cells after synthesis, 231,120 placed, clk_core WNS
-256.0 ps, TNS -393.8 ns, 4,582 failing endpoints, clk_fabric +914.3 ps, SLVT 3.4%, 53.0% utilization, and all eight
floorplan checks (local density 47.3% in 88 bins against 47.4%). The flow repeats exactly at 8 threads across
machines.

Registered scarce flag (not taken)
----------------------------------

The worst group starts at the scarce event-space counter. As a probe, its compare was registered one count ahead
and the flag was moved into the last gate of each ring's space flag (an equivalent change: the flag is 1 exactly
when the count is 6). Synthesis gave 187,853 cells and the placement, from the same scripts:

::

   clock        from             to                 paths  worst_ps  worst start -> end
   clk_core     u_axi_master     u_trb_prefetch       281    -306.5  u_axi_master.rd_resp_user[3] -> ring_urgent[1]
   clk_core     u_regs           u_trb_prefetch       333    -280.2  u_regs.cfg_address[10] -> ring_urgent[33]
   clk_core     u_trb_prefetch   u_trb_prefetch       837    -254.6  scarce_next -> ring_urgent[65]

The scarce group moved by 1.4 ps: its delay lies after the space flag, in the fast-path join and pick that feed
ring_urgent, which the read-response and config-address paths share. The whole placement came out 50 ps worse
(TNS -556 ns, 6,309 failing), so run-to-run spread from a changed netlist is larger than the gain of a one-gate
change, and the change was not taken. The next RTL round has to shorten the fast-path pick into ring_urgent itself.

Not checked
-----------

Detailed routing of the packed placement, and hold on the AXI R inputs.
