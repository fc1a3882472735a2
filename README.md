# Alshain-XHCI

Alshain-XHCI is a virtualized xHCI host controller core for a server SoC, built flat in ASAP7 as the block
`alshain_xhci`. Sixteen virtual functions share it. Guest doorbells and register writes arrive on a 32-bit AHB-Lite
slave at 400 MHz and cross into the 850 MHz core through one FIFO. The core remaps guest slots and root ports,
caches endpoint contexts in a 4-way cache, prefetches four TRBs for each of 128 rings and hands 160-bit descriptors
to the protocol engine. Completions come back on a 96-bit stream and become event TRBs and interrupt messages,
written over a 128-bit AXI4 master. The block holds ten SRAMs.

![Routed](runs/fair_offer_routed.png)

The picture is the final database of the layout of b396ebb (runs/fair_offer_run.rst): the four data ways in one
column on the west edge with the tag file across the way-select band from them, the prefetch banks in the east, the
interrupter state, slot table and reverse map in the south. SRAMs are orange, registers dark blue, fillers light
blue, and the M8 and M9 supply straps red (VDD) and green (VSS). The core is 318.816 x 265.680 um.

**The design is not signed off.** `make signoff` of c85549d (RTL of b396ebb) ran on a build folder that had taken
the RTL from synthesis through global routing, one pass of detailed routing, the GDS and the hand-off views, and
then every check of the sign-off command in both modes (`func` and `shift`) at SS, TT and FF. Every check reached
a verdict: SIGNOFF FAIL, with 18 checks passed, 9 open under signoff/pending, 6 not applicable and 1 failed.
Gate-level simulation passed every run on both netlists, and its fail was only its pending row with nothing left
to hold; the row is gone, and `signoff run --only gatesim` then passed 24 of 24 on the same netlists. Detailed
routing ran one unrepaired pass, so routing, DRC, LVS and routed timing fail by wide margins, and the netlist is
four times the planned cell count.
The design is flat, so the sign-off command's flat timing is the sign-off timing.

The RTL was frozen at 5f8cc21 and changed at 65faff3, because tests at the ports found seven defects: endpoint
contexts cached before a fence, a DCBA write or a let-go were used again, a doorbell behind queued SLOT_MAP writes
faulted its function, reads after a fabric reset returned the answer of the read before, the core side's reset
request and acknowledge reached their synchronizers through a decode, the ports opened after a core reset while
AXI writes still had no B, a doorbell meeting the let-go of its ring was lost, and the refill write buffer could
starve a beat. It changed again at 8a5c6ea for the hit latency under the virus load: a doorbell that finds the
fast-path queue full keeps its ring on the fast path (d1be260), and round-robin grants leave the last two free tags
to fast-path rings (666d25f). At 921415c the AHB slave's reset term of hreadyout no longer reads the phase, an
equivalent change that lets the four-state reset check see the outputs known. At b396ebb two more defects are
mended: a doorbell to another guest slot could wait without bound while other endpoints of its function kept the
allocation engine busy, because the allocation offer's picks among functions, between a function's queue and its
slot-scan bitmap, and within the bitmap could pass over it (9019678), and a queued IMODC reload could come 300 to
470 core cycles after its message, because one counter timed the reloads of all four message slots (2712e39). At
9921416 and 87e0a84 the rings of a function are shared in turn: a doorbell to a ninth endpoint of a function whose
eight rings were kept busy was never served, and a slot scan whose step found no free ring held the allocation
engine, so the allocations of every function stopped. Now a function with work waiting for a ring lets one of its
busy rings go, and the ring's endpoint waits in a restart list of the function (runs/ring_sharing.rst). From
d275fd4 on, such endpoints wait in a restart pool instead. The nine-entry lists took endpoints that already waited
in the allocation queue or under a slot's scan bit and then filled, which stopped every yield, and their size
bounded the endpoints that took turns, so with more than 16 endpoints of a function with work some got nothing
while software kept the others fed. The pool keeps one DCI mask for each guest slot with endpoints let go, enough
for every mapped slot, and takes an endpoint only when it waits nowhere else (runs/restart_pool.rst). At f2c1860,
23f803d and 86c0703 the pool was rebuilt around one owner comparator per word and a word taken whole by its
function, which cut its logic from about 106,000 cells to about 44,000; its 13,000 flops remain
(runs/lean_restart_pool.rst). At 5cff6b0 the pool's fence clear waits while a let-go's word is written. A clear
that ran in that cycle still saw the word's earlier owner, so it could free a word that had just passed to another
function, and that function's endpoint, with TRBs written and rung, was never started again. 208dc88, 9c9ee3f and
24265ec shorten the placed paths through the pool and the FN_DROPPED counters, and 87b79c6 keeps the picker from
taking a word while a doorbell of its function searches for the endpoint, which could start it twice. From 1a8a45a
synthesis maps with ABC's `&nf`, which takes the flops' inverted outputs into the logic they feed and removed
about 47,000 inverters (runs/fence_clear_and_mapping.rst).

