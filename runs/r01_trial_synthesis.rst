R01 and R02: trial synthesis of both levels
===========================================

The first synthesis of the full RTL, before it was committed, gave 125,077
cells for ``llr_member`` (18,943 flip-flops) and 138,245 for the top's own
logic (41,917 flip-flops), against plans of 24,000 and 19,000. At 53% the
partition outline came to 129.6 x 406.1 um, taller than the 335 um die.

.. code-block:: text

   Chip area for module '\llr_member': 16822.301940
     of which used for sequential elements: 5470.416000 (32.52%)
   128708 1.68E+04 cells
   18760 5.47E+03 DFFHQNx1_ASAP7_75t_L

Most of the partition's flip-flops were the bank's write-behind cache (6,144)
and the retry buffer's 128 frame records with their 128-way read multiplexer
(about 3,800 and 25,000 cells for the retry buffer alone). The top's were the
per-lane queues of the egress and ingress slices, the replay bus's per-member
queues and the crossbar's two register stages.

Timing-driven global placement of the partition did not finish: its first
``repair_design`` pass ran for over 25 minutes without ending. Before any
repair the worst slack at the slow corner was -4,347 ps, on unbuffered nets
into ``u_bank.desc_len``, which says nothing yet about the logic depth.

What followed:

* The retry buffer went to 64 frame records behind per-record clock gates:
  29,675 to 7,341 mapped cells. The link delay that still gives line rate fell
  to about 25 cycles each way (review row F7).
* The top's queues were cut to what their latencies need and the replay bus
  was shared: 127,621 to 76,845 mapped cells, 41,916 to 21,355 flip-flops.
* CI places for wire length only, since timing-driven placement of the full
  partition cannot finish in CI's time.
* The resequence bank (about 67,000 mapped cells, 31,000 of them in the window
  compare) was not reduced yet. It is the next size item.

NUM_VC was not varied: with the partition four times its planned size, the
VC count is not what sets it.
