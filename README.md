# Alshain-XHCI

Alshain-XHCI is a virtualized xHCI host controller core for a server SoC, built flat in ASAP7 as the block
`alshain_xhci`. Sixteen virtual functions share it. Guest doorbells and register writes arrive on a 32-bit AHB-Lite
slave at 400 MHz and cross into the 850 MHz core through one FIFO. The core remaps guest slots and root ports,
caches endpoint contexts in a 4-way cache, prefetches four TRBs for each of 128 rings and hands 160-bit descriptors
to the protocol engine. Completions come back on a 96-bit stream and become event TRBs and interrupt messages,
written over a 128-bit AXI4 master. The block holds ten SRAMs.

![Routed](runs/fixed_outline_signoff_run.png)

The picture is the routed database of the sign-off run of eceb3e5 at the fixed outline
(runs/fixed_outline_signoff_run.rst): the four data ways in one column on the west edge with the tag file across
the way-select band from them, the prefetch banks in the east, the interrupter state, slot table and reverse map in
the south. SRAMs are orange, registers dark blue, M8 and M9 supply straps red (VDD) and green (VSS), and the
router's violation markers faint dark red, spread over the cell rows. The core is 318.816 x 265.680 um.

**The design is not signed off.** `make signoff` of eceb3e5 ran from a clean build folder through synthesis, the
flow to GDS, the hand-off views, every check of the sign-off command in both modes (`func` and `shift`) at SS, TT
and FF, the own checks and the IR maps. Every check reached a verdict: SIGNOFF FAIL, with 18 checks passed. Detailed
routing ran one unrepaired pass, so routing, DRC, LVS and routed timing fail by wide margins, and the netlist is
four times the planned cell count. The outline is fixed at 318.816 x 265.680 um. The design is flat, so the sign-off
command's flat timing is the sign-off timing.

The RTL was frozen at 5f8cc21 and changed at 65faff3, because tests at the ports found seven defects: endpoint
contexts cached before a fence, a DCBA write or a let-go were used again, a doorbell behind queued SLOT_MAP writes
faulted its function, reads after a fabric reset returned the answer of the read before, the core side's reset
request and acknowledge reached their synchronizers through a decode, the ports opened after a core reset while
AXI writes still had no B, a doorbell meeting the let-go of its ring was lost, and the refill write buffer could
starve a beat. Every sign-off figure in this README from the tree on still comes from the RTL before that change.
The layout of the current RTL has reached global routing (runs/rtl_mends_run.rst) and has not been signed off.

## Targets and results