The last finished layout is that of b396ebb (runs/fair_offer_run.rst). It has no ring sharing: while a guest keeps
the eight rings of a function streaming, the function's other endpoints with TRBs written and rung get nothing, so
that layout does not serve the case that the restart pool mends. The RTL of 87e0a84 was synthesized, placed, given
its clock tree and globally routed (runs/ring_sharing.rst). The present RTL, whose last change is 87b79c6, has been
synthesized and placed with the flow of 1a8a45a, and the RTL of 5cff6b0 was also given its clock tree and
globally routed (runs/fence_clear_and_mapping.rst). No RTL with the restart pool has been through detailed routing,
the ECO stage, sign-off or the IR analysis.

## Targets and results

Layout, sign-off, power, IR and goal figures come from the clean build of b396ebb and `make signoff` of c85549d
(runs/fair_offer_run.rst). Figures of the RTL of 87e0a84 (synthesis, placement, tree, global routing) come from
the build and runs of runs/ring_sharing.rst. Figures of the present RTL (87b79c6) and of the new mapping come from
runs/fence_clear_and_mapping.rst and the CI run named in Building and testing, those of 86c0703 from
runs/lean_restart_pool.rst, figures of 38aa538 from runs/restart_pool.rst, sign-off `bench` and
`coverage` of 680204f and the CI run of ccf87d3, and are named as
such. The sustained descriptor rate comes from a measurement on the RTL of b396ebb and the bench of
a8a72f5 (runs/descriptor_rate.rst). Figures of earlier runs are named by their commit.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS | 850 MHz, WNS >= 0 | -474.1 ps at SS in sign-off, 7,259 of 75,915 endpoints, -964 ns in all, after one unrepaired routing pass (u_trb_prefetch.ring_eligible to fast_ready); -62.5 ps at placement, -68.6 ps after the tree, -377.2 ps after the repair at global routing; -131.1 ps at TT (337 endpoints); the RTL of 87e0a84 placed at -85.9 ps with 1,229 failing endpoints, the first form of the change (9921416) at -57.9 ps with 789, 86c0703 at -213.7 ps with 6,167 (-230.9 ns in all), and the present RTL (87b79c6) with the flow of 1a8a45a at -70.2 ps with 2,564 (-58.2 ns in all), against -82.4 ps with 1,077 for 87e0a84 under the same flow (open) | runs/fair_offer_run.rst, runs/ring_sharing.rst, runs/fence_clear_and_mapping.rst |
| Fabric clock at SS | 400 MHz, WNS >= 0 | +857.0 ps routed in the flow report; no fabric endpoint fails in sign-off | runs/fair_offer_run.rst |
| Hold at FF | slack >= 0 | hold repair after the tree stopped at -4.6 ps (12,723 buffers); in sign-off -79.3 ps at FF on 4,928 endpoints (u_event.s4_guest_slot to the event queue), -62.9 ps at TT (2,307) and -56.0 ps at SS (200), after one routing pass with no repair (open) | runs/fair_offer_run.rst |
| Cells | about 50,000 (sign-off allows 150,000) | 202,353 after the flow's synthesis, 202,026 as sign-off counts them, buffers and ties aside; the RTL of 87e0a84 synthesizes to 217,685 with 38,967 registers, 38aa538 to 301,109, and 86c0703 to 262,706 with 50,039 registers. From 1a8a45a synthesis takes the flops' inverted outputs into their logic: the present RTL (87b79c6) gives 215,989 cells with 50,055 registers, about 13,000 of them in the restart pool, and 87e0a84 182,519 (open) | runs/fair_offer_run.rst, runs/ring_sharing.rst, runs/fence_clear_and_mapping.rst |
| Outline | 1.2:1, 56% utilization | 318.816 x 265.680 um core, 53% after placement, 56.7% in the final database of b396ebb, 56.1% at placement of 87e0a84, 73.0% at placement of 38aa538 in the CI of ccf87d3, 65.4% at placement of 86c0703, and 61.9% at placement of the present RTL (87b79c6) with the flow of 1a8a45a, against 52% for 87e0a84 under the same flow (open) | runs/fair_offer_run.rst, runs/fence_clear_and_mapping.rst |
| Pin edges | AXI north, streams east, AHB and test west | held by scripts/check_floorplan.tcl (pass on the final database) | runs/fair_offer_run.rst |
| Signal layers | M1 to M7 | no net above M7 (the floorplan check passes this item); 695 global-routing overflow, 244,423 violations after one detailed-routing pass (open) | runs/fair_offer_run.rst |
| SLVT share | at most 32% of cells | 3.7% after placement, 6.6% routed (17,064 of 257,829 cells) | runs/fair_offer_run.rst |
| Core clock skew / insertion | 80 ps / 350 ps | 140.3 / 524.0 ps after the tree, 208.9 / 539.8 ps routed in the flow report (open) | runs/fair_offer_run.rst |
| Supply | 50 um bumps, checkerboard, no other feed | 6 x 5 bumps (15 a rail) 50.000 um apart in a checkerboard, centred on the die; VDD and VSS pins only on M9 under the bumps, none on the die edge (supply item of scripts/check_floorplan.tcl, pass on the final database) | runs/fair_offer_run.rst |
| Static IR drop | 3% at 1.25 x virus power (2.4% at the virus power) | 3.71% on VDD (26.0 mV) and 3.27% on VSS (22.9 mV) in sign-off, worst at the tag file u_ctx_cache.u_tags; estimates resting on the assumed SRAM power (open) | runs/fair_offer_run.rst |
| Power at the virus load | no limit; it drives the IR analysis | 108.62 mW in sign-off `power` | runs/fair_offer_run.rst, runs/signoff.csv |
| doorbell_rate | >= 1.0 per fabric cycle | 1.0000 | `+test=virus` |
| descriptor_rate | >= 1.0 per core cycle | 0.956 sustained (0.9558 to 0.9568 over eight seeds) on 64 rings of one 64-slot segment, half of them ending a 4 KB page, written 16 TRBs ahead, with reads answered after 64 core cycles and IMODI 16 to 31; set by the ring shape, memory latency and the interrupters' intervals, while writing 8 to 62 TRBs ahead changed it by no more than the seeds' spread (specification, section Throughput). `+test=virus` prints 0.9821, because its window opens as the doorbells resume after a pause and counts TRBs fetched in the pause (open) | runs/descriptor_rate.rst, `+test=virus` |
| trb_fetch_rate | >= 1.0 per core cycle | 1.0000 | `+test=virus` |
| hit_latency | <= 10 core cycles | 9 on the sign-off seed (b396ebb, sign-off `bench` of 680204f and of 249ab8f, RTL of 86c0703); 8 to 9 over seeds 1 to 20 and 7 to 9 on rings of 64-TRB segments at odd offsets (8a5c6ea) | `+test=virus` |
| Coverage | 90% of lines and branches | 98.1% of lines and 97.7% of branches in sign-off `coverage` of ccf87d3 and of 680204f (RTL of 38aa538), with every line and branch of the restart pool covered; the same for 87e0a84 and 48cb7b6, 97.7% and 96.8% for b396ebb | runs/restart_pool.rst, runs/fair_offer_run.rst |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | 83.3% (25 of 30) over all modules in `signoff run --only mutants` of acefd38 (RTL of 87b79c6), with one survivor in the restart pool's read select of word 219 and one in function 0's yield pick (open); 80% (24 of 30) in the CI guard of fae044b, before the phase of many guest slots; 83.3% for f2c1860; 76.7% and 100% in `make ci` of ccf87d3 (38aa538); 83.3% and 90% for 87e0a84, 90% (27 of 30) and 100% for b396ebb | runs/lean_restart_pool.rst, runs/fair_offer_run.rst |
| Gate-level simulation | bench on the synthesized and final netlists | every run passes on both netlists from four start states in sign-off (48 runs each); 24 of 24 items in `signoff run --only gatesim` once the pending row was removed | runs/fair_offer_run.rst |

