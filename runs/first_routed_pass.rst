First routed pass
=================

This is the first run that reached a routed database, a GDS and a whole sign-off run. It took the CI placement of
d6291cc (RTL and floorplan of that commit, 234,768 placed cells) through the clock tree, global routing and one
pass of detailed routing with the flow of 15bd695, and then ran ``make signoff THREADS=4 DRT_STEPS=1`` on 15bd695.
The result is far from clean. Its purpose was to have every check run once on the real design.

.. image:: first_routed_pass.png

The picture is the routed database: SRAMs in orange, registers dark blue, supply straps in red and green, and the
70,044 violation boxes of the router's report as faint dark red marks. They lie in the SRAM pin columns of the four
data ways and of the tag file, and in the way-select channel between the two upper data ways.

Stages
------

==============  ========  =========  ======  ========  ===================  ===============  ==========
Stage           WNS (ps)  TNS (ns)   Hold    Overflow  Router violations    Tree (SS, ps)    Wall time
==============  ========  =========  ======  ========  ===================  ===============  ==========
Placement (CI)  -79.3     -30.0      --      --        --                   --               --
Clock tree      -167.5    -192.2     -139.7  --        --                   403.4 to 689.1   18 min
Global route    -1,146.2  -1,586.8   -300.2  74,758    --                   --               61 min
Detail route    -1,447.2  -2,862.2   --      --        609,813              340.7 to 789.4   82 min
==============  ========  =========  ======  ========  ===================  ===============  ==========

The hold figure of the tree is where hold repair stopped (7,694 buffers, 15 ps margin). Global routing peaked at
9.5 GB, detailed routing at 48.7 GB of resident memory with 5 GB more in swap on the 47 GB machine.

Global routing ended with about twice the overflow of run B (34,578) on the same floorplan. Binned by 40 um, 56% of
the overflow lies in x 120 to 200 um, y 160 to 240 um, which is the way-select channel between the upper data ways
and the space above it. The router's own table::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1486446        918322           61.78%             9 /  1 / 16110
   M3             2452334       1508649           61.52%             2 /  6 / 7324
   M4             2120114       1193640           56.30%             9 /  2 / 21932
   M5             2158109        992538           45.99%             2 /  8 / 6548
   M6             1546029        725296           46.91%             6 /  1 / 20286
   M7             1500263        353488           23.56%             2 /  4 / 2558
   Total         11263295       5691933           50.54%            30 / 22 / 74758

Detailed routing memory
-----------------------

The router creates every worker of an iteration up front and routes them in batches of up to 1,024 non-adjacent
workers, and each worker keeps its nets and routes until its batch ends. Memory therefore follows the size of a
batch, not the thread count. With the stock workers of 7 x 7 routing cells (3.5 um plus 0.5 um of margin on each
side) a full batch held about 38 MB a worker, which matches the 40.9 GB at which run B's route was stopped. The
installed router has no setting for the batch size, but its single-step mode runs each pass with a worker size of
our choosing. Workers of 3 x 3 cells held about 16 MB each.

On the global routes of run B, a first pass with 3 x 3 workers reached 10% of its workers at 22.7 GB, against
30.6 GB for the stock size. On this run's routes, with about twice the overflow, the pass finished at a peak of
47.5 GB as the router counts it (48.7 GB resident, 5 GB in swap), growing with the number of violations::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 10784 violations.
       Completing 50% with 330714 violations.
       Completing 90% with 533239 violations.
   [INFO DRT-0199]   Number of violations = 609813.
   [INFO DRT-0267] cpu time = 11:05:02, elapsed time = 01:05:04, memory = 43742.27 (MB), peak = 47518.36 (MB)

A run of three passes was stopped at 30% of its first pass, because passes that rip up around 180,000 and more
violations would not have ended in the time left. The single pass is what ``DRT_STEPS=1`` selects. The violations
by kind after it:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0  12946      0  15053      0   7505      0   1326      0
   EOL                  0      0  19285      0  13648      0   8147      0   3488      0   1474      0    233
   Metal Spacing      712      0  12842      0  24276      0  12862      0   4907      0   4148      0    305
   Short                0      5  57671   5166  39320   1046  39747   2009  20298   1968  16915    310   1596
   eolKeepOut           0      0  85125      0  44911      0  52970      0  29183      0  14356      0    924

