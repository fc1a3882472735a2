# Alshain-XHCI

Alshain-XHCI is a virtualized xHCI host controller core for a server SoC, built flat in ASAP7 as the block
`alshain_xhci`. Sixteen virtual functions share it. Guest doorbells and register writes arrive on a 32-bit AHB-Lite
slave at 400 MHz and cross into the 850 MHz core through one FIFO. The core remaps guest slots and root ports,
caches endpoint contexts in a 4-way cache, prefetches four TRBs for each of 128 rings and hands 160-bit descriptors
to the protocol engine. Completions come back on a 96-bit stream and become event TRBs and interrupt messages,
written over a 128-bit AXI4 master. The block holds ten SRAMs.

![Flat-synthesis placement](runs/rtl_round3_placement.png)

The picture is the placement of the RTL of commit 2a925c3 with flat synthesis (runs/rtl_round3_placement.rst):
SRAMs in orange, registers dark blue, M8 and M9 supply straps in red (VDD) and green (VSS). The placement of the
current RTL looks the same.

**The design is not signed off.** It is in its first full pass. Every testbench run passes and the RTL meets the
coverage and mutant bars, but the netlist is nearly four times the planned cell count, the core
clock misses by about 0.9 ns at placement, the clock tree misses its insertion and skew targets, and detailed
routing of this size runs out of the build machine's memory, so no database has been routed and the outline and
the RTL are not frozen.

## Targets and results

Layout figures come from `make ci` on a clean checkout of 59fb26d, with its placement repeated after the scan-stitch
fix of 26b4415 (the RTL and synthesis are those of the current commit). Bench and mutant
figures come from `signoff run --only lock,design,bench,mutants` on a clean checkout of b093bc8, coverage from
9d7a38c (the RTL changed since; coverage is not in CI). The clock-tree figures are from the tree step of flow/cts.tcl
on the placement of 2a925c3 (runs/rtl_round3_placement.rst), and the routing figures from the routing attempt on the
placement of f812c01 (runs/first_routing_attempt.rst).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS | 850 MHz, WNS >= 0 | WNS -914.5 ps, TNS -2,672 ns, 8,297 failing endpoints at placement (open) | runs/README.rst |
| Fabric clock at SS | 400 MHz, WNS >= 0 | WNS +855.5 ps at placement | runs/README.rst |
| Hold at FF | slack >= 0 | not reached | |
| Cells | about 50,000 (sign-off allows 150,000) | 190,306 after synthesis, 237,313 placed (open) | runs/README.rst |
| Outline | 1.2:1, 56% utilization | 356.7 x 297.3 um core held, 42.6% after placement | runs/README.rst |
| Pin edges | AXI north, streams east, AHB and test west | held by scripts/check_floorplan.tcl in CI (pass) | |
| Signal layers | M1 to M7 | set in the flow and held by the floorplan check; global routing of f812c01 used M2 to M7 with no overflow | runs/first_routing_attempt.rst |
| SLVT share | at most 32% of cells | 2.5% after placement | runs/README.rst |
| Core clock skew / insertion | 80 ps / 350 ps | 172 ps / 684 ps on a tree of the 2a925c3 placement (open) | runs/rtl_round3_placement.rst |
| Static IR drop | 3% at 1.25 x virus power | not run | |
| doorbell_rate | >= 1.0 per fabric cycle | 1.0000 | `+test=virus` |
| descriptor_rate | >= 1.0 per core cycle | 0.9811 (open) | `+test=virus` |
| trb_fetch_rate | >= 1.0 per core cycle | 1.0000 | `+test=virus` |
| hit_latency | <= 10 core cycles | 11 (open) | `+test=virus` |
| Coverage | 90% of lines and branches | pass | `signoff run --only coverage` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff run --only mutants` |

## Status

Closed:

- Interface specification, plan, review table (R1 to R30) and integration notes in doc/.
- Murphi models of the prefetch protocol and of the lookup pipeline (`make model`), with every old rule shown
  failing and every fixed rule passing.
- Full-size RTL of every unit, lint-clean, with all ten SRAMs behind wrappers.
- Self-checking testbench with its reference model: all twelve runs pass, including `+test=fence` and `+test=miss`,
  whose churn now aims at the victims' context sets so that they are evicted and filled again in each round.
- Line and branch coverage of the twelve runs passes the sign-off bar, and the mutant check passes (26 of 30 caught
  over all modules, 17 of 20 in control logic). It runs in CI.
- Constraints for `func` and `shift`, and the flow through placement, with synthesis flattened before mapping and
  scan chains stitched after global placement.
- Flow stages after placement (clock tree with the SRAM clock pins on the register tree, global routing, detailed
  routing, fill, GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and `make signoff`. The clock tree and global
  routing have run on the real design.
- Own checks: scan shift through all 16 chains (pass on the placement of f812c01), four-state reset in Icarus (the 9
  control outputs known after reset on the synthesized netlist of f812c01), clock skew and insertion, SLVT share,
  and the floorplan and scan check in CI. Each was seen to fail on a bad input.

Open, each also in signoff/pending where the sign-off command judges it, or under a key of its own for the
project's scripts:

- Timing: the one-cycle grant is the worst path at -914.5 ps, headed by the fence vector and running through the
  pick of 128 rings into the ring table and the stage-4 registers. Placements of 2a925c3 and 624554c, whose RTL
  differs by one equivalent statement (189,167 and 190,306 cells after synthesis), differed by 99 ps.
- Size: 190,306 cells after synthesis against 150,000 allowed. The 36,600 flops (the plan estimated 16,000) and the
  64- and 128-way read multiplexers of the prefetch ring table and the event unit's tables hold most of them.
  `NUM_FUNCTIONS` = 8 saved only about 1% at the first synthesis, so the block stays at 16.
- Mutants: the four survivors of the draw over all modules are a credit-count bit of the arbiter, a ring-index bit
  of the lookup's ring match, a bit of the fetch pick's prefix OR, and the interrupter SRAM's enable stuck at 1, which
  only adds reads whose data no stage uses. The bench measures the grant shares of four functions with weights 4,
  10, 12 and 13 but found no share bound that the correct RTL holds, so whether the weighted round-robin follows the
  weights under these loads is still to be examined.
- hit_latency is 11 against 10: a refill beat takes three cycles from R to its bank (review item R29).
- descriptor_rate stays below 1.0, because the R channel also carries Link TRBs and interrupt message table reads.
- Clock tree: 684 ps insertion and 172 ps skew against 350 and 80 on the 2a925c3 placement; hold repair at this size was
  too slow to finish.
- Routing: global routing of the f812c01 placement converged with no overflow, but detailed routing grew past 43 GB
  in its first iteration and was stopped by the kernel. Not yet reached because of it: a routed GDS, the whole
  sign-off run in both modes, power and IR analysis and gate-level simulation.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/alshain_xhci.toml --only lock,design,bench,mutants`, the flow through placement, the
generated power sources check, `signoff run --early` on the placed database and the floorplan and scan check. It
took 76 minutes on a clean checkout of 59fb26d with 8 threads (17 minutes of mutants, and about 17 of synthesis and 25
of placement), against the 20 minutes aimed at.

`make signoff` rebuilds every stage to GDS and the hand-off views and runs the whole sign-off and the own checks
(`check-floorplan` on the final database, `scan-shift`, `reset-check`, `check-clock`). It has not been run to the
end. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds`, `views`, `model`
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