## Status

Closed:

- Interface specification, plan, review table (R1 to R33) and integration notes in doc/.
- RTL freeze at 5f8cc21, the change of 65faff3 for the seven defects above, that of 8a5c6ea for the hit latency,
  that of b396ebb for the starved doorbell and the IMODC reload, those of 9921416 and 87e0a84 for the endpoints
  waiting for a ring, those of d275fd4, e358a79 and 38aa538 for the restart pool, those of f2c1860, 23f803d and
  86c0703 for its lean form, and that of 5cff6b0 for its fence clear, which lost another function's let-go endpoint
  (`+test=fence` fails on 86c0703 without a seed and with simulator seeds 1 to 3, and passes on 5cff6b0 and
  87b79c6). The changes of 208dc88, 9c9ee3f and 24265ec shorten placed paths and are checked by the same runs.
  87b79c6 closes a double start found by reading the RTL, which no run shows. Each has a bench test that fails on the RTL before the change and passes after it, except
  the reset handshake's decode, whose glitch a zero-delay simulation cannot show (sign-off `crossings` passes 9 of 9
  on the final database of b396ebb with the new flops named), and the two faults of the stopped scan mended at
  87e0a84, which were found by reading the RTL and which no run shows. Later RTL changes need a reason from a report, a review or a
  failing test.
