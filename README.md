# Alshain-XHCI

Alshain-XHCI is a virtualized xHCI host controller core for a server SoC, built flat in ASAP7 as the block
`alshain_xhci`. Sixteen virtual functions share it. Guest doorbells and register writes arrive on a 32-bit AHB-Lite
slave at 400 MHz and cross into the 850 MHz core through one FIFO. The core remaps guest slots and root ports,
caches endpoint contexts in a 4-way cache, prefetches four TRBs for each of 128 rings and hands 160-bit descriptors
to the protocol engine. Completions come back on a 96-bit stream and become event TRBs and interrupt messages,
written over a 128-bit AXI4 master. The block holds ten SRAMs.

![Placement](runs/timing_round4_placement.png)

The picture is the placement that CI built from commit 8bcfd4c (runs/timing_round4_placement.rst): SRAMs in orange,
registers dark blue, M8 and M9 supply straps in red (VDD) and green (VSS). The core is 315.3 x 262.7 um.

**The design is not signed off.** It is in its first full pass. Every testbench run passes and the RTL meets the
mutant bar, but the netlist is four times the planned cell count, the core clock misses by 90 ps at placement,
the clock tree misses its insertion and skew targets, global routing of the packed placement ends with overflow,
and detailed routing of this size runs out of the build machine's memory, so no database has been routed and the
outline and the RTL are not frozen.

## Targets and results

Placement, bench and mutant figures come from `make ci` on a clean checkout of 8bcfd4c with an empty HOME
(synthesis 200,480 cells; the power-source, early sign-off and floorplan checks passed). Coverage is from 9d7a38c
(the RTL changed since; coverage is not in CI). The clock-tree and hold figures are from flow/cts.tcl of 8a43ea6
on the placement of the RTL of 47937ed (runs/clock_tree_rework.rst), and the routing figures from the flow of
ea13a7c on the same RTL (runs/packed_routing.rst).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS | 850 MHz, WNS >= 0 | WNS -90.0 ps, TNS -34.5 ns, 1,470 failing endpoints at placement (open); -1,507.5 ps at global routing of the older RTL | runs/timing_round4_placement.rst |
| Fabric clock at SS | 400 MHz, WNS >= 0 | WNS +775.8 ps at placement | runs/timing_round4_placement.rst |
| Hold at FF | slack >= 0 | hold repair after the tree ends at -4.1 ps on 3 endpoints (open; not routed) | runs/clock_tree_rework.rst |
| Cells | about 50,000 (sign-off allows 150,000) | 200,480 after synthesis, 236,673 placed (open) | runs/timing_round4_placement.rst |
| Outline | 1.2:1, 56% utilization | 315.3 x 262.7 um core, 54% after placement, 57% after the tree | runs/timing_round4_placement.rst |
| Pin edges | AXI north, streams east, AHB and test west | held by scripts/check_floorplan.tcl in CI (pass) | |
| Signal layers | M1 to M7 | set in the flow and held by the floorplan check; global routing of the packed placement used M2 to M7 and ended with 38,757 overflow (open) | runs/packed_routing.rst |
| SLVT share | at most 32% of cells | 3.9% after placement, 6.4% after the tree | runs/timing_round4_placement.rst |
| Core clock skew / insertion | 80 ps / 350 ps | 108.7 ps / 605.6 ps at SS (open) | runs/clock_tree_rework.rst |
| Static IR drop | 3% at 1.25 x virus power | not run | |
| doorbell_rate | >= 1.0 per fabric cycle | 1.0000 | `+test=virus` |
| descriptor_rate | >= 1.0 per core cycle | 0.9811 (open) | `+test=virus` |
| trb_fetch_rate | >= 1.0 per core cycle | 1.0000 | `+test=virus` |
| hit_latency | <= 10 core cycles | 11 (open) | `+test=virus` |
| Coverage | 90% of lines and branches | pass on 9d7a38c | `signoff run --only coverage` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | 26 of 30, 18 of 20 | `signoff run --only mutants` |
| Bench run time | twelve runs, under 40 s together | 18.2 s of simulation (`rtl_simulation_s`) | `signoff run --only bench` |

## Status

Closed:

- Interface specification, plan, review table (R1 to R31) and integration notes in doc/.
- Murphi models of the prefetch protocol and of the lookup pipeline (`make model`), with every old rule shown
  failing and every fixed rule passing.
- Full-size RTL of every unit, lint-clean, with all ten SRAMs behind wrappers.
- Self-checking testbench with its reference model: all twelve runs pass, including `+test=fence` and `+test=miss`.
- The mutant check passes and runs in CI (26 of 30 caught over all modules, 18 of 20 in control logic, on
  8bcfd4c). Line and branch coverage passed on 9d7a38c.