Placement and synthesis figures come from a clean build of 65faff3 (runs/rtl_mends_run.rst). Figures from the tree
on come from the `make signoff` run of eceb3e5 (runs/fixed_outline_signoff_run.rst), whose netlist is the synthesis
of the RTL before 65faff3 and before f852a5d (199,050 cells). Bench and mutant figures come from `make ci` of 3e2cdf2.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS | 850 MHz, WNS >= 0 | WNS -70.5 ps, TNS -15.6 ns, 894 failing endpoints at placement of 65faff3 (-42.3 ps with the RTL before); -54.3 ps after the tree, -463.4 ps at global routing, -550.2 ps in sign-off after one routing pass, 5,084 endpoints (open) | runs/rtl_mends_run.rst, runs/fixed_outline_signoff_run.rst |
| Fabric clock at SS | 400 MHz, WNS >= 0 | +925.5 ps after the tree; no fabric endpoint fails in sign-off | runs/fixed_outline_signoff_run.rst |
| Hold at FF | slack >= 0 | hold repair after the tree met its 15 ps margin (11,196 buffers); -21.9 ps at FF in sign-off on 71 scan inputs after one routing pass (open) | runs/fixed_outline_signoff_run.rst |
| Cells | about 50,000 (sign-off allows 150,000) | 202,436 after synthesis of 65faff3 (200,362 before it); 198,720 as sign-off counts them in the run of eceb3e5 (open) | CI, runs/fixed_outline_signoff_run.rst |
| Outline | 1.2:1, 56% utilization | 318.816 x 265.680 um core, 53.0% after placement, 56.005% in the final database (open by 4.5 um2) | CI, runs/fixed_outline_signoff_run.rst |
| Pin edges | AXI north, streams east, AHB and test west | held by scripts/check_floorplan.tcl (pass) | CI, runs/fixed_outline_signoff_run.rst |
| Signal layers | M1 to M7 | no net above M7 (sign-off routing and the floorplan check pass this item); 236 global-routing overflow, 229,458 violations after one detailed-routing pass (open) | runs/fixed_outline_signoff_run.rst |
| SLVT share | at most 32% of cells | 3.9% after placement, 6.6% routed | CI, runs/fixed_outline_signoff_run.rst |
| Core clock skew / insertion | 80 ps / 350 ps | 104.4 / 504.1 ps after the tree, 114.6 / 450.1 ps routed (open) | runs/fixed_outline_signoff_run.rst |
| Supply | 50 um bumps, checkerboard, no other feed | 6 x 5 bumps (15 a rail) 50.000 um apart in a checkerboard, centred on the die; VDD and VSS pins only on M9 under the bumps, none on the die edge (supply item of scripts/check_floorplan.tcl, pass on the placed database of 63258fd) | CI |
| Static IR drop | 3% at 1.25 x virus power (2.4% at the virus power) | 4.70% on VDD and 4.15% on VSS, an estimate resting on the assumed SRAM power (open) | runs/fixed_outline_signoff_run.rst |
| Power at the virus load | no limit; it drives the IR analysis | 107.08 mW in sign-off `power` | runs/fixed_outline_signoff_run.rst |
| doorbell_rate | >= 1.0 per fabric cycle | 1.0000 | `+test=virus` |
| descriptor_rate | >= 1.0 per core cycle | 0.9815 with a Link TRB in every 64 ring slots (open) | `+test=virus` |
| trb_fetch_rate | >= 1.0 per core cycle | 1.0000 | `+test=virus` |
| hit_latency | <= 10 core cycles | 9 on the sign-off seed, 8 to 9 over seeds 1 to 20; 7 to 9 on rings of 64-TRB segments at odd offsets (666d25f) | `+test=virus` |
| Coverage | 90% of lines and branches | 97.7% of lines, 96.8% of branches in sign-off `coverage` of 666d25f | `signoff run --only coverage` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | CI of 3e2cdf2 |
| Gate-level simulation | bench on the synthesized and final netlists | 24 of 24 runs pass | runs/fixed_outline_signoff_run.rst |

## Status

Closed:

- Interface specification, plan, review table (R1 to R33) and integration notes in doc/.
- RTL freeze at 5f8cc21, and the change of 65faff3 for the seven defects above. Each has a bench test that fails on
  the RTL before the change and passes after it, except the reset handshake's decode, whose glitch a zero-delay
  simulation cannot show; sign-off `crossings` names the new flops. Later RTL changes need a reason from a report,
  a review or a failing test.
- Outline fixed at 318.816 x 265.680 um (1.2:1), sized for 56% from the routed area of the frozen RTL, with the
  power sources generated from its bump map (runs/fixed_outline_placement.rst).
- Floorplan with the data ways in one column on the west edge, pins facing an open way-select band
  (runs/west_column_floorplan.rst).
- The fabric side's request into the core synchronizer of the clock-crossing FIFO comes from a flop of its own
  (review item R32). Sign-off `crossings` passes 9 of 9.
- Murphi models of the prefetch protocol and of the lookup pipeline (`make model`), with every old rule shown
  failing and every fixed rule passing.
- Full-size RTL of every unit, lint-clean, with all ten SRAMs behind wrappers.
- Self-checking testbench with its reference model: sign-off `bench` passes 16 of 16. `+test=fence` bounds each
  open function's wait while it holds a TRB, which the interface states; it passes without a seed and with seeds
  1 to 80.
- Mutants pass and run in CI: 27 of 30 over all modules and 19 of 20 in control logic (CI of 3e2cdf2). The credit-bit mutant of
  the arbiter is caught by `+test=reset_fabric`, which bounds runs of grants by weight while another function
  holds TRBs in both prefetch banks.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS and the hand-off views. Detailed routing
  runs pass by pass with 3 x 3 workers, because the router's stock workers outgrew the 47 GB machine
  (runs/first_routed_pass.rst).