- hit_latency: 9 on the sign-off seed of `+test=virus` and 8 to 9 over seeds 1 to 20 (8a5c6ea). The run's phase
  with rings of four 64-TRB segments at odd 16-byte offsets holds the interface's 10 cycles (7 to 9 over the same
  seeds and the gate-level start states), which it failed with 38 to 108 cycles before d1be260 and 12 to 15 before
  666d25f. In that phase the tags are nearly all out, since completions come back at most one a cycle, and
  round-robin grants leave the last two free tags to fast-path rings (doc/microarchitecture_lookup.rst). Review
  item R29 is closed by it.
- A doorbell is served under any doorbell load of its own or other functions: function turns move only when the
  engine takes a request, each function alternates between its keyed requests (allocation queue and restart head)
  and its slot-scan bitmap, and the bitmap pick rotates. A function whose rings are all busy lets one go in turn,
  and its endpoint waits in the restart pool, which holds every endpoint of every mapped guest slot and gives each
  function's endpoints their turns in order; a scan step that finds no free ring holds up no other request
  (doc/microarchitecture_lookup.rst, Allocation and release). The
  doorbell load in `+test=virus` serves every function's fourth endpoint within 40,000 core cycles while its other
  endpoints are rung in every fabric cycle (worst 20,030 over seeds 1 to 15 and three random start states, RTL of
  b396ebb); on the RTL of 921415c 7 to 11 of 16 are not served. The last phase of `+test=ring_order` serves a ninth
  endpoint of a function whose eight endpoints stream, and the endpoints of a slot whose scan finds no free ring,
  within 10,000 core cycles, and another function's doorbell within 2,000, without a seed and with simulator seeds
  1 to 8 on the RTL of 87e0a84. On the RTL of 6279c9d the ninth endpoints and the slot's endpoints are not served
  in 10,000 cycles, and the other function's doorbell misses its 2,000 in six of nine runs (runs/ring_sharing.rst).
  The run then serves every endpoint of a function that keeps 23 endpoints busy within 8,000 cycles while software
  keeps writing, and its ring sharing phases (sixteen endpoints with work on two functions, 21 on one, 9 or 10 on
  every function at once, and 22 on each of functions 1 to 15 over eleven guest slots each, which holds more than
  100 restart pool words at once) serve each endpoint within 19,000, 20,000, 29,200 and 43,000 cycles and let every
  endpoint of the third phase go in turn (doc/verification.rst). Throughout, the reference model fails a let-go that
  leaves TRBs written and rung while no more endpoints of its function than it has rings held a ring or waited for
  one. Run alone with `+phase=NAME`, the sixteen, 21 and many-guest-slots phases fail on the RTL of 87e0a84, and
  the every-function phase passes there, because no function in it has more than 16 endpoints with work.
