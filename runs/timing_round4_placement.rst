Fourth timing round
===================

After the fence left the grant (47937ed), the worst core-clock paths were the scarce event-space count and the
AXI read response into the prefetch unit's fast-path flags (-256 ps), the config address into the ring flags, the
ring eligibility into the arbiter's credits and the doorbell allocation request (all about -213 ps). Registering
the scarce compare alone had gained nothing (packed_placement.rst), because the depth lay in the 128-way join and
pick in front of ``ring_urgent``. This round restructured those paths without changing the behaviour at any port.
Every commit passed all sixteen bench runs with the same figures (doorbell_rate 1.0, descriptor_rate 0.9811,
trb_fetch_rate 1.0, hit_latency 11, virus window 15,807 to 21,807 ns).

Changes
-------

- 6c67195: the fast-path flag that says a ring can be granted in the next cycle is a flop per ring, loaded from
  next-state values (the arbiter's next fence vector and the event unit's next event-space flags). Each ring checks
  an arriving R beat against its own flops. The fetch-pointer carry chains moved behind the fetch register. Each
  ring compares its own doorbell key, and the doorbell unit sends a one-hot hit. The arbiter's and the doorbell
  unit's rotation start masks are flops, and the credit update only selects among prepared outcomes.
- bbdcb69: each ring checks the refill buffer entries and the beat register itself, the refill commit selects its
  ring from the entries' own decodes, the fast-path pick selects among ring decodes, the event unit sums its
  reserved events as a tree, and the completion port's ready only selects its bound.
- 4b58033: a flop marks the write-back address state of the context cache and selects the base address, and the
  late issue compare selects the sum or the sum plus one.
- f395ba2, undone in 4599b16 except for three parts: the refill commit checked per buffer entry added about 3,900
  cells and made placement worse. Kept: a two-level release pick in the lookup, each message slot reading its own
  count, and a carry-select message address.
- a426944: the fast-path ring selects are plain compares of the queue's ring numbers.

Results
-------

``make place`` with 4 threads (the unchanged RTL at 4 threads matched the 8-thread CI of dcfe7e6 to the digit):

=================  ========  ========  =======  ===========  ========  =====  ===========
RTL                WNS (ps)  TNS (ns)  Failing  Synthesized  Placed    SLVT   Utilization
=================  ========  ========  =======  ===========  ========  =====  ===========
47937ed            -256.0    -393.8    4,582    190,635      231,120   3.4%   53%
6c67195            -95.9     -26.9     952      199,746      237,907   4.4%   55%
bbdcb69            -71.8     -10.9     675      199,606      233,773   4.6%   53%
4b58033            -96.8     -31.9     1,159    200,582      236,410   4.7%   54%
f395ba2            -106.5    -72.5     2,292    204,525      242,899   3.8%   55%
=================  ========  ========  =======  ===========  ========  =====  ===========

The fabric clock kept between +676 and +914 ps. The worst groups of bbdcb69:

::

   u_event        u_event          43  -71.8  load_target[0] -> p3_reserved[5]
   u_trb_prefetch u_trb_prefetch  464  -69.4  buffer_slot[0] -> bank_enable[0]
   u_trb_prefetch u_lookup         23  -59.0  ring_state[160] -> engine_state[2]
   u_arbiter      u_lookup         17  -55.6  fenced[0] -> release_waiting_ring[6]
   u_regs         u_trb_prefetch   29  -55.2  cfg_address[13] -> ring_urgent[53]

Each targeted group left the list once its change was placed. Between runs the other groups moved by about 30 ps
either way, so 4b58033 reads worse than bbdcb69 mostly from placement spread. The cell count grew by about 9,000
after synthesis (5%), mostly in the per-ring flags and compares.

The mutant check on a426944 caught 26 of 30 over all modules and 18 of 20 in control logic (19 before). The
survivors in control are the context cache's fill request (as before) and the reset value of a ring's fill-wait
flag; the second has no better test yet.

Clean-checkout CI of 8bcfd4c
----------------------------

The RTL of a426944, with the flow of ea13a7c, was placed by ``make ci`` on a clean checkout of 8bcfd4c with an
empty HOME (8 threads, 36 minutes, exit 0). Synthesis gave 200,480 cells, and the placement:

::

   clock            wns_ps       tns_ps    failing
   clk_core          -90.0     -34500.2       1470
   clk_fabric        775.8          0.0          0
   cells 236673 (no taps or macros): LVT 103588, RVT 123911, SLVT 9174 (3.9%)

   clk_core     u_trb_prefetch   u_trb_prefetch       742     -90.0  buffer_slot[0] -> bank_enable[1]
   clk_core     u_event          u_event              282     -89.4  g_moderation[15].count[2] -> slot_interrupter[2][1]
   clk_core     u_remap          u_event               70     -88.8  rev_function[0] -> tag_free[49]
   clk_core     u_lookup         u_axi_master          69     -86.7  scan_rd_req_valid -> u_ar_stage.out_data[2]

Design area 44,556 um2 (54%). Early sign-off (placement, exceptions, constrained, sdc) and all eight floorplan
checks passed, the local density with more margin than before (47.1% in 78 bins of padded registers against
48.4% over the free core). The bench took 18.2 s of simulation. The picture is timing_round4_placement.png.

Not checked
-----------

The 8-thread placement of bbdcb69, for a like-for-like comparison with the CI figure.
