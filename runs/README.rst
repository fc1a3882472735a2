Runs
====

One row for each run of the flow that decided something. Times are at the SS corner. A dash means that the stage
was not reached.

=======================  ============  ========  ========  ======  ========  =======  ==========  ===========================
Run                      Stage         WNS (ps)  TNS (ns)  Hold    Overflow  DRC      Area (um2)  Record
=======================  ============  ========  ========  ======  ========  =======  ==========  ===========================
Trial placement          placement     -1,035.7  -9,389    --      --        --       54,646      trial_placement.rst
First flow run           placement     -1,187.2  -10,503   --      --        --       57,896      first_flow_placement.rst
Placement of 9d0be5c     placement     -1,518.0  -11,055   --      --        --       57,728      first_clock_tree.rst
First clock tree         clock tree    -1,222.1  -11,821   --      --        --       --          first_clock_tree.rst
Timing rework            placement     -1,054.4  -2,610    --      --        --       50,172      timing_rework_placement.rst
Routing of f812c01       global route  -1,325.6  -4,249    --      0         --       --          first_routing_attempt.rst
Routing of f812c01       detail route  --        --        --      --        --       --          first_routing_attempt.rst
Flat synthesis, 2a925c3  placement     -815.8    -2,620    --      --        --       45,242      rtl_round3_placement.rst
CI of 59fb26d            placement     -914.5    -2,672    --      --        --       45,192      (below)
Routing memory probes    detail route  --        --        --      --        --       --          routing_memory.rst
56% outline, packed      placement     -803.1    -1,746    --      --        --       44,466      packed_placement.rst
Setup repair, 26b4415    placement     -313.7    -686      --      --        --       44,488      packed_placement.rst
Tree on the packing      clock tree    --        --        -109    --        --       --          packed_placement.rst
CI, RTL of 47937ed       placement     -256.0    -388      --      --        --       43,884      packed_placement.rst
Padding 16, fe40835      placement     -256.0    -394      --      --        --       43,884      packed_placement.rst
CI of dcfe7e6            placement     -256.0    -394      --      --        --       43,884      packed_placement.rst
Scarce flag registered   placement     -306.5    -556      --      --        --       43,669      packed_placement.rst
Tree, flow of ea13a7c    clock tree    -288.7    -589      -89.6   --        --       47,535      packed_routing.rst
Routing, ea13a7c         global route  -1,507.5  -3,036    --      38,757    --       --          packed_routing.rst
Routing, ea13a7c         detail route  --        --        --      --        --       --          packed_routing.rst
CI of 8bcfd4c            placement     -90.0     -34.5     --      --        --       44,556      timing_round4_placement.rst
Tree rework, 8a43ea6     clock tree    -243.8    -478      -4.1    --        --       --          clock_tree_rework.rst
A: 28 um, 1975978        placement     -100.6    -42.0     --      --        --       --          wide_channel_routing.rst
A: 28 um, 1975978        clock tree    -161.3    -168      -127.1  --        --       47,956      wide_channel_routing.rst
A: 28 um, 1975978        global route  -1,367.5  -1,915    -140.0  59,152    --       --          wide_channel_routing.rst
B: 40 um, 88bf6cd        placement     -121.2    -66.9     --      --        --       44,538      wide_channel_routing.rst
B: 40 um, 88bf6cd        clock tree    -168.5    -192      15.0    --        --       47,336      wide_channel_routing.rst
B: 40 um, 88bf6cd        global route  -1,860.0  -2,349    -267.7  34,578    --       --          wide_channel_routing.rst
B: 40 um, 88bf6cd        detail route  --        --        --      --        --       --          wide_channel_routing.rst
B, macros on M4 tracks   detail route  --        --        --      --        --       --          wide_channel_routing.rst
CI of d903114            placement     -96.7     -34.0     --      --        --       44,518      wide_channel_routing.rst
CI of d6291cc            placement     -79.3     -30.0     --      --        --       44,983      wide_channel_routing.rst
D: 60 um, d903114        placement     -135.3    -112.2    --      --        --       44,499      wide_channel_routing.rst
D: 60 um, d903114        clock tree    -302.6    -257      4.1     --        --       47,600      wide_channel_routing.rst
D: 60 um, d903114        global route  -1,328.1  -3,624    -561.0  26,490    --       --          wide_channel_routing.rst
Tree, d6291cc            clock tree    -167.5    -192      -139.7  --        --       --          first_routed_pass.rst
Routing, d6291cc         global route  -1,146.2  -1,587    -300.2  74,758    --       --          first_routed_pass.rst
Routing, d6291cc         detail route  -1,447.2  -2,862    --      --        609,813  --          first_routed_pass.rst
Leaf pads, b7e002d       clock tree    -193.3    -211      -110.5  --        --       --          first_routed_pass.rst
CI of 41a9ff2            placement     -71.5     -20.5     --      --        --       --          first_routed_pass.rst
CI of 9b448b4            placement     -144.5    -139.8    --      --        --       --          first_routed_pass.rst
Padding only, 4b433bd    placement     -68.2     -6.7      --      --        --       44,401      local_density_placement.rst
Capped bins, eced28d     placement     -75.2     -11.7     --      --        --       44,248      local_density_placement.rst
Doorbell copy, 5f8cc21   placement     -74.7     -23.0     --      --        --       44,361      local_density_placement.rst
Fence 40 um, d6291cc     placement     -209.1    -261.1    --      --        --       45,285      way_select_fence.rst
Fence 40 um, d6291cc     clock tree    -263.4    -516      -66.0   --        --       --          way_select_fence.rst
Fence 40 um, d6291cc     global route  -1,401.1  -6,061    -594.5  22,264    --       --          way_select_fence.rst
Fence 40 um, d6291cc     detail route  --        --        --      --        422,973  --          way_select_fence.rst
Fence 28 um, d6291cc     placement     -244.3    -468.1    --      --        --       44,930      way_select_fence.rst
Fence 28 um, d6291cc     clock tree    -274.4    -607      0.3     --        --       --          way_select_fence.rst
Fence 28 um, d6291cc     global route  -3,444.9  -6,299    -1,451  15,636    --       --          way_select_fence.rst
2 x 2, f3a3dc9           placement     -74.7     -23.0     --      --        --       44,361      west_column_floorplan.rst
2 x 2, f3a3dc9           clock tree    -153.7    -219      -42.0   --        --       47,508      west_column_floorplan.rst
2 x 2, f3a3dc9           global route  -1,187.4  -3,414    -250.0  23,218    --       --          west_column_floorplan.rst
West column, d976c83     placement     -54.6     -24.8     --      --        --       44,826      west_column_floorplan.rst
West column, d976c83     clock tree    -47.6     -11.3     12.7    --        --       47,424      west_column_floorplan.rst
West column, d976c83     global route  -523.1    -561      -83.5   741       --       --          west_column_floorplan.rst
West column, d976c83     detail route  -677.6    -941      --      --        243,083  47,424      full_signoff_run.rst
Fixed outline, 46e12a8   placement     -58.2     -9.1      --      --        --       44,786      fixed_outline_placement.rst
Fixed outline, eceb3e5   clock tree    -54.3     -17.1     15.0    --        --       47,438      fixed_outline_signoff_run.rst
Fixed outline, eceb3e5   global route  -463.4    -417      -14.0   236       --       --          fixed_outline_signoff_run.rst
Fixed outline, eceb3e5   detail route  -550.2    -593      --      --        229,458  47,438      fixed_outline_signoff_run.rst
GRT repair trial         global route  -159.9    -197      --      --        --       --          fixed_outline_signoff_run.rst
Repair at GRT, 0962f49   placement     -42.3     -3.2      --      --        --       44,932      grt_repair_run.rst
Repair at GRT, 0962f49   clock tree    -38.5     -6.0      9.0     --        --       47,553      grt_repair_run.rst
Repair at GRT, 0962f49   global route  -155.2    -161      -44.7   663       --       --          grt_repair_run.rst
Repair at GRT, 0962f49   detail route  -268.5    -390      --      --        244,328  47,752      grt_repair_run.rst
Cap 25%, d6291cc         placement     -116.4    -60.6     --      --        --       44,370      way_select_fence.rst
RTL mends, 65faff3       placement     -70.5     -15.6     --      --        --       45,239      rtl_mends_run.rst
RTL mends, 65faff3       clock tree    -60.8     -13.2     15.0    --        --       47,698      rtl_mends_run.rst
RTL mends, 65faff3       global route  -240.1    -562      -72.8   827       --       --          rtl_mends_run.rst
RTL mends, 65faff3       detail route  -399.0    -1,016    --      --        235,572  --          rtl_mends_run.rst
Fast-path join, d1be260  placement     -63.4     -9.3      --      --        --       --          rtl_mends_run.rst
Tag reserve, 8a5c6ea     placement     -78.0     -20.4     --      --        --       --          rtl_mends_run.rst
Routability, 9019678     placement     -716.2    -3,776    --      --        --       --          fair_offer_run.rst
Fair offer, 9019678      placement     -79.1     -13.8     --      --        --       45,181      fair_offer_run.rst
Fair offer, b396ebb      placement     -62.5     -8.9      --      --        --       45,224      fair_offer_run.rst
Fair offer, b396ebb      clock tree    -68.6     -35.7     -4.6    --        --       47,890      fair_offer_run.rst
Caps 4/5, b396ebb        placement     -65.7     -36.0     --      --        --       --          fair_offer_run.rst
Padding 24, b396ebb      placement     -80.0     -11.8     --      --        --       --          fair_offer_run.rst
Neighbour caps, b396ebb  placement     -81.7     -27.8     --      --        --       --          fair_offer_run.rst
Fair offer, b396ebb      global route  -377.2    -738      -65.9   695       --       --          fair_offer_run.rst
Fair offer, b396ebb      detail route  -474.1    -972      --      --        244,423  --          fair_offer_run.rst
List behind pending      placement     -49.1     -15.9     --      --        --       47,461      ring_sharing.rst
List at the ring match   placement     -109.0    -93.4     --      --        --       47,621      ring_sharing.rst
Ring sharing, 9921416    placement     -57.9     -10.7     --      --        --       47,423      ring_sharing.rst
Ring sharing, 87e0a84    placement     -85.9     -30.1     --      --        --       47,489      ring_sharing.rst
Ring sharing, 87e0a84    clock tree    -87.5     -70.4     -18.0   --        --       50,263      ring_sharing.rst
Ring sharing, 87e0a84    global route  -332.6    -671      -98.5   617       --       --          ring_sharing.rst
Restart pool, d275fd4    placement     -635.6    -686.8    --      --        --       --          restart_pool.rst
CI of ccf87d3            placement     -300.9    -228.6    --      --        --       61,833      restart_pool.rst
Lean pool, f2c1860       placement     -267.8    -1,788    --      --        --       55,259      lean_restart_pool.rst
Write registered, 23f80  placement     -220.6    -235.2    --      --        --       55,283      lean_restart_pool.rst
Fence registered, 86c07  placement     -213.7    -230.9    --      --        --       55,409      lean_restart_pool.rst
Fence registered, 86c07  clock tree    -186.9    -901.0    --      --        --       --          lean_restart_pool.rst
Fence registered, 86c07  global route  -1,010.6  -4,900    -215.7  6,812     --       --          lean_restart_pool.rst
87e0a84, &nf mapping     placement     -82.4     -34.0     --      --        --       44,172      fence_clear_and_mapping.rst
&nf mapping, 5cff6b0     placement     -223.3    -126.6    --      --        --       52,410      fence_clear_and_mapping.rst
&nf mapping, 5cff6b0     clock tree    -256.6    -329.5    --      --        --       56,055      fence_clear_and_mapping.rst
&nf mapping, 5cff6b0     global route  -713.3    -1,343    -73.8   0         --       --          fence_clear_and_mapping.rst
Count at write, 9c9ee3f  placement     -172.1    -119.0    --      --        --       52,569      fence_clear_and_mapping.rst
Take held, 87b79c6       placement     -70.2     -58.2     --      --        --       52,432      fence_clear_and_mapping.rst
=======================  ============  ========  ========  ======  ========  =======  ==========  ===========================