- Interrupt moderation: each message slot times its own wait for a reload ride, so IMODC is loaded at most 130
  core cycles after the message write (doc/microarchitecture_frontend.rst). On the event unit's change alone
  (2712e39) the worst reload came 116 to 120 cycles after its message over `+test=virus` seeds 1 to 12 and the
  random start states, against 302 to 474 before. The moderation check of `+test=virus` passes on the RTL of
  b396ebb with seeds 1 to 15 and three random start states.
- Outline fixed at 318.816 x 265.680 um (1.2:1), sized for 56% from the routed area of the frozen RTL, with the
  power sources generated from its bump map (runs/fixed_outline_placement.rst).
- Floorplan with the data ways in one column on the west edge, pins facing an open way-select band
  (runs/west_column_floorplan.rst).
- The fabric side's request into the core synchronizer of the clock-crossing FIFO comes from a flop of its own
  (review item R32).
- Murphi models of the prefetch protocol and of the lookup pipeline (`make model`), with every old rule shown
  failing and every fixed rule passing.
- Full-size RTL of every unit, lint-clean, with all ten SRAMs behind wrappers.
- Self-checking testbench with its reference model: sign-off `bench` passes 16 of 16 on 87e0a84 (and in `make ci`
  of 3c9383c), on the bench of 48cb7b6 (sign-off `bench` and `make ci`), and 17 of 17 on 680204f, the present RTL
  with the ring sharing phases as a thirteenth run, which the design check then refused (runs/restart_pool.rst). `+test=fence` bounds each
  open function's wait while it holds a TRB, which the interface states; it passes without a seed and with seeds
  1 to 80.
- Mutants run in CI. On the RTL of b396ebb they passed, 27 of 30 over all modules and 20 of 20 in control logic
  (CI of bab6aee); on 9921416 they do not (Open, below). The
  draw of 563eb57 left ring 107's interrupter clock gate stuck open and a stuck bit of a message slot's reload wait
  counter. `+test=interrupts` now checks that a ring keeps its interrupter across later activations and that each
  message slot's IMODC reload comes within 130 core cycles under continuous completions and register writes, and
  each check fails on its mutation applied by hand. The
  credit-bit mutant of the arbiter is caught by `+test=reset_fabric`, which bounds runs of grants by weight while
  another function holds TRBs in both prefetch banks. `+test=basic` writes each function's FN_WEIGHT with f and
  then 15 - f and reads both back, so every weight bit is seen as 1 and as 0; on a copy of the RTL whose weight
  write drops bit 3 (rtl/arbiter.sv, line 363) it fails at the first read of a weight of 8 or more. On the RTL as it
  stands the run passes without a seed and with seeds 1, 2, 3 and 7 (local builds of the bench).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS and the hand-off views. Detailed routing
  runs pass by pass with 3 x 3 workers, because the router's stock workers outgrew the 47 GB machine
  (runs/first_routed_pass.rst).
- Synthesis keeps the RTL's registers and their names, and repeats exactly: two runs of f852a5d gave the same
  netlist of 200,362 cells. Sign-off `rtl` passes 7 of 7 on the final database of b396ebb (4 of 112,468
  compare points, u_event.p3_reserved[3] to [6], rest on 20,000 random cycles rather than a proof).
