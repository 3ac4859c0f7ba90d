R19 and R20: repeaters on the nets to the partitions, and registers across the die
==================================================================================

Run R18's routed top missed setup by 3,276 ps at SS. Two causes were found
on its databases, and both were fixed before a new top was placed. Run R19
placed run R18's netlist with the first fix alone; run R20 placed the top's
new RTL with both. Both ran on the partition views of run R18 (R19 on the
placed partition's abstract, as R18 did, and R20 on the routed partition's
views), in build folders of their own, with 4 threads (R19) and 8 (R20).

Nets to the partitions without repeaters
----------------------------------------

On R18's clock-tree database, the path from ``rls_next[0]`` to
``u_member0`` spent 1,704 ps in one net: a BUFx12 at the hub drove it
825 um to four partitions, with 153 fF of wire.

.. code-block:: text

   Load pins
    u_member0/rls_next[0] input (llr_member) 2.03 (153, 281)
    u_member1/rls_next[0] input (llr_member) 2.03 (402, 281)
    ...
   1703.6 3956.9 v u_member0/rls_next[0] (llr_member)
          -1335.8   slack (VIOLATED)

The partitions' timing models give their pins no slew limit, so no repair
saw a violation on such a net. Flat timing of the routed design (below)
showed the same on ``stamp_next[27]``, with 4.3 ns of wire to
``u_member0``. The top's placement, clock-tree and global-route repairs
now set a slew limit of 320 ps on every pin and split every wire longer
than ``MAX_WIRE_UM`` (review F19). On R18's clock-tree database, a scratch
repair with a limit of 250 um inserted 5,638 repeaters on 2,124 nets; the
path above went to -377.3 ps and TNS from -9,568 to -8,620 ns, while the
worst path, the replay bus's grant, did not move. Run R19 used 120 um;
repair then warned that below 151 um repeaters add delay (RSZ-0065), so
the flow now uses 150 um, as in run R20.

Single-cycle paths across the die
---------------------------------

The worst groups of R18's placed top were single-cycle paths between the
hub at the die's centre and the eight lane slices and partitions up to
1 mm away (``runs/r18_lane_nets_held.rst``). The RTL now registers them at
both ends (see "RTL freeze" in ``doc/plan.rst`` for the commits):

- the stamper's next numbers on their way to ``etx_snext``, and the stamp
  requests and returned numbers between the egress slices and the stamper;
- a last reset stage for each lane slice, register stage and hub unit, in
  place of one register that reset the whole top;
- each lane from the crossbar hub, at its ingress slice (one more cycle of
  release latency, now 17 under load, the limit);
- the replay bus, which now keeps a tap in each egress slice and a bus queue
  of 4 words there, with credits, and a queue of 5 words at the hub.

The bench passes every run but ``skew`` (review F6), as before, with
ingress and egress at 8,000 words per 1,000 cycles, 7,000 each way with a
member down, and a release latency of 17 cycles (16 before). Replays start
7 cycles later. A replayed frame longer than 4 words now holds the bus
until its new member ends the frame that it is sending: in the
``failover`` run such a frame waited up to 54 cycles, against 7 before,
and the run still passes. The bounce path of the replay bus is not driven
by any bench run (review F20). A SYNC now carries numbers two cycles old;
a member that is already sending SYNC when the far end's phase begins can
send one without the phase's last stamps in its first three cycles, a case
that stays open with review F4.

Synthesis of the top grows from 70,127 to 101,039 cells and from 22,175 to
39,275 flip-flops, against the 57,000 cells allowed; most of the growth is
the slices' bus queues and word queues and the ingress input registers.

Placement
---------

.. code-block:: text

   run   netlist            wire limit   setup (SS)   TNS (SS, ns)   failing   setup (FF)   hold (FF)
   R18   RTL 55aa3c1        none         -3,139.2     -4,948.1       11,810    -2,514.3     -54.3
   R19   RTL 55aa3c1        120 um       -2,992.5     -3,832.3       10,971    -2,020.8     -53.4
   R20   RTL 7a06f9d        150 um       -1,178.4     -2,249.9        9,603      -541.5     -30.5

(Failing endpoints at SS from ``make slack-groups`` for R18 and R20, and as
repair counted them at the end of its setup pass for R19. Hold is on ideal
clocks, before the tree.)

The worst groups of R20's placed top, from ``make slack-groups
LEVEL=llr_port STAGE_DB=7_place.odb`` (148 groups, 9,603 endpoints):

.. code-block:: text

   endpoints   worst (ps)   from -> to
   56          -1,178.4     u_memberN/rls_sync_valid -> u_release.sync_payload_q
   112         -827.2       u_release -> rls_gnt_vseq
   56          -771.6       u_memberN/rpl_free_vc -> u_stamper.freed_q
   8           -770.0       u_memberN/rls_up -> u_memberN/rpl_peers_up
   160         -739.6       u_release -> u_release.step_free_q
   95          -726.3       u_stamper -> stamp_vseq
   2,262       -543.4       u_replay -> u_egressN.u_bus
   677         -427.3       u_xbar -> u_ingressN.in_item

The release loop's paths (``rls_mask``, ``rls_gnt``, ``rls_sync``) now
lead, with the SYNC collection from the eight partitions, the retry
buffers' freed slots into the stamper and the OR of every member's status
into each partition. The release loop cannot take another register
without a cycle of latency, which is at its limit.

Clock tree
----------

Run R20's clock tree took 37 minutes with its repairs (8 threads):

.. code-block:: text

   stage                          setup (SS)   TNS (SS, ns)   hold (SS)   hold (FF)
   R18, clock tree after repair   -2,969.6     -8,333.2       -288.3      -226.0
   R20, tree before repair        -1,957.2     -5,433.4       -305.6      -176.3
   R20, clock tree after repair   -1,770.6     -4,706.9       -275.0      -172.1