The row "GRT repair trial" is the tree database of eceb3e5 with repair of slew, capacitance and setup after
global routing; its hold repair stalled and was stopped, and the incremental routes print no overflow.

The rows "Repair at GRT, 0962f49" are a clean build of 0962f49 with the flow of f01abfa, whose global-routing
stage repairs slew, capacitance and setup on the global routes. In its global-route row, and in that of "RTL mends,
65faff3", the overflow is counted before that repair and the hold figure is the router's estimate after it.

The rows from "56% outline, packed" to "Padding 16" were run on an earlier build machine from commits that were
rewritten before they landed; each names the landed commit whose RTL or flow it ran.

The rows A and B ran the RTL of 8bcfd4c. B's first detailed route stopped on unroutable nets at SRAM pins that lay
off the M4 tracks. The row after it is B's global routes with the macros moved onto the tracks by a one-off script,
stopped by a memory watchdog at 40.9 GB during the first iteration (87,694 violations at 40%).

The rows "Tree, flow of ea13a7c", "Routing, ea13a7c" and "Tree rework" ran the RTL of 47937ed. The hold figures of the tree rows are the worst slack where hold
repair stopped, which works to a margin of 15 ps. Detailed routing of ea13a7c was stopped by a memory watchdog early in its
first iteration.

