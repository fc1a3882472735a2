Layout of the fair allocation offer and the bounded IMODC reload
===============================================================

The RTL of b396ebb mends two defects found at the ports. The doorbell unit's allocation offer now moves its
function turn only when the engine takes a request, alternates within a function between the allocation queue
and the slot-scan bitmap, and rotates the bitmap pick (9019678). The event unit times each message slot's wait for
a reload ride on its own counter, which bounds the IMODC reload at 130 core cycles after the message (2712e39).
The flow is that of the run of 65faff3 (runs/rtl_mends_run.rst).

Placement of the doorbell change
--------------------------------

The RTL with the doorbell change alone (9019678) was placed twice with ``make grt THREADS=8``, before the event
unit's change was ready.

The first placement added the routability mode to the timing-driven pass of global placement. The global route
of 65faff3 had left 827 overflow, 166 of the 181 congested cells it reports within x 160 to 200 um and y 220 to
265 um, on the horizontal layers. That patch holds 1,754 ring-table registers of the prefetch unit and their gated
clocks, 660 placement buffers and about 4,000 gates of the ring read multiplexers, while the north-east corner of
the core holds no cells. The routability rounds brought the placer's congestion estimate from 1.26 to 1.04, but
the timing-driven pass then kept none of its virtual repair (0.00% timing-driven area, against +11.77% in the
placement of 65faff3):