- In `make signoff` of c85549d (RTL of b396ebb), passed: lock, design, structure (7 of 7), equiv (6 of 6),
  placement, bench, coverage, crossings (9 of 9), rtl (7 of 7), mutants, power, grid (7 of 7), parasitics,
  corners, exceptions, constrained, sdc and macros (23 of 23). Not applicable: frozen, antenna (the kit has no
  antenna rules), rebuilt, levels, faults and record (19 figures written to runs/signoff.csv). Gatesim passed
  every run on both netlists and failed only on its stale pending row; without the row, `signoff run --only
  gatesim` on the same netlists passed 24 of 24.
- Shift mode holds both resets inactive (review item R33).
- Own checks on the final database of b396ebb: the floorplan check passes keep-outs, macro orientation, pin
  sides, supply, scan chains (14 of 2,556 or 2,557 registers on clk_core, 2 of 438 on clk_fabric), routing
  layers, local density and SLVT share (6.6%), the scan shift in Verilator passes all 16 chains after 5,178
  shift cycles, and the four-state reset check finds 9 of 9 control outputs known from the release on the final
  netlist. Each own check was seen to fail on a bad input.
- The floorplan check's supply item holds the power grid's bump file and the database to the supply target. It
  passes on the final database of b396ebb and fails on each bad bump file in tests/cases/ (`make check-floorplan
  CHECK_BUMPS=tests/cases/bumps_45um_pitch.csv`, likewise `bumps_same_rail.csv`).

Open, each also in signoff/pending where the sign-off command judges it, or under a key of its own for the
project's scripts:

- Layout of the current RTL: 87b79c6 synthesizes to 215,989 cells with the flow of 1a8a45a and places at
  -70.2 ps with 2,564 failing endpoints (-58.2 ns in all) and 61.9% utilization, against -82.4 ps, 1,077 endpoints
  and 52% for 87e0a84 under the same flow. So it is no slower at its worst path, but more endpoints fail, the core
  is fuller than the 56% it was sized for, and it is about 33,500 cells and 5,900 um2 larger than 87e0a84 under
  one script, mostly for the restart pool's store of 256 x 31 bits and more, which fits in none of the ten SRAMs.
  The worst paths are the pool's read of the word found into a taken word (-70.2 ps), the lookup engine
  (-70.0 ps) and the prefetch unit's ring table (-64.6 ps). The RTL of 5cff6b0 with the same flow reached global
  routing with no overflow (6,812 for 86c0703 with the old script) and -713.3 ps before the stage's repair, which
  had not ended (runs/fence_clear_and_mapping.rst). Detailed routing, ECO, sign-off and the IR analysis have not
  been run on any RTL with the restart pool, so the present RTL has no finished layout. 87e0a84 had placed at
  -85.9 ps with 1,229 failing endpoints and reached global routing with 617 overflow and -332.6 ps after its repair
  (runs/ring_sharing.rst). The last finished
  layout is that of b396ebb, which went through the flow of 65faff3 with one unrepaired pass of detailed
  routing. Placement gave -62.5 ps with 619 failing endpoints, the tree -68.6 ps (hold repair stopped at
  -4.6 ps), global routing 695 overflow and -377.2 ps after its repair, and the pass 244,423 violations and
  -474.1 ps with 7,295 failing endpoints (runs/fair_offer_run.rst). The setup repair at global routing stops
  on the prefetch unit's fast-path flags and ring-table pointer registers.
- ECO after routing: the flow has no stage after detailed routing yet, and the layout of b396ebb had none. A
  trial on the routed database of 65faff3 repaired hold with 311 buffers, routed the changed nets globally, and
  then stopped in the detailed router on a pin without access (DRT-1231) of a net it had not touched
  (runs/fair_offer_run.rst).
- Routing: global routing left 695 overflow (M4 413, M6 175) and one pass of detailed routing 244,423
  violations, spread over the cell rows. Sign-off `routing` counts 42,888 shorts and fails 44 of its 48 items
  (most end-of-line keep-outs on M2, 39,614 markers), `lvs` counts 9,464 shorts and `drc` fails 24 of its 27
  items, with rules beyond those of stock blocks (M4.AUX.3 2,556 markers, M4.S.1 2,095, M4.S.2 1,954, V4.S.1-2-3
  715 and others). Further passes and an ECO were not run.
