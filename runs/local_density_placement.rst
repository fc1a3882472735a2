Timing round 6 with capped density at the padded registers
==========================================================

The sixth timing round placed clk_core at -71.5 ps in the CI of 41a9ff2, but the floorplan check failed on local
density, with the padded registers at 50.3% against 48.2% over the free core. Twenty sites of padding instead of
sixteen gave 50.2%, so the round was taken back out (9b448b4). We put it back unchanged (987fc7a) and looked for
the cause in the placement.

Cause
-----

Global placement in the installed OpenROAD takes padding only from its own ``-pad_left`` and ``-pad_right``
options, which apply to every cell. The padding that ``set_placement_padding -instances`` gives the sparse
registers is seen by legalization alone. In a test placement of 400 cells, padding 100 flops by 16 sites either
side left the movable area at 42.3 um2, against 228.9 um2 with the global option. The placer therefore packed
these registers with their logic at the target density of 0.58, and legalization only pushed their row neighbours
aside, into the same 10 um bin. More padding could not change the bin's content.

With the RTL of 4b433bd and the old script, the global placement database already held the registers' bins
above the average. The check's arithmetic, applied to that database, gave:

=======================  ====  =======  ============================
Registers                Bins  Density  Where
=======================  ====  =======  ============================
moderation counters      27    54.6%    south, x 90 to 170 um, y 0 to 40 um
doorbell                 48    48.5%    west band, x 10 to 100 um
port remap               8     47.6%    west, y 130 to 150 um
all                      75    50.3%    against 47.9% over the free core
=======================  ====  =======  ============================

Of the 50.3%, 23.2 points were combinational cells (names from the flattened netlist), 8.5 the doorbell flops,
7.4 the event unit's flops and 5.3 buffers and inverters. The counters' bins were the densest.

Fix
---

The local-density part of the placement script (eced28d) now runs a trial global placement at the same target
density, without timing and stopped at 20% overflow. Every 10 um bin, on the check's grid, that holds a padded
register then gets a soft placement blockage with a maximum density of nine tenths of the average over the free
core divided by the target. Global placement turns the rest of the bin's sites (36.1% in the run below) into
fixed dummies, so it packs the bin to about 0.9 times the average. Legalization skips soft blockages. The padding
of 16 sites stays, and the check is unchanged. The placement log shows:

::

   place: 3086 registers padded
   place: 89 bins of padded registers capped at 63.9% for global placement

The trial placement and the blockages take about a minute and a half with 4 threads.

Other changes
-------------

- 4b433bd: the fabric request of the clock-crossing FIFO has a flop of its own (review item R32). In the
  synthesized netlist ``u_cdc_fifo.u_sync_fabric_request.first_stage`` takes its D input from the net
  ``u_cdc_fifo.fabric_request``, which an INVx1 drives from the QN pin of ``u_cdc_fifo.fabric_request$_SDFF_PP1_``.
  Sign-off ``crossings`` passed all nine items on the placed database of 5f8cc21.
- The doorbell unit's own copy of the config address and target had been merged into the config bus by synthesis,
  in spite of its keep attributes, so the config address bits drove the 128 ring compares through four levels of
  fanout buffers. The copy is now cleared by the core reset, which keeps it a separate register.

Results
-------

``make place`` with 4 threads, then ``make check-floorplan``. The second row ran with the old script. Its placement
script was changed on disk while the run read it and failed after the reports, so make deleted the database and
the row has no density figure from the check.

