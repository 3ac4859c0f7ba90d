R22: shorter paths in the RTL of both levels, and repair on routed wires
========================================================================

Run R20's placed top missed setup by 1,178.4 ps at SS and run R18's routed
partition by 301.7 ps, with 99 slew misses, hold misses on its inputs and a
port skew of 54.7 ps at sign-off. Run R22 rebuilt both levels from synthesis
on new RTL, in build folders of their own with 8 threads (the top's clock
tree with 6), and the partition's new repair stage was tried first on run
R18's routed database (trial E18).

RTL
---

Three changes were merged, each with the bench passing as before except
``skew`` (14 of 15 items, the same figures: 8,000 words per 1,000 cycles
each way, 7,000 degraded, release latency 17, ``skew`` 4,838.4 against
7,900).

============================  ==================================================================================
change                        content
============================  ==================================================================================
bank (``de00903``)            the macros' write data and address from a one-row write stage, the cache lookup
                              compared against both candidate rows ahead of the hold's select, four copies of the
                              grant for the descriptor match, a second copy of each descriptor's VC for the
                              window's base, 14 cache rows in place of 16 (``f788098``)
top edges (``9501e9a``)       frees registered at both ends on their way to the stamper, ``rpl_peers_up`` and
                              the register block's status from registers at the hub, the release hold from a
                              register in each ingress slice (skid of 7 words), a two-entry stamp queue
release loop (``e16973f``)    each member's SYNC registered as it arrives, the heads for every possible last
                              advance in the input register, every grant field formed ahead of the grants
============================  ==================================================================================

The bank's change also cleared the window compare's first stage through the
descriptors' valid bits, without a reset on its registers. Placed, that
partition missed setup by 437.6 ps from ``rst_n`` into the window's OR tree
and by 413.8 ps inside the window, against 274.3 ps in run R18, so commit
``77734b0`` restored the synchronous clear, and the partition was placed
again. Synthesized alone without wires, the bank's worst slack went from
+80.3 to +144.8 ps and the release unit's from +171.4 to +230.1 ps; the
release unit's input path from ``rls_mask`` became deeper (about 430 ps
against 360 ps), and its size grew from 14,537 to 21,068 cells. The top
synthesizes to 112,263 cells and 42,418 flip-flops (101,039 and 39,275 in
run R20).

The flow now also holds the release unit's output registers
(``rls_gnt_*``, ``rls_next``, ``route_*``) in the hub's box during global
placement (commit ``46c27d6``), since run R20 left them about halfway to the
partitions.

Partition
---------

================  ============  ============  =============
stage (SS)        run R18       run R22       R22 TNS (ns)
================  ============  ============  =============
placement         -274.3 ps     -284.2 ps     -330.3
clock tree        -307.0 ps     -197.9 ps     -263.9
global route      -237.8 ps     -168.5 ps     -202.7
================  ============  ============  =============

The global route had no overflow, and the detailed route ended with no
violation (109 after the first pass). Extracted, the routed partition missed
setup by 198.9 ps at SS (301.7 ps in R18) and hold by 9.0 ps. The repair
stage then gave 101 of 4,317 port registers a clock buffer on 41 leaf nets,
inserted 80 slew and 1,716 hold buffers, and routed every net again with no
violation left. After it, the flow's report reads:

================================  ==============  ==============
final, extracted                  SS              FF
================================  ==============  ==============
setup                             -193.1 ps       +9.2 ps
setup TNS                         -208.8 ns       0
hold                              -21.9 ps        -21.0 ps
pins over 320 ps slew             1               --
================================  ==============  ==============

The hold misses are four of the bank's ``next_q`` registers, inputs from
``rls_next`` whose clock the port-skew buffers made later. The hold repair
ran before the new clock nets had wires, on wire-load estimates (EST-0027),
so a second repair on the new route is still needed.

Sign-off's slack, clocks and electrical checks on R22's routed partition
(``signoff run --only slack,clocks,electrical``, 4 jobs, 17 minutes):

================================  =========================  =========================
sign-off                          run R18                    run R22
================================  =========================  =========================
setup, SS                         -301.7 ps (3,932 ends)     -193.1 ps (3,054 ends)
setup TNS, SS                     -397.9 ns                  -211.4 ns
setup, TT / FF                    -106.2 / -26.6 ps          -47.6 ps / passes
output setup, SS                  -107.3 ps                  -104.1 ps
hold, SS / FF                     -15.6 / -12.4 ps           -18.0 / -16.2 ps (3 ends)
port skew, SS                     54.7 ps (fails, 48)        passes
clock-pin slew, TT                passes                     86.8 ps on 5 pins (60)
pins over the slew limit, SS      99                         1 (0.3252 ns)
================================  =========================  =========================

.. code-block:: text

   FAIL  slack        27 of 36 items passed, 367 s
           fail setup/func/SS: -0.19305 ns (at least 0), u_bank.now_q[42]$_SDFF_PN0_/QN to u_bank.u_window.wide_q[0]$_SDFF_PP0_/D; 3054 of 35372 endpoints miss, by 211.4 ns in all
           fail hold/func/SS: -0.01796 ns (at least 0), rls_next[22] to u_bank.next_q[22]$_DFF_P_/D; 3 of 35372 endpoints miss, by 0.04689 ns in all
   FAIL  clocks       8 of 10 items passed, 1021 s
           fail slew/func/TT: 86.805 ps (at most 60), u_tx.u_mtx_out.spare_data[182]$_DFF_P_/CLK; 5 of 16790 pins over

The clock pins over the slew limit lie on a gated branch of the transmit
lane's output registers, not on a net of the port-skew buffers; their cause
has not been traced. The worst setup path is now the window compare from
the bank's ``now_q`` (review F8). The other sign-off groups, the size and the
function checks have not run on R22's partition, and its views for the top
have not been written.