- Timing: sign-off setup slack is -474.1 ps at SS (u_trb_prefetch.ring_eligible to fast_ready, 7,259
  endpoints, -964 ns in all) and -131.1 ps at TT (337 endpoints); hold -79.3 ps at FF (4,928 endpoints,
  -143.4 ns, u_event.s4_guest_slot to the event queue), -62.9 ps at TT and -56.0 ps at SS, the same in shift.
  The repair at global routing had reached -377.2 ps; the routed worst path loses most in four long wires, and
  the spread of the tree grew in routing, with no repair after it.
- Electrical: 885 pins over the slew limit at SS (worst 0.940 ns against 0.32 ns, place40078/A), 495 at TT and
  521 at FF, none over capacitance.
- Clock tree: 208.9 ps of skew and 539.8 ps of insertion routed at SS (scripts/check_clock.tcl), against 80 and
  350; clock slew up to 150.1 ps against 60 ps at TT on 688 of 36,666 register clock pins, and the port
  registers' skew up to 117.3 ps against 58.8 ps (266 of 1,161 at SS), both in sign-off `clocks`.
- IR drop: the sign-off IR check gave 3.71% on VDD (26.0 mV) and 3.27% on VSS (22.9 mV) at the typical corner
  against 2.4%, worst at the tag file u_ctx_cache.u_tags, on the grid with the doubled M8 and M9 straps (8f9c3cf).
  The run of 65faff3 gave 3.67% and 3.24%. Both rest on the assumed SRAM power.
- Outline: the final database of b396ebb fills 56.7% of the core, over the floorplan check's bound of 56%, and the
  placement of the present RTL (87b79c6) 61.9% of the same fixed core with the flow of 1a8a45a (65.4% for 86c0703
  with the old mapping), against 52% for 87e0a84 under the same flow, mostly for the restart pool's flops. The pool
  must keep every endpoint of every mapped guest slot, at least 256 x 31 bits, and none of the ten SRAMs has room
  for them (runs/fence_clear_and_mapping.rst).
- Size: 202,026 cells as sign-off counts them in the run of b396ebb (202,353 after the flow's synthesis),
  against 150,000 allowed. The 36,666 registers (the plan estimated 16,000) and the 64- and 128-way read
  multiplexers of the prefetch ring table and the event unit's tables hold most of them (runs/routing_memory.rst
  counts the gates by RTL line). `NUM_FUNCTIONS` = 8 saved only about 1% at the first synthesis, so the block
  stays at 16. The present RTL (87b79c6) synthesizes to 215,989 cells with 50,055 registers with the flow of
  1a8a45a, whose ABC script takes the flops' inverted outputs into their logic, and the restart pool's 13,000 flops
  are among them. 87e0a84 gives 182,519 cells under the same flow (runs/fence_clear_and_mapping.rst).
- Mutants: 25 of 30 over all modules in `signoff run --only mutants` of acefd38 (RTL of 87b79c6), against 26
  needed, listed under `alshain_xhci:mutants:all` in signoff/pending. The phase of many guest slots in
  `+test=ring_order` now catches the keep-mask bit of word 100 (24 of 30 without it, in the CI guard of fae044b).
  One survivor is in the pool's read of the word found, the select of word 219, which no run reaches because at
  most about 111 words are in use at once. A bit of function 0's yield pick survives as it did on 87e0a84 and
  38aa538: it lets ring 0 go beside a ring that yields for a waiting endpoint, which happens only while more
  endpoints of the function than it has rings have work, and there the reference model's let-go check does not
  judge. The older survivors (sign-off of c85549d and CI of bab6aee) are a ring-index bit of the lookup's ring
  match, a bit of the fetch pick's prefix OR and the interrupter SRAM's enable stuck at 1. doc/verification.rst
  gives the reasons for those, read from the RTL rather than proved.
