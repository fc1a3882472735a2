# Alshain-XHCI

Alshain-XHCI is a virtualized xHCI host controller core for a server SoC, built flat in ASAP7 as the block
`alshain_xhci`. Sixteen virtual functions share it. Guest doorbells and register writes arrive on a 32-bit AHB-Lite
slave at 400 MHz and cross into the 850 MHz core through one FIFO. The core remaps guest slots and root ports,
caches endpoint contexts in a 4-way cache, prefetches four TRBs for each of 128 rings and hands 160-bit descriptors
to the protocol engine. Completions come back on a 96-bit stream and become event TRBs and interrupt messages,
written over a 128-bit AXI4 master. The block holds ten SRAMs.

![Routed](runs/full_signoff_run.png)

The picture is the routed database of the full sign-off run of d976c83 (runs/full_signoff_run.rst): the four data
ways in one column on the west edge with the tag file across the way-select band from them, the prefetch banks in
the east, the interrupter state, slot table and reverse map in the south. SRAMs are orange, registers dark blue,
M8 and M9 supply straps red (VDD) and green (VSS), and the router's 243,083 violations faint dark red, spread over
the cell rows. The core is 315.3 x 262.7 um.

**The design is not signed off.** `make signoff` has run once from synthesis to the sign-off command's checks on
d976c83, with one unrepaired pass of detailed routing, so routing, DRC, LVS and routed timing fail by wide margins.
The netlist is four times the planned cell count. The RTL is frozen at 5f8cc21. The routed area asks for a slightly
larger outline than the one held (57.3% against 56%), which is proposed below and not yet built.

## Targets and results

Placement figures come from `make ci` on a clean checkout of d71132f with an empty HOME (the placement equals that
of d976c83). Routed figures come from the `make signoff` run of d976c83 (runs/full_signoff_run.rst).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS | 850 MHz, WNS >= 0 | WNS -54.6 ps, TNS -24.8 ns, 1,063 failing endpoints at placement (within the 59 ps of the trial-netlist bound); -47.6 ps after the tree, -523.1 ps at global routing, -677.6 ps after one routing pass (open) | CI, runs/full_signoff_run.rst |
| Fabric clock at SS | 400 MHz, WNS >= 0 | +946.6 ps at placement, +935.0 ps routed | CI, runs/full_signoff_run.rst |
| Hold at FF | slack >= 0 | hold repair after the tree met its 15 ps margin to within 2.3 ps (12.7 ps, 11,012 buffers); -109.3 ps at FF in sign-off after one routing pass (open) | runs/full_signoff_run.rst |
| Cells | about 50,000 (sign-off allows 150,000) | 199,050 after synthesis, 233,079 placed, 259,175 routed with taps (open) | CI, runs/full_signoff_run.rst |
| Outline | 1.2:1, 56% utilization | 315.3 x 262.7 um core, 54.1% after placement, 57.3% routed; 318.8 x 265.7 um proposed (open) | runs/full_signoff_run.rst |
| Pin edges | AXI north, streams east, AHB and test west | held by scripts/check_floorplan.tcl (pass) | CI |
| Signal layers | M1 to M7 | set in the flow and held by the floorplan check; 741 global-routing overflow, 243,083 violations after one detailed-routing pass (open) | runs/full_signoff_run.rst |
| SLVT share | at most 32% of cells | 3.8% after placement, 6.2% routed | CI, runs/full_signoff_run.rst |
| Core clock skew / insertion | 80 ps / 350 ps | 110.6 / 503.0 ps after the tree, 214.7 / 553.1 ps routed (open) | runs/full_signoff_run.rst |
| Static IR drop | 3% at 1.25 x virus power | 4.31% on VDD and 4.24% on VSS on the first routed pass of the old floorplan, an estimate resting on the assumed SRAM power (open) | runs/first_routed_pass.rst |
| doorbell_rate | >= 1.0 per fabric cycle | 1.0000 | `+test=virus` |
| descriptor_rate | >= 1.0 per core cycle | 0.9811 (open) | `+test=virus` |
| trb_fetch_rate | >= 1.0 per core cycle | 1.0000 | `+test=virus` |
| hit_latency | <= 10 core cycles | 11 (open) | `+test=virus` |
| Coverage | 90% of lines and branches | pass | runs/full_signoff_run.rst |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | 27 of 30, 19 of 20 | CI |
| Gate-level simulation | bench on the synthesized and final netlists | 24 of 24 runs pass | runs/full_signoff_run.rst |

## Status

Closed:

- Interface specification, plan, review table (R1 to R33) and integration notes in doc/.
- RTL freeze at 5f8cc21. Later RTL changes need a reason from a report, a review or a failing test.
- Floorplan with the data ways in one column on the west edge, pins facing an open way-select band
  (runs/west_column_floorplan.rst). On the same netlist it cut global-routing overflow from 23,218 to 741 and took
  placement from -74.7 to -54.6 ps, which meets the placement bound of the trial netlist.
