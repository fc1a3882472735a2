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
setup repair works on the worst endpoints only.

The worst paths at placement run through the new logic, grouped by the units at their ends:

::

  clk_core     u_regs           u_lookup              30     -70.5  u_regs.cfg_address[3]$_DFFE_PP_/QN -> u_lookup.scan_rd_req_address[61]$_DFFE_PP_/D
  clk_core     u_lookup         u_trb_prefetch        24     -69.7  u_lookup.release_start_ring[2]$_DFFE_PP_/QN -> u_trb_prefetch.ring_urgent[93]$_SDFF_PP0_/D
  clk_core     u_trb_prefetch   u_trb_prefetch       461     -66.8  u_trb_prefetch.beat_ring[3]$_DFF_P_/QN -> u_trb_prefetch.bank_pick[0]$_SDFF_PP0_/D

The first is a DCBA register write, decoded in the core, that raises the discard request and holds the slot scan,
whose read address is chosen in the same cycle. The second is the release start, which now leaves a ring out of
the doorbell match, so it reaches the fast-path urgency flags through the match. The third is the refill buffer's
pick of the oldest entry of each bank, which replaced a fixed priority.

Detailed routing
----------------

The global-routing database then went through one pass of detailed routing (``make route DRT_STEPS=1
THREADS=10``, 99 minutes, 44.5 GB peak), the final stage, the GDS and the views, and ``make signoff THREADS=12
DRT_STEPS=1 SIGNOFF_ARGS=--record``. The first start of ``make signoff`` left out ``DRT_STEPS=1``; since the
routing stage's stamp holds the number of passes, make started the stage again. It was stopped within a minute and
the stamp set back, so the routed database is the one written by the pass, but the stage's log was overwritten
and the router's table of violations by layer is lost. The summary lines kept by make are quoted below.

.. image:: rtl_mends_routed.png

The picture is the final database: SRAMs orange, registers dark blue, fillers light blue, and the M8 and M9 straps
red (VDD) and green (VSS).

==============  =======================  =====================  =====================
Stage           Figure                   0962f49                65faff3
==============  =======================  =====================  =====================
Detail route    violations after a pass  244,328                235,572
Detail route    WNS / TNS / failing      -268.5 / -390 / 4,176  -399.0 / -1,016 / 6,707
Detail route    tree at SS (ps)          317.3 to 499.8         317.5 to 529.0
Detail route    cells (no taps, macros)  --                     256,242, SLVT 6.2%
==============  =======================  =====================  =====================

::

  route: 235572 violations after detailed routing
  clock            wns_ps       tns_ps    failing
  clk_core         -399.0   -1016467.4       6707
  clk_fabric        850.9          0.0          0

The routed worst path runs inside the prefetch unit, from ``stage4_onehot[38]`` to ``stage5_pointer[46]``. Two of
its stages carry most of the loss: a BUFx5 behind a BUFx3 that drives 62.9 fF (380 ps, with 237.5 ps of input
slew), and an OA21x2 behind a wire buffer on 69 fF (398 ps). Both are long routed wires. The worst slew pins in the
flow's report reach 1.58 ns against 0.32 ns, on the placement buffers ``place18112`` to ``place18122`` and the
clones ``clone62772`` to ``clone62774``. The spread of the tree at SS grew from 102.5 ps after the tree to
211.5 ps, and the setup paths that fail grew from 864 after the tree to 6,707, with a total of -1,016 ns against
-562 ns after the repair at global routing. One pass leaves the detours of an unfinished route, and no repair ran
after it.

Sign-off
--------

``make signoff`` ran the sign-off command with 12 jobs on the final database and views, in 2 h 48 min. Every
check reached a verdict, in the order below::

  SIGNOFF FAIL alshain_xhci (not signed off): 16 passed; failed: coverage, gatesim, rtl; open: size, routing, ir,
  drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record


=============  ========  ==========================================================================================
Check          Verdict   Figures
=============  ========  ==========================================================================================
lock           pass      2 of 2
size           open      202,110 cells, buffers and ties aside, against 150,000
design         pass      14 of 14
structure      pass      7 of 7
equiv          pass      6 of 6, compared with scan_en = 0
placement      pass      4 of 4
coverage       error     ``+test=virus`` fails in the coverage build (hit latency 13 on the rings at odd offsets)
bench          pass      16 of 16
gatesim        fail      20 of 24: ``virus`` (hit latency 42) and ``reset_core`` (page-end fetch check) from the
                         third random start, on both netlists
rtl            fail      7 of 8: every item of the check passes; the pending row of the earlier run has nothing left
                         to hold
