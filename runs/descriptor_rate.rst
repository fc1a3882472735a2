Sustained descriptor rate
=========================

This record measures the descriptor rate that the block sustains on the rings of the ``virus`` run, and what sets
it. The RTL is that of b396ebb and the bench that of a8a72f5, with the probe of runs/descriptor_rate.patch applied
to a copy of tb/. The probe is not part of the bench. It adds a run, ``+test=rate``, and counts R beats that carry
a Link TRB, beats of message table reads and beats of context reads.

Load
----

The run sets up the rings of the ``virus`` run and changes what its plusargs name:

- 16 functions with four rings each, 64 rings in all. Each ring is one 64-slot segment (63 TRBs and the Link).
  In each function two segments start at a 4 KB boundary (Link at offset 0x3F0) and two end a 4 KB page (Link at
  0xFF0). ``+rate_shape=1`` puts every segment at the end of a page, ``+rate_shape=2`` every one at its start.
- Software writes each ring 16 TRBs ahead of its last descriptor (``+rate_ahead``), one TRB for each descriptor.
- Memory answers every read 64 core cycles after AR (``+rate_latency``) and every write with B 2 cycles after its
  last W beat, the bench's default. ``desc_ready`` is high, and each completion comes 12 cycles after its descriptor.
- Interrupter k has IE set and IMODI 16 + k mod 16, so 16 to 31 (``+rate_imodi`` sets the base, 0 clears IE).
- After every ring has sent eight descriptors and every interrupter a message, one DOORBELL write goes in every
  fabric cycle, in rounds over the 64 rings in shuffled order, as in ``virus``.
- Counting starts with the doorbells. The first window opens once no context read has come for 1,000 core cycles,
  which was 1,000 cycles after the doorbells started in every run (no run read a context after that). Seven
  windows of 3,000 core cycles follow back to back.

Commands, in a build of the bench made with the sign-off command's Verilator line on the patched copy::

    bench +verilator+seed+S +test=rate +period_ns=1.176 +rate_windows=7 [+rate_imodi=B] [+rate_latency=L]
          [+rate_ahead=A] [+rate_shape=H]

Each run took 16 to 24 s, one thread each, up to twelve side by side.

Windows
-------

The rate is not steady when the doorbells start. Before them the rings have gone without doorbells since the
first ones, and the block starts with TRBs already fetched, which it spends over the next 7,000 cycles. Seed 1 of
the load above::

  rate window 0: 2947 descriptors in 3000 core cycles = 0.9823; R beats 3000 (1.0000 a cycle): TRB 2958 (Link 99), message table 42, other 0; TRB beats without descriptor 11; Links passed 49; context reads 0
  rate window 1: 2911 descriptors in 3000 core cycles = 0.9703; R beats 3000 (1.0000 a cycle): TRB 2964 (Link 89), message table 36, other 0; TRB beats without descriptor 53; Links passed 45; context reads 0
  rate window 2: 2863 descriptors in 3000 core cycles = 0.9543; R beats 3000 (1.0000 a cycle): TRB 2959 (Link 95), message table 41, other 0; TRB beats without descriptor 96; Links passed 49; context reads 0
  rate window 3: 2873 descriptors in 3000 core cycles = 0.9577; R beats 3000 (1.0000 a cycle): TRB 2959 (Link 87), message table 41, other 0; TRB beats without descriptor 86; Links passed 41; context reads 0
  rate window 4: 2870 descriptors in 3000 core cycles = 0.9567; R beats 3000 (1.0000 a cycle): TRB 2961 (Link 91), message table 39, other 0; TRB beats without descriptor 91; Links passed 48; context reads 0
  rate window 5: 2873 descriptors in 3000 core cycles = 0.9577; R beats 3000 (1.0000 a cycle): TRB 2963 (Link 90), message table 37, other 0; TRB beats without descriptor 90; Links passed 45; context reads 0
  rate window 6: 2860 descriptors in 3000 core cycles = 0.9533; R beats 3000 (1.0000 a cycle): TRB 2950 (Link 89), message table 50, other 0; TRB beats without descriptor 90; Links passed 44; context reads 0

"TRB beats without descriptor" is TRB beats less descriptors in the window, and "Links passed" counts the Links
that the rings' descriptors stepped over (63 descriptors a Link). Over eight seeds the first window gave 0.9817 to
0.9833, the second 0.9680 to 0.9740 and the third 0.9540 to 0.9583. In the first window above, 2,958 TRB beats,
99 of them Links, give 2,947 descriptors, so at least 88 descriptors came from TRBs fetched before it opened.

