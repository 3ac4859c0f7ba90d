R25: both levels laid out on the repaired RTL
=============================================

Run R25 laid out both levels on the repaired RTL of run R24 from an empty
build folder, at commit ``2a0a80f``: the partition to a routed, repaired and
streamed database with its views, and the top on the placed partition's
abstract through its clock tree. Each level ran in a build folder of its own,
the partition with 8 threads and the top with 6.

Partition
---------

The partition synthesized to 84,476 cells, as in run R24. Slack at each
stage, from the flow's own report (``Corner slow`` and ``Corner fast``):

===============================  ===============  ===============  ===============  ===============
stage                            setup, SS        setup, FF        hold, SS         hold, FF
===============================  ===============  ===============  ===============  ===============
placement, after repair          -237.8 ps        -85.5 ps         +12.3 ps         -0.1 ps
clock tree, after repair         -266.2 ps        -106.3 ps        +11.2 ps         +0.2 ps
global route, after repair       -177.4 ps        +1.9 ps          +6.7 ps          +7.4 ps
===============================  ===============  ===============  ===============  ===============

The worst setup path after placement and after the clock tree runs from the
``rst_n`` input (400 ps of input delay) through twelve buffers of its tree to
``u_regs.count_low[6]``; the output ``rpl_data[77]`` (-194.8 ps after the clock
tree, against its 600 ps output delay) and the window compare follow. In run R23, on RTL
``45a01b0``, the same stages read -183.7, -212.0 and -221.5 ps.

The global route had no overflow (M2 45.5%, M3 50.1%, M4 32.0%, M5 34.0%,
M6 8.0% used). Detailed routing ended with no violation after eight passes (30,044
violations after the first, 6,490, 5,221, 124 and 12 after the next four,
then 1, 1 and 0 in the guide and stubborn-tile passes; 67 minutes at 8
threads, 25.9 GB at its peak).

The repair stage (``make eco``) ran its first pass on the extracted wires
of the routed partition. Its report before repair gave setup -238.6 ps and
hold -16.7 ps. The port-skew step found 438 of the 4,320 port registers more
than 30 ps ahead of their mean clock arrival (457.5 ps), on 87 leaf nets,
and gave those leaves buffers of their own; three clock leaves longer than
70 um had their drivers copied. Slew repair then inserted 144 buffers on 93
nets (92 slew and 1 capacitance misses, the worst 376.0 ps against 320 ps),
and hold repair 1,822 buffers on 2,558 endpoints (-53.3 ps after the new
clock buffers, +15.0 ps against the stage's margin after repair). The
pass's detailed route of every net ended with no violation after eight
passes (31,400 after the first; 71 minutes, 29.7 GB at its peak), and no
antenna violation.

The stage's second pass, which repairs hold on the routed wires of the
first pass's clock buffers, was stopped as it began: at 71 minutes a pass,
it would have left no time for the sign-off run in this session. The
partition's final database and views come from the first pass
(``10_eco_1.odb``, moved to ``10_eco.odb``), so hold behind the first pass's
clock buffers was repaired on estimated wires only.

The flow's final report on the extracted wires at SS (``make final``):

- setup -248.8 ps, the window compare (``u_bank.u_window.wide_q[16]``),
  with ``u_retry.rq_mseq[1]`` at -211.8 ps among the ten worst;
- the ``rst_n`` input at -216.3 ps into ``u_bank.u_window.near_q[63]``, and
  the output ``rpl_data[77]`` at -146.6 ps;
- hold -12.0 ps at ``rpl_data[61]``'s scan input, and 8 more endpoints
  from -7.7 to -1.2 ps: five port registers of ``rls_sync_next`` and three
  of the receive lane's first stage (``u_rx.s1_*``). Whether each sits
  behind a clock buffer of the first pass, the case that the second pass
  repairs, was not traced;
- 25,593 um2 of cells, 39% of the core.

The project's own checks on the final database and netlist:
``make check-slvt`` passes (14,611 SLVT of 108,480 logic cells, 13.5%), and
``make check-reset`` passes (15 of 15 control outputs known), and
``make check-scan`` passes: 17,190 of 17,190 scan flip-flops lie on the four
traced chains of 4,291 to 4,305 flip-flops, and each chain shifts its
pattern out of its ``scan_out`` after as many cycles as it has flip-flops.

Top
---

The top synthesized to 125,113 cells, as in run R24, and ran on the
abstract and timing models of R25's placed partition
(``MEMBER_VIEWS=build/llr_member/abstract``). Placement took 2 hours 15
minutes, most of it in ``repair_design`` with its 150 um wire limit.

===============================  ===============  ===============  ===============  ===============
stage                            setup, SS        setup, FF        hold, SS         hold, FF
===============================  ===============  ===============  ===============  ===============
placement, after repair          -1,264.4 ps      -438.6 ps        +25.7 ps         -34.4 ps
clock tree, before repair        -1,421.7 ps      -567.8 ps        -234.8 ps        -201.8 ps
clock tree, after repair         -1,322.7 ps      -535.8 ps        -306.2 ps        -199.1 ps
===============================  ===============  ===============  ===============  ===============

Run R23's top on R22c's views placed at -1,350.2 ps, and R22's top reached
-1,453.8 ps with hold at -281.7 ps after its clock tree. The clock tree puts
the top's registers at 1,718.6 ps on average and the partitions' registers,
as the abstract gives them, at 1,569.9 ps. Failing setup endpoints after the
clock tree, grouped by start and end unit at SS (``make slack-groups
STAGE_DB=8_cts.odb``, 171 groups), worst first:

.. code-block:: text

   GROUP       8    -1255.2  u_release -> u_release.free_lanes_q
   GROUP     104    -1248.7  u_stamper -> u_stamper.vseq_n
   GROUP      56    -1244.5  u_stamper -> u_stamper.next_q
   GROUP      16    -1243.0  u_replay -> u_replay.done_item_n
   GROUP     627    -1214.5  u_release -> u_release.head_q
   GROUP     102    -1134.3  u_memberN/rls_mask -> u_release.two_q
   GROUP       5    -1102.6  u_reset -> u_reset.g_member
   GROUP    1672     -993.0  u_egressN -> u_egressN.etx_word_n

As in R23, the hub's own paths (the release unit, the stamper and the replay
bus) lead, about 1.2 ns short, with the partitions' masks into the release
unit behind them.

