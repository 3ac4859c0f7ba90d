R14: the bank's read select in eight copies
===========================================

The partition was rebuilt from synthesis at commit ``f1d92a8``: the RTL with
the read selects ``o_hot``, ``o_hit`` and ``o_half`` in eight copies
(commit ``b01b749``) and the packed arrays of commit ``f1d92a8``, and the flow
of run R13. It was built in a folder of its own, beside R13's, with ``make
route final views LEVEL=llr_member THREADS=10``.

Cause
-----

R13's worst path ran from an ``o_hot`` register to ``rdat_data`` through
about 650 ps of buffers, since each ``o_hot`` bit selected all 384 bits of
the cache rows. A copy now serves 24 bits of the read word (48 row bits).
Synthesis gives 82,424 cells, 574 more than R13, of which 126 are the copies'
flip-flops.

Result
------

.. code-block:: text

   stage                          R13 setup (SS)   R14 setup (SS)   R13 hold buffers   R14 hold buffers
   placement                      -264.9           -295.6           --                 --
   clock tree, after repair       -200.8           -243.6           7,050              4,261
   global route, before repair    -221.7           -314.0           --                 --
   global route, after repair     -232.9           -222.8           330                162
   area after global route (um2)  24,977           24,633

The read select is no longer the worst path. After placement the worst is
the window compare (``u_bank.now_q`` to the window's first stage), and at
global route the grant match (``u_bank.gnt_vseq_q`` to ``u_bank.match_q``,
64 compares of the granted ``vseq``), with ``rst_n`` to ``u_bank.match_q``
(-218.1 ps) and the replay outputs (``rpl_data[77]``, -135.9 ps) next. The
worst slack moved by 10 ps at global route, since the next paths were
almost as long. The tree stage needed 4,261 hold buffers where R13's needed
7,050.

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2       990583    436654    44.08%      0 / 0 / 0
   M3      2005173    996115    49.68%      0 / 0 / 0
   M4      1533564    499198    32.55%      0 / 0 / 0
   M5      1576600    543001    34.44%      0 / 0 / 0
   M6      1080785    126599    11.71%      0 / 0 / 0

Detailed routing was killed by the kernel for lack of memory in its second
pass, when a second router was running beside it: each takes 24 to 27 GB of
the machine's 48. It was started again alone from the global route with 14
threads, and its first pass left 42,404 violations, as the first attempt's
with 10 threads had.

Routed, the partition had no violation after six passes, and the flow's
report after extraction gave:

.. code-block:: text

   figure                          R13          R14
   setup at SS                     -339.4 ps    -285.4 ps
   total setup at SS               -416.1 ns    -436.1 ns
   hold at FF                      -4.9 ps      -4.7 ps
   wire length                     1,615,615    1,525,633 um
   vias                            1,456,119    1,401,326
   area                            24,977       24,633 um2

The worst paths after routing are the grant match (``u_bank.gnt_hot_q`` to
``u_bank.match_q``, -285.4 ps), ``rst_n`` to the read select's copies
(-271.3 ps), and the replay outputs (``rpl_oslot[3]``, -145.7 ps).

Sign-off
--------

``signoff run signoff/llr_member.toml -j 14`` on R14's final database:

.. code-block:: text

   check        R13                          R14
   size         75,066 cells                 75,808 cells (at most 72,000)
   slack        25 of 36; -339.4 ps at SS    30 of 36; -285.4 ps at SS
   electrical   2 of 13; 2,401 slew at SS    6 of 13; 1,837 slew at SS, 22 at TT, 7 at FF
   clocks       7 of 10 (port skew, slew)    every clock item passes
   ir           1.10% VDD, 1.07% VSS         1.36% VDD, 1.22% VSS (at most 0.4%)
   gatesim      degraded fails (routed)      the same, with the same figures
   rtl          reader error                 still running when this record was written
   drc, lvs, routing, equiv, power, grid, structure, crossings, sdc: pass in both

The routed netlist of R14 fails the ``degraded`` run exactly as R13's did
(5,012.6 ingress words per 1,000 cycles, latency up to 376 cycles), so the
change to the read select did not cause it. The project's own checks on the
routed partition passed: the scan shift through all four chains (16,780
flip-flops, 4,190 to 4,204 a chain), the reset check (15 of 15 control outputs known) and the SLVT
share (16.2%).