mutants        pass      27 of 30 and 17 of 20, the survivors of 65faff3 that later tests caught
grid           pass      7 of 7
crossings      pass      9 of 9, with the new reset handshake flops
electrical     open      732 slew pins at SS (worst 1.511 ns), 370 at TT, 390 at FF
parasitics     pass      3 of 3
slack          open      setup -399.0 ps at SS (6,724 endpoints), -137.9 ps at TT; hold -93.8 ps at FF (846),
                         -75.9 ps at TT, -57.1 ps at SS; output setup -40.4 ps to scan_out[9]
corners        pass      11 of 11
drc            open      22 of 25 items fail on 179 of 891 windows (M4.AUX.3 2,779, M4.S.1 2,161, M4.S.2 1,834)
lvs            open      9,177 shorts
exceptions     pass      3 of 3
constrained    pass      19 of 19
clocks         open      clock slew 168.8 ps at TT on 386 register pins; port-register skew up to 94.6 ps
sdc            pass      23 of 23
power          pass      4 of 4
macros         pass      23 of 23
ir             open      3.67% on VDD, 3.24% on VSS against 2.4%
routing        open      42 of 46 items fail; 41,201 shorts, most markers end-of-line keep-outs on M2 (41,841)
goals          open      descriptor_rate 0.9811, hit_latency 11 (9 with the RTL of 8a5c6ea)
record         n/a       19 figures written to runs/signoff.csv
=============  ========  ==========================================================================================

The hold misses at FF start at the fast-path queue's ring registers of the prefetch unit (``join_ring`` to
``fast_ring``); hold repair met its margin after the tree, and the routed tree spreads twice as far. The two
bench failures in gatesim come from the third random start. The hit latency is mended in the RTL of 8a5c6ea, and
the reset_core failure is the bench's page-end fetch check, which did not allow a ring that starts at the first
TRB of a page after the core reset (mended in the bench, 5621861). The power at the virus load is 107.46 mW
(``power_mw`` in runs/signoff.csv), against 107.08 mW in the run of eceb3e5.

The IR check gave a worst drop of 25.7 mV (3.67%) on VDD, with a mean of 5.7 mV, and 22.7 mV (3.24%) on VSS,
against 16.8 mV, both at the tag file ``u_ctx_cache.u_tags`` (78.5, 156.5 um), on the grid with the doubled M8
and M9 straps. The run of eceb3e5 gave 32.9 mV (4.70%) and 29.1 mV (4.15%) on the grid before.

::

  OPEN  ir           0 of 2 items passed, 7933 s
          fail drop/VDD: 3.67 % (at most 2.4), 25.7 mV at u_ctx_cache.u_tags.u_macro (78.484, 156.48)
          fail drop/VSS: 3.2416 % (at most 2.4), 22.7 mV at u_ctx_cache.u_tags.u_macro (78.484, 156.48)

The project's own checks on the same databases:

- Floorplan check on the final database: 8 of 9 items pass (keep-outs, macro orientation, pin sides, supply, scan
  chains of 2,544 or 2,545 registers on clk_core and 438 on clk_fabric, routing layers, local density and the SLVT
  share of 6.2%); the outline item fails at 56.5% against 56%.
- Scan shift in Verilator on the final database: 16 of 16 chains pass after 5,154 shift cycles.
- Clock check on the routed database: skew 211.5 ps and insertion 529.0 ps at SS, against 80 and 350.
- Four-state reset check in Icarus on the final netlist: 3 of the 9 control outputs are known after reset.
  ``ahb_hreadyout`` and ``ahb_hresp`` are unknown at the release, and the AXI valids and ``desc_valid`` from about
  400 ns. All 9 were known on the netlist of eceb3e5, so the cause lies in the RTL of 65faff3 or in its netlist;
  it is not yet found.

Placement of the later RTL
--------------------------

The two later changes of the hit latency were placed with the same flow (``make grt THREADS=4`` in build folders
of their own, on a machine shared with the sign-off run and the CI). Neither got past the tree, so only placement
and synthesis figures stand:

=========================  ===================  =====================  ====================
Figure                     65faff3              d1be260                8a5c6ea
=========================  ===================  =====================  ====================
Synthesis cells            202,436              202,303                201,759
Placement WNS / TNS        -70.5 / -15.6        -63.4 / -9.3           -78.0 / -20.4
Placement failing          894                  568                    883
SLVT share after placing   3.7%                 3.6%                   3.8%
=========================  ===================  =====================  ====================

The tree of d1be260 reached -62.4 ps, and that build was stopped in global routing when 666d25f came. The build
of 8a5c6ea was stopped in the tree stage when the AHB slave's reset term changed.