The ``virus`` run's window opens 40 fabric cycles after its doorbells start, after its rings too have gone without
doorbells, and lasts 5,098 core cycles. In sign-off ``bench`` of c85549d it gave 5,007 descriptors from 5,042 TRB
beats and printed ``descriptor_rate`` 0.9821. Its descriptors pass about 79 Links (5,007 / 63), each read at least
once, so about 44 of them came from TRBs fetched before the window. It therefore measures the first windows above,
not the rate that the block sustains.

Sustained rate
--------------

The figures below are taken over windows 3 to 6, from 10,000 to 22,000 core cycles after the doorbells started
(12,000 cycles), where no window shows a trend. "Beats a Link" is TRB beats without descriptor over Links passed.

=============================  =====  ================  ==============  =============  =============  ============
Load                           Seeds  Rate              Single windows  R a cycle      Message beats  Beats a Link
=============================  =====  ================  ==============  =============  =============  ============
as above                       1-8    0.9558 to 0.9568  0.9530-0.9613   1.0000         165 to 169     1.98 to 2.02
IE clear, no messages          1-2    0.9685 to 0.9691  0.9647-0.9717   1.0000         0              1.98 to 1.99
IMODI 4 to 19                  1-2    0.9408 to 0.9417  0.9383-0.9433   1.0000         343 to 349     2.01
IMODI 64 to 79                 1-2    0.9656            0.9593-0.9713   1.0000         49 to 50       1.98 to 2.01
memory 32 cycles               1-2    0.9550 to 0.9551  0.9493-0.9583   1.0000         152 to 155     2.12 to 2.13
memory 128 cycles              1-2    0.5522 to 0.5525  0.5490-0.5583   0.5836-0.5839  160 to 163     1.98 to 2.01
8 TRBs ahead                   1-2    0.9559 to 0.9562  0.9540-0.9600   1.0000         163 to 167     2.02
40 TRBs ahead                  1-2    0.9563            0.9540-0.9577   1.0000         163 to 167     2.00 to 2.02
62 TRBs ahead (full rings)     1-2    0.9556 to 0.9561  0.9533-0.9597   1.0000         167 to 168     2.01 to 2.03
every Link ends a page         1-2    0.9563 to 0.9565  0.9533-0.9590   1.0000         163 to 167     1.98 to 1.99
no Link ends a page            1-2    0.9557 to 0.9563  0.9527-0.9597   1.0000         164 to 167     2.00 to 2.01
full, every Link ends a page   1-2    0.9561 to 0.9567  0.9520-0.9610   1.0000         164 to 167     2.01
full, no Link ends a page      1-2    0.9553 to 0.9561  0.9520-0.9617   1.0000         166 to 167     2.01
full, IE clear                 1-2    0.9696 to 0.9699  0.9620-0.9737   1.0000         0              1.99 to 2.02
no Link ends a page, IE clear  1-2    0.9690 to 0.9702  0.9627-0.9757   1.0000         0              2.00 to 2.01
=============================  =====  ================  ==============  =============  =============  ============

What the runs show:

- R carried a beat in every cycle of every window at 32 and 64 cycles of memory latency. No window read a context,
  and no beat was other than a TRB or a message table entry.
- At 64 cycles of latency the TRB beats without a descriptor were the Links' own beats, within 5 over the 12,000
  cycles: each Link was read twice, where its segment ends a page and where it does not, from 8 to 62 TRBs ahead.
  No ring fetched the pair past its Link. At 32 cycles 20 to 22 further beats in 12,000 cycles gave no descriptor.
- Each interrupt message reads its table entry, one beat of R. At IMODI 16 to 31 that is 165 to 169 beats in 12,000
  cycles (1.4%).
- The rate is (R beats a cycle - message beats a cycle) x 63 / 65 within 0.001 in every run at 64 and 128 cycles
  of latency, and within 0.002 at 32 cycles, where the further beats count: for the first row
  (1 - 0.0138) x 0.9692 = 0.9558.
- At 128 cycles of latency the 40 read tags hold 80 beats against a loop of about 136 cycles, R is busy 58% of the
  cycles and the rate falls to 0.552.
- How far ahead software writes, from 8 to 62 TRBs, and whether the Links end a page changed no rate by more than
  the spread of the seeds.

The sustained rate for the load above is 0.956 descriptors a core cycle (0.9558 to 0.9568 over eight seeds).

Not measured: fewer than eight TRBs ahead, segments of other sizes, latencies other than 32, 64 and 128 cycles, and
jittered memory. The two runs at IMODI 64 to 79 end with the bench's drain checks failing ("block not idle 15000
core cycles into the drain" and ten events each "never announced by a message"), because the probe's drain waits
15,000 core cycles and those intervals are 13,600 to 16,800 cycles; their windows are complete. Every other run
ended with BENCH PASS.
