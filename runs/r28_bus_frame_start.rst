R28: the bus-frame start rule, laid out and signed off
=====================================================

Run R28 (RTL at commit ``7a46cb4``, bench at ``b46b1d6``, flow unchanged
since R27) repaired two failover defects in the transmit lane and the bus
table, rebuilt the partition from an empty build folder on a new machine,
took it through its repair stage, final database, GDS and views, and ran a
complete ``signoff run --record`` on it. The top was synthesized, placed on
the partition's placed abstract with the channel blockage of commit
``537fe3d``, and stopped before its clock tree.

The defects
-----------

A carrier sent its own frames, new or replayed, of the VCs whose older
frames a failed member held. A far end that takes only each VC's next
expected frame may refuse them (rule 9), and the loss that a refusal records
made rule 6 drop a bus frame of that VC that followed on the same link
before the next MARK. The hold of a bus frame behind a due MARK (run R27)
covered only a bus frame that already stood on ``etx`` when the MARK left,
not a new frame ahead of it on ``etx`` or a replay frame between the MARK
and the bus frame. The new ``carrier_refuse`` scenario shows it on the RTL
of commit ``4c70963``, with banks that take 2 frames ahead:

.. code-block:: text

   carrier member 7 sends its own VC 1 vseq 118 as mseq 86: refused for room, loss of VC 1
   carrier member 7 sends the bus frame VC 1 vseq 77 as mseq 87: dropped under that loss (rule 6)
   [1617] CHECK FAILED: failover: the far end released no swe frame for 600 cycles after
          members 2, 5 and 6 were retired

The transmit lane now starts a bus frame only right behind a MARK of all VCs,
or while ``ack_nak`` reports every sent ``mseq`` acknowledged
(``all_acked``, cleared by a NAK until ``mark_due`` rises) and no MARK is
due. It holds its replay frames while a bus frame waits, except the one that
the retry buffer is reading ahead of a due MARK, which would otherwise never
be queued. A first version held that frame too and deadlocked the
``failover_refuse`` scenario.

Bus frames started on ``span_room`` alone and ``etx_busok`` had no span
term, so a carrier took the numbers from 1536 to 2046 that the interface
leaves to MARKs. Bus frames now wait at the replay limit (1536), and
``etx_busok`` falls there. The ``mark_numbers`` scenario loses one DATA frame
and every MARK of member 0 while member 1 fails over to it:

.. code-block:: text

   4c70963: mtx0: DATA frame VC 0 vseq 15 of swe1 sent as mseq 1560 with the ACK at 21,
            so 1538 values were unacknowledged
   7a46cb4: DATA span peaks at 1,535 (1,539 with MARKs); the first MARK through clears
            the loss after 103 cycles, and every frame arrives 704 cycles later

=========================================  ==========================  ==========================
bench                                       RTL of ``4c70963``          RTL of this run
=========================================  ==========================  ==========================
``carrier_refuse`` (draw 366, depth 2)      fails at cycle 1,617        passes in 4,124 cycles
``mark_numbers``                            fails at cycle 7,069        passes in 8,980 cycles
``+test=defects +seed=10``                  fails in ``carrier_refuse`` passes, 60,449 cycles
carrier_refuse round, 400 draws, depth 2    19 fail                     14 fail (see below)
sign-off's twelve bench runs                --                          11 pass, ``skew`` fails
=========================================  ==========================  ==========================

Of the 14 draws that still fail, 7 stall on a carrier's own frame that its VC
waits for, dropped behind the loss of the same carrier's refused frames, with
no bus frame involved, and 7 meet a fault of the bench's port-side watch on a
replayed 3-word frame cut at its last word. With banks 3 frames ahead, no
draw failed in 400 tries on either RTL, so ``carrier_refuse`` rests on one
draw at depth 2. A replayed frame can still start with exactly 1536 values
unacknowledged, since the lane tests ``span_room`` for it and the retry
buffer's walk tests ``replay_room`` only when it chooses the frame. These
are listed in ``signoff/pending`` and were not repaired in this run.

The partition
-------------

The partition was rebuilt from synthesis with 10 threads. Each stage's
worst setup slack at SS, against run R27 on the RTL before the repair:

================================  ===================  ===================
stage                              R27                  this run
================================  ===================  ===================
cells synthesized                  88,429               88,211
placement                          -197.9 ps            -116.0 ps
clock tree                         -177.5 ps            -108.9 ps
global route, after its repair     -120.0 ps            -75.6 ps, 0 overflow
detailed route                     0 violations, 63 min 0 violations, 37 min
repair stage (extracted)           --                   -107.1 to -57.8 ps
sign-off, SS                       --                   -98.6 ps
================================  ===================  ===================

