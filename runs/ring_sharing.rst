Rings shared in turn
====================

Tests at the ports found two ways in which a doorbell waited without bound on the RTL of b396ebb. A function offered
its queued doorbells and slot-scan bitmap only while it had a free ring, and a ring was let go only after it read a
TRB whose cycle bit did not match. A ninth endpoint of a function whose eight endpoints software kept busy was
therefore never served. A slot scan whose step found no free ring was tried again from the idle state ahead of every
allocation request, so while the function's rings stayed busy the engine served releases and nothing else, and the
allocations of every function stopped.

The mend (9921416) shares a function's rings in turn. While every ring of a function is active or being allocated
and work of the function waits for a ring, one active ring, taken in turn, yields. It fetches nothing more, delivers
what it holds and is released like an idle ring, with TR dequeue at the first TRB not delivered. Its endpoint then
waits in the function's nine-entry restart list and is started again by its own guest slot and DCI, so no scan reads
contexts that no doorbell asked for. A doorbell to a listed endpoint coalesces with its entry. A queue or list head
that finds no free ring stays in place and is offered again, and a scan step that finds none waits without holding
the engine. When the list is full the scan stops and goes on later from that step, so an overloaded function holds
up no other function's scan. The interface note, section Doorbells and rings, gives the rule and its bound of 16
endpoints with work per function, and the lookup note, section Allocation and release, the mechanism.

Tests
-----

The ``ring_order`` run now ends with endpoints waiting for a ring (doc/verification.rst): a ninth endpoint of two
functions, rung early and late, and a scan that finds no free ring followed by a doorbell of another function.
Memory answers reads after 2 to 340 core cycles and B after 1 to 120, with AR, AW and W taken in 70% of cycles.

==========================  ================================  ======================================
Check                       RTL of 6279c9d, 9 runs            RTL of 9921416, 10 runs
==========================  ================================  ======================================
Ninth endpoint, early       0 of 3 TRBs in 10,008 cycles      served after 4,072 to 5,968 cycles
Ninth endpoint, late        0 of 3 TRBs in 10,008 cycles      served after 736 to 3,680 cycles
Slot 7, DCIs 5 and 9        0 of 3 TRBs in 10,008 cycles      served after 3,272 to 6,584 cycles
Function 15's endpoint      misses 2,000 cycles in 6 runs     served after 232 to 1,232 cycles
==========================  ================================  ======================================

The old RTL fails the phase without a seed argument and with seeds 1 to 8, and the new one passes it without a seed
and with simulator seeds 1 to 9. Cycles are counted from each endpoint's doorbell.

Scans of an overloaded function could then be checked. ``ring_order`` now ends with function 9 keeping 18 endpoints
busy, beyond its sharing, while function 15 overflows its queue (doc/verification.rst). The phase passes on
9921416, but reading that RTL for it showed two faults of the stopped scan, mended at 87e0a84 and not shown by any
run: any scan request of the function taken after the stop cleared the stopped scan, and a second stop could
overwrite the first. Now only the request that goes on
with the stopped scan clears it, a function's set bits are offered only while its restart list has room, and a
request that goes on from the stopped step leaves its slot's bit for a whole scan. On 87e0a84 the run passes without
a seed and with simulator seeds 1 to 8. With simulator seed 1, the sign-off configuration, one scan stops and goes
on from the stopped step; without a seed and with seed 3 none stops. On a copy of 9921416 with the stop tied low,
four of function 15's five endpoints deliver nothing within 4,000 cycles on all nine runs. Two bench changes came with it:

- The memory model returned B responses of one AXI ID out of order whenever their delays varied, which AXI forbids.
  The block matches each B to its event in issue order, so it then sent interrupt messages ahead of the B of the
  events they announce, on both RTLs. The model now returns them in write order. Only ``power_up``, whose B delays
  vary by 30 cycles, changes in timing, and it still passes.
- A ring let go for another endpoint right after the last TRB of a segment writes TR dequeue at the Link TRB, with
  the cycle state before the toggle. The model's write-back check now follows valid Links from the written pointer,
  so such a pointer counts as the position the Link leads to. Before the change the check failed 2 to 6 times a
  run on these write-backs, and no TRB was lost or repeated.

