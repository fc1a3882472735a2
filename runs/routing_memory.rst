Detailed-routing memory probes
==============================

The first routing attempt (first_routing_attempt.rst) ran out of memory in the first iteration of detailed
routing. Before giving up on routing at this size we tried three changes that could each have explained the
growth, on the same global routes of the f812c01 placement (318,758 instances, 306,225 nets, 2,854,385 guides,
a 629 x 525 grid of 0.57 um cells). Each run was stopped by a watchdog or by hand before it could exhaust the
47 GB machine.

=====================================================  =======  ===========  =============  ==================
Run                                                    Threads  Pin access   Iteration 0    Growth
=====================================================  =======  ===========  =============  ==================
flow/route.tcl with jemalloc in place of glibc malloc  8        11.9 min     5.1 GB start   30.6 GB at 10%, 8.8 min
no DRC report, one iteration only                      4        about 30     6.4 GB start   22.2 GB after 12 min
as above, M2 rails and V1 supply vias removed          4        about 30     6.3 GB start   13.1 GB after 10 min
=====================================================  =======  ===========  =============  ==================

The router's own lines from the first run:

::

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:08:46, memory = 30618.23 (MB).

Diagnosis
---------

- The allocator is not the cause. With jemalloc the first 10% of the iteration took 30.6 GB, against 33 GB with
  glibc in the first attempt.
- The DRC report and the number of iterations are not the cause. Without them the memory still grew by about
  1.6 GB a minute on 4 threads.
- The supply grid is a minor part. The M1 and M2 rails with their V1 vias are the largest fixed shape sets in
  the router's region query (5.7 million M1 and 9.9 million V1 shapes). Removing M2 and V1 lowered the growth
  to about two thirds, which does not change the outcome.

Memory grows in step with the part of the die already routed, about 2.5 GB for each percent of the first
iteration. A database of this size cannot be routed on this machine, and detailed routing waits for a netlist
much nearer the planned size. The supply grid is unchanged.

Where the cells are
-------------------

To see what a smaller netlist would have to give up, the RTL of 26b4415 was taken through Yosys's generic
synthesis, flattened, and every gate counted by the RTL line that created it. Of 245,260 generic gates:

============================================  =======  ======
Source                                        Gates    Flops
============================================  =======  ======
rtl/trb_prefetch.sv                           66,937   15,345
rtl/onehot_mux.sv (read multiplexers)         61,264   0
rtl/event_unit.sv                             41,847   10,012
rtl/doorbell.sv                               13,745   1,741
rtl/priority_pick.sv                          8,671    0
every other file                              52,796   8,595
============================================  =======  ======

About three quarters of the one-hot multiplexer gates are in the prefetch unit, whose two 128-way pointer reads
(fetch and lookup) are the largest. The largest single lines are the per-ring pointer registers (7,808 gates),
the per-ring slot-state next-state logic (about 10,000 over five lines) and, in the event unit, the 64-entry
outstanding-descriptor table (5,056 flops) and the moderation counters. Every one of them holds state that the
specification asks for, so no single change halves the netlist.

Mapped alone with the flow's ABC script, trb_prefetch has 95,418 cells without buffers. Mapping every register
with its value stored inverted, so that the QN-only scan flops need no output inverter, cut that to 91,921
(-3.7%) and removed half of the 16,288 inverters. It was not taken into the flow, because it stores every
register inverted against the RTL and gains too little to change the size verdict.

Not checked
-----------

Whether the router's memory would level off later in the iteration: no run got past 10%.