The stage's log was lost to a second start of the stage, which a changed ``DRT_STEPS`` default set off and which
was stopped before it wrote anything; the lines above were read from it while the pass ran, and the reports
(drc.rpt, slack.rpt, worst_paths.rpt, electrical.rpt) are those of the finished pass. The database was kept, its
input stamp set back to ``DRT_STEPS=1`` and its date renewed so that make took it as current.

After routing, the detours cost 1.3 ns more than at the tree (worst path stage4_onehot to stage5_pointer in the
prefetch unit, -1,447.2 ps) and left 6,958 lines of slew, capacitance and fanout violations, up to 3.5 ns of slew
on nets that the router took around the congested channel.

Sign-off
--------

``make signoff THREADS=4 DRT_STEPS=1`` on 15bd695 wrote the final database, the GDS and the views (LEF, netlist,
SPEF, SDC and Liberty at SS, TT and FF), then ran the sign-off command with four jobs. The results as each check
ended:

==========  ======  ===============================================================================
Check       Result  Items and cause
==========  ======  ===============================================================================
lock        pass    2 of 2
design      pass    14 of 14
structure   pass    7 of 7
equiv       pass    6 of 6, compared with scan_en at 0
bench       pass    16 of 16
placement   pass    4 of 4
coverage    pass    3 of 3
gatesim     pass    24 of 24, synthesized and final netlists
mutants     pass    2 of 2 (bench of 15bd695: 26 of 30 and 19 of 20)
size        open    198,650 cells against 150,000, on the pending list
crossings   fail    the request into u_sync_fabric_request is an OR of two bits of a recoded state
                    register and can glitch
lvs         fail    8,776 shorts, the router's unrepaired shorts
rtl         fail    13 outputs, 21,043 register next states and 123 SRAM inputs differ, because 401
                    flops of the netlist had internal names (fixed in b2689c8, see below)
drc         fail    26 rules that stock blocks do not break, most of them in the way-select channel
                    (M4.AUX.3 5,089 markers, M4.S.2 5,033, M4.S.1 4,242, M5.S.2 2,034), on 173 of the
                    864 windows
electrical  fail    1 of 13; 6,810 pins over the slew limit at SS (worst 3.48 ns against 0.32) and 40 over
                    the capacitance limit, on nets detoured around the channel
parasitics  pass    3 of 3
corners     pass    11 of 11
ir          fail    4.31% on VDD, 4.24% on VSS (30.2 and 29.7 mV) against 2.4%, worst at the tag file
==========  ======  ===============================================================================

The IR figures are estimates, because they rest on the assumed SRAM power. The maps show the worst drop in each
2 um bin, green at none and red at the worst (runs/first_routed_pass_ir_VDD.png and _VSS.png). The run was stopped about
100 minutes in, before routing, power, slack, clocks, sdc, constrained, exceptions, levels, goals, faults and
record had reported, and before the own checks and IR maps that make runs after it. The maps were made by hand from
the sign-off's node voltages with scripts/ir_map.py, as ``make ir-maps`` does.

Remaining checks
~~~~~~~~~~~~~~~~

The checks that had not reported were run later on the same database and GDS, with the configuration of ccaecd8
(which equals that of 15bd695): ``signoff run --only
routing,antenna,power,slack,clocks,sdc,constrained,exceptions,levels,goals,faults,record -j 4``, and, because
goals reads the bench's figures of its own run, ``--only frozen,rebuilt,bench,goals -j 2``. Every check of the
sign-off command has now given a verdict on this database, across the three runs, though not in one run and
without the routing check's rules item.

