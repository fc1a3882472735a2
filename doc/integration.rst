Alshain-XHCI integration notes
==============================

``alshain_xhci`` is one flat hard block with two asynchronous clocks, registered ports on three edges, and a bump
array over its whole outline as its only supply. These notes give what the SoC must provide around it. Ports and
registers are specified in the Alshain-XHCI interface, and the structure and budgets in the Alshain-XHCI
specification.

Clocks
------

==============  ========  =========  ==============  =============================================================
Clock           Func      Shift      Edge            Relation
==============  ========  =========  ==============  =============================================================
``clk_core``    850 MHz   100 MHz    west            none required
``clk_fabric``  400 MHz   100 MHz    west            asynchronous to ``clk_core``
==============  ========  =========  ==============  =============================================================

No phase relation is needed and none is assumed. Every crossing goes through the block's own synchronizers and
clock-crossing FIFO. Two things do depend on the ratio:

- One doorbell per fabric cycle is sustained while ``clk_core`` runs faster than ``clk_fabric`` (2.125 times at the
  targets). A slower core clock makes the AHB slave insert wait states when the FIFO fills.
- Interrupt moderation counts 213 core cycles for each 250 ns step, so IMOD intervals stretch if the core clock is
  lowered.

Both clocks must run whenever either reset is asserted, because the resets are synchronous inside. While neither
reset is asserted, either clock may stop and restart at any time, and nothing is lost. The other domain waits at the
crossing. With the core clock stopped, reads wait for their answer, writes get wait states once the FIFO is full,
and moderation intervals stretch by the time the clock is stopped.

Reset sequencing
----------------

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted asynchronously. Each is synchronized in its
own domain. The outcome of each case at the ports is specified in the Alshain-XHCI interface, section Resets.

- Power-up. Assert both resets together and hold them for at least 16 fabric cycles (40 ns) with both clocks
  running, which covers the synchronizers and the handshake between the domains. They may be released in either
  order. The AXI port resets at once in this case.
- Core reset alone. It may be asserted at any time. The AXI port first finishes every transaction it has started, so
  the AXI interconnect must stay out of reset and keep answering until the block has taken its reset. How long that
  takes depends on the interconnect's slowest outstanding response, and the block stays closed until then.
- Fabric reset alone. The core keeps running, and writes accepted before the reset are still applied.
- After the core reset ends, a clear walk of 256 core cycles (301 ns at 850 MHz) rewrites the SRAMs. The AHB slave
  answers ERROR until the later of the walk's end and the AXI port's deferred reset, and for the few fabric cycles of
  the handshake after it. Boot software should poll a register (for example FN_STATUS) until it reads without error,
  and allow for at least the walk plus the interconnect's slowest response to a transaction outstanding at the
  reset.
- After a fabric reset alone, the AHB slave also answers ERROR until the handshake between the domains ends, and
  software polls in the same way. The handshake first drains the FIFO and waits for the answer to any read the core
  had already taken, so it takes longest behind SLOT_MAP writes with a slow core clock (243 fabric cycles with the
  FIFO full of SLOT_MAP writes and a 200 MHz core clock, longer when a SLOT_MAP read waits behind them).
- A reset of one domain alone must be held low for at least four cycles of that domain's clock. Its synchronizer
  takes three edges, or four when the first sample is metastable, to assert the reset inside, and that reset must be
  asserted by the first edge after the pin rises. A shorter fabric reset pulse can let the next read be taken before
  the AHB slave is in reset, and that read is then ended OKAY with the data of the read before it.
- Overlapping resets. Whenever both resets are low at the same time, whichever came first, the block resets as at
  power-up. Its AXI port then resets at once and drops its outstanding reads and writes, so the AXI interconnect must
  be reset with it.
- ``test_mode`` holds both synchronized resets inactive, so the reset pins have no effect in ``shift``.

Bump array
----------

The block has no supply pins on its edges. It is fed only from bumps at 50 um pitch in a VDD and VSS checkerboard,
and the array must be centred on the block's outline. The SoC must therefore place the block so that its bump grid
falls on these positions, measured from the lower-left corner of the outline:

