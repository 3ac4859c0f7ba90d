R12: a wider partition that routes, and the hub held at the spine's centre
==========================================================================

Partition
---------

The partition was rebuilt from synthesis at the RTL of ``83aa27f`` (the
window-compare change of review F8, 81,850 cells) with ``make groute
LEVEL=llr_member THREADS=8`` and then ``make route final views
LEVEL=llr_member THREADS=10``. Three settings changed, all from run R11's
reports:

- Global placement is routability-driven (``GPL_ROUTABILITY``), so that it
  inflates cells where its trial route overflows.
- Global routing withholds 25% of each layer's tracks (``GR_ADJUST``, the
  platform's own figure) instead of 15%: R11's global route at 15% left 5,342
  overflows, which became 157,296 violations after the first routing pass.
- The core is 233.28 um wide and sized for 34% (``CORE_WIDTH``,
  ``UTILIZATION``), where R11's was 129.6 um wide at 53%.

The outline was decided at global placement, one trial at a time:

.. code-block:: text

   core (um)          utilization  routability   trial route after global placement
   129.6 x 332.64     53%          on            placer's own estimate 730 to 808 overflow,
                                                 cells inflated to 85% of the free area; stopped
   181.44 x 278.64    43%          on            7,446 overflows at 25%: M3 3,528 (75%), M5 3,901
                                                 (58%), M4 38%, M6 11%, all in y = 120 to 180 um
   233.28 x 274.32    34%          on            placer's estimate 194; see the stages below

At 45% on 181.44 um the power grid could not be built (PDN-0179): the RAM
columns, 260.6 um tall, came within 2.4 um of the core's edge.

The overflow at 43% lay in one band across the middle, over the whole width,
which every wire between the member pins in the south and the spine pins in
the north crosses; the horizontal layers were half used. Width gives that band
vertical tracks, where height does not.

.. code-block:: text

   stage            setup (SS)  hold (FF)  hold buffers  overflow  utilization
   R11 placement      -223.6        0.1         --           --        55%
   R12 placement      -264.9       -0.0         --           --        36%
   R11 clock tree     -174.1      -24.9         295          --        59%
   R12 clock tree     -200.8        8.1       7,050          --        39%
   R11 global route   -461.0      -43.0         --        5,342         --
   R12 global route   -392.7       -4.9         --            0         --
   R11 after repair   -239.2        4.1          0           --        60%
   R12 after repair   -242.6       -1.3          --          0        39%

R11's overflows were counted with 15% of the tracks withheld, R12's with
25%. R12's global route uses 52.5% of M3, 35.6% of M5, 40.1% of M2, 29.2% of
M4 and 11.5% of M6. Setup is 40 ps worse after placement than R11's, from
longer wires across the wider core: the worst paths are still the window
compare (``u_bank.u_window``, review F8) and the replay outputs. The tree
needed 7,050 hold buffers where R11's needed 295, with latencies of 348 to
501 ps at SS (152 ps of skew, the RAMs' clock pins last).

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2      1480211    593255    40.08%      0 / 0 / 0
   M3      1986255    1043056   52.51%      0 / 0 / 0
   M4      1519805    443173    29.16%      0 / 0 / 0
   M5      1562546    555738    35.57%      0 / 0 / 0
   M6      1073550    123017    11.46%      0 / 0 / 0
   Total   7622367    2758239   36.19%      0 / 0 / 0

Top
---

The hub's registers were anchored at the spine's centre (``HUB_UNITS``,
``HUB_WIDTH``, review F13). On R11's netlist and partition abstract, a global
route of the global placement alone (15% withheld, as R11's figure) gave:

.. code-block:: text

   anchors                        overflow   M2      M3     M4     M5    M6     M7
   slices only (R11)              179,960    --      --     --     --    --     --
   slices and hub (R12)            23,098    10,167  2,018  7,233  974   2,520  186

The rest lies along the hub box's north edge (y = 368 to 376 um) and over the
two middle partitions' north edge, at x = 450 to 650 um.

With the wider partition the top's die is 1,999.7 x 531.4 um, and a far
slice stands about 1,000 um from the hub.

Placed, the R12 top (partition abstract from R12's global placement, hub
anchored) had a worst setup slack of -2,263.2 ps at SS. The worst paths run
in one cycle between the hub and the far partitions: ``rpl_ret_ready`` of
``u_member7``, ``rls_next`` into ``u_member0``, ``bus_grant`` of the egress
slices and ``hold_request_q`` from ``swi7_ready``. Each crosses about 1,000
um of wire, where the plan's 130 um partitions put the far member 520 um
from the hub.

Detailed route of the partition
-------------------------------

The first pass on R12's global route left 52,269 violations in 27 minutes
with 10 threads and 24 GB (R11: 157,296). Most were on M2: 17,346
end-of-line keep-outs and 5,354 shorts. The second pass had reached 30,133
at its halfway point when the machine was lost, with every run and database
of R12. The partition's routing, final stages and sign-off did not finish in
R12; run R13 rebuilds it with more of M2 held back at global route.