Area is the placed standard-cell and macro area that OpenROAD reports. The clock-tree row gives the slack where
setup repair was stopped, and no hold figure, because hold repair was stopped before it finished. Detailed routing
of f812c01 ran out of memory in its first iteration, so that row has no figures.

The CI row is ``make ci`` on a clean checkout of 59fb26d. Its scan stitching ended chain 15 on the first stage of a
synchronizer (``u_cdc_fifo.u_sync_core_request.first_stage``), which the floorplan check failed, because the stitch
recognized only synchronizers whose instance is named ``u_sync``. With the stitch matching every ``first_stage``
register (26b4415), the placement was repeated from the same power-grid database and all eight floorplan checks passed; the
figures in the row are from that repeat (237,313 placed cells, SLVT 2.5%, 42.6% utilization). It differs from the
2a925c3 placement by 99 ps on the same grant-loop paths, with one equivalent RTL statement changed in between.

runs/descriptor_rate.rst is a bench measurement rather than a run of the flow: the descriptor rate that the block
sustains on the rings of ``+test=virus``, taken with the probe of runs/descriptor_rate.patch.

The global-route rows of 86c0703 and of 5cff6b0 give the slack before the stage's repair, which had not ended when
the figures were taken, and the hold figure is the worst hold slack before that repair.
