# Alshain-XHCI

Alshain-XHCI is a virtualized xHCI host controller core for a server SoC, built flat in ASAP7 as the block
`alshain_xhci`. Sixteen virtual functions share it. Guest doorbells and register writes arrive on a 32-bit AHB-Lite
slave at 400 MHz and cross into the 850 MHz core through one FIFO. The core remaps guest slots and root ports,
caches endpoint contexts in a 4-way cache, prefetches four TRBs for each of 128 rings and hands 160-bit descriptors
to the protocol engine. Completions come back on a 96-bit stream and become event TRBs and interrupt messages,
written over a 128-bit AXI4 master. The block holds ten SRAMs.

![Routed](runs/first_routed_pass.png)

The picture is the first routed database (runs/first_routed_pass.rst): the CI placement of d6291cc after the clock
tree, global routing and one pass of detailed routing with the flow of 15bd695. SRAMs are orange, registers dark
blue, M8 and M9 supply straps red (VDD) and green (VSS), and the router's reported violations faint dark red, in
the SRAM pin columns and the way-select channel. The core is 315.3 x 262.7 um.

**The design is not signed off.** It is in its first full pass. A routed database, a GDS and the hand-off views
exist, and every check of the sign-off command has given a verdict on them, but the route is one unrepaired pass
with 609,813 violations, so routing, DRC, LVS, clocks and timing fail by wide margins. The netlist is four times the
planned cell count, the core clock misses by 74.7 ps at placement, and the clock tree misses its insertion and skew
targets. The outline and the RTL are not frozen.

## Targets and results

Placement figures come from `make ci` on a clean checkout of fb63e3a with an empty HOME. Routed figures
come from runs/first_routed_pass.rst, which ran the RTL and placement of d6291cc with the flow of 15bd695, then
`make signoff` on 15bd695 and later the checks that run had not reached. Coverage and gate-level simulation are
from that sign-off run.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS | 850 MHz, WNS >= 0 | WNS -74.7 ps, TNS -23.0 ns, 1,220 failing endpoints at placement; -1,445.4 ps in sign-off after one routing pass of d6291cc (open) | runs/first_routed_pass.rst |
| Fabric clock at SS | 400 MHz, WNS >= 0 | +943.1 ps at placement, +668.4 ps routed | runs/first_routed_pass.rst |
| Hold at FF | slack >= 0 | hold repair after the tree stopped at -139.7 ps (7,694 buffers); -324.2 ps in sign-off of the first routed database (open) | runs/first_routed_pass.rst |
| Cells | about 50,000 (sign-off allows 150,000) | 199,050 after synthesis, 233,124 placed (open) | CI |
| Outline | 1.2:1, 56% utilization | 315.3 x 262.7 um core, 53.6% after placement | CI |
| Pin edges | AXI north, streams east, AHB and test west | held by scripts/check_floorplan.tcl (pass) | CI |
| Signal layers | M1 to M7 | set in the flow and held by the floorplan check; global routing ended with 74,758 overflow, the first routing pass with 609,813 violations (open) | runs/first_routed_pass.rst |
| SLVT share | at most 32% of cells | 3.8% after placement, 7.2% routed | CI, runs/first_routed_pass.rst |
| Core clock skew / insertion | 80 ps / 350 ps | 448.7 ps / 789.4 ps routed; 278.4 / 623.7 ps on the tree of b7e002d (open) | runs/first_routed_pass.rst |
| Static IR drop | 3% at 1.25 x virus power | 4.31% on VDD and 4.24% on VSS at the typical corner, against 2.4%, an estimate resting on the assumed SRAM power (open; maps in runs/) | runs/first_routed_pass.rst |
| doorbell_rate | >= 1.0 per fabric cycle | 1.0000 | `+test=virus` |
| descriptor_rate | >= 1.0 per core cycle | 0.9811 (open) | `+test=virus` |
| trb_fetch_rate | >= 1.0 per core cycle | 1.0000 | `+test=virus` |
| hit_latency | <= 10 core cycles | 11 (open) | `+test=virus` |
| Coverage | 90% of lines and branches | pass in the sign-off run of 15bd695 | runs/first_routed_pass.rst |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | 27 of 30, 20 of 20 | CI |
| Gate-level simulation | bench on the synthesized and final netlists | 24 of 24 runs pass in the sign-off run of 15bd695 | runs/first_routed_pass.rst |

## Status

Closed:

- Interface specification, plan, review table (R1 to R33) and integration notes in doc/.
- The fabric side's request into the core synchronizer of the clock-crossing FIFO comes from a flop of its own
  (review item R32). Sign-off `crossings` passes on the placed database of 5f8cc21.
- Murphi models of the prefetch protocol and of the lookup pipeline (`make model`), with every old rule shown
  failing and every fixed rule passing.
- Full-size RTL of every unit, lint-clean, with all ten SRAMs behind wrappers.
- Self-checking testbench with its reference model: all twelve runs pass. `+test=fence` now bounds each open
  function's wait while it holds a TRB, which the interface states, instead of a count of 40 descriptors that the
  bench had chosen and that failed on 12 of 21 seeds; it passes without a seed and with seeds 1 to 80.
- Mutants pass and run in CI: 27 of 30 over all modules and 20 of 20 in control logic (CI of fb63e3a). The
  credit-bit mutant of the arbiter is caught by `+test=reset_fabric`, which bounds runs of grants by weight while
  another function holds TRBs in both prefetch banks (the rule as doc/interface.rst now states it).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS and the hand-off views. Detailed routing
  runs pass by pass with 3 x 3 workers, because the router's stock workers outgrew the 47 GB machine
  (runs/first_routed_pass.rst).
