Wider way-select channel and the first detailed route
=====================================================

The last detailed-routing try (packed_routing.rst) stopped on unroutable nets along the pin edges of the
interrupter SRAM and the tag file, and its global routes ended with 38,757 overflow. Both runs below use the RTL
of 8bcfd4c, 8 threads for the tree and the router and 4 or 8 for placement, on one build machine.

Causes
------

- Pin edges. The interrupter SRAM's clock pin is a 36 x 24 nm M4 shape on the macro's west edge
  (x = 168.696 um). The core grid put a VSS M5 strap at x = 168.612 to 168.732 um, straight over the pin, and a
  VDD strap 156 nm west of the edge, so a pin there has no way up to M5. The other failing nets sat in the same
  pin columns.
- Tie cells. Synthesis maps every constant through one tie cell for each level. The constant-zero net, which the
  router named after ``axi_arlen[1]``, joined 159 pins across the core, some of them in those pin columns.
- Congestion. Routing guides of the earlier run, summed per 10 um square and layer, put M3 and M4 demand at 120
  to 133% of the raw tracks in the 28 um way-select channel (x = 140 to 160 um) and at about 100% under the
  cache block, while the west and east quarters stayed under 30%. With a target density of 0.62, the timing-driven
  pass raised the target to 0.67 to make room for its repair buffers, and the logic packed into the middle of the
  core with the corners left empty.

Changes
-------

- flow/pdn.tcl cuts the M5 straps back within 1.5 um of every macro pin edge, and removes the vias that stood on
  the removed pieces (29 pieces and 982 vias at the 28 um channel, 21 and 539 at 40 um). Both grids still check
  as connected.
- flow/place.tcl gives every load of a constant a tie cell of its own after the scan chains are stitched (158
  TIELO cells).
- flow/pins.tcl puts clk_core within 2 um of the middle of the west edge. The trunk from the port to the
  registers' centre is now 160.9 um in two stages, against 285 um in three.
- Run B only: the way-select channel is 40 um wide instead of 28, and the target density is 0.58 instead of 0.62.

Tried and dropped: the placer's routability mode on the timing-driven pass. Its congestion estimate saw only
0.85% of the tiles overflowed, inflated 0.03% of the cell area, reverted to its snapshot from before the timing
pass, and so left the placement without timing weights (WNS -1,479 ps before repair, against -523 ps without it).
The run was stopped before repair finished.

Results
-------

==================================  =======================  =======================
Figure                              A: 28 um, density 0.62   B: 40 um, density 0.58
==================================  =======================  =======================
Placement WNS / TNS (ns) / failing  -100.6 / -42.0 / 1,243   -121.2 / -66.9 / 2,147
Placed cells                        236,749                  236,503
clk_core SS min / mean / max        400.6 / 492.2 / 602.5    398.2 / 422.7 / 500.7
clk_core skew SS / FF               201.9 / 140.2            102.5 / 79.2
SRAM clock pins SS                  469.5 to 572.9           413.6 to 499.0
Setup WNS / TNS (ns) after repair   -161.3 / -167.6          -168.5 / -191.6
Hold at the end of repair           -127.1 (stopped)         met with the 15 ps margin
Hold buffers                        13,443                   11,833
Slew violations after the tree      16                       0
Cells after the tree                263,338                  255,496
Tree run time, peak memory          19 min, 5.8 GB           15 min, 5.4 GB
Global-routing overflow             59,152                   34,578
Global-routing WNS / TNS (ns)       -1,367.5 / -1,915        -1,860.0 / -2,349
Global-routing time, peak memory    57 min, 9.6 GB           53 min, 9.1 GB
==================================  =======================  =======================

Overflow by layer, from the router's final congestion report:

::

   Layer   A: overflow   B: overflow
   M2          13997          7158
   M3           4144          1937
   M4          17329         10559
   M5           4753          2035
   M6          17268         11958
   M7           1661           931

In A the padding passes after legalization raised the latest register from 545.0 to 600.1 ps, and ten leaf
buffers near the cache block kept input slews of 514 to 539 ps. Its hold repair stopped at -127.1 ps on
``u_axi_master.r_data[112]/D``. B's tree needed no such padding past the first passes and ended clean, so B went
on to detailed routing.

After the tree, B's worst setup paths start at the core reset register (``u_reset_core.reset``) and end on the
enables of the ring clock gates (-168.5 ps), ahead of the prefetch ring table (-167.4 ps). A single register drives
that reset across the whole core.

Detailed routing
----------------

