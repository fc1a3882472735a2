Alshain-XHCI
============

Alshain-XHCI is a virtualized xHCI host controller core for up to 16 virtual functions, built flat in ASAP7 at
850 MHz.

- `Alshain-XHCI specification <spec.html>`_, the design with its floorplan, power grid, clocking, test and targets
- `Alshain-XHCI interface <interface.html>`_, what is seen at the ports and registers
- `Alshain-XHCI integration notes <integration.html>`_, what the SoC provides around the block
- `Alshain-XHCI design review <design_review.html>`_, faults found in the plan with their fixes and the runs that
  cover them
- `Lookup side micro-architecture <microarchitecture_lookup.html>`_, the pipeline, ring table, cache and prefetch
- `Front end micro-architecture <microarchitecture_frontend.html>`_, the FIFO, resets, events and AXI master
- `Protocol models <protocol_models.html>`_, the Murphi models and what they found
- `Verification <verification.html>`_, the testbench, its reference model and its runs