- `make signoff` has run on a routed database (15bd695), and the checks that it had not reached when it was
  stopped were run on the same database later, so every check of the sign-off command has given a verdict there
  (runs/first_routed_pass.rst), though not in one run. Gate-level simulation (24 of 24), coverage, equivalence,
  structure, placement, macros, grid, parasitics, corners, power (112.2 mW at the virus load, an estimate), sdc,
  constrained and exceptions passed.
- Shift mode holds both resets inactive (review item R33). Sign-off had timed them with the 2.5 ns shift budget
  against the one-period bound of their synchronizers, which no layout could meet.
- Own checks: scan shift through all 16 chains (pass on the placement of f812c01), four-state reset in Icarus (the 9
  control outputs known after reset on the synthesized netlist of f812c01), clock skew and insertion, SLVT share,
  IR maps, and the floorplan and scan check in CI. Each was seen to fail on a bad input.

Open, each also in signoff/pending where the sign-off command judges it, or under a key of its own for the
project's scripts:

- Routing: one pass of detailed routing of the d6291cc placement left 609,813 violations, after global routing with
  74,758 overflow, 56% of it in and above the way-select channel between the upper data ways. Sign-off found
  139,533 shorts (routing), 8,776 shorts (lvs) and 26 DRC rules beyond those of stock blocks; the routing check's
  rules item did not run, because its tool process for one tile was killed by signal 9 while other runs shared the
  machine. Further passes and an ECO were not run. The placer had filled the channel with 1,954 of the prefetch
  unit's fetch-address registers and their multiplexers. A fence that keeps only the way-select logic there
  (`WAY_SELECT_FENCE=1`) cut global-routing overflow to 22,264, but cost more than 100 ps at placement, so it is
  off (runs/way_select_fence.rst). One detailed-routing pass on its global routes left 422,973 violations
  against 609,813. What remains is horizontal, where west-east wires cross the cache block. With a
  28 um channel and the interrupter state moved east of the data ways, the fenced run's overflow fell to 15,636,
  all over the two columns of data ways.
- Clocks: sign-off measured 224.4 ps of skew at the port registers against 58.8 ps and clock slews up to 1,025.6 ps
  against 60 ps on the first routed database.
- Record: runs/signoff.csv holds no recorded run yet.
- Timing: -74.7 ps at placement (CI of fb63e3a, TNS -23.0 ns, 1,220 failing endpoints, equal to `make place` of
  5f8cc21). The sixth timing round (TRB ready without the core reset, the fence at the function level in the
  release pick, the cache address registered a cycle ahead, the refill term from the bank that no grant reads) is
  back in. Placement caps
  global placement's density in the bins of the padded registers, which now pass the local-density check at 41.5%
  against 48.1% (runs/local_density_placement.rst). The grant loop of the prefetch unit and the config address
  into the event and lookup units lead. Routed, -1,445.4 ps in sign-off from the detours, with hold at -324.2 ps.
- Size: 199,050 cells after synthesis (CI of fb63e3a) against 150,000 allowed. The 36,290 flops (the plan
  estimated 16,000) and the 64- and 128-way read multiplexers of the prefetch ring table and the event unit's tables hold most of them
  (runs/routing_memory.rst counts the gates by RTL line). `NUM_FUNCTIONS` = 8 saved only about 1% at the first
  synthesis, so the block stays at 16.
- The `rtl` check failed on the routed run because the netlist of d6291cc had 401 flops with internal names.
  Synthesis names them again since b2689c8, which has not yet been through a routed run.
- Clock tree: 789.4 ps insertion and 448.7 ps skew routed, against 350 and 80. The tree builder left 307 ps of skew
  before padding on this placement (143 ps on run B's), and padding of branch drivers delayed whole subtrees until
  b7e002d.
- Mutant survivors: a ring-index bit of the lookup's ring match, a bit of the fetch pick's prefix OR and the
  interrupter SRAM's enable stuck at 1, over all modules. The fill request in the cache's job-ring logic survived
  in control in earlier draws; the present draw does not hold it, so it is not shown caught.
  doc/verification.rst gives the reasons.
- IR drop: 4.31% on VDD and 4.24% on VSS (30.2 and 29.7 mV) at the typical corner against 2.4%, worst at the tag
  file in the way-select channel, with the bumps as the only feed. An estimate, resting on the assumed SRAM power.
  Maps: runs/first_routed_pass_ir_VDD.png and _VSS.png.
- hit_latency is 11 against 10: a refill beat takes three cycles from R to its bank (review item R29).
- descriptor_rate stays below 1.0, because the R channel also carries Link TRBs and interrupt message table reads.
- RTL freeze is not declared and the outline is not fixed: the netlist is still four times its plan and does not
  route in the present outline.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/alshain_xhci.toml --only lock,design,bench,mutants`, the flow through placement, the
generated power sources check, `signoff run --early` on the placed database and the floorplan and scan check. It
passed on a clean checkout of fb63e3a with an empty HOME in 36 minutes with 8 threads, while other runs shared the
machine (about 4 minutes of bench, 10 of mutants, and 20 of synthesis, floorplan, power grid, placement and checks),
against the 20 minutes aimed at.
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
