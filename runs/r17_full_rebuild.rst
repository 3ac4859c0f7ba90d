R17: the partition rebuilt to sign-off on the fixed RTL, the top on its placed abstract
======================================================================================

Run R17 rebuilt both levels from committed files on an empty build folder,
at commit ``4617343`` (RTL as at ``55aa3c1``, flow as at ``f1a92e6``).
The partition ran with 8 threads and the top with 4 to 6.

Partition
---------

Synthesis gave the same 81,689 cells as run R16, and every stage up to
global route repeated R16's figures (setup -226.7 ps at SS after repair,
hold 18.5 ps at SS and 8.4 ps at FF, no overflow). Detailed routing ended
with no violation after five passes in 73 minutes, at 25.7 GB:

.. code-block:: text

   pass        0        1       2       3     4
   violations  40,403   7,521   5,883   143   0

.. code-block:: text

   stage                          setup (SS)   TNS (SS, ns)   hold (SS)   hold (FF)   area
   placement, after repair        -268.2       --             --          --          22,953 um2, 36%
   global route, after repair     -226.7       -362.1         18.5        8.4         24,833 um2, 39%
   routed, extracted              -289.9       -411.9         -6.5        -12.2       24,833 um2, 39%

The worst setup endpoints of the routed partition are the window compare
(``u_bank.u_window.near_q`` and ``behind_q``, review F8), and its outputs
to the top miss their budget by up to 135.4 ps (``rpl_data[77]``). The
hold misses at FF (-12.2 ps in the flow, -13.1 ps in sign-off) lie on the member inputs (``mrx_data`` to ``u_rx.in_data``). Views were written
one corner a session, and GDS streamed.

Top
---

So that the top could start while the partition routed, the top ran on the
placed partition's abstract (``make abstract``, ``MEMBER_VIEWS``), whose LEF
has the same outline, pins and whole-area obstructions on M1 to M6 as the
routed view; only the obstructions' x extent differs by up to 0.56 um at
the ends. Its timing views carry the placed partition's clock tree rather
than the routed one.

.. code-block:: text

   stage                          setup (SS)   TNS (SS, ns)   hold (SS)   hold (FF)
   placement, after repair        -3,139.2     -4,948.1       18.7        -54.3
   clock tree, after repair       -2,969.8     -8,432.5       -288.2      -225.9

Hold repair at the clock tree inserted 5,976 buffers and stopped
(``RSZ-0064``) at -288.2 ps.

Its global route was stopped by the kernel's out-of-memory killer at 22 GB,
while the partition's sign-off ran beside it at about 26 GB, so the top has
still no routed database.

Partition sign-off
------------------

``signoff run signoff/llr_member.toml -j 6 --record`` on the routed
partition took 2 hours 19 minutes (the rtl group alone 8,310 s). Passed:
lock, structure, placement, design, grid, crossings, lvs, equiv,
parasitics, corners, macros, power, exceptions, clocks, constrained, sdc,
routing and drc. Open under pending rows: size (74,943 cells against
72,000), bench, coverage and mutants (the ``skew`` run, review F6),
electrical (112 slew misses at SS, worst 0.386 ns) and slack (setup
-289.9 ps at SS in the window compare, outputs -138.5 ps, hold -10.8 ps at
SS on 12 inputs). Failed:

- ir: 0.40014% on VDD against 0.4%, at a clock buffer; now a pending row.
- gatesim and rtl: each failed only because a pending row had gone stale.
  The routed netlist now passes the ``banks`` run in gate-level simulation
  and matches the RTL, so both rows are removed. gatesim's ``skew`` run
  fails on both netlists, as on the RTL.

The figures went to ``runs/signoff.csv``.
