Repair at global routing and the denser upper grid
==================================================

This run takes main at 0962f49 from a clean build folder through the flow of f01abfa (0962f49 changes only
documents): synthesis that keeps every register of the RTL (f852a5d), the M8 and M9 straps a quarter of the bump
pitch apart (8f9c3cf) and repair of slew, capacitance and setup after global routing (f01abfa). It used
``make cts THREADS=8`` and then ``make views gds THREADS=10 DRT_STEPS=1``, so detailed routing ran one pass. An
earlier start of the same run reached detailed routing before its machine was shut down; this one gave the same
figures at every stage that both reached (synthesis 200,362 cells, placement -42.3 ps, the
tree -38.5 ps with 11,719 hold buffers, global routing -433.5 ps before repair and -155.2 ps after it).

.. image:: grt_repair_run.png

The picture is the routed database: SRAMs orange, registers dark blue, and the M8 and M9 straps, now a pair
every 12.5 um, red (VDD) and green (VSS). The router's violation markers are not drawn.

Stages
------

==============  =======================  =====================  =====================
Stage           Figure                   eceb3e5 (old grid)     this run
==============  =======================  =====================  =====================
Synthesis       cells / flops            199,050 / 36,290       200,362 / 36,465
Placement       WNS / TNS / failing      -58.2 / -9.1 / 695     -42.3 / -3.2 / 272
Clock tree      WNS / TNS / failing      -54.3 / -17.1 / 1,164  -38.5 / -6.0 / 449
Clock tree      hold buffers, slack      11,196, 15.0 ps        11,719, 9.0 ps
Clock tree      tree at SS (ps)          399.7 to 504.1         392.4 to 498.4
Global route    overflow                 236                    663 (M4 386, M6 161)
Global route    WNS / TNS, no repair     -463.4 / -417          -433.5 / -566
Global route    slew and cap pins        732                    1,008
Global route    after repair_design      --                     -386.8 ps, 754 buffers
Global route    WNS / TNS after repair   --                     -155.2 / -160.6
Global route    failing, slew and cap    --                     2,824, 96 pins
Global route    hold (estimate)          -14.0                  -44.7
Detail route    WNS / TNS / failing      -550.2 / -593 / --     -268.5 / -390 / 4,176
Detail route    violations               229,458                244,328
Detail route    tree at SS (ps)          335.4 to 450.1         317.3 to 499.8
Detail route    design area              47,438 um2             47,752 um2 (56%)
==============  =======================  =====================  =====================

WNS in ps and TNS in ns at SS from the flow's own reports. The placement equals that of the CI of f852a5d and of
the CI of 0962f49.
Hold repair after the tree stopped at 9.0 ps against its 15 ps margin. Global routing took 110 minutes (10.2 GB
peak) while other runs shared the machine, most of it in repair_design, which put 754 buffers on 421 slew nets and 2 capacitance nets, and setup
repair, which worked on the worst endpoint for 150 iterations.

The overflow gathers in the upper middle of the core (x 140 to 210 um, y 160 to 260 um), over the ring pointer
clock gates of the prefetch unit. Of the 242 congested global-routing cells that it reports, 167 lie on three M5
strap columns, at x = 144.5, 166.1 and 187.7 um, where the supply vias stand from the M2 rails up to M5. The 96
slew pins left reach up to 1.29 ns.

One pass of detailed routing (10 threads, 42.6 GB resident as ``ps`` read it) took about two and a half hours and left
244,328 violations, against 229,458 in the run of eceb3e5; the flow's routed timing at SS is -268.5 ps with
4,176 failing endpoints, against -550.2 ps there, so the repair at global routing held about half of what
routing had cost. The worst slew pins are on the ring pointer logic of the prefetch unit (1.61 ns against
0.32 ns, ``_322798_/A1`` and its neighbours, and the placement buffers ``place36288`` and ``place36289``). The
tree at SS spread from 317.3 to 499.8 ps after routing (182.5 ps of skew, against 106.0 after the tree). The
final stage, the GDS, the views and the sign-off of the routed database did not run in the session.

Sign-off checks on the tree database
------------------------------------

While global and detailed routing ran, the sign-off command read the tree database, with the clock nets renamed
apart from their buffers as the final stage does (a copy written by a one-off ``openroad`` script that runs the
final stage's renaming loop, 267 nets; the unrenamed database stops the netlist reader on ``clock_gate_root``):

- ``--only power,ir``: both stopped after 828 s with ``extraction found no routed net``. The power check extracts
  the routed wires, so neither can judge a database before detailed routing, and the denser upper grid still
  has no sign-off IR figure.
- ``--only rtl,equiv,structure -j 3``: structure passed 7 of 7 and equiv 6 of 6 (compared with scan_en = 0). The
  rtl check was stopped after 20 minutes, unfinished, when detailed routing (42.6 GB) and it (5.2 GB) left 1 GB
  of the machine free; it has no verdict from this run.