- Synthesis keeps the RTL's registers and their names, and repeats exactly: two runs of f852a5d gave the same
  netlist of 200,362 cells.
- `make signoff` of eceb3e5 reached a verdict on every check. Passed: lock, design, bench, coverage, mutants,
  gatesim (24 of 24), equiv (6 of 6), structure (7 of 7), crossings, placement, macros, grid (7 of 7), power,
  corners, parasitics, sdc, constrained and exceptions. Not applicable: antenna (the kit has no antenna rules),
  frozen, levels, faults and rebuilt.
- Shift mode holds both resets inactive (review item R33).
- Own checks on the final database of eceb3e5: the floorplan check passes keep-outs, macro orientation, pin sides,
  scan chains (14 of 2,529 or 2,530 registers on clk_core, 2 of 440 on clk_fabric), routing layers, local density
  and SLVT share (6.6%); the four-state reset check in Icarus finds all 9 control outputs known after reset;
  the scan shift in Verilator passes all 16 chains after 5,124 shift cycles. Each own check was seen to fail on a
  bad input.
- The floorplan check's supply item holds the power grid's bump file and the database to the supply target. It
  passes on the placed database of 63258fd and fails on each bad bump file in tests/cases/ (`make check-floorplan
  CHECK_BUMPS=tests/cases/bumps_45um_pitch.csv`, likewise `bumps_same_rail.csv`).

Open, each also in signoff/pending where the sign-off command judges it, or under a key of its own for the
project's scripts:

- Layout of the current RTL: the mends of 65faff3 are not yet laid out past global routing, and no sign-off has
  read them. At placement the core clock is at -70.5 ps (894 endpoints) against -42.3 ps with the RTL before, and after the
  tree at -60.8 ps (864 endpoints) against -38.5 ps, with hold repaired to its 15 ps margin. Global routing left
  827 overflow (663 before) and -240.1 ps after its repair (-155.2 ps before). The new
  worst paths run from a DCBA register write through the discard hold to the slot scan's read address, from the
  release start through the doorbell match to the ring urgency flags, and through the refill buffer's oldest-first
  pick (runs/rtl_mends_run.rst).
- Routing: one pass of detailed routing left 229,458 violations, spread over the cell rows (most end-of-line
  keep-outs and shorts on M2 and M3), after global routing with 236 overflow (147 on M4). Sign-off `routing` counts
  39,410 shorts, `lvs` 9,448 shorted nets and `drc` 24 rules beyond those of stock blocks (M4.AUX.3 2,486 markers,
  M4.S.1 2,111, M4.S.2 1,609). Further passes and an ECO were not run.
- Timing: sign-off setup slack is -550.2 ps at SS (u_ctx_cache.pipe_hit to u_trb_prefetch.bank_enable[1], 5,084
  endpoints), -221.3 ps at TT and -32.8 ps at FF; hold -21.9 ps at FF on 71 scan inputs; output setup -121.9 ps to
  scan_out[11]. Global routing alone took the worst path from -54.3 to -463.4 ps, with no repair on its
  parasitics. On the same tree database, repair of slew, capacitance and setup after global routing, now in the
  flow, took it to -159.9 ps; hold repair there stalled at -0.5 ps on one scan input and is left out
  (runs/fixed_outline_signoff_run.rst). A clean build of 0962f49 with that repair reached -155.2 ps at global
  routing and -268.5 ps (4,176 endpoints) in the flow's report after one routing pass, against -550.2 ps in the
  run of eceb3e5; its sign-off did not run (runs/grt_repair_run.rst).
- Electrical: 1,952 pins over the slew limit at SS (worst 0.946 ns against 0.32 ns) and 1 to 2 over capacitance.
- Clock tree: 114.6 ps of skew and 450.1 ps of insertion routed at SS, against 80 and 350 (scripts/check_clock.tcl);
  clock slew up to 126.5 ps against 60 ps at TT on 290 register clock pins (sign-off `clocks`). Port-register skew
  passes.
