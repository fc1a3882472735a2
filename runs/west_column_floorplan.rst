Data ways in one column on the west edge
========================================

Global routing of every earlier floorplan overflowed over the cache block. With the four data ways in a 2 x 2 block
in the middle of the north half and the way-select logic in the channel between its two columns, the channel's
logic reached the lookup pipeline to the west and the prefetch and event units to the east only across a column of
SRAMs. The SRAMs block M2 to M4, so those wires had M6 alone as their horizontal layer over 94 um of way height.
On the placement of f3a3dc9 we counted, for each column, the signal nets with pins on both sides of it within its
rows: 904 over the left column and 1,122 over the right, against about 1,400 M6 tracks less the M6 straps. Only 243
nets span the whole block, so the load came from the channel, not from traffic passing the block. The fence of the
way-select channel (runs/way_select_fence.rst) had moved the vertical overflow out of the channel but left this
horizontal overflow over the columns.

Change
------

d976c83 stacks the four data ways in one column against the west edge of the core, all MY, so that their pins face
east into an open band of 40 um. The tag file (R0) faces the column across the band at its middle, where the read
data of the four ways meet. The band is open to the north, south and east, so nothing needs to cross an SRAM to
reach the way-select logic. The AHB, test and reset pins and clk_core move to the west edge below the column, the
AXI pins to the north edge east of it, and the slot table to the south, its pins facing the AHB side. The power
grid keeps its sparse M5 and M7 straps over the band, now between the column and the tag file. The outline, the
bump map and every other macro stay where they were.

.. image:: west_column_placement.png

The picture is the placement of d976c83: the column of data ways on the west edge, the tag file across the band from
it, the slot table and the interrupter state in the south, the prefetch banks in the east.

Runs
----

Both runs used the synthesized netlist of f3a3dc9 (199,050 cells) and the flow of f3a3dc9 through global routing,
the reference with 10 threads as the first part of a ``make signoff`` run and the new floorplan with 4 threads.

===================  ============  ========  =========  ======  ========  ==========  ========
Floorplan            Stage         WNS (ps)  TNS (ns)   Hold    Overflow  Wire (mm)   Time
===================  ============  ========  =========  ======  ========  ==========  ========
2 x 2, f3a3dc9       placement     -74.7     -23.0      --      --        --          18 min
2 x 2, f3a3dc9       clock tree    -153.7    -219.5     -42.0   --        --          22 min
2 x 2, f3a3dc9       global route  -1,187.4  -3,414     -250.0  23,218    3.86        72 min
West column          placement     -54.6     -24.8      --      --        --          18 min
West column          clock tree    -47.6     -11.3      12.7    --        --          31 min
West column          global route  -523.1    -561.2     -83.5   741       3.29        38 min
===================  ============  ========  =========  ======  ========  ==========  ========

The hold column of the tree rows is where hold repair stopped, with a margin of 15 ps (11,896 and 11,012 buffers).
The clock tree of the new floorplan has 110.6 ps of skew and 503.0 ps of latest insertion at SS, against 196.6 and
533.4 ps, although its trunk is longer (236.9 um in three stages against 159.1 um in two), because the clock pin
now sits below the column.

The router's table for the new floorplan::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1481600        811848           54.80%             2 /  0 / 60
   M3             2477171       1377781           55.62%             1 /  0 /  1
   M4             2127614       1006853           47.32%             5 /  0 / 422
   M5             2192117        838370           38.24%             2 /  2 / 33
   M6             1556461        474309           30.47%             3 /  1 / 211
   M7             1563649        271088           17.34%             1 /  2 / 14
   Total         11398612       4780249           41.94%            14 /  5 / 741

and for the 2 x 2 block::

   M2             1486646        918771           61.80%             6 /  1 / 4379
   M4             2120114       1154188           54.44%             6 /  1 / 7423
   M6             1546029        686469           44.40%             5 /  1 / 9198
   Total         11263495       5578605           49.53%            21 / 17 / 23218

The congestion cells that remain lie in the north middle (x 160 to 200 um, y 200 to 262 um), among the clock gates
of the prefetch unit's ring pointers and under the AXI pins.

Findings
--------

- The overflow came from the enclosed channel. Opening the way-select logic to the rest of the die cut global
  routing overflow by 97% and wire length by 15%, and global routing took 21 minutes instead of 62.
- Timing improved at every stage: 20 ps at placement, 106 ps after the tree and 664 ps at global routing, where the
  detours had cost most. The floorplan check passes all eight items on the new placement, with local density at
  48.8% in the padded registers' bins against 48.8% over the free core.
- The reference run was stopped in its first detailed-routing pass (13,333 violations at 10%) once these figures
  were in, and the new floorplan went on to detailed routing and sign-off (runs/full_signoff_run.rst).
