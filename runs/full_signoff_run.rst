Full sign-off run of d976c83
============================

This is the first ``make signoff`` run that went from synthesis to a verdict from every check of the sign-off
command in one run, in both modes, at SS and FF. It ran on d976c83, the west column floorplan
(runs/west_column_floorplan.rst), with ``make signoff THREADS=12 DRT_STEPS=1 SIGNOFF_ARGS=--record``. Synthesis,
floorplan, power grid, placement, clock tree and global routing had been built by the same flow files with 4
threads, and make took them as current, because their inputs' content had not changed. One pass of detailed
routing was run, so the route is far from clean, and every check that reads the wires fails by a wide margin. The
purpose was a verdict from every check on the real design.

.. image:: full_signoff_run.png

The picture is the routed database: SRAMs orange, registers dark blue, M8 and M9 straps red (VDD) and green (VSS),
and the router's 243,083 violation boxes as faint dark red marks. They are spread over the whole die, in the cell
rows, rather than gathered in a channel as in the first routed pass.

Stages
------

==============  ========  ==========  ======  ========  ==========  =================  ==========
Stage           WNS (ps)  TNS (ns)    Hold    Overflow  Violations  Tree (SS, ps)      Wall time
==============  ========  ==========  ======  ========  ==========  =================  ==========
Placement       -54.6     -24.8       --      --        --          --                 18 min
Clock tree      -47.6     -11.3       12.7    --        --          392.4 to 503.0     31 min
Global route    -523.1    -561.2      -83.5   741       --          --                 38 min
Detail route    -677.6    -940.7      --      --        243,083     338.4 to 553.1     76 min
==============  ========  ==========  ======  ========  ==========  =================  ==========

The hold figure of the tree is where hold repair stopped (11,012 buffers, 15 ps margin), and that of global
routing is the router's estimate. Detailed routing used 12 threads and peaked at 47.1 GB of resident memory (the
router counts 46.0 GB), with a 24 GB swap file. Its pass, with 3 x 3 workers, left mostly local violations in the
cell rows on M2 and M3::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   3871      0   2695      0    568      0    247      0
   EOL                  0      0  12457      0   5464      0   2538      0    475      0     94      0     15
   Metal Spacing      690      0   6820      0  12417      0   4388      0    646      0    409      0     33
   Recheck            105      0  19159      0  14950      0   5480      0   1828      0    491      0     55
   Short                0      7  25582   1657  11336    292   8679    408   3998    158   1673     50    197
   eolKeepOut           0      0  58548      0  17377      0  14092      0   2574      0    507      0     48

The routed worst path is the grant loop of the prefetch unit, ``ring_eligible[1]`` to ``fast_ready[85]``, at
-677.6 ps. The route's electrical report lists 2,148 lines of slew and capacitance misses, up to 1,360 ps of slew
against 320 ps, on nets that the unrepaired route detoured. Clock skew at SS grew from 110.6 ps after the tree to
214.7 ps after routing.

Sign-off
--------

The final stage placed 1,162,868 fillers and wrote the database and DEF, the GDS took 48 s, and the views (LEF,
netlist, SPEF, SDC and Liberty at SS, TT and FF) about 15 minutes. The sign-off command then ran with 12 jobs. The
results as each check ended:

==========  ======  ===============================================================================
Check       Result  Items and cause
==========  ======  ===============================================================================
lock        pass    2 of 2
size        open    198,720 cells as the check counts them, against 150,000, on the pending list
design      pass    14 of 14
structure   fail    5 of 7; two loops and two nets with fighting drivers on ``axi_wstrb[8]`` and
                    ``axi_wstrb[12]`` (see below)
bench       pass    16 of 16
equiv       fail    4 of 7; the same two bits, eight outputs and two registers
grid        pass    7 of 7
crossings   pass    9 of 9
coverage    pass    3 of 3
placement   pass    4 of 4
gatesim     pass    24 of 24, synthesized and final netlists
lvs         open    9,238 shorts, the router's unrepaired shorts
rtl         open    464 registers without a partner (325 only in the RTL, 139 only in the netlist), so
                    21,742 next states could not be matched and 121 differ
mutants     pass    2 of 2 (27 of 30 and 19 of 20)
drc         open    23 rules beyond stock blocks' on 173 of 864 windows, most on M4 (M4.AUX.3 2,949
                    markers, M4.S.1 2,248, M4.S.2 1,909); 133,750 markers in 18 rules that stock blocks
                    break too are not judged
electrical  open    1 of 13; 2,091 pins over the slew limit at SS (worst 1.36 ns against 0.32 ns), 1,248
                    at TT, 1,164 at FF, and 2 over capacitance (66.0 fF against 46.1 fF), in both modes
parasitics  pass    3 of 3
slack       open    26 of 36; setup -677.7 ps at SS in ``func`` (6,722 of 75,163 endpoints, the grant
                    loop), -262.1 ps at TT, -74.3 ps at FF; hold -109.3 ps at FF (747 endpoints, scan
                    paths between prefetch registers), -95.2 at TT, -71.7 at SS; output setup -68.5 ps
                    to ``scan_out[10]``; in ``shift`` setup passes and hold misses as in ``func``
corners     pass    11 of 11
power       pass    4 of 4 after 92 minutes, with the virus window of 15,807 to 21,807 ns; an estimate,
                    because the SRAM power is the assumed figure and glitch power is left out
antenna     n/a     the kit has no antenna rules
rebuilt     n/a     no view is listed
frozen      n/a     the configuration freezes nothing
==========  ======  ===============================================================================

Netlist names
~~~~~~~~~~~~~

Repair had buffered the outputs ``axi_wstrb[8]`` and ``axi_wstrb[12]``. The port kept a new net, and the internal
net, still driven by its inverter, kept the name of the port bit. The netlist writer put that net down as
``axi_wstrb[12]``, which Verilog reads as the port's bit, so the bit got two drivers and a loop through the output
buffers::

   INVx2_ASAP7_75t_R _207686_ (.A(_004426_), .Y(axi_wstrb[12]));
   BUFx2_ASAP7_75t_L place44581 (.A(axi_wstrb[12]), .Y(\axi_wstrb[12]44581 ));
   assign axi_wstrb[12] = \axi_wstrb[12]48146 ;

The final stage now renames an internal net that carries a port bit's name (804568d), as it already did for nets
named like their instances. On the routed database of this run, the final stage of 804568d renamed 378 nets
instead of 376, and ``signoff run --only structure,equiv`` on its database passed structure 7 of 7 and equiv 6 of 6.

Not reported
~~~~~~~~~~~~

The run was still going when this record was written, 95 minutes into the sign-off command: macros, ir,
routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record had not reported, nor had the own
checks and IR maps that make runs after it. So no single run has yet given every verdict, and runs/signoff.csv
still holds no recorded run. The power check took 92 minutes on one core.
