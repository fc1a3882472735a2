Clock tree rework
=================

The tree of the packed placement (packed_routing.rst) clocked the registers 483 to 637 ps after the port, with
153 ps of skew at SS, and hold repair stopped 90 ps short on scan inputs. The tree builder had balanced the plain
register tree against the 868 gated branches by padding the whole tree to the latest branch, and the port on the
west edge was about 105 ps of wire buffers from the tree's root. flow/cts.tcl was reworked on the same placement
(RTL of 47937ed, 4 threads).

Changes
-------

- Every clock gate is an ICGx5 SLVT cell, whose clock input load equals ICGx1's. The 513 gates with at most 31
  registers inside 40 um drive their registers directly, so their branch costs one stage like a leaf buffer. The
  other 355 get a subtree and hang on a root of their own, so that they arrive earlier to make up for the depth.
- A BUFx6f at the port and three BUFx24 about 100 um apart carry the clock to the centre of the registers. The
  tree builder then builds below the two roots only, with its latency balancing off.
- Leaf drivers whose registers arrive more than 60 ps before the latest register get a BUFx2 ahead of them, one
  a pass, before and after legalization (4,094 cells). The SRAM clock pins get none.
- Each scan chain keeps its registers, and its leaves are ordered by fast-corner arrival in 10 ps bands, latest
  first, so every link between bands runs from a later clock to an earlier one. Slew and capacitance are repaired
  after the reordering, since the new order crosses the die once for each band.

Results
-------

All figures in ps. Hold is the worst slack at FF where hold repair ended (repair margin 15 ps), with the
standalone check of the database in brackets.

==================================  ===================  ===================  ===================
Figure                              Before               94166f3              8a43ea6
==================================  ===================  ===================  ===================
clk_core SS min / mean / max        483.4 / 557 / 636.6  484.5 / 514 / 590.5  496.9 / 522 / 605.6
clk_core skew SS / FF               153.2 / 126.4        106.1 / 98.9         108.7 / 92.1
clk_fabric skew SS / FF             27.9 / 22.8          38.3 / 31.0          38.3 / 31.0
SRAM clock pins SS                  552 to 608           512 to 591           508 to 540
Setup WNS / TNS (ns) after repair   -288.7 / -589        -244.3 / -541        -243.8 / -478
Hold at the end of repair           -89.6                -5.4 (stopped)       -3.4 (-4.1, 3 ends)
Hold buffers                        15,259               13,127               13,395
Run time, peak memory               31 min, 5.9 GB       32 min, 5.3 GB       46 min, 5.7 GB
==================================  ===================  ===================  ===================

8a43ea6 gave 254,853 cells, 6.4% SLVT and 57% utilization. scripts/check_clock.tcl on its tree counts 35,217 sinks
and fails both skew and insertion. The worst hold endpoint is ``u_trb_prefetch.ring_guest_slot[386]/SI``, a link
inside one 10 ps band. For most of its iterations hold repair sat at -44.6 ps on ``u_axi_master.message_data[6]``.

Insertion is set mostly by distance. The port sits at the north-west corner (0.04, 260.65 um), 285 um from the
centre of the registers. Port to root takes 209 ps, and root to registers another 288 to 397 ps through seven or
eight buffer levels and the gated branches. In a tree-only test with the port moved to the middle of the west edge
the whole tree came out about 62 ps earlier (422 to 528 ps), so the pin placement is the next change, and it
needs a new placement.

Tried and dropped, all in tree-only runs: re-hanging gates on earlier tree nets by measured latency (latest sink
889 ps), the builder's own balancing with the trunk (592 delay cells, 576 to 703 ps), SRAM clock pins moved to
leaves by arrival (636 ps), and threshold-voltage swaps of early drivers (496 to 619 ps).

Not checked
-----------

- 50 slew violations of about 375 ps remain on the clock inputs of the ``g_ring[*].u_key_gate`` clock gates,
  probably pads that legalization moved away from their drivers.
- Skew at the port registers, which sign-off judges, was not measured.
- The tree was not routed.