Sign-off ``bench`` of 9921416 passes 16 of 16, with the twelve runs taking 46 s while a placement and other
simulations shared the machine. ``virus`` prints the figures of b396ebb unchanged (doorbell rate 1.0, descriptor rate 0.9821, hit
latency 9), and its doorbell load serves the fourth endpoints at the same cycles. Sign-off ``coverage`` passes.
Left uncovered in the new code: the stopped scan (its store, its offer and the scan's stop) and a keyed candidate
that finds no free ring.

Sign-off ``mutants`` of 9921416 and ``make ci`` of 3c9383c (RTL of 87e0a84) catch 25 of 30 over all modules,
against 26 needed, and 18 of 20 in control logic. Besides the three survivors of b396ebb, two bits of the yield
picks survive, of functions 0 and 7, and in control logic the restart list fill of function 3 with, on 9921416,
the eligibility of a ring of function 1 and, on 87e0a84, function 5's stopped-scan DCI under a fence:

::

  survivor 3 (all): rtl/priority_pick.sv:20: u_trb_prefetch.g_yield[7].u_yield_pick.u_upper.prefix[28] inverted
  survivor 21 (all): rtl/rotate_pick.sv:28: u_trb_prefetch.g_yield[0].u_yield_pick.u_lower.grant[0] inverted
  survivor 99 (control): rtl/doorbell.sv:526: u_doorbell.g_restart[3].kept[7] stuck at 1

The sharing logic is repeated for each function, and only functions 9 and 12 to 14 share their rings in any run.
A phase in which every function shares its rings is the better test. It was not finished, and the miss is listed
in signoff/pending.

Synthesis and placement
-----------------------

The restart lists add 1,728 flops and the stopped scans 192, with their shift and compare logic, and the
netlist has 2,299 more registers in all. Three placements
of the flow of 65faff3 followed each other as the RTL took its final form:

===================================================  =========  ==========  ========  =========  =======
RTL                                                  Cells      WNS (ps)    TNS (ns)  Failing    Flops
===================================================  =========  ==========  ========  =========  =======
b396ebb                                              202,353    -62.5       -8.9      619        36,666
List searched behind the pending register            217,782    -49.1       -15.9     1,281      --
List searched with the ring match                    217,820    -109.0      -93.4     3,271      --
9921416, free rings seen a cycle late by the scan    217,454    -57.9       -10.7     789        38,965
87e0a84, the stopped scan mended                     217,685    -85.9       -30.1     1,229      38,967
===================================================  =========  ==========  ========  =========  =======

The second placement lost most on paths from the prefetch unit's fetch counts through the ring table's free flags,
the waiting scan's ready and the engine's acceptance into the doorbell unit's queue and bitmap registers (391
failing, -79.2 ps), and from the engine doorbell through the release request (-108 ps). Registering the function's
free-ring flag for the waiting scan took the ring table off the acceptance path, since the step checks the current
free rings again. The worst placed paths of 9921416 are those of b396ebb's kind: the engine stage into the prefetch
unit's urgency flags (-57.9 ps), the scan address (-56.6 ps) and the doorbell unit's offer (-55.2 ps, 9 paths).

::

  clock            wns_ps       tns_ps    failing
  clk_core          -57.9     -10678.6        789
  clk_fabric        963.3          0.0          0
  cells 254681 (no taps or macros): LVT 109945, RVT 134032, SLVT 10704 (4.2%)

The placement of 87e0a84, whose change touches only the doorbell unit's offer, lost 28 ps against 9921416 on paths
that neither change touched: the prefetch unit's eligibility into the context cache's way address (-85.9 ps), the
release start into the R beat's held state (-85.6 ps), the fetch pick (-80.4 ps, 636 paths) and the completion
buffer into the event unit (-78.3 ps). We take it as the spread between placements of this netlist, about 30 ps
here, and ran the tree and global routing on it (``make grt THREADS=8``, 32 min for the tree and 72 min for global
routing with its repair, at 6.3 and 10.5 GB):

==========================  ===========================  ===========================
Figure                      b396ebb                      87e0a84
==========================  ===========================  ===========================
Tree WNS / TNS / failing    -68.6 ps / -35.7 ns / 1,953  -87.5 ps / -70.4 ns / 2,474
Hold after repair           -4.6 ps, 12,723 buffers      -18.0 ps, 13,735 buffers
Skew / insertion at SS      140.3 / 524.0 ps             146.6 / 531.7 ps
Design area after the tree  47,890 um2                   50,263 um2 (59%)
Global routing overflow     695 (M4 413, M6 175)         617 (M4 384, M6 162)
GRT WNS before repair       -508.9 ps                    -452.1 ps
GRT WNS / TNS after repair  -377.2 ps / -738 ns          -332.6 ps / -671 ns
Slew and cap pins left      85                           74
Hold at global routing      -65.9 ps                     -98.5 ps
==========================  ===========================  ===========================

.. image:: ring_sharing_routed_global.png

The picture is the database of 87e0a84 after global routing: cells blue, SRAMs orange, the M8 and M9 straps red
and green. The floorplan is that of b396ebb, and the cells fill the same region, a little denser.

Not done
--------

- Detailed routing, the ECO stage and sign-off of 87e0a84. The last finished layout is that of b396ebb
  (runs/fair_offer_run.rst).
- Gate-level simulation, mutants on a netlist and the four-state reset check of the new RTL.
- The stopped scan that goes on from DCI 1 because a doorbell set its slot's bit in between is not reached by any
  run. The overloaded function of ``ring_order`` reaches the stop and the partial resume in the sign-off
  configuration of the run.
