Way-select channel fence
========================

Global routing of the first routed pass overflowed by 74,758, and 56% of it lay in and above the way-select
channel between the data ways (runs/first_routed_pass.rst). We counted what the placement had put there. In the
50 x 100 um window between the columns of data ways, from the tag file to the top of the upper ways, there were
18,026 cells (2,445 um2), among them 1,954 of the prefetch unit's fetch-address registers and, judging by the
global router's lists of nets in each overflowing cell, their 128-way read multiplexers and gated clocks. The logic
that needs the channel, from the cache SRAMs' pins to the first registers on either side (tag compare, way select,
fill and write-back data), is 1,812 cells and 334 um2 before repair.

The placement script can now fence that logic into the channel during global placement (``WAY_SELECT_FENCE=1``).
The fence is an exclusive region over the channel, from the tag file's lower edge to the top of the upper ways,
2.16 um clear of the ways' pin edges. Its members are found by walking from every signal pin of the four data
ways and the tag file through combinational cells to the first register. The region is removed after global
placement, so that repair and hold buffers can still be placed in the channel.

.. image:: way_select_fence.png

The picture is the placed fence run: the channel holds only the way-select logic, packed against the pin edges,
and the rest of the logic is spread around the cache block.

Runs
----

Both fence runs used the synthesized netlist of d6291cc, the placement script of ccaecd8 with the fence section
that fb63e3a makes optional (without the density caps of eced28d), and the clock tree and global routing scripts
of fb63e3a, with 6 threads. The reference is the first routed pass, which took the CI placement of the same
netlist through the tree and global routing scripts of 15bd695. The 28 um run also narrowed the channel from 40 to
28 um, as in the plan, and placed the interrupter state SRAM 18 um east of the right-hand data ways instead of under
them, a two-line change to flow/floorplan.tcl that was not kept.

==========================  ============  ========  =========  ======  ========  ==========  ========
Run                         Stage         WNS (ps)  TNS (ns)   Hold    Overflow  Wire (mm)   Time
==========================  ============  ========  =========  ======  ========  ==========  ========
No fence, 40 um             placement     -79.3     -30.0      --      --        --          CI
No fence, 40 um             clock tree    -167.5    -192.2     -139.7  --        --          18 min
No fence, 40 um             global route  -1,146.2  -1,586.8   -300.2  74,758    3.96        61 min
Fence, 40 um                placement     -209.1    -261.1     --      --        --          21 min
Fence, 40 um                clock tree    -263.4    -515.9     -66.0   --        --          24 min
Fence, 40 um                global route  -1,401.1  -6,061.0   -594.5  22,264    4.31        71 min
Fence, 28 um                placement     -244.3    -468.1     --      --        --          12 min
Fence, 28 um                clock tree    -274.4    -607.0     0.3     --        --          21 min
Fence, 28 um                global route  -3,444.9  -6,298.8   -1,451  15,636    4.41        63 min
Cap 25%, 40 um              placement     -116.4    -60.6      --      --        --          14 min
==========================  ============  ========  =========  ======  ========  ==========  ========

The hold column of the tree rows is where hold repair stopped. The fenced 40 um run stopped with 902 hold
buffers, the 28 um run met its margin with 12,012, and the reference stopped with 7,694, on a tree built before the
leaf-pad change of b7e002d.

The router's table for the fenced 40 um run::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1486417        982432           66.09%             4 /  0 / 3058
   M3             2452334       1642817           66.99%             2 /  3 / 131
   M4             2120114       1333758           62.91%             5 /  1 / 7976
   M5             2158109       1152633           53.41%             2 /  5 / 437
   M6             1546029        833874           53.94%             5 /  1 / 10489
   M7             1500263        329936           21.99%             2 /  2 / 173
   Total         11263266       6275450           55.72%            20 / 12 / 22264

Vertical overflow in the channel is gone (15,426 to 303 in the router's congestion report). What remains is
horizontal, in a column from x 160 to 220 um, over the right-hand data ways and down to the south edge, where the
interrupter state SRAM stands under them. Wires between the west and east halves of the die cross the cache block
on M6 alone, because the SRAMs block M2 to M4, and below the block the interrupter state closes the last gap.

The 28 um run with the interrupter state moved east cleared the south. Its horizontal overflow now lies only over
the two columns of data ways (x 100 to 140 um and 160 to 200 um, y 100 to 260 um), and the total fell to 15,636.
Its slack at global routing, -3,444.9 ps, was not analysed.

A third run replaced the fence by a soft placement blockage over the same box with a maximum density of 25%, from a
copy of the placement script of ccaecd8 that was not kept. That leaves room for the way-select logic after repair
(about 450 um2) and for a third of the other logic that had sat there. Global placement left 5,839 cells (650 um2)
in the channel, 101 of them fetch-address registers, and placement ended at -116.4 ps. It was not taken through
the tree or global routing, because the detailed route below held most of the machine's memory.

Detailed routing
~~~~~~~~~~~~~~~~

The global routes of the fenced 40 um run went into one pass of detailed routing with 3 x 3 workers
(``DRT_STEPS=1``, 6 threads), as in the first routed pass. It had more violations than the first routed pass at
10% of the pass (24,250 against 10,784) but a third fewer at 50% and 90%, and its resident memory reached 46 GB by 80%
of the pass (with a swap file this time), against a peak of 48.7 GB in the first routed pass::

   Completing 10% with 24250 violations.       (first routed pass: 10,784)
   Completing 50% with 218676 violations.      (first routed pass: 330,714)
   Completing 70% with 288085 violations.
   Completing 90% with 333794 violations.      (first routed pass: 533,239)
   [INFO DRT-0199]   Number of violations = 422973.
   [INFO DRT-0267] cpu time = 09:58:31, elapsed time = 01:44:59, memory = 41634.09 (MB), peak = 46780.36 (MB)

The pass ended with 422,973 violations, against 609,813 in the first routed pass, in 105 minutes against 65 with
14 threads. Its timing after extraction had not been reported when this record was written.

Findings
--------

- The fence cures the channel. Overflow fell to 30% of the reference, and all but 303 of it is horizontal.
- Moving the interrupter state out from under the data ways removed the overflow in the south.
- It costs timing everywhere, not only in the cache. The worst placed paths moved from the grant loop (-79.3 ps)
  to the config bus into the prefetch flags (-209.1 ps), completions into the event unit, scan enable into the
  moderation counters and the core reset into the write-back data. Wire length grew by 9% at global routing,
  because the 1,954 fetch-address registers that had sat in the channel, with their multiplexers, left the middle
  of the die.
- Placement timing at this size varies by tens of picoseconds from run to run (runs/local_density_placement.rst),
  but both fenced runs lost more than 100 ps, so the fence stays off by default. The capped run lost 37 ps.

Not done
--------

- No fence that keeps the prefetch registers near the middle, such as a channel fence on the lower ways only, or
  a region for the fetch-address registers next to the channel, was tried.

The fence option was removed once the data ways moved into one column on the west edge, which has no enclosed
channel (runs/west_column_floorplan.rst).
