# Alshain-XHCI

Alshain-XHCI is a virtualized xHCI host controller core for a server SoC, built flat in ASAP7 as the block
`alshain_xhci`. Sixteen virtual functions share it. Guest doorbells and register writes arrive on a 32-bit AHB-Lite
slave at 400 MHz and cross into the 850 MHz core through one FIFO. The core remaps guest slots and root ports,
caches endpoint contexts in a 4-way cache, prefetches four TRBs for each of 128 rings and hands 160-bit descriptors
to the protocol engine. Completions come back on a 96-bit stream and become event TRBs and interrupt messages,
written over a 128-bit AXI4 master. The block holds ten SRAMs.

![Timing rework placement](runs/timing_rework_placement.png)

The picture is the placement of commit f812c01 (runs/timing_rework_placement.rst): SRAMs in orange, registers dark
blue, M8 and M9 supply straps in red (VDD) and green (VSS).

**The design is not signed off.** It is in its first full pass. The RTL passes eleven of the twelve testbench runs,
but it is about five times the planned cell count and misses the core clock by about 1.05 ns at placement, the
clock tree misses its insertion and skew targets, and no database has been routed yet, so the outline and the RTL
are not frozen.

## Targets and results

Bench figures come from `signoff run --only lock,design,bench` and layout figures from `make ci`, both on a clean
checkout of commit f812c01, and the clock-tree figures from the tree step of flow/cts.tcl on that placement. Repair
after the tree ran only on the placement of 9d0be5c (runs/first_clock_tree.rst). Later commits change only the flow
after placement, the checks and documents.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS | 850 MHz, WNS >= 0 | WNS -1,054 ps, TNS -2,610 ns at placement (open) | runs/timing_rework_placement.rst |
| Fabric clock at SS | 400 MHz, WNS >= 0 | WNS +1,053 ps at placement | runs/timing_rework_placement.rst |
| Hold at FF | slack >= 0 | not reached (hold repair stopped on the first tree) | runs/first_clock_tree.rst |
| Cells | about 50,000 (sign-off allows 150,000) | 249,699 after synthesis (open) | runs/timing_rework_placement.rst |
| Outline | 1.2:1, 56% utilization | 356.7 x 297.3 um core held, 47% after placement | runs/timing_rework_placement.rst |
| Pin edges | AXI north, streams east, AHB and test west | held by scripts/check_floorplan.tcl in CI (pass) | |
| Signal layers | M1 to M7 | set in the flow and held by the floorplan check; not routed yet | flow/route.tcl |
| SLVT share | at most 32% of cells | 17.6% after placement | runs/timing_rework_placement.rst |
| Core clock skew / insertion | 80 ps / 350 ps | 157 ps / 635 ps on a tree of the f812c01 placement (open) | runs/timing_rework_placement.rst |
| Static IR drop | 3% at 1.25 x virus power | not run | |
| doorbell_rate | >= 1.0 per fabric cycle | 1.0000 | `+test=virus` |
| descriptor_rate | >= 1.0 per core cycle | 0.9811 (open) | `+test=virus` |
| trb_fetch_rate | >= 1.0 per core cycle | 1.0000 | `+test=virus` |
| hit_latency | <= 10 core cycles | 11 (open) | `+test=virus` |

## Status

Closed:

- Interface specification, plan, review table (R1 to R29) and integration notes in doc/.
- Murphi models of the prefetch protocol and of the lookup pipeline (`make model`), with every old rule shown
  failing and every fixed rule passing.
- Full-size RTL of every unit, lint-clean, with all ten SRAMs behind wrappers.
- Self-checking testbench with its reference model, twelve runs; eleven pass, including `+test=fence`.
- Constraints for `func` and `shift`, and the flow through placement, with scan chains stitched after global
  placement.
- Flow stages after placement (clock tree with the SRAM clock pins on the register tree, routing, fill, GDS,
  LEF, Liberty per corner, netlist, SPEF, SDC) and `make signoff`. Only the clock tree has run on the real design.
- Own checks: scan shift through all 16 chains (pass on the placement of f812c01), four-state reset in Icarus (the 9
  control outputs known after reset on the synthesized netlist of f812c01), clock skew and insertion, SLVT share,
  and the floorplan and scan check in CI. Each was seen to fail on a bad input.

Open, each also in signoff/pending where the sign-off command judges it, or under a key of its own for the
project's scripts:

- Timing: the grant loop (fast-path flags, three-level arbiter pick, key and set scramble into the stage-4 SRAM
  addresses) is the worst path at -1,054 ps, followed by the fence vector and the reset into many units.
- Size: 249,699 cells after synthesis against 150,000 allowed. `NUM_FUNCTIONS` = 8 saved only about 1% at the
  first synthesis, so the block stays at 16.
- `+test=miss` fails: allocation runs with one context fill in flight, so the run's churn of 384 contexts never
  evicts its victims.
- hit_latency is 11 against 10: a refill beat now takes three cycles from R to its bank (review item R29).
- descriptor_rate stays below 1.0, because the R channel also carries Link TRBs and interrupt message table reads.
- Clock tree: 635 ps insertion and 157 ps skew against 350 and 80; hold repair at this size was too slow to finish.
- Not yet reached: detailed routing, a routed GDS, the whole sign-off run in both modes, power and IR analysis,
  gate-level simulation, coverage and mutants. Both of the last need every run to pass, and `signoff run --only
  coverage` on f27c542 stopped at `+test=miss`.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/alshain_xhci.toml --only lock,design,bench`, the flow through placement, the
generated power sources check, `signoff run --early` on the placed database and the floorplan and scan check. It
took 62 minutes on a clean checkout of f812c01 with 8 threads, mostly synthesis and placement of the oversized
netlist.

`make signoff` rebuilds every stage to GDS and the hand-off views and runs the whole sign-off and the own checks
(`check-floorplan` on the final database, `scan-shift`, `reset-check`, `check-clock`). It has not been run to the
end. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final`, `gds`, `views`, `model`
(needs the Debian package `rumur`), `power-sources`.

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