::

  [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
  [INFO GPL-1014] Final placement area: 32516.67 (+0.95%)
  ...
       0* |  ... | -1964.384 |  -874003.2 | -8910933.0 |  16076 | u_ctx_cache.wb_req_data\[118\]$_DFFE_PP_/D

Setup repair started from -1,964 ps with 16,076 failing endpoints, against -506 ps and 4,429 for 65faff3, and left
-716.2 ps with 15,487, worst on the core reset's fanout. The mode was taken out again (5b3b1de), and the second
placement used the flow of 65faff3 unchanged:

=============================  ====================  ======================  ======================
Figure                         65faff3               9019678, routability    9019678
=============================  ====================  ======================  ======================
Synthesis cells                202,436               202,516                 202,516
Placement WNS / TNS / failing  -70.5 / -15.6 / 894   -716.2 / -3,776 /       -79.1 / -13.8 / 1,034
                                                     15,487
Design area                    45,239 um2            --                      45,181 um2
Doorbell paths, worst          -28.2 ps (6 paths)    -394.4 ps               -8.9 ps (1 path)
=============================  ====================  ======================  ======================

Registering the offered function before its queue head and bitmap are read took the 16-way function pick off the
path to the 64-way slot pick, so the doorbell unit's paths improved although the slot pick now rotates. The worst
placed paths are those of 65faff3, from the release start and the R beat into the prefetch unit's urgency flags.
That build was stopped in the tree stage when b396ebb was ready. The tree built on the routability placement
reached -594.3 ps with 17,102 failing endpoints, left hold unrepaired within its margin after 13,062 buffers, and
spread 127.8 ps at SS, which only confirms that placement's loss.

Layout of b396ebb
-----------------

``make grt THREADS=8`` from a clean build folder, while the CI of 563eb57 shared the machine. Synthesis gave
202,353 cells.

==============================  =====================  =====================
Figure                          65faff3                b396ebb
==============================  =====================  =====================
Synthesis cells                 202,436                202,353
Placement WNS / TNS / failing   -70.5 / -15.6 / 894    -62.5 / -8.9 / 619
Placement design area           45,239 um2 (53%)       45,224 um2 (53%)
Clock tree WNS / TNS / failing  -60.8 / -13.2 / 864    -68.6 / -35.7 / 1,953
Clock tree, hold                15.0 ps margin met     -4.6 ps, margin not met
Hold buffers                    11,332                 12,723
Tree at SS (ps)                 395.9 to 498.4         383.7 to 524.0
Clock tree design area          47,698 um2 (56%)       47,890 um2 (57%)
==============================  =====================  =====================

The tree stage took 42 minutes (6.4 GB peak). Hold repair stopped at -4.6 ps on ``u_axi_master.r_data[65]``, and
the tree spreads 140.3 ps at SS against 102.5 ps for 65faff3. Global routing was started again after the
floorplan check below had been settled, on the same tree database.

Routing of b396ebb
------------------

Global routing was run again on the tree database above with ``make grt THREADS=8``, then one pass of detailed
routing with ``make route DRT_STEPS=1 THREADS=10``, as for 65faff3. The run shared the machine with a testbench
build of three threads.

.. image:: fair_offer_routed.png

The picture is the final database: SRAMs orange, registers dark blue, fillers light blue, and the M8 and M9 straps
red (VDD) and green (VSS).

==============================  =====================  =====================
Figure                          65faff3                b396ebb
==============================  =====================  =====================
Overflow                        827 (M4 481, M6 253)   695 (M4 413, M6 175)
WNS / TNS, no repair            -356.2 / -482          -508.9 / -955
Slew and cap pins, no repair    941                    893
Buffers on slew nets            626 on 377 nets        636 on 374 nets
WNS / TNS after repair          -240.1 / -562          -377.2 / -738
Slew and cap pins left          108                    85
Hold (estimate)                 -72.8                  -65.9
Stage time, peak memory         74 min, 10.0 GB        70 min, 10.0 GB
Violations after one pass       235,572                244,423
Routed WNS / TNS / failing      -399.0 / -1,016 /      -474.1 / -972 / 7,295
                                6,707
Routed tree at SS (ps)          317.5 to 529.0         330.9 to 539.8
Routing stage time, peak        99 min, 44.5 GB        106 min, 45.6 GB
==============================  =====================  =====================

WNS and TNS in ps and ns at SS from the flow's own reports. Global routing left less overflow than in the run of
65faff3, but its setup repair, which works on the worst endpoints only, stopped at -377.2 ps on the prefetch
unit's fast-path flags. Its iterations worked mostly on the ring table's pointer registers (``g_ring[64]``,
``g_ring[47]`` and ``g_ring[11]``, bit 55 of ``pointer_q``), and the worst slack it printed swung from -481.9 ps
to -787.3 ps and back before it ended.

The routed worst path runs inside the prefetch unit, from ``ring_eligible[81]`` to ``fast_ready[37]``, through
34 cells. Four of them take 121 to 158 ps each, driving long routed wires (``_296594_``, ``_296756_``,
``place18859`` and ``_343651_``), and the launching register's clock arrives 41 ps after the capturing one's,
after the reconvergence pessimism is taken off. The failing paths, grouped by the units at their ends (count,
worst slack in ps):

::

  clk_core     u_trb_prefetch   u_trb_prefetch      5547    -474.1  ring_eligible[81] -> fast_ready[37]
  clk_core     u_trb_prefetch   u_lookup              66    -361.3  current_out[111] -> alloc_start_ring[0]
  clk_core     u_lookup         u_trb_prefetch       104    -342.3  engine_doorbell_valid -> ring_urgent[47]
  clk_core     u_lookup         u_lookup              59    -322.7  engine_doorbell_valid -> candidate_onehot[15]
  clk_core     u_axi_master     u_trb_prefetch       106    -299.5  rd_resp_user[7] -> held_active

Sign-off of b396ebb
-------------------

``make signoff THREADS=12 DRT_STEPS=1 SIGNOFF_ARGS=--record`` on c85549d took the routed database through the
final stage, the GDS and the views, and ran the sign-off command with 12 jobs in 3 h 10 min, most of it in
``routing``. Every check reached a verdict::

  SIGNOFF FAIL alshain_xhci (not signed off): 18 passed; failed: gatesim; open: size, routing, ir, drc, lvs,
  slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ========  ==========================================================================================
Check          Verdict   Figures
=============  ========  ==========================================================================================
size           open      202,026 cells, buffers and ties aside, against 150,000
equiv, rtl     pass      6 of 6 and 7 of 7; 4 of 112,468 compare points rest on 20,000 random cycles
bench          pass      16 of 16; the twelve runs took 62 s
coverage       pass      3 of 3; 97.7% of lines, 96.8% of branches
gatesim        fail      24 of 25: all 48 runs on each netlist pass, and the pending row had nothing left to hold;
                         ``signoff run --only gatesim`` without the row passed 24 of 24 on the same netlists
mutants        pass      27 of 30 and 20 of 20; survivors 3, 13 and 20, as in the CI of bab6aee
crossings      pass      9 of 9
electrical     open      885 slew pins at SS (worst 0.940 ns), 495 at TT, 521 at FF
slack          open      setup -474.1 ps at SS (7,259 endpoints), -131.1 ps at TT (337); hold -79.3 ps at FF
                         (4,928), -62.9 ps at TT, -56.0 ps at SS; shift setup passes
drc            open      24 of 27 items fail on 179 of 891 windows (M4.AUX.3 2,556, M4.S.1 2,095, M4.S.2 1,954)
lvs            open      9,464 shorts
clocks         open      clock slew 150.1 ps at TT on 688 register pins; port-register skew up to 117.3 ps
ir             open      3.71% on VDD (26.0 mV), 3.27% on VSS, against 2.4%
power          pass      108.62 mW at the virus load
routing        open      44 of 48 items fail; 42,888 shorts, most markers end-of-line keep-outs on M2 (39,614)
goals          open      descriptor_rate 0.9821; doorbell_rate, trb_fetch_rate 1.0 and hit_latency 9 pass
=============  ========  ==========================================================================================

The own checks then ran on the final database and netlist. The floorplan check passed 8 of 9 items and left
the outline open (56.7% against 56%), the scan shift passed all 16 chains after 5,178 shift cycles, and the
four-state reset check found all 9 control outputs known from the release. The clock check failed on skew
(208.9 ps against 80 ps) and insertion (539.8 ps against 350 ps) at SS.

The routed layout has no ECO stage behind it, so the hold misses, the slew pins and the router's shorts are
those of one unrepaired pass. Further passes of detailed routing and an ECO stage were not run.

Local density
-------------

``make ci`` of 563eb57 failed in its floorplan check: the 10 um bins that hold the padded doorbell, port-remap and
moderation-counter registers averaged 49.2% against 48.0% over the free core, where 921415c had 46.3%. Three
placements of b396ebb, each with one flow change, left it where it was:

=========================================  ======================  ======================
Change                                     Local / average         WNS / TNS / failing
=========================================  ======================  ======================
none (flow of 65faff3)                     49.2% / 48.0%           -62.5 / -8.9 / 619
bin caps at four fifths of the average     49.1% / 48.1%           -65.7 / -36.0 / 1,492
24 sites of padding instead of 16          49.1% / 48.0%           -80.0 / -11.8 / 701
caps on the neighbouring bins as well      49.3% / 48.1%           -81.7 / -27.8 / 918
=========================================  ======================  ======================

A fourth, capping the bins where the timing-driven pass left the registers and resuming placement, did nothing,
because the placer skips an incremental run once every instance is placed. The caps act on global placement,
and the timing-driven pass then moves the registers out of the capped bins. The densest of their bins (60% to
67%) lie in x 130 to 170 um and y 50 to 80 um, among the FN_DROPPED counters and the port-remap registers, and
leaving the FN_DROPPED counters and the register read data out of the set gives 49.4%. The miss is listed in signoff/pending under
``local-density``, and the flow stays as it was.

ECO trial on the routed database of 65faff3
-------------------------------------------

The flow has no stage after detailed routing, so the sign-off of 65faff3 met the router's hold misses unrepaired.
A trial script, not part of the flow, took the routed database of 65faff3 with 4 threads through the steps that
such a stage needs: extraction with the platform's rules, hold repair on the extracted parasitics, legalization,
an incremental global route of the changed nets, and the detailed router on the routed database, which keeps the
routed nets in its first passes and routes the new ones.

=================================  ==========  ============================================================
Step                               Minutes     Result
=================================  ==========  ============================================================
Read the database                  9
Extraction                         9           setup -399.0 ps, hold -93.8 ps (-16.8 ns), as in sign-off
Hold repair, margin 5 ps           4           311 buffers on 1,142 endpoints, hold -83.7 ps, margin not met
Incremental global route           1
Detailed router, pin access        40          15.4 GB, then DRT-1231 on an untouched net
=================================  ==========  ============================================================

::

  [ERROR DRT-1231] Pin u_axi_master.u_w_stage.spare_data\[198\]$_DFFE_PP_/D does not have access point

The new buffers' nets have no extracted parasitics during the repair, so the repair sees them as ideal wires and
the figure after it is optimistic. The router stopped on a pin that the repair did not touch, which is the known
trap of an ECO route on a routed block: the wires of such nets must be destroyed so that the router accesses the
pin again. An ECO stage therefore needs that step, a second extraction after the route, and a repair loop that
judges the new nets on their routes.
