R27: bus frames behind the MARK, and the top's hub spread
==========================================================

Run R27 (RTL and flow at commit ``1433f4f``; the bench list of sign-off
at ``387caf8``) repaired the failover that
still stalled at defects seed 10, laid the partition out again from an empty
build folder, and placed the top with its hub spread. The repair stage of
run R26's partition was finished in the same session and is recorded in
``runs/r26_replay_choice_layout.rst``.

The failover stall
------------------

At defects seed 10 (round 3 of ``failover_refuse_seeds``) the far end still
waited for VC 1 ``vseq`` 46 of member 3 1,350 cycles after members 3, 4 and
6 were retired. A trace of the run's window from cycle 40,400 showed the
frame put on the replay bus 11 times, 10 of them NAKed back by the carrier.
Every loss began with a refused frame of the carrier's own, which rule 9
allows. In five of the ten attempts the carrier could not yet know of the
loss, and the NAK back is correct. In the other five it had already taken
the far end's NAK, with ``mark_due`` set, and started the bus frame ahead of
that NAK's MARK, because the transmit lane's start condition let a bus frame
pass a due MARK while new frames waited for it:

.. code-block:: text

   [40806] m1 NAK taken: all 0, vc 1, from 32
   [40810] m1 TX bus frame mseq 34, vc 1 vseq 46, mark_due 1
   [40852] m1 TX MARK mseq 35, from 32
   [40856] far end: mseq 34, vc 1 vseq 46, next 46, dropped under the loss from 32
   [40857] far end: MARK 35 clears the loss

A bus frame now waits behind a due MARK like a new frame. At seed 10 the
frame then arrives on its first trip, right behind the carrier's MARK:

.. code-block:: text

   [41041] m1 TX MARK mseq 34, from 32
   [41045] m1 TX bus frame mseq 36, vc 1 vseq 46
   [41091] far end: mseq 36, vc 1 vseq 46, next 46, taken

=================================  ===========================  ===========================
``failover_refuse_seeds``           RTL of commit ``68d8144``     RTL of this run
=================================  ===========================  ===========================
seed 10: bus frames sent            128 (27 with a MARK due)     113 (none with a MARK due)
seed 10: bus frames NAKed back      52                           33
``+test=defects`` seeds 1 to 17     fails at 4, 16 (``bad_vc``)  fails at 4, 16 (``bad_vc``,
                                    and 10                       the same messages)
``+test=defects`` seeds 18 to 29    fails at 21 (``bad_vc``)     passes
other bench runs, seed 1            pass, but skew and mixed     the same
=================================  ===========================  ===========================

The defects run now runs in sign-off at seed 10 in place of seed 12, since
the locked limits allow 12 bench runs, and both seeds pass. A frame that
starts in the very cycle in which the NAK is taken can still go ahead of
the MARK, since ``mark_due`` is a register; this happened twice at seed 10
and is listed in ``signoff/pending``.

The top's hub
-------------

Run R25's top overflowed its global route 1,743,728 times in about
200 x 200 um in the middle of the hub's box. ``make wire-demand``, which
spreads each net's half perimeter over its bounding box and compares it
with the tracks of M2 to M7 in 10 um squares, reads R25's global placement
at 4.8 times the tracks there, and the placed and repaired top no worse,
so the clusters come from global placement and not from repair. That
placement had stopped at the placer's 10% overflow after 239 iterations,
with a 40 um square in the hub 69% full of cells, against 24% in the same
square of the trial below. The same netlist on R26's partition abstract,
placed from the same settings, ran 456 iterations and read 1.1 times, so
the early stop was the cause and not the density target:

================================================  ==========  ============  =============  ==============
global placement of the top                       iterations  worst square  squares > 90%  squares > 100%
================================================  ==========  ============  =============  ==============
run R25, density 0.55, padding 1                  239         480%          95             81
trial, density 0.25, padding 1                    201         284%          149            118
trial, density 0.55, padding 1                    456         113%          24             4
trial, density 0.55, padding 1, overflow 0.02     608         112%          30             5
trial, density 0.55, padding 4                    455         100%          3              1
this run, density 0.55, padding 4, overflow 0.05  498         99%           3              0
================================================  ==========  ============  =============  ==============

The top's cells are now padded by 4 sites a side at global placement and the
placer runs on to 5% overflow, which the padding makes cheap since the top's
cells fill about 5% of its core. The remaining squares near 100% lie along
the lower and upper edges of the hub's box, where the hub's logic meets its
anchored registers.

The trial global route of this placement (``make trial-route``, no repair,
4 threads, 53 minutes, 17 GB) ended with 1,622 overflows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2            23087886       6762008           29.29%             3 /  1 / 796
   M3            29330565       5763139           19.65%             1 /  2 / 661
   M4            22490271       4689281           20.85%             3 /  0 / 144
   Total        120211650      20979991           17.45%             8 /  4 / 1622

R25's global placement had no trial route, and its placed and repaired top
overflowed 1,743,728 times at its own global route, so the two figures are
not measured alike. Of the 1,401 squares that the congestion report names,
1,260 lie within 32 um inside the north edge of partitions 3 and 4
(x = 900 to 1,300 um), where the top has no layer below M7, each a wire on
a track of capacity 0. The global placement had put about 400 cells into
the channels beside those partitions (173 of all such cells named after the
register bus's ``hop`` signals), and their wires cross the partitions. The
top's floorplan now puts a placement blockage over every channel beside
the partitions, from the core's south edge to the partitions' north edge.

With the blockage, the same global placement (495 iterations) puts no cell
beside the partitions, and its wires need at most 1.0 times the tracks of
any 10 um square (3 squares over 90%). Its trial global route has not run
yet, since it needs about 17 GB beside the partition's detailed route.

The top of this run's first placement (channels still open) was taken
through repair and detailed placement (``make place``, 4 threads, about
2 hours 40 minutes). Repair inserted 78,007 buffers (80,087 in R25), and
the shorter hub wires took setup well up:

============================================  ==============  ==============
placed and repaired top, SS                   run R25         run R27
============================================  ==============  ==============
setup                                         -1,264.4 ps     -724.7 ps
total negative slack                          -4,564 ns       -1,547 ns
hold at FF                                    -34.4 ps        -26.5 ps
worst square of wire demand                   480%            106%
============================================  ==============  ==============

The worst path after repair ends in the release unit
(``u_release.bank_len_q[37]``). The top's clock tree and global route were
not run on it, since its floorplan is superseded by the channel blockage.

The partition
-------------

The partition was laid out from an empty build folder (synthesis to global
route on 6 threads, detailed route on 10). It synthesized to 88,429 cells
and kept run R26's outline of 237.6 x 289.44 um.

============================  ==============  ==============
setup at SS                   run R26         run R27
============================  ==============  ==============
after placement               -214.8 ps       -197.9 ps
after the clock tree          -178.6 ps       -177.5 ps
at global route, repaired     -89.9 ps        -120.0 ps
global route overflow         0               0
============================  ==============  ==============

The detailed route ended with no violation after eight passes (41,014
violations after the first, then 7,461, 5,330, 105, 5, 1, 1 and 0; 63
minutes at 10 threads, 26.7 GB at its peak). The repair stage, ``make
mend``, the final database, the views and sign-off have not run on it, so
the partition of the current RTL has no sign-off figures yet.

``make check-slvt`` passes on the routed database (16,539 SLVT of 106,710
logic cells, 15.5%) and on the synthesized netlist (10.4%). The scan and
reset checks have not run on this partition.
