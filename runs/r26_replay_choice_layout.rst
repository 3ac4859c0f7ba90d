R26: replays chosen at their start, and the partition laid out again
=====================================================================

Run R26 (commit ``e3f9668``) repaired three defects of the retry buffer, took the partition's last
reset stage into the partition, and laid out the partition again from an empty
build folder with 8 threads. The global route of run R25's top was tried in
the same session.

Replays and the span bound
--------------------------

A replay now chooses its frames when it starts. Each record has a bit that the
replay's start sets when the frame is of the NAK's VC (or any VC for ALL) and
its ``mseq`` is at or after the NAK's ``from``, or when the frame is still on
its way to the lane. The walker sends chosen frames in buffer order and clears
the bit as it picks each one. A restarted replay sets its own frames' bits and
leaves the others set, so the interrupted replay's frames are still sent and
no ``from`` is carried from one replay to the next. A count of copies picked
and not yet stamped keeps a frame chosen twice from being freed by the ACK of
its first copy. Replayed frames wait at 1536 unacknowledged values and MARKs
only at 2047, so a MARK is numbered at every NAK while the far end's loss holds
the ACK back.

The bench's ``defects`` run gained three scenarios, written from the
interface's rules: ``replay_restart`` (a NAK of all VCs during the replay of
one VC), ``double_pick`` (a frame named by a NAK of VC 1 and then of all VCs
from the same number, whose first copy is acknowledged) and
``failover_refuse_seeds`` (the refusing failover from four further seeds).

================================  ==========================================  ==========================================
scenario                          RTL of commit ``57fc6f3``                    RTL of this run
================================  ==========================================  ==========================================
``span_limit``                    64 egress frames missing after the drain    passes
``replay_restart``                2 copies of frames the far end had taken    passes
``double_pick``                   VC 1 stops, waiting for vseq 0              passes
``failover_refuse_seeds``         round 4 (seed 124) leaves 14 frames         passes
``+test=defects`` seeds 1 to 17   fails every seed                            fails at 4 and 16 (``bad_vc``) and 10
                                                                              (``failover_refuse_seeds``, round 3)
================================  ==========================================  ==========================================

The ``bad_vc`` misses are not new. The same bench on the RTL of ``57fc6f3``
fails ``bad_vc`` at seeds 7 and 16 (RX_NO_ROOM rises by 4 in its window),
while the first ``failover_refuse`` scenario, which failed there at seeds 6,
13 and 15, passes at all 17. At seed 10, round 3, the far end waits for
``swe3``'s VC 1 frame 270, which member 3 put on the replay bus 11 times in
1,350 cycles, 10 of them returned with a NAK by the carrier. Both are listed
as open. The sign-off list's twelve runs pass as before but ``skew``, and
``mixed`` still misses its throughput figure.

Partition layout
----------------

The partition synthesizes to 88,318 cells (84,476 in run R25), most of the
difference in the retry buffer's 64 match compares. The floorplan, sized from
the netlist, grew to 237.6 x 289.44 um (core 233.28 x 285.12 um), 4.32 um
taller than in run R25, so the top's R25 placement no longer fits this
partition's outline. Slack at each stage, from
the flow's own report:

===============================  ===============  ===============  ===============  ===============
stage                            setup, SS        setup, FF        hold, SS         hold, FF
===============================  ===============  ===============  ===============  ===============
placement, after repair          -214.8 ps        +58.5 ps         +10.4 ps         -0.0 ps
clock tree, after repair         -178.6 ps        +54.8 ps         +13.7 ps         +3.9 ps
global route, after repair       -89.9 ps         +92.6 ps         +10.1 ps         +6.0 ps
===============================  ===============  ===============  ===============  ===============

Run R25 read -237.8, -266.2 and -177.4 ps at SS at the same stages. The paths
from ``rst_n`` are gone, and the fast corner meets setup. After placement and
after the clock tree the worst path runs from ``u_bist.expect_even`` through
about 600 ps of buffered wire into ``reg_bist_fail``, then an input
(``rls_next`` into ``u_bank.now_q``) and the outputs ``rpl_data`` (-143.5 ps
after the tree). At global route ``bist_active`` into a clock gate's enable in
the receive lane leads, with ``rpl_ret_ready`` into the bus table and the
output ``etx_busok`` behind it. The global route had no overflow (M2 43.5%,
M3 49.7%, M4 30.2%, M5 33.5%, M6 7.8% used), and the cells take 25,573 um2,
38% of the core.

Detailed routing ended with no violation after seven passes (40,906
violations after the first, then 7,778, 5,667, 157, 5, 5 and 0; 76 minutes at
8 threads, 26.7 GB at its peak).

Top global route
----------------

Run R25's top, on R25's placed partition abstract, was taken through global
route for the first time on the repaired RTL (1 hour 13 minutes, 36 GB at
8 threads). It ended with 1,743,728 overflows, 616,621 of them on M2 at 48%
use:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2            23084056       11154395           48.32%            49 /  3 / 616621
   M3            29270291       8930562           30.51%             3 / 58 / 441881
   M4            22474711       4810211           21.40%            19 /  2 / 360768
   Total        120061112       28073940           23.38%            89 / 94 / 1743728