===========  ======  ===============================================================================
Check        Result  Items and cause
===========  ======  ===============================================================================
power        pass    4 of 4; 112.2 mW over the virus window (15,807 to 21,807 ns), an estimate,
                     because the SRAM power is the assumed figure and glitch power is left out
slack        open    20 of 36; setup -1,445.4 ps at SS in ``func`` (14,166 of 75,091 endpoints), hold
                     -324.2 ps at FF (2,075 endpoints, scan paths in the prefetch ring table), pulse
                     width -490 ps at clock pins behind 1 ns clock slews; in ``shift`` setup -2,039 ps on
                     the reset inputs alone (R33)
routing      open    4 of 6; 139,533 shorts; the rules item did not run, because the tool process of one
                     tile was killed by signal 9 while other runs shared the machine
clocks       fail    11 of 16; skew at the port registers 224.4 ps against 58.8 ps at SS (224 of 1,124
                     registers), clock slew up to 1,025.6 ps against 60 ps at TT (4,841 of 36,254 pins)
sdc          pass    23 of 23
constrained  pass    19 of 19
exceptions   pass    3 of 3
goals        open    2 of 4; doorbell_rate 1.0 and trb_fetch_rate 1.0 pass, descriptor_rate 0.9811 and
                     hit_latency 11 are on the pending list
record       fail    runs/signoff.csv has no row yet, since no run was recorded
antenna      n/a     the kit has no antenna rules
levels       n/a     no hardened block
faults       n/a     no project fault is listed
frozen       n/a     nothing is frozen
rebuilt      n/a     no committed view is listed
===========  ======  ===============================================================================

The shift-mode setup miss is a fault of the constraints, not of the layout: each reset carried the 2.5 ns shift
budget into a bound of one core period. Shift mode now holds both resets inactive (R33), and an early run on a
placed database passes sdc, constrained and exceptions with it. The record check needs a run with ``--record``,
which waits for a routed database whose figures are worth keeping.

Fixes that followed
-------------------

- Synthesis (b2689c8). The ``rtl`` check of a trial run on the tree's database failed on 401 flops with internal
  names, which the flop optimizer had split off after flattening (262 in the AXI W stage, 69 in AW, 67 in AR), and
  on 21,043 registers whose next states then differed. A second renaming after the optimizer leaves 2 internal
  names (both in the event unit before flattening). The netlist then had 200,249 cells against 198,977.
- Clock tree (b7e002d). The skew window padded the driver of any early register, also a branch buffer that fed
  buffers below it, so that its whole subtree moved later and the latest register went from 579.2 ps before
  padding to 689.1 ps after it. With only leaf drivers padded, on the same placement: latest register 623.7 ps,
  skew 278.4 ps (285.7), 4,254 hold buffers (7,694) with hold repair stopping at -110.5 ps (-139.7), but setup
  after repair -193.3 ps (-167.5).
- Final stage (15bd695). The tree names its buffers and their output nets alike, which Verilog does not allow in
  one module, so sign-off's reading of the final netlist stopped. 9,665 nets are renamed.
- Clock-crossing FIFO (4b433bd). The fabric request has its own flop (R32). Sign-off crossings passes 9 of 9 on a
  placed database of that RTL (runs/local_density_placement.rst).
- Shift constraints (fb63e3a). Both resets are held inactive in shift mode (R33).

Not done
--------

- No pass of detailed routing beyond the first, so no repair of the 609,813 violations.
- No ECO, no repair of timing after routing.
- The run used the RTL of d6291cc. The fixes above have not been through the tree or routing.
- The sixth timing round placed at -71.5 ps (CI of 41a9ff2) but failed the own local-density check (padded
  registers at 50.3% against 48.2%, and 50.2% with 20 sites of padding), so it was reverted in 9b448b4. With the
  renamed flops alone, the CI of 9b448b4 placed at -144.5 ps (TNS -139.8 ns, 2,250 failing, 200,249 cells), against
  -79.3 ps for the same RTL before; the worst path is the core reset into the AW port stage.
  The round is back on main since 4ec1b5c, with the padded registers' bins capped during global placement
  (runs/local_density_placement.rst).