======================================  ========  ========  =======  ===========  ========  =====  =============
Run                                     WNS (ps)  TNS (ns)  Failing  Synthesized  Placed    SLVT   Local density
======================================  ========  ========  =======  ===========  ========  =====  =============
CI of 41a9ff2 (from the CI record)      -71.5     -20.5     --       --           --        --     50.3 / 48.2%
4b433bd, padding only                   -68.2     -6.7      395      198,963      233,618   3.6%   --
4b433bd, capped bins (eced28d)          -75.2     -11.7     607      198,963      231,717   3.7%   39.0 / 47.9%
doorbell copy (5f8cc21)                 -74.7     -23.0     1,220    199,050      233,124   3.8%   41.5 / 48.1%
5f8cc21, padding only (one-off)         -76.5     -27.5     1,639    199,050      233,658   4.0%   48.2 / 48.2%
5f8cc21, cap at the average (one-off)   -75.7     -42.7     2,127    199,050      235,074   3.8%   44.4 / 49.2%
======================================  ========  ========  =======  ===========  ========  =====  =============

clk_fabric had +826.6 ps, +829.9 ps, +943.1 ps, +952.7 ps and +927.0 ps of slack in the last five rows. With
capped bins (eced28d) the check gave 39.0% in 98 bins (doorbell 39.2%, port remap 28.5%, counters 41.9%) and
all eight floorplan checks passed. On the database of 5f8cc21 ``signoff run --early`` passed placement,
exceptions, constrained and sdc.

The worst groups of the placement of 5f8cc21, from the report by unit:

::

   clock        from             to                 paths  worst_ps  worst start -> end
   clk_core     u_trb_prefetch   u_trb_prefetch       609     -74.7  u_trb_prefetch.ring_eligible[29]$_SDFF_PP0_/QN -> u_trb_prefetch.ring_eligible[43]$_SDFF_PP0_/D
   clk_core     u_regs           u_trb_prefetch         2     -72.0  u_regs.doorbell_cfg_address[10]$_SDFFE_PP0P_/QN -> u_trb_prefetch.held_seen$_DFF_P_/D
   clk_core     u_regs           u_event                1     -70.7  u_regs.cfg_address[6]$_DFFE_PP_/QN -> u_event.event_config_hold$_SDFF_PP0_/D
   clk_core     u_event          u_event               24     -67.1  u_event.load_target[0]$_DFF_P_/QN -> u_event.event_read_data[29]$_SDFF_PN0_/D
   clk_core     u_regs           u_lookup              32     -66.8  u_regs.cfg_address[6]$_DFFE_PP_/QN -> u_lookup.scan_rd_req_address[17]$_DFFE_PP_/D

The two one-off rows placed the netlist of 5f8cc21 from the same power-grid database, with the placement
script of 9b448b4 and with the cap at the full average instead of nine tenths. The first fails the check again
(48.2% against 48.2%), so padding alone still does not hold these registers sparse. Of the three placements of
this netlist, the capped bins at nine tenths gave the best TNS.

The doorbell copy took the config address group from 42 failing paths at -75.2 ps to 2 at -72.0 ps. The grant
loop (ring eligibility through the pick back into the eligibility flops) now leads with 609 failing paths against
429 on eced28d, and the lookup into the prefetch unit has 350, where it had none, so TNS doubled. Between two
placements of nearly the same netlist the worst slack of a group moves by several picoseconds, and one run each
cannot tell the copy's effect on those groups from that spread.

Bench (16 of 16) and mutants passed on every RTL change. The mutant runs caught 27 of 30 over all modules each
time, and 19 of 20 and then 20 of 20 in control logic. The second draw differed (three control mutants proved
equivalent against two), so the fill-request survivor of the first is not shown to be caught.

Open
----

- clk_core still misses by 74.7 ps at placement. No change here reached the grant loop, which leads.
- On the RTL of 4b433bd the config address into the prefetch unit's fast-path flags went from -41.7 ps to
  -75.2 ps with the capped bins, and the worst slack from -68.2 to -75.2 ps. On the netlist of 5f8cc21 padding
  alone placed worse than the capped bins. Three placements of one netlist spread by 1.8 ps in WNS and by 20 ns
  in TNS, so single runs do not show what the cap costs in timing.
- No clock tree or routing was run on these placements.
