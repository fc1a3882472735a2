Placement at the fixed outline
==============================

The first full sign-off run (d976c83) routed the frozen RTL in a core of 315.252 x 262.710 um, held since the
packed placement so that the bump map stayed put while the RTL changed. Its routed database holds 35,547 um2 of
cells with taps and 11,877 um2 of macros, 57.3% of that core, above the 56% that the specification asks for. The
outline is now fixed at 1.2:1 for 56% of that area, 318.816 x 265.680 um (5,904 sites by 984 rows), and the
power sources are generated again from the bump map of the new die (75 points a rail on the straps under the 30
bumps).

.. image:: fixed_outline_placement.png

The picture is the placement at the fixed outline: the column of data ways on the west edge, the tag file across
the band from it, the prefetch banks in the east and the slot table, interrupter state and reverse map in the
south. The placer leaves the north-east corner and the east edge between the banks nearly empty, because it packs
the cells to its target density of 0.58 (0.63 once timing-driven) while the cells fill only 45% of the free core.

Runs
----

Both placements are of the synthesized netlist of d976c83 (199,050 cells) with the flow of main at 46e12a8; the
held outline ran with 8 threads, the fixed one with 4.

=================  ========  ========  =======  =============  ===========  ==============  ===========
Core (um)          WNS (ps)  TNS (ns)  Failing  Design area    Utilization  Local density   Floorplan
=================  ========  ========  =======  =============  ===========  ==============  ===========
315.252 x 262.710  -54.6     -24.8     1,063    44,826 um2     54.1%        48.8% / 48.8%   8 of 8
318.816 x 265.680  -58.2     -9.1      695      44,786 um2     52.9%        41.9% / 47.4%   8 of 8
=================  ========  ========  =======  =============  ===========  ==============  ===========

Local density is that of the padded registers against the average over the free core, from the floorplan check.
The worst path moved by 3.6 ps, while the total negative slack fell by two thirds and the local-density check, which
passed with no margin at the held outline, now has 5.5 points. ``signoff run --early`` on the placed database passed
lock, placement, exceptions, constrained and sdc.

Not run: clock tree, routing and sign-off at the fixed outline. The full sign-off run of the frozen RTL
(runs/full_signoff_run.rst) is of the held outline.
