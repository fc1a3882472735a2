First clock tree
================

The first pass of the new stages after placement, on the placement of commit 9d0be5c (the RTL before the timing
rework) with flow/cts.tcl as committed in ee6864b, apart from its setup repair bound (below). 8 threads, SS corner.

Placement
---------

The placement of 9d0be5c came out worse than the first flow run, because the prefetch change of 1fd7228 lengthened
the tag-hit path (the worst path now ends in the context cache's stage 4 set register):

==========================  ===============  ===============
Figure                      First flow run   9d0be5c
==========================  ===============  ===============
Cells after synthesis       327,799          329,856
clk_core WNS (ps)           -1,187.2         -1,518.0
clk_core TNS (ns)           -10,503          -11,055
Failing endpoints           18,566           19,836
clk_fabric WNS (ps)         +1,045.7         +1,080.5
Placed cells, SLVT share    373,574, 21.0%   371,231, 22.6%
==========================  ===============  ===============

Clock tree
----------

The ten SRAMs (eleven clock pins, the tag file has two) were taken off the clock net before
``clock_tree_synthesis`` and hung on the nearest leaf net of the register tree afterwards. The tree took 6 minutes
on 4 threads. From ``clock_tree_built.rpt``:

::

   clock        corner   sinks    min_ps   mean_ps    max_ps   skew_ps
   clk_core     slow     35546     497.7     567.9     624.7     127.0
   clk_core     fast     35546     294.3     340.2     387.3      93.0
   clk_fabric   slow       878     124.1     129.3     136.9      12.9

   SRAM clock pin                                 slow_ps   fast_ps
   u_ctx_cache.u_tags.u_macro/wclk                  605.1     370.1
   u_trb_prefetch.u_bank0.u_macro/clk               576.7     345.6

Every SRAM clock pin lands inside the registers' spread (576.7 to 605.1 ps), so hanging them on the register tree
works. The tree itself misses both targets: insertion 625 ps against 350, skew 127 ps against 80
(scripts/check_clock.tcl gives the same figures on this database). The tree builder gives the 327 clock gates a
tree of their own and pads the register tree to match it, and about 130 ps sits between the clock port and the
root. Reaching the targets needs a clock structure of our own, with the gates hung at a level of the register tree
that balances their branches.

Repair after the tree
---------------------

Setup repair ran with the SDC read again on the built tree:

::

   Iter | ... |    WNS    |   StTNS    |   EnTNS     |  Viol
      0 | ... | -1562.946 | -5477713.0 | -12179223.0 | 20504
     50 | ... | -1364.396 | -5420990.5 | -11990636.0 | 20504
    150 | ... | -1254.154 | -5395147.5 | -11851418.0 | 20504
    240 | ... | -1222.119 | -5389478.0 | -11821206.0 | 20504

The bound on iterations did not stop it (150 iterations took about 26 minutes), and the run was stopped. Hold repair at both
corners inserted about 13 buffers a minute against more than 20,000 failing endpoints (mostly scan inputs, which
the skew drives), which would have taken many hours, and was stopped too. The committed cts.tcl repairs setup on
the worst endpoint only, with the same bound; that setting has not been run yet.

What was not reached
--------------------

- Global routing of the earlier placement (373,574 cells) took 50 minutes of pin access and was still removing
  overflow at its 12th of 15 extra iterations 70 minutes later, at 10.6 GB. No database has been detailed-routed,
  so there is no SPEF, no routed GDS and no whole sign-off run.
- The fill, GDS and view stages ran once on an unrouted database of the earlier placement (1,540,215 fillers,
  a 161 MB GDS in 52 seconds, LEF, netlist, SDC and the FF timing model), which exercised the scripts only.
- The conclusion is that the design must shrink and close timing at placement before routing is worth its hours.
