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

Every check of the sign-off command reached a verdict in both modes at SS, TT and FF: SIGNOFF FAIL, with 18
checks passed, 10 open, 5 not applicable and 1 failed, in about 2.5 hours with 12 threads. Power at the virus
load is 107.08 mW.

- Passed: lock, design, bench (16 of 16), coverage (97.5% of lines, 96.2% of branches), mutants (90% over all
  modules, 95% in control), gatesim (24 of 24), equiv (6 of 6), structure (7 of 7), crossings (9 of 9),
  placement, macros, grid (7 of 7), power, corners, parasitics, sdc, constrained and exceptions.
- Open: size (198,720 cells against 150,000), rtl (13 outputs and 21,217 register next states differ, 332 RTL
  registers without a partner, from the synthesis before f852a5d), routing (39,410 shorts), ir (4.70% on VDD and
  4.15% on VSS against 2.4% at the tag file, an estimate), drc (24 rules beyond stock blocks' on 179 of 891
  windows, M4.AUX.3 2,486 markers, M4.S.1 2,111, M4.S.2 1,609), lvs (9,448 shorts), slack, clocks (clock slew
  126.5 ps against 60 ps at TT on 290 pins; port-register skew passes), electrical (1,952 pins over the slew
  limit at SS, worst 0.946 ns) and goals (descriptor_rate 0.9811, hit_latency 11).
- Not applicable: antenna (the kit has no antenna rules), frozen (the configuration freezes nothing), levels (no
  hardened block), faults (none listed) and rebuilt (none listed).
- Failed: record, only because the pending row of the record had nothing left to hold; the run wrote
  runs/signoff.csv and the row is removed.

The slack check's lines, in ns::

   fail setup/func/SS : -0.55019 ns (at least 0), u_ctx_cache.pipe_hit$_SDFF_PP0_/QN to
        u_trb_prefetch.bank_enable[1]$_SDFF_PP0_/D; 5084 of 75163 endpoints miss, by 593.6 ns in all
   fail output_setup/func/SS : -0.12186 ns (at least 0), u_event.interrupt_enable[7]$_SDFFE_PP0P_/QN to scan_out[11]
   fail setup/func/TT : -0.22127 ns; 368 of 75163 endpoints miss
   fail setup/func/FF : -0.032833 ns; 1 of 75163 endpoints miss
   fail hold/func/FF : -0.021918 ns (at least 0), u_trb_prefetch.fetch_column[6213]$_DFF_P_/QN to
        u_trb_prefetch.fetch_column[4382]$_DFF_P_/SI; 71 of 75144 endpoints miss, by 0.3471 ns in all
   fail hold/func/TT : -0.006326 ns; 5 of 75144 endpoints miss

Shift mode gives the same hold figures. The IR maps of the run (``make ir-maps``) show the worst drop in each 2 um
bin at the typical corner, from green at none to red at the rail's worst; the SRAMs, which have no rail nodes of
their own but their supply pins, stay blank:

.. image:: fixed_outline_signoff_run_ir_VDD.png

.. image:: fixed_outline_signoff_run_ir_VSS.png

The bumps show as green spots. The drop is largest next to the tag file, the one macro among the cell rows of the
west half, and in the rows along the column of data ways on the west edge.

The node voltages of the sign-off command's IR run (1,485,941 nodes a rail), read by zone against the limit of
16.8 mV (2.4% of 0.7 V):

==========================================  =========  ============  =========  ============
Zone                                        VDD over   VDD worst     VSS over   VSS worst
==========================================  =========  ============  =========  ============
x under 34.3 um (data ways and their gaps)  0          16.2 mV       10,588     18.8 mV
34.3 to 74.3 um (sparse M5 and M7 band)     11,297     22.9 mV       106        19.9 mV
74.3 to 120 um                              1,548      18.2 mV       31         17.4 mV
x from 120 um                               53         17.9 mV       8          17.8 mV
SRAM supply nodes (10)                      6          32.9 mV       4          29.1 mV
==========================================  =========  ============  =========  ============

The voltage file gives each SRAM one node, at its centre; the tag file, 8.4 um wide, is crossed by
one M5 strap of each net, and its node is 10 mV below the cells around it. Away from the band and the SRAMs the
mean drop on VDD rises from 7.2 mV at the bumps to 10.5 mV 40 um from them, and the worst from 11.7 to 18.2 mV.
Each of the 15 bumps of a rail carries about 10 mA, which spreads through M9 and M8 straps of 1.6 um at 0.401
ohm a square, one pair every 25 um. So the drop is spread over the whole die, with the upper straps, the sparse
band and the SRAM connections each adding to it. The upper straps carry no signals, so doubling them costs no
routing track; the band and the SRAM connections trade against the way-select wires.

Own checks
----------

In the run itself the floorplan check stopped on a wire method missing from this OpenROAD after reporting the
utilization, the scan shift read the routed rather than the final database, whose nets share names with the
clock pads, and the reset check had a model only of ICGx1, while repair had sized all 868 clock gates to ICGx5
SLVT. The scripts were corrected in 96d7ea6 and run again on the same final database and views:

- Floorplan check on the final database: 7 of 8 items pass (keep-outs, macro orientation, pin sides, 16 scan
  chains of 2,529 or 2,530 registers on clk_core and 440 on clk_fabric, routing layers, local density, SLVT share
  of 6.6%, 16,417 of 249,779 cells). The outline item fails: 56.005% against the bound of 56%. The rewritten
  routing-layer item was seen to fail on a copy of the final database in which tests/cases/wire_on_m8.tcl gave
  one net a wire on M8 (``FAIL routing-layers: 1 problems``, ``_000000_ routed on M8``).
- Reset check (Icarus, four-state) on the hand-off netlist: 9 of 9 control outputs known from reset release
  over 564 samples.
- Scan shift (Verilator) on the final database: 16 of 16 chains pass after 5,124 shift cycles.
- Clock check, in the run: clk_core at SS reaches 35,421 sinks (11 SRAM clock pins) at 335.4 to 450.1 ps, so
  skew 114.6 ps against 80 and insertion 450.1 ps against 350, both failing.

Repair at global routing, trial
-------------------------------

The run went from -54.3 ps after the tree to -463.4 ps at global routing with no repair on the routed
parasitics, and the router's estimate found 732 slew and capacitance violations. A trial on the run's tree
database (8 threads) added repair after global routing, each step followed by legalization and an incremental
global route:

===========================  ========  =========  ========  ========================
Step                         WNS (ps)  TNS (ns)   Failing   Changes
===========================  ========  =========  ========  ========================
Global route, no repair      -463.4    -417.4     --        732 slew and cap pins
repair_design                -277.9    -324.0     4,170     520 buffers in 319 nets
repair_timing -setup         -159.9    -197.1     3,992     1,482 cells resized, 24 buffers
===========================  ========  =========  ========  ========================

Setup repair worked on the worst endpoint only (``-repair_tns 0``, 150 iterations, 14 minutes). Hold repair with
a 15 ps margin then found 1,290 endpoints and stalled at -0.522 ps on ``u_trb_prefetch.fetch_column[2900]/SI``
from iteration 240 on, inserting buffers that did not move the slack; a first trial, with hold before setup and
no bound, stalled on the same pin for over 380 iterations, and the bound of 30 passes (``-max_passes``) did not
stop the second. The trial was
stopped there. The flow's global routing stage now repairs design rules and setup and leaves hold to the tree
stage and to a repair after routing.