- IR drop: 4.70% on VDD (32.9 mV) and 4.15% on VSS at the typical corner against 2.4%, worst at the tag file, an
  estimate resting on the assumed SRAM power. The maps and the drop by zone are in
  runs/fixed_outline_signoff_run.rst: the drop builds up away from the bumps, in the band of sparse M5 and M7
  straps between the data ways and the tag file, and at the SRAM supply nodes (the tag file's 32.9 mV). Since
  8f9c3cf the M8 and M9 straps are twice as dense; no IR run has measured that yet. Sign-off `power` and `ir`
  on the tree database of the clean build of 0962f49 stopped with an error, since the power check extracts the
  routed nets and there were none; the routed database of that build came too late for them in the session
  (runs/grt_repair_run.rst).
- `rtl`: in the run of eceb3e5, 13 outputs and 21,217 register next states differ and 332 RTL registers have no
  partner, because that synthesis merged and recoded registers. The synthesis of f852a5d keeps every register:
  on its floorplan database the check passes all items, 4 next states decided on 20,000 random cycles rather
  than proved. The row stays until a full run shows it on the final database.
- Outline: the final database fills 56.005% of the core, 4.5 um2 over the floorplan check's bound of 56%. The
  outline was sized from the run of d976c83; repair after routing will add cells.
- Size: 199,050 cells after synthesis in the run, 200,362 with the synthesis of f852a5d and 202,436 with that of
  65faff3, against 150,000 allowed.
  The 36,290 flops (the plan estimated 16,000) and the 64- and 128-way read multiplexers of the prefetch ring
  table and the event unit's tables hold most of them (runs/routing_memory.rst counts the gates by RTL line).
  `NUM_FUNCTIONS` = 8 saved only about 1% at the first synthesis, so the block stays at 16.
- Mutant survivors (CI of 3e2cdf2): a ring-index bit of the lookup's ring match, a bit of the fetch pick's prefix
  OR and the interrupter SRAM's enable stuck at 1 over all modules, and the fill request in the cache's job-ring
  logic in control. doc/verification.rst gives the reasons, read from the RTL rather than proved.
- hit_latency of `+test=virus` (666d25f) is 9 on the sign-off seed and 8 to 9 over seeds 1 to 20. Its phase with
  rings of four 64-TRB segments at odd 16-byte offsets reaches 7 to 9 over the same seeds, against the run's limit of
  11 there. In that phase the bench's protocol engine returns at most one completion a cycle, so almost all 64 tags
  stay outstanding, and round-robin grants leave the last two free tags to doorbell rings
  (doc/microarchitecture_lookup.rst).
- `+test=virus` with seed 2 (`+verilator+seed+2`, alone or with `+verilator+rand+reset+2`) fails its moderation
  check: interrupter 58 reads IMODC 4 where the bench expects at most 3. IMODC is reloaded by a ride on a completion
  of its interrupter or by a queued reload operation, and under the virus load 2% to 5% of reloads come more than one
  250 ns step after the message write, at most 312 to 468 cycles over seeds 1 to 20. The bench allows less than one
  step for a counter near 0. The reload path is unchanged by 666d25f, and its parent fails the same way on seed 6
  (interrupter 62).
- descriptor_rate stays below 1.0, because the R channel also carries Link TRBs, the beats read past them and
  interrupt message table reads. The 0.9815 of `+test=virus` comes from rings of one 64-slot segment, so one slot in
  64 is a Link TRB, and half of those Links end a 4 KB page, where nothing is read past them. In the window R
  carries a beat in every core cycle, and its 5,048 beats of TRB reads give 5,004 descriptors in 5,098 cycles. With a
  Link every n slots at most (n - 1)/n of the TRB beats give a descriptor, so the rate falls as segments get shorter
  (specification, section Throughput).

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/alshain_xhci.toml --only lock,design,bench,mutants`, the flow through placement, the
generated power sources check, `signoff run --early` on the placed database and the floorplan and scan check. It
passed on a clean checkout of 3e2cdf2 with an empty HOME in 49 minutes with 8 threads, while a flow run shared the
machine, against the 20 minutes aimed at; the mutant check alone took 841 s. The bench's twelve runs took 44 to 48
s together on that loaded machine, over the 40 s that the sign-off command asks for.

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
