# Alshain-XHCI

Alshain-XHCI is a virtualized xHCI host controller core for a server SoC, built flat in ASAP7 as the block
`alshain_xhci`. Sixteen virtual functions share it. Guest doorbells and register writes arrive on a 32-bit AHB-Lite
slave at 400 MHz and cross into the 850 MHz core through one FIFO. The core remaps guest slots and root ports,
caches endpoint contexts in a 4-way cache, prefetches four TRBs for each of 128 rings and hands 160-bit descriptors
to the protocol engine. Completions come back on a 96-bit stream and become event TRBs and interrupt messages,
written over a 128-bit AXI4 master. The block holds ten SRAMs.

![First flow placement](runs/first_flow_placement.png)

The picture is the first placement by the committed flow (runs/first_flow_placement.rst): SRAMs in orange,
registers dark blue, M8 and M9 supply straps in red (VDD) and green (VSS).

**The design is not signed off.** It is in its first full pass. The RTL passes ten of the twelve testbench runs, but
it is about six times the planned cell count and misses the core clock by about 1.2 ns at placement, so the outline
and the RTL are not frozen.

## Targets and results

Bench figures come from `signoff run --only lock,design,bench` on commit 1fd7228. Layout figures come from `make ci`
on a clean checkout of commit c3cec5f, which gave the same figures as the run in runs/first_flow_placement.rst.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS | 850 MHz, WNS >= 0 | WNS -1,187 ps at placement (open) | runs/first_flow_placement.rst |
| Fabric clock at SS | 400 MHz, WNS >= 0 | WNS +1,046 ps at placement | runs/first_flow_placement.rst |
| Hold at FF | slack >= 0 | not run (no clock tree yet) | |
| Cells | about 50,000 | 327,799 after synthesis (open) | runs/first_flow_placement.rst |
| Outline | 1.2:1, 56% utilization | 356.7 x 297.3 um core, 55% after placement | runs/first_flow_placement.rst |
| Pin edges | AXI north, streams east, AHB and test west | pins placed by side in flow/pins.tcl, held by scripts/check_floorplan.tcl in CI | |
| Signal layers | M1 to M7 | set in the flow; not routed yet | flow/platform.tcl |
| SLVT share | at most 32% of cells | 21.0% after placement | runs/first_flow_placement.rst |
| Core clock skew / insertion | 80 ps / 350 ps | not run (no clock tree yet) | |
| Static IR drop | 3% at 1.25 x virus power | not run | |
| doorbell_rate | >= 1.0 per fabric cycle | 1.0000 | `+test=virus` |
| descriptor_rate | >= 1.0 per core cycle | 0.98 (open) | `+test=virus` |
| trb_fetch_rate | >= 1.0 per core cycle | 1.0000 | `+test=virus` |
| hit_latency | <= 10 core cycles | 9 | `+test=virus` |

## Status

Closed:

- Interface specification, plan, review table (R1 to R26) and integration notes in doc/.
- Murphi models of the prefetch protocol and of the lookup pipeline (`make model`), with every old rule shown
  failing and every fixed rule passing.
- Full-size RTL of every unit, lint-clean, with all ten SRAMs behind wrappers.
- Self-checking testbench with its reference model, twelve runs.
- Constraints for `func` and `shift`, and the flow through placement, with scan chains stitched after global
  placement.

Open, each also in signoff/pending where the sign-off command judges it:

- `+test=miss` fails: allocation runs at about six contexts a microsecond with one context fill in flight, so the
  run's churn of 384 contexts never evicts its victims.
- `+test=fence` fails its rate check: other functions deliver 37 descriptors in about 700 core cycles while one is
  fenced, against 40 asked. Four prefetch slots a ring and three round trips at each Link TRB limit the supply.
- descriptor_rate stays below 1.0, because the R channel also carries Link TRBs and interrupt message table reads.
- Size: 327,799 cells after synthesis against about 50,000 planned. The ring table, its per-ring control and the
  outstanding-descriptor table dominate. `NUM_FUNCTIONS` = 8 saves only about 1%, so the block stays at 16.
- Timing: the tag hit, the R-beat decode and the fence vector fan out to all 128 rings in one cycle.
- Seen outside the sign-off runs: `+test=ring_order` fails with `+seed=3` and `+seed=4` (not yet diagnosed), and
  `+test=virus` reached a hit latency of exactly 10 in one local build, against 9 in the sign-off run.
- Not yet written: clock tree, routing, ECO, sign-off run, hand-off views, power and IR analysis, gate-level and
  scan shift simulations, coverage and mutants.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/alshain_xhci.toml --only lock,design,bench`, the flow through placement, the
generated power sources check, `signoff run --early` on the placed database and the floorplan and scan check. It
took 88 minutes on a clean checkout with 8 threads, mostly synthesis and placement of the oversized netlist.

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`, `make model` (needs the Debian package
`rumur`), `make power-sources`.

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Tcl with tcllib, the ASAP7 platform of OpenROAD-flow-scripts,
and the installed `signoff` command, which is the project's sign-off and is not part of this repository.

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
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification and notes (reStructuredText) |
| runs/ | run table and run records |