- descriptor_rate: the block sustains 0.956 descriptors a core cycle (0.9558 to 0.9568 over eight seeds) on 64
  rings of one 64-slot segment, half of them ending a 4 KB page, written 16 TRBs ahead of the last descriptor, with
  reads answered after 64 core cycles, IMODI 16 to 31 and completions 12 cycles after their descriptors
  (runs/descriptor_rate.rst). R carries a beat in every cycle. Each Link TRB is read twice and gives no descriptor,
  so 63 descriptors take 65 TRB beats, and each interrupt message reads its table entry, 1.4% of the beats at these
  intervals. The ring shape, the memory latency and the interrupters' intervals set the rate, while writing 8 to
  62 TRBs ahead changed it by no more than the seeds' spread. The specification, section Throughput, gives the
  rule. The
  `+test=virus` window opens 40 fabric cycles after the doorbells resume from a pause, while the prefetch still
  holds TRBs fetched in the pause, so its 0.9821 (5,007 descriptors from 5,042 TRB beats in 5,098 cycles) is higher
  than the sustained rate; sign-off `goals` reads that figure.
- Bench time: the twelve runs take 177 s together in sign-off of acefd38 on a loaded machine, against the 40 s that
  the sign-off command asks for and 79 s for 87e0a84. The restart pool slows the model, and the fence case and the
  phase of many guest slots add about 80 us of simulated time.
- `+test=ring_order` with simulator seed 3 fails at the late ninth endpoint on the RTL of 24265ec and later, because
  its check assumes turns of about 1,200 cycles and the rotation there took about 300; it is listed as a miss in
  doc/verification.rst, and the sign-off configuration passes.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/alshain_xhci.toml --only lock,design,bench,mutants`, the flow through placement, the
generated power sources check, `signoff run --early` on the placed database and the floorplan and scan check. The
floorplan check reports a failed item whose name is a key of signoff/pending as open and does not fail on it, as
for `outline` now; any other failed item fails the run. The sign-off command reports the
mutant miss as open under its pending row in the same way.

Sign-off `lock`, `design` and `bench` of acefd38 (RTL of 87b79c6, with the phase of many guest slots) pass: bench
16 of 16, with the twelve runs taking 177 s together on a loaded machine (111 s in the CI guard of fae044b, before
that phase; 92 s for 86c0703 and 79 s for 87e0a84, against the 40 s that the sign-off command asks for), and
`+test=virus` prints doorbell_rate 1.0, descriptor_rate 0.9821, trb_fetch_rate 1.0 and hit_latency 9. `make ci`
of fae044b (RTL of 87b79c6, before the phase of many guest slots) on a clean checkout with an empty HOME passed in
93 minutes with 8 threads: design 14 of 14, bench 16 of 16, mutants open at 24 of 30 and 20 of 20, placement at
-70.2 ps with 2,564 failing endpoints (the same figures as the build of runs/fence_clear_and_mapping.rst), the early
sign-off 4 passed, and the floorplan check 8 of 9 with the outline open (61.9%). The later commits change the
bench, documents and pending rows; sign-off `lock`, `design`, `bench` and `mutants` of acefd38 give the figures
above and mutants open at 25 of 30.

`make signoff` rebuilds every stage to GDS and the hand-off views and runs the whole sign-off, the own checks
(`check-floorplan` on the final database, `scan-shift`, `reset-check`, `check-clock`) and the IR maps. Other
targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds`, `views`, `ir-maps`,
`model` (needs the Debian package `rumur`), `power-sources`. `DRT_STEPS` bounds the detailed router's passes (six by
default, of flow/route.tcl's schedule).

Tools: Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Tcl with tcllib, the ASAP7 platform of
OpenROAD-flow-scripts, and the installed `signoff` command, which is the project's sign-off and is not part of this
repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | simulation models of the five SRAM macros |
| tb/ | testbench and reference model |
| model/ | Murphi models |
| constraints/ | SDC for `func` and `shift` |
| flow/ | one Tcl script a flow stage |
| scripts/ | own checks and generators |
| tests/cases/ | own test inputs (the clock gate model for the scan and reset simulations, a bad database for the routing-layer check, bad bump files for the supply check) |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification and notes (reStructuredText) |
| runs/ | run table and run records |