Repair on routed wires (trial E18)
----------------------------------

The new stage (``flow/eco.tcl``, ``make eco``) extracts the routed level in
a session of its own, reads the parasitics at both corners, gives early port
registers a clock buffer, repairs slew (10% margin) and hold (15 ps margin)
with the routed cells locked, legalizes the new cells, routes globally in
increments and routes every net again along the guides. Run on R18's routed
partition with 8 threads:

.. code-block:: text

   Before repair
   worst slack max -301.7
   worst slack min -24.1
   Port registers: 4186, mean clock arrival 449.3 ps, 154 early by over 30 ps on 44 leaf nets
   [INFO RSZ-0038] Inserted 191 buffers in 146 nets.
   [INFO RSZ-0032] Inserted 2078 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

==========================  =====================  =====================
extracted, flow's report     run R18                E18
==========================  =====================  =====================
setup, SS                   -301.7 ps              -300.7 ps
hold, SS                    -24.1 ps               +12.3 ps
hold, FF                    -15.0 ps               +7.0 ps
pins over 320 ps slew       99 (worst 370.8 ps)    21 (worst 339.4 ps)
==========================  =====================  =====================

The hold figures include the shift paths, since ``scan_en`` is left free in
the flow. The 21 slew misses left are all on clock gates' ``SE`` pins on the
scan-enable nets, which the repair saw under the limit before every net was
routed again. Routed in increments, the first attempts stopped in the router's
pin access (DRT-1231) on the scan-enable pins of flip-flops that the repair
had not touched, one pin after another, also after the nets of every cell
beside a new one had been cleared. Routing every net again along the guides
took 45 minutes and ended clean. Sign-off's clocks, slack and electrical
checks have not been run on E18, so its port skew is not yet measured.

Top
---

Placed on run R18's routed partition views, the top misses setup by 614.5
ps at SS (TNS -2,137 ns), against 1,178.4 ps in run R20. Its worst groups
(``make slack-groups``):

.. code-block:: text

   9769 failing endpoints in 143 groups
   GROUP     138     -614.5  u_memberN/rls_mask -> u_release.two_q
   GROUP      48     -605.8  u_release -> u_release.bank_len_q
   GROUP      24     -605.2  u_egressN -> u_memberN/rpl_done_oslot
   GROUP       4     -598.8  u_reset -> u_reset.g_lane
   GROUP     366     -579.9  u_memberN/rls_mask -> u_release.head_q
   GROUP     209     -562.0  u_replay -> u_replay.bus_item_n
   GROUP     256     -560.5  rls_next -> u_memberN/rls_next
   GROUP      56     -521.8  u_release -> rls_next
   GROUP     112     -499.4  u_release -> rls_gnt_vseq
   GROUP       4     -450.7  u_memberN/rls_sync_valid -> u_release.sync_in_valid_q

The SYNC collection (-1,178.4 ps in R20), the frees into the stamper
(-771.6 ps), ``rpl_peers_up`` (-770.0 ps) and the release hold (-697.0 ps)
have left the list's head. The release unit's mask inputs now lead: a
partition's output, about 1 mm of wire and the deeper alignment of the new
input register in one cycle. ``rls_next`` now leaves from the hub and
crosses the die to the partitions in one cycle.

After the clock tree and its repairs (with 6 threads):

==================================  ==============  ==============
after the clock tree, SS            run R21         run R22
==================================  ==============  ==============
worst setup                         -1,502.7 ps     -1,453.8 ps
worst setup in the clock group      -991.1 ps       -757.2 ps
setup TNS                           -4,620.5 ns     -3,498.3 ns
worst hold                          -403.9 ps       -281.7 ps
worst hold, FF                      -241.0 ps       -174.9 ps
==================================  ==============  ==============

In both runs the worst setup path is a shift path, from ``scan_in[36]`` to
the scan input of ``u_apb.setup_seen``, which the flow times in the
functional constraints because ``scan_en`` is left free there; it has not
been traced. The clock group's worst is ``rpl_done_oslot`` from egress
slice 7 into ``u_member7``, and the inputs' is ``swe4_ready`` into egress
slice 4's request registers (-775.4 ps). Hold repair again stopped short
(RSZ-0064) on 22,879 endpoints, with 154 buffers inserted.

Clock tree
----------

On run R21's tree the top's hold missed by 527.6 ps at SS, from a
partition's ``reg_rdata`` to ``hop_rdata[140]``. The register tree's leaves
spread from 1,572.5 to 1,984.9 ps before repair (10% and 90% at 1,689.5 and
1,809.3 ps), and the tree builder had put 38 balancing buffers of 24 ps
ahead of the register tree. The tree stage now compares the mean arrival of
the top's registers with that of the partitions' registers (their clock pin
plus the model's largest clock-tree path) and takes balancing buffers out,
or adds some (``flow/balance_blocks.tcl``). On R21's tree, taking 3 out
moved hold from -527.6 to -458.1 ps and setup from -1,866.4 to -1,796.9 ps.
In R22's tree the registers' mean was 140.8 ps after the partitions', and
taking 6 buffers out moved it by 34.7 ps only, so one pass leaves most of
the offset. Scratch trees of run R20's placement with ``-balance_levels``,
or with clusters of 12 sinks at most 30 um across, gave the same spread.
The spread of the register tree itself, about 400 ps over the 2 mm spine,
is not addressed.

Not run
-------

A complete sign-off run of either level, the partition's views, the top's
global and detailed route, flat timing and the IR total across levels have
not run on R22. The repair stage has not yet been run a second time on R22's
partition for its three hold misses.