The top was not taken to global route. Its global route needs about 24 GB
and could not run beside the partition's repair stage (up to 29 GB), and
after the partition, its sign-off had the machine.

Layout pictures
---------------

``make image`` drew both levels from R25's global placement:
``doc/images/llr_member_global.png`` and ``doc/images/llr_port_global.png``.

Partition sign-off
------------------

``signoff run signoff/llr_member.toml -j 12`` on R25's partition, from this
commit's files, ran every group. It passed lock, design, structure,
placement, grid, equiv, crossings, lvs, parasitics, electrical (no slew or
capacitance miss), corners, macros, power, drc (140 of the die's 696
windows), exceptions, constrained, sdc, routing and ir, and clocks passed
every check of its own: port skew holds at every corner, so the pending row
for it was removed. The results that stay open:

.. code-block:: text

   fail setup/func/SS: -0.24876 ns, u_bank.desc_valid[9]$_SDFF_PP0_/QN to u_bank.u_window.wide_q[16]$_SDFF_PP0_/D; 3700 of 36173 endpoints miss, by 267.8 ns in all
   fail output_setup/func/SS: -0.16928 ns, rpl_data[77]$_SDFF_PP0_/QN to rpl_data[77]; 121 of 890 endpoints miss
   fail hold/func/SS: -0.009157 ns, u_retry.g_rec_column[7].column[13]$_DFF_P_/QN to rpl_data[61]$_SDFF_PP0_/SI; 1 of 36173 endpoints miss
   fail setup/func/TT: -0.071849 ns, rst_n to u_bank.u_window.wide_q[48]$_SDFF_PP0_/D; 388 of 36173 endpoints miss
   fail setup/func/FF: -0.012937 ns, rst_n to u_regs.count_low[6]$_SDFFE_PN0P_/D; 21 of 36173 endpoints miss
   fail hold/func/FF: -0.011954 ns, u_retry.g_rec_column[7].column[13]$_DFF_P_/QN to rpl_data[61]$_SDFF_PP0_/SI; 9 of 36173 endpoints miss
   fail cells: 77380 cells (at most 72000), buffers and ties aside; 48000 planned

The shift mode misses hold at the same endpoints. The bench fails
``skew`` and ``defects`` as before, and ``gatesim`` fails the same two runs
on the synthesized and the final netlist from all four starts: in each of
the eight ``defects`` runs the nine scenarios before ``span_limit`` pass and
``span_limit`` fails its drain with 64 egress frames missing, as on the RTL.
Coverage and mutants do not run while a bench run fails.

The static drop, with the north band's new M6 pair, is 2.05 mV (0.29%) on
VDD and 2.45 mV (0.35%) on VSS against 0.4%, where run R18's partition
without the pair read 0.39929% on VDD; the partition and its power also
changed since R18, so the difference is not the pair's alone.

The rtl check proved the routed netlist equal to the RTL with ``scan_en``
at 0 (6 of 6 items, 5,228 s). Power on the workload run is 86.749 mW at the
typical corner (82.417 mW recorded from run R13). The verdict is SIGNOFF
FAIL on two checks beyond the open items: clocks, whose only failing item
was the pending row for port skew, which now covers nothing and was removed,
and record, since ``runs/signoff.csv`` holds the figures of runs R13 and R15
and this run moved ten of them beyond their tolerance (setup slack, power,
synthesized cells, the three areas, timed endpoints and three latencies of
one cycle more). The run was made without ``--record``; the record row is
listed as open.

.. code-block:: text

   SIGNOFF FAIL llr_member (not signed off): 20 passed; failed: clocks, record; open: bench, coverage, mutants, gatesim, size, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults
