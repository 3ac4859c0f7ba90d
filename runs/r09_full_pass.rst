R09: the partition at commit f9ca1fc through the clock tree and routing, and the top on its early views
=======================================================================================================

The partition was built with ``make place cts LEVEL=llr_member THREADS=8``
from RTL commit ``f9ca1fc`` and flow commit ``6d4813f``; the top with
``make place cts LEVEL=llr_port MEMBER_VIEWS=build/llr_member/abstract
THREADS=4`` from flow commit ``215ed40``. Global placement is for wire length,
and repair after it is bounded as in R08.

Partition
---------

Synthesis, scan replacement, floorplan, grid and global placement took 6
minutes, detailed placement with repair 31.

.. code-block:: text

   82116 1.18E+04 cells
   Die 129.600 x 332.640 um
   Corner slow: setup -249.5 ps, total -306495.8 ps; hold 11.1 ps, total 0.0 ps
   Corner fast: setup 3.9 ps, total 0.0 ps; hold -1.2 ps, total -1.2 ps
   Design area 22872 um^2 56% utilization.

The worst path is still the window compare (review F8): from
``u_bank.next_n_q`` through two fanout buffers with 106 to 123 ps slews and
14 gates to ``u_bank.u_window.wide_q``. The synthesis rework gave it slack
there, and placement took it away in wire and fanout.

Clock tree
~~~~~~~~~~

Before the tree, the 132 clock gates were copied to 918, none with more than
16 registers (``flow/clone_gates.tcl``). On the placed database of R08 the
same step had been tried alone, with its latencies read from OpenSTA:

.. code-block:: text

   tree                         delay buffers  registers by insertion at SS (ps)
   as in R08                    76             459 to 662
   gates copied, 32 registers   46             400 to 540, 7,360 at 440 to 460
   gates copied, 16 registers   72             400 to 560, 11,082 at 460 to 480

The other settings tried there (``-balance_levels``, ``-sink_clustering_size
16``, ``-delay_buffer_derate 0``) changed nothing, and ``-no_insertion_delay``
left the gated registers 80 to 180 ps after the free ones.

.. code-block:: text

   Clock gates: 132, copies added: 786, at most 16 registers each
   [INFO CTS-0036]  inserted 90 delay buffers
   Corner slow: setup -538.3 ps, total -763815.5 ps; hold -166.7 ps, total -62080.1 ps
   Corner fast: setup -48.9 ps, total -781.1 ps; hold -143.6 ps, total -70938.3 ps
     216.4 setup skew (slow), 217.4 / 242.5 latency spread rise / fall
   ... setup repair, 1,000 passes and the worst 5%, 40 minutes:
     final | 5 | 3905 | 39 | 0 | 0 | +0.1% | -209.017 | -136269.1 | -417940.4 | 4621 | u_bank.u_window.len_q[33]
   [INFO RSZ-0046] Found 8507 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13157 hold buffers.
   Corner slow: setup -219.1 ps, total -413823.2 ps; hold -15.5 ps, total -61.5 ps
   Corner fast: setup 11.9 ps, total 0.0 ps; hold -61.0 ps, total -5654.2 ps
   Design area 25043 um^2 61% utilization.

The spread of the tree fell from 276 to 327 ps (R08) to 217 to 243 ps. What
is left is mostly one cluster: the member-lane input registers
``u_rx.in_data`` at the south edge, whose leaf hangs behind a long-wire
buffer and is clocked at about 614 ps against a mean near 480. Their early
neighbours on the scan chains give the worst hold misses (review F12), and
they launch the worst setup path before repair, a clock gate's enable
checked about 130 ps earlier than the registers that feed it. Hold repair
still needed 13,157 buffers.

Global route
~~~~~~~~~~~~

With 0.25 of each layer held back, global routing went into extra
iterations to remove overflow at 3 to 4 minutes each, and had not cleared
it after six; R08 had run 41 without clearing it. It was stopped, and the
stage now holds back 0.15, stops the extra iterations at 5 and leaves what
overflow remains to the detailed router (review F11).

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      975511     443676    45.48%      1 / 0 / 2
   M3      1298892    911463    70.17%      0 / 4 / 4421
   M4      1015052    471716    46.47%      1 / 1 / 5
   M5      1100461    707255    64.27%      0 / 4 / 13602
   M6      798586     209729    26.26%      1 / 1 / 14
   Total   5188502    2743839   52.88%      3 / 10 / 18044
   Corner slow: setup -514.7 ps, total -955429.6 ps; hold -69.5 ps, total -7829.9 ps
   Corner fast: setup -66.0 ps, total -1463.5 ps; hold -98.1 ps, total -43294.2 ps

Repair on the routed wires then took 95 minutes, 80 of them in hold repair
(from -76.8 ps and -16.1 ns), and the stage stopped at its last report: after
``repair_antennas`` and ``check_antennas`` the global routes were gone
(EST-0005), and no database was written. ASAP7 has no antenna rules, so the
stage now only checks antennas, after its report, and saves last. The stage
was started again from the clock tree's database.

Top
---

The partition's early abstract now carries its tree (clock pin 417 to 641 ps
from the model's clock-tree arcs, against 3.4 to 6.6 ns for the bare clock
net in R08), and the partition's scan ports sit above their partitions. With
the lane slices' registers held over their partitions during global
placement (``flow/anchor_units.tcl``), the slices no longer gather at the
hub; the hub itself sits at the spine's centre as planned.

.. code-block:: text

   Inserted 30312 buffers in 9160 nets (repair_design)
   Corner slow: setup -1435.4 ps, total -959020.4 ps; hold 22.8 ps, total 0.0 ps
   Corner fast: setup -1475.1 ps, total -151365.4 ps; hold -102.6 ps, total -48266.5 ps
   Design area 366958 um^2 67% utilization.

The worst endpoints are ``u_member7/reg_wdata``: the register bus runs from
``port_regs`` at the west end to all eight partitions in one cycle, about
1 mm to the last (review F10). The clock tree copied the top's 82 clock gates
to 1,312 and put 713 delay buffers in the top's tree, which balances the
partitions' clock pins (532 ps) against their internal insertion from the
model; the top's own registers then reach 1,341 ps.