- The fabric side's request into the core synchronizer of the clock-crossing FIFO comes from a flop of its own
  (review item R32). Sign-off `crossings` passes 9 of 9 on the routed database of d976c83.
- Murphi models of the prefetch protocol and of the lookup pipeline (`make model`), with every old rule shown
  failing and every fixed rule passing.
- Full-size RTL of every unit, lint-clean, with all ten SRAMs behind wrappers.
- Self-checking testbench with its reference model: all twelve runs pass. `+test=fence` bounds each open
  function's wait while it holds a TRB, which the interface states; it passes without a seed and with seeds 1 to 80.
- Mutants pass and run in CI: 27 of 30 over all modules and 19 of 20 in control logic (CI of d71132f, sign-off
  1.6d). The credit-bit mutant of the arbiter is caught by `+test=reset_fabric`, which bounds runs of grants by
  weight while another function holds TRBs in both prefetch banks.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS and the hand-off views. Detailed routing
  runs pass by pass with 3 x 3 workers, because the router's stock workers outgrew the 47 GB machine
  (runs/first_routed_pass.rst).
- `make signoff` has run from synthesis to the sign-off command on one database (d976c83). In that run lock,
  design, bench, coverage, placement, gatesim (24 of 24), grid, crossings and mutants passed. Structure and equiv
  failed on two AXI write-strobe bits that the final netlist wrote under a port bit's name; the final stage renames
  such nets since 804568d, and `structure` (7 of 7) and `equiv` (6 of 6) pass on the final database written again
  by it.
- Shift mode holds both resets inactive (review item R33).
- Own checks: scan shift through all 16 chains, four-state reset in Icarus, clock skew and insertion, SLVT share,
  IR maps, and the floorplan and scan check in CI. Each was seen to fail on a bad input.

Open, each also in signoff/pending where the sign-off command judges it, or under a key of its own for the
project's scripts:

- Routing: one pass of detailed routing of d976c83 left 243,083 violations, spread over the cell rows on M2 and M3
  rather than gathered in a channel, after global routing with 741 overflow. Sign-off found 9,238 shorts (lvs) and
  23 DRC rules beyond those of stock blocks. Further passes with larger workers, which the lower congestion may now
  allow, and an ECO were not run.
- Timing: sign-off slack after the routing pass is -677.7 ps at SS (the grant loop of the prefetch unit, equal to
  the flow's own report), hold -109.3 ps at FF on scan paths, and 2,091 pins miss the slew limit at SS on detoured
  nets (electrical).
- Clock tree: 214.7 ps of skew and 553.1 ps of insertion routed, against 80 and 350. The trunk from the clock pin
  below the data ways runs 236.9 um.
- `rtl`: 464 registers of the RTL and the netlist have no partner, because synthesis recodes state registers (the
  AHB slave's phase) and merges equal flops, so 21,742 next states could not be matched.
- Outline: the routed database fills 57.3% of the held core. The 1.2:1 core for 56% is 318.816 x 265.680 um (35,547
  um2 of cells with taps and 11,877 um2 of macros), which moves the bump map and needs a new run.
- Size: 199,050 cells after synthesis against 150,000 allowed. The 36,290 flops (the plan estimated 16,000) and
  the 64- and 128-way read multiplexers of the prefetch ring table and the event unit's tables hold most of them
  (runs/routing_memory.rst counts the gates by RTL line). `NUM_FUNCTIONS` = 8 saved only about 1% at the first
  synthesis, so the block stays at 16.
- IR drop and clocks: figures of the first routed pass until the run of d976c83 reports them.
- Mutant survivors: a ring-index bit of the lookup's ring match, a bit of the fetch pick's prefix OR and the
  interrupter SRAM's enable stuck at 1 over all modules, and the fill request in the cache's job-ring logic in
  control. doc/verification.rst gives the reasons, read from the RTL rather than proved.
- hit_latency is 11 against 10: a refill beat takes three cycles from R to its bank (review item R29).
- descriptor_rate stays below 1.0, because the R channel also carries Link TRBs and interrupt message table reads.
- The floorplan check's local-density item passes with no margin on this placement (48.8% against 48.8%).

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/alshain_xhci.toml --only lock,design,bench,mutants`, the flow through placement, the
generated power sources check, `signoff run --early` on the placed database and the floorplan and scan check. It
passed on a clean checkout of d71132f with an empty HOME in 51 minutes with 8 threads, while detailed routing
shared the machine (about 5 minutes of bench, 14 of mutants, and 30 of synthesis, floorplan, power grid, placement
and checks), against the 20 minutes aimed at.
An earlier, slower machine took 75.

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
| tests/cases/ | own test inputs (the clock gate model for the scan and reset simulations) |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification and notes (reStructuredText) |
| runs/ | run table and run records |