The detailed route ended with no violation after eight passes (41,668,
7,936, 6,068, 111, 7, 3, 3, 0) at a peak of 27.4 GB. The repair stage sized
972 setup endpoints, repaired 68 slew pins and inserted 58 hold buffers on
the extracted wires, and its route again ended with no violation after
eight passes in 41 minutes, at a peak of 31.9 GB. Cells cover 38% of the
core (25,528 um2) after the route.

The complete ``signoff run --record`` took 76 minutes at ``-j 8`` and ended
in SIGNOFF FAIL:

.. code-block:: text

   FAIL  clocks       slew/func/TT: 69.91 ps (at most 60), u_retry.pend_bypass$_DFFE_PP_/CLK; 1 of 17367 pins over
   OPEN  slack        setup/func/SS: -0.098584 ns, rpl_ready to u_retry.u_out_gate.u_icg/ENA; 476 of 36526 endpoints miss
                      output_setup/func/SS: -0.035589 ns, rpl_oslot[3]$_DFF_P_/QN to rpl_oslot[3]; 35 of 890
                      hold/func/FF: -0.007646 ns, u_rx.in_data[0]$_DFF_P_/QN to mtx_data[85]$_DFF_P_/SI; 1 of 36526
   OPEN  electrical   slew/func/SS: 4 pins over; worst _130877_/B2 0.3264 ns (at most 0.32)
   OPEN  size         cells: 80824 cells (at most 72000), buffers and ties aside
   OPEN  bench        14 of 15 items passed (skew)
   OPEN  gatesim      22 of 24 items passed (skew on both netlists)
   FAIL  record       nothing fails under the pending row llr_member:record: remove the row
   SIGNOFF FAIL llr_member (not signed off): 19 passed; failed: clocks, record

The worst setup path starts at ``rpl_ready`` and ends at the enable of the
retry buffer's output clock gate. The input delay of 600 ps counts from a
launching clock 435 ps late, while the gate's clock arrives 300 ps late,
which leaves 144 ps from the port to the gate's enable; the path takes
242 ps through the input buffer, two gates and four buffers. Input paths from ``rls_next`` follow at -95.8 ps. The clock
slew miss is on a leaf of the retry buffer that the repair stage left, and
no repair stage ran after the sign-off. The record group failed because the
pending list still asked for the figures that this run wrote to
``runs/signoff.csv``; that row is removed. Power is 85.8 mW at TT on the
workload run, and static IR drop 0.28% on VDD and 0.36% on VSS, both
passing. Every bench run but ``skew`` passes on the RTL and on the
synthesized and routed netlists, ``defects`` with its two new scenarios
included.

The project's own checks on the final database: ``make check-slvt`` reads
13.6% SLVT (17,490 of 128,973 logic cells), and ``make check-reset`` on the
routed netlist passes (15 of 15 control outputs known). ``make check-scan``
on the final database traces 17,367 of 17,367 scan flip-flops on 4 chains of
4,338 to 4,347 and shifts each through in simulation.

A first ``signoff run`` at ``-j 10`` beside the top's clock tree and a
bench build was killed by the kernel for memory after its crossings group;
the run recorded here used ``-j 8`` with the top's clock tree stopped.

The top
-------

The top (125,469 cells synthesized) was placed on this run's placed
partition abstract. Its global placement needs at most 0.99 times the
routing tracks of a 10 um square (``make wire-demand``, 3 squares over 90%,
none over 100%). Repair inserted 77,902 buffers, and the placed top misses
setup at SS by 710.3 ps (TNS -1,529 ns, against -724.7 ps and -1,547 ns in
R27 with the channels open) and hold at FF by 45.0 ps. The worst path runs
from ``u_release.open_q`` to ``u_release.bank_len_q[37]`` with a 530.7 fF
wire of 175.8 ps at its end. Two trial global routes of the global
placement (17 GB each) were stopped near their fifth extra iteration to keep
memory for the partition's routes, and the clock tree was stopped to keep
memory for its sign-off, so the floorplan with the channels kept free has
no route figure yet. A second clock tree run after the sign-off (8 threads)
built the tree, with 1,026 ps of latency at SS to the partitions' clock pins
and up to 1,955.6 ps to the release unit's registers, and read setup
-1,116.6 ps and hold -315.5 ps at SS before repair. Its setup repair had not
finished its first pass after 30 minutes and was stopped at the session's
end, so no database of it was kept. No top GDS exists, and ``make check-m7`` has not run.
