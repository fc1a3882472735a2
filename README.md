# Alshain-XHCI

Alshain-XHCI is a virtualized xHCI host controller core for a server SoC, built flat in ASAP7 as the block
`alshain_xhci`. Sixteen virtual functions share it. Guest doorbells and register writes arrive on a 32-bit AHB-Lite
slave at 400 MHz and cross into the 850 MHz core through one FIFO. The core remaps guest slots and root ports,
caches endpoint contexts in a 4-way cache, prefetches four TRBs for each of 128 rings and hands 160-bit descriptors
to the protocol engine. Completions come back on a 96-bit stream and become event TRBs and interrupt messages,
written over a 128-bit AXI4 master. The block holds ten SRAMs.

![Placement](runs/wide_channel_placement.png)

The picture is the placement that CI built from commit d6291cc (runs/wide_channel_routing.rst): SRAMs in orange,
registers dark blue, M8 and M9 supply straps in red (VDD) and green (VSS). The core is 315.3 x 262.7 um.

**The design is not signed off.** It is in its first full pass. Every testbench run passes and the RTL meets the
mutant bar, but the netlist is four times the planned cell count, the core clock misses by 79 ps at placement,
the clock tree misses its insertion and skew targets, and global routing ends with overflow. Detailed routing now
gets past the SRAM pins but outgrows the build machine's memory within its first iteration, so no database has
been routed and the outline and the RTL are not frozen.

## Targets and results

Placement, bench and mutant figures come from `make ci` on a clean checkout of d6291cc with an empty HOME
(synthesis 198,977 cells; the power-source, early sign-off and floorplan checks passed). Coverage is from
`signoff run --only coverage` on 04eb87e, before the fifth timing round (coverage is not in CI). The clock-tree,
hold and routing figures are from run B of runs/wide_channel_routing.rst (flow of 88bf6cd on the RTL of 8bcfd4c),
whose floorplan differs from d6291cc's only in the SRAM origins, moved by up to 2.1 um.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS | 850 MHz, WNS >= 0 | WNS -79.3 ps, TNS -30.0 ns, 1,151 failing endpoints at placement (open); -168.5 ps after the tree and -1,860.0 ps at global routing in run B | runs/wide_channel_routing.rst |
| Fabric clock at SS | 400 MHz, WNS >= 0 | WNS +685.3 ps at placement | runs/wide_channel_routing.rst |
| Hold at FF | slack >= 0 | hold repair after the tree meets its 15 ps margin in run B (open; not routed, -267.7 ps at global routing) | runs/wide_channel_routing.rst |
| Cells | about 50,000 (sign-off allows 150,000) | 198,977 after synthesis, 234,768 placed (open) | runs/wide_channel_routing.rst |
| Outline | 1.2:1, 56% utilization | 315.3 x 262.7 um core, 54% after placement, 57% after the tree | runs/wide_channel_routing.rst |
| Pin edges | AXI north, streams east, AHB and test west | held by scripts/check_floorplan.tcl in CI (pass) | |
| Signal layers | M1 to M7 | set in the flow and held by the floorplan check; global routing used M2 to M7 and ended with 34,578 overflow in run B (open) | runs/wide_channel_routing.rst |
| SLVT share | at most 32% of cells | 4.9% after placement, 6.4% after the tree in run B | runs/wide_channel_routing.rst |
| Core clock skew / insertion | 80 ps / 350 ps | 102.5 ps / 500.7 ps at SS (open) | runs/wide_channel_routing.rst |
| Static IR drop | 3% at 1.25 x virus power | not run | |
| doorbell_rate | >= 1.0 per fabric cycle | 1.0000 | `+test=virus` |
| descriptor_rate | >= 1.0 per core cycle | 0.9811 (open) | `+test=virus` |
| trb_fetch_rate | >= 1.0 per core cycle | 1.0000 | `+test=virus` |
| hit_latency | <= 10 core cycles | 11 (open) | `+test=virus` |
| Coverage | 90% of lines and branches | 97.6% of lines, 96.2% of branches on 04eb87e | `signoff run --only coverage` |
| Mutants | 85% of 30 over all modules, 70% of 20 in control | 26 of 30, 19 of 20 | `signoff run --only mutants` |
| Bench run time | twelve runs, under 40 s together | 21.1 s of simulation (`rtl_simulation_s`) | `signoff run --only bench` |

## Status

Closed:

- Interface specification, plan, review table (R1 to R31) and integration notes in doc/.
- Murphi models of the prefetch protocol and of the lookup pipeline (`make model`), with every old rule shown
  failing and every fixed rule passing.
- Full-size RTL of every unit, lint-clean, with all ten SRAMs behind wrappers.
- Self-checking testbench with its reference model: all twelve runs pass, including `+test=fence` and `+test=miss`.
- The mutant check passes and runs in CI (26 of 30 caught over all modules, 19 of 20 in control logic, on
  d6291cc). Line and branch coverage passed on 04eb87e (97.6% and 96.2%).
- The twelve bench runs take 21.1 s of simulation together (d6291cc, with other runs on the machine), under the
  40 s allowed. An earlier machine, loaded by other runs, took 42 s.
