R13: half of M2 held back at the partition's global route
=========================================================

The partition was rebuilt from synthesis on a new machine at commit
``0a2bab7`` (RTL of ``83aa27f``, 81,850 cells) with ``make route final views
LEVEL=llr_member THREADS=10``. It repeats run R12 up to the clock tree, with
the same figures (-264.9 ps after placement, -200.8 ps and 7,050 hold buffers
after the tree), so R12's placement and tree are reproduced exactly.

Cause
-----

R12's first detailed-routing pass left most of its 52,269 violations on M2,
the layer of the cells' pin access: 17,346 end-of-line keep-outs and 5,354
shorts. Its global route had used 40% of M2 against 29% of M4 and 12% of M6,
and the global router does not count the tracks that pin access takes.

Fix
---

``GR_ADJUST_M2`` holds back half of M2's tracks at global route, and the other
layers keep the platform's 25%. Placement is unchanged.

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2       981506    446106    45.45%      0 / 0 / 0
   M3      1986255   1030498    51.88%      0 / 0 / 0
   M4      1519805    534978    35.20%      0 / 0 / 0
   M5      1562546    575826    36.85%      0 / 0 / 0
   M6      1073550    167259    15.58%      0 / 0 / 0

.. code-block:: text

   figure                                   R12        R13
   M2 demand at global route                593,255    446,106
   M4 and M6 demand                         566,190    702,237
   setup at SS, global route, before repair -392.7     -221.7 ps
   setup at SS, global route, after repair  -242.6     -232.9 ps
   hold at FF after repair                  -1.3       9.9 ps
   violations after routing pass 0          52,269     41,962
   time of pass 0 (10 threads)              27 min     14 min
   violations after pass 1                  --         8,167
   violations after pass 2                  --         6,386
   violations after pass 3                  --         133

The later passes left 133, 2, 1, 1 and then no violation, after eight
passes in 42 minutes.

After the first pass M2 still held most violations (14,070 end-of-line
keep-outs, 2,964 shorts), and the later passes cleared them.

.. code-block:: text

   Viol/Layer   M1     M2     M3     M4     M5     M6
   EOL           0   2200    675    267     12      0
   Short         0   2964   1563    878    308     72
   eolKeepOut    0  14070   2242   1743     84      0

The worst path after repair at global route is the bank's read select
(``u_bank.o_hot[15]`` to ``rdat_data[79]``, -217.9 ps in the clock group):
each ``o_hot`` bit selects all 384 bits of the cache rows, and the buffer
tree on it takes about 650 ps before the first gate. The output group's worst
is ``rpl_data[8]`` (-130.2 ps), whose register drives the port through an
``INVx1`` of 197 ps.

Hold buffers
------------

Of the tree stage's 7,050 hold buffers, the chains end mostly at registers
fed from input ports (``u_tx.u_etx_in.spare_data`` 210 chains,
``u_tx.snext`` 112, ``u_rx.in_data`` 96) and at scan inputs of the cache
rows and frame records, and 177 buffers drive a macro pin. The input ports'
hold budget is 0 ps from the mean clock arrival, and the registers behind
them are clocked up to 43 ps after the mean (flip-flop arrivals 436 to 513
ps, median 470 ps; macros 504 to 526 ps). The budget was not changed in this
run.

Top
---

The top was placed on the abstract of this partition's placement, with the
hub anchored as in R12. Worst setup after placement is -2,298.7 ps at SS
(R12: -2,263.2 ps), from the replay bus's word entries
(``u_replay.u_words.entry``) to ``u_egress6.bus_grant``: a chain of AND
gates across the spine with single wires of 540 and 413 ps.

Sign-off of the routed partition
--------------------------------

``signoff run signoff/llr_member.toml -j 8`` on the final database, GDS and
synthesized netlist took 47 minutes. The flow's own report after extraction
gave the same setup slack at SS (-339.4 ps) and hold at FF (-4.9 ps).

.. code-block:: text

   PASS  structure    7 of 7        PASS  lvs          7 of 7
   PASS  placement    4 of 4        PASS  macros      11 of 11
   PASS  design      14 of 14       PASS  parasitics   3 of 3
   PASS  grid         7 of 7        PASS  corners     11 of 11
   PASS  crossings    2 of 2        PASS  routing      6 of 6
   PASS  equiv        6 of 6        PASS  power        3 of 3
   PASS  exceptions   3 of 3        PASS  drc          3 of 3
   PASS  constrained 19 of 19       PASS  sdc         20 of 20
   OPEN  size         1 of 2        OPEN  slack       25 of 36
   OPEN  bench       13 of 14       OPEN  electrical   2 of 13
   OPEN  coverage     1 of 2        OPEN  mutants      0 of 1
   FAIL  gatesim     19 of 22       FAIL  clocks       7 of 10
   FAIL  ir           0 of 2        ERROR rtl          0 of 1
   SIGNOFF FAIL llr_member (not signed off): 17 passed