Setup lost 592 ps from placement to the tree. The tree reaches the top's
39,200 registers at 2,073 to 2,402 ps at SS (median 2,156 ps) and the
partitions' registers, with their model's 421 ps, at 2,067 to 2,229 ps, so
the levels stay balanced, but the tree is as deep as run R18's. Hold repair
found 19,503 endpoints and inserted 3 buffers before it gave up
(RSZ-0064); most of those endpoints are scan inputs, since the flow leaves
``scan_en`` free, and the member-lane inputs, whose nets are held as
wires.

A scratch tree on R20's placed database with ``clock_tree_synthesis
-distance_between_buffers 150`` (no repair, SS alone) reached the top's
registers at 1,573 to 1,985 ps (median 1,755 ps), 400 ps sooner, with the
partitions' registers about 120 ps ahead of that median and 889 delay
buffers; setup before repair read -1,584.9 ps against -1,957.2 ps. It is
not in the flow; the spread of the register arrivals grew from 330 to
412 ps, and the next tree is to be judged with it at the clock tree stage.

Run R21 built that tree with the whole clock tree stage (its repairs
included) on R20's placed database, with the trunk buffers 150 um apart
(``CLOCK_BUFFER_UM``, now the top's setting):

.. code-block:: text

   stage                          setup (SS)   TNS (SS, ns)   hold (SS)   hold (FF)
   R20, clock tree after repair   -1,770.6     -4,706.9       -275.0      -172.1
   R21, tree before repair        -1,694.7     -5,383.9       -440.4      -262.5
   R21, clock tree after repair   -1,502.7     -4,620.5       -403.9      -241.0

Setup gained 268 ps and hold lost 129 ps at SS; hold repair again gave up
(12,210 endpoints found, RSZ-0064). R21 stopped at its clock tree.

Global route
------------

Run R20's global route (26 minutes, 8 threads, slew repaired on placement
parasitics ahead of it) overflowed 1,926 times, against 1,472 in run R18:

.. code-block:: text

   Layer   Usage (%)   Overflow
   M2      39.32       5
   M3      21.54       1,109
   M4      14.47       24
   M5       3.40       544
   M6       5.66       15
   M7       0.62       229

On the routes' parasitics, setup is -1,857.2 ps at SS (TNS -5,917 ns) and
-1,004.9 ps at FF, and hold -349.2 ps at SS and -190.1 ps at FF; run R18
read -3,566.5 ps of setup there. The long wires stay on M2 to M4 while M5
to M7 carry under 6% of their tracks, so wires that cross the die are
slower than they need to be; moving them up is the next lever after the
release loop's RTL. Run R20 was not routed in detail.

A trial global route of the same clock-tree database with half of M2
withheld (``GR_ADJUST_M2=0.5``, as in the partition) moved 2.0 million
gcell tracks of demand off M2, mostly to M4 and M6, but overflowed 4,721
times (M3 2,280, M5 1,135, M7 537), with setup at -1,872.1 ps (TNS
-5,668 ns) and hold at -387.5 ps at SS. It is not in the flow.

Sign-off of run R18's databases
-------------------------------

``signoff run signoff/llr_member.toml -j 6 --record`` on R18's routed
partition took 59 minutes. It passed 18 groups, drc, lvs, routing, grid and
power among them (82.4 mW on the workload run at TT), and the static drop:
0.39929% on VDD against 0.4%, at the clock buffer where run R17 read
0.40014%. It failed clocks: the port skew of the ``clk`` port registers is
54.7 ps against 48 ps (50 of 4,100 over; run R17's tree passed). Slack
(setup -301.7 ps, hold -15.6 ps at SS), electrical (99 slew misses), size
(74,943 cells) and the ``skew`` run stay open.

Flat timing (``make flat-timing``, with the routed top's netlist and
sign-off's parasitics of both levels, each partition copy annotated with
its own) gives setup -4,024.4 ps at SS (TNS -16,043 ns) on the path from
``stamp_next[27]``, and hold -255.7 ps at FF (TNS -419.8 ns) from
``u_reg_stage2.east_ack``. The script first timed the ports against an
ideal clock and read -1,238.9 ps of hold on the switch inputs; it now sets
``clock_tree_built`` before it reads the SDC. It reports 11,400 drivers
without parasitics, which were not traced.

The scan shift check of the routed top (``make check-scan LEVEL=llr_port
SCAN_DB=build/llr_port/final.odb``) first called four chains broken: the
trace took a partition's ``etx_data`` pin, which shares a net with the
chain, for a second load. It now follows only a partition's ``scan_in``
pins, and all 37 chains (22,169 scan flip-flops of the top, and the
partitions' chains through their own run) shift a pattern through.

``make clock-arrivals`` printed the partitions' clock-pin arrival under the
label of the pin and its model. With the model's clock-tree path (441 ps)
added, R18's partitions' registers come at 2,020 to 2,175 ps at SS, within
the top's own spread (median 2,108 ps), so the tree was balanced across the
levels and not 370 to 530 ps off, as run R18's record first said.

Not run
-------

The top's grid, drop, power, drc, lvs, routing and function checks have
not run on R18's routed top: the grid check alone took 24 GB a net beside
15 GB in the sign-off process, and the machine's memory was shared with
runs R19 and R20. So the IR total across levels (``make check-ir``) has
no top figure yet. A partial run of clocks, sdc, constrained and exceptions
(``--only``, 2 cores) spent 2 hours 34 minutes in the constraint audit of
the functional mode at SS, and its audit of the shift mode was still
running after a further 30 minutes when it was stopped to end the session,
so those four groups have no verdict on the top either.