The congestion report places the overflow in about 200 x 200 um at x = 900
to 1,100 um and y = 300 to 500 um, the middle of the hub's box on the spine,
so the box is far too dense for the crossbar's, release unit's and stamper's
wires. Setup at SS read -3,506.9 ps. The database was lost when the run was
stopped ahead of detailed routing, which would have needed the memory that
the partition's router uses, so the top has no detailed route, GDS or M7
check.

Repair stage
------------

The repair stage (``make eco``, one pass at a hold margin of 35 ps) read the
routed wires at setup -136.2 ps and hold -9.7 ps at SS, and -138.3 ps and
-41.7 ps after the port registers' clock buffers (335 registers early by
over 30 ps on 68 leaf nets, and 4 long clock leaves split). Its new setup
sizing took setup to -71.8 ps (1,411 cells resized, 1,038 of them to a
faster threshold voltage). Slew repair inserted 86 buffers. Hold repair
found 19,517 endpoints inside the margin and stopped with 54 buffers and a
worst slack of -26.8 ps against the margin (RSZ-0064). The interrupted
stage was run again from the same database and commit in the next session
(8 threads), with the same figures, and its route of every net ended with
no violation after its passes (1 hour 28 minutes, 31.3 GB at its peak).

Its final database was signed off in the groups that the stage changes
(``signoff run signoff/llr_member.toml --only
slack,electrical,routing,drc -j 6``, in a folder of its own):

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.095111 ns, ring_resync$_SDFF_PN0_/QN to mtx_data[15]$_DFF_P_/D; 938 of 36520 endpoints miss
                      output_setup/func/SS: -0.032553 ns, rpl_data[185]; 17 of 890 endpoints miss
                      hold/func/FF: -0.025203 ns, u_retry.u_bus.entry_vc[47]$_DFF_P_/QN to mtx_data[160]$_DFF_P_/SI; 3 endpoints miss
                      (-0.018986 ns at TT and -0.005132 ns at SS on the same endpoint, and the same in shift mode)
   OPEN  electrical   slew/func/SS: 8 pins over; worst _084168_/A 0.3388 ns (at most 0.32)
   PASS  routing      6 of 6 items
   PASS  drc          3 of 3 items (the deck on 140 of the die's 696 windows)

=====================================  ====================  ====================
routed partition, sign-off             before the stage      after the stage
=====================================  ====================  ====================
setup at SS                            -136.2 ps, 1,346      -95.1 ps, 938
output setup at SS                     -70.0 ps, 32          -32.6 ps, 17
hold at FF                             -5.2 ps, 5            -25.2 ps, 3
slew over 0.32 ns at SS                36 pins               8 pins
=====================================  ====================  ====================

The stage judged the worst hold endpoint at +8 ps against the -25.2 ps that
sign-off reads. The capture register (an output register of the transmit
lane) is clocked 78 ps after the launching bus-table register, through two
port-skew buffers, whose clock nets the stage times on estimates and then
routes again; the flow's own timing with sign-off's parasitics reads the
same -25.2 ps. The 8 slew misses lie on nets that the full route laid out
anew. ``make mend`` now buffers such endpoints and repairs slew on the
routed wires: on this database it took hold to +3.1 ps with 11 buffers in
four rounds and cleared slew with 139 buffers, setup unchanged.

Sign-off of the routed partition
--------------------------------

Because the repair stage could not be routed and signed off in the same
session, the routed database without it (``10_route.odb``) was taken to a
final database and GDS in a build folder of its own and signed off from
this commit's files (``signoff run signoff/llr_member.toml -j 10
--record``). The groups that had finished when this record was written:

.. code-block:: text

   PASS  design, structure, placement, grid, crossings, equiv, macros, lvs, parasitics, corners
   OPEN  size         fail cells: 80880 cells (at most 72000), buffers and ties aside
   OPEN  bench        14 of 15 items passed (skew)
   FAIL  electrical   slew/func/SS: 36 pins over; worst u_tx.u_mtx_out.spare_data[1]$_DFF_P_/D 0.4056 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.13622 ns, u_bank.u_window.low_q[119]$_DFF_P_/QN to u_bank.u_window.wide_q[40]$_SDFF_PP0_/D; 1346 of 36520 endpoints miss
                      output_setup/func/SS: -0.069979 ns, rpl_data[14]; 32 of 890 endpoints miss
                      hold/func/FF: -0.005235 ns, rls_sync_next[64]$_DFF_P_/QN to u_bank.slot_free_q[1]$_SDFF_PP0_/SI; 5 of 36520 endpoints miss
   OPEN  mutants, coverage (the skew run fails)

Setup now meets at TT and FF, and the misses at SS are about half of run
R25's. The slew misses are those that the repair stage removes. The drc,
routing, clocks, power, ir, gatesim and rtl groups had not finished, and
the run's verdict and recorded figures are not part of this record.

The project's own checks on this database and netlist pass: ``make
check-scan`` (17,364 of 17,364 scan flip-flops on four chains of 4,341,
each shifting its pattern through), ``make check-reset`` (15 of 15 control
outputs known) and ``make check-slvt`` on the synthesized netlist (9,250 SLVT of
88,311 logic cells, 10.5%). On the final database after the repair stage
the share is 13.0% (16,941 of 129,952).