.. code-block:: text

   fail setup/func/SS: -0.3394 ns, u_bank.o_hot[2]$_DFFE_PN_/QN to rdat_data[187]$_DFF_P_/D;
        4227 of 35132 endpoints miss, by 404.4 ns in all
   fail output_setup/func/SS: -0.14912 ns, rpl_data[12]$_SDFF_PP0_/QN to rpl_data[12]
   fail hold/func/SS: -0.007395 ns, rls_next[14] to u_bank.next_q[14]$_DFF_P_/D
   fail slew/func/SS: 2401 pins over; worst _084056_/B2 0.5089 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.061841 ns (at most 0.048), rpl_data[79]$_SDFF_PP0_/CLK at 0.3693,
        mean 0.4312; 26 of 3973 port registers over
   fail slew/func/TT: 83.832 ps (at most 60), rpl_ret_valid$_SDFF_PN0_/CLK
   fail drop/VDD: 1.0983 % (at most 0.4), 7.69 mV at wire13104 (234.738, 185.49)
   fail drop/VSS: 1.0679 % (at most 0.4), 7.47 mV at u_bank.u_desc_rf.u_rf (146.308, 262.32)
   fail final/test=degraded: fails from seed1, seed2, seed3, ones
   fail cells: 75066 cells (at most 72000), buffers and ties aside

The workload gave 82.3 mW at the typical corner (40.6 mW in the macros,
14.7 mW in the clock network, 1.3 mW of leakage). The clock reaches the
registers at 431 ps on average at SS, with 107 ps of skew.

What failed, and why:

- Slack. The bank's read select is the worst path, as at global route, and
  the report's five worst paths all end at ``rdat_data``. At TT the worst is
  ``rpl_ready`` to a clock gate's enable. Hold misses by 7 ps on two
  endpoints after routing.
- Electrical. The last slew repair ran on global-route estimates. The
  extracted wires of the routed partition leave 2,401 pins over 320 ps at SS.
- Clocks. The retry buffer's output registers sit on a gated branch 62 ps
  ahead of the mean arrival, and one gated clock net is slow at TT.
- IR. The grid's M5 straps stand 5.4 um apart, and the drop is worst beside
  the east RAM column and at the register file.
- rtl. The reader inferred memories from five arrays that load on per-entry
  gated clocks and could not map them. The arrays are packed from commit
  ``f1d92a8``.
- gatesim. The ``degraded`` run fails on the routed netlist from every start
  (ingress 5,012.6 words per 1,000 cycles against 7,000, latency up to 376
  cycles), where the synthesized netlist passes. ``equiv`` proves the two
  netlists equal with ``scan_en`` at 0, so the difference lies in how the
  routed netlist simulates. The netlists also differ from the RTL in other
  runs: in ``release`` both give 7,992.9 ingress words per 1,000 cycles in
  the last phase where the RTL gives 7,997.2, and in ``degraded`` the
  synthesized netlist drains the failover backlog in 303 cycles where the
  RTL and the routed netlist take 335. None of this is explained yet; the
  rtl check, which compares a netlist with the RTL, is the next step.

The project's own checks on the routed partition: ``make check-scan``
shifted a pattern through all four chains (16,654 flip-flops, 4,157 to 4,171
a chain), ``make check-reset`` found 15 of 15 control outputs known after
reset and refused a netlist with one reset input cut, and ``make check-slvt``
counted 18.4% SLVT cells.

Trials on R13's databases
-------------------------

Two fixes were tried on copies of R13's databases, outside the flow, and
neither is in it yet.

Repair on the routed database. A script read ``10_route.odb``, extracted the
wires and timed them as sign-off does (the same -339.4 ps), then repaired
slew (571 buffers on 452 nets), hold (292 buffers, 227 endpoints) and the
worst setup endpoint for 100 passes, and legalized. Routed incrementally,
with the wires of the 8,172 changed nets taken off, the first pass of
detailed routing had grown to 2,240,595 violations at 30% and was stopped.
The cause was not found; the router may have had no guides for the nets
that were not rerouted, since the routed database was read afresh. Routed
again from new guides, the trial was stopped during its first pass to free
memory for run R14, so its figures after routing are not known.

Grid density. The IR analysis of OpenROAD, on R14's placed partition with
its default activity at SS, gave a worst drop of 3.86% on VDD and 3.90% on
VSS with the grid of the flow. With the M5 straps 2.7 um apart it gave 2.48%
and 2.24%, and with both the M5 and the M6 straps 2.7 um apart 1.60% and
1.55%. Scaled from sign-off's 1.10%, the last would give about 0.45%,
still above the 0.4% allowed. These figures come from placed, unrouted
databases.

Memory. A detailed route of the partition takes 24 to 27 GB, and the top's
global route 18 GB. Two of them together with sign-off ran the 48 GB machine
out of memory twice: the kernel killed the top's global route and later
R14's first detailed route.
