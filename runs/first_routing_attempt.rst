First routing attempt
=====================

The placement of commit f812c01 (298,049 placed cells, runs/timing_rework_placement.rst) was taken through the tree
step of flow/cts.tcl, without its timing repair, then through global routing with the commands that are now
flow/global_route.tcl, and into detailed routing with flow/route.tcl, all with 8 threads. The purpose was to see
whether a database of this size routes on the 47 GB build machine at all, before the RTL is frozen.

Global routing
--------------

Global routing converged without overflow. Pin access took 32 minutes and the routing itself 15.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2021265       1270046           62.83%             0 /  0 /  0
   M3             3243080       1544812           47.63%             0 /  0 /  0
   M4             2801612       1324292           47.27%             0 /  0 /  0
   M5             2794935        472723           16.91%             0 /  0 /  0
   M6             1990404        605561           30.42%             0 /  0 /  0
   M7             1939080         32349            1.67%             0 /  0 /  0
   Total         14790376       5249783           35.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3518899 um
   [INFO GRT-0014] Routed nets: 306087

With parasitics estimated from the global routes, clk_core had a WNS of -1,325.6 ps and a TNS of -4,249 ns, against
-1,054.4 ps and -2,610 ns at placement, since the tree was built without repair. The router also warned about one
net with 1,200 terminals: the constant-0 net, which drove 1,078 gate inputs because the units were mapped one by
one and constants on their ports were never propagated.

Detailed routing
----------------

Detailed routing ran pin access again (29 minutes) and started its first iteration with 8.9 GB in use. Ten minutes
later, at 10% of that iteration, it held 33 GB, and the kernel then stopped it at 43 GB of resident memory:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:09:59, memory = 33158.87 (MB).
   Out of memory: Killed process 18582 (openroad.bin) total-vm:44275244kB, anon-rss:43272444kB

Diagnosis and next step
-----------------------

A second attempt with 4 threads, from the same global routes, grew from 9.4 GB at the start of the first
iteration to 24 GB eleven minutes later, still short of its first 10%, and was stopped there. The router's memory
follows the routed design more than the thread count, and a database of this size cannot be expected to route
within the machine's 47 GB. Routing waits for a smaller netlist:

- Synthesis now flattens the design before mapping, so constants and equal logic on unit ports are removed. On the
  same RTL this gave 199,737 cells against 249,699, and the constant net now has 36 loads.
- The RTL round that followed reworked the grant loop, the fence and the reset fan-out, but it did not shrink the
  two largest units much (trb_prefetch and event_unit), whose size comes from the per-ring and per-tag state that
  the plan keeps in flops (36,600 flops against the plan's estimate of 16,000).

Not checked: hold, DRC, antennas, extraction and every later stage, since no routed database exists.