Run B went into detailed routing with 8 threads. Pin access took 8 minutes and 10% of the first iteration 3
minutes (19.1 GB). About 13 minutes into that iteration the router stopped on 14 unroutable nets again, now in
three pin columns: the second and third data ways (x = 130.7 and 170.7 um) and the tag file (x = 146.5 um).

::

   Failed to find a path between pin u_ctx_cache.u_way3.u_macro/rd_out[255] and source aps:
   ( 308 550 1 ) (Idx) / ( 167580 153243 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_ctx_cache.u_way3.read_data\[255\] in worker of routeBox ( 167580 151620 ) ( 171570 155610 ).

The cut-back straps had not cured it, so the cause lay elsewhere. Every signal pin of the five SRAM types sits on
a 48 nm grid 12 nm above the macro's origin, and the M4 tracks run at y = 0.012 + k x 0.048 um from the die's
origin, so a pin lies on a track only when the macro's origin is a multiple of 48 nm. The floorplan snapped the
macros to the row grid (0.27 um) instead, which put the third data way 12 nm off the tracks, the tag file 6 nm
and the interrupter SRAM, the failing macro of the previous run, 24 nm, right between two tracks. The two upper
data ways happened to sit on the grid and never failed.

To test this without a new placement, a one-off script moved the eight off-grid macros of B's global-routing
database onto the grid (6 to 24 nm) together with the M4 to M5 vias over them; both grids still checked as
connected. Detailed routing of that database, 8 threads:

=======================  ========  ==========  ===========
Point                    Elapsed   Memory      Violations
=======================  ========  ==========  ===========
pin access done          7.9 min   3.8 GB
iteration 0, 10%         2.9 min   19.1 GB     0
iteration 0, 20%         9.1 min   32.3 GB     83,407
iteration 0, 30%         11.3 min  32.4 GB     87,694
iteration 0, 40%         18.5 min  33.1 GB     87,694
stopped                  about 26  40.9 GB
=======================  ========  ==========  ===========

No net failed. After the 40% mark the router grew by about 1.4 GB a minute, and a watchdog stopped it with 1.8 GB
left on the 47 GB machine (the tree of the next run, 5.5 GB, ran beside it). The floorplan now puts every macro
origin on a multiple of 2.16 um, which is on the track grid and the row grid, and fails on a macro whose pins are
off the tracks (the old third data way, at y = 140.940 um, is 12 nm off).

Where B still overflows: of the 20,761 overflow in its congestion report, 16,602 is horizontal, and most of it lies
in the channel between the two upper data ways (x = 120 to 160 um, y = 180 to 220 um), where both ways bring 512
signal pins each out on M4 towards each other, under the AXI band.

The floorplan of d903114
------------------------

With the SRAM origins moved down onto the 2.16 um grid (by up to 2.1 um) and otherwise the flow of B, the clean
checkout of d903114 placed at -96.7 ps (TNS -34.0 ns, 1,655 failing endpoints, 236,184 cells, 54%) and passed all
eight floorplan checks, with the padded registers at 48.2% local density against 48.3% over the free core. The
same placement at 4 and at 8 threads gave the same figures. It has not yet had a tree or routes.

A third run (D) tried a 60 um channel on the floorplan of d903114, the RTL of 8bcfd4c, 8 threads. It placed at
-135.3 ps (236,032 cells), the tree came out at 438.8 to 569.7 ps (skew 130.9 ps) with setup at -302.6 ps and
hold at +4.1 ps where repair stopped, and global routing ended with 26,490 overflow (WNS -1,328.1 ps, hold
-561.0 ps):

::

   Layer   D: overflow
   M2           4707
   M3           3614
   M4           6761
   M5           3535
   M6           6448
   M7           1425
   Total       26490

So the wider channel takes another quarter off the overflow but costs 14 to 39 ps of placed slack and more after
the tree. It is not taken into the flow for now, and the channel stays at 40 um.

The fifth timing round, merged in d6291cc on this floorplan, placed at -79.3 ps in CI (TNS -30.0 ns, 1,151
failing endpoints, 198,977 cells after synthesis and 234,768 placed, 54%). Its worst path now starts at the core
reset register and ends on a ring clock-gate enable.

Not checked
-----------

- No detailed route has finished. The first iteration of the aligned database passed 40% with 87,694
  violations, which follow from the global-routing overflow, and its memory did not level off.
- The one-off move of the macros is not part of the flow, and its database cannot be rebuilt by make. The
  floorplan change that replaces it was placed (clk_core -96.7 ps, 236,184 cells) but not yet routed.
- The IR drop of the thinned rail vias and of the cut-back M5 straps has not been analysed, and neither has DRC.
- Setup after the tree is -168.5 ps in B, and global routing's detours take it to -1,860 ps.