- The twelve bench runs take 18.2 s of simulation together (8bcfd4c), under the 40 s allowed. An earlier
  machine, loaded by other runs, took 42 s.
- Constraints for `func` and `shift`, and the flow through placement: synthesis flattened before mapping, a core
  sized for 56%, placement packed at a target density of 0.62 and repaired for setup at the slow corner, and scan
  chains stitched after global placement.
- Flow stages after placement (clock tree with the SRAM clock pins on the register tree and the scan chains
  reordered leaf by leaf, global routing, detailed routing, fill, GDS, LEF, Liberty per corner, netlist, SPEF,
  SDC) and `make signoff`. The clock tree and global routing have run on the real design.
- Own checks: scan shift through all 16 chains (pass on the placement of f812c01), four-state reset in Icarus (the 9
  control outputs known after reset on the synthesized netlist of f812c01), clock skew and insertion, SLVT share,
  and the floorplan and scan check in CI. Each was seen to fail on a bad input.

Open, each also in signoff/pending where the sign-off command judges it, or under a key of its own for the
project's scripts:

- Timing: -90.0 ps at placement (8bcfd4c). The fourth timing round made the fast-path flags, the landing and
  doorbell compares per ring and prepared the credit outcomes, and took the core clock from -256.0 ps
  (runs/timing_round4_placement.rst). The worst groups are now the refill commit into the bank enables (-90),
  the moderation counters into the event slots (-89), the reverse map into the tag table (-89) and the lookup's
  scan request into the AR stage (-87), with the grant loop close behind.
- Size: 200,480 cells after synthesis against 150,000 allowed, about 9,800 more than before the timing round,
  which added flags and compares per ring. The 36,600 flops (the plan estimated 16,000) and the
  64- and 128-way read multiplexers of the prefetch ring table and the event unit's tables hold most of them
  (runs/routing_memory.rst counts the gates by RTL line). `NUM_FUNCTIONS` = 8 saved only about 1% at the first
  synthesis, so the block stays at 16.
- Mutants: the survivors of the draw over all modules are a credit-count bit of the arbiter, a ring-index bit of
  the lookup's ring match, a bit of the fetch pick's prefix OR, and the interrupter SRAM's enable stuck at 1. In
  control logic the fill request in the cache's job-ring logic survives, and, since the timing round, a mutant
  that removes the reset of a ring's fill-wait flag, which no run catches yet. doc/verification.rst gives the
  reason for the first five: all but the credit bit change nothing that the interface specification bounds. For the credit bit no
  check of the grant shares has been found that the correct RTL holds: when every other function waits for the
  prefetch bank that a cycle does not serve, a new round starts and one function can be granted for a whole burst,
  so the interface's rule of w + 1 grants a round is weaker at the ports than it reads and needs restating.
- hit_latency is 11 against 10: a refill beat takes three cycles from R to its bank (review item R29).
- descriptor_rate stays below 1.0, because the R channel also carries Link TRBs and interrupt message table reads.
- Clock tree: 605.6 ps insertion and 108.7 ps skew at SS against 350 and 80, with a trunk from the port, the
  gated branches split by size and the early leaves padded (runs/clock_tree_rework.rst). The port sits at the
  north-west corner, 285 um from the centre of the registers, and the trunk alone takes 209 ps, so the clock pins
  move to the middle of the west edge next (about 62 ps in a trial). Hold repair ends at -4.1 ps on 3 endpoints,
  and 50 slew violations remain on the clock inputs of the ring-key clock gates.
- Routability: global routing of the packed placement ends after its bounded iterations with 38,757 overflow on
  all layers, and the detours cost 1.2 ns of slack (-1,507.5 ps). The packing that bought the timing costs routing
  room (runs/packed_routing.rst).
- Routing: with the rail vias thinned from 7.0 million to 0.47 million cuts, detailed routing reached 10% of its
  first iteration in 2.5 minutes at 18.6 GB, against 10 minutes and 33 GB before, but it still grew to about
  32 GB soon after and was stopped with the machine nearly full. A second try fell back from 33.3 to 31.7 GB and
  then stopped on unroutable nets (DRT-0255) in the tiles along the pin edges of the interrupter SRAM and the tag
  file, where the placement packs logic. Not yet reached: a routed GDS, the whole sign-off run in both modes, power
  and IR analysis and gate-level simulation.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/alshain_xhci.toml --only lock,design,bench,mutants`, the flow through placement, the
generated power sources check, `signoff run --early` on the placed database and the floorplan and scan check. It
passed on a clean checkout of 8bcfd4c with an empty HOME in 36 minutes with 8 threads (about 4 minutes of bench,
9 of mutants, 4 of synthesis and floorplan, and 19 of power grid, placement and checks), against the 20 minutes
aimed at. An earlier, slower machine took 75.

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