==============  =============================  ===========================================
Direction       Bumps                          At the provisional 250 x 208 um outline (um)
==============  =============================  ===========================================
Columns (x)     5, centred, 50 um apart        25, 75, 125, 175, 225
Rows (y)        4, centred, 50 um apart        29, 79, 129, 179
==============  =============================  ===========================================

The outline is provisional until the first routed pass and is fixed at RTL freeze, and these positions follow it.
Every bump column and row carries a VDD and a VSS strap, so either phase of the checkerboard connects, but the bump
centres must fall on the columns and rows. We plan VDD at the south-west bump.

Ports and budgets
-----------------

Every input is registered at the port and every output comes from a register. A budget is the SoC's share of the
period, counted from the mean clock arrival at the block's port registers, and the block takes the rest.

===================  =====  ===========  ==============  ===============  ===========  ===========
Interface            Edge   Clock        Input (ps)      Output (ps)      Load (fF)    Driver
===================  =====  ===========  ==============  ===============  ===========  ===========
AHB-Lite slave       west   fabric       1,100           1,000            4            BUFx2
AXI4 master          north  core         650             600              10           BUFx2
Descriptor stream    east   core         470             470              4            BUFx2
Completion stream    east   core         470             470              4            BUFx2
Resets, test, scan   west   own domain   470             470              4            BUFx2
Every port, shift    any    10 ns        2,500           2,500            4            BUFx2
===================  =====  ===========  ==============  ===============  ===========  ===========

- The descriptor pins sit on the upper half of the east edge and the completion pins on the lower half, facing the
  protocol engine.
- The AXI4 pins span the north edge. Their budgets allow for a long route to the coherent interconnect.
- The external minimum delay is 0 ps on every port, with 8 ps of hold uncertainty.
- ``test_mode`` and ``scan_en`` are static in each mode.

Power
-----

The SRAM models carry no power, so the block's figures assume 2.5 mW for each 64x256 and 256x128 SRAM and 1.5 mW for
each of the others, 22 mW in all for the ten. The SoC's power budget should take the SRAM part as this assumption
until models with power exist.

The IR limit is shared between the levels, because their drops add. The block takes 3% per rail at 1.25 times its
power-virus power, which is 2.4% at the virus load, from its bumps to the cell rails. The drop above the bumps, in
the package, the board and the SoC's own bump distribution, comes on top and must fit the SoC's remaining share.
The block's IR maps are referred to the bump feed points.

Hand-off views
--------------

==================================  ==============================================================================
View                                Content
==================================  ==============================================================================
GDS                                 the routed block with its SRAM placements
LEF abstract                        outline, signal pins by edge, VDD and VSS pins on M9 under the bumps, obstructions
Liberty timing model                the block's port timing at the slow and fast corners, ``func`` mode
Final netlist                       after scan stitching and the last change, ``scan_out`` driven
SPEF                                extracted parasitics of the final routing
SDC                                 one per mode, ``func`` and ``shift``
IR maps                             static drop per rail at the power-virus load
==================================  ==============================================================================

The SRAM timing views are typical only, and timing uses them with a 10% derate at every corner. Every figure that
rests on them is an estimate. That includes the Liberty model's arcs that pass through an SRAM and the IR maps,
which also rest on the assumed SRAM power.

Scan
----

====================  =====  =====================================================
Ports                 Width  Use
====================  =====  =====================================================
``test_mode``         1      1 in ``shift``, 0 in ``func``
``scan_en``           1      1 in ``shift``, 0 in ``func``, opens every clock gate
``scan_in[13:0]``     14     chains on ``clk_core``
``scan_out[13:0]``    14     chains on ``clk_core``
``scan_in[15:14]``    2      chains on ``clk_fabric``
``scan_out[15:14]``   2      chains on ``clk_fabric``
====================  =====  =====================================================

- Shift runs at 100 MHz on both clocks, with 2.5 ns of the 10 ns period for the SoC on every port.
- Chains are balanced within each domain, about 1,965 flops on a core chain and 508 on a fabric chain by estimate.
  The final lengths come with the netlist.
- No chain crosses domains and the block holds no lockup latch, so the SoC must add one wherever it joins a chain of
  one clock to a chain of the other.
- Every flop is scanned. The SRAMs are not, and need the SoC's own memory test.
- Only ``func`` and ``shift`` are timed.
