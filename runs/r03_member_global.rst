R03: partition flow through global placement
============================================

Commit ``9996953``, ``make global LEVEL=llr_member GLOBAL_TIMING_DRIVEN=0
THREADS=4``, the same path that CI runs. Synthesis, scan replacement,
floorplan, grid, global placement, chain stitching and the stage checks took
10 minutes 7 seconds.

.. code-block:: text

   103743 1.41E+04 cells
   16680 4.86E+03   DFFHQNx1_ASAP7_75t_L
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 129.600 367.200 ) um
   [INFO IFP-0104] Effective utilization:                0.528
   Design area 24195 um^2 53% utilization.
   Global placement checks passed

The first synthesis stopped at the netlist check on five unmapped memory
cells: arrays written through per-slot clock gates were left as memories.
Reading the RTL with ``--no-implicit-memories`` keeps every array in
flip-flops, which is what the design intends.

=========================  ===========  ===========
figure                     plan         R03
=========================  ===========  ===========
cells                      24,000       103,743
flip-flops                 --           16,680
SLVT cells                 at most 25%  11.3%
partition outline (um)     130 x 175    129.6 x 367.2
utilization, macros in     53%          52.8%
=========================  ===========  ===========

The picture in the README is this run. The bank's registers (red) fill most
of both bands. The placement was not timed: without buffering, slack at this
stage shows only the fanout of unbuffered nets. Timing-driven placement and
repair are the next runs, once the bank is smaller.

The same path ran again in CI on a clean clone at commit ``96e2b86`` (run
R06), after the bank's read-path change and the top's hold fix: 104,234
cells, 16,489 flip-flops, 11,903 SLVT cells (11.4%), the same outline and
52.8% utilization. CI took 26 minutes 36 seconds in all and passed its nine
checks.
