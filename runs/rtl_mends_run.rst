Layout of the RTL mends of 65faff3
==================================

This run takes 65faff3 from a clean build folder through the flow of f01abfa, with the power grid of 63258fd, which
makes each supply pin of M9 straps under its bumps instead of the strap ends on the die edge. The RTL differs from
the run of 0962f49 (runs/grt_repair_run.rst) by the mends of seven defects found by tests at the ports: the context
read at every start of an endpoint and the discard of a function's cached contexts at a fence or DCBA write, the
remap hold from the queueing of a SLOT_MAP write, the fabric-reset drain that waits for a popped read's answer, the
reset handshake's levels from flops of their own, the clear walk held while the AXI port drains, the doorbell match
that leaves out a ring whose release is requested, and the refill buffer's oldest-first writes. It used
``make grt THREADS=8`` while the CI of the same commits shared the machine.

.. image:: rtl_mends_run.png

The picture is the placed database: SRAMs orange, registers dark blue, and the M8 and M9 straps red (VDD) and
green (VSS). The floorplan is that of the run of 0962f49.

Stages
------

==============  =======================  =====================  =====================
Stage           Figure                   0962f49                65faff3
==============  =======================  =====================  =====================
Synthesis       cells / flops            200,362 / 36,465       202,436 / 36,499
Placement       WNS / TNS / failing      -42.3 / -3.2 / 272     -70.5 / -15.6 / 894
Placement       design area              44,932 um2             45,239 um2 (53%)
Placement       SLVT share               3.9%                   3.7%
Clock tree      WNS / TNS / failing      -38.5 / -6.0 / 449     -60.8 / -13.2 / 864
Clock tree      hold buffers, slack      11,719, 9.0 ps         11,332, 15.0 ps
Clock tree      tree at SS (ps)          392.4 to 498.4         395.9 to 498.4
Clock tree      design area              47,553 um2             47,698 um2 (56%)
Global route    overflow                 663 (M4 386, M6 161)   827 (M4 481, M6 253)
Global route    WNS / TNS, no repair     -433.5 / -566          -356.2 / -482
Global route    slew and cap pins        1,008                  941
Global route    buffers on slew nets     754 on 421 nets        626 on 377 nets
Global route    WNS / TNS after repair   -155.2 / -161          -240.1 / -562
Global route    slew and cap pins left   96                     108
Global route    hold (estimate)          -44.7                  -72.8
==============  =======================  =====================  =====================

WNS in ps and TNS in ns at SS from the flow's own reports. The clock-tree stage took 34 minutes (6.2 GB peak),
and hold repair met its 15 ps margin. Global routing left 827 overflow after its 15 congestion iterations, against
663 in the run of 0962f49. The stage took 74 minutes (10.0 GB peak). Its repair took the worst path from -356.2 to
-240.1 ps, against -155.2 ps in the run of 0962f49, while the total negative slack grew from -482 to -562 ns, since
setup repair works on the worst endpoints only. Detailed routing, the final stage and the sign-off of this
database have not run.

The worst paths at placement run through the new logic, grouped by the units at their ends:

::

  clk_core     u_regs           u_lookup              30     -70.5  u_regs.cfg_address[3]$_DFFE_PP_/QN -> u_lookup.scan_rd_req_address[61]$_DFFE_PP_/D
  clk_core     u_lookup         u_trb_prefetch        24     -69.7  u_lookup.release_start_ring[2]$_DFFE_PP_/QN -> u_trb_prefetch.ring_urgent[93]$_SDFF_PP0_/D
  clk_core     u_trb_prefetch   u_trb_prefetch       461     -66.8  u_trb_prefetch.beat_ring[3]$_DFF_P_/QN -> u_trb_prefetch.bank_pick[0]$_SDFF_PP0_/D

The first is a DCBA register write, decoded in the core, that raises the discard request and holds the slot scan,
whose read address is chosen in the same cycle. The second is the release start, which now leaves a ring out of
the doorbell match, so it reaches the fast-path urgency flags through the match. The third is the refill buffer's
pick of the oldest entry of each bank, which replaced a fixed priority.
