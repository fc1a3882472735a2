Sign-off run at the fixed outline
=================================

This is the ``make signoff`` run of eceb3e5 on a clean build folder: the frozen RTL at the fixed outline of
318.816 x 265.680 um, from synthesis to GDS, the hand-off views, every check of the sign-off command in both modes
at SS and FF, the own checks and the IR maps, in one run. It used ``make signoff THREADS=12 DRT_STEPS=1
SIGNOFF_ARGS=--record``, so detailed routing ran one pass and the route is still far from clean. The flow files
are those of 727b88a; eceb3e5 only triples the sign-off command's time-outs.

.. image:: fixed_outline_signoff_run.png

The picture is the routed database: SRAMs orange with their pin edges dark, registers dark blue, M8 and M9 straps
red (VDD) and green (VSS). The router's report file lists 59,038 marker boxes, drawn faint dark red. As at
placement, the north-east corner and the east edge between the prefetch banks stay nearly empty.

Stages
------

Against the run of d976c83 at the held outline (runs/full_signoff_run.rst), with the same netlist of 199,050
cells:

==============  =====================  =====================  ===================
Stage           Figure                 d976c83, held          eceb3e5, fixed
==============  =====================  =====================  ===================
Placement       WNS / TNS / failing    -54.6 / -24.8 / 1,063  -58.2 / -9.1 / 695
Clock tree      WNS / TNS              -47.6 / -11.3          -54.3 / -17.1
Clock tree      hold buffers           11,012                 11,196
Clock tree      tree at SS (ps)        392.4 to 503.0         399.7 to 504.1
Global route    WNS / TNS / hold       -523.1 / -561 / -83.5  -463.4 / -417 / -14.0
Global route    overflow               741                    236
Detail route    WNS / TNS              -677.6 / -941          -550.2 / -593
Detail route    violations             243,083                229,458
Detail route    tree at SS (ps)        338.4 to 553.1         335.4 to 450.1
Detail route    design area            47,424 um2             47,438 um2 (56.0%)
==============  =====================  =====================  ===================

WNS and TNS are in ps and ns at SS from the flow's own reports, and the hold figure of global routing is the
router's estimate. Hold repair after the tree met its 15 ps margin (11,196 buffers). The wall times were about 10
minutes for placement, 30 for the tree, 29 for global routing and 65 for the routing pass (12 threads, 46.1 GB
peak), then 3 for the final stage and 15 for the views.

The larger core took global-routing overflow from 741 to 236 and the routed worst path from -677.6 to -550.2 ps.
The routed worst path is now ``u_ctx_cache.pipe_hit`` to ``u_trb_prefetch.bank_enable[1]``, the hit signal of
the cache lookup steering a prefetch bank's enable. The router's pass left mostly local violations in the cell
rows on M2 and M3::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   3546      0   2357      0    522      0    224      0
   EOL                  0      0  12218      0   4949      0   2200      0    363      0     54      0     11
   Metal Spacing      627      0   6599      0  11834      0   4126      0    551      0    181      0     29
   Short                0      4  24584   1599  10559    285   7887    328   3662    124   1322     47    175
   eolKeepOut           0      0  57462      0  16020      0  12271      0   2018      0    285      0     33

Sign-off
--------

Every check of the sign-off command reached a verdict (SIGNOFF FAIL, 18 passed). Passed: lock, design,
structure, equiv, bench, coverage, gatesim, mutants, power, placement, grid, crossings, parasitics, corners and
others. Open: size, rtl, routing, ir (4.70% on VDD, 4.15% on VSS against 2.4%, an estimate), drc, lvs (9,448
shorts), slack (setup -550.2 ps at SS, hold -21.9 ps at FF on 71 endpoints), clocks, electrical (1,952 slew pins at
SS) and goals. Failed: record, only because its pending row had nothing left to hold; the run wrote
runs/signoff.csv and the row is removed.

The own checks failed to run on the routed design: the floorplan check stopped on a wire method missing from
this OpenROAD (utilization 56.005% against 56% was reported before it), the scan shift read the routed rather
than the final database, whose nets share names with the clock pads, and the reset check had a model only of
ICGx1, while repair had sized all 868 clock gates to ICGx5 SLVT. The three scripts are corrected and were not run
again.