- Constraints for `func` and `shift`, and the flow through placement: synthesis flattened before mapping, a core
  sized for 56%, SRAM origins on the M4 track grid, a 40 um way-select channel, placement at a target density of
  0.58 repaired for setup at the slow corner, one tie cell a constant load, and scan chains stitched after global
  placement.
- Flow stages after placement (clock tree with the SRAM clock pins on the register tree and the scan chains
  reordered leaf by leaf, global routing, detailed routing, fill, GDS, LEF, Liberty per corner, netlist, SPEF,
  SDC) and `make signoff`. The clock tree and global routing have run on the real design.
- Own checks: scan shift through all 16 chains (pass on the placement of f812c01), four-state reset in Icarus (the 9
  control outputs known after reset on the synthesized netlist of f812c01), clock skew and insertion, SLVT share,
  and the floorplan and scan check in CI. Each was seen to fail on a bad input.

Open, each also in signoff/pending where the sign-off command judges it, or under a key of its own for the
project's scripts:

- Timing: -79.3 ps at placement (d6291cc). The fifth timing round took the refill pick of each bank from the
  entries' next state, gave every moderation counter a zero flag, refuses reverse-map lookups for the whole check
  cycle, selects the AR word by a one-hot grant and gives the doorbell its own copy of the configuration bus. The
  worst groups are now the single core reset register into the ring clock-gate enables (-79.3), the grant loop
  from ring eligibility (-78.4), the fence flags into the lookup (-76.4) and the cache's victim address (-72.0).
- Size: 198,977 cells after synthesis against 150,000 allowed, about 8,300 more than before the fourth timing
  round, which added flags and compares per ring. The 36,254 flops (the plan estimated 16,000) and the
  64- and 128-way read multiplexers of the prefetch ring table and the event unit's tables hold most of them
  (runs/routing_memory.rst counts the gates by RTL line). `NUM_FUNCTIONS` = 8 saved only about 1% at the first
  synthesis, so the block stays at 16.
- Mutants: the survivors of the draw over all modules are a credit-count bit of the arbiter, a ring-index bit of
  the lookup's ring match, a bit of the fetch pick's prefix OR, and the interrupter SRAM's enable stuck at 1. In
  control logic the fill request in the cache's job-ring logic survives. The fill-wait mutant is now caught by
  `+test=reset_core`, which makes every ring of one function miss and wait for its fill before a second core reset.
  doc/verification.rst gives the reason for the survivors: all but the credit bit change nothing that the
  interface specification bounds. For the credit bit no check of the grant shares has been found that the correct
  RTL holds: when every other function waits for the prefetch bank that a cycle does not serve, a new round starts
  and one function can be granted for a whole burst, so the interface's rule of w + 1 grants a round is weaker at
  the ports than it reads and needs restating.
- `+test=fence` passes with the seed that the sign-off uses, but without a seed argument two functions deliver 39
  and 38 descriptors against the run's bound of 40 (doc/verification.rst).
- hit_latency is 11 against 10: a refill beat takes three cycles from R to its bank (review item R29).
- descriptor_rate stays below 1.0, because the R channel also carries Link TRBs and interrupt message table reads.
- Clock tree: 500.7 ps insertion and 102.5 ps skew at SS against 350 and 80 in run B, with the clock port now at
  the middle of the west edge (a 160.8 um trunk in two stages, against 285 um in three). Hold repair met its 15 ps
  margin with 11,833 buffers and the tree left no slew violation there. On the denser placement (run A) the same
  script gave 201.9 ps of skew and stopped hold repair at -127.1 ps.
- Routability: global routing of run B ends after its bounded iterations with 34,578 overflow (59,152 for the
  28 um channel on the same RTL), most of it horizontal in the way-select channel between the two upper data ways,
  and the detours cost 1.7 ns of slack (-1,860.0 ps). A 60 um channel took the overflow to 26,490 but lost 39 ps
  of placed slack against the 40 um floorplan, so it was not taken.
- Routing: detailed routing stopped on unroutable nets at SRAM pins until the SRAM origins were put on the M4
  track grid. On run B's global routes with the macros moved onto the grid (a one-off test, replaced by the
  floorplan change in d903114) it passed 40% of its first iteration with 87,694 violations, and then grew past
  40 GB and was stopped. Not yet reached: a routed GDS, the whole sign-off run in both modes, power and IR analysis
  and gate-level simulation of the final netlist. The sign-off's workload already runs on a placed netlist
  (`+test=virus` in 43 s with Verilator), and its power check stops there because nothing is routed.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/alshain_xhci.toml --only lock,design,bench,mutants`, the flow through placement, the
generated power sources check, `signoff run --early` on the placed database and the floorplan and scan check. It
passed on a clean checkout of d6291cc with an empty HOME in 35 minutes with 8 threads (about 4 minutes of bench,
11 of mutants, and 20 of synthesis, floorplan, power grid, placement and checks), against the 20 minutes aimed at.
An earlier, slower machine took 75.

`make signoff` rebuilds every stage to GDS and the hand-off views and runs the whole sign-off and the own checks
(`check-floorplan` on the final database, `scan-shift`, `reset-check`, `check-clock`). It has not been run to the
end. Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `gds`, `views`, `model`
(needs the Debian package `rumur`), `power-sources`. `DRT_END_ITER` bounds the detailed router's iterations
(64 by default, the router's own).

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
